// Four-state run from reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real ADC_HALF = 40.73;
  localparam real ADC_OFFSET = 13.137;
  localparam int  RESET_CYCLES = 16;
  localparam int  BUDGET = 40000;

  localparam logic [6:0] CHIP_ID = 7'h00;
  localparam logic [6:0] IRQ_STATUS = 7'h04;
  localparam logic [6:0] IRQ_ENABLE = 7'h05;
  localparam logic [6:0] INJECT_CONTROL = 7'h30;
  localparam logic [6:0] INJECT_DATA = 7'h31;

  // Control outputs, in the order of the report
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"cmd_valid", "cmd_start", "cmd_end", "cmd_clk", "sync_strobe", "irq", "lock",
                                        "cmd_data", "cmd_user", "spi_miso"};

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

  longint cycle = 0;
  longint release_cycle = -1;
  int     known_after = 0;
  int     errors = 0;
  int     first_known [OUTPUTS];
  int     unknown_count [OUTPUTS];
  int     frame_cycles = 0;
  int     miso_reset_cycles = 0;
  int     miso_reset_high = 0;
  int     miso_idle_cycles = 0;
  int     miso_idle_high = 0;

  task automatic note(input string message);
    $display("[%0t] four-state: %s", $time, message);
  endtask

  task automatic error(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR [%0t] four-state: %s", $time, message);
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > BUDGET) begin
      $display("FOUR_STATE FAIL watchdog: %0d core cycles, over the budget of %0d", cycle, BUDGET);
      $finish;
    end
  end

  // Read every control output in the low phase of core_clk
  function automatic bit is_known(input int index);
    case (index)
      0: return !$isunknown(cmd_valid);
      1: return !$isunknown(cmd_start);
      2: return !$isunknown(cmd_end);
      3: return !$isunknown(cmd_clk);
      4: return !$isunknown(sync_strobe);
      5: return !$isunknown(irq);
      6: return !$isunknown(lock);
      7: return !$isunknown(cmd_data);
      8: return !$isunknown(cmd_user);
      default: return !$isunknown(spi_miso);
    endcase
  endfunction

  initial begin
    for (int k = 0; k < OUTPUTS; k++) begin
      first_known[k] = -1;
      unknown_count[k] = 0;
    end
  end

  always @(negedge core_clk) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      if (is_known(k)) begin
        if (first_known[k] < 0)
          first_known[k] = int'(cycle);
      end else begin
        first_known[k] = -1;
        if (release_cycle >= 0 && cycle >= release_cycle + known_after) begin
          unknown_count[k]++;
          error($sformatf("%s is unknown in core cycle %0d after rst_n rose", NAMES[k], cycle - release_cycle));
        end
      end
    end

    // Reset values, from the second core edge of the reset on
    if (!rst_n && cycle >= 2) begin
      if ({cmd_valid, cmd_start, cmd_end, cmd_clk, sync_strobe, irq, lock, cmd_data, cmd_user} !== 15'd0)
        error("a command output, sync_strobe, irq or lock is not low during reset");
      miso_reset_cycles++;
      if (spi_miso !== 1'b0) begin
        miso_reset_high++;
        error($sformatf("spi_miso is %b during reset, not 0", spi_miso));
      end
    end

    // spi_miso is driven at all times, and low between frames
    if (rst_n && spi_cs_n === 1'b1) begin
      miso_idle_cycles++;
      if (spi_miso !== 1'b0) begin
        miso_idle_high++;
        error($sformatf("spi_miso is %b outside a frame, not 0", spi_miso));
      end
    end
    if (rst_n && spi_cs_n === 1'b0)
      frame_cycles++;
  end

  // Command processor: count the bytes taken at rising cmd_clk edges
  logic [7:0] bytes [16];
  bit         byte_start [16];
  bit         byte_end [16];
  int         byte_count = 0;

  always @(posedge cmd_clk) begin
    if (rst_n && cmd_valid === 1'b1 && byte_count < 16) begin
      bytes[byte_count] = cmd_data;
      byte_start[byte_count] = cmd_start;
      byte_end[byte_count] = cmd_end;
      byte_count++;
    end
  end

  // SPI host, mode 0 at 100 ns
  logic [15:0] spi_buffer [16];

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

  task automatic read_reg(input logic [6:0] address, output logic [15:0] value);
    spi_frame(1, address, 1);
    value = spi_buffer[0];
  endtask

  // BCH(63,56) parity, complemented
  function automatic logic [6:0] parity(input logic [55:0] information);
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

  initial begin
    logic [15:0] value;
    logic [55:0] information;
    logic [159:0] stream;

    void'($value$plusargs("known_after=%d", known_after));
    $display("four-state: control outputs must be known from core cycle %0d after rst_n rises", known_after);

    // Noise on the ADC pads, set after the source's own defaults at time 0
    @(posedge core_clk);
    source.noise_sigma = 6.0;
    source.mode = source.MODE_USERS;

    // Reset with the core clock running, released in the low phase of both clocks
    repeat (RESET_CYCLES - 1) @(posedge core_clk);
    @(negedge adc_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    note($sformatf("rst_n released before core cycle %0d", release_cycle));
    for (int k = 0; k < OUTPUTS; k++)
      note($sformatf("%s known since core cycle %0d of the reset", NAMES[k], first_known[k]));

    // A read frame drives spi_miso
    read_reg(CHIP_ID, value);
    if (value !== 16'h5443)
      error($sformatf("CHIP_ID reads 0x%04h", value));
    else
      note("CHIP_ID read");

    // One CLTU of one codeblock through the injection port, for user 5
    write_reg(IRQ_ENABLE, 16'h001F);
    information = 56'h3A5C_9E01_7BD2_46;
    stream = {16'h5555, 16'hEB90, information, parity(information), 1'b0, 64'hC5C5C5C5C5C5C579};
    write_reg(INJECT_CONTROL, 16'h8005);
    for (int w = 0; w < 10; w++)
      spi_buffer[w] = stream[159 - 16 * w -: 16];
    spi_frame(0, INJECT_DATA, 10);
    note("CLTU injected");

    // Wait for its record on the command port
    while (byte_count < 7 && cycle < BUDGET - 2000)
      @(posedge core_clk);
    if (byte_count != 7)
      error($sformatf("%0d command bytes taken, expected 7", byte_count));
    for (int k = 0; k < 7 && k < byte_count; k++) begin
      if (bytes[k] !== information[55 - 8 * k -: 8] || byte_start[k] !== (k == 0) || byte_end[k] !== (k == 6))
        error($sformatf("command byte %0d is 0x%02h start %b end %b", k, bytes[k], byte_start[k], byte_end[k]));
    end
    note($sformatf("%0d command bytes taken", byte_count));
    read_reg(IRQ_STATUS, value);
    note($sformatf("IRQ_STATUS 0x%04h, irq %b", value, irq));
    if (irq !== 1'b1)
      error("irq is not high after the CLTU");
    repeat (2000) @(posedge core_clk);

    // Report
    for (int k = 0; k < OUTPUTS; k++)
      $display("four-state: %s unknown in %0d core cycles after release", NAMES[k], unknown_count[k]);
    $display("four-state: spi_miso not low in %0d of %0d core cycles of the reset", miso_reset_high,
             miso_reset_cycles);
    $display("four-state: spi_miso not low in %0d of %0d core cycles outside frames", miso_idle_high,
             miso_idle_cycles);
    note($sformatf("%0d core cycles, %0d of them inside SPI frames", cycle, frame_cycles));
    if (frame_cycles == 0)
      error("no SPI frame ran");
    if (errors == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
