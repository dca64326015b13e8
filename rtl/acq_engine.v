// Acquisition engine

module acq_engine #(
    parameter ACQ_CORRELATORS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        acq_valid,
    input  wire [2:0]  acq_i,
    input  wire [2:0]  acq_q,
    input  wire [10:0] acq_index,
    input  wire [15:0] acq_period,
    input  wire        snap_discard,
    input  wire        snap_flush,
    input  wire        start,
    input  wire [2:0]  start_user,
    input  wire        start_handoff,
    input  wire [3:0]  start_dwells,
    input  wire [5:0]  start_bins,
    input  wire [15:0] dopp_start,
    input  wire [15:0] dopp_step,
    input  wire [15:0] threshold,
    input  wire [7:0]  ratio,
    input  wire        code_wr_valid,
    input  wire [7:0]  code_wr_addr,
    input  wire [31:0] code_wr_data,
    output wire        busy,
    output wire        done,
    output wire        found,
    output wire [5:0]  result_bin,
    output wire [10:0] result_phase,
    output wire [15:0] result_peak,
    output wire [15:0] result_next,
    output wire [15:0] result_stamp,
    output wire        handoff_valid,
    output wire [2:0]  handoff_user,
    output wire [31:0] handoff_carrier,
    output wire [10:0] handoff_phase
);

    // Snapshot buffers
    wire        snap0_enable;
    wire        snap0_write;
    wire [8:0]  snap0_addr;
    wire [31:0] snap0_rdata;
    wire        snap1_enable;
    wire        snap1_write;
    wire [8:0]  snap1_addr;
    wire [31:0] snap1_rdata;
    wire [31:0] snap_wdata;
    wire        snap_ready;
    wire        snap_buffer;
    wire [15:0] snap_stamp;
    wire        snap_free;
    wire        snap_read;
    wire [8:0]  snap_read_addr;

    // Code memory
    wire        code_enable;
    wire        code_write;
    wire [7:0]  code_addr;
    wire [31:0] code_wdata;
    wire [31:0] code_rdata;

    // Sums memories
    wire        sum0_enable;
    wire        sum0_write;
    wire [31:0] sum0_rdata;
    wire        sum1_enable;
    wire        sum1_write;
    wire [31:0] sum1_rdata;
    wire [8:0]  sum_addr;
    wire [31:0] sum_wdata;

    // Array broadcast
    wire        line_shift;
    wire        run;
    wire        pass_first;
    wire        segment_b;
    wire [4:0]  sample_i;
    wire [4:0]  sample_q;
    wire        line_code;
    wire        line_restart;
    wire        load;
    wire        load_first_pass;
    wire        load_last_pass;
    wire        unload;
    wire [15:0] result_ia;
    wire [15:0] result_qa;
    wire [15:0] result_ib;
    wire [15:0] result_qb;

    // Search control
    wire [2:0]  user;
    wire [15:0] frequency;
    wire        fill_start;
    wire        fill_done;
    wire        dwell_start;
    wire        dwell_done;
    wire        first_dwell;
    wire        last_dwell;
    wire        bin_done;
    wire [15:0] peak;
    wire [10:0] peak_phase;
    wire [15:0] next_peak;

    sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_snap0 (
        .clk    (clk),
        .enable (snap0_enable),
        .write  (snap0_write),
        .addr   (snap0_addr),
        .wdata  (snap_wdata),
        .rdata  (snap0_rdata)
    );

    sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_snap1 (
        .clk    (clk),
        .enable (snap1_enable),
        .write  (snap1_write),
        .addr   (snap1_addr),
        .wdata  (snap_wdata),
        .rdata  (snap1_rdata)
    );

    sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_sum0 (
        .clk    (clk),
        .enable (sum0_enable),
        .write  (sum0_write),
        .addr   (sum_addr),
        .wdata  (sum_wdata),
        .rdata  (sum0_rdata)
    );

    sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_sum1 (
        .clk    (clk),
        .enable (sum1_enable),
        .write  (sum1_write),
        .addr   (sum_addr),
        .wdata  (sum_wdata),
        .rdata  (sum1_rdata)
    );

    sram_sp #(
        .WORDS (256),
        .BITS  (32)
    ) u_acq_code (
        .clk    (clk),
        .enable (code_enable),
        .write  (code_write),
        .addr   (code_addr),
        .wdata  (code_wdata),
        .rdata  (code_rdata)
    );

    snapshot_ctrl u_snapshot (
        .clk          (clk),
        .rst_n        (rst_n),
        .acq_valid    (acq_valid),
        .acq_i        (acq_i),
        .acq_q        (acq_q),
        .acq_index    (acq_index),
        .acq_period   (acq_period),
        .snap_discard (snap_discard),
        .flush        (snap_flush),
        .take         (dwell_start),
        .free         (snap_free),
        .read_enable  (snap_read),
        .read_addr    (snap_read_addr),
        .ready        (snap_ready),
        .buffer       (snap_buffer),
        .stamp        (snap_stamp),
        .snap0_enable (snap0_enable),
        .snap0_write  (snap0_write),
        .snap0_addr   (snap0_addr),
        .snap1_enable (snap1_enable),
        .snap1_write  (snap1_write),
        .snap1_addr   (snap1_addr),
        .snap_wdata   (snap_wdata)
    );

    acq_feed #(
        .CORRELATORS (ACQ_CORRELATORS)
    ) u_feed (
        .clk             (clk),
        .rst_n           (rst_n),
        .fill_start      (fill_start),
        .dwell_start     (dwell_start),
        .user            (user),
        .frequency       (frequency),
        .fill_done       (fill_done),
        .snap_free       (snap_free),
        .buffer          (snap_buffer),
        .snap_read       (snap_read),
        .snap_addr       (snap_read_addr),
        .snap0_rdata     (snap0_rdata[29:0]),
        .snap1_rdata     (snap1_rdata[29:0]),
        .code_wr_valid   (code_wr_valid),
        .code_wr_addr    (code_wr_addr),
        .code_wr_data    (code_wr_data),
        .code_enable     (code_enable),
        .code_write      (code_write),
        .code_addr       (code_addr),
        .code_wdata      (code_wdata),
        .code_rdata      (code_rdata),
        .line_shift      (line_shift),
        .run             (run),
        .pass_first      (pass_first),
        .segment_b       (segment_b),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .line_code       (line_code),
        .line_restart    (line_restart),
        .load            (load),
        .load_first_pass (load_first_pass),
        .load_last_pass  (load_last_pass),
        .dwell_done      (dwell_done)
    );

    acq_array #(
        .CORRELATORS (ACQ_CORRELATORS)
    ) u_array (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .line_shift   (line_shift),
        .run          (run),
        .pass_first   (pass_first),
        .segment_b    (segment_b),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .line_code    (line_code),
        .line_restart (line_restart),
        .load         (load),
        .unload       (unload),
        .result_ia    (result_ia),
        .result_qa    (result_qa),
        .result_ib    (result_ib),
        .result_qb    (result_qb)
    );

    acq_accum #(
        .CORRELATORS (ACQ_CORRELATORS)
    ) u_accum (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (load),
        .first_pass  (load_first_pass),
        .last_pass   (load_last_pass),
        .first_dwell (first_dwell),
        .last_dwell  (last_dwell),
        .result_ia   (result_ia),
        .result_qa   (result_qa),
        .result_ib   (result_ib),
        .result_qb   (result_qb),
        .unload      (unload),
        .sum0_enable (sum0_enable),
        .sum0_write  (sum0_write),
        .sum1_enable (sum1_enable),
        .sum1_write  (sum1_write),
        .sum_addr    (sum_addr),
        .sum_wdata   (sum_wdata),
        .sum0_rdata  (sum0_rdata),
        .sum1_rdata  (sum1_rdata),
        .bin_done    (bin_done),
        .peak        (peak),
        .peak_phase  (peak_phase),
        .next_peak   (next_peak)
    );

    acq_ctrl u_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start),
        .start_user      (start_user),
        .start_handoff   (start_handoff),
        .start_dwells    (start_dwells),
        .start_bins      (start_bins),
        .dopp_start      (dopp_start),
        .dopp_step       (dopp_step),
        .threshold       (threshold),
        .ratio           (ratio),
        .busy            (busy),
        .done            (done),
        .found           (found),
        .result_bin      (result_bin),
        .result_phase    (result_phase),
        .result_peak     (result_peak),
        .result_next     (result_next),
        .result_stamp    (result_stamp),
        .handoff_valid   (handoff_valid),
        .handoff_user    (handoff_user),
        .handoff_carrier (handoff_carrier),
        .handoff_phase   (handoff_phase),
        .user            (user),
        .frequency       (frequency),
        .fill_start      (fill_start),
        .fill_done       (fill_done),
        .snap_ready      (snap_ready),
        .snap_stamp      (snap_stamp),
        .dwell_start     (dwell_start),
        .first_dwell     (first_dwell),
        .last_dwell      (last_dwell),
        .dwell_done      (dwell_done),
        .bin_done        (bin_done),
        .peak            (peak),
        .peak_phase      (peak_phase),
        .next_peak       (next_peak)
    );

endmodule
