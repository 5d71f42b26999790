// Slab allocator: grants slots of sixteen size classes to the lanes' segments.
// Each class keeps its next slot ready in a head register, refilled from its
// free-slot cache in SRAM or else from its bump pointer, so a grant reads no SRAM.
// One engine at a time fills a cache from its class's free stack in memory or
// spills eight entries to it, over the AXI manager's stack ports; its one
// 256-bit buffer holds the beat in either direction.
module cpe_allocator (
    input  wire           clk,
    input  wire           rst_n,

    input  wire [7:0]     al_valid,
    input  wire [15:0]    al_slot,
    input  wire [15:0]    al_seg,
    input  wire [31:0]    al_class,
    input  wire [7:0]     al_raw,
    input  wire [87:0]    al_len,
    input  wire [87:0]    al_tokens,
    output reg  [7:0]     gr_valid,
    output reg  [7:0]     gr_ok,

    output reg            grant_valid,
    output reg  [2:0]     grant_lane,
    output reg  [1:0]     grant_slot,
    output reg  [1:0]     grant_seg,
    output reg            grant_ok,
    output reg  [3:0]     grant_class,
    output reg  [19:0]    grant_index,
    output reg            grant_raw,
    output reg  [10:0]    grant_len,
    output reg  [10:0]    grant_tokens,

    input  wire           free_valid,
    output wire           free_ready,
    input  wire [3:0]     free_class,
    input  wire [19:0]    free_index,

    output reg            sf_valid,
    input  wire           sf_ready,
    output reg  [34:0]    sf_address,
    input  wire           sf_resp_valid,
    input  wire [255:0]   sf_resp_data,
    input  wire           sf_resp_error,

    output reg            ss_valid,
    input  wire           ss_ready,
    output reg  [34:0]    ss_address,
    output reg  [255:0]   ss_data,
    input  wire           ss_resp_valid,
    input  wire           ss_resp_error,

    input  wire [3:0]     view_class,
    output reg  [20:0]    view_free_count,
    output reg  [20:0]    view_bump,
    output reg  [20:0]    view_stack_depth,
    input  wire [319:0]   slot_count,
    input  wire [559:0]   stack_base
);

    localparam ENGINE_IDLE       = 3'd0;
    localparam ENGINE_FILL_ISSUE = 3'd1;
    localparam ENGINE_FILL_WAIT  = 3'd2;
    localparam ENGINE_FILL_WRITE = 3'd3;
    localparam ENGINE_SPILL_READ = 3'd4;
    localparam ENGINE_SPILL_SEND = 3'd5;
    localparam ENGINE_SPILL_WAIT = 3'd6;

    integer class_number;
    integer lane;

    // Per-class state
    reg [19:0] head_index    [0:15];
    reg [15:0] head_valid;
    reg [15:0] head_from_bump;
    reg [15:0] refill_pending;
    reg [20:0] bump_taken    [0:15];
    reg [5:0]  cache_count   [0:15];
    reg [4:0]  cache_head    [0:15];
    reg [20:0] depth         [0:15];
    reg [15:0] fill_failed;

    // Waiting request of each lane; a lane has at most one unanswered request
    reg [7:0]  waiting_valid;
    reg [30:0] waiting_entry [0:7];

    wire [30:0] incoming     [0:7];
    wire [30:0] candidate    [0:7];
    wire [7:0]  candidate_valid;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin : g_lane
            assign incoming[lane_index] = {al_slot[2*lane_index +: 2], al_seg[2*lane_index +: 2],
                                           al_class[4*lane_index +: 4], al_raw[lane_index],
                                           al_len[11*lane_index +: 11], al_tokens[11*lane_index +: 11]};
            assign candidate[lane_index] = waiting_valid[lane_index] ? waiting_entry[lane_index] : incoming[lane_index];
            assign candidate_valid[lane_index] = waiting_valid[lane_index] || al_valid[lane_index];
        end
    endgenerate

    // Class readiness
    reg [15:0] class_ready;
    reg [15:0] class_exhausted;
    reg [2:0]  engine_state;
    reg [3:0]  engine_class;
    reg [3:0]  engine_count;

    always @(*) begin
        for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
            class_ready[class_number] = head_valid[class_number];
            class_exhausted[class_number] = !head_valid[class_number]
                && !refill_pending[class_number]
                && cache_count[class_number] == 6'd0
                && bump_taken[class_number] >= {1'b0, slot_count[20*class_number +: 20]}
                && (depth[class_number] == 21'd0 || fill_failed[class_number])
                && !(engine_state != ENGINE_IDLE && engine_class == class_number);
        end
    end

    // Arbitration: round robin over lanes whose request can be answered now
    reg [7:0]  eligible;
    reg [2:0]  priority_lane;
    reg        pick_found;
    reg [2:0]  pick_lane;
    reg [3:0]  rotated;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            eligible[lane] = candidate_valid[lane]
                && (class_ready[candidate[lane][26:23]] || class_exhausted[candidate[lane][26:23]]);
        end
        pick_found = 1'b0;
        pick_lane = 3'd0;
        for (lane = 7; lane >= 0; lane = lane - 1) begin
            rotated = lane + priority_lane;
            if (eligible[rotated[2:0]]) begin
                pick_found = 1'b1;
                pick_lane = rotated[2:0];
            end
        end
    end

    wire [30:0] picked       = candidate[pick_lane];
    wire [3:0]  picked_class = picked[26:23];
    wire        picked_ok    = class_ready[picked_class];

    // A request that is not picked at once waits for its turn
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting_valid <= 8'd0;
        end else begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (pick_found && pick_lane == lane)
                    waiting_valid[lane] <= 1'b0;
                else if (al_valid[lane])
                    waiting_valid[lane] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (al_valid[lane] && !waiting_valid[lane])
                waiting_entry[lane] <= incoming[lane];
        end
    end

    // Arbitration register
    reg        arb_valid;
    reg [2:0]  arb_lane;
    reg [30:0] arb_entry;
    reg        arb_ok;

    always @(posedge clk) begin
        if (!rst_n) begin
            arb_valid <= 1'b0;
            priority_lane <= 3'd0;
        end else begin
            arb_valid <= pick_found;
            if (pick_found) begin
                arb_lane <= pick_lane;
                arb_entry <= picked;
                arb_ok <= picked_ok;
                priority_lane <= pick_lane + 3'd1;
            end
        end
    end

    // Pop register
    reg        pop_valid;
    reg [2:0]  pop_lane;
    reg [30:0] pop_entry;
    reg        pop_ok;
    reg [19:0] pop_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            pop_valid <= 1'b0;
        end else begin
            pop_valid <= arb_valid;
            pop_lane <= arb_lane;
            pop_entry <= arb_entry;
            pop_ok <= arb_ok;
            pop_index <= head_index[arb_entry[26:23]];
        end
    end

    // Grant register
    always @(posedge clk) begin
        if (!rst_n) begin
            gr_valid <= 8'd0;
            gr_ok <= 8'd0;
            grant_valid <= 1'b0;
        end else begin
            gr_valid <= pop_valid ? (8'd1 << pop_lane) : 8'd0;
            gr_ok <= (pop_valid && pop_ok) ? (8'd1 << pop_lane) : 8'd0;
            grant_valid <= pop_valid;
            grant_lane <= pop_lane;
            grant_slot <= pop_entry[30:29];
            grant_seg <= pop_entry[28:27];
            grant_class <= pop_entry[26:23];
            grant_raw <= pop_entry[22];
            grant_ok <= pop_ok;
            grant_index <= pop_ok ? pop_index : 20'd0;
            grant_len <= pop_entry[21:11];
            grant_tokens <= pop_entry[10:0];
        end
    end

    // Cache memory: class c uses words 32c to 32c+31 of the pair
    wire [63:0] cache_read_data_0;
    wire [63:0] cache_read_data_1;
    reg         cache_enable;
    reg         cache_write;
    reg [3:0]   cache_class;
    reg [4:0]   cache_entry;
    reg [19:0]  cache_write_index;

    cpe_ram_256x64 u_cache_0 (
        .clk          (clk),
        .enable       (cache_enable && !cache_class[3]),
        .write_enable (cache_write),
        .address      ({cache_class[2:0], cache_entry}),
        .write_data   ({44'd0, cache_write_index}),
        .read_data    (cache_read_data_0)
    );

    cpe_ram_256x64 u_cache_1 (
        .clk          (clk),
        .enable       (cache_enable && cache_class[3]),
        .write_enable (cache_write),
        .address      ({cache_class[2:0], cache_entry}),
        .write_data   ({44'd0, cache_write_index}),
        .read_data    (cache_read_data_1)
    );

    // One cache access per cycle: fill writes, then head refills, then frees, then spill reads
    reg        refill_wanted;
    reg [3:0]  refill_class;
    reg [15:0] refill_from_cache;
    reg [15:0] refill_from_bump;
    reg [5:0]  free_room;
    reg        free_take;
    reg        spill_take;
    reg        fill_take;

    always @(*) begin
        for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
            refill_from_cache[class_number] = !head_valid[class_number] && !refill_pending[class_number]
                && cache_count[class_number] != 6'd0
                && !(engine_state == ENGINE_SPILL_READ && engine_class == class_number);
            refill_from_bump[class_number] = !head_valid[class_number] && !refill_pending[class_number]
                && cache_count[class_number] == 6'd0
                && bump_taken[class_number] < {1'b0, slot_count[20*class_number +: 20]};
        end
        refill_wanted = 1'b0;
        refill_class = 4'd0;
        for (class_number = 15; class_number >= 0; class_number = class_number - 1) begin
            if (refill_from_cache[class_number]) begin
                refill_wanted = 1'b1;
                refill_class = class_number;
            end
        end
        fill_take = engine_state == ENGINE_FILL_WRITE;
        free_room = cache_count[free_class]
            + ((engine_class == free_class && (engine_state == ENGINE_FILL_ISSUE || engine_state == ENGINE_FILL_WAIT))
               ? 6'd8 : 6'd0)
            + ((engine_class == free_class && engine_state == ENGINE_FILL_WRITE) ? (6'd8 - {2'd0, engine_count}) : 6'd0);
        free_take = free_valid && !fill_take && !refill_wanted && free_room < 6'd32;
        spill_take = engine_state == ENGINE_SPILL_READ && !fill_take && !refill_wanted && !free_valid
            && engine_count != 4'd8;
    end

    assign free_ready = free_take;

    always @(*) begin
        cache_enable = fill_take || refill_wanted || free_take || spill_take;
        cache_write = fill_take || (!refill_wanted && free_take);
        if (fill_take) begin
            cache_class = engine_class;
            cache_entry = cache_head[engine_class] + cache_count[engine_class][4:0];
            cache_write_index = ss_data[32*engine_count +: 20];
        end else if (refill_wanted) begin
            cache_class = refill_class;
            cache_entry = cache_head[refill_class];
            cache_write_index = 20'd0;
        end else if (free_take) begin
            cache_class = free_class;
            cache_entry = cache_head[free_class] + cache_count[free_class][4:0];
            cache_write_index = free_index;
        end else begin
            cache_class = engine_class;
            cache_entry = cache_head[engine_class];
            cache_write_index = 20'd0;
        end
    end

    // Read data of the last cycle's cache read
    reg        read_for_refill;
    reg        read_for_spill;
    reg [3:0]  read_class;
    reg [2:0]  read_slot;
    wire [19:0] read_index = read_class[3] ? cache_read_data_1[19:0] : cache_read_data_0[19:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            read_for_refill <= 1'b0;
            read_for_spill <= 1'b0;
        end else begin
            read_for_refill <= !fill_take && refill_wanted;
            read_for_spill <= spill_take;
            read_class <= cache_class;
            read_slot <= engine_count[2:0];
        end
    end

    // Class state
    wire       arb_pops = pick_found && picked_ok;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 16'd0;
            head_from_bump <= 16'd0;
            refill_pending <= 16'd0;
            fill_failed <= 16'd0;
            for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
                bump_taken[class_number] <= 21'd0;
                cache_count[class_number] <= 6'd0;
                cache_head[class_number] <= 5'd0;
                depth[class_number] <= 21'd0;
            end
        end else begin
            for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
                if (arb_pops && picked_class == class_number) begin
                    head_valid[class_number] <= 1'b0;
                end else if (read_for_refill && read_class == class_number) begin
                    head_valid[class_number] <= 1'b1;
                    head_from_bump[class_number] <= 1'b0;
                    head_index[class_number] <= read_index;
                    refill_pending[class_number] <= 1'b0;
                end else if (refill_from_bump[class_number]) begin
                    head_valid[class_number] <= 1'b1;
                    head_from_bump[class_number] <= 1'b1;
                    head_index[class_number] <= bump_taken[class_number][19:0];
                    bump_taken[class_number] <= bump_taken[class_number] + 21'd1;
                end
            end

            if (!fill_take && refill_wanted) begin
                refill_pending[refill_class] <= 1'b1;
                cache_head[refill_class] <= cache_head[refill_class] + 5'd1;
                cache_count[refill_class] <= cache_count[refill_class] - 6'd1;
            end else if (fill_take) begin
                cache_count[engine_class] <= cache_count[engine_class] + 6'd1;
                depth[engine_class] <= depth[engine_class] - 21'd1;
            end else if (free_take) begin
                cache_count[free_class] <= cache_count[free_class] + 6'd1;
            end else if (spill_take) begin
                cache_head[engine_class] <= cache_head[engine_class] + 5'd1;
                cache_count[engine_class] <= cache_count[engine_class] - 6'd1;
            end

            if (engine_state == ENGINE_SPILL_WAIT && ss_resp_valid && !ss_resp_error)
                depth[engine_class] <= depth[engine_class] + 21'd8;
            if (engine_state == ENGINE_FILL_WAIT && sf_resp_valid && sf_resp_error)
                fill_failed[engine_class] <= 1'b1;
        end
    end

    // Fill and spill engine
    reg        fill_needed_found;
    reg [3:0]  fill_needed_class;
    reg        spill_needed_found;
    reg [3:0]  spill_needed_class;

    always @(*) begin
        fill_needed_found = 1'b0;
        fill_needed_class = 4'd0;
        spill_needed_found = 1'b0;
        spill_needed_class = 4'd0;
        for (class_number = 15; class_number >= 0; class_number = class_number - 1) begin
            if (cache_count[class_number] < 6'd8 && depth[class_number] >= 21'd8 && !fill_failed[class_number]) begin
                fill_needed_found = 1'b1;
                fill_needed_class = class_number;
            end
            if (cache_count[class_number] > 6'd24) begin
                spill_needed_found = 1'b1;
                spill_needed_class = class_number;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            engine_state <= ENGINE_IDLE;
            engine_class <= 4'd0;
            engine_count <= 4'd0;
            sf_valid <= 1'b0;
            ss_valid <= 1'b0;
        end else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    engine_count <= 4'd0;
                    if (spill_needed_found) begin
                        engine_state <= ENGINE_SPILL_READ;
                        engine_class <= spill_needed_class;
                    end else if (fill_needed_found) begin
                        engine_state <= ENGINE_FILL_ISSUE;
                        engine_class <= fill_needed_class;
                        sf_valid <= 1'b1;
                        sf_address <= stack_base[35*fill_needed_class +: 35]
                            + {17'd0, depth[fill_needed_class][20:3]} - 35'd1;
                    end
                end
                ENGINE_FILL_ISSUE: begin
                    if (sf_ready) begin
                        sf_valid <= 1'b0;
                        engine_state <= ENGINE_FILL_WAIT;
                    end
                end
                ENGINE_FILL_WAIT: begin
                    if (sf_resp_valid) begin
                        ss_data <= sf_resp_data;
                        engine_state <= sf_resp_error ? ENGINE_IDLE : ENGINE_FILL_WRITE;
                    end
                end
                ENGINE_FILL_WRITE: begin
                    engine_count <= engine_count + 4'd1;
                    if (engine_count == 4'd7)
                        engine_state <= ENGINE_IDLE;
                end
                ENGINE_SPILL_READ: begin
                    if (spill_take)
                        engine_count <= engine_count + 4'd1;
                    if (read_for_spill)
                        ss_data[32*read_slot +: 32] <= {12'd0, read_index};
                    if (engine_count == 4'd8 && !read_for_spill) begin
                        engine_state <= ENGINE_SPILL_SEND;
                        ss_valid <= 1'b1;
                        ss_address <= stack_base[35*engine_class +: 35] + {17'd0, depth[engine_class][20:3]};
                    end
                end
                ENGINE_SPILL_SEND: begin
                    if (ss_ready) begin
                        ss_valid <= 1'b0;
                        engine_state <= ENGINE_SPILL_WAIT;
                    end
                end
                ENGINE_SPILL_WAIT: begin
                    if (ss_resp_valid)
                        engine_state <= ENGINE_IDLE;
                end
                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // Register view of one class, one cycle behind view_class
    wire [20:0] view_slot_count = {1'b0, slot_count[20*view_class +: 20]};
    wire [20:0] view_taken      = bump_taken[view_class];
    wire        view_head       = head_valid[view_class];
    wire [20:0] view_remainder  = (view_taken < view_slot_count) ? (view_slot_count - view_taken) : 21'd0;
    wire        view_spilling   = engine_class == view_class
                                  && (engine_state == ENGINE_SPILL_READ || engine_state == ENGINE_SPILL_SEND
                                      || engine_state == ENGINE_SPILL_WAIT);
    wire [20:0] view_in_transit = view_spilling ? {17'd0, engine_count} : 21'd0;

    always @(posedge clk) begin
        view_free_count  <= view_remainder + {15'd0, cache_count[view_class]} + depth[view_class]
                            + {20'd0, view_head} + view_in_transit;
        view_bump        <= view_taken - {20'd0, view_head && head_from_bump[view_class]};
        view_stack_depth <= depth[view_class];
    end

endmodule
