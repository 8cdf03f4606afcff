module ren_flop_copy (
    input  wire clock,
    input  wire d,
    output wire q
);

    // a library flop, so that synthesis keeps each copy of a register for its own group of loads instead of
    // merging equal registers into one that drives them all; the flop has only QN, so D is inverted
    DFFHQNx1_ASAP7_75t_R flop (
        .CLK (clock),
        .D   (~d),
        .QN  (q)
    );

endmodule
