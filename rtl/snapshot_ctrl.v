// Snapshot capture and buffers

module snapshot_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        acq_valid,
    input  wire [2:0]  acq_i,
    input  wire [2:0]  acq_q,
    input  wire [10:0] acq_index,
    input  wire [15:0] acq_period,
    input  wire        snap_discard,
    input  wire        flush,
    input  wire        take,
    input  wire        free,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    output wire        ready,
    output reg         buffer,
    output reg  [15:0] stamp,
    output wire        snap0_enable,
    output wire        snap0_write,
    output wire [8:0]  snap0_addr,
    output wire        snap1_enable,
    output wire        snap1_write,
    output wire [8:0]  snap1_addr,
    output wire [31:0] snap_wdata
);

    reg        capturing;
    reg        target;
    reg [2:0]  slot;
    reg [8:0]  word;
    reg [29:0] gathered;
    reg        write_pending;
    reg        write_last;
    reg        complete0;
    reg        complete1;
    reg        newest;
    reg        reading;
    reg [15:0] stamp0;
    reg [15:0] stamp1;

    // Free buffers
    wire free0 = ~complete0 & ~(reading & ~buffer);
    wire free1 = ~complete1 & ~(reading & buffer);

    // Capture control
    wire begin_capture = acq_valid & ~capturing & (acq_index == 11'd0) & (free0 | free1);
    wire store = acq_valid & (capturing | begin_capture);
    wire word_full = (slot == 3'd4) | (acq_index == 11'd2045);
    wire finish = write_pending & write_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            target <= 1'b0;
            slot <= 3'd0;
            word <= 9'd0;
            write_pending <= 1'b0;
            write_last <= 1'b0;
        end else if (snap_discard | flush) begin
            capturing <= 1'b0;
            slot <= 3'd0;
            word <= 9'd0;
            write_pending <= 1'b0;
        end else begin
            if (begin_capture) begin
                capturing <= 1'b1;
                target <= ~free0;
            end else if (finish) begin
                capturing <= 1'b0;
            end

            if (store) begin
                slot <= word_full ? 3'd0 : slot + 3'd1;
            end

            write_pending <= store & word_full;
            write_last <= acq_index == 11'd2045;

            if (finish) begin
                word <= 9'd0;
            end else if (write_pending) begin
                word <= word + 9'd1;
            end
        end
    end

    // Pack samples into the word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gathered <= 30'd0;
        end else if (store) begin
            case (slot)
                3'd0: gathered[5:0] <= {acq_q, acq_i};
                3'd1: gathered[11:6] <= {acq_q, acq_i};
                3'd2: gathered[17:12] <= {acq_q, acq_i};
                3'd3: gathered[23:18] <= {acq_q, acq_i};
                default: gathered[29:24] <= {acq_q, acq_i};
            endcase
        end
    end

    // Stamp a new capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp0 <= 16'd0;
            stamp1 <= 16'd0;
        end else if (begin_capture && !snap_discard) begin
            if (free0) begin
                stamp0 <= acq_period;
            end else begin
                stamp1 <= acq_period;
            end
        end
    end

    // Hand the newest complete buffer to a dwell
    wire choice = (complete0 & complete1) ? newest : complete1;

    assign ready = complete0 | complete1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete0 <= 1'b0;
            complete1 <= 1'b0;
            newest <= 1'b0;
            reading <= 1'b0;
            buffer <= 1'b0;
            stamp <= 16'd0;
        end else begin
            if (finish && !snap_discard) begin
                newest <= target;
            end

            // Drop snapshots taken before a shift change
            if (flush) begin
                complete0 <= 1'b0;
            end else if (finish && !snap_discard && !target) begin
                complete0 <= 1'b1;
            end else if (take && !choice) begin
                complete0 <= 1'b0;
            end

            if (flush) begin
                complete1 <= 1'b0;
            end else if (finish && !snap_discard && target) begin
                complete1 <= 1'b1;
            end else if (take && choice) begin
                complete1 <= 1'b0;
            end

            if (take) begin
                reading <= 1'b1;
                buffer <= choice;
                stamp <= choice ? stamp1 : stamp0;
            end else if (free) begin
                reading <= 1'b0;
            end
        end
    end

    // Buffer ports
    wire write0 = write_pending & ~target;
    wire write1 = write_pending & target;

    assign snap0_enable = write0 | (read_enable & ~buffer);
    assign snap0_write = write0;
    assign snap0_addr = write0 ? word : read_addr;
    assign snap1_enable = write1 | (read_enable & buffer);
    assign snap1_write = write1;
    assign snap1_addr = write1 ? word : read_addr;
    assign snap_wdata = {2'b00, gathered};

endmodule
