// Bardolino-TCR chip testbench
`timescale 1ns/1ps

module tcr_tb;

  // Registers
  localparam logic [6:0] CHIP_ID        = 7'h00;
  localparam logic [6:0] CAPABILITY     = 7'h01;
  localparam logic [6:0] CONTROL        = 7'h02;
  localparam logic [6:0] INPUT          = 7'h03;
  localparam logic [6:0] IRQ_STATUS     = 7'h04;
  localparam logic [6:0] IRQ_ENABLE     = 7'h05;
  localparam logic [6:0] LOCK           = 7'h06;
  localparam logic [6:0] CHAN_ENABLE    = 7'h07;
  localparam logic [6:0] OVERFLOW       = 7'h08;
  localparam logic [6:0] ACQ_START      = 7'h10;
  localparam logic [6:0] ACQ_DOPP_START = 7'h11;
  localparam logic [6:0] ACQ_DOPP_STEP  = 7'h12;
  localparam logic [6:0] ACQ_THRESHOLD  = 7'h13;
  localparam logic [6:0] ACQ_RATIO      = 7'h14;
  localparam logic [6:0] ACQ_STATUS     = 7'h15;
  localparam logic [6:0] ACQ_PHASE      = 7'h16;
  localparam logic [6:0] ACQ_PEAK       = 7'h17;
  localparam logic [6:0] ACQ_NEXT       = 7'h18;
  localparam logic [6:0] ACQ_STAMP      = 7'h19;
  localparam logic [6:0] CODE_ADDR      = 7'h20;
  localparam logic [6:0] CODE_DATA      = 7'h21;
  localparam logic [6:0] CARRIER_KP     = 7'h28;
  localparam logic [6:0] CARRIER_KI     = 7'h29;
  localparam logic [6:0] LOCK_LEVEL     = 7'h2B;
  localparam logic [6:0] INJECT_CONTROL = 7'h30;
  localparam logic [6:0] INJECT_DATA    = 7'h31;
  localparam logic [6:0] CHANNEL_BASE   = 7'h40;

  localparam int CH_CARRIER_HI = 0;
  localparam int CH_CARRIER_LO = 1;
  localparam int CH_START      = 2;
  localparam int CH_CONFIG     = 3;
  localparam int CH_STATUS     = 4;
  localparam int CH_PROMPT_I   = 5;
  localparam int CH_PROMPT_Q   = 6;

  localparam logic [15:0] IRQ_ACQ_DONE      = 16'h0001;
  localparam logic [15:0] IRQ_START_FOUND   = 16'h0002;
  localparam logic [15:0] IRQ_CLTU_END      = 16'h0004;
  localparam logic [15:0] IRQ_RING_OVERFLOW = 16'h0008;
  localparam logic [15:0] IRQ_LOCK_CHANGE   = 16'h0010;

  localparam logic [15:0] ACQ_BUSY       = 16'h0001;
  localparam logic [15:0] ACQ_FOUND      = 16'h0002;
  localparam logic [15:0] ACQ_REJECTED   = 16'h0004;
  localparam logic [15:0] ACQ_HANDED_OFF = 16'h0008;

  localparam logic [15:0] INJECT_ENABLE = 16'h8000;
  localparam logic [15:0] INJECT_BUSY   = 16'h4000;

  localparam int  PERIOD_SAMPLES = 4092;
  localparam real SAMPLE_RATE    = 12.276e6;
  localparam real ADC_HALF       = 40.73;
  localparam real ADC_OFFSET     = 13.137;
  localparam real PI             = 3.141592653589793;
  localparam int  STREAM_MAX     = 16384;

  // Carrier phase of a searched user at every snapshot start, for Doppler words
  // that are multiples of 8 (a quarter turn per code period). The wipe-off
  // leaves it as the mean residual. At 30 degrees the user's own bin leads its
  // neighbours by about 9% in the magnitude estimate, against 2% at 45 degrees.
  localparam real SEARCH_PHASE   = 30.0 * 3.141592653589793 / 180.0;
  localparam int  EXPECT_MAX     = 1024;
  localparam int  HISTORY_SAMPLES = 64 * 4092;
  localparam real POWER_UP_DELAY = 100.0;
  localparam int  WATCH_CYCLES    = 1000;
  localparam int  PROGRESS_CYCLES = 500000;

  // Pads
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       adc_clk = 1'b0;
  wire  [5:0] adc_i;
  wire  [5:0] adc_q;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        cmd_ready;
  wire  [7:0] cmd_data;
  wire  [2:0] cmd_user;
  wire        cmd_start;
  wire        cmd_end;
  wire        cmd_valid;
  wire        cmd_clk;
  wire        sync_strobe;
  wire        irq;
  wire        lock;
  logic [3:0] scan_in = 4'b0000;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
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
    .cmd_ready   (cmd_ready),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_out    (scan_out)
  );

  tcr_source source (
    .adc_clk (adc_clk),
    .rst_n   (rst_n),
    .adc_i   (adc_i),
    .adc_q   (adc_q)
  );

  tcr_cmd_sink sink (
    .cmd_clk   (cmd_clk),
    .rst_n     (rst_n),
    .cmd_data  (cmd_data),
    .cmd_user  (cmd_user),
    .cmd_start (cmd_start),
    .cmd_end   (cmd_end),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready)
  );

  tcr_checker pad_check (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cmd_clk     (cmd_clk),
    .cmd_data    (cmd_data),
    .cmd_user    (cmd_user),
    .cmd_start   (cmd_start),
    .cmd_end     (cmd_end),
    .cmd_valid   (cmd_valid),
    .sync_strobe (sync_strobe),
    .irq         (irq),
    .lock        (lock)
  );

  // Run state
  string  test_name = "regs";
  int     seed = 1;
  real    period_ns = 8.695;
  real    clock_period = 8.695;
  real    first_rise = 0.0;
  longint budget = 0;
  int     errors = 0;
  real    reset_release_time = 0.0;
  real    cmd_first_rise = 0.0;
  longint irq_rises = 0;
  real    irq_rise_time = 0.0;
  real    irq_fall_time = 0.0;
  bit     spi_least_lead = 1;
  logic [15:0] capability = 0;

  // Core clock from +period_ns, rounded to whole picoseconds
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = $floor((period_ns - high) * 1000.0 + 0.5) / 1000.0;
    clock_period = high + low;
    first_rise = low;
    sink.cmd_period = 4.0 * period_ns;
    forever begin
      #(low);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  // ADC clock, asynchronous, started at an odd offset
  initial begin
    #(ADC_OFFSET);
    forever begin
      adc_clk = 1'b1;
      #(ADC_HALF);
      adc_clk = 1'b0;
      #(ADC_HALF);
    end
  end

  // Watchdog and progress, every WATCH_CYCLES core cycles
  initial begin
    longint next_progress;
    next_progress = PROGRESS_CYCLES;
    @(posedge core_clk);
    forever begin
      #(real'(WATCH_CYCLES) * clock_period);
      if (budget > 0 && core_cycles() > budget) begin
        $display("BENCH FAIL watchdog: %0d core cycles, over the budget of %0d for %s", core_cycles(), budget,
                 test_name);
        $finish;
      end
      if (core_cycles() >= next_progress) begin
        $display("[%0t] progress: %0d core cycles", $time, core_cycles());
        next_progress = next_progress + PROGRESS_CYCLES;
      end
      if (total_errors() > 40) begin
        $display("BENCH FAIL too many errors (%0d)", total_errors());
        $finish;
      end
    end
  end

  always @(posedge irq) begin
    irq_rises = irq_rises + 1;
    irq_rise_time = $realtime;
  end

  always @(negedge irq)
    irq_fall_time = $realtime;

  // spi_miso is driven from the first fall of rst_n on, and low while
  // spi_cs_n is high or rst_n is low once MISO_SETTLE has passed. The check
  // stays in this module, because the simulator shows high impedance on
  // spi_miso only to this module's own processes.
  localparam real MISO_SETTLE = 10.0;

  bit   miso_judged = 0;
  logic miso_idle = 1'b1;
  real  miso_low_from = 0.0;

  task automatic check_miso();
    if (!miso_judged)
      return;
    if ($isunknown(spi_miso))
      error($sformatf("spi_miso is %b, not driven", spi_miso));
    else if (miso_idle && $realtime >= miso_low_from && spi_miso !== 1'b0)
      error("spi_miso is high while spi_cs_n is high or rst_n is low");
  endtask

  initial begin
    @(negedge rst_n);
    miso_judged = 1;
    #(MISO_SETTLE);
    check_miso();
  end

  // Track the idle condition
  always @(spi_cs_n or rst_n) begin
    logic idle;
    idle = spi_cs_n !== 1'b0 || rst_n !== 1'b1;
    if (idle && !miso_idle)
      miso_low_from = $realtime + MISO_SETTLE;
    miso_idle = idle;
  end

  always @(posedge miso_idle) begin
    #(MISO_SETTLE);
    check_miso();
  end

  always @(spi_miso)
    check_miso();

  // Rising edges of core_clk up to now, from the clock's own timing
  function automatic longint core_cycles();
    if ($realtime < first_rise)
      return 0;
    return longint'($floor(($realtime - first_rise) / clock_period + 1.0e-6)) + 1;
  endfunction

  function automatic int total_errors();
    return errors + pad_check.errors + sink.errors;
  endfunction

  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  task automatic error(input string message);
    errors = errors + 1;
    $display("ERROR [%0t] %s: %s", $time, test_name, message);
  endtask

  task automatic fail_now(input string message);
    $display("ERROR [%0t] %s: %s", $time, test_name, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  task automatic finish_bench();
    #200;
    note($sformatf("%0d core cycles, %0d records, %0d strobe pulses", core_cycles(), sink.records,
                   pad_check.strobe_pulses));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (testbench %0d, pads %0d, command port %0d)", total_errors(), errors,
               pad_check.errors, sink.errors);
    end
    $finish;
  endtask

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'($urandom % 100000) / 100000.0;
  endfunction

  function automatic int modulo(input longint value, input longint base);
    longint result;
    result = value % base;
    if (result < 0)
      result = result + base;
    return int'(result);
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path))
      fail_now($sformatf("missing case file %s", path));
  endtask

  // Wait for the count-th rising edge of core_clk. The clock is strictly
  // periodic, so the task sleeps to the middle of the cycle before that edge.
  task automatic wait_cycles(input int count);
    if (count <= 0)
      return;
    @(posedge core_clk);
    if (count > 1) begin
      #(real'(count - 1) * clock_period - 0.5 * clock_period);
      @(posedge core_clk);
    end
  endtask

  // Wait for the first core_clk edge that finds irq high, or for the given
  // core cycle. The edge after the rise lets the irq processes run first.
  task automatic wait_irq(input longint stop);
    if (irq === 1'b1 || core_cycles() >= stop)
      return;
    fork
      begin
        fork
          begin
            wait (irq === 1'b1);
            @(posedge core_clk);
          end
          wait_cycles(int'(stop - core_cycles()));
        join_any
        disable fork;
      end
    join
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Power up with rst_n high, then assert it. spi_cs_n is pulsed low first,
  // because the frame logic is cleared only when spi_cs_n rises, and its
  // clock does not run in reset: a two-state start would otherwise keep its
  // random state into the first frame.
  task automatic power_up();
    #(POWER_UP_DELAY);
    spi_cs_n = 1'b0;
    #(POWER_UP_DELAY);
    spi_cs_n = 1'b1;
    spi_cs_rise_time = $realtime;
    assert_reset();
  endtask

  // Assert rst_n in the low phase of core_clk, away from its rising edges
  task automatic assert_reset();
    if (rst_n) begin
      @(negedge core_clk);
      rst_n = 1'b0;
    end
  endtask

  // Release in the low phase of adc_clk and of core_clk, away from both rising edges
  task automatic release_reset();
    @(negedge adc_clk);
    @(negedge core_clk);
    spi_least_lead = 1;
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  task automatic wait_cmd_clk_start();
    @(posedge cmd_clk);
    cmd_first_rise = $realtime;
  endtask

  task automatic chip_reset();
    assert_reset();
    #(250.0 + 10.0 * period_ns);
    release_reset();
    wait_cmd_clk_start();
  endtask

  // ------------------------------------------------------------------
  // SPI host
  // ------------------------------------------------------------------

  logic [15:0] spi_buffer [1024];
  bit   spi_busy = 0;
  real  spi_cs_rise_time = -1000.0;
  real  spi_last_rise = 0.0;
  int   spi_rises = 0;
  bit   spi_irq_high_seen = 0;
  bit   spi_irq_low_seen = 0;
  bit   spi_lock_high_seen = 0;
  bit   spi_lock_low_seen = 0;
  real  spi_fixed_start = -1.0;

  function automatic logic mosi_bit(input bit read, input logic [7:0] command, input int index);
    if (index < 8)
      return command[7 - index];
    if (read)
      return 1'($urandom % 2);
    return spi_buffer[(index - 8) / 16][15 - (index - 8) % 16];
  endfunction

  // One frame: command byte, then count words. stop_after cuts the frame after that many bits.
  // The frame runs in one process below and callers only post it, because the
  // simulator otherwise copies the whole frame into every call site and the
  // build takes about 20 minutes.
  bit         frame_posted = 0;
  bit         frame_read;
  logic [6:0] frame_address;
  int         frame_count;
  int         frame_stop;

  task automatic spi_frame(input bit read, input logic [6:0] address, input int count, input int stop_after = -1);
    while (spi_busy)
      #10;
    spi_busy = 1;
    frame_read = read;
    frame_address = address;
    frame_count = count;
    frame_stop = stop_after;
    frame_posted = 1;
    wait (!frame_posted);
    spi_busy = 0;
  endtask

  initial begin
    forever begin
      wait (frame_posted);
      drive_frame(frame_read, frame_address, frame_count, frame_stop);
      frame_posted = 0;
    end
  end

  task automatic drive_frame(input bit read, input logic [6:0] address, input int count, input int stop_after);
    int total;
    int edges;
    logic [7:0] command;
    real gap;
    real lead;
    real delay;
    int word;

    total = 8 + (read ? 8 : 0) + 16 * count;
    edges = total;
    if (stop_after >= 0 && stop_after < total)
      edges = stop_after;
    command = {read, address};

    // Keep spi_cs_n high for at least 100 ns between frames
    gap = $realtime - spi_cs_rise_time;
    if (gap < 100.0)
      #(100.0 - gap);
    if (spi_fixed_start >= 0.0) begin
      if (spi_fixed_start < $realtime)
        error("SPI frame could not start at the planned time");
      else
        #(spi_fixed_start - $realtime);
      spi_fixed_start = -1.0;
      spi_least_lead = 1;
    end else if (!spi_least_lead) begin
      #(random_real(0.0, 40.0));
    end
    if (rst_n && spi_miso !== 1'b0)
      error($sformatf("spi_miso is %b before the frame, not low", spi_miso));

    // Lead of 20 ns (the least) or up to 45 ns
    lead = spi_least_lead ? 20.0 : random_real(20.0, 45.0);
    spi_least_lead = 0;
    spi_irq_high_seen = 0;
    spi_irq_low_seen = 0;
    spi_lock_high_seen = 0;
    spi_lock_low_seen = 0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bit(read, command, 0);
    spi_rises = 0;
    #(lead);

    for (int b = 0; b < edges; b++) begin
      spi_sclk = 1'b1;
      spi_rises = b + 1;
      spi_last_rise = $realtime;
      if (irq === 1'b1)
        spi_irq_high_seen = 1;
      if (irq === 1'b0)
        spi_irq_low_seen = 1;
      if (lock === 1'b1)
        spi_lock_high_seen = 1;
      if (lock === 1'b0)
        spi_lock_low_seen = 1;

      // Sample spi_miso at the rising edge
      if (read && b >= 16) begin
        word = (b - 16) / 16;
        if ($isunknown(spi_miso) && rst_n)
          error("spi_miso is not driven in a read word");
        spi_buffer[word][15 - (b - 16) % 16] = spi_miso;
      end else if (rst_n && spi_miso !== 1'b0) begin
        error($sformatf("spi_miso is %b outside the data words, not low", spi_miso));
      end

      #50.0;
      spi_sclk = 1'b0;
      if (b + 1 < edges) begin
        delay = random_real(10.0, 30.0);
        #(delay);
        spi_mosi = mosi_bit(read, command, b + 1);
        #(50.0 - delay);
      end
    end

    #(random_real(20.0, 30.0));
    spi_cs_n = 1'b1;
    spi_cs_rise_time = $realtime;
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [15:0] value);
    spi_buffer[0] = value;
    spi_frame(0, address, 1);
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [15:0] value);
    spi_frame(1, address, 1);
    value = spi_buffer[0];
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_reg(address, value);
    if (value !== expected)
      error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  task automatic write_checked(input logic [6:0] address, input logic [15:0] value, input logic [15:0] mask);
    write_reg(address, value);
    expect_reg(address, value & mask, "write and read back");
  endtask

  function automatic logic [6:0] channel_reg(input int user, input int offset);
    return CHANNEL_BASE + 7'(8 * user + offset);
  endfunction

  // Compare irq with the enabled status bits
  task automatic check_irq();
    logic [15:0] status;
    logic [15:0] enable;
    bit expected;
    spi_frame(1, IRQ_STATUS, 2);
    status = spi_buffer[0];
    enable = spi_buffer[1];
    expected = |(status & enable);
    if ((expected && !spi_irq_high_seen) || (!expected && !spi_irq_low_seen))
      error($sformatf("irq does not follow IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", status, enable));
  endtask

  // Compare the lock pad with LOCK
  task automatic check_lock_pad(output logic [15:0] value);
    read_reg(LOCK, value);
    if ((value[7:0] != 0 && !spi_lock_high_seen) || (value[7:0] == 0 && !spi_lock_low_seen))
      error($sformatf("lock pad does not follow LOCK 0x%04h", value));
  endtask

  // ------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------

  logic [31:0] codes [256];
  bit codes_read = 0;

  task automatic read_codes();
    if (!codes_read) begin
      require_file("tests/cases/codes.hex");
      $readmemh("tests/cases/codes.hex", codes);
      for (int w = 0; w < 256; w++)
        source.codes[w] = codes[w];
      codes_read = 1;
    end
  endtask

  // Load one user's code in one frame, or another user's code in its place
  task automatic load_code(input int user, input int code_user = -1);
    read_codes();
    if (code_user < 0)
      code_user = user;
    write_reg(CODE_ADDR, 16'(user * 32));
    for (int w = 0; w < 32; w++) begin
      spi_buffer[2 * w] = codes[code_user * 32 + w][31:16];
      spi_buffer[2 * w + 1] = codes[code_user * 32 + w][15:0];
    end
    spi_frame(0, CODE_DATA, 64);
    expect_reg(CODE_ADDR, 16'((user * 32 + 32) % 256), "CODE_ADDR after a code load");
  endtask

  // ------------------------------------------------------------------
  // Signal users and channels
  // ------------------------------------------------------------------

  function automatic int carrier_word(input real hertz);
    return $rtoi(hertz * 4294967296.0 / SAMPLE_RATE + (hertz < 0.0 ? -0.5 : 0.5));
  endfunction

  function automatic real carrier_hertz(input int word);
    return real'(word) * SAMPLE_RATE / 4294967296.0;
  endfunction

  function automatic real bin_hertz(input int frequency_word);
    return real'(frequency_word) * 6.138e6 / 65536.0;
  endfunction

  task automatic set_user(input int user, input real amplitude, input int phase, input real hertz);
    source.active[user] = 1;
    source.amplitude[user] = amplitude;
    source.chip0_sample[user] = 2 * phase;
    source.doppler_hz[user] = hertz;
    source.carrier_phase[user] = SEARCH_PHASE;
    source.phase_sample[user] = 0;
    source.symbol_length[user] = 1;
    source.stream_period[user] = 1000000;
    source.stream_count[user] = 0;
  endtask

  task automatic clear_users();
    for (int u = 0; u < 8; u++)
      source.active[u] = 0;
  endtask

  // Wait until the chip has numbered the given sample. The task sleeps to
  // the middle of the adc_clk cycle before the one in which the source counts it.
  task automatic wait_sample(input longint index);
    real lead;
    if (source.sample_index >= index)
      return;
    lead = sample_time(index) - 3.0 * ADC_HALF - $realtime;
    if (lead > 0.0)
      #(lead);
    while (source.sample_index < index)
      @(posedge adc_clk);
  endtask

  // Start a channel at its user's phase and carrier, timed so that the
  // start lands 90 to 70 samples before the user's chip 0. Returns the
  // sample at which the channel takes chip 0.
  task automatic start_channel(input int user, input int phase, output longint start_sample);
    int word;
    longint now;
    word = carrier_word(source.doppler_hz[user]);
    source.doppler_hz[user] = carrier_hertz(word);
    spi_buffer[0] = word[31:16];
    spi_buffer[1] = word[15:0];
    spi_frame(0, channel_reg(user, CH_CARRIER_HI), 2);
    now = source.sample_index;
    if (modulo(now - (2 * phase - 90), PERIOD_SAMPLES) > 20)
      wait_sample(now + PERIOD_SAMPLES - modulo(now - (2 * phase - 90), PERIOD_SAMPLES));
    now = source.sample_index;
    start_sample = now + modulo(2 * phase - now, PERIOD_SAMPLES);

    // Align the carrier with the NCO, which starts at phase 0 on chip 0
    source.phase_sample[user] = start_sample;
    source.carrier_phase[user] = 0.0;
    write_reg(channel_reg(user, CH_START), 16'(phase));
    if (source.sample_index > start_sample - 30)
      error("channel start was not written in time");
    note($sformatf("channel %0d started at phase %0d, carrier word 0x%08h, chip 0 at sample %0d", user, phase,
                   word, start_sample));

    // Reads give the start word until the first dump
    spi_frame(1, channel_reg(user, CH_CARRIER_HI), 2);
    if ({spi_buffer[0], spi_buffer[1]} !== word)
      error($sformatf("channel %0d carrier reads 0x%04h%04h after the start, expected 0x%08h", user, spi_buffer[0],
                      spi_buffer[1], word));
  endtask

  // ------------------------------------------------------------------
  // Symbol streams and CLTUs
  // ------------------------------------------------------------------

  bit symbols [STREAM_MAX];
  int symbol_count = 0;

  logic [57:0] expected [8][EXPECT_MAX];
  int expected_count [8];
  int checked_count [8];
  int record_cursor = 0;

  function automatic logic [6:0] bch_parity(input logic [55:0] information);
    logic [6:0] remainder;
    logic feedback;
    remainder = '0;
    for (int k = 55; k >= 0; k--) begin
      feedback = information[k] ^ remainder[6];
      remainder = {remainder[5:0], 1'b0};
      if (feedback)
        remainder = remainder ^ 7'h45;
    end
    return ~remainder;
  endfunction

  task automatic stream_clear();
    symbol_count = 0;
  endtask

  task automatic stream_bits(input logic [63:0] value, input int width);
    for (int k = width - 1; k >= 0; k--) begin
      symbols[symbol_count] = value[k];
      symbol_count = symbol_count + 1;
    end
  endtask

  task automatic stream_idle(input int count);
    for (int k = 0; k < count; k++) begin
      symbols[symbol_count] = 1'(k % 2);
      symbol_count = symbol_count + 1;
    end
  endtask

  task automatic stream_codeblock(input logic [55:0] information);
    stream_bits({information, bch_parity(information), 1'b0}, 64);
  endtask

  function automatic logic [55:0] random_information();
    return {$urandom, 24'($urandom)};
  endfunction

  // Add a CLTU of random codeblocks to the stream and to the expected records
  task automatic stream_cltu(input int user, input int blocks, input bit inverted = 0);
    logic [55:0] information;
    int first;
    first = symbol_count;
    stream_bits(64'hEB90, 16);
    for (int b = 0; b < blocks; b++) begin
      information = random_information();
      stream_codeblock(information);
      expect_record(user, information, b == 0, b == blocks - 1);
    end
    stream_bits(64'hC5C5C5C5C5C5C579, 64);
    if (inverted) begin
      for (int k = first; k < symbol_count; k++)
        symbols[k] = !symbols[k];
    end
  endtask

  task automatic expect_record(input int user, input logic [55:0] data, input bit first, input bit last);
    if (expected_count[user] >= EXPECT_MAX)
      fail_now("too many expected records");
    expected[user][expected_count[user]] = {first, last, data};
    expected_count[user] = expected_count[user] + 1;
  endtask

  task automatic clear_expected();
    for (int u = 0; u < 8; u++) begin
      expected_count[u] = 0;
      checked_count[u] = 0;
    end
    record_cursor = sink.records;
  endtask

  // Compare the records received since the last call with the expected ones
  task automatic check_records();
    logic [57:0] got;
    int user;
    while (record_cursor < sink.records) begin
      user = sink.record_user[record_cursor];
      got = {sink.record_first[record_cursor], sink.record_last[record_cursor], sink.record_data[record_cursor]};
      if (checked_count[user] >= expected_count[user]) begin
        error($sformatf("unexpected record %0d for user %0d: %h", record_cursor, user, got));
      end else if (got !== expected[user][checked_count[user]]) begin
        error($sformatf("record %0d of user %0d is first %b last %b data %h, expected first %b last %b data %h",
                        checked_count[user], user, got[57], got[56], got[55:0], expected[user][checked_count[user]][57],
                        expected[user][checked_count[user]][56], expected[user][checked_count[user]][55:0]));
      end
      checked_count[user] = checked_count[user] + 1;
      record_cursor = record_cursor + 1;
    end
  endtask

  function automatic bit all_delivered();
    for (int u = 0; u < 8; u++) begin
      if (checked_count[u] < expected_count[u])
        return 0;
    end
    return 1;
  endfunction

  // Wait for every expected record, up to a limit in core cycles
  task automatic wait_delivered(input longint limit, input string what);
    longint stop;
    stop = core_cycles() + limit;
    while (!all_delivered() && core_cycles() < stop) begin
      wait_cycles(64);
      check_records();
    end
    check_records();
    for (int u = 0; u < 8; u++) begin
      if (checked_count[u] != expected_count[u])
        error($sformatf("%s: user %0d delivered %0d of %0d records", what, u, checked_count[u], expected_count[u]));
    end
  endtask

  // Send the stream through the injection port, padded with idle symbols to whole words
  task automatic inject_stream(input int user);
    int words;
    int sent;
    int chunk;
    write_reg(INJECT_CONTROL, INJECT_ENABLE | 16'(user));
    while (symbol_count % 16 != 0) begin
      symbols[symbol_count] = 1'(symbol_count % 2);
      symbol_count = symbol_count + 1;
    end
    words = symbol_count / 16;
    sent = 0;
    while (sent < words) begin
      chunk = words - sent;
      if (chunk > 512)
        chunk = 512;
      for (int w = 0; w < chunk; w++) begin
        for (int k = 0; k < 16; k++)
          spi_buffer[w][15 - k] = symbols[16 * (sent + w) + k];
      end
      spi_frame(0, INJECT_DATA, chunk);
      sent = sent + chunk;
    end

    wait_inject_idle();
  endtask

  task automatic wait_inject_idle();
    logic [15:0] control;
    control = INJECT_BUSY;
    while ((control & INJECT_BUSY) != 0)
      read_reg(INJECT_CONTROL, control);
  endtask

  // ------------------------------------------------------------------
  // Acquisition
  // ------------------------------------------------------------------

  logic [15:0] result_status;
  logic [15:0] result_phase;
  logic [15:0] result_peak;
  logic [15:0] result_next;
  logic [15:0] result_stamp;
  real search_start_time;

  task automatic start_search(input logic [15:0] value);
    if (capability == 0)
      read_reg(CAPABILITY, capability);
    write_reg(ACQ_START, value);
    search_start_time = spi_cs_rise_time;
  endtask

  // Wait for irq (ACQ_DONE enabled) and read the result
  task automatic finish_search(input longint limit);
    wait_irq(core_cycles() + limit);
    if (irq !== 1'b1)
      error($sformatf("search did not end within %0d core cycles", limit));
    spi_frame(1, ACQ_STATUS, 5);
    result_status = spi_buffer[0];
    result_phase = spi_buffer[1];
    result_peak = spi_buffer[2];
    result_next = spi_buffer[3];
    result_stamp = spi_buffer[4];
    note($sformatf("search done: status 0x%04h found %0d bin %0d phase %0d peak %0d next %0d stamp %0d",
                   result_status, result_status[1], result_status[9:4], result_phase, result_peak, result_next,
                   result_stamp));
    if (result_status[0])
      error("ACQ_STATUS.BUSY still set after ACQ_DONE");
    check_irq();
    write_reg(IRQ_STATUS, IRQ_ACQ_DONE);
  endtask

  // Search result of the specification for one phase and frequency word, over
  // the snapshot that starts in the given code period (one dwell)
  function automatic int spec_metric(input int user, input int phase, input logic [15:0] frequency, input longint period,
                                     input int shift);
    int cos_table [8];
    int sin_table [8];
    longint base;
    int sum_i;
    int sum_q;
    int a_i;
    int a_q;
    int wiped_i;
    int wiped_q;
    logic [15:0] theta;
    int k;
    int chip;
    int sign;
    int segment_i [2];
    int segment_q [2];
    int magnitude;
    int bigger;
    int smaller;

    cos_table = '{2, 1, -1, -2, -2, -1, 1, 2};
    sin_table = '{1, 2, 2, 1, -1, -2, -2, -1};
    segment_i = '{0, 0};
    segment_q = '{0, 0};
    base = period * PERIOD_SAMPLES;
    for (int m = 0; m < 2046; m++) begin
      // Decimate with saturation to 3 bits
      sum_i = $signed(source.history_i[(base + 2 * m) % HISTORY_SAMPLES]) +
              $signed(source.history_i[(base + 2 * m + 1) % HISTORY_SAMPLES]);
      sum_q = $signed(source.history_q[(base + 2 * m) % HISTORY_SAMPLES]) +
              $signed(source.history_q[(base + 2 * m + 1) % HISTORY_SAMPLES]);
      a_i = sum_i >>> shift;
      a_q = sum_q >>> shift;
      a_i = (a_i > 3) ? 3 : ((a_i < -4) ? -4 : a_i);
      a_q = (a_q > 3) ? 3 : ((a_q < -4) ? -4 : a_q);

      // Wipe off and correlate in segment A (m >= phase) or B
      theta = 16'(m * frequency);
      k = theta[15:13];
      wiped_i = a_i * cos_table[k] + a_q * sin_table[k];
      wiped_q = a_q * cos_table[k] - a_i * sin_table[k];
      chip = modulo(m - phase, 2046) / 2;
      sign = codes[user * 32 + chip / 32][chip % 32] ? -1 : 1;
      segment_i[m >= phase] += sign * wiped_i;
      segment_q[m >= phase] += sign * wiped_q;
    end

    // Magnitude estimate max + min / 2 of each segment
    magnitude = 0;
    for (int g = 0; g < 2; g++) begin
      bigger = (segment_i[g] < 0) ? -segment_i[g] : segment_i[g];
      smaller = (segment_q[g] < 0) ? -segment_q[g] : segment_q[g];
      if (smaller > bigger) begin
        magnitude = magnitude + smaller + (bigger >> 1);
      end else begin
        magnitude = magnitude + bigger + (smaller >> 1);
      end
    end
    return magnitude >> 3;
  endfunction

  // Compare a one-dwell result found at the user's phase with the specification
  task automatic check_peak(input int user, input int phase, input logic [15:0] start_word, input logic [15:0] step_word,
                            input int shift);
    logic [15:0] frequency;
    int expected_peak;
    if (result_phase != phase)
      return;
    if (longint'(source.sample_index) - longint'(result_stamp) * PERIOD_SAMPLES > HISTORY_SAMPLES - PERIOD_SAMPLES)
      return;
    frequency = start_word + 16'(result_status[9:4]) * step_word;
    expected_peak = spec_metric(user, phase, frequency, longint'(result_stamp), shift);
    if (32'(result_peak) != expected_peak)
      error($sformatf("peak %0d for the snapshot of code period %0d, the specification gives %0d", result_peak,
                      result_stamp, expected_peak));
    else
      note($sformatf("peak %0d equals the specification's for code period %0d", result_peak, result_stamp));
  endtask

  function automatic logic [15:0] search_value(input int user, input bit handoff, input int dwells, input int bin_count);
    return {2'b00, 6'(bin_count - 1), 4'(dwells), handoff, 3'(user)};
  endfunction

  // Cycles for a search at the specification's limit per bin, plus two code periods
  function automatic longint search_cycles(input int bin_count, input int dwells);
    int correlators;
    correlators = (capability[6:0] == 0) ? 32 : capability[6:0];
    return longint'(bin_count) * dwells * (4266000 / correlators) + 2 * 38333 + 20000;
  endfunction

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam int KIND_NONE    = 0;
  localparam int KIND_RO      = 1;
  localparam int KIND_RW      = 2;
  localparam int KIND_W1C     = 3;
  localparam int KIND_SPECIAL = 4;

  int          reg_kind [128];
  logic [15:0] reg_reset [128];
  logic [15:0] reg_mask [128];

  task automatic set_reg(input int address, input int kind, input logic [15:0] reset, input logic [15:0] mask);
    reg_kind[address] = kind;
    reg_reset[address] = reset;
    reg_mask[address] = mask;
  endtask

  task automatic build_register_map();
    for (int a = 0; a < 128; a++)
      set_reg(a, KIND_NONE, 16'h0000, 16'h0000);
    set_reg(CHIP_ID, KIND_RO, 16'h5443, 16'h0000);
    set_reg(CAPABILITY, KIND_SPECIAL, 16'h0000, 16'h0000);
    set_reg(CONTROL, KIND_RW, 16'h0000, 16'h0001);
    set_reg(INPUT, KIND_RW, 16'h0003, 16'h0007);
    set_reg(IRQ_STATUS, KIND_W1C, 16'h0000, 16'h001F);
    set_reg(IRQ_ENABLE, KIND_RW, 16'h0000, 16'h001F);
    set_reg(LOCK, KIND_RO, 16'h0000, 16'h0000);
    set_reg(CHAN_ENABLE, KIND_SPECIAL, 16'h0000, 16'h00FF);
    set_reg(OVERFLOW, KIND_W1C, 16'h0000, 16'h00FF);
    set_reg(ACQ_START, KIND_SPECIAL, 16'h0000, 16'h3FFF);
    set_reg(ACQ_DOPP_START, KIND_RW, 16'h0000, 16'hFFFF);
    set_reg(ACQ_DOPP_STEP, KIND_RW, 16'h0008, 16'hFFFF);
    set_reg(ACQ_THRESHOLD, KIND_RW, 16'h0400, 16'hFFFF);
    set_reg(ACQ_RATIO, KIND_RW, 16'h0020, 16'h00FF);
    for (int a = ACQ_STATUS; a <= ACQ_STAMP; a++)
      set_reg(a, KIND_RO, 16'h0000, 16'h0000);
    set_reg(CODE_ADDR, KIND_RW, 16'h0000, 16'h00FF);
    set_reg(CODE_DATA, KIND_SPECIAL, 16'h0000, 16'h0000);
    set_reg(CARRIER_KP, KIND_RW, 16'h3000, 16'hFFFF);
    set_reg(CARRIER_KP + 1, KIND_RW, 16'h2000, 16'hFFFF);
    set_reg(CARRIER_KP + 2, KIND_RW, 16'h4800, 16'hFFFF);
    set_reg(LOCK_LEVEL, KIND_RW, 16'h0100, 16'hFFFF);
    set_reg(INJECT_CONTROL, KIND_RW, 16'h0000, 16'h8007);
    set_reg(INJECT_DATA, KIND_SPECIAL, 16'h0000, 16'h0000);
    for (int u = 0; u < 8; u++) begin
      set_reg(channel_reg(u, CH_CARRIER_HI), KIND_SPECIAL, 16'h0000, 16'hFFFF);
      set_reg(channel_reg(u, CH_CARRIER_LO), KIND_SPECIAL, 16'h0000, 16'hFFFF);
      set_reg(channel_reg(u, CH_START), KIND_SPECIAL, 16'h0000, 16'h0000);
      set_reg(channel_reg(u, CH_CONFIG), KIND_RW, 16'h0040, 16'h0077);
      set_reg(channel_reg(u, CH_STATUS), KIND_RO, 16'h0000, 16'h0000);
      set_reg(channel_reg(u, CH_PROMPT_I), KIND_RO, 16'h0000, 16'h0000);
      set_reg(channel_reg(u, CH_PROMPT_Q), KIND_RO, 16'h0000, 16'h0000);
    end
  endtask

  // Value that an address should read after the sweep wrote pattern to it
  function automatic logic [15:0] expected_after(input int address, input logic [15:0] pattern);
    case (reg_kind[address])
      KIND_RW:      return pattern & reg_mask[address];
      KIND_W1C:     return 16'h0000;
      KIND_NONE:    return 16'h0000;
      KIND_SPECIAL: return (address == CAPABILITY) ? capability : reg_reset[address];
      default:      return reg_reset[address];
    endcase
  endfunction

  // Read the whole map in one frame and compare
  task automatic check_map(input logic [15:0] pattern, input bit after_sweep, input string what);
    logic [15:0] expected_value;
    spi_frame(1, 7'h00, 128);
    for (int a = 0; a < 128; a++) begin
      if (after_sweep)
        expected_value = expected_after(a, pattern);
      else if (a == CAPABILITY)
        expected_value = capability;
      else
        expected_value = reg_reset[a];
      if (spi_buffer[a] !== expected_value)
        error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, a, spi_buffer[a], expected_value));
    end
  endtask

  // Write a pattern to every address that takes writes without side effects, in bursts
  task automatic sweep_map(input logic [15:0] pattern, input bit restore);
    int first;
    int a;
    a = 0;
    while (a < 128) begin
      if (reg_kind[a] == KIND_SPECIAL) begin
        a = a + 1;
      end else begin
        first = a;
        while (a < 128 && reg_kind[a] != KIND_SPECIAL) begin
          if (!restore)
            spi_buffer[a - first] = pattern;
          else if (reg_kind[a] == KIND_RW)
            spi_buffer[a - first] = reg_reset[a];
          else
            spi_buffer[a - first] = 16'hFFFF;
          a = a + 1;
        end
        spi_frame(0, 7'(first), a - first);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [31:0] file_words [STREAM_MAX + 1];

  task automatic read_symbol_file(input string name);
    string path;
    path = $sformatf("tests/cases/cltu_%s.sym.hex", name);
    require_file(path);
    for (int k = 0; k <= STREAM_MAX; k++)
      file_words[k] = '0;
    $readmemh(path, file_words);
    if (file_words[0] == 0 || file_words[0] > STREAM_MAX)
      fail_now($sformatf("%s: bad symbol count %0d", path, file_words[0]));
    stream_clear();
    for (int k = 0; k < int'(file_words[0]); k++) begin
      symbols[symbol_count] = file_words[k + 1][0];
      symbol_count = symbol_count + 1;
    end
  endtask

  // Turn the expected bytes of a case into records for one user
  task automatic read_command_file(input string name, input int user);
    string path;
    int count;
    logic [55:0] data;
    bit first;
    bit last;
    path = $sformatf("tests/cases/cltu_%s.cmd.hex", name);
    require_file(path);
    for (int k = 0; k <= STREAM_MAX; k++)
      file_words[k] = '0;
    $readmemh(path, file_words);
    count = int'(file_words[0]);
    if (count == 0 || count % 7 != 0)
      fail_now($sformatf("%s: byte count %0d is not whole records", path, count));
    for (int r = 0; r < count / 7; r++) begin
      data = '0;
      for (int b = 0; b < 7; b++)
        data[55 - 8 * b -: 8] = file_words[1 + 7 * r + b][7:0];
      first = file_words[1 + 7 * r][8];
      last = file_words[7 + 7 * r][9];
      expect_record(user, data, first, last);
    end
  endtask

  // ------------------------------------------------------------------
  // Run regs: registers, SPI frames and the search control
  // ------------------------------------------------------------------

  task automatic run_regs();
    logic [15:0] value;
    int correlators;
    int phase;
    real rise_latency;
    real clear_latency;
    longint rises_before;
    real target;
    longint search_cycle;
    localparam int OTHER_PHASE = 1618;

    budget = 1500000;
    build_register_map();
    read_codes();
    phase = 1234;
    set_user(0, 5.0, phase, bin_hertz(8));
    set_user(7, 5.0, OTHER_PHASE, bin_hertz(8));
    source.noise_sigma = 2.0;
    source.mode = source.MODE_USERS;

    // Serve a frame whose spi_cs_n falls 1 ns after rst_n rises, at the least lead.
    // The interface allows 0 ns, but the two edges in one time step would race
    // in the simulator, because the arming flag is clocked by spi_cs_n.
    note("first frame after reset");
    #(500.0);
    fork
      release_reset();
      begin
        @(posedge rst_n);
        #1;
        write_reg(ACQ_THRESHOLD, 16'h1234);
      end
    join
    expect_reg(ACQ_THRESHOLD, 16'h1234, "first frame after reset");
    write_checked(ACQ_THRESHOLD, 16'h0400, 16'hFFFF);

    // Check reset values and the capability register
    note("reset values");
    read_reg(CAPABILITY, capability);
    correlators = capability[6:0];
    note($sformatf("CAPABILITY 0x%04h: %0d correlators, %0d channels", capability, correlators, capability[11:8]));
    if (capability[11:8] != 8 || capability[15:12] != 0 || capability[7] != 0)
      error($sformatf("CAPABILITY 0x%04h does not give 8 channels", capability));
    if (correlators == 0 || ((2046 + correlators - 1) / correlators) * correlators > 2070)
      error($sformatf("ACQ_CORRELATORS %0d is not an allowed count", correlators));
    check_map(16'h0000, 0, "reset value");

    // Read a burst across the end of the map
    spi_frame(1, 7'h7E, 4);
    if (spi_buffer[0] !== 0 || spi_buffer[1] !== 0 || spi_buffer[2] !== 16'h5443 || spi_buffer[3] !== capability)
      error($sformatf("read burst across 0x7F gives %h %h %h %h", spi_buffer[0], spi_buffer[1], spi_buffer[2],
                      spi_buffer[3]));

    // Write every address with two patterns, then restore
    note("access types");
    sweep_map(16'hFFFF, 0);
    check_map(16'hFFFF, 1, "after writing 0xFFFF");
    sweep_map(16'h5A5A, 0);
    check_map(16'h5A5A, 1, "after writing 0x5A5A");
    sweep_map(16'h0000, 1);
    check_map(16'h0000, 0, "after restoring");
    check_irq();

    // Write a burst across the end of the map
    spi_buffer[0] = 16'hFFFF;
    spi_buffer[1] = 16'h1234;
    spi_buffer[2] = 16'h4321;
    spi_buffer[3] = 16'h0000;
    spi_buffer[4] = 16'h0006;
    spi_frame(0, 7'h7F, 5);
    spi_frame(1, 7'h7F, 5);
    if (spi_buffer[0] !== 0 || spi_buffer[1] !== 16'h5443 || spi_buffer[2] !== capability || spi_buffer[3] !== 0 ||
        spi_buffer[4] !== 16'h0006)
      error($sformatf("write burst across 0x7F reads back %h %h %h %h %h", spi_buffer[0], spi_buffer[1], spi_buffer[2],
                      spi_buffer[3], spi_buffer[4]));
    write_checked(INPUT, 16'h0003, 16'hFFFF);

    // Frames cut by spi_cs_n
    note("frames cut by spi_cs_n");
    spi_buffer[0] = 16'h4321;
    spi_buffer[1] = 16'h9876;
    spi_frame(0, ACQ_DOPP_START, 2, 8 + 16 + 9);
    spi_least_lead = 1;
    write_reg(ACQ_THRESHOLD, 16'h0777);
    spi_frame(1, ACQ_DOPP_START, 3);
    if (spi_buffer[0] !== 16'h4321 || spi_buffer[1] !== 16'h0008 || spi_buffer[2] !== 16'h0777)
      error($sformatf("after a frame cut in its second word: 0x%04h 0x%04h 0x%04h", spi_buffer[0], spi_buffer[1],
                      spi_buffer[2]));
    spi_buffer[0] = 16'hFFFF;
    spi_frame(0, ACQ_DOPP_START, 1, 5);
    spi_least_lead = 1;
    expect_reg(ACQ_DOPP_START, 16'h4321, "after a frame cut in its command byte");
    spi_frame(1, ACQ_DOPP_START, 2, 8 + 8 + 16 + 3);
    spi_least_lead = 1;
    write_checked(ACQ_DOPP_START, 16'h0000, 16'hFFFF);
    write_checked(ACQ_THRESHOLD, 16'h0400, 16'hFFFF);

    // rst_n pulsed in the middle of a long frame
    note("reset in the middle of a frame");
    spi_buffer[0] = 16'h1111;
    spi_buffer[1] = 16'h2222;
    spi_buffer[2] = 16'h3333;
    spi_buffer[3] = 16'h0044;
    spi_frame(0, ACQ_DOPP_START, 4);
    write_checked(INPUT, 16'h0005, 16'hFFFF);
    write_checked(IRQ_ENABLE, 16'h0011, 16'hFFFF);
    write_checked(CODE_ADDR, 16'h0055, 16'hFFFF);
    for (int w = 0; w < 8; w++)
      spi_buffer[w] = 16'hA001 + 16'(w);
    fork
      spi_frame(0, ACQ_DOPP_START, 8);
      begin
        while (spi_rises < 8 + 16 + 5)
          @(posedge spi_sclk);
        #(30.0);
        rst_n = 1'b0;
        #(300.0);
        release_reset();
        if (spi_cs_n !== 1'b0)
          error("the frame ended before rst_n rose");
      end
    join
    check_map(16'h0000, 0, "after rst_n in the middle of a frame");
    write_checked(ACQ_DOPP_STEP, 16'h0123, 16'hFFFF);
    write_checked(ACQ_DOPP_STEP, 16'h0008, 16'hFFFF);

    // Pair code words: every frame and every CODE_ADDR write restarts the pairing
    note("code word pairing");
    write_checked(CODE_ADDR, 16'h0040, 16'hFFFF);
    spi_buffer[0] = 16'hDEAD;
    spi_frame(0, CODE_DATA, 1);
    expect_reg(CODE_ADDR, 16'h0040, "one half word");
    spi_frame(0, CODE_DATA, 1);
    expect_reg(CODE_ADDR, 16'h0040, "a second half word in a new frame");
    spi_frame(0, CODE_DATA, 3);
    expect_reg(CODE_ADDR, 16'h0041, "three half words");
    spi_frame(0, CODE_DATA, 2);
    expect_reg(CODE_ADDR, 16'h0042, "two half words after an odd frame");
    spi_frame(0, CODE_DATA, 2, 8 + 16 + 7);
    spi_least_lead = 1;
    expect_reg(CODE_ADDR, 16'h0042, "a pair cut by spi_cs_n");
    write_checked(CODE_ADDR, 16'h00FF, 16'hFFFF);
    spi_frame(0, CODE_DATA, 2);
    expect_reg(CODE_ADDR, 16'h0000, "CODE_ADDR wrap");
    spi_buffer[0] = 16'hBEEF;
    spi_buffer[1] = 16'h0020;
    spi_frame(0, CODE_ADDR - 7'h01, 2);
    expect_reg(CODE_ADDR, 16'h0020, "CODE_ADDR written in a burst");

    // Put user 6's code in user 7's place, so that a search for user 7 finds it
    // only if the code written during the next search reaches the memory
    load_code(7, 6);

    // Load user 0 in pieces with stray half words between them
    spi_frame(0, CODE_DATA, 1);
    write_reg(CODE_ADDR, 16'h0000);
    spi_buffer[0] = 16'hFFFF;
    spi_frame(0, CODE_DATA, 1);
    for (int w = 0; w < 16; w++) begin
      spi_buffer[2 * w] = codes[w][31:16];
      spi_buffer[2 * w + 1] = codes[w][15:0];
    end
    spi_frame(0, CODE_DATA, 32);
    expect_reg(CODE_ADDR, 16'h0010, "first half of a code");
    spi_buffer[0] = 16'h5555;
    spi_frame(0, CODE_DATA, 1);
    for (int w = 16; w < 32; w++) begin
      spi_buffer[2 * (w - 16)] = codes[w][31:16];
      spi_buffer[2 * (w - 16) + 1] = codes[w][15:0];
    end
    spi_frame(0, CODE_DATA, 32);
    expect_reg(CODE_ADDR, 16'h0020, "second half of a code");

    // One-bin search with a rejected start in the middle
    note("search with a rejected start");
    spi_buffer[0] = 16'h0008;
    spi_buffer[1] = 16'h0008;
    spi_buffer[2] = 16'h0200;
    spi_frame(0, ACQ_DOPP_START, 3);
    write_checked(INPUT, 16'h0002, 16'hFFFF);
    write_checked(IRQ_ENABLE, IRQ_ACQ_DONE, 16'hFFFF);
    start_search(search_value(0, 0, 1, 1));
    search_cycle = core_cycles();
    expect_reg(ACQ_START, search_value(0, 0, 1, 1), "ACQ_START read back");
    read_reg(ACQ_STATUS, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b0 || value[12:10] !== 3'd0)
      error($sformatf("ACQ_STATUS 0x%04h after a start", value));
    write_reg(ACQ_START, search_value(5, 0, 15, 2));
    expect_reg(ACQ_START, search_value(5, 0, 15, 2), "ACQ_START read back after a rejected start");
    read_reg(ACQ_STATUS, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b1 || value[12:10] !== 3'd0)
      error($sformatf("ACQ_STATUS 0x%04h after a start during a search, expected BUSY, REJECTED and user 0", value));

    // Write user 7's code while the search reads the code memory. Its passes run
    // from at most two code periods after the start for 131,000 cycles.
    wait_cycles(int'(search_cycle + 90000 - core_cycles()));
    load_code(7);
    if (irq === 1'b1)
      error("the code load did not fall inside the search");

    // Test writes of 0 and 1 on its ACQ_DONE and measure the clear-to-irq latency
    wait_irq(budget);
    spi_frame(1, ACQ_STATUS, 5);
    result_status = spi_buffer[0];
    result_phase = spi_buffer[1];
    result_peak = spi_buffer[2];
    result_stamp = spi_buffer[4];
    if (result_status[3:0] !== 4'b0110 || result_status[12:10] !== 3'd0 || result_phase !== 16'(phase))
      error($sformatf("search for user 0 gave status 0x%04h phase %0d, expected FOUND, REJECTED, phase %0d",
                      result_status, result_phase, phase));
    check_peak(0, phase, 16'h0008, 16'h0008, 2);
    write_reg(IRQ_STATUS, 16'h0000);
    write_reg(IRQ_STATUS, 16'h001E);
    expect_reg(IRQ_STATUS, IRQ_ACQ_DONE, "W1C with zeros on ACQ_DONE");
    check_irq();
    write_reg(IRQ_STATUS, IRQ_ACQ_DONE);
    target = spi_last_rise;
    #(400.0);
    clear_latency = irq_fall_time - target;
    if (irq !== 1'b0 || clear_latency < 0.0)
      error("irq did not fall after ACQ_DONE was cleared");
    expect_reg(IRQ_STATUS, 16'h0000, "W1C of ACQ_DONE");

    // Place the last bit of a clear around the cycle that sets ACQ_DONE. irq must
    // rise in every trial: a clear in the set cycle must leave the bit set. The
    // first search only measures the start-to-irq latency, because the search
    // above may have waited for its snapshot.
    note("write 1 to clear against a set in the same cycle");
    for (int trial = 0; trial < 4; trial++) begin
      start_search(search_value(trial == 3 ? 7 : 0, 0, trial == 2 ? 0 : 1, 1));
      target = spi_last_rise;
      read_reg(ACQ_STATUS, value);
      if (value[2] !== 1'b0)
        error($sformatf("ACQ_STATUS 0x%04h: REJECTED not cleared by an accepted start", value));
      // DWELLS 0 is taken as one dwell, so this trial's timing is the same
      if (trial == 2)
        expect_reg(ACQ_START, search_value(0, 0, 0, 1), "ACQ_START read back with DWELLS 0");
      rises_before = irq_rises;
      if (trial == 0) begin
        wait_irq(budget);
        rise_latency = irq_rise_time - target;
        note($sformatf("start to irq %.1f ns, clear to irq %.1f ns", rise_latency, clear_latency));
        write_reg(IRQ_STATUS, IRQ_ACQ_DONE);
        continue;
      end
      spi_fixed_start = target + rise_latency - clear_latency + real'(trial - 2) * period_ns +
                        random_real(-0.3, 0.3) * period_ns - 2320.0;
      write_reg(IRQ_STATUS, IRQ_ACQ_DONE);
      target = spi_last_rise;
      #(2000.0);
      read_reg(IRQ_STATUS, value);
      if (irq_rises == rises_before)
        error($sformatf("trial %0d: ACQ_DONE was lost to a W1C write in the cycle that set it", trial));
      note($sformatf("trial %0d: clear %.1f core cycles after the set, ACQ_DONE %0s", trial,
                     (target + clear_latency - irq_rise_time) / period_ns, value[0] ? "kept" : "cleared"));
      if (value[0])
        write_reg(IRQ_STATUS, IRQ_ACQ_DONE);
    end
    check_irq();

    // The last trial searched user 7 with the code written during the first search
    spi_frame(1, ACQ_STATUS, 5);
    result_status = spi_buffer[0];
    result_phase = spi_buffer[1];
    result_peak = spi_buffer[2];
    result_stamp = spi_buffer[4];
    if (result_status[1] !== 1'b1 || result_status[12:10] !== 3'd7 || result_phase !== 16'(OTHER_PHASE))
      error($sformatf("search for user 7 gave status 0x%04h phase %0d, expected FOUND, user 7, phase %0d",
                      result_status, result_phase, OTHER_PHASE));
    check_peak(7, OTHER_PHASE, 16'h0008, 16'h0008, 2);
  endtask

  // ------------------------------------------------------------------
  // Runs acq and acq_limits: model cases and the hand-off
  // ------------------------------------------------------------------

  logic [15:0] case_expect [16];
  logic [11:0] case_samples [PERIOD_SAMPLES];

  // With first_snapshot the search is started before the first snapshot is
  // complete, so its only dwell must take that snapshot (stamp 0).
  task automatic run_acq_case(input string name, input bit first_snapshot);
    string adc_path;
    string expect_path;
    int user;
    int bin_count;
    int dwells;

    adc_path = $sformatf("tests/cases/acq_%s.adc.hex", name);
    expect_path = $sformatf("tests/cases/acq_%s.exp.hex", name);
    require_file(adc_path);
    require_file(expect_path);
    $readmemh(expect_path, case_expect);
    $readmemh(adc_path, case_samples);
    user = case_expect[0][2:0];
    dwells = case_expect[0][7:4];
    bin_count = case_expect[0][13:8] + 1;
    if (dwells == 0)
      dwells = 1;
    if (dwells > 10)
      dwells = 10;
    note($sformatf("case %s: user %0d, %0d bins, %0d dwells", name, user, bin_count, dwells));

    // Play the file from sample 0 after a reset
    assert_reset();
    for (int k = 0; k < PERIOD_SAMPLES; k++)
      source.file_samples[k] = case_samples[k];
    source.mode = source.MODE_FILE;
    chip_reset();
    load_code(user);
    for (int k = 0; k < 4; k++)
      spi_buffer[k] = case_expect[k + 1];
    spi_frame(0, ACQ_DOPP_START, 4);
    write_reg(INPUT, case_expect[5]);
    write_reg(IRQ_ENABLE, IRQ_ACQ_DONE);
    spi_frame(1, ACQ_DOPP_START, 4);
    for (int k = 0; k < 4; k++) begin
      if (spi_buffer[k] !== (case_expect[k + 1] & reg_mask[ACQ_DOPP_START + k]))
        error($sformatf("case %s: register 0x%02h reads 0x%04h", name, ACQ_DOPP_START + k, spi_buffer[k]));
    end
    if (first_snapshot && source.sample_index > PERIOD_SAMPLES - 100)
      error("the search could not be started in the first code period");
    start_search(case_expect[0]);
    finish_search(search_cycles(bin_count, dwells) + 3 * 38333);
    if (result_status[1] !== case_expect[6][0] || result_status[9:4] !== case_expect[7][5:0] ||
        result_phase !== case_expect[8] || result_peak !== case_expect[9] || result_next !== case_expect[10] ||
        result_status[12:10] !== 3'(user) || result_status[3] !== 1'b0)
      error($sformatf("case %s: found %0d bin %0d phase %0d peak %0d next %0d user %0d, model gives found %0d bin %0d phase %0d peak %0d next %0d",
                      name, result_status[1], result_status[9:4], result_phase, result_peak, result_next,
                      result_status[12:10], case_expect[6][0], case_expect[7], case_expect[8], case_expect[9],
                      case_expect[10]));
    else
      note($sformatf("case %s matches the model", name));
    if (first_snapshot && result_stamp !== 16'h0000)
      error($sformatf("case %s: ACQ_STAMP %0d, expected 0 for the first snapshot after reset", name, result_stamp));
  endtask

  task automatic run_acq();
    budget = 3200000;
    build_register_map();
    run_acq_case("phase0", 1);
    run_acq_case("phase17", 0);
    run_acq_case("phase2045", 0);
    run_acq_case("quarter", 0);
    run_acq_case("crosscorr", 0);
    run_acq_case("midbin", 0);
  endtask

  // Wait until LOCK shows the given bits, polling every tenth of a code period
  task automatic wait_lock(input logic [7:0] bits, input int periods, output logic [15:0] value);
    longint stop;
    stop = core_cycles() + longint'(periods) * 38333;
    value = 0;
    while ((value[7:0] & bits) != bits && core_cycles() < stop) begin
      wait_cycles(3833);
      read_reg(LOCK, value);
    end
    if ((value[7:0] & bits) != bits)
      error($sformatf("LOCK is 0x%04h after %0d code periods, expected bits 0x%02h", value, periods, bits));
    else
      note($sformatf("LOCK 0x%04h", value));
  endtask

  task automatic run_acq_limits();
    logic [15:0] value;
    int phase;
    longint distance;

    budget = 3400000;
    build_register_map();
    run_acq_case("fullscale", 0);
    run_acq_case("symflip", 0);

    // Hand a found user to its channel
    note("hand-off");
    assert_reset();
    phase = 1500;
    clear_users();
    set_user(2, 5.0, phase, bin_hertz(32));

    // Word 32 turns the carrier by almost exactly one cycle per code period, so
    // the phase is near 0 on every chip 0, where the channel's NCO starts
    source.phase_sample[2] = 2 * phase;
    source.carrier_phase[2] = 0.0;
    source.noise_sigma = 0.5;
    source.mode = source.MODE_USERS;
    chip_reset();
    load_code(2);
    spi_buffer[0] = 16'h0020;
    spi_buffer[1] = 16'h0008;
    spi_buffer[2] = 16'h0200;
    spi_frame(0, ACQ_DOPP_START, 3);
    write_reg(INPUT, 16'h0002);
    write_reg(IRQ_ENABLE, IRQ_ACQ_DONE);
    start_search(search_value(2, 1, 1, 1));
    finish_search(search_cycles(1, 1));
    if (result_status[1] !== 1'b1 || result_status[3] !== 1'b1 || result_status[9:4] !== 6'd0 ||
        result_phase !== 16'(phase))
      error($sformatf("hand-off search: status 0x%04h phase %0d, expected FOUND, HANDED_OFF, bin 0, phase %0d",
                      result_status, result_phase, phase));
    // The INPUT write in code period 0 changes the shift, which drops the first snapshot
    if (result_stamp !== 16'h0001)
      error($sformatf("hand-off search: ACQ_STAMP %0d, expected 1, the first snapshot after the shift change", result_stamp));
    check_peak(2, phase, 16'h0020, 16'h0008, 2);
    expect_reg(CHAN_ENABLE, 16'h0004, "CHAN_ENABLE after the hand-off");
    spi_frame(1, channel_reg(2, CH_CARRIER_HI), 5);
    if ({spi_buffer[0], spi_buffer[1]} !== 32'h0010_0000 || spi_buffer[4][0] !== 1'b1)
      error($sformatf("channel 2 after the hand-off: carrier 0x%04h%04h status 0x%04h", spi_buffer[0], spi_buffer[1],
                      spi_buffer[4]));
    write_reg(IRQ_STATUS, 16'h001F);
    write_reg(IRQ_ENABLE, IRQ_LOCK_CHANGE);
    wait_lock(8'h04, 30, value);
    check_lock_pad(value);
    expect_reg(IRQ_STATUS, IRQ_LOCK_CHANGE, "LOCK_CHANGE after lock");
    check_irq();

    // Writes to a running channel change only its start word
    spi_buffer[0] = 16'h1234;
    spi_buffer[1] = 16'h5678;
    spi_frame(0, channel_reg(2, CH_CARRIER_HI), 2);
    spi_frame(1, channel_reg(2, CH_CARRIER_HI), 2);
    distance = longint'($signed({spi_buffer[0], spi_buffer[1]})) - 64'sh0010_0000;
    if (distance > 4096 || distance < -4096)
      error($sformatf("channel 2 carrier reads 0x%04h%04h after a write while it runs", spi_buffer[0], spi_buffer[1]));
    write_reg(channel_reg(2, CH_START), 16'(phase + 700));
    wait_cycles(38333);
    read_reg(LOCK, value);
    if (value[2] !== 1'b1)
      error("channel 2 lost lock after a CH_START while it runs");

    // A hand-off to a running channel is ignored
    write_reg(IRQ_ENABLE, IRQ_ACQ_DONE);
    start_search(search_value(2, 1, 1, 1));
    finish_search(search_cycles(1, 1));
    if (result_status[1] !== 1'b1 || result_status[3] !== 1'b0)
      error($sformatf("hand-off to a running channel: status 0x%04h, expected FOUND without HANDED_OFF", result_status));
    check_peak(2, phase, 16'h0020, 16'h0008, 2);

    // Stop the channel from the host
    write_reg(CHAN_ENABLE, 16'h0000);
    wait_cycles(38333);
    read_reg(channel_reg(2, CH_STATUS), value);
    if (value[1:0] !== 2'b00)
      error($sformatf("channel 2 status 0x%04h after CHAN_ENABLE was cleared", value));
    check_lock_pad(value);
    if (value !== 16'h0000)
      error($sformatf("LOCK 0x%04h after the channel stopped", value));
  endtask

  // ------------------------------------------------------------------
  // Runs cltu and fullscale_track: CLTUs from the ADC pads
  // ------------------------------------------------------------------

  // Pad time of the adc_clk edge that takes a sample
  function automatic real sample_time(input longint index);
    longint first;
    first = longint'($ceil((reset_release_time - ADC_OFFSET) / (2.0 * ADC_HALF)));
    return ADC_OFFSET + real'(first + index + 2) * 2.0 * ADC_HALF;
  endfunction

  // Core cycle of cmd_clk (0 to 3, counted from its rising edge) in which a time falls
  function automatic int cmd_quarter(input real when);
    real offset;
    offset = when - cmd_first_rise;
    offset = offset - $floor(offset / (4.0 * period_ns)) * 4.0 * period_ns;
    return $rtoi($floor(offset / period_ns));
  endfunction

  // Copy the stream to a user of the source, its symbol 0 in the given code period
  task automatic play_stream(input int user, input longint first_period);
    for (int k = 0; k < symbol_count && k < source.STREAM_MAX; k++)
      source.stream[user][k] = symbols[k];
    source.stream_count[user] = symbol_count;
    source.stream_period[user] = first_period;
  endtask

  function automatic int start_sequence_end();
    logic [15:0] window;
    window = 0;
    for (int k = 0; k < symbol_count; k++) begin
      window = {window[14:0], symbols[k]};
      if (k >= 15 && ($countones(window ^ 16'hEB90) <= 1 || $countones(window ^ 16'h146F) <= 1))
        return k;
    end
    return -1;
  endfunction

  task automatic run_cltu();
    localparam int LEAD = 20;
    localparam int SHARED_PHASE = 1900;
    int phases [6];
    real hertz [6];
    longint start_sample;
    longint first_period;
    longint epoch;
    int last_start;
    int pulses_before;
    int pulses;
    logic [15:0] value;

    budget = 6400000;
    build_register_map();
    hertz = '{310.0, -270.0, 440.0, -150.0, 205.0, -380.0};
    assert_reset();
    clear_users();
    for (int u = 0; u < 6; u++)
      set_user(u, 3.0, 150 + 500 * u, hertz[u]);
    source.noise_sigma = 3.0;
    source.mode = source.MODE_USERS;
    chip_reset();
    clear_expected();
    read_symbol_file("short");
    last_start = start_sequence_end();
    if (last_start < LEAD)
      fail_now("cltu_short has no start sequence after its lead-in");
    for (int u = 0; u < 6; u++) begin
      load_code(u);
      read_command_file("short", u);
    end
    write_reg(IRQ_ENABLE, IRQ_START_FOUND | IRQ_CLTU_END);

    // Place the start sequence epochs of users 0 to 3 in the four core cycles of cmd_clk
    first_period = source.sample_index / PERIOD_SAMPLES + 1;
    for (int u = 0; u < 4; u++) begin
      phases[u] = 150 + 500 * u;
      for (int k = 0; k < 8; k++) begin
        epoch = 2 * (150 + 500 * u + k) + (first_period + last_start - LEAD + 1) * PERIOD_SAMPLES;
        if (cmd_quarter(sample_time(epoch)) == u) begin
          phases[u] = 150 + 500 * u + k;
          break;
        end
      end
    end

    // Users 4 and 5 share a phase, so their dumps and start sequences meet
    phases[4] = SHARED_PHASE;
    phases[5] = SHARED_PHASE;
    for (int u = 0; u < 6; u++) begin
      source.chip0_sample[u] = 2 * phases[u];
      play_stream(u, first_period - LEAD);
    end

    // Start the channels in order of phase, user 5 one code period later
    wait_sample(first_period * PERIOD_SAMPLES);
    for (int u = 0; u < 6; u++) begin
      start_channel(u, phases[u], start_sample);
      if (start_sample / PERIOD_SAMPLES != first_period + (u == 5 ? 1 : 0))
        error($sformatf("channel %0d started in code period %0d", u, start_sample / PERIOD_SAMPLES));
      epoch = 2 * phases[u] + (first_period + last_start - LEAD + 1) * PERIOD_SAMPLES;
      note($sformatf("user %0d: start sequence ends at the epoch of sample %0d, cmd_clk cycle %0d", u, epoch,
                     cmd_quarter(sample_time(epoch))));
    end
    pulses_before = pad_check.strobe_pulses;

    // Wait for lock, then for the CLTUs
    wait_lock(8'h3F, 16, value);
    check_lock_pad(value);
    wait_delivered(longint'(symbol_count - LEAD + 4) * 38333, "cltu_short");
    pulses = pad_check.strobe_pulses - pulses_before;
    if (pulses < 5 || pulses > 6)
      error($sformatf("%0d sync_strobe pulses, expected one for each of users 0 to 3 and one or two for users 4 and 5",
                      pulses));
    read_reg(IRQ_STATUS, value);
    if ((value & 16'h0007) !== (IRQ_START_FOUND | IRQ_CLTU_END))
      error($sformatf("IRQ_STATUS 0x%04h after the CLTUs, expected START_FOUND and CLTU_END", value));
    check_irq();
    for (int u = 0; u < 6; u++) begin
      spi_frame(1, channel_reg(u, CH_CARRIER_HI), 7);
      note($sformatf("channel %0d carrier 0x%04h%04h status 0x%04h prompt %0d %0d", u, spi_buffer[0], spi_buffer[1],
                     spi_buffer[4], $signed(spi_buffer[5]), $signed(spi_buffer[6])));
    end
    read_reg(LOCK, value);
    if (value[5:0] !== 6'h3F)
      error($sformatf("LOCK 0x%04h at the end", value));
  endtask

  task automatic run_fullscale_track();
    localparam int LEAD = 4;
    int phase;
    longint start_sample;
    longint first_period;
    int pulses_before;
    bit full;
    logic [15:0] value;

    // +full runs on to the record, which takes 130 code periods more
    full = $test$plusargs("full");
    budget = full ? 6400000 : 1200000;
    build_register_map();
    phase = 999;
    assert_reset();
    clear_users();
    set_user(1, 40.0, phase, -420.0);
    source.noise_sigma = 1.0;
    source.mode = source.MODE_USERS;
    chip_reset();
    clear_expected();
    stream_clear();
    stream_idle(2 * LEAD);
    stream_cltu(1, 1);
    stream_idle(8);
    load_code(1);
    write_reg(IRQ_ENABLE, IRQ_START_FOUND);
    first_period = source.sample_index / PERIOD_SAMPLES + 1;
    play_stream(1, first_period - LEAD);
    wait_sample(first_period * PERIOD_SAMPLES);
    start_channel(1, phase, start_sample);
    pulses_before = pad_check.strobe_pulses;

    // Lock, then the start sequence
    wait_lock(8'h02, 16, value);
    while (pad_check.strobe_pulses == pulses_before && core_cycles() < budget - 2 * 38333)
      wait_cycles(1000);
    if (pad_check.strobe_pulses == pulses_before)
      error("no sync_strobe for the full-scale user");
    read_reg(IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      error($sformatf("IRQ_STATUS 0x%04h after the start sequence, expected START_FOUND", value));
    check_irq();

    // Keep lock into the codeblock
    wait_cycles(2 * 38333);
    read_reg(channel_reg(1, CH_STATUS), value);
    if (value[2:0] !== 3'b111)
      error($sformatf("channel 1 status 0x%04h after the start sequence, expected enabled, locked, inside a CLTU",
                      value));
    spi_frame(1, channel_reg(1, CH_PROMPT_I), 2);
    note($sformatf("full-scale prompt %0d %0d", $signed(spi_buffer[0]), $signed(spi_buffer[1])));
    if (full)
      wait_delivered(132 * 38333, "full-scale CLTU");
    read_reg(LOCK, value);
    if (value[1] !== 1'b1)
      error("the full-scale user lost lock");
  endtask

  // ------------------------------------------------------------------
  // Run frame: framer, rings and command port through injection
  // ------------------------------------------------------------------

  // Check the user order of records taken after a stall: round robin from the first
  task automatic check_round_robin(input int first_record, input int count, input int pending [8]);
    int left [8];
    int previous;
    int user;
    int next_user;
    for (int u = 0; u < 8; u++)
      left[u] = pending[u];
    previous = -1;
    for (int r = first_record; r < first_record + count; r++) begin
      user = sink.record_user[r];
      if (previous >= 0) begin
        next_user = -1;
        for (int step = 1; step <= 8 && next_user < 0; step++) begin
          if (left[(previous + step) % 8] > 0)
            next_user = (previous + step) % 8;
        end
        if (user != next_user)
          error($sformatf("record %0d went to user %0d, round robin after user %0d gives %0d", r, user, previous,
                          next_user));
      end
      left[user] = left[user] - 1;
      previous = user;
    end
  endtask

  task automatic run_frame();
    logic [15:0] value;
    int first_record;
    int pending [8];
    int cut;
    longint stop;
    int pulses_before;

    budget = 300000;
    build_register_map();
    assert_reset();
    clear_users();
    source.noise_sigma = 4.0;
    source.mode = source.MODE_USERS;
    sink.ready_mode = sink.READY_RANDOM;
    sink.ready_percent = 70;
    chip_reset();
    clear_expected();
    write_reg(IRQ_ENABLE, 16'h001F);
    pulses_before = pad_check.strobe_pulses;

    // Model cases through the injection port
    note("cltu_two, cltu_inverted and cltu_ring");
    read_symbol_file("two");
    read_command_file("two", 1);
    inject_stream(1);
    read_symbol_file("inverted");
    read_command_file("inverted", 2);
    inject_stream(2);
    read_symbol_file("ring");
    read_command_file("ring", 7);
    inject_stream(7);
    wait_delivered(20000, "model CLTUs");
    expect_reg(IRQ_STATUS, IRQ_START_FOUND | IRQ_CLTU_END, "IRQ_STATUS after the model CLTUs");
    check_irq();
    write_reg(IRQ_STATUS, 16'h001F);

    // Two CLTUs of one codeblock each arrive while cmd_ready is low
    note("two CLTUs behind a stall");
    sink.ready_mode = sink.READY_LOW;
    stream_clear();
    stream_cltu(3, 1);
    stream_idle(16);
    stream_cltu(3, 1);
    inject_stream(3);
    wait_cycles(2000);
    read_reg(channel_reg(3, CH_STATUS), value);
    if (value[14:8] < 7'd1 || value[14:8] > 7'd2)
      error($sformatf("user 3 ring holds %0d records, expected 2 (or 1 with one in the port)", value[14:8]));
    if (cmd_valid !== 1'b1 || cmd_start !== 1'b1 || cmd_user !== 3'd3)
      error("the first byte is not presented while cmd_ready is low");
    sink.ready_mode = sink.READY_RANDOM;
    wait_delivered(2000, "two CLTUs");

    // Round robin between users with records waiting
    note("round robin");
    sink.ready_mode = sink.READY_LOW;
    for (int u = 0; u < 8; u++)
      pending[u] = 0;
    stream_clear();
    stream_cltu(2, 3);
    inject_stream(2);
    pending[2] = 3;
    stream_clear();
    stream_cltu(6, 2);
    inject_stream(6);
    pending[6] = 2;
    stream_clear();
    stream_cltu(5, 2);
    inject_stream(5);
    pending[5] = 2;
    stream_clear();
    stream_cltu(0, 1);
    inject_stream(0);
    pending[0] = 1;
    first_record = sink.records;
    sink.ready_mode = sink.READY_HIGH;
    wait_delivered(4000, "round robin");
    check_round_robin(first_record, 8, pending);

    // Fill user 4's ring with cmd_ready low
    note("full ring");
    sink.ready_mode = sink.READY_LOW;
    write_reg(IRQ_STATUS, 16'h001F);
    write_reg(IRQ_ENABLE, IRQ_RING_OVERFLOW);
    stream_clear();
    stream_cltu(4, 70);
    inject_stream(4);
    wait_cycles(2000);
    read_reg(channel_reg(4, CH_STATUS), value);
    note($sformatf("user 4 ring holds %0d records", value[14:8]));
    if (value[14:8] !== 7'd64)
      error($sformatf("user 4 ring holds %0d records, expected 64", value[14:8]));
    expect_reg(OVERFLOW, 16'h0010, "OVERFLOW after a full ring");
    if (irq !== 1'b1)
      error("irq is low with RING_OVERFLOW set and enabled");
    check_irq();
    write_reg(OVERFLOW, 16'h00EF);
    expect_reg(OVERFLOW, 16'h0010, "OVERFLOW after writing ones to other bits");
    write_reg(OVERFLOW, 16'h0010);
    expect_reg(OVERFLOW, 16'h0000, "OVERFLOW after W1C");
    write_reg(IRQ_STATUS, IRQ_RING_OVERFLOW);
    expect_reg(IRQ_STATUS, IRQ_START_FOUND, "IRQ_STATUS after clearing RING_OVERFLOW");
    check_irq();

    // Release: the CLTU is cut after the ring and the kept record
    first_record = sink.records;
    sink.ready_mode = sink.READY_RANDOM;
    stop = core_cycles() + 20000;
    while (!(sink.records > first_record && sink.record_last[sink.records - 1]) && core_cycles() < stop)
      wait_cycles(100);
    wait_cycles(500);
    cut = sink.records - first_record;
    note($sformatf("cut CLTU delivered %0d records", cut));
    if (cut < 64 || cut > 66)
      error($sformatf("the cut CLTU gave %0d records, expected the 64 in the ring and the kept one", cut));
    for (int r = 0; r < cut; r++) begin
      if (sink.record_user[first_record + r] !== 3'd4 ||
          sink.record_data[first_record + r] !== expected[4][r][55:0] ||
          sink.record_first[first_record + r] !== (r == 0) || sink.record_last[first_record + r] !== (r == cut - 1))
        error($sformatf("record %0d of the cut CLTU is user %0d first %b last %b data %h, expected data %h", r,
                        sink.record_user[first_record + r], sink.record_first[first_record + r],
                        sink.record_last[first_record + r], sink.record_data[first_record + r],
                        expected[4][r][55:0]));
    end
    record_cursor = sink.records;
    checked_count[4] = expected_count[4];

    // The next CLTU of the same user comes through whole
    stream_clear();
    stream_cltu(4, 2);
    inject_stream(4);
    wait_delivered(4000, "CLTU after the cut");
    expect_reg(OVERFLOW, 16'h0000, "OVERFLOW at the end");

    // One pulse for each start sequence: 5 in the model cases and 8 of our own
    if (pad_check.strobe_pulses - pulses_before != 13)
      error($sformatf("%0d sync_strobe pulses for 13 start sequences", pad_check.strobe_pulses - pulses_before));
  endtask

  // ------------------------------------------------------------------
  // Run resets: rst_n at each cmd_clk phase, ADC_RESET
  // ------------------------------------------------------------------

  task automatic run_resets();
    logic [15:0] value;
    int records_before;
    int phase;
    longint start_sample;
    real set_time;
    real clear_time;
    longint stop_low;
    longint stop_high;
    longint resume_low;
    longint resume_high;
    longint skip_low;
    longint skip_high;
    int found_phase;
    bit matched;
    real rise_time;
    int cuts;
    int pulses_before;

    budget = 600000;
    build_register_map();
    assert_reset();
    clear_users();
    source.noise_sigma = 4.0;
    source.mode = source.MODE_USERS;
    sink.ready_mode = sink.READY_RANDOM;
    sink.ready_percent = 80;
    chip_reset();
    pulses_before = pad_check.strobe_pulses;

    for (int slot = 0; slot < 4; slot++) begin
      note($sformatf("rst_n in core cycle %0d after cmd_clk rises", slot));
      clear_expected();
      sink.ready_mode = sink.READY_LOW;
      stream_clear();
      stream_cltu(0, 30);
      inject_stream(0);
      sink.ready_mode = sink.READY_RANDOM;

      // Assert rst_n while the third byte of a record is presented
      forever begin
        @(posedge cmd_clk);
        rise_time = $realtime;
        #0.5;
        if (sink.records - record_cursor >= 8 && sink.part_count == 2)
          break;
      end
      #(rise_time + real'(slot) * period_ns + (slot == 0 ? 0.1 : random_real(0.2, 0.8)) * period_ns - $realtime);
      records_before = sink.records;
      cuts = sink.reset_cuts;
      rst_n = 1'b0;
      #(real'(6 + slot) * period_ns);

      // Serve a frame whose spi_cs_n falls 1 ns after rst_n rises
      fork
        release_reset();
        begin
          @(posedge rst_n);
          #1;
          read_reg(CHIP_ID, value);
          if (value !== 16'h5443)
            error($sformatf("CHIP_ID reads 0x%04h in the first frame after rst_n", value));
        end
      join
      if (sink.reset_cuts == cuts)
        error("no record was in progress when rst_n fell");

      // Only the records before the reset count, and the cut CLTU is dropped
      check_records();
      if (sink.records != records_before)
        error("records arrived after rst_n fell");
      clear_expected();
      wait_cycles(2000);
      if (sink.records != record_cursor)
        error("records arrived after the reset without a new CLTU");
      stream_clear();
      stream_cltu(0, 2);
      inject_stream(0);
      wait_delivered(4000, "CLTU after rst_n");
    end

    if (pad_check.strobe_pulses - pulses_before != 8)
      error($sformatf("%0d sync_strobe pulses for 8 start sequences", pad_check.strobe_pulses - pulses_before));

    // ADC_RESET while a user is present, before the first snapshot is complete
    note("ADC_RESET");
    phase = 1300;
    set_user(6, 5.0, phase, 0.0);
    source.noise_sigma = 2.0;
    assert_reset();
    chip_reset();
    load_code(6);
    write_reg(INPUT, 16'h0002);
    write_reg(ACQ_THRESHOLD, 16'h0200);
    write_reg(IRQ_ENABLE, IRQ_ACQ_DONE);
    wait_sample(PERIOD_SAMPLES / 2);
    write_reg(CONTROL, 16'h0001);
    set_time = spi_last_rise;
    wait_us(120.0);
    write_reg(CONTROL, 16'h0000);
    clear_time = spi_last_rise;

    // Bound the samples that were skipped, from the write and effect times
    stop_low = edge_sample(set_time) - 4;
    stop_high = edge_sample(set_time + 300.0);
    resume_low = edge_sample(clear_time) + 2;
    resume_high = edge_sample(clear_time + 300.0) + 3;
    skip_low = resume_low - stop_high - 1;
    skip_high = resume_high - stop_low - 1;
    note($sformatf("ADC_RESET skipped %0d to %0d samples", skip_low, skip_high));
    wait_sample(resume_high + 2 * PERIOD_SAMPLES + 40);
    start_search(search_value(6, 0, 1, 1));
    finish_search(search_cycles(1, 1) + 38333);
    matched = 0;
    for (longint skip = skip_low; skip <= skip_high; skip++) begin
      found_phase = modulo(2 * phase - skip, PERIOD_SAMPLES);
      if (result_phase == found_phase / 2 || result_phase == ((found_phase + 1) / 2) % 2046)
        matched = 1;
    end
    if (result_status[1] !== 1'b1 || !matched)
      error($sformatf("after ADC_RESET the user is at phase %0d (found %0d), expected a skip of %0d to %0d samples",
                      result_phase, result_status[1], skip_low, skip_high));
    if (result_stamp == 0)
      error("ACQ_STAMP is 0 after ADC_RESET: the sample count did not go on");
  endtask

  // Sample taken at the first adc_clk edge at or after a time
  function automatic longint edge_sample(input real when);
    longint first;
    longint edge_index;
    first = longint'($ceil((reset_release_time - ADC_OFFSET) / (2.0 * ADC_HALF)));
    edge_index = longint'($ceil((when - ADC_OFFSET) / (2.0 * ADC_HALF)));
    return edge_index - first - 2;
  endfunction

  // ------------------------------------------------------------------
  // Run workload: timed search beside tracking and command traffic
  // ------------------------------------------------------------------

  longint irq_rise_cycle = 0;

  always @(posedge irq)
    irq_rise_cycle = core_cycles();

  task automatic run_workload();
    int phases [4];
    longint start_sample;
    longint start_cycle;
    longint search_time;
    bit injecting;
    int blocks;
    logic [15:0] value;

    budget = 1000000;
    build_register_map();
    phases = '{40, 300, 1100, 1100};
    assert_reset();
    clear_users();
    // User 0 sits near phase 0, so segment A holds almost the whole snapshot and
    // the neighbouring bins keep only about two thirds of its |I| + |Q|
    set_user(0, 4.0, phases[0], bin_hertz(-8));
    set_user(1, 3.0, phases[1], 210.0);
    set_user(2, 3.0, phases[2], -330.0);
    set_user(3, 3.0, phases[3], 120.0);
    source.noise_sigma = 3.0;
    source.mode = source.MODE_USERS;
    sink.ready_mode = sink.READY_RANDOM;
    sink.ready_percent = 90;
    chip_reset();
    clear_expected();
    for (int u = 0; u < 4; u++)
      load_code(u);
    spi_buffer[0] = 16'hFFE8;
    spi_buffer[1] = 16'h0010;
    spi_buffer[2] = 16'h0200;
    spi_frame(0, ACQ_DOPP_START, 3);
    write_reg(INPUT, 16'h0002);
    write_reg(IRQ_ENABLE, IRQ_ACQ_DONE);

    // Track users 1 to 3. Users 2 and 3 share a phase, so their dumps meet.
    wait_sample((source.sample_index / PERIOD_SAMPLES + 1) * PERIOD_SAMPLES);
    for (int u = 1; u < 4; u++)
      start_channel(u, phases[u], start_sample);

    // Time a four-bin search from spi_cs_n rising to irq rising. Meanwhile CLTUs are
    // injected for user 1, whose own symbols must then be dropped, and unused codes
    // are written while the code memories are read.
    wait_sample(2 * PERIOD_SAMPLES + 40);
    read_reg(CAPABILITY, capability);
    note("timed search");
    start_search(search_value(0, 0, 1, 4));
    start_cycle = core_cycles();
    injecting = 1;
    fork
      begin
        wait_irq(budget);
        injecting = 0;
      end
      while (injecting) begin
        stream_clear();
        blocks = 1 + $urandom % 4;
        stream_cltu(1, blocks);
        stream_idle(16);
        inject_stream(1);
        load_code(6 + $urandom % 2);
      end
    join
    search_time = irq_rise_cycle - start_cycle;
    $display("FIGURE acq_bin_cycles %0d", search_time / 4);
    $display("FIGURE acq_correlators %0d", capability[6:0]);
    note($sformatf("search took %0d core cycles, %0d per bin, %0d per bin times correlators", search_time,
                   search_time / 4, search_time / 4 * capability[6:0]));
    if (search_time / 4 * capability[6:0] > 4266000)
      error("acquisition cycles per bin times correlators exceed 4,266,000");
    finish_search(10000);
    if (result_status[1] !== 1'b1 || result_status[9:4] !== 6'd1 || result_phase !== 16'(phases[0]))
      error($sformatf("timed search: status 0x%04h phase %0d, expected FOUND, bin 1, phase %0d", result_status,
                      result_phase, phases[0]));
    check_peak(0, phases[0], 16'hFFE8, 16'h0010, 2);
    if (result_status[9:4] !== 6'd1) begin
      for (longint period = longint'(result_stamp) - 3; period <= longint'(result_stamp); period++)
        note($sformatf("bin 1 over the snapshot of code period %0d would give %0d", period,
                       spec_metric(0, phases[0], 16'hFFF8, period, 2)));
    end

    // Records of the injected user, and lock of the tracked ones
    wait_delivered(20000, "injected CLTUs");
    wait_lock(8'h0E, 8, value);
    check_lock_pad(value);
    for (int u = 1; u < 4; u++) begin
      spi_frame(1, channel_reg(u, CH_STATUS), 3);
      note($sformatf("channel %0d status 0x%04h prompt %0d %0d", u, spi_buffer[0], $signed(spi_buffer[1]),
                     $signed(spi_buffer[2])));
    end
  endtask

  // ------------------------------------------------------------------
  // Run loops: first dumps and carrier updates against the loop engine
  // ------------------------------------------------------------------

  localparam int COS_TABLE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SIN_TABLE [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic int magnitude16(input logic [15:0] value);
    int signed_value;
    signed_value = int'($signed(value));
    return (signed_value < 0) ? -signed_value : signed_value;
  endfunction

  // Prompt dump of the first code period after a start, from the specification's
  // channel: both NCOs at 0 on chip 0, exactly four samples per chip
  task automatic first_dump(input int user, input longint start_sample, input logic [31:0] word, input int shift,
                            output logic [15:0] prompt_i, output logic [15:0] prompt_q);
    logic [31:0] phase;
    int y_i;
    int y_q;
    int k;
    int chip;
    int sign;
    longint sum_i;
    longint sum_q;
    phase = 0;
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < PERIOD_SAMPLES; j++) begin
      y_i = $signed(source.history_i[(start_sample + j) % HISTORY_SAMPLES]);
      y_q = $signed(source.history_q[(start_sample + j) % HISTORY_SAMPLES]);
      k = phase[31:29];
      chip = j / 4;
      sign = codes[user * 32 + chip / 32][chip % 32] ? -1 : 1;
      sum_i += sign * (y_i * COS_TABLE[k] + y_q * SIN_TABLE[k]);
      sum_q += sign * (y_q * COS_TABLE[k] - y_i * SIN_TABLE[k]);
      phase = phase + word;
    end
    prompt_i = saturate16(sum_i >>> shift);
    prompt_q = saturate16(sum_q >>> shift);
  endtask

  // Loop state of each channel, as the loop engine keeps it
  logic [31:0] loop_word [8];
  logic [7:0]  loop_fraction [8];
  int          loop_error [8];
  int          loop_p [8];
  int          loop_q [8];
  int          loop_count [8];
  bit          loop_locked [8];
  int          loop_kp = 16'h3000;
  int          loop_ki = 16'h2000;
  int          loop_level = 16'h0100;

  task automatic loop_restart(input int user, input logic [31:0] word);
    loop_word[user] = word;
    loop_fraction[user] = 0;
    loop_error[user] = 0;
    loop_p[user] = 0;
    loop_q[user] = 0;
    loop_count[user] = 0;
    loop_locked[user] = 0;
  endtask

  // Apply one dump to the model with the loop engine's equations
  task automatic loop_step(input int user, input logic [15:0] prompt_i, input logic [15:0] prompt_q);
    logic [14:0] bits;
    int shift;
    logic [15:0] norm_i;
    logic [15:0] norm_q;
    int value_i;
    int value_q;
    int error;
    int error_step;
    longint alignment;
    longint rotation;
    longint assist;
    bit good;
    logic [39:0] carrier;

    // Normalize and form the phase error
    bits = (prompt_i[14:0] ^ {15{prompt_i[15]}}) | (prompt_q[14:0] ^ {15{prompt_q[15]}});
    shift = 15;
    for (int b = 0; b < 15; b++) begin
      if (bits[b])
        shift = 14 - b;
    end
    norm_i = prompt_i << shift;
    norm_q = prompt_q << shift;
    value_i = int'($signed(norm_i));
    value_q = int'($signed(norm_q));
    if (value_i < 0)
      error = (value_q == -32768) ? 32767 : -value_q;
    else
      error = value_q;
    error_step = int'($signed(saturate16(longint'(error) - loop_error[user])));

    // Frequency assist from the previous normalized prompt
    alignment = ((longint'(loop_p[user]) * value_i) >>> 15) + ((longint'(loop_q[user]) * value_q) >>> 15);
    rotation = ((longint'(loop_p[user]) * value_q) >>> 14) - ((longint'(loop_q[user]) * value_i) >>> 14);
    assist = (alignment < 0) ? -rotation : rotation;

    // Lock count on the exact prompt magnitudes
    good = magnitude16(prompt_i) >= 2 * magnitude16(prompt_q) && prompt_q != 16'h8000 &&
           magnitude16(prompt_i) >= loop_level;
    if (good && loop_count[user] < 15)
      loop_count[user] = loop_count[user] + 1;
    else if (!good && loop_count[user] > 0)
      loop_count[user] = loop_count[user] - 1;
    loop_locked[user] = loop_count[user] >= 12 || (loop_locked[user] && loop_count[user] > 4);

    // Velocity-form carrier update, with an 8-bit fraction
    carrier = {loop_word[user], loop_fraction[user]};
    carrier = carrier + 40'((longint'(loop_ki) * error) >>> 6) + 40'((longint'(loop_kp) * error_step) >>> 4);
    if (!loop_locked[user])
      carrier = carrier + 40'(assist * 256);
    loop_word[user] = carrier[39:8];
    loop_fraction[user] = carrier[7:0];
    loop_error[user] = error;
    loop_p[user] = value_i >>> 1;
    loop_q[user] = value_q >>> 1;
  endtask

  // Read a channel in the middle of the code period after the given dump, check
  // its carrier word and lock flag against the model, and return its status and prompts
  task automatic check_dump(input int user, input longint start_sample, input int dump, output logic [15:0] status,
                            output logic [15:0] prompt_i, output logic [15:0] prompt_q);
    logic [31:0] word;
    wait_sample(start_sample + longint'(dump) * PERIOD_SAMPLES + PERIOD_SAMPLES / 2);
    spi_frame(1, channel_reg(user, CH_CARRIER_HI), 7);
    word = {spi_buffer[0], spi_buffer[1]};
    status = spi_buffer[4];
    prompt_i = spi_buffer[5];
    prompt_q = spi_buffer[6];
    loop_step(user, prompt_i, prompt_q);
    if (word !== loop_word[user] || status[1] !== loop_locked[user])
      error($sformatf("dump %0d of channel %0d (prompt %0d %0d): carrier 0x%08h locked %b, the loop engine gives 0x%08h locked %b",
                      dump, user, $signed(prompt_i), $signed(prompt_q), word, status[1], loop_word[user],
                      loop_locked[user]));
    loop_word[user] = word;
  endtask

  task automatic check_first_prompt(input int user, input longint start_sample, input logic [31:0] word,
                                    input int shift, input logic [15:0] prompt_i, input logic [15:0] prompt_q);
    logic [15:0] expected_i;
    logic [15:0] expected_q;
    first_dump(user, start_sample, word, shift, expected_i, expected_q);
    if (prompt_i !== expected_i || prompt_q !== expected_q)
      error($sformatf("first dump of channel %0d is %0d %0d, the specification gives %0d %0d", user,
                      $signed(prompt_i), $signed(prompt_q), $signed(expected_i), $signed(expected_q)));
    else
      note($sformatf("first dump of channel %0d is %0d %0d, as the specification gives", user, $signed(prompt_i),
                     $signed(prompt_q)));
  endtask

  // Check both channels for the dumps first to last, channel 6 a quarter period after channel 7
  task automatic check_dumps(input longint start7, input longint start6, input int first, input int last,
                             output logic [15:0] status);
    logic [15:0] prompt_i;
    logic [15:0] prompt_q;
    logic [15:0] status6;
    for (int dump = first; dump <= last; dump++) begin
      check_dump(7, start7, dump, status, prompt_i, prompt_q);
      check_dump(6, start6, dump, status6, prompt_i, prompt_q);
    end
    note($sformatf("dump %0d: channel 7 status 0x%04h carrier 0x%08h, channel 6 carrier 0x%08h", last, status,
                   loop_word[7], loop_word[6]));
  endtask

  task automatic run_loops();
    localparam int PHASE = 777;
    localparam int NOISE_PHASE = 1288;
    longint start7;
    longint start6;
    logic [31:0] word;
    logic [15:0] prompt_i;
    logic [15:0] prompt_q;
    logic [15:0] status;
    int dump;
    longint first;
    int symbol;

    budget = 1400000;
    build_register_map();
    assert_reset();
    clear_users();
    set_user(7, 6.0, PHASE, 250.0);
    source.symbol_length[7] = 2;
    source.noise_sigma = 2.0;
    source.mode = source.MODE_USERS;
    chip_reset();
    load_code(7);
    load_code(6);

    // Track user 7 and a channel on noise alone, from the reset gains. Every
    // carrier update of both must follow the loop engine, the first on a fresh state.
    note("carrier updates after a start");
    wait_sample((source.sample_index / PERIOD_SAMPLES + 1) * PERIOD_SAMPLES);
    start_channel(7, PHASE, start7);
    word = carrier_word(source.doppler_hz[7]);
    start6 = start7 + 2 * (NOISE_PHASE - PHASE);
    write_reg(channel_reg(6, CH_START), 16'(NOISE_PHASE));
    loop_restart(7, word);
    loop_restart(6, 0);
    check_dump(7, start7, 1, status, prompt_i, prompt_q);
    check_first_prompt(7, start7, word, 4, prompt_i, prompt_q);
    check_dump(6, start6, 1, status, prompt_i, prompt_q);
    check_first_prompt(6, start6, 0, 4, prompt_i, prompt_q);
    dump = 1;
    while (!loop_locked[7] && dump < 16) begin
      dump = dump + 1;
      check_dumps(start7, start6, dump, dump, status);
    end
    if (!loop_locked[7])
      error("channel 7 did not lock within 16 code periods");
    if (loop_locked[6])
      error("channel 6 locked on noise");

    // Symbols of two code periods. Dump k covers the user's code period first + k - 1,
    // and the user's symbols start in its even periods. The switch is placed so that
    // the symbol start falls at position 1, where the votes must move the offset.
    note("symbol timing");
    first = (start7 - 2 * PHASE) / PERIOD_SAMPLES;
    if (modulo(first + dump, 2) == 0) begin
      dump = dump + 1;
      check_dumps(start7, start6, dump, dump, status);
    end
    write_checked(channel_reg(7, CH_CONFIG), 16'h0041, 16'hFFFF);
    check_dumps(start7, start6, dump + 1, dump + 5, status);
    dump = dump + 5;
    if (status[5:3] !== 3'd1)
      error($sformatf("channel 7 symbol offset %0d, expected 1", status[5:3]));

    // Four-period symbols out of step with the user's, below LOCK_LEVEL for two dumps
    write_checked(channel_reg(7, CH_CONFIG), 16'h0043, 16'hFFFF);
    check_dumps(start7, start6, dump + 1, dump + 1, status);
    loop_level = 16'hFFFF;
    write_checked(LOCK_LEVEL, 16'hFFFF, 16'hFFFF);
    check_dumps(start7, start6, dump + 2, dump + 3, status);
    dump = dump + 3;
    loop_level = 16'h0100;
    write_checked(LOCK_LEVEL, 16'h0100, 16'hFFFF);

    // Stop channel 7 with its last phase error held in the state memory
    write_reg(CHAN_ENABLE, 16'h0040);
    read_reg(channel_reg(7, CH_STATUS), status);
    if (status[1:0] !== 2'b00)
      error($sformatf("channel 7 status 0x%04h after CHAN_ENABLE was cleared", status));
    note($sformatf("channel 7 stopped with phase error %0d", loop_error[7]));
    write_reg(CHAN_ENABLE, 16'h0000);

    // Restart with other gains and DUMP_SHIFT 0, which saturates the dumps. The first
    // update must start from a cleared state, not from the held phase error.
    note("carrier updates after a restart");
    loop_kp = 16'h2A1F;
    loop_ki = 16'h1C35;
    write_checked(CARRIER_KP, 16'(loop_kp), 16'hFFFF);
    write_checked(CARRIER_KI, 16'(loop_ki), 16'hFFFF);
    write_checked(channel_reg(7, CH_CONFIG), 16'h0000, 16'hFFFF);
    start_channel(7, PHASE, start7);
    loop_restart(7, word);

    // Turn the user's carrier so that both prompts of the first dump saturate
    // negative, which is the one case where the phase error wraps
    symbol = source.symbol_bit(7, (start7 - 2 * PHASE) / PERIOD_SAMPLES);
    source.carrier_phase[7] = (symbol ? 72.0 : 252.0) * PI / 180.0;
    for (int k = 1; k <= 3; k++) begin
      check_dump(7, start7, k, status, prompt_i, prompt_q);
      if (k == 1)
        check_first_prompt(7, start7, word, 0, prompt_i, prompt_q);
    end
  endtask

  // ------------------------------------------------------------------
  // Run test_mode: test_mode driven at the pads as a tester does
  // ------------------------------------------------------------------

  // Poll a channel's prompts and collect the nonzero dumps, with their sums
  task automatic collect_prompts(input int user, input int periods, output int dumps, output int sum_i,
                                 output int sum_q);
    longint stop;
    logic [31:0] last;
    dumps = 0;
    last = 0;
    sum_i = 0;
    sum_q = 0;
    stop = core_cycles() + longint'(periods) * 38333;
    while (core_cycles() < stop) begin
      spi_frame(1, channel_reg(user, CH_PROMPT_I), 2);
      if ({spi_buffer[0], spi_buffer[1]} != 0 && {spi_buffer[0], spi_buffer[1]} != last) begin
        dumps = dumps + 1;
        sum_i = sum_i + int'($signed(spi_buffer[0]));
        sum_q = sum_q + int'($signed(spi_buffer[1]));
      end
      last = {spi_buffer[0], spi_buffer[1]};
      wait_us(80.0);
    end
  endtask

  // Load a code of chips that are all +1, so that a dump adds up its samples
  // wherever they fall in the code period
  task automatic load_flat_code(input int user);
    write_reg(CODE_ADDR, 16'(user * 32));
    for (int w = 0; w < 64; w++)
      spi_buffer[w] = 16'h0000;
    spi_frame(0, CODE_DATA, 64);
  endtask

  // Raise test_mode at a falling core_clk edge and send one write frame of a
  // command and a word to the frame logic, which then takes a bit at every
  // rising core_clk edge. spi_mosi then stays low for hold cycles before
  // test_mode falls, and spi_cs_n stays high throughout.
  task automatic test_mode_frame(input logic [23:0] bits, input int hold);
    @(negedge core_clk);
    spi_mosi = bits[23];
    test_mode = 1'b1;
    for (int b = 22; b >= 0; b--) begin
      @(negedge core_clk);
      spi_mosi = bits[b];
    end
    @(negedge core_clk);
    spi_mosi = 1'b0;
    repeat (hold) @(negedge core_clk);
    test_mode = 1'b0;
    #(100.0);
  endtask

  task automatic run_test_mode();
    localparam int USER = 5;
    localparam int OVERRUN_CYCLES = 200;
    int dumps;
    int sum_i;
    int sum_q;
    int pulses;
    int edges;
    int reads;

    budget = 300000;
    build_register_map();

    // Reset with test_mode high. The core reset synchronizer is bypassed, so
    // cmd_clk first rises at the second core edge. spi_mosi stays high, so the
    // frame logic, which now runs from core_clk, only reads.
    note("reset with test_mode high");
    assert_reset();
    clear_users();
    source.noise_sigma = 0.0;
    source.mode = source.MODE_QUIET;
    spi_mosi = 1'b1;
    @(negedge core_clk);
    test_mode = 1'b1;
    pad_check.first_rise_edge = 2;
    #(250.0 + 10.0 * period_ns);
    release_reset();
    wait_cmd_clk_start();
    wait_cycles(400);
    if (pad_check.cmd_clk_starts == 0)
      error("cmd_clk did not start in test mode");

    // Back to functional mode with spi_cs_n high: the registers hold their reset values
    // A frame that starts in the same instant would race the frame reset, so
    // spi_cs_n stays high for 100 ns first, as between frames.
    @(negedge core_clk);
    test_mode = 1'b0;
    spi_mosi = 1'b0;
    pad_check.first_rise_edge = 4;
    #(100.0);
    read_reg(CAPABILITY, capability);
    check_map(16'h0000, 0, "after reads in test mode");

    // Set ADC_RESET and raise test_mode, which gates ADC_RESET off and bypasses the
    // ADC reset synchronizer. The capture must take the pads from the first core_clk
    // edge, while the FIFO read side stays cleared until a frame on core_clk, with
    // spi_cs_n still high, clears ADC_RESET again.
    note("first capture with test_mode high");
    chip_reset();
    load_flat_code(USER);
    write_checked(CARRIER_KP, 16'h0000, 16'hFFFF);
    write_checked(CARRIER_KI, 16'h0000, 16'hFFFF);
    write_checked(channel_reg(USER, CH_CONFIG), 16'h0000, 16'hFFFF);
    write_reg(channel_reg(USER, CH_START), 16'd100);

    // Wait for the channel's first dump, so that the loop engine has written
    // its state word. Its operand register loads every cycle in test mode, and
    // an unwritten word would carry X into the channel's code NCO.
    wait_cycles(2 * 38333);
    write_reg(CONTROL, 16'h0001);
    wait_us(2.0);
    source.hold_i = 6'd31;
    source.hold_q = 6'd0;
    source.mode = source.MODE_HOLD;
    fork
      test_mode_frame({1'b0, CONTROL, 16'h0000}, 7);
      begin
        @(posedge test_mode);
        @(negedge core_clk);
        source.hold_i = 6'd0;
      end
    join
    expect_reg(CONTROL, 16'h0000, "CONTROL after a write with test_mode high");

    // The one captured sample (31, 0) reaches one dump at DUMP_SHIFT 0, with the
    // carrier word still 0 and every chip +1: prompt 62 and -31
    collect_prompts(USER, 2, dumps, sum_i, sum_q);
    note($sformatf("%0d nonzero dump(s), prompt %0d %0d", dumps, sum_i, sum_q));
    if (dumps != 1 || sum_i != 62 || sum_q != -31)
      error($sformatf("%0d nonzero dumps, prompt %0d %0d: the sample at the first core_clk edge in test mode was not captured",
                      dumps, sum_i, sum_q));

    // Inject a start sequence for user 6 with test_mode high. Its window register,
    // whose clock gate is then forced open, shifts in every core cycle and so holds
    // each symbol four times, which no start sequence can match. The same word
    // in functional mode must match once.
    note("framer clocks with test_mode high");
    write_reg(IRQ_STATUS, 16'h001F);
    write_reg(INJECT_CONTROL, INJECT_ENABLE | 16'd6);
    spi_buffer[0] = 16'hAAAA;
    spi_frame(0, INJECT_DATA, 1);
    wait_inject_idle();
    pulses = pad_check.strobe_pulses;
    test_mode_frame({1'b0, INJECT_DATA, 16'hEB90}, 160);
    wait_inject_idle();
    expect_reg(IRQ_STATUS, 16'h0000, "IRQ_STATUS after a start sequence injected with test_mode high");
    if (pad_check.strobe_pulses != pulses)
      error("a start sequence was found with the framer's clock gate forced open");
    spi_buffer[0] = 16'hEB90;
    spi_frame(0, INJECT_DATA, 1);
    wait_inject_idle();
    expect_reg(IRQ_STATUS, IRQ_START_FOUND, "IRQ_STATUS after the same start sequence in functional mode");
    if (pad_check.strobe_pulses != pulses + 1)
      error($sformatf("%0d sync_strobe pulses for one start sequence in functional mode", pad_check.strobe_pulses - pulses));

    // Overrun the FIFO with test_mode high, ADC_RESET held and then cleared as
    // above. Each read then frees one place, which the next sample to arrive
    // fills, so the samples that pass are those of every fourth core edge, at a
    // fixed phase of cmd_clk. From edge 12 on the pads give 31 at even edges and
    // 0 at odd ones, so whatever that phase, every read adds 31 or every read adds
    // 0. The gains are 0 and the carrier word stays 0, so the prompts add up the
    // samples that pass.
    note("FIFO overrun with test_mode high");
    write_reg(CONTROL, 16'h0001);
    wait_us(2.0);
    source.hold_i = 6'd0;
    fork
      test_mode_frame({1'b0, CONTROL, 16'h0000}, OVERRUN_CYCLES);
      begin
        @(posedge test_mode);
        edges = 0;
        while (test_mode) begin
          @(posedge core_clk);
          edges = edges + 1;
          @(negedge core_clk);
          source.hold_i = (edges + 1 >= 12 && (edges + 1) % 2 == 0) ? 6'd31 : 6'd0;
        end
        source.hold_i = 6'd0;
      end
    join
    collect_prompts(USER, 2, dumps, sum_i, sum_q);
    reads = sum_i / 62;
    note($sformatf("%0d nonzero dump(s), prompt %0d %0d, %0d reads of 31", dumps, sum_i, sum_q, reads));
    if (sum_q != -sum_i / 2 || sum_i % 62 != 0 ||
        !(reads == 0 || (reads >= OVERRUN_CYCLES / 4 - 6 && reads <= OVERRUN_CYCLES / 4 + 6)))
      error($sformatf("FIFO overrun gave prompts %0d %0d, not 62 and -31 for either none or each of about %0d reads",
                      sum_i, sum_q, OVERRUN_CYCLES / 4));
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "regs";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 0, "", 0);
    #1;
    note($sformatf("start, seed %0d, core period %.3f ns", seed, period_ns));
    power_up();
    case (test_name)
      "regs":            run_regs();
      "workload":        run_workload();
      "acq":             run_acq();
      "acq_limits":      run_acq_limits();
      "cltu":            run_cltu();
      "fullscale_track": run_fullscale_track();
      "frame":           run_frame();
      "resets":          run_resets();
      "loops":           run_loops();
      "test_mode":       run_test_mode();
      default:           fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
