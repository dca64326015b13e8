--- a/tb/tcr_cmd_sink.sv
+++ b/tb/tcr_cmd_sink.sv
@@ -22,14 +22,22 @@
   int ready_percent = 75;
   real cmd_period = 34.78;
 
+  // Records to take before cmd_ready is held low (-1 for no limit), and
+  // cmd_clk periods for which byte 6 of every record is refused
+  int take_limit = -1;
+  int last_byte_stall = 0;
+
   int errors = 0;
   int bytes_taken = 0;
   int records = 0;
   int reset_cuts = 0;
+  int truncated_records = 0;
+  int pair_stalls = 0;
   logic [2:0]  record_user [RECORDS_MAX];
   logic [55:0] record_data [RECORDS_MAX];
   bit          record_first [RECORDS_MAX];
   bit          record_last [RECORDS_MAX];
+  bit          record_truncated [RECORDS_MAX];
 
   int          part_count = 0;
   logic [2:0]  part_user;
@@ -39,6 +47,7 @@
   bit          stalled = 0;
   logic [13:0] stall_outputs;
   bit          reset_seen = 0;
+  int          last_byte_refusals = 0;
 
   initial cmd_ready = 1'b1;
 
@@ -47,7 +56,8 @@
     $display("ERROR [%0t] command port: %s", $time, message);
   endtask
 
-  // Store a byte taken at a rising edge
+  // Store a byte taken at a rising edge. cmd_start may come on byte 0, or on
+  // byte 6 together with cmd_end, where it marks a TRUNCATED record.
   task automatic take_byte();
     if (part_count == 0) begin
       part_user = cmd_user;
@@ -56,8 +66,10 @@
     end else begin
       if (cmd_user !== part_user)
         error($sformatf("cmd_user changed from %0d to %0d inside a record", part_user, cmd_user));
-      if (cmd_start)
+      if (cmd_start && part_count != 6)
         error($sformatf("cmd_start on byte %0d of a record", part_count));
+      if (cmd_start && !cmd_end)
+        error("cmd_start without cmd_end on byte 6 of a record");
     end
     if (cmd_end && part_count != 6)
       error($sformatf("cmd_end on byte %0d of a record", part_count));
@@ -70,7 +82,10 @@
         record_data[records] = part_data;
         record_first[records] = part_first;
         record_last[records] = cmd_end;
+        record_truncated[records] = cmd_start & cmd_end;
       end
+      if (cmd_start && cmd_end)
+        truncated_records = truncated_records + 1;
       records = records + 1;
       part_count = 0;
     end
@@ -84,6 +99,12 @@
     part_count = 0;
     stalled = 0;
     reset_seen = 1;
+    last_byte_refusals = 0;
+
+    // The port ignores cmd_ready in reset, so a held-high mode can take a
+    // byte at the first rising edge of cmd_clk afterwards
+    if (ready_mode == READY_HIGH)
+      cmd_ready = 1'b1;
   end
 
   always @(posedge cmd_clk) begin
@@ -95,6 +116,8 @@
       if (stalled && {cmd_valid, cmd_start, cmd_end, cmd_user, cmd_data} !== stall_outputs)
         error($sformatf("outputs changed while cmd_ready was low: %h to %h", stall_outputs,
                         {cmd_valid, cmd_start, cmd_end, cmd_user, cmd_data}));
+      if (cmd_valid === 1'b1 && cmd_ready === 1'b0 && cmd_start === 1'b1 && cmd_end === 1'b1)
+        pair_stalls = pair_stalls + 1;
       if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
         take_byte();
       stalled = cmd_valid === 1'b1 && cmd_ready === 1'b0;
@@ -108,6 +131,14 @@
       READY_LOW:  next_ready = 1'b0;
       default:    next_ready = ($urandom % 100) < ready_percent;
     endcase
+    if (take_limit >= 0 && records >= take_limit && part_count == 0)
+      next_ready = 1'b0;
+    if (part_count == 6 && last_byte_refusals < last_byte_stall) begin
+      next_ready = 1'b0;
+      last_byte_refusals = last_byte_refusals + 1;
+    end else if (part_count != 6) begin
+      last_byte_refusals = 0;
+    end
     if (next_ready !== cmd_ready) begin
       delay = 5.0 + 15.0 * real'($urandom % 1000) / 1000.0;
       if (delay > cmd_period - 10.0)
