module ren_retire #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,
    input  wire                  scan_en,

    input  wire                  ret_valid,
    output wire                  ret_ready,
    input  wire [6:0]            ret_group,
    input  wire                  ret_snap_free,
    input  wire [5:0]            ret_dst_valid,
    input  wire [5:0]            ret_dst_file,
    input  wire [29:0]           ret_dst_index,
    input  wire [6*TAG_W-1:0]    ret_new_tag,
    input  wire [6*TAG_W-1:0]    ret_old_tag,

    input  wire                  retire_hold,
    input  wire [6:0]            history_head,
    input  wire [7:0]            history_count,
    output wire                  history_retire,
    output wire                  snapshot_free,

    output wire [5:0]            retire_lane_valid,
    output reg                   retire_active,
    output wire [5:0]            retire_lane_file,
    output wire [29:0]           retire_lane_index,
    output wire [6*TAG_W-1:0]    retire_new_tag,
    output wire [6*TAG_W-1:0]    retire_old_tag,

    output wire                  error_group
);

    reg                ready;
    reg                record_valid;
    reg                record_oldest;
    reg                record_snap_free;
    reg  [5:0]         record_dst_valid;
    reg  [5:0]         record_dst_file;
    reg  [29:0]        record_dst_index;
    reg  [6*TAG_W-1:0] record_new_tag;
    reg  [6*TAG_W-1:0] record_old_tag;

    assign ret_ready = ready & reset_n;

    // east edge registers
    wire accept = ret_valid & ret_ready;
    wire record_clock;

    ren_clock_gate record_gate (
        .clock       (clock),
        .enable      (accept),
        .scan_en     (scan_en),
        .gated_clock (record_clock)
    );

    always @(posedge record_clock) begin
        record_snap_free <= ret_snap_free;
        record_dst_valid <= ret_dst_valid;
        record_dst_file <= ret_dst_file;
        record_dst_index <= ret_dst_index;
        record_new_tag <= ret_new_tag;
        record_old_tag <= ret_old_tag;
    end

    // oldest group check against the ring as it stands after this cycle's retire
    wire       retiring = record_valid & record_oldest;
    wire [6:0] head_after = history_head + {6'd0, retiring};
    wire [7:0] count_after = history_count - {7'd0, retiring};
    wire       oldest = (ret_group == head_after) & (count_after != 8'd0);

    always @(posedge clock) begin
        if (!reset_n) begin
            ready <= 1'b0;
            record_valid <= 1'b0;
            record_oldest <= 1'b0;
            retire_active <= 1'b0;
        end else begin
            ready <= ~retire_hold;
            record_valid <= accept;
            record_oldest <= accept & oldest;
            retire_active <= accept & oldest & (|ret_dst_valid);
        end
    end

    assign error_group = record_valid & ~record_oldest;
    assign history_retire = retiring;
    assign snapshot_free = retiring & record_snap_free;

    // lanes: commit the new tag, release the old one
    assign retire_lane_valid = record_dst_valid & {6{retiring}};
    assign retire_lane_file = record_dst_file;
    assign retire_lane_index = record_dst_index;
    assign retire_new_tag = record_new_tag;
    assign retire_old_tag = record_old_tag;

endmodule
