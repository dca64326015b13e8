// SPI frame logic with MISO high while idle
module spi_slave (
    input wire clk,
    input wire rst_n,
    input wire cs_n,
    input wire mosi,
    input wire test_mode,
    output reg miso,
    output reg req_toggle,
    output reg req_write,
    output reg [6:0] req_addr,
    output reg [15:0] req_data,
    input wire ack_toggle,
    input wire [15:0] read_data
);

    localparam [6:0] CODE_DATA = 7'h21;
    localparam [6:0] INJECT_DATA = 7'h31;

    reg armed;
    reg [3:0] bit_index;
    reg command_done;
    reg read_frame;
    reg fixed_address;
    reg [14:0] rx_shift;
    reg [15:0] tx_shift;
    wire ack_sync;

    // Arm the frame logic when chip select falls
    // The flag is clocked by the falling edge of spi_cs_n and cleared by
    // rst_n, so it is set only for a frame that began while rst_n was high
    // and stayed high. A frame that was running when rst_n rose stays in
    // reset to its end. In test mode the flag takes the core clock.
    wire start_clock;

    clock_mux u_start_clock_mux (
        .clk0(cs_n),
        .clk1(clk),
        .select(test_mode),
        .clk_out(start_clock)
    );

    always @(negedge start_clock or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            armed <= 1'b1;
        end
    end

    // Hold the frame logic in reset between frames
    wire frame_rst_n = rst_n & (test_mode | (armed & ~cs_n));

    // Decode the bit position
    wire [15:0] rx_word = {rx_shift, mosi};
    wire word_end = (bit_index == 4'd7);
    wire load_end = (bit_index == 4'd15);

    // Count bits and take the command
    always @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_index <= 4'd0;
            command_done <= 1'b0;
            read_frame <= 1'b0;
            fixed_address <= 1'b0;
            rx_shift <= 15'd0;
        end else begin
            bit_index <= bit_index + 4'd1;
            rx_shift <= rx_word[14:0];
            if (word_end && !command_done) begin
                command_done <= 1'b1;
                read_frame <= rx_word[7];
                fixed_address <= (rx_word[6:0] == CODE_DATA) | (rx_word[6:0] == INJECT_DATA);
            end
        end
    end

    // Hand words to the register bank
    // These registers are cleared by rst_n alone and hold for a whole word,
    // so the core can sample them after synchronizing the toggle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            req_write <= 1'b0;
            req_addr <= 7'd0;
            req_data <= 16'd0;
        end else if (word_end) begin
            req_toggle <= ~req_toggle;
            if (!command_done) begin
                req_write <= 1'b0;
                req_addr <= rx_word[6:0];
            end else if (read_frame) begin
                req_write <= 1'b0;
                req_addr <= req_addr + 7'd1;
            end else begin
                req_write <= 1'b1;
                req_data <= rx_word;
                if (req_write && !fixed_address) begin
                    req_addr <= req_addr + 7'd1;
                end
            end
        end
    end

    // Synchronize the answer toggle
    sync_2ff u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(ack_toggle),
        .q(ack_sync)
    );

    // Load each read word at the end of the bit before it
    wire answered = (ack_sync == req_toggle);

    always @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            tx_shift <= 16'd0;
        end else if (load_end && command_done && read_frame) begin
            tx_shift <= answered ? read_data : 16'd0;
        end else begin
            tx_shift <= {tx_shift[14:0], 1'b0};
        end
    end

    // Change MISO on the falling edge, and hold it high in the frame reset
    always @(negedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso <= 1'b1;
        end else begin
            miso <= tx_shift[15];
        end
    end

endmodule
