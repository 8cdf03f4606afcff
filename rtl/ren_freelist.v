module ren_freelist #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,

    output wire [6*TAG_W-1:0]    ready_tag,
    output wire [2:0]            ready_count,
    input  wire [2:0]            take_count,
    input  wire                  take,

    input  wire [5:0]            free_valid,
    input  wire [5:0]            check_valid,
    input  wire [6*TAG_W-1:0]    free_tag,
    output wire [5:0]            error_free
);

    localparam SHARE  = (NUM_PREGS + 5) / 6;
    localparam GROUPS = (SHARE + 7) / 8;

    reg  [NUM_PREGS-1:0] free_bits;
    reg  [6*TAG_W-1:0]   lane_tag;
    reg  [5:0]           lane_ready;
    reg  [5:0]           start;

    reg  [35:0]          rank_select;
    reg  [2:0]           ready_lanes;
    wire [5:0]           used;
    wire [5:0]           last;
    wire [7*36-1:0]      select_taking;
    wire [20:0]          count_taking;
    wire [35:0]          rank_select_next;
    wire [2:0]           ready_count_next;
    wire [5:0]           start_next;
    wire [5:0]           refill;
    wire [5:0]           found;
    wire [6*TAG_W-1:0]   found_tag;
    wire [NUM_PREGS-1:0] pick_bits;
    wire [NUM_PREGS-1:0] release_bits;
    wire [6*NUM_PREGS-1:0] release_decode;
    wire [5:0]           release_accept;

    function [2:0] count;
        input [5:0] bits;
        begin
            count = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]}
                  + {2'b00, bits[3]} + {2'b00, bits[4]} + {2'b00, bits[5]};
        end
    endfunction

    genvar l;
    genvar n;
    genvar q;
    genvar t;

    // lowest set bit of a share as {any, index}, as a tree
    function [6:0] first_free;
        input [63:0] bits;
        reg   [31:0] any1;
        reg   [31:0] index1;
        reg   [15:0] any2;
        reg   [31:0] index2;
        reg   [7:0]  any3;
        reg   [23:0] index3;
        reg   [3:0]  any4;
        reg   [15:0] index4;
        reg   [1:0]  any5;
        reg   [9:0]  index5;
        integer b;
        begin
            for (b = 0; b < 32; b = b + 1) begin
                any1[b] = bits[2*b] | bits[2*b+1];
                index1[b] = ~bits[2*b];
            end
            for (b = 0; b < 16; b = b + 1) begin
                any2[b] = any1[2*b] | any1[2*b+1];
                index2[2*b +: 2] = any1[2*b] ? {1'b0, index1[2*b]} : {1'b1, index1[2*b+1]};
            end
            for (b = 0; b < 8; b = b + 1) begin
                any3[b] = any2[2*b] | any2[2*b+1];
                index3[3*b +: 3] = any2[2*b] ? {1'b0, index2[4*b +: 2]} : {1'b1, index2[4*b+2 +: 2]};
            end
            for (b = 0; b < 4; b = b + 1) begin
                any4[b] = any3[2*b] | any3[2*b+1];
                index4[4*b +: 4] = any3[2*b] ? {1'b0, index3[6*b +: 3]} : {1'b1, index3[6*b+3 +: 3]};
            end
            for (b = 0; b < 2; b = b + 1) begin
                any5[b] = any4[2*b] | any4[2*b+1];
                index5[5*b +: 5] = any4[2*b] ? {1'b0, index4[8*b +: 4]} : {1'b1, index4[8*b+4 +: 4]};
            end
            first_free = {any5[0] | any5[1], any5[0] ? {1'b0, index5[4:0]} : {1'b1, index5[9:5]}};
        end
    endfunction

    // lane l holds the k-th ready tag from the start when rank_select[k*6+l] is set
    function [35:0] ranked;
        input [5:0] first;
        input [5:0] ready;
        reg   [5:0] rotated;
        reg   [2:0] order;
        integer     i;
        integer     j;
        integer     b;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                rotated[i] = 1'b0;
                for (b = 0; b < 6; b = b + 1) begin
                    rotated[i] = rotated[i] | (first[b] & ready[(b+i)%6]);
                end
            end
            ranked = 36'd0;
            for (i = 0; i < 6; i = i + 1) begin
                order = count(rotated & ((6'd1 << i) - 6'd1));
                for (j = 0; j <= i; j = j + 1) begin
                    for (b = 0; b < 6; b = b + 1) begin
                        ranked[j*6+(b+i)%6] = ranked[j*6+(b+i)%6] | (rotated[i] & first[b] & (order == j[2:0]));
                    end
                end
            end
        end
    endfunction

    assign ready_count = ready_lanes;

    generate
        for (l = 0; l < 6; l = l + 1) begin : lane
            wire [63:0]             share_bits;
            wire [6:0]              first;
            wire [GROUPS*8-1:0]     pick;
            wire [GROUPS*8*TAG_W-1:0] pick_term;

            assign refill[l] = ~lane_ready[l] | used[l];

            // next free tag of the lane's share, lowest first, by a tree
            for (q = 0; q < 64; q = q + 1) begin : share
                if (l + 6 * q < NUM_PREGS) begin : member
                    assign share_bits[q] = free_bits[l + 6 * q];
                end else begin : beyond
                    assign share_bits[q] = 1'b0;
                end
            end

            assign first = first_free(share_bits);

            for (q = 0; q < GROUPS * 8; q = q + 1) begin : choose
                localparam [TAG_W-1:0] TAG_VALUE = l + 6 * q;
                localparam [5:0]       INDEX = q;

                assign pick[q] = first[6] & (first[5:0] == INDEX);
                assign pick_term[q*TAG_W +: TAG_W] = {TAG_W{pick[q]}} & TAG_VALUE;

                if (l + 6 * q < NUM_PREGS) begin : member
                    assign pick_bits[l + 6 * q] = pick[q] & refill[l];
                end
            end

            for (q = 0; q < TAG_W; q = q + 1) begin : encode
                wire [GROUPS*8-1:0] column;
                genvar c;

                for (c = 0; c < GROUPS * 8; c = c + 1) begin : gather
                    assign column[c] = pick_term[c*TAG_W+q];
                end

                assign found_tag[l*TAG_W+q] = |column;
            end

            assign found[l] = first[6];
        end

        // ready tags in rank order, from the registered rank select
        for (n = 0; n < 6; n = n + 1) begin : ordered
            wire [6*TAG_W-1:0] masked;

            for (l = 0; l < 6; l = l + 1) begin : lane_term
                assign masked[l*TAG_W +: TAG_W] = {TAG_W{rank_select[n*6+l]}} & lane_tag[l*TAG_W +: TAG_W];
            end

            assign ready_tag[n*TAG_W +: TAG_W] = masked[0*TAG_W +: TAG_W] | masked[1*TAG_W +: TAG_W] | masked[2*TAG_W +: TAG_W]
                                               | masked[3*TAG_W +: TAG_W] | masked[4*TAG_W +: TAG_W] | masked[5*TAG_W +: TAG_W];
        end

        // the first take_count ranks are used, and the start moves past the last lane taken
        for (l = 0; l < 6; l = l + 1) begin : lane_use
            wire [5:0] used_rank;
            wire [5:0] last_rank;

            for (n = 0; n < 6; n = n + 1) begin : rank_term
                assign used_rank[n] = rank_select[n*6+l] & (n < take_count);
                assign last_rank[n] = rank_select[n*6+l] & (n == take_count - 3'd1);
            end

            assign used[l] = take & (|used_rank);
            assign last[l] = |last_rank;
        end

        // next rank select and ready count for every take count, chosen by the late take at the end
        for (t = 0; t < 7; t = t + 1) begin : outcome
            wire [5:0]  used_taking;
            wire [5:0]  last_taking;
            wire [5:0]  start_taking;
            wire [5:0]  ready_taking;

            for (l = 0; l < 6; l = l + 1) begin : lane_state
                wire [5:0] used_rank;

                for (n = 0; n < 6; n = n + 1) begin : rank_term
                    assign used_rank[n] = rank_select[n*6+l] & (n < t);
                end

                assign used_taking[l] = |used_rank;
                if (t == 0) begin : none
                    assign last_taking[l] = 1'b0;
                end else begin : some
                    assign last_taking[l] = rank_select[(t-1)*6+l];
                end
            end

            assign start_taking = (t == 0) ? start : {last_taking[4:0], last_taking[5]};
            assign ready_taking = (lane_ready & ~(~lane_ready | used_taking)) | (found & (~lane_ready | used_taking));
            assign select_taking[t*36 +: 36] = ranked(start_taking, ready_taking);
            assign count_taking[t*3 +: 3] = count(ready_taking);
        end

        assign rank_select_next = take ? select_taking[take_count*36 +: 36] : select_taking[35:0];
        assign ready_count_next = take ? count_taking[take_count*3 +: 3] : count_taking[2:0];
        assign start_next = (take & (take_count != 3'd0)) ? {last[4:0], last[5]} : start;

        // releases, a tag already free or held in a ready lane is refused
        // a tag already free is set again unchanged, so only the lane compare gates the set and the wide free test
        // feeds nothing but the error count
        for (n = 0; n < 6; n = n + 1) begin : release_lane
            wire [5:0] in_lane;

            for (t = 0; t < NUM_PREGS; t = t + 1) begin : decode
                localparam [TAG_W-1:0] TAG_VALUE = t;

                assign release_decode[n*NUM_PREGS+t] = free_tag[n*TAG_W +: TAG_W] == TAG_VALUE;
            end

            for (l = 0; l < 6; l = l + 1) begin : lane_compare
                assign in_lane[l] = lane_ready[l] & (lane_tag[l*TAG_W +: TAG_W] == free_tag[n*TAG_W +: TAG_W]);
            end

            assign error_free[n] = check_valid[n] & ((|(release_decode[n*NUM_PREGS +: NUM_PREGS] & free_bits)) | (|in_lane));
            assign release_accept[n] = free_valid[n] & ~(|in_lane);
        end

        for (t = 0; t < NUM_PREGS; t = t + 1) begin : release_bit
            assign release_bits[t] = (release_accept[0] & release_decode[0*NUM_PREGS+t]) | (release_accept[1] & release_decode[1*NUM_PREGS+t])
                                   | (release_accept[2] & release_decode[2*NUM_PREGS+t]) | (release_accept[3] & release_decode[3*NUM_PREGS+t])
                                   | (release_accept[4] & release_decode[4*NUM_PREGS+t]) | (release_accept[5] & release_decode[5*NUM_PREGS+t]);
        end
    endgenerate

    // state
    always @(posedge clock) begin
        if (!reset_n) begin
            free_bits <= {{(NUM_PREGS-32){1'b1}}, 32'h0000_0000};
            lane_ready <= 6'b000000;
            start <= 6'b000001;
            rank_select <= 36'd0;
            ready_lanes <= 3'd0;
        end else begin
            free_bits <= (free_bits | release_bits) & ~pick_bits;
            lane_ready <= (lane_ready & ~refill) | (found & refill);
            start <= start_next;
            rank_select <= rank_select_next;
            ready_lanes <= ready_count_next;
        end
    end

    always @(posedge clock) begin : lane_load
        integer k;

        for (k = 0; k < 6; k = k + 1) begin
            if (refill[k]) begin
                lane_tag[k*TAG_W +: TAG_W] <= found_tag[k*TAG_W +: TAG_W];
            end
        end
    end

endmodule
