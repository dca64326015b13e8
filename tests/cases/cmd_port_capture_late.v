// Command port that loads taken outside cmd_phase 2
module cmd_port (
    input             clk,
    input             rst_n,
    input             cmd_ready,
    input      [7:0]  ring_nonempty,
    input      [31:0] ring0_rdata,
    input      [31:0] ring1_rdata,
    output reg [1:0]  cmd_phase,
    output reg        cmd_clk,
    output reg [7:0]  cmd_data,
    output reg [2:0]  cmd_user,
    output reg        cmd_start,
    output reg        cmd_end,
    output reg        cmd_valid,
    output            read_enable,
    output     [2:0]  read_user,
    output            read_word,
    output            read_release
);

    reg  [31:0] ring0_word;
    reg  [31:0] ring1_word;
    reg         ready_sample;
    reg         taken;
    reg  [2:0]  byte_index;
    reg         word1_due;
    reg  [2:0]  record_user;
    reg         record_first;
    reg         fetching;
    reg         fetched;
    reg  [2:0]  next_user;
    reg  [2:0]  candidate;
    reg  [7:0]  next_byte;
    integer     offset;

    // The divider and the pad registers are cleared synchronously to keep
    // every cmd_clk phase at least one core period long.
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_phase <= 2'd0;
            cmd_clk <= 1'b0;
        end else begin
            cmd_phase <= cmd_phase + 2'd1;
            cmd_clk <= cmd_phase[0] ^ cmd_phase[1];
        end
    end

    // Sample cmd_ready on every falling edge of core_clk
    // The port uses the sample taken half a cycle after cmd_clk rises, because at 140 MHz the board's cmd_ready
    // can arrive too late for the rising edge itself.
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_sample <= 1'b0;
        else
            ready_sample <= cmd_ready;
    end

    // Capture ring read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring0_word <= 32'd0;
            ring1_word <= 32'd0;
        end else begin
            ring0_word <= ring0_rdata;
            ring1_word <= ring1_rdata;
        end
    end

    wire [31:0] record_word = record_user[2] ? ring1_word : ring0_word;

    // Pick the next user after the last one served
    always @(*) begin
        next_user = cmd_user;
        for (offset = 8; offset >= 1; offset = offset - 1) begin
            candidate = cmd_user + offset[2:0];
            if (ring_nonempty[candidate])
                next_user = candidate;
        end
    end

    // Each ring has one capture register, so a record is read as word 1 for
    // its FIRST flag, then word 0, and word 1 again once byte 3 is out. The
    // last read frees the slot in the ring.
    wire phase_fetch = cmd_phase == 2'd0;
    wire fetch_start = phase_fetch & ~fetched & (~cmd_valid | (byte_index == 3'd6)) & (|ring_nonempty);
    wire word1_read = phase_fetch & word1_due;

    assign read_enable = fetch_start | word1_read | ((cmd_phase == 2'd1) & fetching);
    assign read_word = ~cmd_phase[0];
    assign read_user = fetch_start ? next_user : record_user;
    assign read_release = word1_read;

    // Choose the byte for the next falling edge
    wire advance = (cmd_phase == 2'd3) & (~cmd_valid | taken);
    wire more_bytes = cmd_valid & (byte_index != 3'd6);
    wire present = more_bytes | fetched;
    wire [2:0] next_index = more_bytes ? byte_index + 3'd1 : 3'd0;
    wire flag_byte = more_bytes & (byte_index == 3'd5);

    always @(*) begin
        case (next_index[1:0])
            2'd0: next_byte = record_word[31:24];
            2'd1: next_byte = record_word[23:16];
            2'd2: next_byte = record_word[15:8];
            default: next_byte = record_word[7:0];
        endcase
    end

    // Track the record being sent
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
            byte_index <= 3'd0;
            word1_due <= 1'b0;
            record_user <= 3'd0;
            record_first <= 1'b0;
            fetching <= 1'b0;
            fetched <= 1'b0;
        end else begin
            if (cmd_phase != 2'd2)
                taken <= cmd_valid & ready_sample;

            if (fetch_start) begin
                fetching <= 1'b1;
                record_user <= next_user;
            end

            if ((cmd_phase == 2'd2) & fetching) begin
                fetching <= 1'b0;
                fetched <= 1'b1;
                record_first <= record_word[0];
            end

            if (word1_read)
                word1_due <= 1'b0;

            if (advance & present) begin
                byte_index <= next_index;
                word1_due <= next_index == 3'd3;
                fetched <= 1'b0;
            end
        end
    end

    // Present bytes at the falling edge of cmd_clk
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_data <= 8'd0;
            cmd_user <= 3'd0;
            cmd_start <= 1'b0;
            cmd_end <= 1'b0;
            cmd_valid <= 1'b0;
        end else if (advance) begin
            cmd_valid <= present;
            // A TRUNCATED record raises cmd_start again with cmd_end on its
            // last byte, a pair that a whole CLTU never shows.
            cmd_start <= (fetched & ~more_bytes & record_first) | (flag_byte & record_word[2]);
            cmd_end <= flag_byte & record_word[1];
            if (present) begin
                cmd_data <= next_byte;
                cmd_user <= record_user;
            end
        end
    end

endmodule
