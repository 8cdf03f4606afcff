module ren_freelist #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,

    output wire [6*TAG_W-1:0]    ready_tag,
    output wire [2:0]            ready_count,
    input  wire [2:0]            take_count,

    input  wire [5:0]            free_valid,
    input  wire [6*TAG_W-1:0]    free_tag,
    output wire [5:0]            error_free
);

    localparam SHARE  = (NUM_PREGS + 5) / 6;
    localparam GROUPS = (SHARE + 7) / 8;

    reg  [NUM_PREGS-1:0] free_bits;
    reg  [6*TAG_W-1:0]   lane_tag;
    reg  [5:0]           lane_ready;
    reg  [5:0]           start;

    wire [5:0]           rotated_ready;
    wire [6*TAG_W-1:0]   rotated_tag;
    wire [17:0]          order;
    wire [5:0]           rotated_used;
    wire [5:0]           rotated_last;
    wire [5:0]           used;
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
    genvar m;
    genvar n;
    genvar q;
    genvar t;

    assign ready_count = count(lane_ready);

    generate
        for (l = 0; l < 6; l = l + 1) begin : lane
            wire [GROUPS*8-1:0]     share_bits;
            wire [GROUPS-1:0]       group_any;
            wire [GROUPS*8-1:0]     pick;
            wire [GROUPS*8*TAG_W-1:0] pick_term;

            assign refill[l] = ~lane_ready[l] | used[l];

            // next free tag of the lane's share, lowest first, by groups of eight
            for (q = 0; q < GROUPS * 8; q = q + 1) begin : share
                if (l + 6 * q < NUM_PREGS) begin : member
                    assign share_bits[q] = free_bits[l + 6 * q];
                end else begin : beyond
                    assign share_bits[q] = 1'b0;
                end
            end

            for (q = 0; q < GROUPS; q = q + 1) begin : group
                assign group_any[q] = |share_bits[q*8 +: 8];
            end

            for (q = 0; q < GROUPS * 8; q = q + 1) begin : first
                localparam [TAG_W-1:0] TAG_VALUE = l + 6 * q;
                localparam [7:0]       LOWER = (8'd1 << (q % 8)) - 8'd1;
                localparam [GROUPS-1:0] EARLIER = ({{(GROUPS-1){1'b0}}, 1'b1} << (q / 8)) - {{(GROUPS-1){1'b0}}, 1'b1};

                assign pick[q] = share_bits[q] & ~(|(share_bits[(q/8)*8 +: 8] & LOWER)) & ~(|(group_any & EARLIER));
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

            assign found[l] = |group_any;
        end

        // lanes seen from the rotating start, a one-hot lane
        for (n = 0; n < 6; n = n + 1) begin : rotated
            localparam [5:0] BELOW = (6'd1 << n) - 6'd1;

            wire [5:0]         ready_from;
            wire [6*TAG_W-1:0] tag_from;

            for (l = 0; l < 6; l = l + 1) begin : from_start
                assign ready_from[l] = start[l] & lane_ready[(l+n)%6];
                assign tag_from[l*TAG_W +: TAG_W] = {TAG_W{start[l]}} & lane_tag[((l+n)%6)*TAG_W +: TAG_W];
            end

            assign rotated_ready[n] = |ready_from;
            assign rotated_tag[n*TAG_W +: TAG_W] = tag_from[0*TAG_W +: TAG_W] | tag_from[1*TAG_W +: TAG_W] | tag_from[2*TAG_W +: TAG_W]
                                                 | tag_from[3*TAG_W +: TAG_W] | tag_from[4*TAG_W +: TAG_W] | tag_from[5*TAG_W +: TAG_W];
            assign order[n*3 +: 3] = count(rotated_ready & BELOW);
            assign rotated_used[n] = rotated_ready[n] & (order[n*3 +: 3] < take_count);
            assign rotated_last[n] = rotated_ready[n] & (take_count != 3'd0) & (order[n*3 +: 3] == take_count - 3'd1);
        end

        // ready tags in lane order, the first ones taken
        for (n = 0; n < 6; n = n + 1) begin : ordered
            localparam [2:0] RANK = n;

            wire [6*TAG_W-1:0] masked;

            for (m = 0; m < 6; m = m + 1) begin : position
                assign masked[m*TAG_W +: TAG_W] = {TAG_W{rotated_ready[m] & (order[m*3 +: 3] == RANK)}} & rotated_tag[m*TAG_W +: TAG_W];
            end

            assign ready_tag[n*TAG_W +: TAG_W] = masked[0*TAG_W +: TAG_W] | masked[1*TAG_W +: TAG_W] | masked[2*TAG_W +: TAG_W]
                                               | masked[3*TAG_W +: TAG_W] | masked[4*TAG_W +: TAG_W] | masked[5*TAG_W +: TAG_W];
        end

        // back to lanes, and the start moves past the last lane taken
        for (l = 0; l < 6; l = l + 1) begin : unrotate
            wire [5:0] used_from;
            wire [5:0] next_from;

            for (m = 0; m < 6; m = m + 1) begin : from_start
                assign used_from[m] = start[m] & rotated_used[(l-m+6)%6];
                assign next_from[m] = start[m] & rotated_last[(l-m+5)%6];
            end

            assign used[l] = |used_from;
            assign start_next[l] = (take_count == 3'd0) ? start[l] : |next_from;
        end

        // releases, a tag already free is refused
        for (n = 0; n < 6; n = n + 1) begin : release_lane
            wire [5:0] in_lane;

            for (t = 0; t < NUM_PREGS; t = t + 1) begin : decode
                localparam [TAG_W-1:0] TAG_VALUE = t;

                assign release_decode[n*NUM_PREGS+t] = free_tag[n*TAG_W +: TAG_W] == TAG_VALUE;
            end

            for (l = 0; l < 6; l = l + 1) begin : lane_compare
                assign in_lane[l] = lane_ready[l] & (lane_tag[l*TAG_W +: TAG_W] == free_tag[n*TAG_W +: TAG_W]);
            end

            assign error_free[n] = free_valid[n] & ((|(release_decode[n*NUM_PREGS +: NUM_PREGS] & free_bits)) | (|in_lane));
            assign release_accept[n] = free_valid[n] & ~error_free[n];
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
        end else begin
            free_bits <= (free_bits | release_bits) & ~pick_bits;
            lane_ready <= (lane_ready & ~refill) | (found & refill);
            start <= start_next;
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
