// ADC capture registers

module adc_capture (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [5:0] adc_i,
    input  wire [5:0] adc_q,
    output reg        sample_valid,
    output reg  [5:0] sample_i,
    output reg  [5:0] sample_q
);

    // Capture every edge after reset release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_i <= 6'd0;
            sample_q <= 6'd0;
        end else begin
            sample_valid <= 1'b1;
            sample_i <= adc_i;
            sample_q <= adc_q;
        end
    end

endmodule
