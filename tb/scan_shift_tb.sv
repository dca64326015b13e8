// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 4;
  localparam real PERIOD_NS = 40.0;
  localparam int  WINDOW = 64;

  // Pads, held as the shift mode wants them
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       spi_cs_n = 1'b1;
  logic [3:0] scan_in = 4'b0000;
  wire  [3:0] scan_out;
  wire  [7:0] cmd_data;
  wire  [2:0] cmd_user;
  wire        cmd_start;
  wire        cmd_end;
  wire        cmd_valid;
  wire        cmd_clk;
  wire        sync_strobe;
  wire        spi_miso;
  wire        irq;
  wire        lock;

  tcr_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .adc_clk     (1'b0),
    .adc_i       (6'd0),
    .adc_q       (6'd0),
    .spi_sclk    (1'b0),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .cmd_ready   (1'b0),
    .cmd_data    (cmd_data),
    .cmd_user    (cmd_user),
    .cmd_start   (cmd_start),
    .cmd_end     (cmd_end),
    .cmd_valid   (cmd_valid),
    .cmd_clk     (cmd_clk),
    .sync_strobe (sync_strobe),
    .irq         (irq),
    .lock        (lock),
    .scan_in     (scan_in),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_out    (scan_out)
  );

  // Probe of the CONTROL.ADC_RESET flop, written for each netlist
  scan_probe probe ();

  int   depth;
  int   fill_cycles;
  int   random_cycles;
  int   flush_cycles;
  int   total_cycles;
  int   seed = 1;
  bit   sent [CHAINS][];
  logic seen [CHAINS][];
  int   errors = 0;
  bit   adc_reset_high = 0;

  always begin
    #(PERIOD_NS / 2.0);
    core_clk = ~core_clk;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR [%0t] %s", $time, message);
  endtask

  // Shift delay at which the first random bits come out, or -1
  function automatic int find_delay(input int chain, output int best, output int best_errors);
    int hits;
    int found;
    found = -1;
    best = -1;
    best_errors = WINDOW + 1;
    for (int delay = 1; delay + fill_cycles + WINDOW < total_cycles; delay++) begin
      hits = 0;
      for (int k = 0; k < WINDOW; k++) begin
        if (seen[chain][fill_cycles + delay + k] === logic'(sent[chain][fill_cycles + k]))
          hits++;
      end
      if (WINDOW - hits < best_errors) begin
        best = delay;
        best_errors = WINDOW - hits;
      end
      if (hits == WINDOW && found < 0)
        found = delay;
    end
    return found;
  endfunction

  initial begin
    int delay;
    int best;
    int best_errors;
    int cleared;
    int set;
    int unknown;

    if (!$value$plusargs("depth=%d", depth))
      depth = 0;
    if (depth <= 0) begin
      $display("SCAN FAIL no +depth=N given (longest chain in flops)");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fill_cycles = depth + 16;
    random_cycles = (2 * depth > 8 * WINDOW) ? 2 * depth : 8 * WINDOW;
    flush_cycles = depth + 16;
    total_cycles = fill_cycles + random_cycles + flush_cycles;
    $display("scan shift: %0d chains, up to %0d flops each, %0d shift cycles at %.0f ns", CHAINS, depth,
             total_cycles, PERIOD_NS);

    // Build each chain's stream: ones to fill every flop, random bits, then zeros
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[total_cycles];
      seen[c] = new[total_cycles];
      for (int k = 0; k < total_cycles; k++) begin
        if (k < fill_cycles)
          sent[c][k] = 1'b1;
        else if (k < fill_cycles + random_cycles)
          sent[c][k] = 1'($urandom % 2);
        else
          sent[c][k] = 1'b0;
      end
    end

    // Shift: sample scan_out and change scan_in in the low phase of core_clk
    for (int k = 0; k < total_cycles; k++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        scan_in[c] = sent[c][k];
      end
      if (k == fill_cycles) begin
        if (probe.adc_reset !== 1'b1)
          fail($sformatf("CONTROL.ADC_RESET flop is %b after the fill of ones, not 1", probe.adc_reset));
        else
          adc_reset_high = 1;
        $display("scan shift: every flop loaded with 1, ADC_RESET flop %b, spi_cs_n %b", probe.adc_reset, spi_cs_n);
      end
      if (k % 2000 == 0)
        $display("[%0t] scan shift: cycle %0d of %0d", $time, k, total_cycles);
    end

    // Compare each chain's output with its input, delayed by the measured length
    for (int c = 0; c < CHAINS; c++) begin
      delay = find_delay(c, best, best_errors);
      if (delay < 0) begin
        fail($sformatf("chain %0d: no shift delay passes the random bits intact (best %0d with %0d of %0d wrong)",
                       c, best, best_errors, WINDOW));
        delay = best;
      end
      cleared = 0;
      set = 0;
      unknown = 0;
      for (int k = delay; k < total_cycles; k++) begin
        if ($isunknown(seen[c][k]))
          unknown++;
        else if (sent[c][k - delay] && !seen[c][k])
          cleared++;
        else if (!sent[c][k - delay] && seen[c][k])
          set++;
      end
      if (best_errors > 0)
        $display("chain %0d: length none, mismatches %0d at a delay of %0d (cleared %0d, set %0d, unknown %0d)", c,
                 cleared + set + unknown, delay, cleared, set, unknown);
      else
        $display("chain %0d: length %0d, mismatches %0d (cleared %0d, set %0d, unknown %0d)", c, delay,
                 cleared + set + unknown, cleared, set, unknown);
      if (cleared + set + unknown > 0)
        fail($sformatf("chain %0d: %0d bits came out changed", c, cleared + set + unknown));
    end

    if (!adc_reset_high)
      fail("the ADC_RESET flop never held 1");
    if (errors == 0)
      $display("SCAN MEASURED");
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
