// Asynchronous FIFO with flop storage and Gray-coded pointers.
// The write side runs on the receive clock and the read side on core_clk.
// The write pointer has an asynchronous reset so that a core reset clears it
// even while the write clock is stopped. The read side keeps one entry in a
// head register so that the storage mux stays off the consumer's path.
module cpe_async_fifo #(
    parameter WIDTH        = 17,
    parameter ADDRESS_BITS = 5
) (
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,

    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_allow,
    input  wire             read_pop,
    output reg              read_valid,
    output reg  [WIDTH-1:0] read_data
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    reg  [WIDTH-1:0]        storage [0:DEPTH-1];

    // Write side
    reg  [ADDRESS_BITS:0]   write_pointer;
    reg  [ADDRESS_BITS:0]   write_pointer_gray;
    wire [ADDRESS_BITS:0]   write_pointer_next;

    assign write_pointer_next = write_pointer + 1'b1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer      <= {(ADDRESS_BITS + 1){1'b0}};
            write_pointer_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (write_enable) begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_enable)
            storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end

    // Write pointer into the read domain
    wire [ADDRESS_BITS:0]   write_pointer_gray_synced;

    cpe_sync #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .data_in  (write_pointer_gray),
        .data_out (write_pointer_gray_synced)
    );

    // Read side
    reg  [ADDRESS_BITS:0]   read_pointer;
    reg  [ADDRESS_BITS:0]   read_pointer_gray;
    wire [ADDRESS_BITS:0]   read_pointer_next;
    wire                    empty;
    wire                    load;

    assign read_pointer_next = read_pointer + 1'b1;
    assign empty = !read_allow || (read_pointer_gray == write_pointer_gray_synced);
    assign load  = !empty && (!read_valid || read_pop);

    always @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_pointer      <= {(ADDRESS_BITS + 1){1'b0}};
            read_pointer_gray <= {(ADDRESS_BITS + 1){1'b0}};
            read_valid        <= 1'b0;
        end else begin
            if (load) begin
                read_pointer      <= read_pointer_next;
                read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
            end
            read_valid <= load || (read_valid && !read_pop);
        end
    end

    always @(posedge read_clk) begin
        if (load)
            read_data <= storage[read_pointer[ADDRESS_BITS-1:0]];
    end

endmodule
