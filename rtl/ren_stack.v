module ren_stack (
    input  wire          clock,
    input  wire          reset_n,
    input  wire          mode_stack_en,

    input  wire [29:0]   window_offset,
    input  wire [5:0]    window_explicit,
    input  wire [24:0]   far_offset,
    input  wire [4:0]    far_explicit,
    output wire [5:0]    sync,
    output wire [47:0]   prefix,
    output wire [9:0]    delta,
    output wire [11:0]   next_zero,
    output wire [5:0]    next_kept_zero,
    output wire [27:0]   head_zero,
    output wire [6:0]    next_outside,
    output wire [6:0]    next_hold,

    input  wire          advance,
    input  wire [6:0]    consume,
    input  wire          trailing_sync,

    input  wire          restore_valid,
    input  wire [9:0]    restore_delta,

    input  wire [9:0]    group_delta,
    input  wire [5:0]    slot_valid,
    input  wire [5:0]    slot_sync,
    input  wire [29:0]   slot_offset,
    input  wire [47:0]   slot_prefix,
    input  wire [5:0]    slot_stack_base,
    input  wire [143:0]  slot_disp,
    output wire [59:0]   slot_delta_before,
    output wire [59:0]   slot_delta_after,
    output wire [5:0]    slot_delta_before_parity,
    output wire [5:0]    slot_delta_after_parity,
    output wire [143:0]  slot_folded_disp
);

    reg  [9:0]  delta_value;
    reg         delta_outside;
    reg         delta_zero;
    reg         stack_enable;
    wire        head_sync;
    wire [59:0] offset;
    wire [5:0]  mid_sync;
    wire [69:0] running;
    wire [69:0] selected;
    wire [9:0]  delta_next;
    wire [6:0]  outside_from;
    wire [6:0]  zero_from;
    wire        outside_next;
    wire        zero_next;
    wire [59:0] carried;
    wire [5:0]  carried_parity;
    wire [19:0] sum_at_six;
    wire [8:1]  explicit_at;

    // carry-save step: three addends to a sum and a carry word
    function [19:0] compress;
        input [9:0] a;
        input [9:0] b;
        input [9:0] c;
        begin
            compress[9:0] = a ^ b ^ c;
            compress[19:10] = {(a[8:0] & b[8:0]) | (a[8:0] & c[8:0]) | (b[8:0] & c[8:0]), 1'b0};
        end
    endfunction

    // a + b == 0 tested without a carry chain, since each bit's carry in must then be a | b of the bit below
    function is_zero;
        input [9:0] a;
        input [9:0] b;
        begin
            is_zero = ((a ^ b) == {a[8:0] | b[8:0], 1'b0});
        end
    endfunction

    function [13:0] compress_short;
        input [6:0] a;
        input [6:0] b;
        input [6:0] c;
        begin
            compress_short[6:0] = a ^ b ^ c;
            compress_short[13:7] = {(a[5:0] & b[5:0]) | (a[5:0] & c[5:0]) | (b[5:0] & c[5:0]), 1'b0};
        end
    endfunction

    function is_zero_short;
        input [6:0] a;
        input [6:0] b;
        begin
            is_zero_short = ((a ^ b) == {a[5:0] | b[5:0], 1'b0});
        end
    endfunction

    // outside [-464, +463], where six pushes or pops could overflow
    function outside;
        input [9:0] value;
        begin
            outside = (~value[9] & (value[8:0] > 9'd463)) | (value[9] & (value[8:0] < 9'd48));
        end
    endfunction

    assign delta = delta_value;

    // head sync outside the band, or with the engine off and a delta left
    // both tests are kept in flops beside the delta, so the loop starts two gates later
    assign head_sync = delta_outside | (~stack_enable & ~delta_zero);

    // the mode is taken a cycle after its synchronizer, so the aligner knows the next cycle's mode from a flop
    always @(posedge clock) begin
        stack_enable <= mode_stack_en;
    end

    genvar j;
    genvar k;
    genvar t;

    generate
        for (j = 0; j < 6; j = j + 1) begin : extend
            assign offset[j*10 +: 10] = {{5{window_offset[j*5+4]}}, window_offset[j*5 +: 5]};
        end
    endgenerate

    // window prefix sums, off the loop
    assign prefix[7:0] = 8'd0;
    assign prefix[15:8] = offset[7:0];
    assign prefix[23:16] = offset[7:0] + offset[17:10];
    assign prefix[31:24] = offset[7:0] + offset[17:10] + offset[27:20];
    assign prefix[39:32] = offset[7:0] + offset[17:10] + offset[27:20] + offset[37:30];
    assign prefix[47:40] = offset[7:0] + offset[17:10] + offset[27:20] + offset[37:30] + offset[47:40];

    // delta at each micro-op, summed from the last explicit access or from the window head
    generate
        for (j = 0; j < 7; j = j + 1) begin : segment
            localparam [5:0] BELOW = (j == 6) ? 6'b111111 : (6'd1 << j) - 6'd1;

            wire [5:0]  restart;
            wire [5:0]  counted;
            wire        restarted;
            wire [59:0] term;
            wire [9:0]  base;
            wire [19:0] level_one_low;
            wire [19:0] level_one_high;
            wire [19:0] level_two;
            wire [19:0] level_three;
            wire [19:0] level_four;
            wire [19:0] with_delta;
            wire        zero;

            for (k = 0; k < 6; k = k + 1) begin : addend
                assign restart[k] = window_explicit[k] & BELOW[k] & ~(|((window_explicit & BELOW) >> (k + 1)));
                assign counted[k] = BELOW[k] & ~(|(restart >> (k + 1)));
                assign term[k*10 +: 10] = {10{counted[k]}} & offset[k*10 +: 10];
            end

            assign restarted = |restart;
            assign base = (restarted | head_sync) ? 10'd0 : delta_value;

            // seven addends reduced to two
            assign level_one_low = compress(term[9:0], term[19:10], term[29:20]);
            assign level_one_high = compress(term[39:30], term[49:40], term[59:50]);
            assign level_two = compress(level_one_low[9:0], level_one_low[19:10], level_one_high[9:0]);
            assign level_three = compress(level_two[9:0], level_two[19:10], level_one_high[19:10]);
            assign level_four = compress(level_three[9:0], level_three[19:10], base);

            // the zero test is made with and without the delta, and the head sync only chooses
            assign with_delta = compress(level_three[9:0], level_three[19:10], delta_value);
            assign zero = (restarted | head_sync) ? is_zero(level_three[9:0], level_three[19:10])
                                                  : is_zero(with_delta[9:0], with_delta[19:10]);

            // a head sync in the next window that stays here, and the same window without one
            if (j >= 1 && j <= 4) begin : head_test
                assign head_zero[j-1] = is_zero(level_three[9:0], level_three[19:10]);
            end
            if (j >= 1 && j <= 5) begin : kept_test
                assign next_kept_zero[j] = restarted ? is_zero(level_three[9:0], level_three[19:10])
                                                     : is_zero(with_delta[9:0], with_delta[19:10]);
            end

            if (j < 6) begin : zero_test
                assign mid_sync[j] = ~zero;
            end

            assign running[j*10 +: 10] = level_four[9:0] + level_four[19:10];
            assign next_zero[j] = zero;

            if (j == 6) begin : last
                assign sum_at_six = level_four;
            end

            assign selected[j*10 +: 10] = {10{consume[j]}} & running[j*10 +: 10];
            assign outside_from[j] = consume[j] & outside(running[j*10 +: 10]);
            assign zero_from[j] = consume[j] & zero;
        end
    endgenerate

    assign sync = {window_explicit[5:1] & mid_sync[5:1], head_sync | (window_explicit[0] & mid_sync[0])};

    // delta before queue positions 7 to 11, continued from position 6 unless an explicit access restarts it
    // the far offsets are reduced apart, and the sum at position 6 joins in the last two steps
    generate
        for (j = 1; j < 6; j = j + 1) begin : far_segment
            localparam [4:0] BELOW = (5'd1 << j) - 5'd1;

            wire [4:0]  restart;
            wire [4:0]  counted;
            wire        restarted;
            wire [49:0] term;
            wire [19:0] base;
            wire [19:0] level_one;
            wire [19:0] level_two;
            wire [19:0] level_three;
            wire [19:0] with_sum;
            wire [19:0] with_carry;

            for (k = 0; k < 5; k = k + 1) begin : addend
                assign restart[k] = far_explicit[k] & BELOW[k] & ~(|((far_explicit & BELOW) >> (k + 1)));
                assign counted[k] = BELOW[k] & ~(|(restart >> (k + 1)));
                assign term[k*10 +: 10] = {10{counted[k]}} & {{5{far_offset[k*5+4]}}, far_offset[k*5 +: 5]};
            end

            assign restarted = |restart;
            assign base = sum_at_six;

            assign level_one = compress(term[9:0], term[19:10], term[29:20]);
            assign level_two = compress(level_one[9:0], level_one[19:10], term[39:30]);
            assign level_three = compress(level_two[9:0], level_two[19:10], term[49:40]);
            assign with_sum = compress(level_three[9:0], level_three[19:10], base[9:0]);
            assign with_carry = compress(with_sum[9:0], with_sum[19:10], base[19:10]);

            assign next_zero[6+j] = restarted ? is_zero(level_three[9:0], level_three[19:10])
                                              : is_zero(with_carry[9:0], with_carry[19:10]);

            if (j <= 4) begin : head_test
                assign head_zero[24+j-1] = is_zero(level_three[9:0], level_three[19:10]);
            end
        end
    endgenerate

    // delta before each queue position after a head sync at the next window's head g
    // a head sync restarts the sum at g like an explicit access there, so only positions before the first explicit
    // access from g on differ from next_zero. up to position 6 the sum from g is the difference of the running
    // deltas, and beyond it the offsets are summed apart. four positions suffice, since with the head's own sync a
    // window of six syncs already leaves no room
    assign next_kept_zero[0] = delta_zero;
    assign explicit_at = {far_explicit[2:0], window_explicit[5:1]};

    generate
        for (j = 1; j < 6; j = j + 1) begin : head_at
            for (k = 1; k < 5; k = k + 1) begin : distance
                localparam P = j + k;

                wire found = |(explicit_at[P-1:j]);
                wire from_head;

                if (P <= 6) begin : near
                    assign from_head = running[P*10 +: 7] == running[j*10 +: 7];
                end else begin : far
                    wire [27:0] terms;
                    wire [13:0] level_one;
                    wire [13:0] level_two;

                    for (t = 0; t < 4; t = t + 1) begin : term
                        if (j + t < 6) begin : window_term
                            assign terms[t*7 +: 7] = (j + t < P) ? offset[(j+t)*10 +: 7] : 7'd0;
                        end else begin : far_term
                            assign terms[t*7 +: 7] = (j + t < P) ? {{2{far_offset[(j+t-6)*5+4]}}, far_offset[(j+t-6)*5 +: 5]} : 7'd0;
                        end
                    end

                    assign level_one = compress_short(terms[6:0], terms[13:7], terms[20:14]);
                    assign level_two = compress_short(level_one[6:0], level_one[13:7], terms[27:21]);
                    assign from_head = is_zero_short(level_two[6:0], level_two[13:7]);
                end

                assign head_zero[j*4+k-1] = found ? next_zero[P] : from_head;
            end
        end
    endgenerate

    // head of the next window for each consumed count, index 0 for a window that does not move
    // the hold marks a head sync with the engine off in the next cycle
    assign next_outside[0] = delta_outside;
    assign next_hold[0] = ~mode_stack_en & ~delta_zero;

    generate
        for (j = 1; j < 7; j = j + 1) begin : next_head
            assign next_outside[j] = outside(running[j*10 +: 10]);
            assign next_hold[j] = ~mode_stack_en & ~next_zero[j];
        end
    endgenerate

    // delta after the group
    assign delta_next = trailing_sync ? 10'd0
                      : selected[9:0] | selected[19:10] | selected[29:20] | selected[39:30]
                      | selected[49:40] | selected[59:50] | selected[69:60];
    assign outside_next = ~trailing_sync & (|outside_from);
    assign zero_next = trailing_sync | (|zero_from);

    always @(posedge clock) begin
        if (!reset_n) begin
            delta_value <= 10'd0;
            delta_outside <= 1'b0;
            delta_zero <= 1'b1;
        end else if (restore_valid) begin
            delta_value <= restore_delta;
            delta_outside <= outside(restore_delta);
            delta_zero <= restore_delta == 10'd0;
        end else if (advance) begin
            delta_value <= delta_next;
            delta_outside <= outside_next;
            delta_zero <= zero_next;
        end
    end

    // S2 slot deltas, restarted after each sync
    // every base is summed in parallel, the group delta or the prefix at each earlier sync, and the sync flags
    // only choose among the sums, so the displacement fold does not wait for the sync decode
    generate
        for (j = 0; j < 6; j = j + 1) begin : slot
            localparam [5:0] BELOW = (6'd1 << j) - 6'd1;

            wire [5:0]   last_sync;
            wire [5:0]   choose;
            wire [9:0]   prefix_here;
            wire [9:0]   offset_here;
            wire [13:0]  high;
            wire [59:0]  force_from;
            wire [59:0]  after_from;
            wire [143:0] fold_from;
            reg  [9:0]   in_force;
            reg  [9:0]   after_sum;
            reg  [23:0]  fold;
            wire [9:0]   after;
            wire [5:0]   force_parity;
            wire [5:0]   after_parity;
            wire         after_bit;

            for (k = 0; k < 6; k = k + 1) begin : earlier_sync
                assign last_sync[k] = slot_sync[k] & BELOW[k] & ~(|((slot_sync & BELOW) >> (k + 1)));
            end

            assign choose = last_sync | ({5'd0, ~(|last_sync)} << j);
            assign prefix_here = {{2{slot_prefix[j*8+7]}}, slot_prefix[j*8 +: 8]};
            assign offset_here = {{5{slot_offset[j*5+4]}}, slot_offset[j*5 +: 5]};
            assign high = slot_disp[j*24+10 +: 14];

            for (k = 0; k < 6; k = k + 1) begin : base
                wire [9:0]  value;
                wire [10:0] low_sum;

                if (k < j) begin : from_sync
                    assign value = prefix_here - {{2{slot_prefix[k*8+7]}}, slot_prefix[k*8 +: 8]};
                end else if (k == j) begin : from_group
                    assign value = group_delta + prefix_here;
                end else begin : unused
                    assign value = 10'd0;
                end

                if (k <= j) begin : parity
                    assign force_parity[k] = ^value;
                    assign after_parity[k] = ^after_from[k*10 +: 10];
                end else begin : no_parity
                    assign force_parity[k] = 1'b0;
                    assign after_parity[k] = 1'b0;
                end

                // fold into a stack-relative displacement; the upper bits only step by one
                assign low_sum = {1'b0, slot_disp[j*24 +: 10]} + {1'b0, value};
                assign force_from[k*10 +: 10] = value;
                assign after_from[k*10 +: 10] = value + offset_here;
                assign fold_from[k*24 +: 24] = {(low_sum[10] == value[9]) ? high
                                                : low_sum[10] ? high + 14'd1
                                                : high - 14'd1,
                                                low_sum[9:0]};
            end

            always @(*) begin : select
                integer c;

                in_force = 10'd0;
                after_sum = 10'd0;
                fold = 24'd0;
                for (c = 0; c < 6; c = c + 1) begin
                    in_force = in_force | ({10{choose[c]}} & force_from[c*10 +: 10]);
                    after_sum = after_sum | ({10{choose[c]}} & after_from[c*10 +: 10]);
                    fold = fold | ({24{choose[c]}} & fold_from[c*24 +: 24]);
                end
            end

            assign after = slot_sync[j] ? 10'd0 : after_sum;

            // invalid slots carry the delta after the group
            if (j == 0) begin : first
                assign carried[9:0] = after;
            end else begin : later
                assign carried[j*10 +: 10] = slot_valid[j] ? after : carried[(j-1)*10 +: 10];
            end

            assign slot_delta_before[j*10 +: 10] = slot_valid[j] ? in_force : carried[j*10 +: 10];
            assign slot_delta_after[j*10 +: 10] = carried[j*10 +: 10];
            assign slot_folded_disp[j*24 +: 24] = slot_sync[j] ? {{14{in_force[9]}}, in_force}
                                                : ~slot_stack_base[j] ? slot_disp[j*24 +: 24]
                                                : fold;

            // delta parities for the history record, taken through the same selects as the deltas
            // choose is one-hot, so the parity of the chosen sum is the chosen parity
            assign after_bit = ~slot_sync[j] & (|(choose & after_parity));

            if (j == 0) begin : first_parity
                assign carried_parity[0] = after_bit;
            end else begin : later_parity
                assign carried_parity[j] = slot_valid[j] ? after_bit : carried_parity[j-1];
            end

            assign slot_delta_before_parity[j] = slot_valid[j] ? |(choose & force_parity) : carried_parity[j];
            assign slot_delta_after_parity[j] = carried_parity[j];
        end
    endgenerate

endmodule
