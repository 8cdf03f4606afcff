// scripts/slvt_share.py must fail here: three of the five cells are SLVT (60%)
module slvt_share_over (
    input  wire a,
    input  wire b,
    input  wire clock,
    output wire y
);

    wire n1;
    wire n2;
    wire n3;
    wire n4;

    NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
    NOR2xp33_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
    BUFx2_ASAP7_75t_R g4 (.A(n3), .Y(n4));
    DFFHQNx1_ASAP7_75t_R g5 (.CLK(clock), .D(n4), .QN(y));
    TAPCELL_ASAP7_75t_R tap0 ();

endmodule
