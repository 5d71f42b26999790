// Hash heads and chain links of the matcher, three pipeline stages.
// Each pair hashes both positions; the low position of pair s uses head table s[0] and the
// high one the other table, so each table sees one read and one write per pair, at one edge.
// The old head comes back a cycle later, addresses the chain link read at once, and is
// written as the link of its own position. Head valid bits live in flops and are cleared by
// the first pair of every segment.
module cpe_lz_heads #(
    parameter CANDIDATES = 2
) (
    input  wire        clk,
    input  wire        pipeline_clk,
    input  wire        advance,

    // stage 5: the pair to hash and the next three bytes
    input  wire        hash_valid,
    input  wire [8:0]  hash_pair,
    input  wire [39:0] hash_bytes,

    // stage 6 and 7 of the same pipeline
    input  wire        head_valid,
    input  wire [8:0]  head_pair,
    input  wire        link_valid,
    input  wire [8:0]  link_pair,

    // stage 8 candidates of the low and high position
    output reg  [9:0]  low_head,
    output reg         low_head_found,
    output reg  [9:0]  high_head,
    output reg         high_head_found,
    output wire [9:0]  low_link,
    output wire        low_link_found,
    output wire [9:0]  high_link,
    output wire        high_link_found
);

    // stage 5: hash both positions
    wire [7:0] low_hash;
    wire [7:0] high_hash;

    cpe_lz_hash u_low_hash (
        .bytes (hash_bytes[31:0]),
        .index (low_hash)
    );

    cpe_lz_hash u_high_hash (
        .bytes (hash_bytes[39:8]),
        .index (high_hash)
    );

    // positions past 1020 have fewer than four bytes left
    wire low_inserted = hash_pair <= 9'd510;
    wire high_inserted = hash_pair <= 9'd509;

    reg [7:0] table0_index;
    reg [7:0] table1_index;
    reg       table0_insert;
    reg       table1_insert;

    always @(posedge pipeline_clk) begin
        table0_index <= hash_pair[0] ? high_hash : low_hash;
        table1_index <= hash_pair[0] ? low_hash : high_hash;
        table0_insert <= hash_valid & (hash_pair[0] ? high_inserted : low_inserted);
        table1_insert <= hash_valid & (hash_pair[0] ? low_inserted : high_inserted);
    end

    // stage 6: read and replace both heads
    wire [9:0] table0_position = {head_pair, head_pair[0]};
    wire [9:0] table1_position = {head_pair, ~head_pair[0]};
    wire       first_pair = head_pair == 9'd0;

    wire [63:0] table0_data;
    wire [63:0] table1_data;

    cpe_regfile_64x64 u_table0 (
        .clk           (clk),
        .read_enable   (advance & head_valid),
        .read_address  (table0_index[7:2]),
        .read_data     (table0_data),
        .write_enable  (advance & table0_insert),
        .write_address (table0_index[7:2]),
        .write_data    ({4{6'd0, table0_position}}),
        .write_mask    ({48'd0, 16'hFFFF} << {table0_index[1:0], 4'b0000})
    );

    cpe_regfile_64x64 u_table1 (
        .clk           (clk),
        .read_enable   (advance & head_valid),
        .read_address  (table1_index[7:2]),
        .read_data     (table1_data),
        .write_enable  (advance & table1_insert),
        .write_address (table1_index[7:2]),
        .write_data    ({4{6'd0, table1_position}}),
        .write_mask    ({48'd0, 16'hFFFF} << {table1_index[1:0], 4'b0000})
    );

    reg [255:0] table0_present;
    reg [255:0] table1_present;
    reg         table0_found;
    reg         table1_found;
    reg [1:0]   table0_lane;
    reg [1:0]   table1_lane;

    wire [255:0] table0_set = {255'd0, table0_insert} << table0_index;
    wire [255:0] table1_set = {255'd0, table1_insert} << table1_index;

    always @(posedge pipeline_clk) begin
        if (head_valid) begin
            table0_found <= table0_insert & ~first_pair & table0_present[table0_index];
            table1_found <= table1_insert & ~first_pair & table1_present[table1_index];
            table0_lane <= table0_index[1:0];
            table1_lane <= table1_index[1:0];
            if (first_pair) begin
                table0_present <= table0_set;
                table1_present <= table1_set;
            end else begin
                table0_present <= table0_present | table0_set;
                table1_present <= table1_present | table1_set;
            end
        end
    end

    // stage 7: old heads back to the positions of the pair
    wire [15:0] table0_entry = table0_data[{table0_lane, 4'b0000} +: 16];
    wire [15:0] table1_entry = table1_data[{table1_lane, 4'b0000} +: 16];

    wire [9:0] low_old = link_pair[0] ? table1_entry[9:0] : table0_entry[9:0];
    wire [9:0] high_old = link_pair[0] ? table0_entry[9:0] : table1_entry[9:0];
    wire       low_old_found = link_valid & (link_pair[0] ? table1_found : table0_found);
    wire       high_old_found = link_valid & (link_pair[0] ? table0_found : table1_found);

    always @(posedge pipeline_clk) begin
        low_head <= low_old;
        low_head_found <= low_old_found;
        high_head <= high_old;
        high_head_found <= high_old_found;
    end

    generate
        if (CANDIDATES == 2) begin : g_links
            // The chain link of each head is read straight from the head macro's output.
            // The low head has the macro of its parity first.
            wire low_read = low_old_found;
            wire high_read = high_old_found & ~(low_old_found & (low_old[0] == high_old[0]));

            wire [1:0] link_read_enable;
            assign link_read_enable[0] = (low_read & ~low_old[0]) | (high_read & ~high_old[0]);
            assign link_read_enable[1] = (low_read & low_old[0]) | (high_read & high_old[0]);

            wire [6:0] even_address = (low_read & ~low_old[0]) ? low_old[9:3] : high_old[9:3];
            wire [6:0] odd_address = (low_read & low_old[0]) ? low_old[9:3] : high_old[9:3];

            wire [63:0] link_mask = {48'd0, 16'hFFFF} << {link_pair[1:0], 4'b0000};

            wire [63:0] even_data;
            wire [63:0] odd_data;

            cpe_regfile_128x64 u_even_links (
                .clk           (clk),
                .read_enable   (advance & link_read_enable[0]),
                .read_address  (even_address),
                .read_data     (even_data),
                .write_enable  (advance & link_valid),
                .write_address (link_pair[8:2]),
                .write_data    ({4{low_old_found, 5'd0, low_old}}),
                .write_mask    (link_mask)
            );

            cpe_regfile_128x64 u_odd_links (
                .clk           (clk),
                .read_enable   (advance & link_read_enable[1]),
                .read_address  (odd_address),
                .read_data     (odd_data),
                .write_enable  (advance & link_valid),
                .write_address (link_pair[8:2]),
                .write_data    ({4{high_old_found, 5'd0, high_old}}),
                .write_mask    (link_mask)
            );

            reg       low_link_read;
            reg       high_link_read;

            always @(posedge pipeline_clk) begin
                low_link_read <= low_read;
                high_link_read <= high_read;
            end

            // stage 8: links of the heads registered above
            wire [63:0] low_link_word = low_head[0] ? odd_data : even_data;
            wire [63:0] high_link_word = high_head[0] ? odd_data : even_data;
            wire [15:0] low_link_entry = low_link_word[{low_head[2:1], 4'b0000} +: 16];
            wire [15:0] high_link_entry = high_link_word[{high_head[2:1], 4'b0000} +: 16];

            assign low_link = low_link_entry[9:0];
            assign low_link_found = low_link_read & low_link_entry[15];
            assign high_link = high_link_entry[9:0];
            assign high_link_found = high_link_read & high_link_entry[15];
        end else begin : g_no_links
            assign low_link = 10'd0;
            assign low_link_found = 1'b0;
            assign high_link = 10'd0;
            assign high_link_found = 1'b0;
        end
    endgenerate

endmodule
