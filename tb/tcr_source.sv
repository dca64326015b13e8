// ADC signal source
`timescale 1ns/1ps

module tcr_source (
  input  logic       adc_clk,
  input  logic       rst_n,
  output logic [5:0] adc_i,
  output logic [5:0] adc_q
);

  localparam int  USERS          = 8;
  localparam int  PERIOD_SAMPLES = 4092;
  localparam int  STREAM_MAX     = 4096;
  localparam real SAMPLE_RATE    = 12.276e6;
  localparam real TWO_PI         = 6.283185307179586;

  localparam int MODE_QUIET = 0;
  localparam int MODE_USERS = 1;
  localparam int MODE_FILE  = 2;
  localparam int MODE_HOLD  = 3;

  // Settings, written by the testbench
  int     mode = MODE_QUIET;
  real    noise_sigma = 0.0;
  bit     active [USERS];
  real    amplitude [USERS];
  int     chip0_sample [USERS];
  real    doppler_hz [USERS];
  real    carrier_phase [USERS];
  longint phase_sample [USERS];
  int     symbol_length [USERS];
  longint stream_period [USERS];
  int     stream_count [USERS];
  bit     stream [USERS][STREAM_MAX];
  logic [31:0] codes [256];
  logic [11:0] file_samples [PERIOD_SAMPLES];
  logic [5:0]  hold_i = '0;
  logic [5:0]  hold_q = '0;

  // Time base: sample_index is the number that the chip gives the sample now
  // on the pads, counted from the third adc_clk edge after rst_n rises.
  longint edges_since_reset = 0;
  longint sample_index = -3;
  longint edges_total = 0;

  // DC-removed samples as the chip computes them from reset, kept for the
  // last 64 code periods, so that the testbench can work out a search result
  localparam int HISTORY = 64 * PERIOD_SAMPLES;
  logic [5:0] history_i [HISTORY];
  logic [5:0] history_q [HISTORY];
  int dc_i = 0;
  int dc_q = 0;

  initial begin
    adc_i = '0;
    adc_q = '0;
    for (int u = 0; u < USERS; u++) begin
      active[u] = 0;
      amplitude[u] = 0.0;
      chip0_sample[u] = 0;
      doppler_hz[u] = 0.0;
      carrier_phase[u] = 0.0;
      phase_sample[u] = 0;
      symbol_length[u] = 1;
      stream_period[u] = 0;
      stream_count[u] = 0;
    end
  end

  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  // Sum twelve uniforms for a unit Gaussian
  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int k = 0; k < 12; k++)
      sum = sum + uniform();
    return sum - 6.0;
  endfunction

  function automatic logic [5:0] quantize(input real value);
    int level;
    level = $rtoi($floor(value + 0.5));
    if (level > 31)
      level = 31;
    if (level < -32)
      level = -32;
    return level[5:0];
  endfunction

  function automatic int code_bit(input int user, input int chip);
    return codes[user * 32 + chip / 32][chip % 32];
  endfunction

  function automatic int symbol_bit(input int user, input longint period);
    longint symbol;
    symbol = floor_div(period - stream_period[user], longint'(symbol_length[user]));
    if (symbol >= 0 && symbol < stream_count[user])
      return stream[user][int'(symbol)];
    return int'(symbol & 1);
  endfunction

  // Build one sample from the active users and the noise
  task automatic make_sample(input longint n, output logic [5:0] sample_i, output logic [5:0] sample_q);
    real sum_i;
    real sum_q;
    longint offset;
    longint period;
    int chip;
    real sign;
    real theta;

    sum_i = 0.0;
    sum_q = 0.0;
    for (int u = 0; u < USERS; u++) begin
      if (active[u]) begin
        offset = n - chip0_sample[u];
        period = floor_div(offset, PERIOD_SAMPLES);
        chip = int'((offset - period * PERIOD_SAMPLES) / 4);
        sign = 1.0;
        if (code_bit(u, chip) != 0)
          sign = -sign;
        if (symbol_bit(u, period) != 0)
          sign = -sign;
        theta = carrier_phase[u] + TWO_PI * doppler_hz[u] * real'(n - phase_sample[u]) / SAMPLE_RATE;
        sum_i = sum_i + amplitude[u] * sign * $cos(theta);
        sum_q = sum_q + amplitude[u] * sign * $sin(theta);
      end
    end
    if (noise_sigma > 0.0) begin
      sum_i = sum_i + noise_sigma * gaussian();
      sum_q = sum_q + noise_sigma * gaussian();
    end
    sample_i = quantize(sum_i);
    sample_q = quantize(sum_q);
  endtask

  // Remove DC from one rail: est = acc >>> 12, y = sat6(x - est)
  function automatic logic [5:0] remove_dc(input logic [5:0] sample, inout int acc);
    int x;
    int estimate;
    int y;
    x = $signed(sample);
    estimate = acc >>> 12;
    y = x - estimate;
    if (y > 31)
      y = 31;
    if (y < -32)
      y = -32;
    acc = acc + x - estimate;
    return y[5:0];
  endfunction

  // Restart the count when the chip leaves reset
  always @(posedge rst_n) begin
    edges_since_reset = 0;
    sample_index = -2;
    dc_i = 0;
    dc_q = 0;
  end

  // Drive each sample 4 to 14 ns after the edge before the one that takes it
  always @(posedge adc_clk) begin
    logic [5:0] next_i;
    logic [5:0] next_q;
    longint n;
    int line;

    edges_total = edges_total + 1;
    edges_since_reset = edges_since_reset + 1;
    n = edges_since_reset - 2;
    next_i = '0;
    next_q = '0;
    if (mode == MODE_USERS) begin
      make_sample(n, next_i, next_q);
    end else if (mode == MODE_FILE) begin
      line = int'(n - floor_div(n, PERIOD_SAMPLES) * PERIOD_SAMPLES);
      {next_i, next_q} = file_samples[line];
    end
    // Start the DC model with the chip's first sample, not at the reset edge,
    // so that no sample taken around the release can reach it
    if (n == 0) begin
      dc_i = 0;
      dc_q = 0;
    end
    if (n >= 0) begin
      history_i[n % HISTORY] = remove_dc(next_i, dc_i);
      history_q[n % HISTORY] = remove_dc(next_q, dc_q);
    end
    #(4.0 + 10.0 * uniform());
    if (mode != MODE_HOLD) begin
      adc_i = next_i;
      adc_q = next_q;
    end
    sample_index = n;
  end

  // Drive the pads at once from the testbench, for captures clocked by core_clk in test mode
  always @(mode or hold_i or hold_q) begin
    if (mode == MODE_HOLD) begin
      adc_i = hold_i;
      adc_q = hold_q;
    end
  end

endmodule
