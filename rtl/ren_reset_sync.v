module ren_reset_sync (
    input  wire clock,
    input  wire reset_in_n,
    output wire reset_out_n
);

    wire first_qn;

    // first stage clears and second stage sets, so the output needs no inverter
    DFFASRHQNx1_ASAP7_75t_R first (
        .CLK    (clock),
        .D      (1'b1),
        .RESETN (reset_in_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R second (
        .CLK    (clock),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (reset_in_n),
        .QN     (reset_out_n)
    );

endmodule
