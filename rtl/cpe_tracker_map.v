// Map sequencer
//
// After reset it first writes every map entry below MAP_ENTRIES empty, once ENABLE is set, and
// then raises ready. From then on it takes one entry at a time, either to read and write its map
// entry or to return its slots. A FAULT whose page is present stores the entry in its descriptors
// and goes to the fetch sequencer, a DISCARD stores it and writes the entry empty, and an EVICT
// stores the old entry and writes the new one from its granted slots. The map write is answered
// while we already work on the next entry; a second write waits for that answer. Returning slots
// reads the four descriptor words of the entry and frees every word whose present bit is set.
// Only bits 47:0 of each segment's word are kept, since the engine writes the rest as zero.
module cpe_tracker_map (
    input  wire         clk,
    input  wire         rst_n,

    // registers
    input  wire         enable,
    input  wire [34:0]  map_base,
    input  wire [20:0]  map_entries,
    output reg          ready,
    output reg          clearing,

    // entries
    input  wire [31:0]  map_request,
    input  wire [31:0]  release_request,
    input  wire [63:0]  op,
    input  wire [31:0]  failed,
    output reg          take_valid,
    output reg  [4:0]   take_entry,
    output reg          hand_valid,
    output reg  [4:0]   hand_entry,
    output reg          hand_release,
    output reg  [2:0]   hand_status,

    // tag lookup
    output wire         lookup_valid,
    output wire [4:0]   lookup_entry,
    input  wire         lookup_ready,
    input  wire [19:0]  lookup_tag,

    // descriptors
    output wire         descriptor_request,
    output wire         descriptor_write,
    output wire [7:0]   descriptor_address,
    output wire [47:0]  descriptor_data,
    input  wire         descriptor_acknowledge,
    input  wire         read_valid,
    input  wire [47:0]  read_data,

    // fetch sequencer
    output reg          fetch_push,
    output wire [4:0]   fetch_entry,

    // allocator
    output reg          free_valid,
    input  wire         free_ready,
    output wire [3:0]   free_class,
    output wire [19:0]  free_index,

    // map read client
    output reg          mr_valid,
    input  wire         mr_ready,
    output wire [34:0]  mr_address,
    input  wire         mr_resp_valid,
    input  wire [191:0] mr_resp_data,
    input  wire         mr_resp_error,

    // map write client
    output reg          mw_valid,
    input  wire         mw_ready,
    output wire [34:0]  mw_address,
    output wire [255:0] mw_data,
    input  wire         mw_resp_valid,
    input  wire         mw_resp_error
);

    localparam [4:0] START       = 5'd0;
    localparam [4:0] CLEAR       = 5'd1;
    localparam [4:0] CLEARING    = 5'd2;
    localparam [4:0] CLEARED     = 5'd3;
    localparam [4:0] IDLE        = 5'd4;
    localparam [4:0] LOOKUP      = 5'd5;
    localparam [4:0] ADDRESS     = 5'd6;
    localparam [4:0] READ        = 5'd7;
    localparam [4:0] RESPONSE    = 5'd8;
    localparam [4:0] DECIDE      = 5'd9;
    localparam [4:0] STORE       = 5'd10;
    localparam [4:0] LOAD        = 5'd11;
    localparam [4:0] WRITE       = 5'd12;
    localparam [4:0] RETURN      = 5'd13;
    localparam [4:0] RETURN_READ = 5'd14;
    localparam [4:0] RETURN_WORD = 5'd15;
    localparam [4:0] RETURN_FREE = 5'd16;
    localparam [4:0] HAND        = 5'd17;

    localparam [1:0] EVICT   = 2'd1;
    localparam [1:0] FAULT   = 2'd2;
    localparam [1:0] DISCARD = 2'd3;

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] NOT_PRESENT = 3'd1;
    localparam [2:0] WRITE_ERROR = 3'd4;
    localparam [2:0] READ_ERROR  = 3'd5;

    reg  [4:0]   state;
    reg  [4:0]   entry;
    reg  [1:0]   operation;
    reg          own_grants;
    wire [34:0]  address;
    wire [20:0]  cleared;
    wire [191:0] buffer;
    reg          read_error;
    reg          old_present;
    reg          keep_data;
    reg          next_release;
    reg  [2:0]   next_status;
    reg  [2:0]   word;
    reg  [2:0]   loaded;
    reg  [2:0]   scan;

    // outstanding map write
    reg          writing;
    reg  [4:0]   writing_entry;
    reg          writing_release;

    wire         present = buffer[0] && buffer[48] && buffer[96] && buffer[144];
    wire         last_word = word[1:0] == 2'd3;
    wire         answer = writing && mw_resp_valid;
    integer     i;

    // scan one lane's four entries per cycle
    reg  [3:0]   group_map;
    reg  [3:0]   group_release;
    reg  [1:0]   group_slot;
    reg  [1:0]   entry_op;
    reg          entry_failed;

    always @(*) begin
        group_map = 4'd0;
        group_release = 4'd0;
        entry_op = 2'd0;
        entry_failed = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            if (scan == i[4:2]) begin
                group_map[i % 4] = map_request[i];
                group_release[i % 4] = release_request[i];
            end
            if (entry == i[4:0]) begin
                entry_op = op[2 * i +: 2];
                entry_failed = failed[i];
            end
        end

        group_slot = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (group_map[i] || group_release[i])
                group_slot = i[1:0];
    end

    wire         group_any = |(group_map | group_release);
    wire         group_returns = group_release[group_slot];

    // descriptor port: stores write the entry read, loads and returns read descriptor words
    reg  [47:0]  store_word;

    always @(*) begin
        case (word[1:0])
            2'd0:    store_word = buffer[47:0];
            2'd1:    store_word = buffer[95:48];
            2'd2:    store_word = buffer[143:96];
            default: store_word = buffer[191:144];
        endcase
    end

    assign descriptor_request = state == STORE || state == RETURN_READ || (state == LOAD && !word[2]);
    assign descriptor_write = state == STORE;
    assign descriptor_address = {entry, (state == STORE && operation != FAULT) || (state == RETURN_READ && !own_grants),
                                 word[1:0]};
    assign descriptor_data = store_word;

    assign lookup_valid = state == LOOKUP;
    assign lookup_entry = entry;
    assign fetch_entry = entry;
    assign mr_address = address;
    assign mw_address = address;
    assign mw_data = keep_data ? {16'd0, buffer[191:144], 16'd0, buffer[143:96], 16'd0, buffer[95:48],
                                  16'd0, buffer[47:0]} : 256'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= START;
            ready <= 1'b0;
            clearing <= 1'b0;
            take_valid <= 1'b0;
            hand_valid <= 1'b0;
            fetch_push <= 1'b0;
            free_valid <= 1'b0;
            mr_valid <= 1'b0;
            mw_valid <= 1'b0;
            keep_data <= 1'b0;
            writing <= 1'b0;
            scan <= 3'd0;
        end else begin
            take_valid <= 1'b0;
            hand_valid <= 1'b0;
            fetch_push <= 1'b0;

            case (state)
                // map clear
                START: begin
                    if (enable) begin
                        clearing <= map_entries != 21'd0;
                        ready <= map_entries == 21'd0;
                        state <= (map_entries == 21'd0) ? IDLE : CLEAR;
                    end
                end

                CLEAR: begin
                    mw_valid <= 1'b1;
                    state <= CLEARING;
                end

                CLEARING: begin
                    if (mw_ready) begin
                        mw_valid <= 1'b0;
                        state <= CLEARED;
                    end
                end

                CLEARED: begin
                    if (mw_resp_valid) begin
                        if (cleared == map_entries) begin
                            clearing <= 1'b0;
                            ready <= 1'b1;
                            state <= IDLE;
                        end else
                            state <= CLEAR;
                    end
                end

                IDLE: begin
                    scan <= scan + 3'd1;
                    if (group_any) begin
                        take_valid <= 1'b1;
                        state <= group_returns ? RETURN : LOOKUP;
                    end
                end

                // map entry read
                LOOKUP: begin
                    if (lookup_ready)
                        state <= ADDRESS;
                end

                ADDRESS: begin
                    mr_valid <= 1'b1;
                    state <= READ;
                end

                READ: begin
                    if (mr_ready) begin
                        mr_valid <= 1'b0;
                        state <= RESPONSE;
                    end
                end

                RESPONSE: begin
                    if (mr_resp_valid)
                        state <= DECIDE;
                end

                DECIDE: begin
                    keep_data <= operation == EVICT;
                    if (read_error || (!present && operation != EVICT))
                        state <= HAND;
                    else
                        state <= present ? STORE : LOAD;
                end

                STORE: begin
                    if (descriptor_acknowledge && last_word) begin
                        if (operation == FAULT) begin
                            fetch_push <= 1'b1;
                            state <= IDLE;
                        end else
                            state <= (operation == DISCARD) ? WRITE : LOAD;
                    end
                end

                LOAD: begin
                    if (read_valid && loaded == 3'd3)
                        state <= WRITE;
                end

                WRITE: begin
                    if (mw_valid && mw_ready) begin
                        mw_valid <= 1'b0;
                        state <= IDLE;
                    end else if (!writing)
                        mw_valid <= 1'b1;
                end

                // slot returns
                RETURN: state <= RETURN_READ;

                RETURN_READ: begin
                    if (descriptor_acknowledge)
                        state <= RETURN_WORD;
                end

                RETURN_WORD: begin
                    if (read_valid && read_data[0]) begin
                        free_valid <= 1'b1;
                        state <= RETURN_FREE;
                    end else if (read_valid)
                        state <= last_word ? HAND : RETURN_READ;
                end

                RETURN_FREE: begin
                    if (free_ready) begin
                        free_valid <= 1'b0;
                        state <= last_word ? HAND : RETURN_READ;
                    end
                end

                // the write answers have the hand-off first
                HAND: begin
                    if (!answer) begin
                        hand_valid <= 1'b1;
                        hand_entry <= entry;
                        hand_release <= next_release;
                        hand_status <= next_status;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase

            // answer of the outstanding map write
            if (state == WRITE && mw_valid && mw_ready)
                writing <= 1'b1;
            else if (answer) begin
                writing <= 1'b0;
                hand_valid <= 1'b1;
                hand_entry <= writing_entry;
                hand_release <= !mw_resp_error && writing_release;
                hand_status <= mw_resp_error ? WRITE_ERROR : OK;
            end
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            entry <= {scan, group_slot};
            take_entry <= {scan, group_slot};
        end

        if (state == ADDRESS)
            operation <= entry_op;

        if (state == RETURN)
            own_grants <= entry_op == EVICT && entry_failed;

        if (state == RESPONSE && mr_resp_valid)
            read_error <= mr_resp_error;

        if (state == DECIDE) begin
            old_present <= present;
            next_release <= read_error && operation == EVICT;
            next_status <= read_error ? READ_ERROR : NOT_PRESENT;
        end else if (state == RETURN) begin
            next_release <= 1'b0;
            next_status <= OK;
        end

        // word counters
        if (state == IDLE || state == DECIDE || (state == STORE && descriptor_acknowledge && last_word)) begin
            word <= 3'd0;
            loaded <= 3'd0;
        end else begin
            if ((state == STORE || state == LOAD) && descriptor_acknowledge)
                word <= word + 3'd1;
            if ((state == RETURN_WORD && read_valid && !read_data[0]) || (state == RETURN_FREE && free_ready))
                word <= word + 3'd1;
            if (state == LOAD && read_valid)
                loaded <= loaded + 3'd1;
        end

        if (state == WRITE && mw_valid && mw_ready) begin
            writing_entry <= entry;
            writing_release <= operation == DISCARD || old_present;
        end
    end

    // map address: the base at START, the next entry while clearing, the tag's entry for a lookup
    // The gates' test pins are tied low here, and the scan stage connects them to scan_en.
    wire step = state == CLEARING && mw_ready;

    cpe_gated_register #(
        .WIDTH (35)
    ) u_address (
        .clk         (clk),
        .load        (state == START || step || state == ADDRESS),
        .test_enable (1'b0),
        .data_in     (step ? address + 35'd1 : map_base + {15'd0, lookup_tag & {20{state == ADDRESS}}}),
        .data_out    (address)
    );

    cpe_gated_register #(
        .WIDTH (21)
    ) u_cleared (
        .clk         (clk),
        .load        (state == START || step),
        .test_enable (1'b0),
        .data_in     ((cleared + 21'd1) & {21{state != START}}),
        .data_out    (cleared)
    );

    // entry buffer: the map entry read, or the descriptor words loaded one at a time
    genvar piece;

    generate
        for (piece = 0; piece < 4; piece = piece + 1) begin : entry_word
            cpe_gated_register #(
                .WIDTH (48)
            ) u_word (
                .clk         (clk),
                .load        ((state == RESPONSE && mr_resp_valid)
                              || (state == LOAD && read_valid && loaded[1:0] == piece)),
                .test_enable (1'b0),
                .data_in     ((state == LOAD) ? read_data : mr_resp_data[48 * piece +: 48]),
                .data_out    (buffer[48 * piece +: 48])
            );
        end
    endgenerate

    // slot to free
    cpe_gated_register #(
        .WIDTH (24)
    ) u_free (
        .clk         (clk),
        .load        (state == RETURN_WORD),
        .test_enable (1'b0),
        .data_in     (read_data[25:2]),
        .data_out    ({free_index, free_class})
    );

endmodule
