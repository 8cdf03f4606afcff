module ren_align (
    input  wire          clock,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          dec_valid,
    output wire          dec_ready,
    input  wire [5:0]    dec_uop_valid,
    input  wire [17:0]   dec_src_valid,
    input  wire [17:0]   dec_src_file,
    input  wire [89:0]   dec_src_index,
    input  wire [5:0]    dec_dst_valid,
    input  wire [5:0]    dec_dst_file,
    input  wire [29:0]   dec_dst_index,
    input  wire [5:0]    dec_move,
    input  wire [5:0]    dec_branch,
    input  wire [29:0]   dec_stack_offset,
    input  wire [5:0]    dec_stack_base,
    input  wire [143:0]  dec_disp,
    input  wire [143:0]  dec_payload,

    input  wire          mode_elim_int,
    input  wire          mode_elim_vec,
    input  wire          recover_flush,

    output wire [29:0]   window_offset,
    output wire [5:0]    window_explicit,
    output wire [24:0]   far_offset,
    output wire [4:0]    far_explicit,
    input  wire [5:0]    sync,
    input  wire [47:0]   prefix,
    input  wire [9:0]    delta,
    input  wire [11:0]   next_zero,
    input  wire [5:0]    next_kept_zero,
    input  wire [27:0]   head_zero,
    input  wire [6:0]    next_outside,
    input  wire [6:0]    next_hold,
    output wire          load,
    output reg  [6:0]    consume,
    output reg           trailing_sync,

    input  wire          group_advance,
    output reg           group_valid,
    output reg  [5:0]    group_slot_valid,
    output reg  [5:0]    group_sync,
    output reg  [17:0]   group_src_valid,
    output reg  [17:0]   group_src_file,
    output reg  [89:0]   group_src_index,
    output reg  [5:0]    group_dst_valid,
    output reg  [5:0]    group_dst_file,
    output reg  [29:0]   group_dst_index,
    output reg  [5:0]    group_candidate,
    output reg  [17:0]   group_dst_rank,
    output reg  [17:0]   group_candidate_rank,
    output reg  [5:0]    group_dst_count,
    output reg  [5:0]    group_candidate_count,
    output reg  [5:0]    group_branch,
    output reg  [29:0]   group_offset,
    output reg  [47:0]   group_prefix,
    output wire [5:0]    group_stack_base,
    output wire [143:0]  group_disp,
    output wire [143:0]  group_payload,
    output reg  [9:0]    group_delta,
    output reg           group_has_branch
);

    localparam SRC_VALID  = 0;
    localparam SRC_FILE   = 3;
    localparam SRC_INDEX  = 6;
    localparam DST_VALID  = 21;
    localparam DST_FILE   = 22;
    localparam DST_INDEX  = 23;
    localparam MOVE       = 28;
    localparam BRANCH     = 29;
    localparam OFFSET     = 30;
    localparam STACK_BASE = 35;
    localparam DISP       = 36;
    localparam PAYLOAD    = 60;
    localparam EXPLICIT   = 84;
    localparam ENTRY_W    = 85;

    reg                  ready_flop;
    reg  [1:0]           head_row;
    reg  [2:0]           head_col;
    reg  [1:0]           tail_row;
    reg  [2:0]           tail_col;
    reg  [4:0]           count;
    reg  [35:0]          window_control;
    wire [5:0]           window_src_valid_first;

    reg  [6*ENTRY_W-1:0] incoming;
    reg  [35:0]          incoming_control;
    wire                 accept;
    reg  [6:0]           arrive;
    reg  [2:0]           tail_col_next;
    reg  [1:0]           tail_row_next;

    reg  [6*ENTRY_W-1:0] bank_in;
    reg  [17:0]          entry_enable;
    wire [18*ENTRY_W-1:0] queue;

    reg  [6*ENTRY_W-1:0] window;
    wire [35:0]          bank_select;
    reg  [17:0]          row_select;
    reg  [5:0]           head_onehot_next;
    reg  [17:0]          row_select_next;
    wire [17:0]          window_src_valid;
    wire [17:0]          window_src_file;
    wire [89:0]          window_src_index;
    wire [5:0]           window_dst_valid;
    wire [5:0]           window_dst_file;
    wire [29:0]          window_dst_index;
    wire [5:0]           window_move;
    wire [5:0]           window_branch;
    wire [5:0]           window_stack_base;
    wire [143:0]         window_disp;
    wire [143:0]         window_payload;
    reg  [35:0]          far_control;
    reg  [35:0]          beyond_control;
    reg  [107:0]         kept_control;
    reg  [35:0]          control_next;
    reg  [35:0]          far_next;
    reg  [4:0]           count_effective;
    reg  [2:0]           window_count;
    reg  [5:0]           window_valid;

    reg  [23:0]          position;
    wire [17:0]          syncs_through;
    reg  [5:0]           uop_emit;
    reg  [5:0]           sync_emit;
    reg  [4:0]           count_next;
    wire [11:0]          explicit_at;
    wire [11:0]          sync_at;
    reg                  arrival_sync;
    reg                  arrival_kept;
    reg  [6:0]           arrival_head;
    wire [7:0]           room_stay;
    wire [47:0]          room_moved;
    wire [23:0]          room_trailed;
    reg  [7:0]           room_next;
    reg                  ready_next;
    reg  [2:0]           head_col_next;
    reg  [1:0]           head_row_next;

    wire [5:0]           candidate;

    reg  [5:0]           slot_valid_next;
    reg  [5:0]           sync_next;
    reg  [17:0]          src_valid_next;
    reg  [17:0]          src_file_next;
    reg  [89:0]          src_index_next;
    reg  [5:0]           dst_valid_next;
    reg  [5:0]           dst_file_next;
    reg  [29:0]          dst_index_next;
    reg  [5:0]           candidate_next;
    reg  [17:0]          dst_rank_next;
    reg  [17:0]          candidate_rank_next;
    reg  [5:0]           dst_count_next;
    reg  [5:0]           candidate_count_next;
    reg  [17:0]          uop_dst_rank;
    reg  [17:0]          uop_candidate_rank;
    reg  [17:0]          sync_dst_rank;
    reg  [17:0]          sync_candidate_rank;
    reg  [5:0]           branch_next;
    reg  [29:0]          offset_next;
    reg  [47:0]          prefix_next;
    reg  [35:0]          pick_next;
    wire                 group_clock;
    reg  [5:0]           group_window_stack_base;
    reg  [143:0]         group_window_disp;
    reg  [143:0]         group_window_payload;

    function automatic [1:0] next_row;
        input [1:0] row;
        begin
            next_row = (row == 2'd2) ? 2'd0 : row + 2'd1;
        end
    endfunction

    // row and column of the place a number of columns on from a given place
    function automatic [4:0] advance;
        input [2:0] col;
        input [1:0] row;
        input [2:0] steps;
        reg   [3:0] column;
        begin
            column = {1'b0, col} + {1'b0, steps};
            advance = (column >= 4'd6) ? {next_row(row), column[2:0] - 3'd6} : {row, column[2:0]};
        end
    endfunction

    function [2:0] ones;
        input [5:0] bits;
        begin
            ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]}
                 + {2'b00, bits[3]} + {2'b00, bits[4]} + {2'b00, bits[5]};
        end
    endfunction

    // north link
    // the recovery's cycle-1 flag opens the link for the first new-path group, so the redirect check at the
    // pins ends in that flag alone
    assign dec_ready = (ready_flop | recover_flush) & reset_n;
    assign accept = dec_valid & dec_ready;

    always @(*) begin : north
        integer i;

        for (i = 0; i < 6; i = i + 1) begin
            incoming[i*ENTRY_W+SRC_VALID +: 3] = dec_src_valid[i*3 +: 3];
            incoming[i*ENTRY_W+SRC_FILE +: 3] = dec_src_file[i*3 +: 3];
            incoming[i*ENTRY_W+SRC_INDEX +: 15] = dec_src_index[i*15 +: 15];
            incoming[i*ENTRY_W+DST_VALID] = dec_dst_valid[i];
            incoming[i*ENTRY_W+DST_FILE] = dec_dst_file[i];
            incoming[i*ENTRY_W+DST_INDEX +: 5] = dec_dst_index[i*5 +: 5];
            incoming[i*ENTRY_W+MOVE] = dec_move[i];
            incoming[i*ENTRY_W+BRANCH] = dec_branch[i];
            incoming[i*ENTRY_W+OFFSET +: 5] = dec_stack_offset[i*5 +: 5];
            incoming[i*ENTRY_W+STACK_BASE] = dec_stack_base[i];
            incoming[i*ENTRY_W+DISP +: 24] = dec_disp[i*24 +: 24];
            incoming[i*ENTRY_W+PAYLOAD +: 24] = dec_payload[i*24 +: 24];
            incoming[i*ENTRY_W+EXPLICIT] = (dec_src_valid[i*3] & ~dec_src_file[i*3] & (dec_src_index[i*15 +: 5] == 5'd4) & ~dec_stack_base[i])
                                         | (dec_src_valid[i*3+1] & ~dec_src_file[i*3+1] & (dec_src_index[i*15+5 +: 5] == 5'd4))
                                         | (dec_src_valid[i*3+2] & ~dec_src_file[i*3+2] & (dec_src_index[i*15+10 +: 5] == 5'd4))
                                         | (dec_dst_valid[i] & ~dec_dst_file[i] & (dec_dst_index[i*5 +: 5] == 5'd4));
            incoming_control[i*6 +: 5] = dec_stack_offset[i*5 +: 5];
            incoming_control[i*6+5] = incoming[i*ENTRY_W+EXPLICIT];
        end
    end

    // queue write, one bank per column so each bank takes one slot
    // the entries from the tail that hold no micro-op are clocked whenever the link is ready, all from flops, and
    // take the pins' slots whether or not the group is accepted. one that takes a slot not accepted stays beyond
    // the tail. the north pins then reach only entry D pins, whose clock comes later than their gates'
    always @(*) begin : queue_write
        reg  [2:0] slot;
        reg  [1:0] row;
        integer    b;
        integer    r;

        for (b = 0; b < 6; b = b + 1) begin
            slot = (b[2:0] >= tail_col) ? b[2:0] - tail_col : b[2:0] + 3'd6 - tail_col;
            row = (b[2:0] < tail_col) ? next_row(tail_row) : tail_row;
            bank_in[b*ENTRY_W +: ENTRY_W] = incoming[slot*ENTRY_W +: ENTRY_W];
            for (r = 0; r < 3; r = r + 1) begin
                entry_enable[r*6+b] = dec_ready & (row == r[1:0]) & ({2'b00, slot} + count_effective < 5'd18);
            end
        end
    end

    genvar e;
    generate
        for (e = 0; e < 18; e = e + 1) begin : entry
            reg  [ENTRY_W-1:0] value;
            wire               entry_clock;

            ren_clock_gate gate (
                .clock       (clock),
                .enable      (entry_enable[e]),
                .scan_en     (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= bank_in[(e%6)*ENTRY_W +: ENTRY_W];
            end

            assign queue[e*ENTRY_W +: ENTRY_W] = value;
        end
    endgenerate

    // window read from the head
    // the read selects are one-hot flops, row_select[3*b+r] for bank b reading row r and bank_select[6*j+b] for
    // window slot j reading bank b, so the read takes no decode of the head and each select bit drives one
    // bank or one slot
    always @(*) begin : window_read
        reg  [6*ENTRY_W-1:0] bank_out;
        reg  [35:0]          bank_beyond;
        integer              b;
        integer              r;
        integer              j;

        bank_out = {6*ENTRY_W{1'b0}};
        bank_beyond = 36'd0;
        for (b = 0; b < 6; b = b + 1) begin
            for (r = 0; r < 3; r = r + 1) begin
                // the entry beyond the window lies one row back
                bank_out[b*ENTRY_W +: ENTRY_W] = bank_out[b*ENTRY_W +: ENTRY_W]
                                              | ({ENTRY_W{row_select[b*3+r]}} & queue[(r*6+b)*ENTRY_W +: ENTRY_W]);
                bank_beyond[b*6 +: 5] = bank_beyond[b*6 +: 5]
                                      | ({5{row_select[b*3+(r+1)%3]}} & queue[(r*6+b)*ENTRY_W+OFFSET +: 5]);
                bank_beyond[b*6+5] = bank_beyond[b*6+5]
                                   | (row_select[b*3+(r+1)%3] & queue[(r*6+b)*ENTRY_W+EXPLICIT]);
            end
        end
        window = {6*ENTRY_W{1'b0}};
        beyond_control = 36'd0;
        for (j = 0; j < 6; j = j + 1) begin
            for (b = 0; b < 6; b = b + 1) begin
                window[j*ENTRY_W +: ENTRY_W] = window[j*ENTRY_W +: ENTRY_W]
                                            | ({ENTRY_W{bank_select[j*6+b]}} & bank_out[b*ENTRY_W +: ENTRY_W]);
                beyond_control[j*6 +: 6] = beyond_control[j*6 +: 6] | ({6{bank_select[j*6+b]}} & bank_beyond[b*6 +: 6]);
            end
        end

        count_effective = recover_flush ? 5'd0 : count;
        window_count = (count_effective > 5'd6) ? 3'd6 : count_effective[2:0];
        for (j = 0; j < 6; j = j + 1) begin
            window_valid[j] = j[2:0] < window_count;
        end
    end

    // window fields
    genvar w;
    generate
        for (w = 0; w < 6; w = w + 1) begin : field
            if (w < 5) begin : far
                assign far_offset[w*5 +: 5] = far_control[w*6 +: 5];
                assign far_explicit[w] = far_control[w*6+5];
            end
            assign window_offset[w*5 +: 5] = window_control[w*6 +: 5];
            assign window_explicit[w] = window_control[w*6+5];
            assign window_src_valid[w*3 +: 3] = window[w*ENTRY_W+SRC_VALID +: 3];
            assign window_src_valid_first[w] = window[w*ENTRY_W+SRC_VALID];
            assign window_src_file[w*3 +: 3] = window[w*ENTRY_W+SRC_FILE +: 3];
            assign window_src_index[w*15 +: 15] = window[w*ENTRY_W+SRC_INDEX +: 15];
            assign window_dst_valid[w] = window[w*ENTRY_W+DST_VALID];
            assign window_dst_file[w] = window[w*ENTRY_W+DST_FILE];
            assign window_dst_index[w*5 +: 5] = window[w*ENTRY_W+DST_INDEX +: 5];
            assign window_move[w] = window[w*ENTRY_W+MOVE];
            assign window_branch[w] = window[w*ENTRY_W+BRANCH];
            assign window_stack_base[w] = window[w*ENTRY_W+STACK_BASE];
            assign window_disp[w*24 +: 24] = window[w*ENTRY_W+DISP +: 24];
            assign window_payload[w*24 +: 24] = window[w*ENTRY_W+PAYLOAD +: 24];
        end
    endgenerate

    // output positions and the consumed count
    // the syncs up to each slot are counted apart and compared with constants, not summed along the window
    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : through
            localparam [6:0] UP_TO = (7'd2 << s) - 7'd1;

            assign syncs_through[s*3 +: 3] = ones(sync & UP_TO[5:0]);
        end
    endgenerate

    always @(*) begin : positions
        reg  [2:0] syncs;
        integer    j;

        for (j = 0; j < 6; j = j + 1) begin
            syncs = syncs_through[j*3 +: 3];
            position[j*4 +: 4] = {1'b0, j[2:0]} + {1'b0, syncs};
            uop_emit[j] = window_valid[j] & (syncs <= 3'd5 - j[2:0]);
            sync_emit[j] = window_valid[j] & sync[j] & (syncs <= 3'd6 - j[2:0]);
        end
        // a sync left alone in the last slot, its micro-op at position 6
        trailing_sync = |(window_valid & sync & {syncs_through[15 +: 3] == 3'd1, syncs_through[12 +: 3] == 3'd2,
                                                 syncs_through[9 +: 3] == 3'd3, 3'b000});

        consume[0] = ~uop_emit[0];
        for (j = 1; j < 6; j = j + 1) begin
            consume[j] = uop_emit[j-1] & ~uop_emit[j];
        end
        consume[6] = uop_emit[5];
    end

    assign load = ~recover_flush & (window_count != 3'd0) & (~group_valid | group_advance);

    // window control for every consumed count, chosen at the end of the cycle
    // consume holds the count taken if the window loads, and the late load only picks between taken and kept
    // each incoming slot gets one pick per window place, formed from the counts, consume and load while the pins
    // decode, so the pins pass a single and-or
    // the six positions after the window are kept in flops as well, for the look-ahead of dec_ready
    always @(*) begin : control
        reg  [5:0]  queued;
        reg  [5:0]  taken;
        reg  [71:0] next;
        reg         moved;
        reg         pick;
        integer     m;
        integer     n;
        integer     j;
        integer     c;

        for (m = 0; m < 18; m = m + 1) begin
            queued = (m < 6) ? window_control[(m%6)*6 +: 6]
                   : (m < 12) ? far_control[(m%6)*6 +: 6]
                   : beyond_control[(m%6)*6 +: 6];
            kept_control[m*6 +: 6] = {6{m[4:0] < count_effective}} & queued;
        end

        for (j = 0; j < 12; j = j + 1) begin
            taken = 6'd0;
            for (c = 0; c < 7; c = c + 1) begin
                taken = taken | ({6{consume[c]}} & kept_control[(j+c)*6 +: 6]);
            end
            next[j*6 +: 6] = load ? taken : kept_control[j*6 +: 6];

            for (n = 0; n < 6; n = n + 1) begin
                moved = 1'b0;
                for (c = 0; c < 7; c = c + 1) begin
                    moved = moved | (consume[c] & (count_effective + n[4:0] == j[4:0] + c[4:0]));
                end
                pick = load ? moved : (count_effective + n[4:0] == j[4:0]);
                next[j*6 +: 6] = next[j*6 +: 6] | ({6{pick}} & incoming_control[n*6 +: 6]);
            end
        end
        control_next = next[35:0];
        far_next = next[71:36];
    end

    // room after the next window for kept micro-ops and 0 to 6 arriving ones, bits 6 and 7 for six arriving whose
    // first is plain or explicit. a window takes micro-op m - 1 when at most 6 - m syncs fall up to it, so a queue
    // of k keeps at most five when its first k - 5 micro-ops hold at most 11 - k syncs, which matters for k of 9 to 11
    function [7:0] room;
        input [4:0] kept;
        input [5:0] syncs;
        input       arrival_sync;
        reg   [2:0] three;
        reg   [2:0] four;
        reg   [2:0] five;
        reg   [2:0] six;
        reg   [4:0] total;
        integer     a;
        begin
            three = ones(syncs & 6'b000111);
            four = ones(syncs & 6'b001111);
            five = ones(syncs & 6'b011111);
            six = ones(syncs);
            for (a = 0; a < 6; a = a + 1) begin
                total = kept + a[4:0];
                room[a] = (total <= 5'd8) | ((total == 5'd9) & (four <= 3'd2)) | ((total == 5'd10) & (five <= 3'd1))
                        | ((total == 5'd11) & (six == 3'd0));
            end
            room[6] = (kept <= 5'd2) | ((kept == 5'd3) & (three <= 3'd2)) | ((kept == 5'd4) & (four <= 3'd1))
                    | ((kept == 5'd5) & (five == 3'd0));
            room[7] = (kept <= 5'd2) | ((kept == 5'd3) & (three <= (arrival_sync ? 3'd1 : 3'd2)))
                    | ((kept == 5'd4) & (four <= (arrival_sync ? 3'd0 : 3'd1)))
                    | ((kept == 5'd5) & ~arrival_sync & (five == 3'd0));
        end
    endfunction

    // syncs of the next window at each queue position, with the delta continued past this window
    assign explicit_at = {far_control[35], far_control[29], far_control[23], far_control[17], far_control[11],
                          far_control[5], window_explicit};
    assign sync_at = explicit_at & ~next_zero;

    // the delta in front of the first arriving micro-op, continued, kept in a window that stays, or restarted by a
    // head sync at each next head
    always @(*) begin : arrival
        integer p;
        integer g;
        integer k;

        arrival_sync = 1'b0;
        for (p = 0; p < 12; p = p + 1) begin
            arrival_sync = arrival_sync | ((count_effective == p[4:0]) & ~next_zero[p]);
        end

        arrival_kept = 1'b0;
        for (p = 0; p < 6; p = p + 1) begin
            arrival_kept = arrival_kept | ((count_effective == p[4:0]) & ~next_kept_zero[p]);
        end

        for (g = 0; g < 7; g = g + 1) begin
            arrival_head[g] = 1'b0;
            for (k = 1; k < 5; k = k + 1) begin
                arrival_head[g] = arrival_head[g] | ((count_effective == g[4:0] + k[4:0]) & ~head_zero[g*4+k-1]);
            end
        end
    end

    // a window that stays, with or without a head sync in the next cycle
    // the next cycle's mode decides the head sync, so the deltas kept from this cycle may not hold
    assign room_stay = (next_outside[0] | next_hold[0])
                     ? room(count_effective, {1'b0, window_explicit[4:1] & ~head_zero[3:0], 1'b1}, arrival_head[0])
                     : room(count_effective, window_explicit & ~next_kept_zero, arrival_kept);

    // a window that moves on by g, with the delta continued or restarted by a head sync at g
    // both rooms are ready before the late head test, which only chooses
    genvar g;
    generate
        for (g = 1; g < 7; g = g + 1) begin : moved
            wire [4:0] kept = count_effective - g;
            wire [7:0] continued = room(kept, sync_at[g+5:g], arrival_sync);
            wire [7:0] restarted = room(kept, {1'b0, explicit_at[g+4:g+1] & ~head_zero[g*4 +: 4], 1'b1}, arrival_head[g]);

            assign room_moved[(g-1)*8 +: 8] = (next_outside[g] | next_hold[g]) ? restarted : continued;

            // a trailing sync was already placed for micro-op g, and the delta is 0 after it
            if (g >= 3 && g <= 5) begin : trailed
                assign room_trailed[(g-3)*8 +: 8] = room(kept, {sync_at[g+5:g+1], 1'b0}, arrival_sync);
            end
        end
    endgenerate

    always @(*) begin : next_window
        integer c;

        room_next = room_stay;
        if (load) begin
            room_next = 8'd0;
            for (c = 1; c < 7; c = c + 1) begin
                if (c >= 3 && c <= 5) begin
                    room_next = room_next | ({8{consume[c] & ~trailing_sync}} & room_moved[(c-1)*8 +: 8])
                              | ({8{consume[c] & trailing_sync}} & room_trailed[(c-3)*8 +: 8]);
                end else begin
                    room_next = room_next | ({8{consume[c]}} & room_moved[(c-1)*8 +: 8]);
                end
            end
        end
    end

    // next count, ready and head for every consumed count, chosen at the end of the cycle
    // every sum with the incoming count is prepared from flops, and the pins only pick one by their one-hot count
    always @(*) begin : pointer_candidates
        reg  [4:0] kept;
        reg  [4:0] sum;
        reg  [4:0] left;
        reg  [4:0] count_kept;
        reg  [4:0] place;
        reg  [4:0] count_taken;
        reg  [2:0] col_taken;
        reg  [1:0] row_taken;
        integer    a;
        integer    c;

        // the valid slots of the north link are contiguous from slot 0
        arrive[0] = ~accept | ~dec_uop_valid[0];
        for (a = 1; a < 6; a = a + 1) begin
            arrive[a] = accept & dec_uop_valid[a-1] & ~dec_uop_valid[a];
        end
        arrive[6] = accept & dec_uop_valid[5];

        // the explicit flag of the first arriving slot only chooses between two prepared values
        ready_next = arrive[6] & (incoming_control[5] ? room_next[7] : room_next[6]);
        for (a = 0; a < 6; a = a + 1) begin
            ready_next = ready_next | (arrive[a] & room_next[a]);
        end

        count_taken = 5'd0;
        col_taken = 3'd0;
        row_taken = 2'd0;
        count_kept = 5'd0;
        for (c = 0; c < 7; c = c + 1) begin
            kept = count_effective - c[4:0];
            left = 5'd0;
            for (a = 0; a < 7; a = a + 1) begin
                sum = kept + a[4:0];
                left = left | ({5{arrive[a]}} & sum);
            end
            if (c == 0) begin
                count_kept = left;
            end
            place = advance(head_col, head_row, c[2:0]);
            count_taken = count_taken | ({5{consume[c]}} & left);
            col_taken = col_taken | ({3{consume[c]}} & place[2:0]);
            row_taken = row_taken | ({2{consume[c]}} & place[4:3]);
        end
        count_next = load ? count_taken : count_kept;
        head_col_next = load ? col_taken : head_col;
        head_row_next = load ? row_taken : head_row;
    end

    // next tail for every arriving count, prepared from flops and picked by the pins' one-hot count
    always @(*) begin : tail_candidates
        reg  [4:0] place;
        integer    a;

        tail_col_next = 3'd0;
        tail_row_next = 2'd0;
        for (a = 0; a < 7; a = a + 1) begin
            place = advance(tail_col, tail_row, a[2:0]);
            tail_col_next = tail_col_next | ({3{arrive[a]}} & place[2:0]);
            tail_row_next = tail_row_next | ({2{arrive[a]}} & place[4:3]);
        end
    end

    // one-hot window read selects for every consumed count, prepared from flops and picked by the late consume, as
    // the head itself is; the head column picks the bank of slot 0, and the banks left of it read the next row
    always @(*) begin : select_candidates
        reg  [2:0] col;
        reg  [1:0] row;
        reg  [1:0] row_wrapped;
        integer    c;
        integer    b;

        head_onehot_next = 6'd0;
        row_select_next = 18'd0;
        if (!reset_n) begin
            head_onehot_next = 6'd1;
            row_select_next = 18'o111111;
        end else if (recover_flush) begin
            for (b = 0; b < 6; b = b + 1) begin
                head_onehot_next[b] = tail_col == b[2:0];
                row = (b[2:0] < tail_col) ? next_row(tail_row) : tail_row;
                row_select_next[b*3 +: 3] = 3'b001 << row;
            end
        end else begin
            for (c = 0; c < 7; c = c + 1) begin
                {row, col} = advance(head_col, head_row, c[2:0]);
                row_wrapped = next_row(row);
                for (b = 0; b < 6; b = b + 1) begin
                    head_onehot_next[b] = head_onehot_next[b]
                                        | ((load ? consume[c] : (c == 0)) & (col == b[2:0]));
                    row_select_next[b*3 +: 3] = row_select_next[b*3 +: 3]
                                              | ({3{load ? consume[c] : (c == 0)}}
                                                 & (3'b001 << ((b[2:0] < col) ? row_wrapped : row)));
                end
            end
        end
    end

    // the bank selects are six rotations of the head's one-hot column, one copy for each window slot in library
    // flops, so that synthesis does not merge them back into one register that drives all 510 window bits
    genvar k;
    generate
        for (k = 0; k < 36; k = k + 1) begin : bank_select_copy
            ren_flop_copy copy (
                .clock (clock),
                .d     (head_onehot_next[((k % 6) + 6 - (k / 6)) % 6]),
                .q     (bank_select[k])
            );
        end
    endgenerate

    always @(posedge clock) begin
        row_select <= row_select_next;
    end

    // queue pointers
    always @(posedge clock) begin : pointers
        if (!reset_n) begin
            head_row <= 2'd0;
            head_col <= 3'd0;
            tail_row <= 2'd0;
            tail_col <= 3'd0;
            count <= 5'd0;
            ready_flop <= 1'b0;
            window_control <= 36'd0;
            far_control <= 36'd0;
        end else begin
            count <= count_next;
            ready_flop <= ready_next;
            window_control <= control_next;
            far_control <= far_next;

            tail_col <= tail_col_next;
            tail_row <= tail_row_next;

            if (recover_flush) begin
                head_col <= tail_col;
                head_row <= tail_row;
            end else begin
                head_col <= head_col_next;
                head_row <= head_row_next;
            end
        end
    end

    // a move may be eliminated unless its source comes from another move of the group
    generate
        for (w = 0; w < 6; w = w + 1) begin : eliminate
            wire [5:0] hit;
            wire [5:0] writer;
            genvar     m;

            for (m = 0; m < 6; m = m + 1) begin : compare
                if (m < w) begin : earlier
                    assign hit[m] = window_dst_valid[m] & (window_dst_file[m] == window_src_file[w*3])
                                  & (window_dst_index[m*5 +: 5] == window_src_index[(w*3)*5 +: 5]);
                end else begin : later
                    assign hit[m] = 1'b0;
                end
                assign writer[m] = hit[m] & ~(|(hit >> (m + 1)));
            end

            assign candidate[w] = window_valid[w] & window_move[w] & window_dst_valid[w] & window_src_valid[w*3]
                                & (window_src_file[w*3] == window_dst_file[w])
                                & (window_dst_file[w] ? mode_elim_vec : mode_elim_int)
                                & ~(|(writer & window_move & window_dst_valid & window_src_valid_first));
        end
    endgenerate

    // per-file ranks and counts of destinations and candidates, so S2 starts its lane choice from flops
    // they come from window prefix counts and the sync positions, each sync being an integer write
    always @(*) begin : ranks
        reg  [20:0] int_below;
        reg  [20:0] vec_below;
        reg  [20:0] int_candidates;
        reg  [20:0] vec_candidates;
        reg  [5:0]  below;
        reg  [2:0]  int_count;
        integer     j;
        integer     c;

        for (j = 0; j < 7; j = j + 1) begin
            below = (6'd1 << j) - 6'd1;
            int_below[j*3 +: 3] = ones(window_dst_valid & ~window_dst_file & below);
            vec_below[j*3 +: 3] = ones(window_dst_valid & window_dst_file & below);
            int_candidates[j*3 +: 3] = ones(candidate & ~window_dst_file & below);
            vec_candidates[j*3 +: 3] = ones(candidate & window_dst_file & below);
        end

        for (j = 0; j < 6; j = j + 1) begin
            uop_dst_rank[j*3 +: 3] = window_dst_file[j] ? vec_below[j*3 +: 3] : int_below[j*3 +: 3] + syncs_through[j*3 +: 3];
            uop_candidate_rank[j*3 +: 3] = window_dst_file[j] ? vec_candidates[j*3 +: 3] : int_candidates[j*3 +: 3];
            sync_dst_rank[j*3 +: 3] = int_below[j*3 +: 3] + syncs_through[j*3 +: 3] - 3'd1;
            sync_candidate_rank[j*3 +: 3] = int_candidates[j*3 +: 3];
        end

        // c micro-ops taken, with the syncs before them and a trailing sync in the last slot
        dst_count_next = 6'd0;
        candidate_count_next = 6'd0;
        for (c = 1; c < 7; c = c + 1) begin
            if (trailing_sync) begin
                int_count = int_below[c*3 +: 3] + 3'd6 - c[2:0];
            end else begin
                int_count = int_below[c*3 +: 3] + syncs_through[(c-1)*3 +: 3];
            end
            dst_count_next = dst_count_next | ({6{consume[c]}} & {vec_below[c*3 +: 3], int_count});
            candidate_count_next = candidate_count_next | ({6{consume[c]}} & {vec_candidates[c*3 +: 3], int_candidates[c*3 +: 3]});
        end
    end

    // output slots: each micro-op moves up by the syncs before it
    always @(*) begin : align
        reg        as_uop;
        reg        as_sync;
        integer    i;
        integer    j;

        slot_valid_next = 6'd0;
        sync_next = 6'd0;
        src_valid_next = 18'd0;
        src_file_next = 18'd0;
        src_index_next = 90'd0;
        dst_valid_next = 6'd0;
        dst_file_next = 6'd0;
        dst_index_next = 30'd0;
        candidate_next = 6'd0;
        dst_rank_next = 18'd0;
        candidate_rank_next = 18'd0;
        branch_next = 6'd0;
        offset_next = 30'd0;
        prefix_next = 48'd0;
        pick_next = 36'd0;

        for (i = 0; i < 6; i = i + 1) begin
            for (j = 0; j < 6; j = j + 1) begin
                as_uop = uop_emit[j] & (position[j*4 +: 4] == i[3:0]);
                as_sync = sync_emit[j] & (position[j*4 +: 4] == i[3:0] + 4'd1);

                slot_valid_next[i] = slot_valid_next[i] | as_uop | as_sync;
                sync_next[i] = sync_next[i] | as_sync;
                src_valid_next[i*3 +: 3] = src_valid_next[i*3 +: 3] | ({3{as_uop}} & window_src_valid[j*3 +: 3]) | {2'b00, as_sync};
                src_file_next[i*3 +: 3] = src_file_next[i*3 +: 3] | ({3{as_uop}} & window_src_file[j*3 +: 3]);
                src_index_next[i*15 +: 15] = src_index_next[i*15 +: 15] | ({15{as_uop}} & window_src_index[j*15 +: 15])
                                           | ({15{as_sync}} & 15'd4);
                dst_valid_next[i] = dst_valid_next[i] | (as_uop & window_dst_valid[j]) | as_sync;
                dst_file_next[i] = dst_file_next[i] | (as_uop & window_dst_file[j]);
                dst_index_next[i*5 +: 5] = dst_index_next[i*5 +: 5] | ({5{as_uop}} & window_dst_index[j*5 +: 5])
                                         | ({5{as_sync}} & 5'd4);
                candidate_next[i] = candidate_next[i] | (as_uop & candidate[j]);
                dst_rank_next[i*3 +: 3] = dst_rank_next[i*3 +: 3] | ({3{as_uop}} & uop_dst_rank[j*3 +: 3])
                                        | ({3{as_sync}} & sync_dst_rank[j*3 +: 3]);
                candidate_rank_next[i*3 +: 3] = candidate_rank_next[i*3 +: 3] | ({3{as_uop}} & uop_candidate_rank[j*3 +: 3])
                                              | ({3{as_sync}} & sync_candidate_rank[j*3 +: 3]);
                branch_next[i] = branch_next[i] | (as_uop & window_branch[j]);
                offset_next[i*5 +: 5] = offset_next[i*5 +: 5] | ({5{as_uop}} & window_offset[j*5 +: 5]);
                prefix_next[i*8 +: 8] = prefix_next[i*8 +: 8] | ({8{as_uop | as_sync}} & prefix[j*8 +: 8]);
                pick_next[i*6+j] = as_uop;
            end
        end
    end

    // S1 register
    always @(posedge clock) begin
        if (!reset_n) begin
            group_valid <= 1'b0;
        end else if (recover_flush) begin
            group_valid <= 1'b0;
        end else if (load) begin
            group_valid <= 1'b1;
        end else if (group_advance) begin
            group_valid <= 1'b0;
        end
    end

    ren_clock_gate group_gate (
        .clock       (clock),
        .enable      (load),
        .scan_en     (scan_en),
        .gated_clock (group_clock)
    );

    always @(posedge group_clock) begin
        group_slot_valid <= slot_valid_next;
        group_sync <= sync_next;
        group_src_valid <= src_valid_next;
        group_src_file <= src_file_next;
        group_src_index <= src_index_next;
        group_dst_valid <= dst_valid_next;
        group_dst_file <= dst_file_next;
        group_dst_index <= dst_index_next;
        group_candidate <= candidate_next;
        group_dst_rank <= dst_rank_next;
        group_candidate_rank <= candidate_rank_next;
        group_dst_count <= dst_count_next;
        group_candidate_count <= candidate_count_next;
        group_branch <= branch_next;
        group_offset <= offset_next;
        group_prefix <= prefix_next;
        group_window_stack_base <= window_stack_base;
        group_window_disp <= window_disp;
        group_window_payload <= window_payload;
        group_delta <= delta;
        group_has_branch <= |(uop_emit & window_branch);
    end

    // S2 slot select for the fields only S2 reads
    // the late picks are registered in place of 294 aligned bits, beside the entries in window order, so the
    // select starts from flops in S2. a slot without a pick (a sync or an empty slot) reads zeros
    // entry j lands at most j + 1 slots on, one for each sync up to it, so slot i only picks from entries i / 2 to i
    generate
        for (s = 0; s < 6; s = s + 1) begin : slot_field
            localparam FIRST = s / 2;

            reg  [s-FIRST:0] pick;
            reg              stack_base;
            reg  [23:0]      disp;
            reg  [23:0]      payload;

            always @(posedge group_clock) begin
                pick <= pick_next[s*6+FIRST +: s-FIRST+1];
            end

            always @(*) begin : select
                integer j;

                stack_base = 1'b0;
                disp = 24'd0;
                payload = 24'd0;
                for (j = FIRST; j <= s; j = j + 1) begin
                    stack_base = stack_base | (pick[j-FIRST] & group_window_stack_base[j]);
                    disp = disp | ({24{pick[j-FIRST]}} & group_window_disp[j*24 +: 24]);
                    payload = payload | ({24{pick[j-FIRST]}} & group_window_payload[j*24 +: 24]);
                end
            end

            assign group_stack_base[s] = stack_base;
            assign group_disp[s*24 +: 24] = disp;
            assign group_payload[s*24 +: 24] = payload;
        end
    endgenerate

endmodule
