module ren_elim #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,

    input  wire [5:0]            add_request,
    input  wire                  add_enable,
    input  wire [6*TAG_W-1:0]    add_tag,

    input  wire [5:0]            release_valid,
    input  wire [6*TAG_W-1:0]    release_tag,
    output reg  [5:0]            free_valid,
    output reg  [5:0]            check_valid,
    output reg  [6*TAG_W-1:0]    free_tag,

    output reg  [3:0]            room
);

    localparam COUNT_W = 10;

    reg  [7:0]           entry_valid;
    reg  [8*TAG_W-1:0]   entry_tag;
    reg  [8*COUNT_W-1:0] entry_count;

    reg  [5:0]           pending_valid;
    reg  [6*TAG_W-1:0]   pending_tag;
    reg  [5:0]           release_held;
    reg  [6*TAG_W-1:0]   release_held_tag;
    reg  [47:0]          release_hit;
    reg  [35:0]          release_pair;
    wire [47:0]          release_hit_next;
    wire [35:0]          release_pair_next;

    wire [47:0]          pending_entry;
    wire [47:0]          release_entry;
    wire [35:0]          pending_same;
    wire [35:0]          release_same;
    wire [35:0]          pending_release;
    wire [5:0]           freed;
    wire [5:0]           unshared;
    wire [5:0]           allocate;
    wire [6*COUNT_W-1:0] allocate_count;
    wire [17:0]          allocate_order;
    wire [23:0]          free_order;
    wire [7:0]           next_valid;
    wire [8*TAG_W-1:0]   next_tag;
    wire [8*COUNT_W-1:0] next_count;

    function [2:0] ones6;
        input [5:0] bits;
        begin
            ones6 = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]}
                  + {2'b00, bits[3]} + {2'b00, bits[4]} + {2'b00, bits[5]};
        end
    endfunction

    function [3:0] ones8;
        input [7:0] bits;
        begin
            ones8 = {1'b0, ones6(bits[5:0])} + {3'b000, bits[6]} + {3'b000, bits[7]};
        end
    endfunction

    // adds of the previous cycle
    always @(posedge clock) begin
        if (!reset_n) begin
            pending_valid <= 6'b000000;
        end else begin
            pending_valid <= add_request & {6{add_enable}};
        end
    end

    always @(posedge clock) begin
        pending_tag <= add_tag;
    end

    // release lanes are registered on entry, which keeps the release arbitration out of the count update
    // their compares with the table are made before the register, against the entries as they will stand
    always @(posedge clock) begin
        if (!reset_n) begin
            release_held <= 6'b000000;
            release_hit <= 48'd0;
            release_pair <= 36'd0;
        end else begin
            release_held <= release_valid;
            release_hit <= release_hit_next;
            release_pair <= release_pair_next;
        end
    end

    always @(posedge clock) begin
        release_held_tag <= release_tag;
    end

    genvar e;
    genvar p;
    genvar r;

    // tag compares
    generate
        for (p = 0; p < 6; p = p + 1) begin : lane
            for (e = 0; e < 8; e = e + 1) begin : entry_compare
                assign pending_entry[p*8+e] = pending_valid[p] & entry_valid[e] & (pending_tag[p*TAG_W +: TAG_W] == entry_tag[e*TAG_W +: TAG_W]);
                assign release_hit_next[p*8+e] = release_valid[p] & (release_tag[p*TAG_W +: TAG_W] == next_tag[e*TAG_W +: TAG_W]);
                assign release_entry[p*8+e] = release_hit[p*8+e] & entry_valid[e];
            end
            for (r = 0; r < 6; r = r + 1) begin : lane_compare
                if (r < p) begin : lower
                    assign pending_same[p*6+r] = pending_valid[p] & pending_valid[r] & (pending_tag[p*TAG_W +: TAG_W] == pending_tag[r*TAG_W +: TAG_W]);
                    assign release_pair_next[p*6+r] = release_valid[p] & release_valid[r] & (release_tag[p*TAG_W +: TAG_W] == release_tag[r*TAG_W +: TAG_W]);
                    assign release_same[p*6+r] = release_pair[p*6+r];
                end else if (r > p) begin : upper
                    assign pending_same[p*6+r] = pending_same[r*6+p];
                    assign release_pair_next[p*6+r] = 1'b0;
                    assign release_same[p*6+r] = release_same[r*6+p];
                end else begin : self
                    assign pending_same[p*6+r] = pending_valid[p];
                    assign release_pair_next[p*6+r] = 1'b0;
                    assign release_same[p*6+r] = release_held[p];
                end
                assign pending_release[p*6+r] = pending_valid[p] & release_held[r] & (pending_tag[p*TAG_W +: TAG_W] == release_held_tag[r*TAG_W +: TAG_W]);
            end
        end
    endgenerate

    // new tags: the first pending lane of a tag takes a free entry
    // lane p is offered the free entry whose rank is p's rank among the valid lanes, which the room covers
    // a release never meets the first add of a tag in one cycle, since the renamed source was still mapped
    generate
        for (p = 0; p < 6; p = p + 1) begin : pending
            localparam [5:0] BELOW = (6'd1 << p) - 6'd1;

            wire [5:0] same;

            for (r = 0; r < 6; r = r + 1) begin : gather
                assign same[r] = pending_same[p*6+r];
            end

            assign allocate[p] = pending_valid[p] & ~(|pending_entry[p*8 +: 8]) & ~(|(same & BELOW));
            assign allocate_count[p*COUNT_W +: COUNT_W] = {{(COUNT_W-3){1'b0}}, ones6(same)};
            assign allocate_order[p*3 +: 3] = ones6(pending_valid & BELOW);
        end
    endgenerate

    // existing entries keep c + a references less min(k, c + a)
    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            localparam [7:0] BELOW = (8'd1 << e) - 8'd1;

            wire [5:0]         added_lanes;
            wire [5:0]         removed_lanes;
            wire [5:0]         taken;
            wire [2:0]         added;
            wire [2:0]         removed;
            wire [COUNT_W-1:0] reduced;
            wire               emptied;
            wire [4:0]         low_sum;
            wire [COUNT_W-1:0] updated;

            for (p = 0; p < 6; p = p + 1) begin : gather
                assign added_lanes[p] = pending_entry[p*8+e];
                assign removed_lanes[p] = release_entry[p*8+e];
                assign taken[p] = allocate[p] & (allocate_order[p*3 +: 3] == free_order[e*3 +: 3]);
            end

            assign free_order[e*3 +: 3] = ones6(~entry_valid[5:0] & BELOW[5:0]) + {2'b00, ~entry_valid[6] & BELOW[6]};
            // the releases come from flops, so the count less them is ready before the adds arrive
            // a held entry has at least one reference, so it empties when c + a <= k
            assign added = ones6(added_lanes);
            assign removed = ones6(removed_lanes);
            assign reduced = entry_count[e*COUNT_W +: COUNT_W] - {{(COUNT_W-3){1'b0}}, removed};
            assign emptied = (entry_count[e*COUNT_W +: COUNT_W] <= {{(COUNT_W-3){1'b0}}, removed})
                           & (added <= removed - entry_count[e*COUNT_W +: 3]);

            assign next_valid[e] = entry_valid[e] ? ~emptied : |taken;
            assign next_tag[e*TAG_W +: TAG_W] = entry_valid[e] ? entry_tag[e*TAG_W +: TAG_W]
                                              : ({TAG_W{taken[0]}} & pending_tag[0*TAG_W +: TAG_W]) | ({TAG_W{taken[1]}} & pending_tag[1*TAG_W +: TAG_W])
                                              | ({TAG_W{taken[2]}} & pending_tag[2*TAG_W +: TAG_W]) | ({TAG_W{taken[3]}} & pending_tag[3*TAG_W +: TAG_W])
                                              | ({TAG_W{taken[4]}} & pending_tag[4*TAG_W +: TAG_W]) | ({TAG_W{taken[5]}} & pending_tag[5*TAG_W +: TAG_W]);
            // the adds then only carry into the upper bits by one
            assign low_sum = {1'b0, reduced[3:0]} + {2'b00, added};
            assign updated = {low_sum[4] ? reduced[COUNT_W-1:4] + 1'b1 : reduced[COUNT_W-1:4], low_sum[3:0]};
            assign next_count[e*COUNT_W +: COUNT_W] = entry_valid[e] ? updated
                                                    : ({COUNT_W{taken[0]}} & allocate_count[0*COUNT_W +: COUNT_W])
                                                    | ({COUNT_W{taken[1]}} & allocate_count[1*COUNT_W +: COUNT_W])
                                                    | ({COUNT_W{taken[2]}} & allocate_count[2*COUNT_W +: COUNT_W])
                                                    | ({COUNT_W{taken[3]}} & allocate_count[3*COUNT_W +: COUNT_W])
                                                    | ({COUNT_W{taken[4]}} & allocate_count[4*COUNT_W +: COUNT_W])
                                                    | ({COUNT_W{taken[5]}} & allocate_count[5*COUNT_W +: COUNT_W]);
        end
    endgenerate

    // k releases of one tag free it once when k > c
    generate
        for (r = 0; r < 6; r = r + 1) begin : release_lane
            localparam [5:0] BELOW = (6'd1 << r) - 6'd1;

            wire [5:0] same;
            wire [5:0] pending_hits;
            wire [7:0] entry_hits;
            wire [7:0] few;
            wire [2:0] entry_references;
            wire [3:0] references;

            for (p = 0; p < 6; p = p + 1) begin : gather
                assign same[p] = release_same[r*6+p];
                assign pending_hits[p] = pending_release[p*6+r];
            end

            // only counts below the release count matter, so the entry count saturates at 7
            for (e = 0; e < 8; e = e + 1) begin : saturate
                assign entry_hits[e] = release_entry[r*8+e];
                assign few[e] = entry_count[e*COUNT_W+3 +: COUNT_W-3] == {(COUNT_W-3){1'b0}};
            end

            assign entry_references = ({3{entry_hits[0]}} & (few[0] ? entry_count[0*COUNT_W +: 3] : 3'd7))
                                    | ({3{entry_hits[1]}} & (few[1] ? entry_count[1*COUNT_W +: 3] : 3'd7))
                                    | ({3{entry_hits[2]}} & (few[2] ? entry_count[2*COUNT_W +: 3] : 3'd7))
                                    | ({3{entry_hits[3]}} & (few[3] ? entry_count[3*COUNT_W +: 3] : 3'd7))
                                    | ({3{entry_hits[4]}} & (few[4] ? entry_count[4*COUNT_W +: 3] : 3'd7))
                                    | ({3{entry_hits[5]}} & (few[5] ? entry_count[5*COUNT_W +: 3] : 3'd7))
                                    | ({3{entry_hits[6]}} & (few[6] ? entry_count[6*COUNT_W +: 3] : 3'd7))
                                    | ({3{entry_hits[7]}} & (few[7] ? entry_count[7*COUNT_W +: 3] : 3'd7));
            assign references = {1'b0, entry_references} + {1'b0, ones6(pending_hits)};
            assign freed[r] = release_held[r] & ~(|(same & BELOW)) & ({1'b0, ones6(same)} > references);

            // every lane of a tag without references is checked against the free list, not only the one that frees it
            assign unshared[r] = release_held[r] & (references == 4'd0);
        end
    endgenerate

    // room for the next group: free entries less this cycle's and the next cycle's adds, from flops where possible
    // entries emptied in this cycle count one cycle later
    // both outcomes of the add are prepared, the late enable only chooses
    wire [3:0] free_entries;
    wire [3:0] adding;
    wire [3:0] taking;
    wire [3:0] room_idle;
    wire [3:0] room_adding;

    assign free_entries = ones8(~entry_valid);
    assign taking = {1'b0, ones6(pending_valid)};
    assign adding = {1'b0, ones6(add_request)};
    assign room_idle = (taking >= free_entries) ? 4'd0 : free_entries - taking;
    assign room_adding = (adding >= room_idle) ? 4'd0 : room_idle - adding;

    // freed tags reach the free list a cycle later
    always @(posedge clock) begin
        if (!reset_n) begin
            free_valid <= 6'b000000;
            check_valid <= 6'b000000;
        end else begin
            free_valid <= freed;
            check_valid <= unshared;
        end
    end

    always @(posedge clock) begin
        free_tag <= release_held_tag;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            entry_valid <= 8'h00;
            room <= 4'd8;
        end else begin
            entry_valid <= next_valid;
            room <= add_enable ? room_adding : room_idle;
        end
    end

    always @(posedge clock) begin
        entry_tag <= next_tag;
        entry_count <= next_count;
    end

endmodule
