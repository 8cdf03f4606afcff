module ren_sync_bit (
    input  wire clock,
    input  wire reset_n,
    input  wire d,
    output reg  q
);

    reg first;

    // the clear is asynchronous, so no gate stands between the crossing and the first stage
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first <= 1'b0;
            q <= 1'b0;
        end else begin
            first <= d;
            q <= first;
        end
    end

endmodule
