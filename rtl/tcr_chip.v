// Chip top with pad ring
module tcr_chip (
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

    // Core side of the pads
    wire core_clk_core;
    wire rst_n_core;
    wire adc_clk_core;
    wire [5:0] adc_i_core;
    wire [5:0] adc_q_core;
    wire spi_sclk_core;
    wire spi_cs_n_core;
    wire spi_mosi_core;
    wire cmd_ready_core;
    wire [3:0] scan_in_core;
    wire scan_en_core;
    wire test_mode_core;
    wire [7:0] cmd_data_core;
    wire [2:0] cmd_user_core;
    wire cmd_start_core;
    wire cmd_end_core;
    wire cmd_valid_core;
    wire cmd_clk_core;
    wire sync_strobe_core;
    wire spi_miso_core;
    wire irq_core;
    wire lock_core;
    wire [3:0] scan_out_core;

    // Core partition
    tcr_core u_core (
        .core_clk(core_clk_core),
        .rst_n(rst_n_core),
        .adc_clk(adc_clk_core),
        .adc_i(adc_i_core),
        .adc_q(adc_q_core),
        .spi_sclk(spi_sclk_core),
        .spi_cs_n(spi_cs_n_core),
        .spi_mosi(spi_mosi_core),
        .cmd_ready(cmd_ready_core),
        .scan_in(scan_in_core),
        .scan_en(scan_en_core),
        .test_mode(test_mode_core),
        .cmd_data(cmd_data_core),
        .cmd_user(cmd_user_core),
        .cmd_start(cmd_start_core),
        .cmd_end(cmd_end_core),
        .cmd_valid(cmd_valid_core),
        .cmd_clk(cmd_clk_core),
        .sync_strobe(sync_strobe_core),
        .spi_miso(spi_miso_core),
        .irq(irq_core),
        .lock(lock_core),
        .scan_out(scan_out_core)
    );

    // West edge
    pad_in u_pad_adc_i_0 (
        .pad(adc_i[0]),
        .to_core(adc_i_core[0])
    );

    pad_in u_pad_adc_i_1 (
        .pad(adc_i[1]),
        .to_core(adc_i_core[1])
    );

    pad_in u_pad_adc_i_2 (
        .pad(adc_i[2]),
        .to_core(adc_i_core[2])
    );

    pad_in u_pad_adc_i_3 (
        .pad(adc_i[3]),
        .to_core(adc_i_core[3])
    );

    pad_in u_pad_adc_i_4 (
        .pad(adc_i[4]),
        .to_core(adc_i_core[4])
    );

    pad_in u_pad_adc_i_5 (
        .pad(adc_i[5]),
        .to_core(adc_i_core[5])
    );

    pad_in u_pad_adc_clk (
        .pad(adc_clk),
        .to_core(adc_clk_core)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west ();

    pad_in u_pad_adc_q_0 (
        .pad(adc_q[0]),
        .to_core(adc_q_core[0])
    );

    pad_in u_pad_adc_q_1 (
        .pad(adc_q[1]),
        .to_core(adc_q_core[1])
    );

    pad_in u_pad_adc_q_2 (
        .pad(adc_q[2]),
        .to_core(adc_q_core[2])
    );

    pad_in u_pad_adc_q_3 (
        .pad(adc_q[3]),
        .to_core(adc_q_core[3])
    );

    pad_in u_pad_adc_q_4 (
        .pad(adc_q[4]),
        .to_core(adc_q_core[4])
    );

    pad_in u_pad_adc_q_5 (
        .pad(adc_q[5]),
        .to_core(adc_q_core[5])
    );

    // North edge
    pad_in u_pad_spi_cs_n (
        .pad(spi_cs_n),
        .to_core(spi_cs_n_core)
    );

    pad_in u_pad_spi_sclk (
        .pad(spi_sclk),
        .to_core(spi_sclk_core)
    );

    pad_in u_pad_spi_mosi (
        .pad(spi_mosi),
        .to_core(spi_mosi_core)
    );

    pad_out u_pad_spi_miso (
        .from_core(spi_miso_core),
        .pad(spi_miso)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north ();

    pad_in u_pad_core_clk (
        .pad(core_clk),
        .to_core(core_clk_core)
    );

    pad_in u_pad_rst_n (
        .pad(rst_n),
        .to_core(rst_n_core)
    );

    pad_out #(
        .DRIVE_MA(16)
    ) u_pad_irq (
        .from_core(irq_core),
        .pad(irq)
    );

    pad_out #(
        .DRIVE_MA(16)
    ) u_pad_lock (
        .from_core(lock_core),
        .pad(lock)
    );

    // East edge
    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_0 (
        .from_core(cmd_data_core[0]),
        .pad(cmd_data[0])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_1 (
        .from_core(cmd_data_core[1]),
        .pad(cmd_data[1])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_2 (
        .from_core(cmd_data_core[2]),
        .pad(cmd_data[2])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_3 (
        .from_core(cmd_data_core[3]),
        .pad(cmd_data[3])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_4 (
        .from_core(cmd_data_core[4]),
        .pad(cmd_data[4])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_5 (
        .from_core(cmd_data_core[5]),
        .pad(cmd_data[5])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_6 (
        .from_core(cmd_data_core[6]),
        .pad(cmd_data[6])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_data_7 (
        .from_core(cmd_data_core[7]),
        .pad(cmd_data[7])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east ();

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_user_0 (
        .from_core(cmd_user_core[0]),
        .pad(cmd_user[0])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_user_1 (
        .from_core(cmd_user_core[1]),
        .pad(cmd_user[1])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_user_2 (
        .from_core(cmd_user_core[2]),
        .pad(cmd_user[2])
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_start (
        .from_core(cmd_start_core),
        .pad(cmd_start)
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_end (
        .from_core(cmd_end_core),
        .pad(cmd_end)
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_valid (
        .from_core(cmd_valid_core),
        .pad(cmd_valid)
    );

    pad_in u_pad_cmd_ready (
        .pad(cmd_ready),
        .to_core(cmd_ready_core)
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_cmd_clk (
        .from_core(cmd_clk_core),
        .pad(cmd_clk)
    );

    pad_out #(
        .DRIVE_MA(30)
    ) u_pad_sync_strobe (
        .from_core(sync_strobe_core),
        .pad(sync_strobe)
    );

    // South edge
    pad_in u_pad_scan_in_0 (
        .pad(scan_in[0]),
        .to_core(scan_in_core[0])
    );

    pad_in u_pad_scan_in_1 (
        .pad(scan_in[1]),
        .to_core(scan_in_core[1])
    );

    pad_in u_pad_scan_in_2 (
        .pad(scan_in[2]),
        .to_core(scan_in_core[2])
    );

    pad_in u_pad_scan_in_3 (
        .pad(scan_in[3]),
        .to_core(scan_in_core[3])
    );

    pad_in u_pad_scan_en (
        .pad(scan_en),
        .to_core(scan_en_core)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south ();

    pad_in u_pad_test_mode (
        .pad(test_mode),
        .to_core(test_mode_core)
    );

    pad_out #(
        .DRIVE_MA(16)
    ) u_pad_scan_out_0 (
        .from_core(scan_out_core[0]),
        .pad(scan_out[0])
    );

    pad_out #(
        .DRIVE_MA(16)
    ) u_pad_scan_out_1 (
        .from_core(scan_out_core[1]),
        .pad(scan_out[1])
    );

    pad_out #(
        .DRIVE_MA(16)
    ) u_pad_scan_out_2 (
        .from_core(scan_out_core[2]),
        .pad(scan_out[2])
    );

    pad_out #(
        .DRIVE_MA(16)
    ) u_pad_scan_out_3 (
        .from_core(scan_out_core[3]),
        .pad(scan_out[3])
    );

endmodule
