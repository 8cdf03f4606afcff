module ren_out #(
    parameter WIDTH = 674
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             scan_en,

    input  wire             group_valid,
    input  wire [WIDTH-1:0] group_data,
    output wire             skid_full,
    input  wire             drop,

    output wire             ren_valid,
    input  wire             ren_ready,
    output wire [WIDTH-1:0] ren_data
);

    reg              out_valid;
    reg  [WIDTH-1:0] out_data;
    reg              skid_valid;
    reg  [WIDTH-1:0] skid_data;
    wire             out_load;
    wire             skid_load;
    wire             out_clock;
    wire             skid_clock;

    // the pin ready only chooses what the two registers load, and S2 stalls on the full skid
    assign out_load = ~out_valid | ren_ready;
    assign skid_load = ~skid_valid & out_valid & ~ren_ready;

    always @(posedge clock) begin
        if (!reset_n || drop) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= skid_valid | group_valid;
            end
            if (ren_ready) begin
                skid_valid <= 1'b0;
            end else if (skid_load) begin
                skid_valid <= group_valid;
            end
        end
    end

    ren_clock_gate out_gate (
        .clock       (clock),
        .enable      (out_load),
        .scan_en     (scan_en),
        .gated_clock (out_clock)
    );

    always @(posedge out_clock) begin
        out_data <= skid_valid ? skid_data : group_data;
    end

    ren_clock_gate skid_gate (
        .clock       (clock),
        .enable      (skid_load),
        .scan_en     (scan_en),
        .gated_clock (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_data <= group_data;
    end

    assign skid_full = skid_valid;
    // groups loaded in the redirect cycle are hidden in cycle 1 and dropped at its end
    assign ren_valid = out_valid & ~drop & reset_n;
    assign ren_data = out_data;

endmodule
