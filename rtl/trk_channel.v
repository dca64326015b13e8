// Tracking channel
module trk_channel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        smp_valid,
    input  wire [5:0]  smp_i,
    input  wire [5:0]  smp_q,
    input  wire [11:0] smp_index,
    input  wire        enable,
    input  wire        start,
    input  wire [10:0] start_phase,
    input  wire [2:0]  dump_shift,
    output wire        code_request,
    output wire [9:0]  code_chip,
    input  wire        code_grant,
    input  wire        code_bit,
    input  wire        code_changed,
    input  wire        word_write,
    input  wire [31:0] word_carrier,
    input  wire [17:0] word_code_offset,
    output wire        dump_strobe,
    output wire [95:0] dump,
    output wire [31:0] carrier
);

    // Control state
    reg         waiting;
    reg         tracking;
    reg  [10:0] chip0_phase;
    reg  [9:0]  chip;
    reg         late_chip;
    reg         prompt_chip;
    reg         early_chip;
    reg         next_chip;
    reg         next_valid;
    reg  [1:0]  fetch_pending;
    reg         epoch_pending;
    reg  [2:0]  acc_stage;

    // Sample stage
    reg  [31:0] carrier_phase;
    reg  [31:0] code_phase;
    reg  [7:0]  wipe_i;
    reg  [7:0]  wipe_q;
    reg         early_negative;
    reg         prompt_negative;
    reg         late_negative;
    reg         acc_restart;
    reg         acc_dump;
    reg         flip_i;
    reg         flip_q;

    // Sums and dumps, kept as early, prompt and late pairs
    reg  [19:0] sum_i0;
    reg  [19:0] sum_i1;
    reg  [19:0] sum_i2;
    reg  [19:0] sum_q0;
    reg  [19:0] sum_q1;
    reg  [19:0] sum_q2;
    reg  [15:0] dump_ie;
    reg  [15:0] dump_qe;
    reg  [15:0] dump_ip;
    reg  [15:0] dump_qp;
    reg  [15:0] dump_il;
    reg  [15:0] dump_ql;

    // NCO words
    reg  [31:0] carrier_word;
    reg  [17:0] code_offset;

    wire running = waiting | tracking;

    // Take a sample. A start index that comes before the window is primed is passed over.
    wire primed = (chip == 10'd0) & next_valid;
    wire index_match = (smp_index == {chip0_phase, 1'b0});
    wire take_first = waiting & index_match & primed;
    wire take = smp_valid & enable & (tracking | take_first);
    wire first = take & ~tracking;

    // Advance the code NCO
    wire [31:0] code_step = {1'b0, ~code_offset[17], {12{code_offset[17]}}, code_offset};
    wire [32:0] code_sum = {1'b0, code_phase} + {1'b0, code_step};

    // Step the chip window
    wire       prime_step = ~tracking & (chip != 10'd0) & next_valid;
    wire       advance = (take & code_sum[32]) | prime_step;
    wire       chip_wrap = (chip == 10'd1022);
    wire       fetch_wrap = (chip >= 10'd1021);

    assign code_chip = fetch_wrap ? chip - 10'd1021 : chip + 10'd2;
    assign code_request = ~next_valid & (fetch_pending == 2'b00);

    // Drop the code on a stop or a code change
    wire invalidate = (running & ~enable) | (code_changed & ~running);

    // Clock the control registers
    wire control_clock;

    clock_gate u_control_gate (
        .clk     (clk),
        .enable  (running | start | code_changed | (chip != 10'd0) | ~next_valid),
        .test_en (test_mode),
        .gclk    (control_clock)
    );

    // Update the run state
    always @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            tracking <= 1'b0;
            chip0_phase <= 11'd0;
            epoch_pending <= 1'b0;
            acc_stage <= 3'd0;
        end else begin
            waiting <= start | (enable & waiting & ~first);
            tracking <= enable & (tracking | first);
            if (start)
                chip0_phase <= start_phase;
            epoch_pending <= tracking & ((advance & chip_wrap) | (epoch_pending & ~take));
            acc_stage <= {acc_stage[1:0], take};
        end
    end

    // Update the chip window and the chip fetch. The window restarts at chip 1020, so that three
    // steps without samples load chips 1022, 0 and 1 before the next start.
    always @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            chip <= 10'd1020;
            late_chip <= 1'b0;
            prompt_chip <= 1'b0;
            early_chip <= 1'b0;
            next_chip <= 1'b0;
            next_valid <= 1'b0;
            fetch_pending <= 2'b00;
        end else if (invalidate) begin
            chip <= 10'd1020;
            next_valid <= 1'b0;
            fetch_pending <= 2'b00;
        end else begin
            if (advance) begin
                chip <= chip_wrap ? 10'd0 : chip + 10'd1;
                late_chip <= prompt_chip;
                prompt_chip <= early_chip;
                early_chip <= next_chip;
            end
            if (fetch_pending[1])
                next_chip <= code_bit;
            next_valid <= fetch_pending[1] | (next_valid & ~advance);
            fetch_pending <= {fetch_pending[0], code_grant};
        end
    end

    // Wipe off the carrier with the table entry of the first quadrant, then swap for odd quadrants.
    // The signs of the quadrant go to the accumulator as flip_i and flip_q.
    wire [2:0] sector = carrier_phase[31:29];
    wire [7:0] in_i = {{2{smp_i[5]}}, smp_i};
    wire [7:0] in_q = {{2{smp_q[5]}}, smp_q};
    wire [7:0] double_i = {in_i[6:0], 1'b0};
    wire [7:0] double_q = {in_q[6:0], 1'b0};
    wire [7:0] rotated_i = sector[0] ? in_i + double_q : double_i + in_q;
    wire [7:0] rotated_q = sector[0] ? in_q - double_i : double_q - in_i;

    // Clock the sample stage
    wire sample_clock;

    clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (take | start),
        .test_en (test_mode),
        .gclk    (sample_clock)
    );

    // Advance the NCOs and register the wiped sample
    always @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            carrier_phase <= 32'd0;
            code_phase <= 32'd0;
            wipe_i <= 8'd0;
            wipe_q <= 8'd0;
            early_negative <= 1'b0;
            prompt_negative <= 1'b0;
            late_negative <= 1'b0;
            acc_restart <= 1'b0;
            acc_dump <= 1'b0;
            flip_i <= 1'b0;
            flip_q <= 1'b0;
        end else begin
            carrier_phase <= start ? 32'd0 : carrier_phase + carrier_word;
            code_phase <= start ? 32'd0 : code_sum[31:0];
            wipe_i <= sector[1] ? rotated_q : rotated_i;
            wipe_q <= sector[1] ? rotated_i : rotated_q;
            flip_i <= sector[2];
            flip_q <= sector[2] ^ sector[1];
            early_negative <= code_phase[31] ? early_chip : prompt_chip;
            prompt_negative <= prompt_chip;
            late_negative <= code_phase[31] ? prompt_chip : late_chip;
            acc_restart <= first | epoch_pending;
            acc_dump <= epoch_pending;
        end
    end

    // Correlate one replica a cycle, early first, while the pairs rotate
    wire        negative = (acc_stage[0] & early_negative) | (acc_stage[1] & prompt_negative) | (acc_stage[2] & late_negative);
    wire        negative_i = negative ^ flip_i;
    wire        negative_q = negative ^ flip_q;
    wire [19:0] term_i = {{12{wipe_i[7]}}, wipe_i} ^ {20{negative_i}};
    wire [19:0] term_q = {{12{wipe_q[7]}}, wipe_q} ^ {20{negative_q}};
    wire [19:0] next_i = (acc_restart ? 20'd0 : sum_i0) + term_i + {19'd0, negative_i};
    wire [19:0] next_q = (acc_restart ? 20'd0 : sum_q0) + term_q + {19'd0, negative_q};

    wire sum_clock;

    clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (acc_stage != 3'd0),
        .test_en (test_mode),
        .gclk    (sum_clock)
    );

    always @(posedge sum_clock or negedge rst_n) begin
        if (!rst_n) begin
            sum_i0 <= 20'd0;
            sum_i1 <= 20'd0;
            sum_i2 <= 20'd0;
            sum_q0 <= 20'd0;
            sum_q1 <= 20'd0;
            sum_q2 <= 20'd0;
        end else begin
            sum_i0 <= sum_i1;
            sum_i1 <= sum_i2;
            sum_i2 <= next_i;
            sum_q0 <= sum_q1;
            sum_q1 <= sum_q2;
            sum_q2 <= next_q;
        end
    end

    // Shift and saturate a sum
    function [15:0] scaled;
        input [19:0] sum;
        input [2:0]  shift;
        reg   [19:0] shifted;
        begin
            shifted = $signed(sum) >>> shift;
            if (shifted[19:15] == {5{shifted[19]}})
                scaled = shifted[15:0];
            else
                scaled = {shifted[19], {15{~shifted[19]}}};
        end
    endfunction

    // Dump the old sums at the epoch sample, one pair a cycle, while the new ones restart
    wire [15:0] scaled_i = scaled(sum_i0, dump_shift);
    wire [15:0] scaled_q = scaled(sum_q0, dump_shift);
    wire        early_clock;
    wire        prompt_clock;
    wire        late_clock;

    clock_gate u_early_gate (
        .clk     (clk),
        .enable  (acc_stage[0] & acc_dump),
        .test_en (test_mode),
        .gclk    (early_clock)
    );

    clock_gate u_prompt_gate (
        .clk     (clk),
        .enable  (acc_stage[1] & acc_dump),
        .test_en (test_mode),
        .gclk    (prompt_clock)
    );

    clock_gate u_late_gate (
        .clk     (clk),
        .enable  (acc_stage[2] & acc_dump),
        .test_en (test_mode),
        .gclk    (late_clock)
    );

    always @(posedge early_clock or negedge rst_n) begin
        if (!rst_n) begin
            dump_ie <= 16'd0;
            dump_qe <= 16'd0;
        end else begin
            dump_ie <= scaled_i;
            dump_qe <= scaled_q;
        end
    end

    always @(posedge prompt_clock or negedge rst_n) begin
        if (!rst_n) begin
            dump_ip <= 16'd0;
            dump_qp <= 16'd0;
        end else begin
            dump_ip <= scaled_i;
            dump_qp <= scaled_q;
        end
    end

    always @(posedge late_clock or negedge rst_n) begin
        if (!rst_n) begin
            dump_il <= 16'd0;
            dump_ql <= 16'd0;
        end else begin
            dump_il <= scaled_i;
            dump_ql <= scaled_q;
        end
    end

    assign dump_strobe = acc_stage[2] & acc_dump & enable;
    assign dump = {dump_ie, dump_qe, dump_ip, dump_qp, dump_il, dump_ql};

    // Load the NCO words at a start or from the loop engine
    wire word_clock;

    clock_gate u_word_gate (
        .clk     (clk),
        .enable  (start | (word_write & tracking)),
        .test_en (test_mode),
        .gclk    (word_clock)
    );

    always @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            carrier_word <= 32'd0;
            code_offset <= 18'd0;
        end else begin
            carrier_word <= word_carrier;
            code_offset <= word_code_offset;
        end
    end

    assign carrier = carrier_word;

endmodule
