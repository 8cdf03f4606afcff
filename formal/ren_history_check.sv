module ren_history_check (
    input wire        clock,
    input wire        reset_n,
    input wire        parity_inject,

    input wire        history_write,
    input wire [5:0]  history_dst_valid,
    input wire [5:0]  history_dst_file,
    input wire [29:0] history_dst_index,
    input wire [47:0] history_new_tag,
    input wire [47:0] history_old_tag,
    input wire [5:0]  history_new_parity,
    input wire [5:0]  history_old_parity,
    input wire [5:0]  history_elim,
    input wire [5:0]  history_sync,
    input wire [59:0] history_delta_before,
    input wire [59:0] history_delta_after,
    input wire [5:0]  history_delta_before_parity,
    input wire [5:0]  history_delta_after_parity,

    input wire        history_retire,

    input wire        rdr_valid,
    input wire [6:0]  rdr_group,

    input wire        cut_valid,
    input wire        cut_exception,
    input wire [6:0]  cut_group,
    input wire [5:0]  cut_clear_mask
);

    wire [6:0]   history_tail;
    wire [6:0]   history_head;
    wire [7:0]   history_count;
    wire [127:0] flight_mask;
    wire         history_can_alloc;

    ren_history #(
        .NUM_PREGS (256)
    ) history (
        .clock                       (clock),
        .reset_n                     (reset_n),
        .parity_inject               (parity_inject),
        .history_tail                (history_tail),
        .history_head                (history_head),
        .history_count               (history_count),
        .flight_mask                 (flight_mask),
        .history_can_alloc           (history_can_alloc),
        .history_write               (history_write),
        .history_dst_valid           (history_dst_valid),
        .history_dst_file            (history_dst_file),
        .history_dst_index           (history_dst_index),
        .history_new_tag             (history_new_tag),
        .history_old_tag             (history_old_tag),
        .history_new_parity          (history_new_parity),
        .history_old_parity          (history_old_parity),
        .history_elim                (history_elim),
        .history_sync                (history_sync),
        .history_delta_before        (history_delta_before),
        .history_delta_after         (history_delta_after),
        .history_delta_before_parity (history_delta_before_parity),
        .history_delta_after_parity  (history_delta_after_parity),
        .history_retire              (history_retire),
        .rdr_valid                   (rdr_valid),
        .rdr_group                   (rdr_group),
        .cut_valid                   (cut_valid),
        .cut_exception               (cut_exception),
        .cut_group                   (cut_group),
        .cut_clear_mask              (cut_clear_mask),
        .read_dst_valid              (),
        .read_dst_file               (),
        .read_dst_index              (),
        .read_new_tag                (),
        .read_old_tag                (),
        .read_delta_before           (),
        .read_delta_after            (),
        .read_parity_error           (),
        .walk_valid                  (),
        .reclaim_next                (),
        .reclaim_busy                ()
    );

    // reference ring, oldest group at expect_head
    reg  [6:0] expect_head;
    reg  [7:0] expect_count;

    wire [6:0] cut_place = cut_group - expect_head;
    wire [6:0] after_head = (cut_valid && cut_exception) ? cut_group + 7'd1 : expect_head + {6'd0, history_retire};
    wire [7:0] after_count = (cut_valid && cut_exception) ? 8'd0
                           : cut_valid ? {1'b0, cut_place} + 8'd1 - {7'd0, history_retire}
                           : expect_count - {7'd0, history_retire};

    // entries from first up to but not including last, going round the ring. the expected bit is stated with these
    // intervals because k-induction did not finish in 15 minutes on the same bit stated as a place counted from
    // the head
    function between;
        input [6:0] entry;
        input [6:0] first;
        input [6:0] last;
        begin
            between = (first <= last) ? (entry >= first) & (entry < last) : (entry >= first) | (entry < last);
        end
    endfunction

    // the mask is bitwise, so one entry chosen freely stands for all of them and needs no other entry in the
    // induction
    (* anyconst *) reg [6:0] watch;

    wire [6:0] expect_tail = expect_head + expect_count[6:0];
    wire       watch_expected = (expect_count[7] | between(watch, expect_head, expect_tail))
                              & ~(history_retire & (watch == expect_head))
                              & ~(cut_valid & (cut_exception | between(watch, cut_group + 7'd1, expect_tail)));

    always @(posedge clock) begin
        if (!reset_n) begin
            expect_head <= 7'd0;
            expect_count <= 8'd0;
        end else begin
            expect_head <= after_head;
            expect_count <= after_count + {7'd0, history_write};
        end
    end

    // what the rest of the block guarantees
    reg started = 1'b0;

    always @(posedge clock) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!reset_n);
        end
        if (history_write) begin
            assume (!cut_valid && history_can_alloc);
        end
        if (history_retire) begin
            assume (history_count != 8'd0);
        end
        if (cut_valid) begin
            assume (expect_count[7] | between(cut_group, expect_head, expect_tail));
        end
    end

    // the mask, the pointers and the ring they describe
    always @(*) begin
        if (started && reset_n) begin
            ring_size: assert (expect_count <= 8'd128);
            head: assert (history_head == expect_head);
            count: assert (history_count == expect_count);
            tail: assert (history_tail == expect_tail);
            in_flight: assert (flight_mask[watch] == watch_expected);
        end
    end

endmodule
