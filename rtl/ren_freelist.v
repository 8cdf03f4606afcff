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
    reg  [2:0]           start;

    wire [17:0]          order;
    wire [5:0]           used;
    wire [5:0]           last_used;
    wire [17:0]          start_term;
    wire [2:0]           start_next;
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
            localparam [2:0] LANE = l;
            localparam [2:0] NEXT = (l == 5) ? 3'd0 : l + 1;

            wire [5:0]              ahead;
            wire [GROUPS*8-1:0]     share_bits;
            wire [GROUPS-1:0]       group_any;
            wire [GROUPS*8-1:0]     pick;
            wire [GROUPS*8*TAG_W-1:0] pick_term;

            // lanes ahead of this one, counted from the rotating start
            for (m = 0; m < 6; m = m + 1) begin : rotate
                localparam [2:0] OTHER = m;

                if (m < l) begin : lower
                    assign ahead[m] = ~((start > OTHER) & (start <= LANE));
                end else if (m > l) begin : upper
                    assign ahead[m] = (start > LANE) & (start <= OTHER);
                end else begin : self
                    assign ahead[m] = 1'b0;
                end
            end

            assign order[l*3 +: 3] = count(lane_ready & ahead);
            assign used[l] = lane_ready[l] & (order[l*3 +: 3] < take_count);
            assign last_used[l] = lane_ready[l] & (take_count != 3'd0) & (order[l*3 +: 3] == take_count - 3'd1);
            assign refill[l] = ~lane_ready[l] | used[l];
            assign start_term[l*3 +: 3] = {3{last_used[l]}} & NEXT;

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

        // ready tags in lane order
        for (n = 0; n < 6; n = n + 1) begin : ordered
            localparam [2:0] RANK = n;

            wire [6*TAG_W-1:0] masked;

            for (l = 0; l < 6; l = l + 1) begin : lane_select
                assign masked[l*TAG_W +: TAG_W] = {TAG_W{lane_ready[l] & (order[l*3 +: 3] == RANK)}} & lane_tag[l*TAG_W +: TAG_W];
            end

            assign ready_tag[n*TAG_W +: TAG_W] = masked[0*TAG_W +: TAG_W] | masked[1*TAG_W +: TAG_W] | masked[2*TAG_W +: TAG_W]
                                               | masked[3*TAG_W +: TAG_W] | masked[4*TAG_W +: TAG_W] | masked[5*TAG_W +: TAG_W];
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

    // the start moves past the last lane taken
    assign start_next = (take_count == 3'd0) ? start
                      : start_term[2:0] | start_term[5:3] | start_term[8:6] | start_term[11:9] | start_term[14:12] | start_term[17:15];

    // state
    always @(posedge clock) begin
        if (!reset_n) begin
            free_bits <= {{(NUM_PREGS-32){1'b1}}, 32'h0000_0000};
            lane_ready <= 6'b000000;
            start <= 3'd0;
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