--- a/tb/tcr_tb.sv
+++ b/tb/tcr_tb.sv
@@ -155,8 +155,10 @@
     .lock        (lock)
   );
 
-  // Run state
+  // Run state. The bench runs from the top of the repository and reads the
+  // case files of the patched tree unless +cases names another folder.
   string  test_name = "regs";
+  string  case_folder = "build/eco/tree/tests/cases";
   int     seed = 1;
   real    period_ns = 8.695;
   real    clock_period = 8.695;
@@ -305,6 +307,11 @@
     #200;
     note($sformatf("%0d core cycles, %0d records, %0d strobe pulses", core_cycles(), sink.records,
                    pad_check.strobe_pulses));
+
+    // A whole CLTU never shows cmd_start with cmd_end
+    if (sink.truncated_records != truncated_expected)
+      error($sformatf("%0d records ended with cmd_start and cmd_end, %0d TRUNCATED records were expected",
+                      sink.truncated_records, truncated_expected));
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -612,8 +619,8 @@
 
   task automatic read_codes();
     if (!codes_read) begin
-      require_file("tests/cases/codes.hex");
-      $readmemh("tests/cases/codes.hex", codes);
+      require_file({case_folder, "/codes.hex"});
+      $readmemh({case_folder, "/codes.hex"}, codes);
       for (int w = 0; w < 256; w++)
         source.codes[w] = codes[w];
       codes_read = 1;
@@ -720,10 +727,12 @@
   bit symbols [STREAM_MAX];
   int symbol_count = 0;
 
-  logic [57:0] expected [8][EXPECT_MAX];
+  // Expected records are {truncated, first, last, data}
+  logic [58:0] expected [8][EXPECT_MAX];
   int expected_count [8];
   int checked_count [8];
   int record_cursor = 0;
+  int truncated_expected = 0;
 
   function automatic logic [6:0] bch_parity(input logic [55:0] information);
     logic [6:0] remainder;
