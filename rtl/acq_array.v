// Correlator array

module acq_array #(
    parameter CORRELATORS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        line_shift,
    input  wire        run,
    input  wire        pass_first,
    input  wire        segment_b,
    input  wire [4:0]  sample_i,
    input  wire [4:0]  sample_q,
    input  wire        line_code,
    input  wire        line_restart,
    input  wire        load,
    input  wire        unload,
    output wire [15:0] result_ia,
    output wire [15:0] result_qa,
    output wire [15:0] result_ib,
    output wire [15:0] result_qb
);

    wire line_clk;
    wire shadow_clk;

    // Gate the code line and the shadow chain
    clock_gate u_line_gate (
        .clk     (clk),
        .enable  (line_shift),
        .test_en (test_mode),
        .gclk    (line_clk)
    );

    clock_gate u_shadow_gate (
        .clk     (clk),
        .enable  (load | unload),
        .test_en (test_mode),
        .gclk    (shadow_clk)
    );

    // Code delay line
    reg [CORRELATORS-1:0] code_line;
    reg [CORRELATORS-1:0] restart_line;

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_line <= {CORRELATORS{1'b0}};
            restart_line <= {CORRELATORS{1'b0}};
        end else begin
            code_line <= {code_line[CORRELATORS-2:0], line_code};
            restart_line <= {restart_line[CORRELATORS-2:0], line_restart};
        end
    end

    // Correlators
    // The shadow chain ends at correlator 0, so results leave in phase order.
    wire [64*CORRELATORS+63:0] shadow_chain;

    assign shadow_chain[64*CORRELATORS +: 64] = 64'd0;

    genvar index;
    generate
        for (index = 0; index < CORRELATORS; index = index + 1) begin : corr
            acq_corr #(
                .INDEX (index)
            ) u_corr (
                .clk        (clk),
                .line_clk   (line_clk),
                .shadow_clk (shadow_clk),
                .rst_n      (rst_n),
                .test_mode  (test_mode),
                .run        (run),
                .pass_first (pass_first),
                .segment_b  (segment_b),
                .code       (code_line[index]),
                .restart    (restart_line[index]),
                .sample_i   (sample_i),
                .sample_q   (sample_q),
                .load       (load),
                .shadow_in  (shadow_chain[64*(index+1) +: 64]),
                .shadow     (shadow_chain[64*index +: 64])
            );
        end
    endgenerate

    assign {result_ia, result_qa, result_ib, result_qb} = shadow_chain[63:0];

endmodule
