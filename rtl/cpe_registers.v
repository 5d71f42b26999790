// Core-side register file and event counters.
// Every RW field loads on its own gated clock, straight from the write data.
// A read takes three cycles: the address is taken when the access arrives,
// the allocator's figures for the addressed class are valid one cycle after
// view_class, and the read data is loaded in the third cycle, before the
// register port acknowledges.
module cpe_registers (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              test_enable,

    // accesses from the register port
    input  wire              access_valid,
    input  wire              access_write,
    input  wire [9:0]        access_address,
    input  wire [31:0]       access_wdata,
    output wire [31:0]       access_rdata,

    // configuration
    output reg               enable,
    output wire [34:0]       map_base,
    output wire [20:0]       map_entries,
    output wire [16*34-1:0]  slot_base,
    output wire [16*20-1:0]  slot_count,
    output wire [15:0]       slot_count_written,
    output wire [16*35-1:0]  stack_base,

    // status
    input  wire              ready,
    input  wire              clearing,
    input  wire              tracker_idle,
    input  wire              datapath_idle,
    input  wire [7:0]        link_up,
    input  wire [7:0]        link_fault,

    // allocator figures of one class, SLOT_COUNT among them
    output wire [3:0]        view_class,
    input  wire [20:0]       view_free_count,
    input  wire [20:0]       view_bump,
    input  wire [20:0]       view_stack_depth,
    input  wire [19:0]       view_slot_count,

    // events
    input  wire              write_error,
    input  wire              read_error,
    input  wire              evict_ok,
    input  wire              fault_ok,
    input  wire              discard_ok,
    input  wire              failure
);

    // Address decode: word 0x40 onward is the class block, eight words a
    // class, so the class number is bits 7 and 5:3 of the word address.
    wire       write_access;
    wire       setup_write;
    wire       class_write;
    wire [3:0] write_class;
    wire [2:0] write_field;

    assign write_access = access_valid && access_write;
    assign setup_write  = write_access && !enable;
    assign class_write  = setup_write && (access_address[9:8] == 2'b00) && (access_address[7] != access_address[6]);
    assign write_class  = {access_address[7], access_address[5:3]};
    assign write_field  = access_address[2:0];

    // Fields load zero through reset
    wire [31:0] write_value;

    assign write_value = access_wdata & {32{rst_n}};

    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else if (write_access && (access_address == 10'h001)) begin
            enable <= access_wdata[0];
        end
    end

    // Map table fields
    wire [26:0] map_base_low;
    wire [7:0]  map_base_high;

    cpe_gated_register #(
        .WIDTH (27)
    ) u_map_base_low (
        .clk         (clk),
        .load        (!rst_n || (setup_write && (access_address == 10'h004))),
        .test_enable (test_enable),
        .data_in     (write_value[31:5]),
        .data_out    (map_base_low)
    );

    cpe_gated_register #(
        .WIDTH (8)
    ) u_map_base_high (
        .clk         (clk),
        .load        (!rst_n || (setup_write && (access_address == 10'h005))),
        .test_enable (test_enable),
        .data_in     (write_value[7:0]),
        .data_out    (map_base_high)
    );

    cpe_gated_register #(
        .WIDTH (21)
    ) u_map_entries (
        .clk         (clk),
        .load        (!rst_n || (setup_write && (access_address == 10'h006))),
        .test_enable (test_enable),
        .data_in     (write_value[20:0]),
        .data_out    (map_entries)
    );

    assign map_base = {map_base_high, map_base_low};

    // Class fields
    wire [25:0] slot_base_low   [0:15];
    wire [7:0]  slot_base_high  [0:15];
    wire [19:0] slot_count_field [0:15];
    wire [26:0] stack_base_low  [0:15];
    wire [7:0]  stack_base_high [0:15];

    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : class_fields
            wire selected;

            assign selected = class_write && (write_class == g);

            cpe_gated_register #(
                .WIDTH (26)
            ) u_slot_base_low (
                .clk         (clk),
                .load        (!rst_n || (selected && (write_field == 3'd0))),
                .test_enable (test_enable),
                .data_in     (write_value[31:6]),
                .data_out    (slot_base_low[g])
            );

            cpe_gated_register #(
                .WIDTH (8)
            ) u_slot_base_high (
                .clk         (clk),
                .load        (!rst_n || (selected && (write_field == 3'd1))),
                .test_enable (test_enable),
                .data_in     (write_value[7:0]),
                .data_out    (slot_base_high[g])
            );

            cpe_gated_register #(
                .WIDTH (20)
            ) u_slot_count (
                .clk         (clk),
                .load        (!rst_n || slot_count_written[g]),
                .test_enable (test_enable),
                .data_in     (write_value[19:0]),
                .data_out    (slot_count_field[g])
            );

            assign slot_count_written[g] = selected && (write_field == 3'd2);

            cpe_gated_register #(
                .WIDTH (27)
            ) u_stack_base_low (
                .clk         (clk),
                .load        (!rst_n || (selected && (write_field == 3'd3))),
                .test_enable (test_enable),
                .data_in     (write_value[31:5]),
                .data_out    (stack_base_low[g])
            );

            cpe_gated_register #(
                .WIDTH (8)
            ) u_stack_base_high (
                .clk         (clk),
                .load        (!rst_n || (selected && (write_field == 3'd4))),
                .test_enable (test_enable),
                .data_in     (write_value[7:0]),
                .data_out    (stack_base_high[g])
            );

            assign slot_base[34 * g +: 34]  = {slot_base_high[g], slot_base_low[g]};
            assign slot_count[20 * g +: 20] = slot_count_field[g];
            assign stack_base[35 * g +: 35] = {stack_base_high[g], stack_base_low[g]};
        end
    endgenerate

    // Counters, each on its own gated clock
    wire [31:0] axi_errors;
    wire [31:0] evicts;
    wire [31:0] faults;
    wire [31:0] discards;
    wire [31:0] failures;
    wire [32:0] axi_errors_sum;

    assign axi_errors_sum = {1'b0, axi_errors} + {32'd0, write_error} + {32'd0, read_error};

    cpe_gated_register #(
        .WIDTH (32)
    ) u_axi_errors (
        .clk         (clk),
        .load        (!rst_n || write_error || read_error),
        .test_enable (test_enable),
        .data_in     ((axi_errors_sum[32] ? 32'hFFFFFFFF : axi_errors_sum[31:0]) & {32{rst_n}}),
        .data_out    (axi_errors)
    );

    cpe_gated_register #(
        .WIDTH (32)
    ) u_evicts (
        .clk         (clk),
        .load        (!rst_n || evict_ok),
        .test_enable (test_enable),
        .data_in     ((evicts + 32'd1) & {32{rst_n}}),
        .data_out    (evicts)
    );

    cpe_gated_register #(
        .WIDTH (32)
    ) u_faults (
        .clk         (clk),
        .load        (!rst_n || fault_ok),
        .test_enable (test_enable),
        .data_in     ((faults + 32'd1) & {32{rst_n}}),
        .data_out    (faults)
    );

    cpe_gated_register #(
        .WIDTH (32)
    ) u_discards (
        .clk         (clk),
        .load        (!rst_n || discard_ok),
        .test_enable (test_enable),
        .data_in     ((discards + 32'd1) & {32{rst_n}}),
        .data_out    (discards)
    );

    cpe_gated_register #(
        .WIDTH (32)
    ) u_failures (
        .clk         (clk),
        .load        (!rst_n || failure),
        .test_enable (test_enable),
        .data_in     ((failures + 32'd1) & {32{rst_n}}),
        .data_out    (failures)
    );

    // Read steps
    reg [9:0] read_address;
    reg       read_taken;
    reg       read_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
            read_load  <= 1'b0;
        end else begin
            read_taken <= access_valid && !access_write;
            read_load  <= read_taken;
        end
    end

    always @(posedge clk) begin
        if (access_valid && !access_write) begin
            read_address <= access_address;
        end
    end

    assign view_class = {read_address[7], read_address[5:3]};

    // Class fields are read through an AND-OR of one-hot selects, which
    // maps to fewer cells than a multiplexer tree over sixteen classes.
    // SLOT_COUNT comes back from the allocator, which selects the addressed
    // class's count for FREE_COUNT anyway.
    reg        read_class_space;
    reg [15:0] read_classes;
    reg [7:0]  read_fields;
    reg [12:0] read_words;
    reg [31:0] class_value;
    reg [31:0] main_value;

    always @(posedge clk) begin
        read_class_space <= (read_address[9:8] == 2'b00) && (read_address[7] != read_address[6]);
        read_classes     <= 16'd1 << view_class;
        read_fields      <= 8'd1 << read_address[2:0];
        read_words       <= (read_address[9:4] == 6'd0) ? (13'd1 << read_address[3:0]) : 13'd0;
    end

    always @* begin : class_read
        integer c;
        reg [25:0] slot_base_low_value;
        reg [7:0]  slot_base_high_value;
        reg [26:0] stack_base_low_value;
        reg [7:0]  stack_base_high_value;

        slot_base_low_value   = 26'd0;
        slot_base_high_value  = 8'd0;
        stack_base_low_value  = 27'd0;
        stack_base_high_value = 8'd0;
        for (c = 0; c < 16; c = c + 1) begin
            slot_base_low_value   = slot_base_low_value | (slot_base_low[c] & {26{read_classes[c]}});
            slot_base_high_value  = slot_base_high_value | (slot_base_high[c] & {8{read_classes[c]}});
            stack_base_low_value  = stack_base_low_value | (stack_base_low[c] & {27{read_classes[c]}});
            stack_base_high_value = stack_base_high_value | (stack_base_high[c] & {8{read_classes[c]}});
        end
        class_value = ({slot_base_low_value, 6'd0} & {32{read_fields[0]}}) |
                      ({24'd0, slot_base_high_value} & {32{read_fields[1]}}) |
                      ({12'd0, view_slot_count} & {32{read_fields[2]}}) |
                      ({stack_base_low_value, 5'd0} & {32{read_fields[3]}}) |
                      ({24'd0, stack_base_high_value} & {32{read_fields[4]}}) |
                      ({11'd0, view_free_count} & {32{read_fields[5]}}) |
                      ({11'd0, view_bump} & {32{read_fields[6]}}) |
                      ({11'd0, view_stack_depth} & {32{read_fields[7]}});
    end

    // Main block, through one-hot selects of the word address as well
    always @* begin
        main_value = (32'h43504501 & {32{read_words[0]}}) |
                     ({31'd0, enable} & {32{read_words[1]}}) |
                     ({29'd0, tracker_idle && datapath_idle, clearing, ready} & {32{read_words[2]}}) |
                     ({16'd0, link_fault, link_up} & {32{read_words[3]}}) |
                     ({map_base_low, 5'd0} & {32{read_words[4]}}) |
                     ({24'd0, map_base_high} & {32{read_words[5]}}) |
                     ({11'd0, map_entries} & {32{read_words[6]}}) |
                     (axi_errors & {32{read_words[8]}}) |
                     (evicts & {32{read_words[9]}}) |
                     (faults & {32{read_words[10]}}) |
                     (discards & {32{read_words[11]}}) |
                     (failures & {32{read_words[12]}});
    end

    cpe_gated_register #(
        .WIDTH (32)
    ) u_read_data (
        .clk         (clk),
        .load        (read_load),
        .test_enable (test_enable),
        .data_in     (read_class_space ? class_value : main_value),
        .data_out    (access_rdata)
    );

endmodule
