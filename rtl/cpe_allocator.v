// Slab allocator: grants slots of sixteen size classes to the lanes' segments.
// Each class keeps its next slot ready in a head register, refilled from its
// free-slot cache in SRAM or else from its bump pointer, so a grant reads no SRAM.
// A request's fields stay in the top's input register until its grant, so only
// its lane and class travel down the pipeline. One engine at a time fills a
// cache from its class's free stack in memory or spills eight entries to it.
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
    output reg            grant_read_error,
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
    output wire [34:0]    sf_address,
    input  wire           sf_resp_valid,
    input  wire [255:0]   sf_resp_data,
    input  wire           sf_resp_error,

    output reg            ss_valid,
    input  wire           ss_ready,
    output wire [34:0]    ss_address,
    output wire [255:0]   ss_data,
    input  wire           ss_resp_valid,
    input  wire           ss_resp_error,

    input  wire [3:0]     view_class,
    output wire [20:0]    view_free_count,
    output wire [20:0]    view_bump,
    output wire [20:0]    view_stack_depth,
    output wire [19:0]    view_slot_count,
    input  wire [319:0]   slot_count,
    input  wire [15:0]    slot_count_written,
    input  wire [559:0]   stack_base,

    // no fill or spill in progress or due
    output wire           engine_idle
);

    localparam ENGINE_IDLE       = 3'd0;
    localparam ENGINE_ADDRESS    = 3'd1;
    localparam ENGINE_FILL_ISSUE = 3'd2;
    localparam ENGINE_FILL_WAIT  = 3'd3;
    localparam ENGINE_FILL_WRITE = 3'd4;
    localparam ENGINE_SPILL_READ = 3'd5;
    localparam ENGINE_SPILL_SEND = 3'd6;
    localparam ENGINE_SPILL_WAIT = 3'd7;

    integer class_number;
    integer lane;

    // The allocator resets from a registered copy of rst_n, which its gated
    // registers load from too, so that every register leaves reset on the
    // same edge.
    reg clearing;

    always @(posedge clk) begin
        clearing <= !rst_n;
    end

    // Per-class state. The bump pointer never passes SLOT_COUNT, and the free
    // stack, which never holds more than SLOT_COUNT entries, is counted in
    // beats of eight.
    wire [19:0] head_index  [0:15];
    reg  [15:0] head_valid;
    reg  [15:0] head_from_bump;
    reg  [15:0] refill_pending;
    wire [19:0] bump_taken  [0:15];
    wire [5:0]  cache_count [0:15];
    wire [4:0]  cache_head  [0:15];
    wire [16:0] stack_beats [0:15];
    reg  [15:0] fill_failed;

    reg  [2:0]  engine_state;
    reg  [3:0]  engine_class;
    reg         engine_fill;
    reg  [3:0]  engine_count;
    wire [34:0] held_base;
    wire [16:0] held_beats;

    // Class status
    reg [15:0] bump_left;
    reg [15:0] cache_empty;
    reg [15:0] engine_on;
    reg [15:0] class_exhausted;
    reg [15:0] answerable;
    reg [15:0] cache_room;
    reg [15:0] fill_needed;
    reg [15:0] spill_needed;
    reg [15:0] refill_from_cache;
    reg [15:0] bump_wanted;

    always @(*) begin
        for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
            cache_empty[class_number] = cache_count[class_number] == 6'd0;
            engine_on[class_number] = engine_state != ENGINE_IDLE && engine_class == class_number;
            class_exhausted[class_number] = !head_valid[class_number] && !refill_pending[class_number]
                && cache_empty[class_number] && !bump_left[class_number]
                && (stack_beats[class_number] == 17'd0 || fill_failed[class_number])
                && !engine_on[class_number];

            // A fill in progress keeps eight entries free for its data
            if (engine_on[class_number] && engine_fill)
                cache_room[class_number] = cache_count[class_number] < 6'd24;
            else
                cache_room[class_number] = !cache_count[class_number][5];

            fill_needed[class_number] = cache_count[class_number] < 6'd8 && stack_beats[class_number] != 17'd0
                && !fill_failed[class_number];
            spill_needed[class_number] = cache_count[class_number] > 6'd24;

            refill_from_cache[class_number] = !head_valid[class_number] && !refill_pending[class_number]
                && !cache_empty[class_number]
                && !(engine_state == ENGINE_SPILL_READ && engine_class == class_number);
            bump_wanted[class_number] = !head_valid[class_number] && !refill_pending[class_number]
                && cache_empty[class_number] && bump_left[class_number];
        end
        answerable = head_valid | class_exhausted;
    end

    // Arbitration: round robin over lanes whose request can be answered now.
    // A request that is not picked at once waits for its turn.
    reg  [7:0] waiting_valid;
    reg  [7:0] eligible;
    reg  [7:0] lane_ok;
    wire [7:0] pick;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            eligible[lane] = (waiting_valid[lane] || al_valid[lane]) && answerable[al_class[4*lane +: 4]];
            lane_ok[lane] = head_valid[al_class[4*lane +: 4]];
        end
    end

    cpe_round_robin #(
        .WIDTH (8)
    ) u_lane_arbiter (
        .clk     (clk),
        .rst_n   (!clearing),
        .request (eligible),
        .advance (1'b1),
        .grant   (pick)
    );

    reg [3:0] picked_class;
    reg       picked_ok;

    always @(*) begin
        picked_class = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            picked_class = picked_class | (al_class[4*lane +: 4] & {4{pick[lane]}});
        end
        picked_ok = |(pick & lane_ok);
    end

    always @(posedge clk) begin
        if (clearing)
            waiting_valid <= 8'd0;
        else
            waiting_valid <= (waiting_valid | al_valid) & ~pick;
    end

    // Reads of one class go through an AND-OR of one-hot selects, which
    // maps to fewer cells than a multiplexer tree over sixteen classes
    reg  [3:0]  arb_class;
    reg  [3:0]  cache_class;
    reg  [15:0] arb_select;
    reg  [15:0] cache_select;
    reg  [15:0] engine_select;
    reg  [15:0] view_select;
    reg  [19:0] arb_head;
    reg  [4:0]  access_head;
    reg  [5:0]  access_count;
    reg  [16:0] engine_beats;
    reg  [34:0] engine_base;
    reg  [19:0] view_taken;
    reg  [19:0] view_count_field;
    reg  [5:0]  view_cache_count;
    reg  [16:0] view_beats;
    reg         view_head;
    reg         view_head_from_bump;
    reg         view_engine_on;

    always @(*) begin
        arb_select = 16'd1 << arb_class;
        cache_select = 16'd1 << cache_class;
        engine_select = 16'd1 << engine_class;
        view_select = 16'd1 << view_class;
        arb_head = 20'd0;
        access_head = 5'd0;
        access_count = 6'd0;
        engine_beats = 17'd0;
        engine_base = 35'd0;
        view_taken = 20'd0;
        view_count_field = 20'd0;
        view_cache_count = 6'd0;
        view_beats = 17'd0;
        for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
            arb_head = arb_head | (head_index[class_number] & {20{arb_select[class_number]}});
            access_head = access_head | (cache_head[class_number] & {5{cache_select[class_number]}});
            access_count = access_count | (cache_count[class_number] & {6{cache_select[class_number]}});
            engine_beats = engine_beats | (stack_beats[class_number] & {17{engine_select[class_number]}});
            engine_base = engine_base | (stack_base[35*class_number +: 35] & {35{engine_select[class_number]}});
            view_taken = view_taken | (bump_taken[class_number] & {20{view_select[class_number]}});
            view_count_field = view_count_field | (slot_count[20*class_number +: 20] & {20{view_select[class_number]}});
            view_cache_count = view_cache_count | (cache_count[class_number] & {6{view_select[class_number]}});
            view_beats = view_beats | (stack_beats[class_number] & {17{view_select[class_number]}});
        end
        view_head = |(head_valid & view_select);
        view_head_from_bump = |(head_valid & head_from_bump & view_select);
        view_engine_on = |(engine_on & view_select);
    end

    // Arbitration and pop registers
    reg [7:0]  arb_lanes;
    reg        arb_ok;
    reg [7:0]  pop_lanes;
    reg        pop_ok;
    reg [19:0] pop_index;

    always @(posedge clk) begin
        if (clearing) begin
            arb_lanes <= 8'd0;
            pop_lanes <= 8'd0;
        end else begin
            arb_lanes <= pick;
            pop_lanes <= arb_lanes;
        end
    end

    // A refusal of a class whose fill failed is a read error, not exhaustion
    reg arb_fill_failed;
    reg pop_fill_failed;

    always @(posedge clk) begin
        arb_class <= picked_class;
        arb_ok <= picked_ok;
        arb_fill_failed <= fill_failed[picked_class];
        pop_ok <= arb_ok;
        pop_fill_failed <= arb_fill_failed;
        pop_index <= arb_head;
    end

    // Grant register, with the request's fields from the held input register
    reg [2:0]  pop_lane;
    reg [30:0] pop_fields;

    always @(*) begin
        pop_lane = {|pop_lanes[7:4], pop_lanes[7] | pop_lanes[6] | pop_lanes[3] | pop_lanes[2],
                    pop_lanes[7] | pop_lanes[5] | pop_lanes[3] | pop_lanes[1]};
        pop_fields = 31'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            pop_fields = pop_fields | ({al_slot[2*lane +: 2], al_seg[2*lane +: 2], al_class[4*lane +: 4],
                                        al_raw[lane], al_len[11*lane +: 11], al_tokens[11*lane +: 11]}
                                       & {31{pop_lanes[lane]}});
        end
    end

    always @(posedge clk) begin
        if (clearing) begin
            gr_valid <= 8'd0;
            gr_ok <= 8'd0;
            grant_valid <= 1'b0;
        end else begin
            gr_valid <= pop_lanes;
            gr_ok <= pop_lanes & {8{pop_ok}};
            grant_valid <= |pop_lanes;
        end
    end

    always @(posedge clk) begin
        grant_lane <= pop_lane;
        grant_ok <= pop_ok;
        grant_read_error <= !pop_ok && pop_fill_failed;
        grant_index <= pop_index & {20{pop_ok}};
        {grant_slot, grant_seg, grant_class, grant_raw, grant_len, grant_tokens} <= pop_fields;
    end

    // Cache memory: class c uses words 32c to 32c+31 of the pair. One access
    // per cycle: fill writes, then head refills, then frees, then spill reads.
    wire [63:0] cache_read_data_0;
    wire [63:0] cache_read_data_1;
    wire [19:0] engine_data [0:7];
    reg         refill_wanted;
    reg  [3:0]  refill_class;
    reg         fill_take;
    reg         free_take;
    reg         spill_take;
    reg         cache_enable;
    reg         cache_write;
    reg  [4:0]  cache_entry;
    reg  [19:0] cache_write_index;

    always @(*) begin
        refill_wanted = 1'b0;
        refill_class = 4'd0;
        for (class_number = 15; class_number >= 0; class_number = class_number - 1) begin
            if (refill_from_cache[class_number]) begin
                refill_wanted = 1'b1;
                refill_class = class_number;
            end
        end
        fill_take = engine_state == ENGINE_FILL_WRITE;
        free_take = free_valid && !fill_take && !refill_wanted && cache_room[free_class];
        spill_take = engine_state == ENGINE_SPILL_READ && !fill_take && !refill_wanted && !free_take
            && engine_count != 4'd8;

        cache_enable = fill_take || refill_wanted || free_take || spill_take;
        cache_write = fill_take || (!refill_wanted && free_take);
        if (fill_take)
            cache_class = engine_class;
        else if (refill_wanted)
            cache_class = refill_class;
        else if (free_take)
            cache_class = free_class;
        else
            cache_class = engine_class;
        cache_entry = access_head + (cache_write ? access_count[4:0] : 5'd0);
        cache_write_index = fill_take ? engine_data[0] : free_index;
    end

    assign free_ready = free_take;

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

    // Read data of the last cycle's cache read
    reg         read_for_refill;
    reg         read_for_spill;
    reg  [3:0]  read_class;
    wire [19:0] read_index = read_class[3] ? cache_read_data_1[19:0] : cache_read_data_0[19:0];

    always @(posedge clk) begin
        if (clearing) begin
            read_for_refill <= 1'b0;
            read_for_spill <= 1'b0;
        end else begin
            read_for_refill <= !fill_take && refill_wanted;
            read_for_spill <= spill_take;
        end
    end

    always @(posedge clk) begin
        read_class <= cache_class;
    end

    // Bump refills: one class a cycle, the lowest that wants one, and none
    // in a cycle that brings a head from the cache
    wire [15:0] bump_first  = bump_wanted & (~bump_wanted + 16'd1);
    wire        bump_go     = (|bump_wanted) && !read_for_refill;
    wire [15:0] bump_select = bump_first & {16{bump_go}};
    reg  [19:0] bump_value;

    always @(*) begin
        bump_value = 20'd0;
        for (class_number = 0; class_number < 16; class_number = class_number + 1)
            bump_value = bump_value | (bump_taken[class_number] & {20{bump_first[class_number]}});
    end

    // Whether a class has a bump slot left comes from one compare for all
    // classes, on the class picked in the cycle before: the class that took a
    // bump slot, else the lowest whose SLOT_COUNT was written and is not yet
    // compared. A bump is seen in its class's flag two cycles on, by the time
    // the class's head can be popped and wanted again.
    reg  [15:0] recheck_pending;
    reg  [15:0] compare_select;
    reg  [19:0] compare_taken;
    reg  [19:0] compare_count;
    wire [15:0] recheck_wanted = recheck_pending | slot_count_written;
    wire [15:0] recheck_first  = recheck_wanted & (~recheck_wanted + 16'd1);

    always @(posedge clk) begin
        if (clearing) begin
            recheck_pending <= 16'd0;
            compare_select <= 16'd0;
        end else if (bump_go) begin
            recheck_pending <= recheck_wanted;
            compare_select <= bump_first;
        end else begin
            recheck_pending <= recheck_wanted & ~recheck_first;
            compare_select <= recheck_first;
        end
    end

    always @(*) begin
        compare_taken = 20'd0;
        compare_count = 20'd0;
        for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
            compare_taken = compare_taken | (bump_taken[class_number] & {20{compare_select[class_number]}});
            compare_count = compare_count | (slot_count[20*class_number +: 20] & {20{compare_select[class_number]}});
        end
    end

    wire compare_left = compare_taken < compare_count;

    always @(posedge clk) begin
        if (clearing)
            bump_left <= 16'd0;
        else
            bump_left <= (bump_left & ~compare_select) | (compare_select & {16{compare_left}});
    end

    // Head registers and bump pointers
    wire arb_pops = picked_ok;

    always @(posedge clk) begin
        if (clearing) begin
            head_valid <= 16'd0;
            head_from_bump <= 16'd0;
            refill_pending <= 16'd0;
        end else begin
            for (class_number = 0; class_number < 16; class_number = class_number + 1) begin
                if (arb_pops && picked_class == class_number) begin
                    head_valid[class_number] <= 1'b0;
                end else if (read_for_refill && read_class == class_number) begin
                    head_valid[class_number] <= 1'b1;
                    head_from_bump[class_number] <= 1'b0;
                    refill_pending[class_number] <= 1'b0;
                end else if (bump_select[class_number]) begin
                    head_valid[class_number] <= 1'b1;
                    head_from_bump[class_number] <= 1'b1;
                end
            end
            if (!fill_take && refill_wanted)
                refill_pending[refill_class] <= 1'b1;
        end
    end

    // The accessed class's cache pointers move one entry
    wire [5:0]  count_next = cache_write ? access_count + 6'd1 : access_count - 6'd1;
    wire [4:0]  head_next  = cache_write ? access_head : access_head + 5'd1;

    // Stack depth of the engine's class: a beat less after a fill, a beat
    // more after a spill
    wire        beats_update = (engine_state == ENGINE_FILL_WAIT && sf_resp_valid && !sf_resp_error)
                               || (engine_state == ENGINE_SPILL_WAIT && ss_resp_valid && !ss_resp_error);
    wire [16:0] beats_next   = engine_fill ? held_beats - 17'd1 : held_beats + 17'd1;

    // Per-class registers on gated clocks. The allocator has no test-enable
    // input, so the gates' test pins are tied low here, and the scan stage
    // connects them to scan_en as it does for the gates that synthesis adds.
    genvar class_index;
    generate
        for (class_index = 0; class_index < 16; class_index = class_index + 1) begin : g_class
            cpe_gated_register #(
                .WIDTH (20)
            ) u_head_index (
                .clk         (clk),
                .load        ((read_for_refill && read_class == class_index) || bump_select[class_index]),
                .test_enable (1'b0),
                .data_in     (read_for_refill ? read_index : bump_value),
                .data_out    (head_index[class_index])
            );

            cpe_gated_register #(
                .WIDTH (20)
            ) u_bump_taken (
                .clk         (clk),
                .load        (clearing || bump_select[class_index]),
                .test_enable (1'b0),
                .data_in     ((bump_value + 20'd1) & {20{!clearing}}),
                .data_out    (bump_taken[class_index])
            );

            cpe_gated_register #(
                .WIDTH (11)
            ) u_cache_pointers (
                .clk         (clk),
                .load        (clearing || (cache_enable && cache_select[class_index])),
                .test_enable (1'b0),
                .data_in     ({count_next, head_next} & {11{!clearing}}),
                .data_out    ({cache_count[class_index], cache_head[class_index]})
            );

            cpe_gated_register #(
                .WIDTH (17)
            ) u_stack_beats (
                .clk         (clk),
                .load        (clearing || (beats_update && engine_select[class_index])),
                .test_enable (1'b0),
                .data_in     (beats_next & {17{!clearing}}),
                .data_out    (stack_beats[class_index])
            );
        end
    endgenerate

    // Fill and spill engine
    reg        fill_found;
    reg [3:0]  fill_class;
    reg        spill_found;
    reg [3:0]  spill_class;

    always @(*) begin
        fill_found = 1'b0;
        fill_class = 4'd0;
        spill_found = 1'b0;
        spill_class = 4'd0;
        for (class_number = 15; class_number >= 0; class_number = class_number - 1) begin
            if (fill_needed[class_number]) begin
                fill_found = 1'b1;
                fill_class = class_number;
            end
            if (spill_needed[class_number]) begin
                spill_found = 1'b1;
                spill_class = class_number;
            end
        end
    end

    // A spill or fill that is due counts as begun, so that the cycles
    // between one class's spill response and the next class's request are
    // not idle.
    assign engine_idle = engine_state == ENGINE_IDLE && !spill_found && !fill_found;

    wire [34:0] engine_address;

    assign sf_address = engine_address;
    assign ss_address = engine_address;

    always @(posedge clk) begin
        if (clearing) begin
            engine_state <= ENGINE_IDLE;
            engine_class <= 4'd0;
            engine_fill <= 1'b0;
            engine_count <= 4'd0;
            sf_valid <= 1'b0;
            ss_valid <= 1'b0;
            fill_failed <= 16'd0;
        end else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    engine_count <= 4'd0;
                    if (spill_found) begin
                        engine_state <= ENGINE_ADDRESS;
                        engine_class <= spill_class;
                        engine_fill <= 1'b0;
                    end else if (fill_found) begin
                        engine_state <= ENGINE_ADDRESS;
                        engine_class <= fill_class;
                        engine_fill <= 1'b1;
                    end
                end
                ENGINE_ADDRESS: begin
                    engine_state <= engine_fill ? ENGINE_FILL_ISSUE : ENGINE_SPILL_READ;
                    sf_valid <= engine_fill;
                end
                ENGINE_FILL_ISSUE: begin
                    if (sf_ready) begin
                        sf_valid <= 1'b0;
                        engine_state <= ENGINE_FILL_WAIT;
                    end
                end
                ENGINE_FILL_WAIT: begin
                    if (sf_resp_valid) begin
                        if (sf_resp_error) begin
                            fill_failed[engine_class] <= 1'b1;
                            engine_state <= ENGINE_IDLE;
                        end else begin
                            engine_state <= ENGINE_FILL_WRITE;
                        end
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
                    if (engine_count == 4'd8 && !read_for_spill) begin
                        engine_state <= ENGINE_SPILL_SEND;
                        ss_valid <= 1'b1;
                    end
                end
                ENGINE_SPILL_SEND: begin
                    if (ss_ready) begin
                        ss_valid <= 1'b0;
                        engine_state <= ENGINE_SPILL_WAIT;
                    end
                end
                default: begin
                    if (ss_resp_valid) begin
                        engine_state <= ENGINE_IDLE;
                    end
                end
            endcase
        end
    end

    // The class's stack base and depth are held from the address state on;
    // the beat address is made from them: a fill reads the top beat, a spill
    // writes above it. The depth changes only when the engine is done.
    cpe_gated_register #(
        .WIDTH (52)
    ) u_engine_class_figures (
        .clk         (clk),
        .load        (engine_state == ENGINE_ADDRESS),
        .test_enable (1'b0),
        .data_in     ({engine_base, engine_beats}),
        .data_out    ({held_base, held_beats})
    );

    assign engine_address = held_base + {18'd0, held_beats} - {34'd0, engine_fill};

    // Engine buffer: fill data shifts out to the cache from word 0, spill
    // reads shift in from word 7
    wire        fill_capture = engine_state == ENGINE_FILL_WAIT && sf_resp_valid;
    wire [159:0] engine_words;
    reg  [159:0] engine_next;
    integer word;

    always @(*) begin
        for (word = 0; word < 7; word = word + 1)
            engine_next[20*word +: 20] = fill_capture ? sf_resp_data[32*word +: 20] : engine_words[20*word + 20 +: 20];
        engine_next[159:140] = fill_capture ? sf_resp_data[243:224] : read_index;
    end

    cpe_gated_register #(
        .WIDTH (160)
    ) u_engine_words (
        .clk         (clk),
        .load        (fill_capture || fill_take || read_for_spill),
        .test_enable (1'b0),
        .data_in     (engine_next),
        .data_out    (engine_words)
    );

    genvar word_index;
    generate
        for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : g_spill_word
            assign engine_data[word_index] = engine_words[20*word_index +: 20];
            assign ss_data[32*word_index +: 32] = {12'd0, engine_data[word_index]};
        end
    endgenerate

    // Register view of one class, valid in the cycle after view_class: the
    // class's figures are registered, and the sums are made from them
    wire [3:0]  view_fill_left = (engine_state == ENGINE_FILL_WRITE) ? (4'd8 - engine_count) : 4'd0;
    reg  [19:0] seen_taken;
    reg  [19:0] seen_slot_count;
    reg  [5:0]  seen_cache_count;
    reg  [16:0] seen_beats;
    reg         seen_left;
    reg         seen_head;
    reg         seen_head_from_bump;
    reg  [3:0]  seen_in_transit;

    always @(posedge clk) begin
        seen_taken          <= view_taken;
        seen_slot_count     <= view_count_field;
        seen_cache_count    <= view_cache_count;
        seen_beats          <= view_beats;
        seen_left           <= |(bump_left & view_select);
        seen_head           <= view_head;
        seen_head_from_bump <= view_head_from_bump;
        seen_in_transit     <= view_engine_on ? (engine_fill ? view_fill_left : engine_count) : 4'd0;
    end

    wire [20:0] view_remainder = seen_left ? {1'b0, seen_slot_count - seen_taken} : 21'd0;

    assign view_free_count  = view_remainder + {15'd0, seen_cache_count} + {1'b0, seen_beats, 3'd0}
                              + {20'd0, seen_head} + {17'd0, seen_in_transit};
    assign view_bump        = {1'b0, seen_taken} - {20'd0, seen_head_from_bump};
    assign view_stack_depth = {1'b0, seen_beats, 3'd0};
    assign view_slot_count  = seen_slot_count;

endmodule
