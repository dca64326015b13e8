// Input sample FIFO

module async_fifo (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        write_valid,
    input  wire [11:0] write_data,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        read_slot,
    output reg         read_valid,
    output reg  [11:0] read_data
);

    reg  [3:0]  write_binary;
    reg  [3:0]  write_gray;
    reg  [3:0]  read_binary;
    reg  [3:0]  read_gray;
    wire [3:0]  write_gray_sync;
    wire [3:0]  read_gray_sync;
    wire [95:0] storage;

    // Write side
    wire       full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    wire       write_enable = write_valid & ~full;
    wire [3:0] write_binary_next = write_binary + 4'd1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
        end
    end

    // Storage words
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : word
            reg [11:0] data;

            always @(posedge write_clk or negedge write_rst_n) begin
                if (!write_rst_n) begin
                    data <= 12'd0;
                end else if (write_enable && (write_binary[2:0] == slot)) begin
                    data <= write_data;
                end
            end

            assign storage[12*slot +: 12] = data;
        end
    endgenerate

    // Pointer synchronizers
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : pointer_sync
            sync_2ff u_write_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );

            sync_2ff u_read_sync (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    // Read side
    wire       empty = (read_gray == write_gray_sync);
    wire       read_enable = read_slot & ~empty & ~clear;
    wire [3:0] read_binary_next = read_binary + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (clear) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    // Registered read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_data <= 12'd0;
        end else begin
            read_valid <= read_enable;
            if (read_enable) begin
                read_data <= storage[12*read_binary[2:0] +: 12];
            end
        end
    end

endmodule
