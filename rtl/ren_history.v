module ren_history #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,
    input  wire                  parity_inject,

    output reg  [6:0]            history_tail,
    output reg  [6:0]            history_head,
    output reg  [7:0]            history_count,
    output wire [127:0]          flight_mask,
    output wire                  history_can_alloc,

    input  wire                  history_write,
    input  wire [5:0]            history_dst_valid,
    input  wire [5:0]            history_dst_file,
    input  wire [29:0]           history_dst_index,
    input  wire [6*TAG_W-1:0]    history_new_tag,
    input  wire [6*TAG_W-1:0]    history_old_tag,
    input  wire [5:0]            history_new_parity,
    input  wire [5:0]            history_old_parity,
    input  wire [5:0]            history_elim,
    input  wire [5:0]            history_sync,
    input  wire [59:0]           history_delta_before,
    input  wire [59:0]           history_delta_after,
    input  wire [5:0]            history_delta_before_parity,
    input  wire [5:0]            history_delta_after_parity,

    input  wire                  history_retire,

    input  wire                  rdr_valid,
    input  wire [6:0]            rdr_group,

    input  wire                  cut_valid,
    input  wire                  cut_exception,
    input  wire [6:0]            cut_group,
    input  wire [5:0]            cut_clear_mask,

    output wire [5:0]            read_dst_valid,
    output wire [5:0]            read_dst_file,
    output wire [29:0]           read_dst_index,
    output wire [6*TAG_W-1:0]    read_new_tag,
    output wire [6*TAG_W-1:0]    read_old_tag,
    output wire [59:0]           read_delta_before,
    output wire [59:0]           read_delta_after,
    output wire [5:0]            read_parity_error,

    output reg                   walk_valid,
    output wire                  reclaim_next,
    output wire                  reclaim_busy
);

    localparam NEW_LSB    = 7;
    localparam OLD_LSB    = NEW_LSB + TAG_W;
    localparam ELIM_BIT   = OLD_LSB + TAG_W;
    localparam SYNC_BIT   = ELIM_BIT + 1;
    localparam BEFORE_LSB = SYNC_BIT + 1;
    localparam AFTER_LSB  = BEFORE_LSB + 10;
    localparam PARITY_LSB = AFTER_LSB + 10;
    localparam RECORD_W   = PARITY_LSB + 4;

    reg  [127:0] reclaim;
    reg  [127:0] walk_mask;
    reg          tail_marked;
    reg          rewrite_pending;
    reg  [6:0]   rewrite_pending_group;
    reg  [5:0]   rewrite_pending_mask;

    // lowest set bit as a tree, with bit 7 set when any bit is set
    function [7:0] first_set;
        input [127:0] bits;
        reg   [63:0]  any1;
        reg   [63:0]  index1;
        reg   [31:0]  any2;
        reg   [63:0]  index2;
        reg   [15:0]  any3;
        reg   [47:0]  index3;
        reg   [7:0]   any4;
        reg   [31:0]  index4;
        reg   [3:0]   any5;
        reg   [19:0]  index5;
        reg   [11:0]  index6;
        integer b;
        begin
            for (b = 0; b < 64; b = b + 1) begin
                any1[b] = bits[2*b] | bits[2*b+1];
                index1[b] = ~bits[2*b];
            end
            for (b = 0; b < 32; b = b + 1) begin
                any2[b] = any1[2*b] | any1[2*b+1];
                index2[2*b +: 2] = any1[2*b] ? {1'b0, index1[2*b]} : {1'b1, index1[2*b+1]};
            end
            for (b = 0; b < 16; b = b + 1) begin
                any3[b] = any2[2*b] | any2[2*b+1];
                index3[3*b +: 3] = any2[2*b] ? {1'b0, index2[4*b +: 2]} : {1'b1, index2[4*b+2 +: 2]};
            end
            for (b = 0; b < 8; b = b + 1) begin
                any4[b] = any3[2*b] | any3[2*b+1];
                index4[4*b +: 4] = any3[2*b] ? {1'b0, index3[6*b +: 3]} : {1'b1, index3[6*b+3 +: 3]};
            end
            for (b = 0; b < 4; b = b + 1) begin
                any5[b] = any4[2*b] | any4[2*b+1];
                index5[5*b +: 5] = any4[2*b] ? {1'b0, index4[8*b +: 4]} : {1'b1, index4[8*b+4 +: 4]};
            end
            for (b = 0; b < 2; b = b + 1) begin
                index6[6*b +: 6] = any5[2*b] ? {1'b0, index5[10*b +: 5]} : {1'b1, index5[10*b+5 +: 5]};
            end
            first_set[7] = |any5;
            first_set[6:0] = (any5[0] | any5[1]) ? {1'b0, index6[5:0]} : {1'b1, index6[11:6]};
        end
    endfunction

    assign history_can_alloc = ~history_count[7] & ~tail_marked;

    // ring pointers
    // flight_head and flight_count describe the ring after this cycle's retire and cut but without its rename
    wire [6:0] head_next = history_head + {6'd0, history_retire};

    wire [6:0] flight_head = (cut_valid && cut_exception) ? cut_group + 7'd1 : head_next;
    wire [7:0] flight_count = (cut_valid && cut_exception) ? 8'd0
                        : cut_valid ? {1'b0, cut_group - history_head} + 8'd1 - {7'd0, history_retire}
                        : history_count - {7'd0, history_retire};

    always @(posedge clock) begin
        if (!reset_n) begin
            history_head <= 7'd0;
            history_tail <= 7'd0;
            history_count <= 8'd0;
        end else begin
            history_head <= flight_head;
            history_tail <= cut_valid ? cut_group + 7'd1 : history_tail + {6'd0, history_write};
            history_count <= flight_count + {7'd0, history_write};
        end
    end

    // reclaim walk
    wire [6:0]   mark_start = cut_group + 7'd1;
    wire [127:0] from_start = {128{1'b1}} << mark_start;
    wire [127:0] before_tail = ~({128{1'b1}} << history_tail);
    wire [127:0] mark_range = (mark_start > history_tail) ? (from_start | before_tail) : (from_start & before_tail);

    // the walk mask holds the entries after the last one visited. the marks ahead of it and all the marks are
    // encoded side by side, so only the 7-bit index waits for the test whether any mark lies ahead
    wire [127:0] ahead = reclaim & walk_mask;
    wire [7:0]   ahead_first = first_set(ahead);
    wire [7:0]   reclaim_first = first_set(reclaim);
    wire [6:0]   walk_address = ahead_first[7] ? ahead_first[6:0] : reclaim_first[6:0];
    wire         walk_read = reset_n & reclaim_busy & ~rdr_valid & ~cut_valid;
    wire [127:0] walk_clear = {127'd0, walk_read} << walk_address;
    wire [127:0] walk_later = {{127{1'b1}}, 1'b0} << walk_address;
    wire [127:0] reclaim_update = (reclaim & ~walk_clear) | (cut_valid ? mark_range : 128'd0);

    // tail mark for the next cycle
    // renaming stalls on the mark of the tail entry, so the mark is selected a cycle early, for the tail as it
    // stays, moves on or is cut, and the stall starts from a flop
    wire [127:0] reclaim_after = {reclaim[0], reclaim[127:1]};
    wire [6:0]   tail_after = history_tail + 7'd1;
    wire         tail_cleared = walk_read & (walk_address == history_tail);
    wire         after_cleared = walk_read & (walk_address == tail_after);

    always @(posedge clock) begin
        if (!reset_n) begin
            tail_marked <= 1'b0;
        end else if (cut_valid) begin
            tail_marked <= reclaim_after[cut_group] | (mark_start != history_tail);
        end else if (history_write) begin
            tail_marked <= reclaim_after[history_tail] & ~after_cleared;
        end else begin
            tail_marked <= reclaim[history_tail] & ~tail_cleared;
        end
    end

    // groups in flight, one bit per ring entry, for the redirect check at the pins
    // the mask is kept in flops beside the pointers, so the pins only select a bit and no compare with the
    // ring ends follows them
    reg  [127:0] ring;
    wire [127:0] head_bit = {127'd0, 1'b1} << history_head;
    wire [127:0] tail_bit = {127'd0, 1'b1} << history_tail;
    wire [127:0] ring_cut = (cut_valid && cut_exception) ? 128'd0 : ring & ~({128{cut_valid}} & mark_range);

    assign flight_mask = ring_cut & ~({128{history_retire}} & head_bit);

    always @(posedge clock) begin
        if (!reset_n) begin
            ring <= 128'd0;
        end else begin
            ring <= flight_mask | ({128{history_write}} & tail_bit);
        end
    end

    assign reclaim_busy = reclaim_first[7];
    assign reclaim_next = reclaim_update != 128'd0;

    always @(posedge clock) begin
        if (!reset_n) begin
            reclaim <= 128'd0;
            walk_valid <= 1'b0;
        end else begin
            reclaim <= reclaim_update;
            walk_valid <= walk_read;
        end
    end

    always @(posedge clock) begin
        if (cut_valid) begin
            walk_mask <= from_start;
        end else if (walk_read) begin
            walk_mask <= walk_later;
        end
    end

    // cut group rewrite
    // a redirect that reads the cut group in the cycle of its rewrite would get the old word, so the rewrite
    // waits a cycle and the valid bits of that read are masked. renaming is stalled or empty while a rewrite is
    // due, so the rewrite owns the write port then and only the write enable depends on the pins.
    // an exception takes its group out of flight in the cut cycle, so no redirect can then be acted on and the
    // rewrite never waits: a wait could reach cycle 3, where renaming resumes and needs the write port
    wire       rewrite_want = cut_valid | rewrite_pending;
    wire [6:0] rewrite_group = cut_valid ? cut_group : rewrite_pending_group;
    wire [5:0] rewrite_mask = (cut_valid ? cut_clear_mask : 6'd0) | (rewrite_pending ? rewrite_pending_mask : 6'd0);
    wire       rewrite_blocked = rdr_valid & (rdr_group == rewrite_group) & ~(cut_valid & cut_exception);
    wire       rewrite = rewrite_want & ~rewrite_blocked;

    always @(posedge clock) begin
        if (!reset_n) begin
            rewrite_pending <= 1'b0;
        end else begin
            rewrite_pending <= rewrite_want & rewrite_blocked;
        end
    end

    always @(posedge clock) begin
        if (rewrite_want) begin
            rewrite_pending_group <= rewrite_group;
            rewrite_pending_mask <= rewrite_mask;
        end
    end

    // read port shared by redirect and walk
    wire       read_enable = rdr_valid | walk_read;
    wire [6:0] read_address = rdr_valid ? rdr_group : walk_address;
    wire [6:0] write_address = rewrite_want ? rewrite_group : history_tail;

    // history macros, one per slot
    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : slot
            wire [RECORD_W-1:0] record = {
                history_delta_after_parity[i],
                history_delta_before_parity[i],
                history_old_parity[i],
                history_new_parity[i],
                history_delta_after[10*i +: 10],
                history_delta_before[10*i +: 10],
                history_sync[i],
                history_elim[i],
                history_old_tag[TAG_W*i +: TAG_W],
                history_new_tag[TAG_W*i +: TAG_W],
                history_dst_index[5*i +: 5],
                history_dst_file[i],
                history_dst_valid[i]
            };
            wire [62:0] record_bits = {{(63 - RECORD_W){1'b0}}, record};
            // the tags and deltas come last out of S2, so each is stored with its own parity bit, formed beside
            // its select, and bit 63 covers only the early fields. no xor tree then follows a late field
            wire        record_parity = ^{history_sync[i], history_elim[i], history_dst_index[5*i +: 5], history_dst_file[i],
                                          history_dst_valid[i], parity_inject};
            wire [63:0] read_word;
            wire        cleared_parity = ^read_word[62:1] ^ parity_inject;
            wire        write_enable = rewrite_want ? (rewrite & rewrite_mask[i] & read_word[0]) : history_write;

            // a rewrite writes bits 0 and 63 only, so bits 1 to 62 always carry the record and the late tag and
            // delta fields reach the macro without a select
            wire [63:0] write_word = {rewrite_want ? cleared_parity : record_parity, record_bits[62:1],
                                      ~rewrite_want & record_bits[0]};

            ren_sram_128x64 memory (
                .clock         (clock),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_word),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_word),
                .write_mask    (rewrite_want ? {1'b1, 62'd0, 1'b1} : {64{1'b1}})
            );

            assign read_dst_valid[i] = read_word[0] & ~(rewrite_pending & rewrite_pending_mask[i]);
            assign read_dst_file[i] = read_word[1];
            assign read_dst_index[5*i +: 5] = read_word[6:2];
            assign read_new_tag[TAG_W*i +: TAG_W] = read_word[NEW_LSB +: TAG_W];
            assign read_old_tag[TAG_W*i +: TAG_W] = read_word[OLD_LSB +: TAG_W];
            assign read_delta_before[10*i +: 10] = read_word[BEFORE_LSB +: 10];
            assign read_delta_after[10*i +: 10] = read_word[AFTER_LSB +: 10];
            assign read_parity_error[i] = ^read_word;
        end
    endgenerate

endmodule
