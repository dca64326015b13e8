// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 4;
  localparam real PERIOD_NS = 40.0;
  localparam int  WINDOW = 64;

  // The middle of each stream is a maximal-length sequence of degree 14, which every chain enters at its own
  // offset. Any 14 bits in a row occur once in its period, so the bits that a flop holds in a few cycles in a row
  // tell its chain and its place in the chain.
  localparam int  DEGREE = 14;
  localparam int  PATTERN_LENGTH = (1 << DEGREE) - 1;
  localparam int  OFFSET = 4096;
  localparam int  READS = 32;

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

  // Probe of every scan flop and of the CONTROL.ADC_RESET flop, written for each netlist
  scan_probe probe ();

  int    depth;
  int    flops;
  string order_file;
  int    fill_cycles;
  int    random_cycles;
  int    flush_cycles;
  int    total_cycles;
  int    read_start;
  bit    pattern [PATTERN_LENGTH];
  int    window_at [1 << DEGREE];
  bit    sent [CHAINS][];
  logic  seen [CHAINS][];
  logic [READS-1:0] held [];
  int    errors = 0;
  bit    adc_reset_high = 0;

  always begin
    #(PERIOD_NS / 2.0);
    core_clk = ~core_clk;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR [%0t] %s", $time, message);
  endtask

  // Shift delay at which the first bits of the sequence come out, or -1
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

  // Build the sequence and the index of its windows, and check that no window repeats
  function automatic bit build_pattern();
    logic [DEGREE-1:0] window;
    for (int k = 0; k < PATTERN_LENGTH; k++)
      pattern[k] = (k == 0);
    for (int k = DEGREE; k < PATTERN_LENGTH; k++)
      pattern[k] = pattern[k - 14] ^ pattern[k - 13] ^ pattern[k - 12] ^ pattern[k - 2];
    for (int w = 0; w < (1 << DEGREE); w++)
      window_at[w] = -1;
    for (int k = 0; k < PATTERN_LENGTH; k++) begin
      for (int b = 0; b < DEGREE; b++)
        window[DEGREE - 1 - b] = pattern[(k + b) % PATTERN_LENGTH];
      if (window_at[window] >= 0)
        return 0;
      window_at[window] = k;
    end
    return 1;
  endfunction

  // Place each flop from the bits it held: chain and shift delay, or -1 when they are no part of a stream
  function automatic void place_flop(input int index, output int chain, output int delay);
    logic [DEGREE-1:0] window;
    int start;
    int base;
    chain = -1;
    delay = -1;
    if ($isunknown(held[index]))
      return;
    window = held[index][READS-1 -: DEGREE];
    start = window_at[window];
    if (start < 0)
      return;
    for (int j = 0; j < READS; j++) begin
      if (held[index][READS - 1 - j] !== logic'(pattern[(start + j) % PATTERN_LENGTH]))
        return;
    end
    base = read_start - 1 - fill_cycles;
    if (start / OFFSET >= CHAINS || start % OFFSET > base)
      return;
    chain = start / OFFSET;
    delay = base - start % OFFSET;
  endfunction

  initial begin
    int delay;
    int best;
    int best_errors;
    int cleared;
    int set;
    int unknown;
    int chain;
    int fd;
    int placed [CHAINS];
    int first_delay [CHAINS];
    int last_delay [CHAINS];
    int unread;

    if (!$value$plusargs("depth=%d", depth))
      depth = 0;
    if (!$value$plusargs("flops=%d", flops))
      flops = 0;
    if (!$value$plusargs("order=%s", order_file))
      order_file = "";
    if (depth <= 0 || flops <= 0 || order_file == "") begin
      $display("SCAN FAIL no +depth=N (longest chain in cycles), +flops=N or +order=FILE given");
      $finish;
    end
    if (depth + READS >= OFFSET) begin
      $display("SCAN FAIL chains of %0d cycles are too long for an offset of %0d between the chains' streams",
               depth, OFFSET);
      $finish;
    end
    if (!build_pattern()) begin
      $display("SCAN FAIL the sequence of degree %0d repeats a window", DEGREE);
      $finish;
    end
    fill_cycles = depth + 16;
    random_cycles = 2 * depth;
    if (random_cycles < depth + 2 * READS + WINDOW)
      random_cycles = depth + 2 * READS + WINDOW;
    if (random_cycles < 8 * WINDOW)
      random_cycles = 8 * WINDOW;
    flush_cycles = depth + 16;
    total_cycles = fill_cycles + random_cycles + flush_cycles;
    read_start = fill_cycles + depth + READS;
    held = new[flops];
    $display("scan shift: %0d chains, up to %0d shift cycles each, %0d flops, %0d shift cycles at %.0f ns", CHAINS,
             depth, flops, total_cycles, PERIOD_NS);

    // Build each chain's stream: ones to fill every flop, the sequence, then zeros
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[total_cycles];
      seen[c] = new[total_cycles];
      for (int k = 0; k < total_cycles; k++) begin
        if (k < fill_cycles)
          sent[c][k] = 1'b1;
        else if (k < fill_cycles + random_cycles)
          sent[c][k] = pattern[(k - fill_cycles + OFFSET * c) % PATTERN_LENGTH];
        else
          sent[c][k] = 1'b0;
      end
    end

    // Shift: sample scan_out and change scan_in in the low phase of core_clk
    // The flops are read a quarter period later, after the flops on the falling edge have settled.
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
      if (k >= read_start && k < read_start + READS) begin
        #(PERIOD_NS / 4.0);
        for (int i = 0; i < flops; i++)
          held[i][READS - 1 - (k - read_start)] = probe.state[i];
        if (k == read_start + READS - 1)
          $display("scan shift: every flop read in %0d cycles from cycle %0d", READS, read_start);
      end
      if (k % 2000 == 0)
        $display("[%0t] scan shift: cycle %0d of %0d", $time, k, total_cycles);
    end

    // Compare each chain's output with its input, delayed by the measured length
    for (int c = 0; c < CHAINS; c++) begin
      delay = find_delay(c, best, best_errors);
      if (delay < 0) begin
        fail($sformatf("chain %0d: no shift delay passes the sequence intact (best %0d with %0d of %0d wrong)",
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

    // Place every flop and write its chain and shift delay for the verdict
    fd = $fopen(order_file, "w");
    if (fd == 0) begin
      $display("SCAN FAIL can't write %s", order_file);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      placed[c] = 0;
      first_delay[c] = -1;
      last_delay[c] = -1;
    end
    unread = 0;
    for (int i = 0; i < flops; i++) begin
      place_flop(i, chain, delay);
      if (chain < 0) begin
        $fdisplay(fd, "%0d unread %b", i, held[i]);
        unread++;
        continue;
      end
      $fdisplay(fd, "%0d %0d %0d", i, chain, delay);
      placed[chain]++;
      if (first_delay[chain] < 0 || delay < first_delay[chain])
        first_delay[chain] = delay;
      if (delay > last_delay[chain])
        last_delay[chain] = delay;
    end
    $fclose(fd);
    for (int c = 0; c < CHAINS; c++)
      $display("scan order: chain %0d holds %0d flops, which held the bits of shift cycles %0d to %0d", c, placed[c],
               first_delay[c], last_delay[c]);
    $display("scan order: %0d of %0d flops placed, %0d unread, written to %s", flops - unread, flops, unread,
             order_file);

    if (!adc_reset_high)
      fail("the ADC_RESET flop never held 1");
    if (errors == 0)
      $display("SCAN MEASURED");
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
