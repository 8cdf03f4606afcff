module garda_ren #(
    parameter NUM_PREGS = 256
) (
    input  wire                  core_clk,
    input  wire                  core_rst_n,
    input  wire                  cfg_clk,
    input  wire                  cfg_rst_n,
    input  wire                  scan_en,
    input  wire [7:0]            scan_in,
    output wire [7:0]            scan_out,

    input  wire                  dec_valid,
    output wire                  dec_ready,
    input  wire [5:0]            dec_uop_valid,
    input  wire [17:0]           dec_src_valid,
    input  wire [17:0]           dec_src_file,
    input  wire [89:0]           dec_src_index,
    input  wire [5:0]            dec_dst_valid,
    input  wire [5:0]            dec_dst_file,
    input  wire [29:0]           dec_dst_index,
    input  wire [5:0]            dec_move,
    input  wire [5:0]            dec_branch,
    input  wire [29:0]           dec_stack_offset,
    input  wire [5:0]            dec_stack_base,
    input  wire [143:0]          dec_disp,
    input  wire [143:0]          dec_payload,

    output wire                  ren_valid,
    input  wire                  ren_ready,
    output wire [6:0]            ren_group,
    output wire                  ren_snap_valid,
    output wire [5:0]            ren_snap,
    output wire [5:0]            ren_uop_valid,
    output wire [5:0]            ren_sync,
    output wire [17:0]           ren_src_valid,
    output wire [17:0]           ren_src_file,
    output wire [18*$clog2(NUM_PREGS)-1:0]   ren_src_tag,
    output wire [5:0]            ren_dst_valid,
    output wire [5:0]            ren_dst_file,
    output wire [29:0]           ren_dst_index,
    output wire [6*$clog2(NUM_PREGS)-1:0]    ren_dst_tag,
    output wire [6*$clog2(NUM_PREGS)-1:0]    ren_old_tag,
    output wire [5:0]            ren_elim,
    output wire [5:0]            ren_branch,
    output wire [143:0]          ren_disp,
    output wire [143:0]          ren_payload,

    input  wire                  ret_valid,
    output wire                  ret_ready,
    input  wire [6:0]            ret_group,
    input  wire                  ret_snap_free,
    input  wire [5:0]            ret_dst_valid,
    input  wire [5:0]            ret_dst_file,
    input  wire [29:0]           ret_dst_index,
    input  wire [6*$clog2(NUM_PREGS)-1:0]    ret_new_tag,
    input  wire [6*$clog2(NUM_PREGS)-1:0]    ret_old_tag,

    input  wire                  rdr_valid,
    input  wire                  rdr_kind,
    input  wire [6:0]            rdr_group,
    input  wire [2:0]            rdr_slot,
    input  wire [5:0]            rdr_snap,

    input  wire                  cfg_req,
    input  wire                  cfg_write,
    input  wire [7:0]            cfg_addr,
    input  wire [31:0]           cfg_wdata,
    output wire                  cfg_ack,
    output wire [31:0]           cfg_rdata
);

    localparam TAG_W = $clog2(NUM_PREGS);
    localparam OUT_W = 404 + 30 * TAG_W;

    wire                 core_reset_n;
    wire                 cfg_reset_n;
    wire                 core_port_reset_n;

    wire                 mode_elim_int;
    wire                 mode_elim_vec;
    wire                 mode_stack_en;
    wire                 mode_parity_inject;
    wire [6:0]           map_read_address;
    wire [TAG_W-1:0]     map_read_tag;

    wire                 group_valid;
    wire [5:0]           group_slot_valid;
    wire [5:0]           group_sync;
    wire [17:0]          group_src_valid;
    wire [17:0]          group_src_file;
    wire [89:0]          group_src_index;
    wire [119:0]         group_read_index;
    wire [5:0]           group_dst_valid;
    wire [5:0]           group_dst_file;
    wire [29:0]          group_dst_index;
    wire [5:0]           group_candidate;
    wire [17:0]          group_dst_rank;
    wire [17:0]          group_candidate_rank;
    wire [5:0]           group_dst_count;
    wire [5:0]           group_candidate_count;
    wire [5:0]           group_elim;
    wire [5:0]           group_branch;
    wire [29:0]          group_offset;
    wire [47:0]          group_prefix;
    wire [5:0]           group_stack_base;
    wire [143:0]         group_disp;
    wire [143:0]         group_payload;
    wire [9:0]           group_delta;
    wire [59:0]          slot_delta_before;
    wire [59:0]          slot_delta_after;
    wire [5:0]           slot_delta_before_parity;
    wire [5:0]           slot_delta_after_parity;
    wire [143:0]         slot_disp;
    wire [29:0]          window_offset;
    wire [5:0]           window_explicit;
    wire [24:0]          far_offset;
    wire [4:0]           far_explicit;
    wire [11:0]          next_zero;
    wire [5:0]           next_kept_zero;
    wire [27:0]          head_zero;
    wire [6:0]           next_outside;
    wire [6:0]           next_hold;
    wire [5:0]           window_sync;
    wire [47:0]          window_prefix;
    wire [9:0]           stack_delta;
    wire                 window_load;
    wire [6:0]           window_consume;
    wire                 window_trailing_sync;
    wire [2:0]           group_lanes_int;
    wire [2:0]           group_lanes_vec;
    wire                 group_has_branch;
    wire                 group_advance;
    wire                 group_stall;

    wire [24*TAG_W-1:0]  int_read_tag;
    wire [24*TAG_W-1:0]  vec_read_tag;
    wire [23:0]          int_read_parity;
    wire [23:0]          vec_read_parity;
    wire [6*TAG_W-1:0]   lane_tag;
    wire [5:0]           source_bypass_valid;
    wire [6*TAG_W-1:0]   source_bypass_tag;
    wire [32*TAG_W-1:0]  int_map_state;
    wire [32*TAG_W-1:0]  vec_map_state;
    wire [TAG_W-1:0]     int_readback_tag;
    wire [TAG_W-1:0]     vec_readback_tag;
    wire [6*TAG_W-1:0]   int_ready_tag;
    wire [6*TAG_W-1:0]   vec_ready_tag;
    wire [2:0]           int_ready_count;
    wire [2:0]           vec_ready_count;
    wire [5:0]           int_free_valid;
    wire [5:0]           vec_free_valid;
    wire [5:0]           int_check_valid;
    wire [5:0]           vec_check_valid;
    wire [6*TAG_W-1:0]   int_free_tag;
    wire [6*TAG_W-1:0]   vec_free_tag;
    wire [5:0]           int_error_free;
    wire [5:0]           vec_error_free;
    wire [3:0]           int_elim_room;
    wire [3:0]           vec_elim_room;

    wire [18*TAG_W-1:0]  src_tag;
    wire [6*TAG_W-1:0]   new_tag;
    wire [6*TAG_W-1:0]   old_tag;
    wire [5:0]           new_parity;
    wire [5:0]           old_parity;
    wire [OUT_W-1:0]     group_out;
    wire [OUT_W-1:0]     ren_out_data;
    wire                 skid_full;
    wire                 redirect_take;

    wire [5:0]           snapshot_tail;
    wire                 snapshot_can_alloc;
    wire [32*TAG_W-1:0]  read_map_int;
    wire [32*TAG_W-1:0]  read_map_vec;
    wire [9:0]           snapshot_parity_error;
    wire                 snapshot_free;
    wire                 snapshot_restore;
    wire [5:0]           snapshot_restore_index;
    wire                 snapshot_clear;

    wire [6:0]           history_tail;
    wire [6:0]           history_head;
    wire [7:0]           history_count;
    wire [127:0]         flight_mask;
    wire                 history_can_alloc;
    wire                 history_retire;
    wire [5:0]           read_dst_valid;
    wire [5:0]           read_dst_file;
    wire [29:0]          read_dst_index;
    wire [6*TAG_W-1:0]   read_new_tag;
    wire [6*TAG_W-1:0]   read_old_tag;
    wire [59:0]          read_delta_before;
    wire [59:0]          read_delta_after;
    wire [5:0]           read_parity_error;
    wire                 walk_valid;
    wire                 reclaim_next;
    wire                 reclaim_busy;

    wire                 cut_valid;
    wire                 cut_exception;
    wire [6:0]           cut_group;
    wire [5:0]           cut_clear_mask;
    wire                 recover_flush;
    wire                 restore_valid;
    wire [7:0]           restore_committed_copy;
    wire [5:0]           restore_lane_valid;
    wire [5:0]           restore_lane_file;
    wire [29:0]          restore_lane_index;
    wire [6*TAG_W-1:0]   restore_lane_tag;
    wire [9:0]           restore_delta;
    wire                 recover_busy;
    wire [5:0]           release_valid;
    wire [5:0]           release_file;
    wire [6*TAG_W-1:0]   release_tag;
    wire [5:0]           commit_valid;
    wire [5:0]           commit_file;
    wire [29:0]          commit_index;
    wire [6*TAG_W-1:0]   commit_tag;
    wire                 retire_hold;
    wire                 recover_error_group;
    wire [15:0]          error_parity;

    wire [5:0]           retire_lane_valid;
    wire                 retire_active;
    wire [5:0]           retire_lane_file;
    wire [29:0]          retire_lane_index;
    wire [6*TAG_W-1:0]   retire_new_tag;
    wire [6*TAG_W-1:0]   retire_old_tag;
    wire                 retire_error_group;

    // resets
    ren_reset_sync core_reset (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .reset_out_n (core_reset_n)
    );

    ren_reset_sync cfg_reset (
        .clock       (cfg_clk),
        .reset_in_n  (cfg_rst_n),
        .reset_out_n (cfg_reset_n)
    );

    // the register-port reset released on core_clk, for the core side of the port
    ren_reset_sync port_reset (
        .clock       (core_clk),
        .reset_in_n  (cfg_rst_n),
        .reset_out_n (core_port_reset_n)
    );

    // stitched by the flow
    assign scan_out = 8'h00;

    // S0 queue and S1 align
    ren_align align (
        .clock                 (core_clk),
        .reset_n               (core_reset_n),
        .scan_en               (scan_en),
        .dec_valid             (dec_valid),
        .dec_ready             (dec_ready),
        .dec_uop_valid         (dec_uop_valid),
        .dec_src_valid         (dec_src_valid),
        .dec_src_file          (dec_src_file),
        .dec_src_index         (dec_src_index),
        .dec_dst_valid         (dec_dst_valid),
        .dec_dst_file          (dec_dst_file),
        .dec_dst_index         (dec_dst_index),
        .dec_move              (dec_move),
        .dec_branch            (dec_branch),
        .dec_stack_offset      (dec_stack_offset),
        .dec_stack_base        (dec_stack_base),
        .dec_disp              (dec_disp),
        .dec_payload           (dec_payload),
        .mode_elim_int         (mode_elim_int),
        .mode_elim_vec         (mode_elim_vec),
        .recover_flush         (recover_flush),
        .window_offset         (window_offset),
        .window_explicit       (window_explicit),
        .far_offset            (far_offset),
        .far_explicit          (far_explicit),
        .sync                  (window_sync),
        .prefix                (window_prefix),
        .delta                 (stack_delta),
        .next_zero             (next_zero),
        .next_kept_zero        (next_kept_zero),
        .head_zero             (head_zero),
        .next_outside          (next_outside),
        .next_hold             (next_hold),
        .load                  (window_load),
        .consume               (window_consume),
        .trailing_sync         (window_trailing_sync),
        .group_advance         (group_advance),
        .group_valid           (group_valid),
        .group_slot_valid      (group_slot_valid),
        .group_sync            (group_sync),
        .group_src_valid       (group_src_valid),
        .group_src_file        (group_src_file),
        .group_src_index       (group_src_index),
        .group_dst_valid       (group_dst_valid),
        .group_dst_file        (group_dst_file),
        .group_dst_index       (group_dst_index),
        .group_candidate       (group_candidate),
        .group_dst_rank        (group_dst_rank),
        .group_candidate_rank  (group_candidate_rank),
        .group_dst_count       (group_dst_count),
        .group_candidate_count (group_candidate_count),
        .group_branch          (group_branch),
        .group_offset          (group_offset),
        .group_prefix          (group_prefix),
        .group_stack_base      (group_stack_base),
        .group_disp            (group_disp),
        .group_payload         (group_payload),
        .group_delta           (group_delta),
        .group_has_branch      (group_has_branch)
    );

    // stack engine, the delta loop in S1 and the slot deltas and folded displacements in S2
    ren_stack stack (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .mode_stack_en     (mode_stack_en),
        .window_offset     (window_offset),
        .window_explicit   (window_explicit),
        .far_offset        (far_offset),
        .far_explicit      (far_explicit),
        .sync              (window_sync),
        .prefix            (window_prefix),
        .delta             (stack_delta),
        .next_zero         (next_zero),
        .next_kept_zero    (next_kept_zero),
        .head_zero         (head_zero),
        .next_outside      (next_outside),
        .next_hold         (next_hold),
        .advance           (window_load),
        .consume           (window_consume),
        .trailing_sync     (window_trailing_sync),
        .restore_valid     (restore_valid),
        .restore_delta     (restore_delta),
        .group_delta       (group_delta),
        .slot_valid        (group_slot_valid),
        .slot_sync         (group_sync),
        .slot_offset       (group_offset),
        .slot_prefix       (group_prefix),
        .slot_stack_base   (group_stack_base),
        .slot_disp         (group_disp),
        .slot_delta_before (slot_delta_before),
        .slot_delta_after  (slot_delta_after),
        .slot_delta_before_parity (slot_delta_before_parity),
        .slot_delta_after_parity  (slot_delta_after_parity),
        .slot_folded_disp  (slot_disp)
    );

    // S2 maps
    ren_map #(
        .NUM_PREGS (NUM_PREGS)
    ) int_map (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .read_index         (group_read_index),
        .read_tag           (int_read_tag),
        .read_parity        (int_read_parity),
        .map_state          (int_map_state),
        .write_enable       (group_advance),
        .write_valid        (group_dst_valid & ~group_dst_file),
        .write_index        (group_dst_index),
        .write_elim         (group_elim),
        .write_bypass_valid (source_bypass_valid),
        .write_bypass_tag   (source_bypass_tag),
        .write_lane_tag     (lane_tag),
        .restore_valid      (restore_valid),
        .restore_committed  (restore_committed_copy[3:0]),
        .restore_base       (read_map_int),
        .restore_lane_valid (restore_lane_valid & ~restore_lane_file),
        .restore_lane_index (restore_lane_index),
        .restore_lane_tag   (restore_lane_tag),
        .commit_valid       (commit_valid & ~commit_file),
        .commit_index       (commit_index),
        .commit_tag         (commit_tag),
        .readback_committed (map_read_address[6]),
        .readback_index     (map_read_address[4:0]),
        .readback_tag       (int_readback_tag)
    );

    ren_map #(
        .NUM_PREGS (NUM_PREGS)
    ) vec_map (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .read_index         (group_read_index),
        .read_tag           (vec_read_tag),
        .read_parity        (vec_read_parity),
        .map_state          (vec_map_state),
        .write_enable       (group_advance),
        .write_valid        (group_dst_valid & group_dst_file),
        .write_index        (group_dst_index),
        .write_elim         (group_elim),
        .write_bypass_valid (source_bypass_valid),
        .write_bypass_tag   (source_bypass_tag),
        .write_lane_tag     (lane_tag),
        .restore_valid      (restore_valid),
        .restore_committed  (restore_committed_copy[7:4]),
        .restore_base       (read_map_vec),
        .restore_lane_valid (restore_lane_valid & restore_lane_file),
        .restore_lane_index (restore_lane_index),
        .restore_lane_tag   (restore_lane_tag),
        .commit_valid       (commit_valid & commit_file),
        .commit_index       (commit_index),
        .commit_tag         (commit_tag),
        .readback_committed (map_read_address[6]),
        .readback_index     (map_read_address[4:0]),
        .readback_tag       (vec_readback_tag)
    );

    assign map_read_tag = map_read_address[5] ? vec_readback_tag : int_readback_tag;

    // free lists and shared-tag tables
    ren_freelist #(
        .NUM_PREGS (NUM_PREGS)
    ) int_freelist (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .ready_tag   (int_ready_tag),
        .ready_count (int_ready_count),
        .take_count  (group_lanes_int),
        .take        (group_advance),
        .free_valid  (int_free_valid),
        .check_valid (int_check_valid),
        .free_tag    (int_free_tag),
        .error_free  (int_error_free)
    );

    ren_freelist #(
        .NUM_PREGS (NUM_PREGS)
    ) vec_freelist (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .ready_tag   (vec_ready_tag),
        .ready_count (vec_ready_count),
        .take_count  (group_lanes_vec),
        .take        (group_advance),
        .free_valid  (vec_free_valid),
        .check_valid (vec_check_valid),
        .free_tag    (vec_free_tag),
        .error_free  (vec_error_free)
    );

    ren_elim #(
        .NUM_PREGS (NUM_PREGS)
    ) int_elim (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .add_request   (group_elim & ~group_dst_file),
        .add_enable    (group_advance),
        .add_tag       (new_tag),
        .release_valid (release_valid & ~release_file),
        .release_tag   (release_tag),
        .free_valid    (int_free_valid),
        .check_valid   (int_check_valid),
        .free_tag      (int_free_tag),
        .room          (int_elim_room)
    );

    ren_elim #(
        .NUM_PREGS (NUM_PREGS)
    ) vec_elim (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .add_request   (group_elim & group_dst_file),
        .add_enable    (group_advance),
        .add_tag       (new_tag),
        .release_valid (release_valid & release_file),
        .release_tag   (release_tag),
        .free_valid    (vec_free_valid),
        .check_valid   (vec_check_valid),
        .free_tag      (vec_free_tag),
        .room          (vec_elim_room)
    );

    // S2 tags from the map read or an earlier slot's new tag, eliminated moves take source 0
    ren_depend #(
        .NUM_PREGS (NUM_PREGS)
    ) depend (
        .slot_valid      (group_slot_valid),
        .src_file        (group_src_file),
        .src_index       (group_src_index),
        .dst_valid       (group_dst_valid),
        .dst_file        (group_dst_file),
        .dst_index       (group_dst_index),
        .candidate       (group_candidate),
        .dst_rank        (group_dst_rank),
        .candidate_rank  (group_candidate_rank),
        .dst_count       (group_dst_count),
        .candidate_count (group_candidate_count),
        .room_int        (int_elim_room),
        .room_vec        (vec_elim_room),
        .elim            (group_elim),
        .read_index      (group_read_index),
        .int_read_tag    (int_read_tag),
        .vec_read_tag    (vec_read_tag),
        .int_read_parity (int_read_parity),
        .vec_read_parity (vec_read_parity),
        .int_ready_tag   (int_ready_tag),
        .vec_ready_tag   (vec_ready_tag),
        .src_tag         (src_tag),
        .old_tag         (old_tag),
        .new_tag         (new_tag),
        .old_parity      (old_parity),
        .new_parity      (new_parity),
        .lane_tag        (lane_tag),
        .source_bypass_valid (source_bypass_valid),
        .source_bypass_tag   (source_bypass_tag),
        .lanes_int       (group_lanes_int),
        .lanes_vec       (group_lanes_vec)
    );

    // S2 stall
    assign group_stall = skid_full
                       | (group_lanes_int > int_ready_count)
                       | (group_lanes_vec > vec_ready_count)
                       | (group_has_branch & ~snapshot_can_alloc)
                       | ~history_can_alloc
                       | recover_flush;
    assign group_advance = group_valid & ~group_stall;

    // output register and skid
    // flags are cleared when no group is issued, so the idle output register holds no unknown flags
    assign group_out = {group_payload, slot_disp, group_branch & {6{group_advance}}, group_elim & {6{group_advance}},
                        old_tag, new_tag, group_dst_index, group_dst_file, group_dst_valid & {6{group_advance}},
                        src_tag, group_src_file, group_src_valid & {18{group_advance}}, group_sync & {6{group_advance}},
                        group_slot_valid & {6{group_advance}}, snapshot_tail, group_has_branch & group_advance,
                        history_tail};

    ren_out #(
        .WIDTH (OUT_W)
    ) out (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .group_valid (group_advance),
        .group_data  (group_out),
        .skid_full   (skid_full),
        .drop        (recover_flush),
        .ren_valid   (ren_valid),
        .ren_ready   (ren_ready),
        .ren_data    (ren_out_data)
    );

    assign {ren_payload, ren_disp, ren_branch, ren_elim, ren_old_tag, ren_dst_tag,
            ren_dst_index, ren_dst_file, ren_dst_valid, ren_src_tag, ren_src_file,
            ren_src_valid, ren_sync, ren_uop_valid, ren_snap, ren_snap_valid,
            ren_group} = ren_out_data;

    // snapshots
    ren_ckpt #(
        .NUM_PREGS (NUM_PREGS)
    ) ckpt (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .parity_inject          (mode_parity_inject),
        .snapshot_tail          (snapshot_tail),
        .snapshot_can_alloc     (snapshot_can_alloc),
        .snapshot_write         (group_advance & group_has_branch),
        .snapshot_map_int       (int_map_state),
        .snapshot_map_vec       (vec_map_state),
        .snapshot_free          (snapshot_free),
        .rdr_valid              (rdr_valid),
        .rdr_snap               (rdr_snap),
        .snapshot_restore       (snapshot_restore),
        .snapshot_restore_index (snapshot_restore_index),
        .snapshot_clear         (snapshot_clear),
        .read_map_int           (read_map_int),
        .read_map_vec           (read_map_vec),
        .read_parity_error      (snapshot_parity_error)
    );

    // history
    ren_history #(
        .NUM_PREGS (NUM_PREGS)
    ) history (
        .clock                (core_clk),
        .reset_n              (core_reset_n),
        .parity_inject        (mode_parity_inject),
        .history_tail         (history_tail),
        .history_head         (history_head),
        .history_count        (history_count),
        .flight_mask          (flight_mask),
        .history_can_alloc    (history_can_alloc),
        .history_write        (group_advance),
        .history_dst_valid    (group_dst_valid),
        .history_dst_file     (group_dst_file),
        .history_dst_index    (group_dst_index),
        .history_new_tag      (new_tag),
        .history_old_tag      (old_tag),
        .history_new_parity   (new_parity),
        .history_old_parity   (old_parity),
        .history_elim         (group_elim),
        .history_sync         (group_sync),
        .history_delta_before (slot_delta_before),
        .history_delta_after  (slot_delta_after),
        .history_delta_before_parity (slot_delta_before_parity),
        .history_delta_after_parity  (slot_delta_after_parity),
        .history_retire       (history_retire),
        .rdr_valid            (rdr_valid),
        .rdr_group            (rdr_group),
        .cut_valid            (cut_valid),
        .cut_exception        (cut_exception),
        .cut_group            (cut_group),
        .cut_clear_mask       (cut_clear_mask),
        .read_dst_valid       (read_dst_valid),
        .read_dst_file        (read_dst_file),
        .read_dst_index       (read_dst_index),
        .read_new_tag         (read_new_tag),
        .read_old_tag         (read_old_tag),
        .read_delta_before    (read_delta_before),
        .read_delta_after     (read_delta_after),
        .read_parity_error    (read_parity_error),
        .walk_valid           (walk_valid),
        .reclaim_next         (reclaim_next),
        .reclaim_busy         (reclaim_busy)
    );

    // redirect and release arbitration
    ren_recover #(
        .NUM_PREGS (NUM_PREGS)
    ) recover (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .scan_en                (scan_en),
        .rdr_valid              (rdr_valid),
        .rdr_kind               (rdr_kind),
        .rdr_group              (rdr_group),
        .rdr_slot               (rdr_slot),
        .rdr_snap               (rdr_snap),
        .flight_mask            (flight_mask),
        .read_dst_valid         (read_dst_valid),
        .read_dst_file          (read_dst_file),
        .read_dst_index         (read_dst_index),
        .read_new_tag           (read_new_tag),
        .read_old_tag           (read_old_tag),
        .read_delta_before      (read_delta_before),
        .read_delta_after       (read_delta_after),
        .read_parity_error      (read_parity_error),
        .snapshot_parity_error  (snapshot_parity_error),
        .walk_valid             (walk_valid),
        .reclaim_next           (reclaim_next),
        .reclaim_busy           (reclaim_busy),
        .cut_valid              (cut_valid),
        .cut_exception          (cut_exception),
        .cut_group              (cut_group),
        .cut_clear_mask         (cut_clear_mask),
        .snapshot_restore       (snapshot_restore),
        .snapshot_restore_index (snapshot_restore_index),
        .snapshot_clear         (snapshot_clear),
        .redirect_take          (redirect_take),
        .recover_flush          (recover_flush),
        .restore_valid          (restore_valid),
        .restore_committed_copy (restore_committed_copy),
        .restore_lane_valid     (restore_lane_valid),
        .restore_lane_file      (restore_lane_file),
        .restore_lane_index     (restore_lane_index),
        .restore_lane_tag       (restore_lane_tag),
        .restore_delta          (restore_delta),
        .recover_busy           (recover_busy),
        .retire_lane_valid      (retire_lane_valid),
        .retire_active          (retire_active),
        .retire_lane_file       (retire_lane_file),
        .retire_lane_index      (retire_lane_index),
        .retire_new_tag         (retire_new_tag),
        .retire_old_tag         (retire_old_tag),
        .release_valid          (release_valid),
        .release_file           (release_file),
        .release_tag            (release_tag),
        .commit_valid           (commit_valid),
        .commit_file            (commit_file),
        .commit_index           (commit_index),
        .commit_tag             (commit_tag),
        .retire_hold            (retire_hold),
        .error_group            (recover_error_group),
        .error_parity           (error_parity)
    );

    // retire link
    ren_retire #(
        .NUM_PREGS (NUM_PREGS)
    ) retire (
        .clock                (core_clk),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .ret_valid            (ret_valid),
        .ret_ready            (ret_ready),
        .ret_group            (ret_group),
        .ret_snap_free        (ret_snap_free),
        .ret_dst_valid        (ret_dst_valid),
        .ret_dst_file         (ret_dst_file),
        .ret_dst_index        (ret_dst_index),
        .ret_new_tag          (ret_new_tag),
        .ret_old_tag          (ret_old_tag),
        .retire_hold          (retire_hold),
        .history_head         (history_head),
        .history_count        (history_count),
        .history_retire       (history_retire),
        .snapshot_free        (snapshot_free),
        .retire_lane_valid    (retire_lane_valid),
        .retire_active        (retire_active),
        .retire_lane_file     (retire_lane_file),
        .retire_lane_index    (retire_lane_index),
        .retire_new_tag       (retire_new_tag),
        .retire_old_tag       (retire_old_tag),
        .error_group          (retire_error_group)
    );

    // register port
    ren_cfg #(
        .NUM_PREGS (NUM_PREGS)
    ) cfg (
        .cfg_clk            (cfg_clk),
        .cfg_reset_n        (cfg_reset_n),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .core_port_reset_n  (core_port_reset_n),
        .scan_en            (scan_en),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .mode_elim_int      (mode_elim_int),
        .mode_elim_vec      (mode_elim_vec),
        .mode_stack_en      (mode_stack_en),
        .mode_parity_inject (mode_parity_inject),
        .map_read_address   (map_read_address),
        .map_read_tag       (map_read_tag),
        .recover_busy       (recover_busy),
        .error_parity       (error_parity),
        .error_group        ({recover_error_group, retire_error_group}),
        .error_free         ({vec_error_free, int_error_free})
    );

endmodule
