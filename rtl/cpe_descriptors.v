// In-flight descriptors
//
// Eight 64-bit words per tracker entry (entry * 8 + word) in one single-port RAM. Words 0 to 3 hold
// the granted slots of an EVICT or the map entry read by a FAULT, words 4 to 7 the map entry that
// an EVICT replaces or a DISCARD frees. Grants take the port in the cycle they come, since the
// allocator cannot hold them. The map sequencer comes next, then the fetch and drain sequencers;
// their reads feed the slot address unit, so one of them is served only while that unit is free.
// Read data leaves the RAM one cycle after the access. Bit 48 of a grant's word marks a refusal
// that came from a failed fill; bits 63:49, and bit 48 of a map entry's word, are written zero.
module cpe_descriptors (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        grant_write,
    input  wire [7:0]  grant_address,
    input  wire [47:0] grant_data,
    input  wire        grant_read_error,

    input  wire        map_request,
    input  wire        map_write,
    input  wire [7:0]  map_address,
    input  wire [47:0] map_data,
    output wire        map_acknowledge,
    input  wire        fetch_request,
    input  wire [7:0]  fetch_address,
    output wire        fetch_acknowledge,
    input  wire        drain_request,
    input  wire [7:0]  drain_address,
    output wire        drain_acknowledge,
    input  wire        address_busy,

    output reg         map_read,
    output reg         fetch_read,
    output reg         drain_read,
    output wire [47:0] read_data,
    output wire        read_error
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_data = word[47:0];
    assign read_error = word[48];

    wire segment_free = !address_busy && !fetch_read && !drain_read;

    assign map_acknowledge = !grant_write && map_request;
    assign fetch_acknowledge = !grant_write && !map_request && fetch_request && segment_free;
    assign drain_acknowledge = !grant_write && !map_request && !fetch_request && drain_request && segment_free;

    cpe_ram_256x64 u_ram (
        .clk          (clk),
        .enable       (grant_write || map_acknowledge || fetch_acknowledge || drain_acknowledge),
        .write_enable (grant_write || (map_acknowledge && map_write)),
        .address      (grant_write ? grant_address
                       : map_request ? map_address
                       : fetch_request ? fetch_address : drain_address),
        .write_data   ({15'd0, grant_write && grant_read_error, grant_write ? grant_data : map_data}),
        .read_data    (word)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            map_read <= 1'b0;
            fetch_read <= 1'b0;
            drain_read <= 1'b0;
        end else begin
            map_read <= map_acknowledge && !map_write;
            fetch_read <= fetch_acknowledge;
            drain_read <= drain_acknowledge;
        end
    end

endmodule
