// Receiver core partition
module tcr_core #(
    parameter ACQ_CORRELATORS = 32
) (
    input wire core_clk,
    input wire rst_n,
    input wire adc_clk,
    input wire [5:0] adc_i,
    input wire [5:0] adc_q,
    input wire spi_sclk,
    input wire spi_cs_n,
    input wire spi_mosi,
    input wire cmd_ready,
    input wire [3:0] scan_in,
    input wire scan_en,
    input wire test_mode,
    output wire [7:0] cmd_data,
    output wire [2:0] cmd_user,
    output wire cmd_start,
    output wire cmd_end,
    output wire cmd_valid,
    output wire cmd_clk,
    output wire sync_strobe,
    output wire spi_miso,
    output wire irq,
    output wire lock,
    output wire [3:0] scan_out
);

    // Read slot phase of the command divider
    localparam [1:0] SAMPLE_PHASE = 2'd3;

    // Tie off scan outputs
    // The chains are stitched in layout.
    assign scan_out = 4'd0;

    // Select test clocks
    wire adc_clock;
    wire spi_clock;

    clock_mux u_adc_clock_mux (
        .clk0(adc_clk),
        .clk1(core_clk),
        .select(test_mode),
        .clk_out(adc_clock)
    );

    clock_mux u_spi_clock_mux (
        .clk0(spi_sclk),
        .clk1(core_clk),
        .select(test_mode),
        .clk_out(spi_clock)
    );

    // Synchronize resets
    wire core_rst_n;
    wire adc_rst_n;
    wire adc_reset;
    wire adc_reset_in_n = rst_n & ~(adc_reset & ~test_mode);

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    reset_sync u_adc_reset (
        .clk(adc_clock),
        .rst_in_n(adc_reset_in_n),
        .test_mode(test_mode),
        .rst_out_n(adc_rst_n)
    );

    // Input chain
    wire [1:0] cmd_phase;
    wire read_slot = (cmd_phase == SAMPLE_PHASE);
    wire [2:0] acq_shift;

    // Flag a change of the acquisition shift
    // Snapshots taken with the old shift are dropped, so no dwell mixes two scales.
    reg  [2:0] acq_shift_last;
    wire       shift_changed = acq_shift != acq_shift_last;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acq_shift_last <= 3'd3;
        end else begin
            acq_shift_last <= acq_shift;
        end
    end
    wire smp_valid;
    wire [5:0] smp_i;
    wire [5:0] smp_q;
    wire [11:0] smp_index;
    wire acq_valid;
    wire [2:0] acq_i;
    wire [2:0] acq_q;
    wire [10:0] acq_index;
    wire [15:0] acq_period;

    input_chain u_input (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .adc_clk(adc_clock),
        .adc_rst_n(adc_rst_n),
        .adc_i(adc_i),
        .adc_q(adc_q),
        .adc_hold(adc_reset),
        .read_slot(read_slot),
        .acq_shift(acq_shift),
        .smp_valid(smp_valid),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_index(smp_index),
        .acq_valid(acq_valid),
        .acq_i(acq_i),
        .acq_q(acq_q),
        .acq_index(acq_index),
        .acq_period(acq_period)
    );

    // Acquisition engine
    wire acq_start;
    wire [2:0] acq_start_user;
    wire acq_start_handoff;
    wire [3:0] acq_start_dwells;
    wire [5:0] acq_start_bins;
    wire [15:0] acq_dopp_start;
    wire [15:0] acq_dopp_step;
    wire [15:0] acq_threshold;
    wire [7:0] acq_ratio;
    wire code_wr_valid;
    wire [7:0] code_wr_addr;
    wire [31:0] code_wr_data;
    wire acq_busy;
    wire acq_done;
    wire acq_found;
    wire [5:0] acq_result_bin;
    wire [10:0] acq_result_phase;
    wire [15:0] acq_result_peak;
    wire [15:0] acq_result_next;
    wire [15:0] acq_result_stamp;
    wire handoff_valid;
    wire [2:0] handoff_user;
    wire [31:0] handoff_carrier;
    wire [10:0] handoff_phase;

    acq_engine #(
        .ACQ_CORRELATORS(ACQ_CORRELATORS)
    ) u_acq (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .acq_valid(acq_valid),
        .acq_i(acq_i),
        .acq_q(acq_q),
        .acq_index(acq_index),
        .acq_period(acq_period),
        .snap_discard(adc_reset),
        .snap_flush(shift_changed),
        .start(acq_start),
        .start_user(acq_start_user),
        .start_handoff(acq_start_handoff),
        .start_dwells(acq_start_dwells),
        .start_bins(acq_start_bins),
        .dopp_start(acq_dopp_start),
        .dopp_step(acq_dopp_step),
        .threshold(acq_threshold),
        .ratio(acq_ratio),
        .code_wr_valid(code_wr_valid),
        .code_wr_addr(code_wr_addr),
        .code_wr_data(code_wr_data),
        .busy(acq_busy),
        .done(acq_done),
        .found(acq_found),
        .result_bin(acq_result_bin),
        .result_phase(acq_result_phase),
        .result_peak(acq_result_peak),
        .result_next(acq_result_next),
        .result_stamp(acq_result_stamp),
        .handoff_valid(handoff_valid),
        .handoff_user(handoff_user),
        .handoff_carrier(handoff_carrier),
        .handoff_phase(handoff_phase)
    );

    // Tracking engine
    wire [7:0] chan_enable;
    wire chan_start;
    wire [2:0] chan_start_user;
    wire [31:0] chan_start_carrier;
    wire [10:0] chan_start_phase;
    wire [23:0] sym_len_m1;
    wire [23:0] dump_shift;
    wire [15:0] carrier_kp;
    wire [15:0] carrier_ki;
    wire [15:0] code_kd;
    wire [15:0] lock_level;
    wire [2:0] stat_user;
    wire [31:0] stat_carrier;
    wire [15:0] stat_prompt_i;
    wire [15:0] stat_prompt_q;
    wire [2:0] stat_sym_offset;
    wire [7:0] locked;
    wire sym_valid;
    wire [2:0] sym_user;
    wire sym_bit;

    track_engine u_track (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .smp_valid(smp_valid),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_index(smp_index),
        .cmd_phase(cmd_phase),
        .chan_enable(chan_enable),
        .chan_start(chan_start),
        .chan_start_user(chan_start_user),
        .chan_start_carrier(chan_start_carrier),
        .chan_start_phase(chan_start_phase),
        .sym_len_m1(sym_len_m1),
        .dump_shift(dump_shift),
        .carrier_kp(carrier_kp),
        .carrier_ki(carrier_ki),
        .code_kd(code_kd),
        .lock_level(lock_level),
        .code_wr_valid(code_wr_valid),
        .code_wr_addr(code_wr_addr),
        .code_wr_data(code_wr_data),
        .stat_user(stat_user),
        .stat_carrier(stat_carrier),
        .stat_prompt_i(stat_prompt_i),
        .stat_prompt_q(stat_prompt_q),
        .stat_sym_offset(stat_sym_offset),
        .locked(locked),
        .sym_valid(sym_valid),
        .sym_user(sym_user),
        .sym_bit(sym_bit)
    );

    // Frame engine
    wire inject_enable;
    wire [2:0] inject_user;
    wire inject_write;
    wire [15:0] inject_data;
    wire inject_busy;
    wire evt_start;
    wire evt_cltu_end;
    wire [7:0] evt_overflow;
    wire [7:0] in_cltu;
    wire [6:0] stat_ring_count;

    frame_engine u_frame (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .sym_valid(sym_valid),
        .sym_user(sym_user),
        .sym_bit(sym_bit),
        .inject_enable(inject_enable),
        .inject_user(inject_user),
        .inject_write(inject_write),
        .inject_data(inject_data),
        .cmd_ready(cmd_ready),
        .stat_user(stat_user),
        .cmd_phase(cmd_phase),
        .cmd_clk(cmd_clk),
        .cmd_data(cmd_data),
        .cmd_user(cmd_user),
        .cmd_start(cmd_start),
        .cmd_end(cmd_end),
        .cmd_valid(cmd_valid),
        .sync_strobe(sync_strobe),
        .inject_busy(inject_busy),
        .evt_start(evt_start),
        .evt_cltu_end(evt_cltu_end),
        .evt_overflow(evt_overflow),
        .in_cltu(in_cltu),
        .stat_ring_count(stat_ring_count)
    );

    // Host interface
    wire req_toggle;
    wire req_write;
    wire [6:0] req_addr;
    wire [15:0] req_data;
    wire ack_toggle;
    wire [15:0] read_data;

    spi_slave u_spi (
        .clk(spi_clock),
        .rst_n(rst_n),
        .cs_n(spi_cs_n),
        .mosi(spi_mosi),
        .test_mode(test_mode),
        .miso(spi_miso),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_data(req_data),
        .ack_toggle(ack_toggle),
        .read_data(read_data)
    );

    reg_bank #(
        .ACQ_CORRELATORS(ACQ_CORRELATORS)
    ) u_regs (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_data(req_data),
        .ack_toggle(ack_toggle),
        .read_data(read_data),
        .adc_reset(adc_reset),
        .acq_shift(acq_shift),
        .irq(irq),
        .lock(lock),
        .acq_start(acq_start),
        .acq_start_user(acq_start_user),
        .acq_start_handoff(acq_start_handoff),
        .acq_start_dwells(acq_start_dwells),
        .acq_start_bins(acq_start_bins),
        .acq_dopp_start(acq_dopp_start),
        .acq_dopp_step(acq_dopp_step),
        .acq_threshold(acq_threshold),
        .acq_ratio(acq_ratio),
        .acq_busy(acq_busy),
        .acq_done(acq_done),
        .acq_found(acq_found),
        .acq_result_bin(acq_result_bin),
        .acq_result_phase(acq_result_phase),
        .acq_result_peak(acq_result_peak),
        .acq_result_next(acq_result_next),
        .acq_result_stamp(acq_result_stamp),
        .handoff_valid(handoff_valid),
        .handoff_user(handoff_user),
        .handoff_carrier(handoff_carrier),
        .handoff_phase(handoff_phase),
        .code_wr_valid(code_wr_valid),
        .code_wr_addr(code_wr_addr),
        .code_wr_data(code_wr_data),
        .chan_enable(chan_enable),
        .chan_start(chan_start),
        .chan_start_user(chan_start_user),
        .chan_start_carrier(chan_start_carrier),
        .chan_start_phase(chan_start_phase),
        .sym_len_m1(sym_len_m1),
        .dump_shift(dump_shift),
        .carrier_kp(carrier_kp),
        .carrier_ki(carrier_ki),
        .code_kd(code_kd),
        .lock_level(lock_level),
        .stat_user(stat_user),
        .locked(locked),
        .stat_carrier(stat_carrier),
        .stat_prompt_i(stat_prompt_i),
        .stat_prompt_q(stat_prompt_q),
        .stat_sym_offset(stat_sym_offset),
        .inject_enable(inject_enable),
        .inject_user(inject_user),
        .inject_write(inject_write),
        .inject_data(inject_data),
        .inject_busy(inject_busy),
        .evt_start(evt_start),
        .evt_cltu_end(evt_cltu_end),
        .evt_overflow(evt_overflow),
        .in_cltu(in_cltu),
        .stat_ring_count(stat_ring_count)
    );

endmodule
