// Acquisition sample and code feed

module acq_feed #(
    parameter CORRELATORS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire        dwell_start,
    input  wire [2:0]  user,
    input  wire [15:0] frequency,
    output reg         fill_done,
    output reg         snap_free,
    input  wire        buffer,
    output wire        snap_read,
    output wire [8:0]  snap_addr,
    input  wire [29:0] snap0_rdata,
    input  wire [29:0] snap1_rdata,
    input  wire        code_wr_valid,
    input  wire [7:0]  code_wr_addr,
    input  wire [31:0] code_wr_data,
    output wire        code_enable,
    output wire        code_write,
    output wire [7:0]  code_addr,
    output wire [31:0] code_wdata,
    input  wire [31:0] code_rdata,
    output reg         line_shift,
    output reg         run,
    output reg         pass_first,
    output reg         segment_b,
    output reg  [4:0]  sample_i,
    output reg  [4:0]  sample_q,
    output wire        line_code,
    output reg         line_restart,
    output reg         load,
    output reg         load_first_pass,
    output reg         load_last_pass,
    output wire        dwell_done
);

    localparam integer PASSES = (2046 + CORRELATORS - 1) / CORRELATORS;
    localparam integer LAST_PASS_VALUE = PASSES - 1;
    localparam integer LAST_FILL_VALUE = CORRELATORS - 1;
    localparam integer FILL_START_VALUE = 2047 - CORRELATORS;
    localparam [5:0]  LAST_PASS = LAST_PASS_VALUE[5:0];
    localparam [6:0]  LAST_FILL = LAST_FILL_VALUE[6:0];
    localparam [10:0] NEXT_START = CORRELATORS[10:0];
    localparam [10:0] FILL_HALF_CHIP = FILL_START_VALUE[10:0];

    // Slot sequencer, four cycles ahead of the array
    // The pass cycle count rests at 0 between dwells, so a pass end also means running.
    reg        filling;
    reg [6:0]  fill_count;
    reg        running;
    reg [10:0] cycle;
    reg [5:0]  pass;
    reg [8:0]  word;
    reg [2:0]  slot;
    reg [15:0] phase;
    reg [8:0]  start_word;
    reg [2:0]  start_slot;
    reg [15:0] start_phase;

    wire pass_start = (cycle == 11'd0);
    wire pass_end = (cycle == 11'd2045);
    wire last_pass = (pass == LAST_PASS);
    wire sample_last = (word == 9'd409);
    wire sample_zero = (word == 9'd0) & (slot == 3'd0);
    wire fill_last = (fill_count == LAST_FILL);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            fill_count <= 7'd0;
            fill_done <= 1'b0;
        end else begin
            fill_done <= filling & fill_last;
            if (fill_start) begin
                filling <= 1'b1;
                fill_count <= 7'd0;
            end else if (filling) begin
                filling <= ~fill_last;
                fill_count <= fill_count + 7'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            cycle <= 11'd0;
            pass <= 6'd0;
            word <= 9'd0;
            slot <= 3'd0;
            phase <= 16'd0;
            snap_free <= 1'b0;
        end else begin
            snap_free <= pass_end & last_pass;
            if (dwell_start) begin
                running <= 1'b1;
            end else if (running) begin
                if (pass_end && last_pass) begin
                    running <= 1'b0;
                    cycle <= 11'd0;
                    pass <= 6'd0;
                    word <= 9'd0;
                    slot <= 3'd0;
                    phase <= 16'd0;
                end else if (pass_end) begin
                    cycle <= 11'd0;
                    pass <= pass + 6'd1;
                    word <= start_word;
                    slot <= start_slot;
                    phase <= start_phase;
                end else begin
                    cycle <= cycle + 11'd1;
                    if (sample_last) begin
                        word <= 9'd0;
                        slot <= 3'd0;
                        phase <= 16'd0;
                    end else begin
                        phase <= phase + frequency;
                        if (slot == 3'd4) begin
                            word <= word + 9'd1;
                            slot <= 3'd0;
                        end else begin
                            slot <= slot + 3'd1;
                        end
                    end
                end
            end
        end
    end

    // Next pass start
    // Cycle N of a pass reads sample (q+1)N, so its position and phase start the next pass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_word <= 9'd0;
            start_slot <= 3'd0;
            start_phase <= 16'd0;
        end else if (cycle == NEXT_START) begin
            start_word <= word;
            start_slot <= slot;
            start_phase <= phase;
        end
    end

    // Snapshot read
    assign snap_read = running & (pass_start | (slot == 3'd0));
    assign snap_addr = word;

    // Slot pipeline
    reg       stage1_shift;
    reg       stage1_run;
    reg       stage1_first;
    reg       stage1_segment;
    reg       stage1_end;
    reg       stage1_fill_first;
    reg [2:0] stage1_slot;
    reg [2:0] stage1_sector;
    reg       stage2_shift;
    reg       stage2_run;
    reg       stage2_first;
    reg       stage2_segment;
    reg       stage2_end;
    reg       stage2_fill_first;
    reg [2:0] stage2_slot;
    reg [2:0] stage2_sector;
    reg       stage3_shift;
    reg       stage3_run;
    reg       stage3_first;
    reg       stage3_segment;
    reg       stage3_end;
    reg [2:0] stage3_sector;
    reg [2:0] stage3_i;
    reg [2:0] stage3_q;
    reg [4:0] stage3_code_bit;
    reg       stage3_restart;
    reg [4:0] line_code_bit;
    reg       array_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_shift <= 1'b0;
            stage1_run <= 1'b0;
            stage1_first <= 1'b0;
            stage1_segment <= 1'b0;
            stage1_end <= 1'b0;
            stage1_fill_first <= 1'b0;
            stage1_slot <= 3'd0;
            stage1_sector <= 3'd0;
            stage2_shift <= 1'b0;
            stage2_run <= 1'b0;
            stage2_first <= 1'b0;
            stage2_segment <= 1'b0;
            stage2_end <= 1'b0;
            stage2_fill_first <= 1'b0;
            stage2_slot <= 3'd0;
            stage2_sector <= 3'd0;
        end else begin
            stage1_shift <= filling | running;
            stage1_run <= running;
            stage1_first <= pass_start;
            stage1_segment <= pass_start | sample_zero;
            stage1_end <= pass_end;
            stage1_fill_first <= filling & (fill_count == 7'd0);
            stage1_slot <= slot;
            stage1_sector <= phase[15:13];
            stage2_shift <= stage1_shift;
            stage2_run <= stage1_run;
            stage2_first <= stage1_first;
            stage2_segment <= stage1_segment;
            stage2_end <= stage1_end;
            stage2_fill_first <= stage1_fill_first;
            stage2_slot <= stage1_slot;
            stage2_sector <= stage1_sector;
        end
    end

    // Flags of the pass being loaded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_first_pass <= 1'b0;
            load_last_pass <= 1'b0;
        end else if (pass_end) begin
            load_first_pass <= pass == 6'd0;
            load_last_pass <= last_pass;
        end
    end

    // Memory read registers
    // Read data goes straight into registers because of the macro access time.
    reg [29:0] snap0_data;
    reg [29:0] snap1_data;
    reg [31:0] code_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap0_data <= 30'd0;
            snap1_data <= 30'd0;
            code_data <= 32'd0;
        end else begin
            snap0_data <= snap0_rdata;
            snap1_data <= snap1_rdata;
            code_data <= code_rdata;
        end
    end

    // Read code words two cycles ahead of the line
    reg [10:0] half_chip;

    wire code_read = stage2_shift & (stage2_fill_first | (half_chip[5:0] == 6'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_chip <= 11'd0;
        end else if (fill_start) begin
            half_chip <= FILL_HALF_CHIP;
        end else if (stage2_shift) begin
            half_chip <= (half_chip == 11'd2045) ? 11'd0 : half_chip + 11'd1;
        end
    end

    // Code writes wait for a free cycle
    reg        write_pending;
    reg [7:0]  write_addr;
    reg [31:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_addr <= 8'd0;
            write_data <= 32'd0;
        end else if (code_wr_valid) begin
            write_pending <= 1'b1;
            write_addr <= code_wr_addr;
            write_data <= code_wr_data;
        end else if (!code_read) begin
            write_pending <= 1'b0;
        end
    end

    assign code_enable = code_read | write_pending;
    assign code_write = ~code_read & write_pending;
    assign code_addr = code_read ? {user, half_chip[10:6]} : write_addr;
    assign code_wdata = write_data;

    // Extract the sample
    wire [29:0] snap_data = buffer ? snap1_data : snap0_data;
    reg  [5:0]  field;

    always @(*) begin
        case (stage2_slot)
            3'd0: field = snap_data[5:0];
            3'd1: field = snap_data[11:6];
            3'd2: field = snap_data[17:12];
            3'd3: field = snap_data[23:18];
            default: field = snap_data[29:24];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_shift <= 1'b0;
            stage3_run <= 1'b0;
            stage3_first <= 1'b0;
            stage3_segment <= 1'b0;
            stage3_end <= 1'b0;
            stage3_sector <= 3'd0;
            stage3_i <= 3'd0;
            stage3_q <= 3'd0;
            stage3_code_bit <= 5'd0;
            stage3_restart <= 1'b0;
        end else begin
            stage3_shift <= stage2_shift;
            stage3_run <= stage2_run;
            stage3_first <= stage2_first;
            stage3_segment <= stage2_segment;
            stage3_end <= stage2_end;
            stage3_sector <= stage2_sector;
            stage3_i <= field[2:0];
            stage3_q <= field[5:3];
            stage3_code_bit <= half_chip[5:1];
            stage3_restart <= half_chip == 11'd0;
        end
    end

    // Wipe off the Doppler
    reg signed [2:0] cosine;
    reg signed [2:0] sine;

    always @(*) begin
        case (stage3_sector)
            3'd0: cosine = 3'sd2;
            3'd1: cosine = 3'sd1;
            3'd2: cosine = -3'sd1;
            3'd3: cosine = -3'sd2;
            3'd4: cosine = -3'sd2;
            3'd5: cosine = -3'sd1;
            3'd6: cosine = 3'sd1;
            default: cosine = 3'sd2;
        endcase
    end

    always @(*) begin
        case (stage3_sector)
            3'd0: sine = 3'sd1;
            3'd1: sine = 3'sd2;
            3'd2: sine = 3'sd2;
            3'd3: sine = 3'sd1;
            3'd4: sine = -3'sd1;
            3'd5: sine = -3'sd2;
            3'd6: sine = -3'sd2;
            default: sine = -3'sd1;
        endcase
    end

    wire signed [2:0] value_i = stage3_i;
    wire signed [2:0] value_q = stage3_q;
    wire signed [4:0] wiped_i = value_i * cosine + value_q * sine;
    wire signed [4:0] wiped_q = value_q * cosine - value_i * sine;

    // Broadcast to the array
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_shift <= 1'b0;
            run <= 1'b0;
            pass_first <= 1'b0;
            segment_b <= 1'b0;
            sample_i <= 5'd0;
            sample_q <= 5'd0;
            line_code_bit <= 5'd0;
            line_restart <= 1'b0;
            array_end <= 1'b0;
            load <= 1'b0;
        end else begin
            line_shift <= stage3_shift;
            run <= stage3_run;
            pass_first <= stage3_first;
            segment_b <= stage3_segment;
            sample_i <= wiped_i;
            sample_q <= wiped_q;
            line_code_bit <= stage3_code_bit;
            line_restart <= stage3_restart;
            array_end <= stage3_end;
            load <= array_end;
        end
    end

    assign line_code = code_data[line_code_bit];
    assign dwell_done = load & load_last_pass;

endmodule
