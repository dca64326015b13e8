// Tracking code port
module code_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [7:0]  request,
    input  wire [79:0] chip_index,
    output reg  [7:0]  grant,
    input  wire        code_wr_valid,
    input  wire [7:0]  code_wr_addr,
    input  wire [31:0] code_wr_data,
    output wire [7:0]  code_changed,
    output wire        ram_enable,
    output wire        ram_write,
    output wire [7:0]  ram_addr,
    output wire [31:0] ram_wdata,
    input  wire [31:0] ram_rdata,
    output wire        code_bit
);

    reg  [2:0]  last_user;
    reg         write_pending;
    reg         write_waited;
    reg  [7:0]  write_addr;
    reg  [31:0] write_data;
    reg  [4:0]  read_bit;
    reg  [4:0]  data_bit;
    reg  [31:0] code_data;

    // Pick the next requester after the last one served
    reg  [2:0]  grant_user;
    reg         grant_found;
    reg  [2:0]  candidate;
    integer     offset;

    always @(*) begin
        grant_user = 3'd0;
        grant_found = 1'b0;
        for (offset = 1; offset <= 8; offset = offset + 1) begin
            candidate = last_user + offset[2:0];
            if (request[candidate] & ~grant_found) begin
                grant_user = candidate;
                grant_found = 1'b1;
            end
        end
    end

    // Reads go first, but a held write takes the port once it has waited a cycle.
    // This bounds the write to two cycles after its pulse.
    wire       do_write = write_pending & (write_waited | ~grant_found);
    wire       do_read = grant_found & ~do_write;
    wire [9:0] grant_chip = chip_index[10 * grant_user +: 10];

    always @(*) begin
        grant = 8'd0;
        grant[grant_user] = do_read;
    end

    // Drive the memory
    assign ram_enable = do_read | do_write;
    assign ram_write = do_write;
    assign ram_addr = do_write ? write_addr : {grant_user, grant_chip[9:5]};
    assign ram_wdata = write_data;

    // Tell idle channels that their code changed
    assign code_changed = {7'd0, do_write} << write_addr[7:5];

    // Hold a code write
    wire hold_clock;

    clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (code_wr_valid),
        .test_en (test_mode),
        .gclk    (hold_clock)
    );

    always @(posedge hold_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 8'd0;
            write_data <= 32'd0;
        end else begin
            write_addr <= code_wr_addr;
            write_data <= code_wr_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_waited <= 1'b0;
            last_user <= 3'd0;
        end else begin
            write_pending <= code_wr_valid | (write_pending & ~do_write);
            write_waited <= write_pending & ~do_write;
            if (do_read)
                last_user <= grant_user;
        end
    end

    // Register the read data at the macro and pick the chip
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bit <= 5'd0;
            data_bit <= 5'd0;
            code_data <= 32'd0;
        end else begin
            read_bit <= grant_chip[4:0];
            data_bit <= read_bit;
            code_data <= ram_rdata;
        end
    end

    assign code_bit = code_data[data_bit];

endmodule