@@ -764,16 +773,23 @@
     return {$urandom, 24'($urandom)};
   endfunction
 
-  // Add a CLTU of random codeblocks to the stream and to the expected records
-  task automatic stream_cltu(input int user, input int blocks, input bit inverted = 0);
+  // Add a CLTU of random codeblocks to the stream and to the expected records.
+  // With the ring full, record kept_at is kept back and marked LAST, and
+  // TRUNCATED as well if a codeblock after it passes, which is then lost. A
+  // CLTU sent while a record is kept back is lost whole.
+  task automatic stream_cltu(input int user, input int blocks, input bit inverted = 0, input int kept_at = -1,
+                             input bit lost = 0);
     logic [55:0] information;
     int first;
+    int last_record;
     first = symbol_count;
+    last_record = (kept_at >= 0 && kept_at < blocks) ? kept_at : blocks - 1;
     stream_bits(64'hEB90, 16);
     for (int b = 0; b < blocks; b++) begin
       information = random_information();
       stream_codeblock(information);
-      expect_record(user, information, b == 0, b == blocks - 1);
+      if (!lost && b <= last_record)
+        expect_record(user, information, b == 0, b == last_record, b == last_record && b < blocks - 1);
     end
     stream_bits(64'hC5C5C5C5C5C5C579, 64);
     if (inverted) begin
@@ -782,11 +798,14 @@
     end
   endtask
 
-  task automatic expect_record(input int user, input logic [55:0] data, input bit first, input bit last);
+  task automatic expect_record(input int user, input logic [55:0] data, input bit first, input bit last,
+                               input bit truncated = 0);
     if (expected_count[user] >= EXPECT_MAX)
       fail_now("too many expected records");
-    expected[user][expected_count[user]] = {first, last, data};
+    expected[user][expected_count[user]] = {truncated, first, last, data};
     expected_count[user] = expected_count[user] + 1;
+    if (truncated)
+      truncated_expected = truncated_expected + 1;
   endtask
 
   task automatic clear_expected();
@@ -799,17 +818,20 @@
 
   // Compare the records received since the last call with the expected ones
   task automatic check_records();
-    logic [57:0] got;
+    logic [58:0] got;
+    logic [58:0] want;
     int user;
     while (record_cursor < sink.records) begin
       user = sink.record_user[record_cursor];
-      got = {sink.record_first[record_cursor], sink.record_last[record_cursor], sink.record_data[record_cursor]};
+      got = {sink.record_truncated[record_cursor], sink.record_first[record_cursor], sink.record_last[record_cursor],
+             sink.record_data[record_cursor]};
+      want = expected[user][checked_count[user]];
       if (checked_count[user] >= expected_count[user]) begin
         error($sformatf("unexpected record %0d for user %0d: %h", record_cursor, user, got));
-      end else if (got !== expected[user][checked_count[user]]) begin
-        error($sformatf("record %0d of user %0d is first %b last %b data %h, expected first %b last %b data %h",
-                        checked_count[user], user, got[57], got[56], got[55:0], expected[user][checked_count[user]][57],
-                        expected[user][checked_count[user]][56], expected[user][checked_count[user]][55:0]));
+      end else if (got !== want) begin
+        error($sformatf("record %0d of user %0d is first %b last %b truncated %b data %h, expected first %b last %b truncated %b data %h",
+                        checked_count[user], user, got[57], got[56], got[58], got[55:0], want[57], want[56], want[58],
+                        want[55:0]));
       end
       checked_count[user] = checked_count[user] + 1;
       record_cursor = record_cursor + 1;
@@ -1121,7 +1143,7 @@
 
   task automatic read_symbol_file(input string name);
     string path;
-    path = $sformatf("tests/cases/cltu_%s.sym.hex", name);
+    path = $sformatf("%s/cltu_%s.sym.hex", case_folder, name);
     require_file(path);
     for (int k = 0; k <= STREAM_MAX; k++)
       file_words[k] = '0;
@@ -1142,7 +1164,8 @@
     logic [55:0] data;
     bit first;
     bit last;
-    path = $sformatf("tests/cases/cltu_%s.cmd.hex", name);
+    bit truncated;
+    path = $sformatf("%s/cltu_%s.cmd.hex", case_folder, name);
     require_file(path);
     for (int k = 0; k <= STREAM_MAX; k++)
       file_words[k] = '0;
@@ -1156,7 +1179,8 @@
         data[55 - 8 * b -: 8] = file_words[1 + 7 * r + b][7:0];
       first = file_words[1 + 7 * r][8];
       last = file_words[7 + 7 * r][9];
-      expect_record(user, data, first, last);
+      truncated = file_words[7 + 7 * r][8];
+      expect_record(user, data, first, last, truncated);
     end
   endtask
 
@@ -1173,7 +1197,8 @@
     longint rises_before;
     real target;
     longint search_cycle;
-    localparam int OTHER_PHASE = 1618;
+    // User 7 falls to correlator 15, which no other exact peak uses
+    localparam int OTHER_PHASE = 1615;
 
     budget = 1500000;
     build_register_map();
@@ -1452,8 +1477,8 @@
     int bin_count;
     int dwells;
 
-    adc_path = $sformatf("tests/cases/acq_%s.adc.hex", name);
-    expect_path = $sformatf("tests/cases/acq_%s.exp.hex", name);
+    adc_path = $sformatf("%s/acq_%s.adc.hex", case_folder, name);
+    expect_path = $sformatf("%s/acq_%s.exp.hex", case_folder, name);
     require_file(adc_path);
     require_file(expect_path);
     $readmemh(expect_path, case_expect);
@@ -1833,9 +1858,11 @@
     logic [15:0] value;
     int first_record;
     int pending [8];
-    int cut;
     longint stop;
     int pulses_before;
+    int pairs_before;
+    int cuts;
+    int records_before;
 
     budget = 300000;
     build_register_map();
@@ -1909,19 +1936,23 @@
     wait_delivered(4000, "round robin");
     check_round_robin(first_record, 8, pending);
 
-    // Fill user 4's ring with cmd_ready low
-    note("full ring");
+    // One pulse for each start sequence: 5 in the model cases and 6 of our own
+    if (pad_check.strobe_pulses - pulses_before != 11)
+      error($sformatf("%0d sync_strobe pulses for 11 start sequences", pad_check.strobe_pulses - pulses_before));
+
+    // Fill user 4's ring with cmd_ready low. The model's case cuts a CLTU of
+    // 66 codeblocks at record 64 and loses the CLTU after it.
+    note("full ring: a CLTU cut by the ring");
     sink.ready_mode = sink.READY_LOW;
     write_reg(IRQ_STATUS, 16'h001F);
     write_reg(IRQ_ENABLE, IRQ_RING_OVERFLOW);
-    stream_clear();
-    stream_cltu(4, 70);
+    clear_expected();
+    pulses_before = pad_check.strobe_pulses;
+    read_symbol_file("truncated");
+    read_command_file("truncated", 4);
     inject_stream(4);
-    wait_cycles(2000);
-    read_reg(channel_reg(4, CH_STATUS), value);
-    note($sformatf("user 4 ring holds %0d records", value[14:8]));
-    if (value[14:8] !== 7'd64)
-      error($sformatf("user 4 ring holds %0d records, expected 64", value[14:8]));
+    wait_cycles(200);
+    expect_ring_count(4, 64, "after the CLTU cut by the ring");
     expect_reg(OVERFLOW, 16'h0010, "OVERFLOW after a full ring");
     if (irq !== 1'b1)
       error("irq is low with RING_OVERFLOW set and enabled");
@@ -1934,39 +1965,130 @@
     expect_reg(IRQ_STATUS, IRQ_START_FOUND, "IRQ_STATUS after clearing RING_OVERFLOW");
     check_irq();
 
-    // Release: the CLTU is cut after the ring and the kept record
-    first_record = sink.records;
+    // Free one place: the kept record fills it and the framer searches again.
+    // A one-codeblock CLTU then finds the ring full at its tail, so its record
+    // is kept as an ordinary LAST, nothing is lost and nothing is flagged.
+    note("full ring: a record kept before an uncorrectable codeblock");
+    take_records(1);
+    expect_ring_count(4, 64, "after one record left and the kept record went in");
+    stream_clear();
+    stream_cltu(4, 1, 0, 0);
+    stream_idle(40);
+    stream_cltu(4, 2, 0, -1, 1);
+    inject_stream(4);
+    wait_cycles(200);
+    expect_ring_count(4, 64, "after a record was kept before the tail");
+    expect_reg(OVERFLOW, 16'h0000, "OVERFLOW after a record kept before the tail");
+    expect_reg(IRQ_STATUS, IRQ_START_FOUND | IRQ_CLTU_END, "IRQ_STATUS after a record kept before the tail");
+
+    // The same with two codeblocks: the first record is kept with FIRST,
+    // LAST and TRUNCATED, and the second codeblock is lost
+    note("full ring: a first record cut by the ring");
+    take_records(1);
+    expect_ring_count(4, 64, "after the second record left");
+    stream_clear();
+    stream_cltu(4, 2, 0, 0);
+    stream_idle(40);
+    stream_cltu(4, 1, 0, -1, 1);
+    inject_stream(4);
+    wait_cycles(200);
+    expect_reg(OVERFLOW, 16'h0010, "OVERFLOW after a first record cut by the ring");
+    write_reg(OVERFLOW, 16'h0010);
+
+    // One more, whose kept record is sent last and cut by rst_n
+    take_records(1);
+    expect_ring_count(4, 64, "after the third record left");
+    stream_clear();
+    stream_cltu(4, 3, 0, 0, 1);
+    inject_stream(4);
+    wait_cycles(200);
+    expect_reg(OVERFLOW, 16'h0010, "OVERFLOW after the last record cut by the ring");
+    if (pad_check.strobe_pulses - pulses_before != 4)
+      error($sformatf("%0d sync_strobe pulses for the 4 CLTUs that the full ring let through",
+                      pad_check.strobe_pulses - pulses_before));
+
+    // Release with byte 6 of every record refused three times, which holds
+    // the pair of each TRUNCATED record on the pads. The last kept record is
+    // held back for the reset below.
+    note("full ring: release");
+    pairs_before = sink.pair_stalls;
+    sink.take_limit = record_cursor + expected_count[4] - checked_count[4];
+    sink.last_byte_stall = 3;
     sink.ready_mode = sink.READY_RANDOM;
     stop = core_cycles() + 20000;
-    while (!(sink.records > first_record && sink.record_last[sink.records - 1]) && core_cycles() < stop)
-      wait_cycles(100);
-    wait_cycles(500);
-    cut = sink.records - first_record;
-    note($sformatf("cut CLTU delivered %0d records", cut));
-    if (cut < 64 || cut > 66)
-      error($sformatf("the cut CLTU gave %0d records, expected the 64 in the ring and the kept one", cut));
-    for (int r = 0; r < cut; r++) begin
-      if (sink.record_user[first_record + r] !== 3'd4 ||
-          sink.record_data[first_record + r] !== expected[4][r][55:0] ||
-          sink.record_first[first_record + r] !== (r == 0) || sink.record_last[first_record + r] !== (r == cut - 1))
-        error($sformatf("record %0d of the cut CLTU is user %0d first %b last %b data %h, expected data %h", r,
-                        sink.record_user[first_record + r], sink.record_first[first_record + r],
-                        sink.record_last[first_record + r], sink.record_data[first_record + r],
-                        expected[4][r][55:0]));
+    while (!all_delivered() && core_cycles() < stop) begin
+      wait_cycles(64);
+      check_records();
     end
-    record_cursor = sink.records;
-    checked_count[4] = expected_count[4];
+    check_records();
+    for (int u = 0; u < 8; u++) begin
+      if (checked_count[u] != expected_count[u])
+        error($sformatf("full ring: user %0d delivered %0d of %0d records", u, checked_count[u], expected_count[u]));
+    end
+    if (sink.pair_stalls - pairs_before < 6)
+      error($sformatf("the pair of cmd_start and cmd_end was refused %0d times, expected 3 or more for each of 2 records",
+                      sink.pair_stalls - pairs_before));
+
+    // Assert rst_n at byte 3 of the last kept record, with cmd_ready held
+    // high so that a byte presented after the reset would be taken at once
+    note("full ring: rst_n in a TRUNCATED record");
+    sink.ready_mode = sink.READY_HIGH;
+    sink.take_limit = -1;
+    while (sink.part_count != 3 && core_cycles() < stop) begin
+      @(posedge cmd_clk);
+      #0.5;
+    end
+    if (sink.part_count != 3 || sink.part_user !== 3'd4 || !sink.part_first)
+      error("the last kept record was not being sent");
+    sink.last_byte_stall = 0;
+    cuts = sink.reset_cuts;
+    records_before = sink.records;
+    #(random_real(0.2, 2.5) * period_ns);
+    assert_reset();
+    #(250.0 + 10.0 * period_ns);
+    release_reset();
+    wait_cmd_clk_start();
+    if (sink.reset_cuts != cuts + 1)
+      error("rst_n did not cut a record");
+    wait_cycles(2000);
+    if (sink.records != records_before || sink.part_count != 0)
+      error("the port sent bytes after rst_n without a new CLTU");
+    expect_reg(OVERFLOW, 16'h0000, "OVERFLOW after rst_n");
+    expect_ring_count(4, 0, "after rst_n");
 
     // The next CLTU of the same user comes through whole
+    sink.ready_mode = sink.READY_RANDOM;
+    clear_expected();
     stream_clear();
     stream_cltu(4, 2);
     inject_stream(4);
     wait_delivered(4000, "CLTU after the cut");
     expect_reg(OVERFLOW, 16'h0000, "OVERFLOW at the end");
+  endtask
 
-    // One pulse for each start sequence: 5 in the model cases and 8 of our own
-    if (pad_check.strobe_pulses - pulses_before != 13)
-      error($sformatf("%0d sync_strobe pulses for 13 start sequences", pad_check.strobe_pulses - pulses_before));
+  // Read the records in a user's ring from CH_STATUS
+  task automatic expect_ring_count(input int user, input int count, input string what);
+    logic [15:0] value;
+    read_reg(channel_reg(user, CH_STATUS), value);
+    if (value[14:8] != 7'(count))
+      error($sformatf("user %0d ring holds %0d records %s, expected %0d", user, value[14:8], what, count));
+  endtask
+
+  // Let the command processor take whole records with cmd_ready held low
+  // around them
+  task automatic take_records(input int count);
+    longint stop;
+    stop = core_cycles() + 2000;
+    sink.take_limit = sink.records + count;
+    sink.ready_mode = sink.READY_HIGH;
+    while (sink.records < sink.take_limit && core_cycles() < stop)
+      wait_cycles(16);
+    sink.ready_mode = sink.READY_LOW;
+    sink.take_limit = -1;
+    if (sink.records != record_cursor + count)
+      error($sformatf("%0d records taken, expected %0d", sink.records - record_cursor, count));
+    check_records();
+    wait_cycles(40);
   endtask
 
   // ------------------------------------------------------------------
@@ -2157,9 +2279,10 @@
     for (int u = 1; u < 4; u++)
       start_channel(u, phases[u], start_sample);
 
-    // Time a four-bin search from spi_cs_n rising to irq rising. Meanwhile CLTUs are
-    // injected for user 1, whose own symbols must then be dropped, and unused codes
-    // are written while the code memories are read.
+    // Time a four-bin search from spi_cs_n rising to irq rising. Meanwhile the
+    // model's near misses go to user 4, CLTUs are injected for user 1, whose own
+    // symbols must then be dropped, and unused codes are written while the code
+    // memories are read.
     wait_sample(2 * PERIOD_SAMPLES + 40);
     read_reg(CAPABILITY, capability);
     note("timed search");
@@ -2171,13 +2294,18 @@
         wait_irq(budget);
         injecting = 0;
       end
-      while (injecting) begin
-        stream_clear();
-        blocks = 1 + $urandom % 4;
-        stream_cltu(1, blocks);
-        stream_idle(16);
-        inject_stream(1);
-        load_code(6 + $urandom % 2);
+      begin
+        read_symbol_file("near");
+        read_command_file("near", 4);
+        inject_stream(4);
+        while (injecting) begin
+          stream_clear();
+          blocks = 1 + $urandom % 4;
+          stream_cltu(1, blocks);
+          stream_idle(16);
+          inject_stream(1);
+          load_code(6 + $urandom % 2);
+        end
       end
     join
     search_time = irq_rise_cycle - start_cycle;
@@ -2389,8 +2517,10 @@
   task automatic run_loops();
     localparam int PHASE = 777;
     localparam int NOISE_PHASE = 1288;
+    localparam int SECOND_PHASE = 1801;
     longint start7;
     longint start6;
+    longint start2;
     logic [31:0] word;
     logic [15:0] prompt_i;
     logic [15:0] prompt_q;
@@ -2404,12 +2534,14 @@
     assert_reset();
     clear_users();
     set_user(7, 6.0, PHASE, 250.0);
+    set_user(2, 6.0, SECOND_PHASE, 0.0);
     source.symbol_length[7] = 2;
     source.noise_sigma = 2.0;
     source.mode = source.MODE_USERS;
     chip_reset();
     load_code(7);
     load_code(6);
+    load_code(2);
 
     // Track user 7 and a channel on noise alone, from the reset gains. Every
     // carrier update of both must follow the loop engine, the first on a fresh state.
@@ -2419,12 +2551,22 @@
     word = carrier_word(source.doppler_hz[7]);
     start6 = start7 + 2 * (NOISE_PHASE - PHASE);
     write_reg(channel_reg(6, CH_START), 16'(NOISE_PHASE));
+    start2 = start7 + 2 * (SECOND_PHASE - PHASE);
+    write_reg(channel_reg(2, CH_START), 16'(SECOND_PHASE));
     loop_restart(7, word);
     loop_restart(6, 0);
     check_dump(7, start7, 1, status, prompt_i, prompt_q);
     check_first_prompt(7, start7, word, 4, prompt_i, prompt_q);
     check_dump(6, start6, 1, status, prompt_i, prompt_q);
     check_first_prompt(6, start6, 0, 4, prompt_i, prompt_q);
+
+    // Channel 2 on user 2 at 0 Hz, from the reset carrier word, for its first
+    // dump only. It is then stopped and the user taken away.
+    wait_sample(start2 + PERIOD_SAMPLES + PERIOD_SAMPLES / 2);
+    spi_frame(1, channel_reg(2, CH_PROMPT_I), 2);
+    check_first_prompt(2, start2, 0, 4, spi_buffer[0], spi_buffer[1]);
+    write_reg(CHAN_ENABLE, 16'h00C0);
+    source.active[2] = 0;
     dump = 1;
     while (!loop_locked[7] && dump < 16) begin
       dump = dump + 1;
@@ -2692,6 +2834,7 @@
       test_name = "regs";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    void'($value$plusargs("cases=%s", case_folder));
     void'($urandom(seed));
     $timeformat(-9, 0, "", 0);
     #1;
