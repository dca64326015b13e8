// Input chain

module input_chain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [5:0]  adc_i,
    input  wire [5:0]  adc_q,
    input  wire        adc_hold,
    input  wire        read_slot,
    input  wire [2:0]  acq_shift,
    output wire        smp_valid,
    output wire [5:0]  smp_i,
    output wire [5:0]  smp_q,
    output wire [11:0] smp_index,
    output wire        acq_valid,
    output wire [2:0]  acq_i,
    output wire [2:0]  acq_q,
    output wire [10:0] acq_index,
    output wire [15:0] acq_period
);

    wire        sample_valid;
    wire [5:0]  sample_i;
    wire [5:0]  sample_q;
    wire        fifo_valid;
    wire [11:0] fifo_data;

    adc_capture u_capture (
        .clk          (adc_clk),
        .rst_n        (adc_rst_n),
        .adc_i        (adc_i),
        .adc_q        (adc_q),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q)
    );

    async_fifo u_fifo (
        .write_clk   (adc_clk),
        .write_rst_n (adc_rst_n),
        .write_valid (sample_valid),
        .write_data  ({sample_q, sample_i}),
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (adc_hold),
        .read_slot   (read_slot),
        .read_valid  (fifo_valid),
        .read_data   (fifo_data)
    );

    dc_remove u_dc (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (fifo_valid),
        .in_i       (fifo_data[5:0]),
        .in_q       (fifo_data[11:6]),
        .smp_valid  (smp_valid),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .smp_index  (smp_index),
        .smp_period (acq_period)
    );

    decimate u_decimate (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (adc_hold),
        .shift     (acq_shift),
        .smp_valid (smp_valid),
        .smp_i     (smp_i),
        .smp_q     (smp_q),
        .smp_odd   (smp_index[0]),
        .acq_valid (acq_valid),
        .acq_i     (acq_i),
        .acq_q     (acq_q)
    );

    // Both samples of a pair share the half-chip number and the period
    assign acq_index = smp_index[11:1];

endmodule
