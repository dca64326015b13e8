// Loop engine
module loop_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [1:0]   cmd_phase,
    input  wire [7:0]   chan_enable,
    input  wire         chan_start,
    input  wire [2:0]   chan_start_user,
    input  wire [23:0]  sym_len_m1,
    input  wire [15:0]  carrier_kp,
    input  wire [15:0]  carrier_ki,
    input  wire [15:0]  code_kd,
    input  wire [15:0]  lock_level,
    input  wire [7:0]   dump_strobe,
    input  wire [767:0] dump_bus,
    input  wire [255:0] carrier_bus,
    output wire [7:0]   loop_write,
    output wire [31:0]  loop_carrier,
    output wire [17:0]  loop_code_offset,
    output wire         ram_enable,
    output wire         ram_write,
    output wire [5:0]   ram_addr,
    output wire [63:0]  ram_wdata,
    input  wire [63:0]  ram_rdata,
    input  wire [2:0]   stat_user,
    output reg  [31:0]  stat_carrier,
    output reg  [15:0]  stat_prompt_i,
    output reg  [15:0]  stat_prompt_q,
    output reg  [2:0]   stat_sym_offset,
    output reg  [7:0]   locked,
    output reg          sym_valid,
    output reg  [2:0]   sym_user,
    output reg          sym_bit
);

    // Service steps
    reg  [3:0]  step;
    reg  [2:0]  user;
    reg  [7:0]  pending;
    reg  [7:0]  fresh;
    reg         service_fresh;
    reg  [23:0] sym_offset;

    wire s1 = (step == 4'd1);
    wire s2 = (step == 4'd2);
    wire s3 = (step == 4'd3);
    wire s4 = (step == 4'd4);
    wire s5 = (step == 4'd5);
    wire s6 = (step == 4'd6);
    wire s7 = (step == 4'd7);
    wire s8 = (step == 4'd8);
    wire s9 = (step == 4'd9);
    wire s10 = (step == 4'd10);
    wire s11 = (step == 4'd11);
    wire s12 = (step == 4'd12);
    wire s13 = (step == 4'd13);

    // Pick the lowest waiting user
    wire [7:0] candidates = (pending & chan_enable) | dump_strobe;
    reg  [2:0] next_user;
    integer    index;

    always @(*) begin
        next_user = 3'd0;
        for (index = 7; index >= 0; index = index - 1) begin
            if (candidates[index])
                next_user = index[2:0];
        end
    end

    // Start a service only in a cycle with cmd_phase 0, so that step 3 ends where cmd_clk falls.
    // A channel start owns the NCO word bus for its cycle, so step 13 waits for it to pass.
    wire       finishing = s13 & ~chan_start;
    wire       select = ((step == 4'd0) | finishing) & (cmd_phase == 2'd0) & (candidates != 8'd0);
    wire [7:0] select_mask = {7'd0, select} << next_user;
    wire [7:0] start_mask = {7'd0, chan_start} << chan_start_user;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
            user <= 3'd0;
            pending <= 8'd0;
            fresh <= 8'd0;
            service_fresh <= 1'b0;
        end else begin
            if (select)
                step <= 4'd1;
            else if ((step == 4'd0) | finishing)
                step <= 4'd0;
            else if (~s13)
                step <= step + 4'd1;
            if (select) begin
                user <= next_user;
                service_fresh <= fresh[next_user];
            end
            pending <= candidates & ~select_mask;
            fresh <= start_mask | (fresh & ~select_mask);
        end
    end

    // Share the channel read mux between the service and the status port
    wire        borrow = s1 | s10;
    wire [2:0]  read_user = borrow ? user : stat_user;
    wire [31:0] read_prompt = dump_bus[96 * read_user + 32 +: 32];
    wire [31:0] read_carrier = carrier_bus[32 * read_user +: 32];
    wire [31:0] user_early = dump_bus[96 * user + 64 +: 32];
    wire [31:0] user_late = dump_bus[96 * user +: 32];

    wire status_clock;

    clock_gate u_status_gate (
        .clk     (clk),
        .enable  (~borrow),
        .test_en (test_mode),
        .gclk    (status_clock)
    );

    always @(posedge status_clock or negedge rst_n) begin
        if (!rst_n) begin
            stat_carrier <= 32'd0;
            stat_prompt_i <= 16'd0;
            stat_prompt_q <= 16'd0;
            stat_sym_offset <= 3'd0;
        end else begin
            stat_carrier <= read_carrier;
            stat_prompt_i <= read_prompt[31:16];
            stat_prompt_q <= read_prompt[15:0];
            stat_sym_offset <= sym_offset[3 * stat_user +: 3];
        end
    end

    // Take the prompt and the early and late sizes in step 1
    function [16:0] magnitude;
        input [15:0] value;
        begin
            magnitude = value[15] ? 17'd0 - {value[15], value} : {1'b0, value};
        end
    endfunction

    // Size the early and late dumps by ones' complement, one LSB short for negative values
    function [15:0] size;
        input [15:0] value;
        begin
            size = value ^ {16{value[15]}};
        end
    endfunction

    reg  [15:0] prompt_i;
    reg  [15:0] prompt_q;
    reg  [16:0] early_size;
    reg  [16:0] late_size;

    wire step1_clock;

    clock_gate u_step1_gate (
        .clk     (clk),
        .enable  (s1),
        .test_en (test_mode),
        .gclk    (step1_clock)
    );

    always @(posedge step1_clock or negedge rst_n) begin
        if (!rst_n) begin
            prompt_i <= 16'd0;
            prompt_q <= 16'd0;
            early_size <= 17'd0;
            late_size <= 17'd0;
        end else begin
            prompt_i <= read_prompt[31:16];
            prompt_q <= read_prompt[15:0];
            early_size <= size(user_early[31:16]) + size(user_early[15:0]);
            late_size <= size(user_late[31:16]) + size(user_late[15:0]);
        end
    end

    // Normalize the prompt, form the code error and test for lock in step 2
    function [3:0] leading_zeros;
        input [14:0] value;
        integer bit_index;
        begin
            leading_zeros = 4'd15;
            for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin
                if (value[bit_index])
                    leading_zeros = 4'd14 - bit_index[3:0];
            end
        end
    endfunction

    function [15:0] saturate16;
        input [31:0] value;
        begin
            if (value[31:15] == {17{value[31]}})
                saturate16 = value[15:0];
            else
                saturate16 = {value[31], {15{~value[31]}}};
        end
    endfunction

    wire [14:0] prompt_bits = (prompt_i[14:0] ^ {15{prompt_i[15]}}) | (prompt_q[14:0] ^ {15{prompt_q[15]}});
    wire [3:0]  shift = leading_zeros(prompt_bits);
    wire [16:0] prompt_i_size = magnitude(prompt_i);
    wire [16:0] prompt_q_size = magnitude(prompt_q);
    wire [17:0] size_difference = {1'b0, early_size} - {1'b0, late_size};

    reg  [58:0] state0;
    reg  [15:0] norm_i;
    reg  [15:0] norm_q;
    reg  [3:0]  norm_shift;
    reg  [15:0] code_error;
    reg         good;

    wire step2_clock;

    clock_gate u_step2_gate (
        .clk     (clk),
        .enable  (s2),
        .test_en (test_mode),
        .gclk    (step2_clock)
    );

    always @(posedge step2_clock or negedge rst_n) begin
        if (!rst_n) begin
            state0 <= 59'd0;
            norm_i <= 16'd0;
            norm_q <= 16'd0;
            norm_shift <= 4'd0;
            code_error <= 16'd0;
            good <= 1'b0;
        end else begin
            state0 <= ram_rdata[63:5] & {59{~service_fresh}};
            norm_i <= prompt_i << shift;
            norm_q <= prompt_q << shift;
            norm_shift <= shift;
            code_error <= saturate16({{14{size_difference[17]}}, size_difference});
            good <= (prompt_i_size >= {prompt_q_size[15:0], 1'b0}) & ~prompt_q_size[16] & (prompt_i_size >= {1'b0, lock_level});
        end
    end

    wire [14:0] prev_i = state0[58:44];
    wire [14:0] prev_q = state0[43:29];
    wire [18:0] symbol_sum = state0[28:10];
    wire [2:0]  position = state0[9:7];
    wire [2:0]  confidence = state0[6:4];
    wire [3:0]  lock_count = state0[3:0];

    // Vote on the symbol start in step 3
    wire [2:0] length_m1 = sym_len_m1[3 * user +: 3];
    wire [2:0] offset = sym_offset[3 * user +: 3];
    wire       transition = locked[user] & (prompt_i[15] ^ prev_i[14]);
    wire       at_offset = (position == offset);

    reg  [2:0] new_offset;
    reg  [2:0] new_confidence;

    always @(*) begin
        new_offset = offset;
        new_confidence = confidence;
        if (transition) begin
            if (at_offset) begin
                if (confidence != 3'd7)
                    new_confidence = confidence + 3'd1;
            end else if (confidence == 3'd0) begin
                new_offset = position;
                new_confidence = 3'd1;
            end else begin
                new_confidence = confidence - 3'd1;
            end
        end
    end

    // Sum the symbol and decide in step 3
    wire [18:0] symbol_base = (position == new_offset) ? 19'd0 : symbol_sum;
    wire [18:0] symbol_total = symbol_base + {{3{prompt_i[15]}}, prompt_i};
    wire [2:0]  new_position = (position >= length_m1) ? 3'd0 : position + 3'd1;
    wire        symbol_end = (new_position == new_offset);

    // Count toward lock in step 3
    reg  [3:0] new_count;

    always @(*) begin
        new_count = lock_count;
        if (good & (lock_count != 4'd15))
            new_count = lock_count + 4'd1;
        else if (~good & (lock_count != 4'd0))
            new_count = lock_count - 4'd1;
    end

    wire new_lock = (new_count >= 4'd12) | (locked[user] & (new_count > 4'd4));

    wire [7:0]  user_mask = {7'd0, s3} << user;
    integer     channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 8'd0;
            sym_offset <= 24'd0;
            sym_valid <= 1'b0;
            sym_user <= 3'd0;
            sym_bit <= 1'b0;
        end else begin
            for (channel = 0; channel < 8; channel = channel + 1) begin
                if (user_mask[channel])
                    locked[channel] <= chan_enable[channel] & new_lock;
                else
                    locked[channel] <= chan_enable[channel] & locked[channel];
                if (start_mask[channel])
                    sym_offset[3 * channel +: 3] <= 3'd0;
                else if (user_mask[channel])
                    sym_offset[3 * channel +: 3] <= new_offset;
            end
            sym_valid <= s3 & symbol_end;
            if (s3 & symbol_end) begin
                sym_user <= user;
                sym_bit <= symbol_total[18];
            end
        end
    end

    // Form the Costas phase error in step 3
    wire [15:0] phase_error_raw = norm_i[15] ? 16'd0 - norm_q : norm_q;
    wire        phase_error_wraps = norm_i[15] & (norm_q == 16'h8000);

    reg  [15:0] phase_error;

    wire step3_clock;

    clock_gate u_step3_gate (
        .clk     (clk),
        .enable  (s3),
        .test_en (test_mode),
        .gclk    (step3_clock)
    );

    always @(posedge step3_clock or negedge rst_n) begin
        if (!rst_n)
            phase_error <= 16'd0;
        else
            phase_error <= phase_error_wraps ? 16'h7FFF : phase_error_raw;
    end

    // Take the last phase error in step 3 and difference it in step 4
    reg  [15:0] error_step;

    wire [16:0] error_difference = {phase_error[15], phase_error} - {error_step[15], error_step};
    wire        error_clock;

    clock_gate u_error_gate (
        .clk     (clk),
        .enable  (s3 | s4),
        .test_en (test_mode),
        .gclk    (error_clock)
    );

    always @(posedge error_clock or negedge rst_n) begin
        if (!rst_n)
            error_step <= 16'd0;
        else if (s3)
            error_step <= ram_rdata[31:16] & {16{~service_fresh}};
        else
            error_step <= saturate16({{15{error_difference[16]}}, error_difference});
    end

    // Choose and register the multiplier operands in steps 3 to 10
    reg  [15:0] code_error_norm;
    reg  [15:0] next_a;
    reg  [15:0] next_b;
    reg  [15:0] operand_a;
    reg  [15:0] operand_b;

    wire [15:0] half_prev_i = {prev_i[14], prev_i};
    wire [15:0] half_prev_q = {prev_q[14], prev_q};
    wire [15:0] scale = (norm_shift == 4'd15) ? 16'h4000 : (16'd1 << norm_shift);

    always @(*) begin
        next_a = half_prev_i;
        next_b = norm_i;
        if (s4 | s6)
            next_a = half_prev_q;
        if (s4 | s5)
            next_b = norm_q;
        if (s7)
            next_a = code_error;
        if (s7)
            next_b = scale;
        if (s8)
            next_a = carrier_ki;
        if (s8)
            next_b = phase_error;
        if (s9)
            next_a = carrier_kp;
        if (s9)
            next_b = error_step;
        if (s10)
            next_a = code_kd;
        if (s10)
            next_b = code_error_norm;
    end

    wire operand_clock;

    clock_gate u_operand_gate (
        .clk     (clk),
        .enable  ((step >= 4'd3) & (step <= 4'd10)),
        .test_en (test_mode),
        .gclk    (operand_clock)
    );

    always @(posedge operand_clock or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 16'd0;
            operand_b <= 16'd0;
        end else begin
            operand_a <= next_a;
            operand_b <= next_b;
        end
    end

    // Multiply in steps 4 to 11
    wire [31:0] product;

    mul16 u_multiplier (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    ((step >= 4'd4) & (step <= 4'd11)),
        .a         (operand_a),
        .b         (operand_b),
        .product   (product)
    );

    // Form the frequency error of the assist in steps 5 to 8, turned over when the data flipped
    reg  [17:0] frequency_error;
    reg         flipped;

    wire [17:0] alignment_term = {{3{product[31]}}, product[29:15]};
    wire [17:0] rotation_term = product[31:14];
    wire        alignment_negative = $signed(frequency_error + alignment_term) < 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency_error <= 18'd0;
            flipped <= 1'b0;
        end else begin
            if (s5)
                frequency_error <= alignment_term;
            if (s6)
                flipped <= alignment_negative;
            if (s7)
                frequency_error <= flipped ? 18'd0 - rotation_term : rotation_term;
            if (s8)
                frequency_error <= flipped ? frequency_error + rotation_term : frequency_error - rotation_term;
        end
    end

    // Saturate the normalized code error in step 9
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            code_error_norm <= 16'd0;
        else if (s9)
            code_error_norm <= saturate16(product);
    end

    // Update the carrier word in steps 10 to 12, in 1/256 of its LSB
    reg  [39:0] carrier;
    reg  [23:0] rate;
    reg  [39:0] carrier_base;
    reg  [39:0] carrier_step;

    always @(*) begin
        carrier_base = carrier;
        carrier_step = {{14{product[31]}}, product[31:6]};
        if (s10)
            carrier_base = {read_carrier, carrier[7:0]};
        if (s11)
            carrier_step = {{12{product[31]}}, product[31:4]};
        if (s12)
            carrier_step = locked[user] ? 40'd0 : {{14{frequency_error[17]}}, frequency_error, 8'd0};
    end

    // Update the code rate in step 12, in 1/256 of the code word LSB
    wire [24:0] rate_sum = {rate[23], rate} + {{5{product[31]}}, product[31:12]};
    wire [23:0] rate_next = (rate_sum[24] == rate_sum[23]) ? rate_sum[23:0] : {rate_sum[24], {23{~rate_sum[24]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier <= 40'd0;
            rate <= 24'd0;
        end else begin
            if (s3)
                carrier[7:0] <= ram_rdata[39:32] & {8{~service_fresh}};
            if (s10 | s11 | s12)
                carrier <= carrier_base + carrier_step;
            if (s3)
                rate <= ram_rdata[63:40] & {24{~service_fresh}};
            if (s12)
                rate <= rate_next;
        end
    end

    // Write the NCO words in step 13
    assign loop_write = {7'd0, finishing} << user;
    assign loop_carrier = carrier[39:8];
    assign loop_code_offset = {{2{rate[23]}}, rate[23:8]} + product[31:14];

    // Read the state in steps 1 and 2, write it back in steps 3 and 13
    wire [63:0] state0_next = {norm_i[15:1], norm_q[15:1], symbol_total, new_position, new_confidence, new_count, 5'd0};
    wire [63:0] state1_next = {rate, carrier[7:0], phase_error, 16'd0};

    assign ram_enable = s1 | s2 | s3 | s13;
    assign ram_write = s3 | s13;
    assign ram_addr = {user, 2'b00, s2 | s13};
    assign ram_wdata = s3 ? state0_next : state1_next;

endmodule
