// Acquisition decimation

module decimate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [2:0]  shift,
    input  wire        smp_valid,
    input  wire [5:0]  smp_i,
    input  wire [5:0]  smp_q,
    input  wire        smp_odd,
    output reg         acq_valid,
    output reg  [2:0]  acq_i,
    output reg  [2:0]  acq_q
);

    reg       pending;
    reg [5:0] even_i;
    reg [5:0] even_q;

    // Add the pair
    wire signed [6:0] pair_i = {even_i[5], even_i} + {smp_i[5], smp_i};
    wire signed [6:0] pair_q = {even_q[5], even_q} + {smp_q[5], smp_q};

    // Scale by the shift
    wire signed [6:0] scaled_i = pair_i >>> shift;
    wire signed [6:0] scaled_q = pair_q >>> shift;

    // Saturate to three bits
    wire       fits_i = (scaled_i[6:2] == {5{scaled_i[6]}});
    wire       fits_q = (scaled_q[6:2] == {5{scaled_q[6]}});
    wire [2:0] clip_i = fits_i ? scaled_i[2:0] : {scaled_i[6], {2{~scaled_i[6]}}};
    wire [2:0] clip_q = fits_q ? scaled_q[2:0] : {scaled_q[6], {2{~scaled_q[6]}}};

    // Hold even samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            even_i <= 6'd0;
            even_q <= 6'd0;
        end else if (clear) begin
            pending <= 1'b0;
        end else if (smp_valid) begin
            pending <= ~smp_odd;
            if (!smp_odd) begin
                even_i <= smp_i;
                even_q <= smp_q;
            end
        end
    end

    // Emit on odd samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_valid <= 1'b0;
            acq_i <= 3'd0;
            acq_q <= 3'd0;
        end else begin
            acq_valid <= smp_valid & smp_odd & pending;
            if (smp_valid && smp_odd && pending) begin
                acq_i <= clip_i;
                acq_q <= clip_q;
            end
        end
    end

endmodule
