// Pad rules checked in every run
`timescale 1ns/1ps

module tcr_checker (
  input logic       core_clk,
  input logic       rst_n,
  input logic       cmd_clk,
  input logic [7:0] cmd_data,
  input logic [2:0] cmd_user,
  input logic       cmd_start,
  input logic       cmd_end,
  input logic       cmd_valid,
  input logic       sync_strobe,
  input logic       irq,
  input logic       lock
);

  localparam real TOLERANCE = 0.002;

  // Rising core_clk edges after rst_n falls by which every output has its
  // reset value: the divider, the command port and sync_strobe are cleared
  // synchronously at the first, the other outputs at once
  localparam int RESET_EDGES = 1;

  // Core edge after rst_n rises at which cmd_clk first rises: 4 through the
  // reset synchronizer, 2 when test_mode bypasses it
  int  first_rise_edge = 4;
  int  errors = 0;
  int  strobe_pulses = 0;
  int  strobe_periods = 0;
  int  cmd_clk_starts = 0;

  real period = 0.0;
  real last_core_rise = -1.0;
  bit  armed = 0;
  int  reset_edges = 0;
  bit  reset_window = 1;
  bit  wait_first_rise = 0;
  real reset_fall_time = 0.0;
  real reset_rise_time = -1.0;
  real first_edge_after_release = -1.0;
  real last_cmd_edge = -1.0;
  real last_cmd_fall = -1.0;
  real strobe_rise_time = -1.0;

  task automatic error(input string message);
    errors = errors + 1;
    $display("ERROR [%0t] pads: %s", $time, message);
  endtask

  function automatic bit near(input real a, input real b);
    return (a - b < TOLERANCE) && (b - a < TOLERANCE);
  endfunction

  // Track resets and the core period
  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    reset_edges = 0;
    reset_window = 1;
    wait_first_rise = 0;
  end

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
    reset_edges = 0;
    first_edge_after_release = -1.0;
    wait_first_rise = 1;
  end

  always @(posedge core_clk) begin
    if (last_core_rise >= 0.0)
      period = $realtime - last_core_rise;
    last_core_rise = $realtime;
    if (!rst_n && $realtime > reset_fall_time) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= RESET_EDGES)
        armed = 1;
    end else if (wait_first_rise && first_edge_after_release < 0.0 && $realtime > reset_rise_time) begin
      first_edge_after_release = $realtime;
    end
  end

  // Check levels in the middle of each core cycle
  always @(negedge core_clk) begin
    if (armed) begin
      if ($isunknown({cmd_clk, cmd_data, cmd_user, cmd_start, cmd_end, cmd_valid, sync_strobe, irq, lock}))
        error($sformatf("unknown output: cmd_clk %b data %b user %b start %b end %b valid %b strobe %b irq %b lock %b",
                        cmd_clk, cmd_data, cmd_user, cmd_start, cmd_end, cmd_valid, sync_strobe, irq, lock));
      if (!rst_n && reset_edges >= RESET_EDGES && $realtime > reset_fall_time &&
          {cmd_clk, cmd_data, cmd_user, cmd_start, cmd_end, cmd_valid, sync_strobe, irq, lock} !== '0)
        error($sformatf("outputs not low while rst_n is low: cmd_clk %b data %h user %h start %b end %b valid %b strobe %b irq %b lock %b",
                        cmd_clk, cmd_data, cmd_user, cmd_start, cmd_end, cmd_valid, sync_strobe, irq, lock));
    end
  end

  // Check the cmd_clk phases and its first rise after reset, counting no
  // edge from before the first reset
  always @(cmd_clk) begin
    real now;
    real length;
    int edge_number;
    bit clean;

    now = $realtime;
    if (armed) begin
      if (last_cmd_edge >= 0.0) begin
        length = now - last_cmd_edge;
        clean = rst_n && reset_fall_time < last_cmd_edge && reset_rise_time < last_cmd_edge && !wait_first_rise;
        if (clean && !near(length, 2.0 * period))
          error($sformatf("cmd_clk %s phase lasted %.3f ns, not two core periods", cmd_clk ? "low" : "high", length));
        if (length < period - TOLERANCE)
          error($sformatf("cmd_clk runt phase of %.3f ns", length));
      end
      if (cmd_clk === 1'b1 && !rst_n && now > reset_fall_time)
        error("cmd_clk rose while rst_n is low");
      if (cmd_clk === 1'b1 && rst_n && wait_first_rise) begin
        edge_number = $rtoi((now - first_edge_after_release) / period + 0.5) + 1;
        if (first_edge_after_release < 0.0)
          edge_number = 0;
        if (!(edge_number == first_rise_edge ||
              (edge_number == first_rise_edge + 1 && first_edge_after_release - reset_rise_time < 1.0)))
          error($sformatf("cmd_clk first rose at core edge %0d after rst_n rose", edge_number));
        wait_first_rise = 0;
        reset_window = 0;
        cmd_clk_starts = cmd_clk_starts + 1;
      end
      if (cmd_clk === 1'b0)
        last_cmd_fall = now;
      last_cmd_edge = now;
    end
  end

  // Check that port outputs change only where cmd_clk falls
  always @(cmd_data or cmd_user or cmd_start or cmd_end or cmd_valid or sync_strobe) begin
    real now;
    now = $realtime;
    if (armed && rst_n && !reset_window) begin
      #0.001;
      if (!near(last_cmd_fall, now))
        error($sformatf("command output or sync_strobe changed %.3f ns after cmd_clk fell", now - last_cmd_fall));
    end
  end

  // Measure each sync_strobe pulse in cmd_clk periods
  always @(sync_strobe) begin
    real width;
    int periods;
    if (sync_strobe === 1'b1) begin
      strobe_rise_time = $realtime;
    end else if (armed && rst_n && !reset_window && strobe_rise_time >= 0.0) begin
      width = $realtime - strobe_rise_time;
      periods = $rtoi(width / (4.0 * period) + 0.5);
      if (periods < 1 || !near(width, 4.0 * period * periods))
        error($sformatf("sync_strobe pulse of %.3f ns is not a whole number of cmd_clk periods", width));
      strobe_pulses = strobe_pulses + 1;
      strobe_periods = strobe_periods + periods;
      $display("[%0t] sync_strobe pulse of %0d cmd_clk period(s)", $time, periods);
    end
  end

endmodule
