// Loop engine multiplier
module mul16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        enable,
    input  wire [15:0] a,
    input  wire [15:0] b,
    output reg  [31:0] product
);

    wire gated_clock;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .test_en (test_mode),
        .gclk    (gated_clock)
    );

    always @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n)
            product <= 32'd0;
        else
            product <= $signed(a) * $signed(b);
    end

endmodule
