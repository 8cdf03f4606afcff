module ren_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_R gate (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clock)
    );

endmodule
