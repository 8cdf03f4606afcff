module ren_sync_bit (
    input  wire clock,
    input  wire d,
    output reg  q
);

    reg first;

    always @(posedge clock) begin
        first <= d;
        q <= first;
    end

endmodule
