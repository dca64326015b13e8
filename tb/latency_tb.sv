// Loop update and strobe latencies
`timescale 1ns/1ps

module latency_tb #(
  parameter bit NETLIST = 0
);

  localparam int  USERS = 8;
  localparam int  PERIOD_SAMPLES = 4092;
  localparam int  PERIOD_CYCLES = 38333;
  localparam real SAMPLE_RATE = 12.276e6;
  localparam real CORE_PERIOD = 8.695;
  localparam real ADC_HALF = 40.73;
  localparam real ADC_OFFSET = 13.137;
  localparam int  BUDGET = 1500000;

  // Quiet window around a dump, in core cycles, inside which another dump counts as contention
  localparam int  QUIET = 32;

  localparam logic [6:0] CODE_ADDR = 7'h20;
  localparam logic [6:0] CODE_DATA = 7'h21;
  localparam logic [6:0] CHANNEL_BASE = 7'h40;
  localparam logic [15:0] START_WORD = 16'hEB90;

  // Pads
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       adc_clk = 1'b0;
  wire  [5:0] adc_i;
  wire  [5:0] adc_q;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire  [7:0] cmd_data;
  wire  [2:0] cmd_user;
  wire        cmd_start;
  wire        cmd_end;
  wire        cmd_valid;
  wire        cmd_clk;
  wire        sync_strobe;
  wire        irq;
  wire        lock;
  wire  [3:0] scan_out;

  tcr_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .adc_clk     (adc_clk),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .cmd_ready   (1'b1),
    .cmd_data    (cmd_data),
    .cmd_user    (cmd_user),
    .cmd_start   (cmd_start),
    .cmd_end     (cmd_end),
    .cmd_valid   (cmd_valid),
    .cmd_clk     (cmd_clk),
    .sync_strobe (sync_strobe),
    .irq         (irq),
    .lock        (lock),
    .scan_in     (4'd0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_out    (scan_out)
  );

  tcr_source source (
    .adc_clk (adc_clk),
    .rst_n   (rst_n),
    .adc_i   (adc_i),
    .adc_q   (adc_q)
  );

  // Registers that the measurements read
  wire [7:0] chan_enable;
  wire       chan_start;
  wire [7:0] acc_stage2;
  wire [7:0] acc_dump;
  wire [7:0] tracking;
  wire [7:0] start_found;
  wire [3:0] step;
  wire [2:0] engine_user;
  wire       decision_valid;
  wire [2:0] decision_user;
  wire       strobe_register;
  wire [1:0] cmd_phase;

  genvar n;
  generate
    if (NETLIST) begin : netlist_probe
      localparam int REGISTERS = 55;

      // Read each register through the flop probe, at the index of its flop in the probe's list
      scan_probe probe ();
      int  at [REGISTERS];
      wire [REGISTERS-1:0] bits;

      for (genvar k = 0; k < REGISTERS; k++) begin : read
        assign bits[k] = probe.state[at[k]];
      end
      assign {cmd_phase, strobe_register, decision_user, decision_valid, engine_user, step, start_found, tracking,
              acc_dump, acc_stage2, chan_start, chan_enable} = bits;

      // Find the flops by their RTL names, in the order of the bits above
      initial begin
        string wanted [$];
        int    found [REGISTERS];
        string file;
        string line;
        int    fd;
        int    position;
        bit    lost;

        for (int u = 0; u < USERS; u++)
          wanted.push_back($sformatf("u_regs.chan_enable[%0d]", u));
        wanted.push_back("u_regs.chan_start");
        for (int u = 0; u < USERS; u++)
          wanted.push_back($sformatf("u_track.channel[%0d].u_channel.acc_stage[2]", u));
        for (int u = 0; u < USERS; u++)
          wanted.push_back($sformatf("u_track.channel[%0d].u_channel.acc_dump", u));
        for (int u = 0; u < USERS; u++)
          wanted.push_back($sformatf("u_track.channel[%0d].u_channel.tracking", u));
        for (int u = 0; u < USERS; u++)
          wanted.push_back($sformatf("u_frame.u_search.framer[%0d].start_found", u));
        for (int b = 0; b < 4; b++)
          wanted.push_back($sformatf("u_track.u_loop.step[%0d]", b));
        for (int b = 0; b < 3; b++)
          wanted.push_back($sformatf("u_track.u_loop.user[%0d]", b));
        wanted.push_back("u_track.u_loop.sym_valid");
        for (int b = 0; b < 3; b++)
          wanted.push_back($sformatf("u_track.u_loop.sym_user[%0d]", b));
        wanted.push_back("u_frame.u_strobe.sync_strobe");
        for (int b = 0; b < 2; b++)
          wanted.push_back($sformatf("u_frame.u_port.cmd_phase[%0d]", b));
        if (wanted.size() != REGISTERS) begin
          $display("LATENCY FAIL %0d register names for %0d probes", wanted.size(), REGISTERS);
          $finish;
        end

        // Read the probe's flop list
        if (!$value$plusargs("flop_list=%s", file)) begin
          $display("LATENCY FAIL no +flop_list=FILE given (the flop list of the probe)");
          $finish;
        end
        fd = $fopen(file, "r");
        if (fd == 0) begin
          $display("LATENCY FAIL can't read the flop list %s", file);
          $finish;
        end
        // A flop is named after its register, with the kind of flop after a dollar sign
        for (int k = 0; k < REGISTERS; k++) begin
          wanted[k] = {wanted[k], "$"};
          found[k] = 0;
        end
        position = 0;
        while ($fgets(line, fd)) begin
          for (int k = 0; k < REGISTERS; k++) begin
            if (line.len() > wanted[k].len() && line.substr(0, wanted[k].len() - 1) == wanted[k]) begin
              at[k] = position;
              found[k]++;
            end
          end
          position++;
        end
        $fclose(fd);
        lost = 0;
        for (int k = 0; k < REGISTERS; k++) begin
          if (found[k] != 1) begin
            $display("ERROR latency: %0d flops of the netlist are named %s", found[k], wanted[k]);
            lost = 1;
          end
        end
        if (lost) begin
          $display("LATENCY FAIL registers missing from the netlist");
          $finish;
        end
        $display("latency: %0d registers found among the %0d flops of the netlist", REGISTERS, position);
      end
    end else begin : rtl_probe
      for (n = 0; n < USERS; n = n + 1) begin : user
        assign chan_enable[n] = dut.u_core.u_regs.chan_enable[n];
        assign acc_stage2[n] = dut.u_core.u_track.channel[n].u_channel.acc_stage[2];
        assign acc_dump[n] = dut.u_core.u_track.channel[n].u_channel.acc_dump;
        assign tracking[n] = dut.u_core.u_track.channel[n].u_channel.tracking;
        assign start_found[n] = dut.u_core.u_frame.u_search.framer[n].start_found;
      end
      assign chan_start = dut.u_core.u_regs.chan_start;
      assign step = dut.u_core.u_track.u_loop.step;
      assign engine_user = dut.u_core.u_track.u_loop.user;
      assign decision_valid = dut.u_core.u_track.u_loop.sym_valid;
      assign decision_user = dut.u_core.u_track.u_loop.sym_user;
      assign strobe_register = dut.u_core.u_frame.u_strobe.sync_strobe;
      assign cmd_phase = dut.u_core.u_frame.u_port.cmd_phase;
    end
  endgenerate

  // Events, formed from the registers as the RTL forms them
  wire [7:0] dump_strobe = acc_stage2 & acc_dump & chan_enable;
  wire       finishing = (step == 4'd13) & ~chan_start;
  wire [7:0] word_load = ({7'd0, finishing} << engine_user) & tracking;
  wire       engine_idle = step == 4'd0;
  wire       engine_step3 = step == 4'd3;

  // Clocks
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    #(ADC_OFFSET);
    forever begin
      adc_clk = 1'b1;
      #(ADC_HALF);
      adc_clk = 1'b0;
      #(ADC_HALF);
    end
  end

  // Count core cycles. Cycle c starts at the c-th rising edge, and the probes are read in its low phase.
  longint cycle = 0;
  int     errors = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > BUDGET) begin
      $display("LATENCY FAIL watchdog: %0d core cycles, over the budget of %0d", cycle, BUDGET);
      $finish;
    end
    if (cycle % 200000 == 0)
      $display("[%0t] latency: %0d core cycles", $time, cycle);
  end

  task automatic note(input string message);
    $display("[%0t] latency: %s", $time, message);
  endtask

  task automatic error(input string message);
    errors = errors + 1;
    $display("ERROR [%0t] latency: %s", $time, message);
  endtask

  // Loop update measurements
  longint last_dump [USERS];
  bit     dump_open [USERS];
  bit     dump_contended [USERS];
  int     dump_phase [USERS];
  int     loop_count [USERS];
  int     loop_min [USERS];
  int     loop_max [USERS];
  int     contended_count [USERS];
  longint any_dump = -1000;

  // Strobe measurements
  longint last_engine [USERS];
  longint last_decision [USERS];
  longint last_dump_of_decision [USERS];
  longint engine_at_register [USERS];
  bit     strobe_open [USERS];
  int     strobe_count [USERS];
  int     strobe_register_latency [USERS];
  int     strobe_engine_latency [USERS];
  int     strobe_dump_latency [USERS];
  int     strobe_width;
  longint strobe_rise = -1;
  bit     strobe_last = 1'b0;

  initial begin
    for (int u = 0; u < USERS; u++) begin
      last_dump[u] = -1000;
      dump_open[u] = 0;
      dump_contended[u] = 0;
      loop_count[u] = 0;
      loop_min[u] = 1 << 30;
      loop_max[u] = -1;
      contended_count[u] = 0;
      last_engine[u] = -1;
      last_decision[u] = -1;
      last_dump_of_decision[u] = -1;
      engine_at_register[u] = -1;
      strobe_open[u] = 0;
      strobe_count[u] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (rst_n) begin

      // Open a measurement at each dump, and mark dumps that meet another or a busy engine
      for (int u = 0; u < USERS; u++) begin
        if (dump_strobe[u] === 1'b1) begin
          if (cycle - any_dump < QUIET) begin
            dump_contended[u] = 1;
            for (int v = 0; v < USERS; v++) begin
              if (dump_open[v])
                dump_contended[v] = 1;
            end
          end
          if (dump_open[u])
            error($sformatf("user %0d dumps again before its NCO words were written", u));
          dump_open[u] = 1;
          dump_contended[u] = dump_contended[u] | (engine_idle !== 1'b1);
          dump_phase[u] = cmd_phase;
          last_dump[u] = cycle;
          any_dump = cycle;
        end
      end

      // Close it at the NCO word write
      for (int u = 0; u < USERS; u++) begin
        if (word_load[u] === 1'b1) begin
          if (!dump_open[u]) begin
            error($sformatf("user %0d NCO words written with no dump open", u));
          end else if (dump_contended[u]) begin
            contended_count[u]++;
          end else begin
            loop_count[u]++;
            if (cycle - last_dump[u] < loop_min[u])
              loop_min[u] = int'(cycle - last_dump[u]);
            if (cycle - last_dump[u] > loop_max[u])
              loop_max[u] = int'(cycle - last_dump[u]);
          end
          dump_open[u] = 0;
          dump_contended[u] = 0;
        end
      end

      // Keep each user's last step 3, in which the engine decides, and decision register write
      // The decision register is written at the end of step 3, so the last step 3 of its user is the deciding one.
      if (engine_step3 === 1'b1) begin
        last_engine[engine_user] = cycle;
        last_dump_of_decision[engine_user] = last_dump[engine_user];
      end
      if (decision_valid === 1'b1) begin
        last_decision[decision_user] = cycle;
        engine_at_register[decision_user] = last_engine[decision_user];
      end

      // A start-found register names the user whose decision the next strobe carries
      for (int u = 0; u < USERS; u++) begin
        if (start_found[u] === 1'b1) begin
          if (strobe_last === 1'b1)
            error($sformatf("user %0d start sequence found while sync_strobe is high", u));
          strobe_open[u] = 1;
        end
      end

      // Close the strobe measurements at the rise of the pad register
      if (strobe_register === 1'b1 && strobe_last !== 1'b1) begin
        strobe_rise = cycle;
        for (int u = 0; u < USERS; u++) begin
          if (strobe_open[u]) begin
            strobe_open[u] = 0;
            strobe_count[u]++;
            strobe_register_latency[u] = int'(cycle - last_decision[u]);
            strobe_engine_latency[u] = int'(cycle - engine_at_register[u]);
            strobe_dump_latency[u] = int'(cycle - last_dump_of_decision[u]);
            note($sformatf("user %0d: decision register in cycle %0d, sync_strobe register in cycle %0d (phase %0d)",
                           u, last_decision[u], cycle, cmd_phase));
          end
        end
      end
      if (strobe_register !== 1'b1 && strobe_last === 1'b1)
        strobe_width = int'(cycle - strobe_rise);
      if (sync_strobe !== strobe_register)
        error($sformatf("sync_strobe pad %b differs from its register %b", sync_strobe, strobe_register));
      strobe_last = strobe_register;
    end
  end

  // SPI host, mode 0 at 100 ns
  logic [15:0] spi_buffer [64];

  task automatic spi_frame(input bit read, input logic [6:0] address, input int count);
    logic [7:0] command;
    int total;
    command = {read, address};
    total = 8 + (read ? 8 : 0) + 16 * count;
    #100;
    spi_cs_n = 1'b0;
    spi_mosi = command[7];
    #25;
    for (int b = 0; b < total; b++) begin
      spi_sclk = 1'b1;
      if (read && b >= 16)
        spi_buffer[(b - 16) / 16][15 - (b - 16) % 16] = spi_miso;
      #50;
      spi_sclk = 1'b0;
      #20;
      if (b + 1 < 8)
        spi_mosi = command[6 - b];
      else if (b + 1 < total && !read)
        spi_mosi = spi_buffer[(b + 1 - 8) / 16][15 - (b + 1 - 8) % 16];
      else
        spi_mosi = 1'b0;
      #30;
    end
    #25;
    spi_cs_n = 1'b1;
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [15:0] value);
    spi_buffer[0] = value;
    spi_frame(0, address, 1);
  endtask

  function automatic logic [6:0] channel_reg(input int user, input int offset);
    return CHANNEL_BASE + 7'(8 * user + offset);
  endfunction

  function automatic int modulo(input longint value, input longint base);
    longint result;
    result = value % base;
    if (result < 0)
      result = result + base;
    return int'(result);
  endfunction

  // Load every user's code, one frame each
  logic [31:0] codes [256];

  task automatic load_codes();
    int fd;
    fd = $fopen("tests/cases/codes.hex", "r");
    if (fd == 0) begin
      $display("LATENCY FAIL missing tests/cases/codes.hex");
      $finish;
    end
    $fclose(fd);
    $readmemh("tests/cases/codes.hex", codes);
    for (int w = 0; w < 256; w++)
      source.codes[w] = codes[w];
    for (int u = 0; u < USERS; u++) begin
      write_reg(CODE_ADDR, 16'(u * 32));
      for (int w = 0; w < 32; w++) begin
        spi_buffer[2 * w] = codes[u * 32 + w][31:16];
        spi_buffer[2 * w + 1] = codes[u * 32 + w][15:0];
      end
      spi_frame(0, CODE_DATA, 64);
    end
  endtask

  // Start a channel 70 to 90 samples before its user's chip 0, with the carrier at phase 0 there
  task automatic start_channel(input int user, input int phase);
    int word;
    longint start_sample;
    word = $rtoi(source.doppler_hz[user] * 4294967296.0 / SAMPLE_RATE);
    source.doppler_hz[user] = real'(word) * SAMPLE_RATE / 4294967296.0;
    spi_buffer[0] = word[31:16];
    spi_buffer[1] = word[15:0];
    spi_frame(0, channel_reg(user, 0), 2);
    while (modulo(source.sample_index - (2 * phase - 90), PERIOD_SAMPLES) > 20)
      @(posedge adc_clk);
    start_sample = source.sample_index + modulo(2 * phase - source.sample_index, PERIOD_SAMPLES);
    source.phase_sample[user] = start_sample;
    source.carrier_phase[user] = 0.0;
    write_reg(channel_reg(user, 2), 16'(phase));
    if (source.sample_index > start_sample - 30)
      error($sformatf("channel %0d start came too late", user));
    note($sformatf("channel %0d started at phase %0d, carrier word 0x%08h, chip 0 at sample %0d", user, phase, word,
                   start_sample));
  endtask

  initial begin
    int phases [USERS];
    real hertz [USERS];
    longint first_period;
    longint stop;
    bit done;

    $display("latency: %0d users, loop and strobe latencies on the %s", USERS, NETLIST ? "netlist" : "RTL");
    hertz = '{120.0, -240.0, 310.0, -90.0, 205.0, -330.0, 60.0, -150.0};

    // Users an eighth of a code period apart, so that no two dumps meet
    // The source sets its defaults at time 0, so these settings wait for the first core edge.
    @(posedge core_clk);
    for (int u = 0; u < USERS; u++) begin
      phases[u] = 100 + 250 * u;
      source.active[u] = 1;
      source.amplitude[u] = 3.0;
      source.chip0_sample[u] = 2 * phases[u];
      source.doppler_hz[u] = hertz[u];
      source.carrier_phase[u] = 0.0;
      source.phase_sample[u] = 0;
      source.symbol_length[u] = 1;
      source.stream_count[u] = 16;
      for (int k = 0; k < 16; k++)
        source.stream[u][k] = START_WORD[15 - k];
    end
    source.noise_sigma = 2.0;
    source.mode = source.MODE_USERS;

    // Reset, released in the low phase of both clocks
    repeat (15) @(posedge core_clk);
    @(negedge adc_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    note("reset released");
    repeat (16) @(posedge core_clk);

    load_codes();
    note("codes loaded");

    // Every start sequence ends at the 18th dump after the start, after alternating idle symbols
    first_period = source.sample_index / PERIOD_SAMPLES + 1;
    for (int u = 0; u < USERS; u++)
      source.stream_period[u] = first_period + 2;
    while (source.sample_index < first_period * PERIOD_SAMPLES)
      @(posedge adc_clk);
    for (int u = 0; u < USERS; u++)
      start_channel(u, phases[u]);

    // Wait until every user has given its strobe, then a few more dumps
    stop = cycle + 24 * PERIOD_CYCLES;
    done = 0;
    while (!done && cycle < stop) begin
      repeat (1000) @(posedge core_clk);
      done = 1;
      for (int u = 0; u < USERS; u++)
        done = done & (strobe_count[u] > 0);
    end
    repeat (PERIOD_CYCLES) @(posedge core_clk);

    // Report and check
    for (int u = 0; u < USERS; u++) begin
      if (loop_count[u] == 0) begin
        error($sformatf("user %0d: no uncontended loop update measured (%0d contended)", u, contended_count[u]));
      end else begin
        note($sformatf("user %0d: %0d uncontended loop updates of %0d to %0d cycles, %0d contended, dumps at cmd_phase %0d",
                       u, loop_count[u], loop_min[u], loop_max[u], contended_count[u], dump_phase[u]));
        $display("FIGURE loop_latency_cycles_user%0d %0d", u, loop_max[u]);
        if (loop_min[u] != loop_max[u])
          error($sformatf("user %0d: loop latency varies from %0d to %0d cycles", u, loop_min[u], loop_max[u]));
      end
      if (strobe_count[u] != 1) begin
        error($sformatf("user %0d: %0d strobes measured, expected one", u, strobe_count[u]));
      end else begin
        note($sformatf("user %0d: strobe %0d cycles after the dump of the deciding symbol", u, strobe_dump_latency[u]));
        $display("FIGURE strobe_latency_cycles_user%0d %0d", u, strobe_register_latency[u]);
        $display("FIGURE strobe_decision_latency_cycles_user%0d %0d", u, strobe_engine_latency[u]);
      end
    end
    note($sformatf("last sync_strobe pulse lasted %0d core cycles", strobe_width));
    if (errors == 0)
      $display("LATENCY MEASURED");
    else
      $display("LATENCY FAIL %0d errors", errors);
    $finish;
  end

endmodule

// The same bench on the gate netlist of the core partition
module latency_netlist_tb;

  latency_tb #(
    .NETLIST (1)
  ) bench ();

endmodule
