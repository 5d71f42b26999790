// Core-side register file and event counters
module cpe_registers (
    input  wire              clk,
    input  wire              rst_n,

    // accesses from the register port
    input  wire              access_valid,
    input  wire              access_write,
    input  wire [9:0]        access_address,
    input  wire [31:0]       access_wdata,
    output reg  [31:0]       access_rdata,

    // configuration
    output reg               enable,
    output wire [34:0]       map_base,
    output reg  [20:0]       map_entries,
    output wire [16*34-1:0]  slot_base,
    output wire [16*20-1:0]  slot_count,
    output wire [16*35-1:0]  stack_base,

    // status
    input  wire              ready,
    input  wire              clearing,
    input  wire              tracker_idle,
    input  wire              datapath_idle,
    input  wire [7:0]        link_up,
    input  wire [7:0]        link_fault,
    input  wire [16*21-1:0]  free_count,
    input  wire [16*21-1:0]  bump,
    input  wire [16*21-1:0]  stack_depth,

    // events
    input  wire              write_error,
    input  wire              read_error,
    input  wire              evict_ok,
    input  wire              fault_ok,
    input  wire              discard_ok,
    input  wire              failure
);


    // Configuration registers
    reg [26:0] map_base_low;
    reg [7:0]  map_base_high;
    reg [25:0] slot_base_low   [0:15];
    reg [7:0]  slot_base_high  [0:15];
    reg [19:0] slot_count_reg  [0:15];
    reg [26:0] stack_base_low  [0:15];
    reg [7:0]  stack_base_high [0:15];

    assign map_base = {map_base_high, map_base_low};

    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : class_fields
            assign slot_base[34 * g +: 34]  = {slot_base_high[g], slot_base_low[g]};
            assign slot_count[20 * g +: 20] = slot_count_reg[g];
            assign stack_base[35 * g +: 35] = {stack_base_high[g], stack_base_low[g]};
        end
    endgenerate

    // Address decode: word 0x40 onward is the class block, eight words a class
    wire       write_access;
    wire       class_space;
    wire [6:0] class_word;
    wire [3:0] class_index;
    wire [2:0] class_field;
    wire       setup_open;

    assign write_access = access_valid && access_write;
    assign class_word   = access_address[6:0] - 7'h40;
    assign class_space  = (access_address >= 10'h040) && (access_address < 10'h0C0);
    assign class_index  = class_word[6:3];
    assign class_field  = class_word[2:0];
    assign setup_open   = !enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable        <= 1'b0;
            map_base_low  <= 27'd0;
            map_base_high <= 8'd0;
            map_entries   <= 21'd0;
        end else if (write_access) begin
            if (access_address == 10'h001) begin
                enable <= access_wdata[0];
            end
            if (setup_open && (access_address == 10'h004)) begin
                map_base_low <= access_wdata[31:5];
            end
            if (setup_open && (access_address == 10'h005)) begin
                map_base_high <= access_wdata[7:0];
            end
            if (setup_open && (access_address == 10'h006)) begin
                map_entries <= access_wdata[20:0];
            end
        end
    end

    always @(posedge clk) begin : class_write
        integer c;

        for (c = 0; c < 16; c = c + 1) begin
            if (!rst_n) begin
                slot_base_low[c]   <= 26'd0;
                slot_base_high[c]  <= 8'd0;
                slot_count_reg[c]  <= 20'd0;
                stack_base_low[c]  <= 27'd0;
                stack_base_high[c] <= 8'd0;
            end else if (write_access && setup_open && class_space && (class_index == c[3:0])) begin
                case (class_field)
                    3'd0: slot_base_low[c]   <= access_wdata[31:6];
                    3'd1: slot_base_high[c]  <= access_wdata[7:0];
                    3'd2: slot_count_reg[c]  <= access_wdata[19:0];
                    3'd3: stack_base_low[c]  <= access_wdata[31:5];
                    3'd4: stack_base_high[c] <= access_wdata[7:0];
                    default: ;
                endcase
            end
        end
    end

    // Counters
    reg [31:0] axi_errors;
    reg [31:0] evicts;
    reg [31:0] faults;
    reg [31:0] discards;
    reg [31:0] failures;

    wire [32:0] axi_errors_sum;

    assign axi_errors_sum = {1'b0, axi_errors} + {32'd0, write_error} + {32'd0, read_error};

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_errors <= 32'd0;
            evicts     <= 32'd0;
            faults     <= 32'd0;
            discards   <= 32'd0;
            failures   <= 32'd0;
        end else begin
            axi_errors <= axi_errors_sum[32] ? 32'hFFFFFFFF : axi_errors_sum[31:0];
            if (evict_ok) begin
                evicts <= evicts + 32'd1;
            end
            if (fault_ok) begin
                faults <= faults + 32'd1;
            end
            if (discard_ok) begin
                discards <= discards + 32'd1;
            end
            if (failure) begin
                failures <= failures + 32'd1;
            end
        end
    end

    // Read data, held until the next access
    wire [20:0] free_count_field  [0:15];
    wire [20:0] bump_field        [0:15];
    wire [20:0] stack_depth_field [0:15];

    generate
        for (g = 0; g < 16; g = g + 1) begin : allocator_fields
            assign free_count_field[g]  = free_count[21 * g +: 21];
            assign bump_field[g]        = bump[21 * g +: 21];
            assign stack_depth_field[g] = stack_depth[21 * g +: 21];
        end
    endgenerate

    reg [31:0] class_value;
    reg [31:0] main_value;

    always @* begin
        case (class_field)
            3'd0: class_value = {slot_base_low[class_index], 6'd0};
            3'd1: class_value = {24'd0, slot_base_high[class_index]};
            3'd2: class_value = {12'd0, slot_count_reg[class_index]};
            3'd3: class_value = {stack_base_low[class_index], 5'd0};
            3'd4: class_value = {24'd0, stack_base_high[class_index]};
            3'd5: class_value = {11'd0, free_count_field[class_index]};
            3'd6: class_value = {11'd0, bump_field[class_index]};
            default: class_value = {11'd0, stack_depth_field[class_index]};
        endcase
    end

    always @* begin
        case (access_address)
            10'h000: main_value = 32'h43504501;
            10'h001: main_value = {31'd0, enable};
            10'h002: main_value = {29'd0, tracker_idle && datapath_idle, clearing, ready};
            10'h003: main_value = {16'd0, link_fault, link_up};
            10'h004: main_value = {map_base_low, 5'd0};
            10'h005: main_value = {24'd0, map_base_high};
            10'h006: main_value = {11'd0, map_entries};
            10'h008: main_value = axi_errors;
            10'h009: main_value = evicts;
            10'h00A: main_value = faults;
            10'h00B: main_value = discards;
            10'h00C: main_value = failures;
            default: main_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            access_rdata <= 32'd0;
        end else if (access_valid && !access_write) begin
            access_rdata <= class_space ? class_value : main_value;
        end
    end

endmodule
