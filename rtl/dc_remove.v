// DC removal and sample count

module dc_remove (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [5:0]  in_i,
    input  wire [5:0]  in_q,
    output reg         smp_valid,
    output reg  [5:0]  smp_i,
    output reg  [5:0]  smp_q,
    output reg  [11:0] smp_index,
    output reg  [15:0] smp_period
);

    reg [18:0] level_i;
    reg [18:0] level_q;

    // Subtract the estimate
    wire [6:0] diff_i = {in_i[5], in_i} - level_i[18:12];
    wire [6:0] diff_q = {in_q[5], in_q} - level_q[18:12];

    // Saturate to six bits
    wire       over_i = diff_i[6] ^ diff_i[5];
    wire       over_q = diff_q[6] ^ diff_q[5];
    wire [5:0] clip_i = over_i ? {diff_i[6], {5{~diff_i[6]}}} : diff_i[5:0];
    wire [5:0] clip_q = over_q ? {diff_q[6], {5{~diff_q[6]}}} : diff_q[5:0];

    // Update the DC accumulators
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_i <= 19'd0;
            level_q <= 19'd0;
        end else if (in_valid) begin
            level_i <= level_i + {{12{diff_i[6]}}, diff_i};
            level_q <= level_q + {{12{diff_q[6]}}, diff_q};
        end
    end

    // Register the sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_i <= 6'd0;
            smp_q <= 6'd0;
        end else begin
            smp_valid <= in_valid;
            if (in_valid) begin
                smp_i <= clip_i;
                smp_q <= clip_q;
            end
        end
    end

    // Count samples and code periods
    // The reset values roll over to index 0 of period 0 at the first sample.
    wire period_end = (smp_index == 12'd4091);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_index <= 12'd4091;
            smp_period <= 16'hffff;
        end else if (in_valid) begin
            smp_index <= period_end ? 12'd0 : smp_index + 12'd1;
            if (period_end) begin
                smp_period <= smp_period + 16'd1;
            end
        end
    end

endmodule
