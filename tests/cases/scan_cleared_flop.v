// Core stand-in that clears flops in shift
module tcr_core (adc_clk, cmd_clk, cmd_end, cmd_ready, cmd_start, cmd_valid, core_clk, irq, lock, rst_n, scan_en,
    spi_cs_n, spi_miso, spi_mosi, spi_sclk, sync_strobe, test_mode, adc_i, adc_q, cmd_data, cmd_user,
    scan_in, scan_out);
 input adc_clk;
 output cmd_clk;
 output cmd_end;
 input cmd_ready;
 output cmd_start;
 output cmd_valid;
 input core_clk;
 output irq;
 output lock;
 input rst_n;
 input scan_en;
 input spi_cs_n;
 output spi_miso;
 input spi_mosi;
 input spi_sclk;
 output sync_strobe;
 input test_mode;
 input [5:0] adc_i;
 input [5:0] adc_q;
 output [7:0] cmd_data;
 output [2:0] cmd_user;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire [3:0] chain0;
 wire core_clk_n;
 wire chain0_fall;
 wire lockup0;
 wire lockup1;
 wire [3:0] chain1;
 wire [3:0] chain2;
 wire [3:0] chain3;
 wire adc_reset_n;
 wire cs_clear_n;

 assign cmd_clk = 1'b0;
 assign cmd_end = 1'b0;
 assign cmd_start = 1'b0;
 assign cmd_valid = 1'b0;
 assign irq = 1'b0;
 assign lock = 1'b0;
 assign spi_miso = 1'b0;
 assign sync_strobe = 1'b0;
 assign cmd_data = 8'd0;
 assign cmd_user = 3'd0;
 assign scan_out = {chain3[3], chain2[3], chain1[3], chain0[3]};

 // A flop on the falling edge between two lockup latches, as the stitch places one, adds a shift cycle
 sg13g2_sdfrbpq_1 \chain0_0$_DFF_PN0_ (.Q(chain0[0]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_0_0 (.D(chain0[0]), .GATE_N(core_clk), .RESET_B(1'b1), .Q(lockup0));
 sg13g2_inv_1 clock_inverter (.Y(core_clk_n), .A(core_clk));
 sg13g2_sdfrbpq_1 \chain0_fall$_DFF_NN0_ (.Q(chain0_fall), .CLK(core_clk_n), .D(1'b0), .RESET_B(rst_n), .SCD(lockup0), .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_0_1 (.D(chain0_fall), .GATE_N(core_clk_n), .RESET_B(1'b1), .Q(lockup1));
 sg13g2_sdfrbpq_1 \chain0_1$_DFF_PN0_ (.Q(chain0[1]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(lockup1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_2$_DFF_PN0_ (.Q(chain0[2]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain0[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_3$_DFF_PN0_ (.Q(chain0[3]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain0[2]), .SCE(scan_en));

 // The ADC_RESET flop clears the next two, because its reset path is not gated off in test mode
 sg13g2_sdfrbpq_1 \u_regs.adc_reset$_DFFE_PN0P_ (.Q(chain1[0]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_inv_1 adc_reset_inverter (.Y(adc_reset_n), .A(chain1[0]));
 sg13g2_sdfrbpq_1 \chain1_1$_DFF_PN0_ (.Q(chain1[1]), .CLK(core_clk), .D(1'b0), .RESET_B(adc_reset_n), .SCD(chain1[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_2$_DFF_PN0_ (.Q(chain1[2]), .CLK(core_clk), .D(1'b0), .RESET_B(adc_reset_n), .SCD(chain1[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_3$_DFF_PN0_ (.Q(chain1[3]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1[2]), .SCE(scan_en));

 // The second flop is cleared while spi_cs_n is high
 sg13g2_inv_1 cs_inverter (.Y(cs_clear_n), .A(spi_cs_n));
 sg13g2_sdfrbpq_1 \chain2_0$_DFF_PN0_ (.Q(chain2[0]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2_1$_DFF_PN0_ (.Q(chain2[1]), .CLK(core_clk), .D(1'b0), .RESET_B(cs_clear_n), .SCD(chain2[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2_2$_DFF_PN0_ (.Q(chain2[2]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain2[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2_3$_DFF_PN0_ (.Q(chain2[3]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain2[2]), .SCE(scan_en));

 sg13g2_sdfrbpq_1 \chain3_0$_DFF_PN0_ (.Q(chain3[0]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3_1$_DFF_PN0_ (.Q(chain3[1]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain3[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3_2$_DFF_PN0_ (.Q(chain3[2]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain3[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3_3$_DFF_PN0_ (.Q(chain3[3]), .CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain3[2]), .SCE(scan_en));

endmodule
