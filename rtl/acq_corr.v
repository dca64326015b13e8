// Acquisition correlator

module acq_corr #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        line_clk,
    input  wire        shadow_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        run,
    input  wire        pass_first,
    input  wire        segment_b,
    input  wire        code,
    input  wire        restart,
    input  wire [4:0]  sample_i,
    input  wire [4:0]  sample_q,
    input  wire        load,
    input  wire [63:0] shadow_in,
    output reg  [63:0] shadow
);

    reg        segment_a;
    reg [15:0] sum_ia;
    reg [15:0] sum_qa;
    reg [15:0] sum_ib;
    reg [15:0] sum_qb;
    wire       clock_a;
    wire       clock_b;

    // Choose the segment
    // Segment A opens at this correlator's code restart and closes where the read wraps to sample 0.
    wire in_a = restart | (segment_a & ~segment_b);

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_a <= 1'b0;
        end else begin
            segment_a <= in_a;
        end
    end

    // Correlator 0 clears its B sums at the pass start because its B segment may stay empty
    wire clear_b = (INDEX == 0) & pass_first;

    // Gate each segment's sums
    clock_gate u_gate_a (
        .clk     (clk),
        .enable  (run & in_a),
        .test_en (test_mode),
        .gclk    (clock_a)
    );

    clock_gate u_gate_b (
        .clk     (clk),
        .enable  (run & (~in_a | clear_b)),
        .test_en (test_mode),
        .gclk    (clock_b)
    );

    // Start each segment from zero
    wire [15:0] base_i = in_a ? (restart ? 16'd0 : sum_ia) : (pass_first ? 16'd0 : sum_ib);
    wire [15:0] base_q = in_a ? (restart ? 16'd0 : sum_qa) : (pass_first ? 16'd0 : sum_qb);

    // Multiply by the code chip
    wire [15:0] step_i = {{11{sample_i[4] ^ code}}, sample_i ^ {5{code}}};
    wire [15:0] step_q = {{11{sample_q[4] ^ code}}, sample_q ^ {5{code}}};
    wire [15:0] next_i = base_i + step_i + {15'd0, code};
    wire [15:0] next_q = base_q + step_q + {15'd0, code};

    // Accumulate
    always @(posedge clock_a or negedge rst_n) begin
        if (!rst_n) begin
            sum_ia <= 16'd0;
            sum_qa <= 16'd0;
        end else begin
            sum_ia <= next_i;
            sum_qa <= next_q;
        end
    end

    always @(posedge clock_b or negedge rst_n) begin
        if (!rst_n) begin
            sum_ib <= 16'd0;
            sum_qb <= 16'd0;
        end else begin
            sum_ib <= clear_b ? 16'd0 : next_i;
            sum_qb <= clear_b ? 16'd0 : next_q;
        end
    end

    // Shadow registers
    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= 64'd0;
        end else begin
            shadow <= load ? {sum_ia, sum_qa, sum_ib, sum_qb} : shadow_in;
        end
    end

endmodule
