module ren_recover #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,
    input  wire                  scan_en,

    input  wire                  rdr_valid,
    input  wire                  rdr_kind,
    input  wire [6:0]            rdr_group,
    input  wire [2:0]            rdr_slot,
    input  wire [5:0]            rdr_snap,

    input  wire [127:0]          flight_mask,
    input  wire [5:0]            read_dst_valid,
    input  wire [5:0]            read_dst_file,
    input  wire [29:0]           read_dst_index,
    input  wire [6*TAG_W-1:0]    read_new_tag,
    input  wire [6*TAG_W-1:0]    read_old_tag,
    input  wire [59:0]           read_delta_before,
    input  wire [59:0]           read_delta_after,
    input  wire [5:0]            read_parity_error,
    input  wire [9:0]            snapshot_parity_error,
    input  wire                  walk_valid,
    input  wire                  reclaim_next,
    input  wire                  reclaim_busy,

    output wire                  cut_valid,
    output wire                  cut_exception,
    output wire [6:0]            cut_group,
    output wire [5:0]            cut_clear_mask,
    output wire                  snapshot_restore,
    output wire [5:0]            snapshot_restore_index,
    output wire                  snapshot_clear,

    output wire                  redirect_take,
    output wire                  recover_flush,
    output wire                  restore_valid,
    output wire [7:0]            restore_committed_copy,
    output wire [5:0]            restore_lane_valid,
    output wire [5:0]            restore_lane_file,
    output wire [29:0]           restore_lane_index,
    output wire [6*TAG_W-1:0]    restore_lane_tag,
    output wire [9:0]            restore_delta,
    output wire                  recover_busy,

    input  wire [5:0]            retire_lane_valid,
    input  wire                  retire_active,
    input  wire [5:0]            retire_lane_file,
    input  wire [29:0]           retire_lane_index,
    input  wire [6*TAG_W-1:0]    retire_new_tag,
    input  wire [6*TAG_W-1:0]    retire_old_tag,

    output wire [5:0]            release_valid,
    output wire [5:0]            release_file,
    output wire [6*TAG_W-1:0]    release_tag,
    output wire [5:0]            commit_valid,
    output wire [5:0]            commit_file,
    output wire [29:0]           commit_index,
    output wire [6*TAG_W-1:0]    commit_tag,

    output wire                  retire_hold,
    output wire                  error_group,
    output wire [15:0]           error_parity
);

    reg                redirect_seen;
    reg                redirect_in_flight;
    reg                redirect_kind;
    reg  [6:0]         redirect_group;
    reg  [2:0]         redirect_slot;
    reg  [5:0]         redirect_snap;

    reg                settle_pending;
    reg  [5:0]         settle_release_valid;
    reg  [5:0]         settle_commit_valid;
    reg  [5:0]         settle_file;
    reg  [29:0]        settle_index;
    reg  [6*TAG_W-1:0] settle_release_tag;
    reg  [6*TAG_W-1:0] settle_commit_tag;

    reg                walk_pending;
    reg  [5:0]         walk_release_valid;
    reg  [5:0]         walk_release_file;
    reg  [6*TAG_W-1:0] walk_release_tag;

    function [9:0] slot_delta;
        input [59:0] deltas;
        input [2:0]  slot;
        begin
            case (slot)
                3'd0:    slot_delta = deltas[9:0];
                3'd1:    slot_delta = deltas[19:10];
                3'd2:    slot_delta = deltas[29:20];
                3'd3:    slot_delta = deltas[39:30];
                3'd4:    slot_delta = deltas[49:40];
                default: slot_delta = deltas[59:50];
            endcase
        end
    endfunction

    // cycle 0: group check at the pins
    wire in_flight = flight_mask[rdr_group];

    assign redirect_take = rdr_valid & reset_n & in_flight;

    // east edge registers
    wire redirect_clock;

    ren_clock_gate redirect_gate (
        .clock       (clock),
        .enable      (rdr_valid),
        .scan_en     (scan_en),
        .gated_clock (redirect_clock)
    );

    always @(posedge redirect_clock) begin
        redirect_kind <= rdr_kind;
        redirect_group <= rdr_group;
        redirect_slot <= rdr_slot;
        redirect_snap <= rdr_snap;
    end

    // copies of the redirect kind for the maps' restore selects, one for each eighth of the 512 entry bits, so
    // that each copy sits among its loads and no long buffer chain spans both maps
    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : kind_copy
            ren_flop_copy copy (
                .clock (redirect_clock),
                .d     (rdr_kind),
                .q     (restore_committed_copy[c])
            );
        end
    endgenerate

    // the pins' select ends in a flop of its own, without a reset gate, and the redirect and its error are
    // formed from it in cycle 1
    always @(posedge clock) begin
        if (!reset_n) begin
            redirect_seen <= 1'b0;
        end else begin
            redirect_seen <= rdr_valid;
        end
    end

    always @(posedge clock) begin
        redirect_in_flight <= in_flight;
    end

    wire redirect_valid = redirect_seen & redirect_in_flight;

    // cycle 1: cut
    wire [5:0] kept;

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : lane
            localparam [2:0] SLOT = i;

            assign kept[i] = (redirect_slot > SLOT) | (~redirect_kind & (redirect_slot == SLOT));
        end
    endgenerate

    assign cut_valid = redirect_valid;
    assign cut_exception = redirect_kind;
    assign cut_group = redirect_group;
    assign cut_clear_mask = ~kept;
    assign error_group = redirect_seen & ~redirect_in_flight;

    assign snapshot_restore = cut_valid & ~redirect_kind;
    assign snapshot_restore_index = redirect_snap;
    assign snapshot_clear = cut_valid & redirect_kind;

    // map and delta restore
    assign recover_flush = cut_valid;
    assign restore_valid = cut_valid;
    assign restore_lane_valid = read_dst_valid & kept & {6{cut_valid}};
    assign restore_lane_file = read_dst_file;
    assign restore_lane_index = read_dst_index;
    assign restore_lane_tag = read_new_tag;
    assign restore_delta = redirect_kind ? slot_delta(read_delta_before, redirect_slot)
                                         : slot_delta(read_delta_after, redirect_slot);

    // cut group settlement, released in cycle 2
    wire settle_clock;

    ren_clock_gate settle_gate (
        .clock       (clock),
        .enable      (cut_valid),
        .scan_en     (scan_en),
        .gated_clock (settle_clock)
    );

    always @(posedge clock) begin
        if (!reset_n) begin
            settle_pending <= 1'b0;
        end else begin
            settle_pending <= cut_valid;
        end
    end

    generate
        for (i = 0; i < 6; i = i + 1) begin : settle
            always @(posedge settle_clock) begin
                settle_release_valid[i] <= read_dst_valid[i] & (~kept[i] | redirect_kind);
                settle_commit_valid[i] <= read_dst_valid[i] & kept[i] & redirect_kind;
                settle_release_tag[TAG_W*i +: TAG_W] <= kept[i] ? read_old_tag[TAG_W*i +: TAG_W]
                                                                : read_new_tag[TAG_W*i +: TAG_W];
            end
        end
    endgenerate

    always @(posedge settle_clock) begin
        settle_file <= read_dst_file;
        settle_index <= read_dst_index;
        settle_commit_tag <= read_new_tag;
    end

    // walk data, released the cycle after the macro read
    wire walk_clock;

    ren_clock_gate walk_gate (
        .clock       (clock),
        .enable      (walk_valid),
        .scan_en     (scan_en),
        .gated_clock (walk_clock)
    );

    always @(posedge clock) begin
        if (!reset_n) begin
            walk_pending <= 1'b0;
        end else begin
            walk_pending <= walk_valid;
        end
    end

    always @(posedge walk_clock) begin
        walk_release_valid <= read_dst_valid;
        walk_release_file <= read_dst_file;
        walk_release_tag <= read_new_tag;
    end

    // release and commit arbitration
    // retire_active is a flop copy of retire_lane_valid != 0, so the wide selects start from a flop
    wire retiring = retire_active;

    assign release_valid = retiring ? retire_lane_valid
                         : settle_pending ? settle_release_valid
                         : walk_pending ? walk_release_valid
                         : 6'd0;
    assign release_file = retiring ? retire_lane_file : settle_pending ? settle_file : walk_release_file;
    assign release_tag = retiring ? retire_old_tag : settle_pending ? settle_release_tag : walk_release_tag;

    assign commit_valid = retiring ? retire_lane_valid : settle_pending ? settle_commit_valid : 6'd0;
    assign commit_file = retiring ? retire_lane_file : settle_file;
    assign commit_index = retiring ? retire_lane_index : settle_index;
    assign commit_tag = retiring ? retire_new_tag : settle_commit_tag;

    // a retire record is released the cycle after it is accepted, so ret_ready stays low from the cycle after a
    // redirect until the last walk data is released
    assign retire_hold = rdr_valid | cut_valid | reclaim_busy | reclaim_next;
    assign recover_busy = cut_valid | settle_pending | reclaim_busy | walk_valid | walk_pending;

    assign error_parity[5:0] = (cut_valid | walk_valid) ? read_parity_error : 6'd0;
    assign error_parity[15:6] = snapshot_restore ? snapshot_parity_error : 10'd0;

endmodule
