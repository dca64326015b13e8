// Command processor model
`timescale 1ns/1ps

module tcr_cmd_sink (
  input  logic       cmd_clk,
  input  logic       rst_n,
  input  logic [7:0] cmd_data,
  input  logic [2:0] cmd_user,
  input  logic       cmd_start,
  input  logic       cmd_end,
  input  logic       cmd_valid,
  output logic       cmd_ready
);

  localparam int RECORDS_MAX = 4096;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int ready_mode = READY_HIGH;
  int ready_percent = 75;
  real cmd_period = 34.78;

  int errors = 0;
  int bytes_taken = 0;
  int records = 0;
  int reset_cuts = 0;
  logic [2:0]  record_user [RECORDS_MAX];
  logic [55:0] record_data [RECORDS_MAX];
  bit          record_first [RECORDS_MAX];
  bit          record_last [RECORDS_MAX];

  int          part_count = 0;
  logic [2:0]  part_user;
  logic [55:0] part_data;
  bit          part_first;

  bit          stalled = 0;
  logic [13:0] stall_outputs;
  bit          reset_seen = 0;

  initial cmd_ready = 1'b1;

  task automatic error(input string message);
    errors = errors + 1;
    $display("ERROR [%0t] command port: %s", $time, message);
  endtask

  // Store a byte taken at a rising edge
  task automatic take_byte();
    if (part_count == 0) begin
      part_user = cmd_user;
      part_first = cmd_start;
      part_data = '0;
    end else begin
      if (cmd_user !== part_user)
        error($sformatf("cmd_user changed from %0d to %0d inside a record", part_user, cmd_user));
      if (cmd_start)
        error($sformatf("cmd_start on byte %0d of a record", part_count));
    end
    if (cmd_end && part_count != 6)
      error($sformatf("cmd_end on byte %0d of a record", part_count));
    part_data[55 - 8 * part_count -: 8] = cmd_data;
    part_count = part_count + 1;
    bytes_taken = bytes_taken + 1;
    if (part_count == 7) begin
      if (records < RECORDS_MAX) begin
        record_user[records] = part_user;
        record_data[records] = part_data;
        record_first[records] = part_first;
        record_last[records] = cmd_end;
      end
      records = records + 1;
      part_count = 0;
    end
  endtask

  // Void the record in progress when rst_n falls, and take nothing before
  // the first fall, while the chip is not yet reset
  always @(negedge rst_n) begin
    if (part_count != 0)
      reset_cuts = reset_cuts + 1;
    part_count = 0;
    stalled = 0;
    reset_seen = 1;
  end

  always @(posedge cmd_clk) begin
    logic next_ready;
    real delay;

    if (rst_n && reset_seen) begin
      // Check that a refused byte is held
      if (stalled && {cmd_valid, cmd_start, cmd_end, cmd_user, cmd_data} !== stall_outputs)
        error($sformatf("outputs changed while cmd_ready was low: %h to %h", stall_outputs,
                        {cmd_valid, cmd_start, cmd_end, cmd_user, cmd_data}));
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
        take_byte();
      stalled = cmd_valid === 1'b1 && cmd_ready === 1'b0;
      stall_outputs = {cmd_valid, cmd_start, cmd_end, cmd_user, cmd_data};
    end

    // Change cmd_ready 5 to 20 ns after the rising edge. A level that stays
    // is not driven again, which saves the simulator a time step.
    case (ready_mode)
      READY_HIGH: next_ready = 1'b1;
      READY_LOW:  next_ready = 1'b0;
      default:    next_ready = ($urandom % 100) < ready_percent;
    endcase
    if (next_ready !== cmd_ready) begin
      delay = 5.0 + 15.0 * real'($urandom % 1000) / 1000.0;
      if (delay > cmd_period - 10.0)
        delay = cmd_period - 10.0;
      #(delay);
      cmd_ready = next_ready;
    end
  end

endmodule
