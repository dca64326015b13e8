// Acquisition sums and peak search

module acq_accum #(
    parameter CORRELATORS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire        first_pass,
    input  wire        last_pass,
    input  wire        first_dwell,
    input  wire        last_dwell,
    input  wire [15:0] result_ia,
    input  wire [15:0] result_qa,
    input  wire [15:0] result_ib,
    input  wire [15:0] result_qb,
    output wire        unload,
    output wire        sum0_enable,
    output wire        sum0_write,
    output wire        sum1_enable,
    output wire        sum1_write,
    output wire [8:0]  sum_addr,
    output wire [31:0] sum_wdata,
    input  wire [31:0] sum0_rdata,
    input  wire [31:0] sum1_rdata,
    output reg         bin_done,
    output reg  [15:0] peak,
    output reg  [10:0] peak_phase,
    output reg  [15:0] next_peak
);

    localparam integer PASSES = (2046 + CORRELATORS - 1) / CORRELATORS;
    localparam integer LAST_COUNT_VALUE = 2046 - (PASSES - 1) * CORRELATORS;
    localparam [6:0] FULL_COUNT = CORRELATORS[6:0];
    localparam [6:0] LAST_COUNT = LAST_COUNT_VALUE[6:0];

    // Drain one result every second cycle
    // Each result needs a read and a write of one sums memory, so the chain shifts every second cycle.
    reg [6:0]  remaining;
    reg        taken;
    reg [10:0] phase;
    reg        drain_first_dwell;
    reg        drain_last_dwell;
    reg        drain_bin_end;

    wire take = (remaining != 7'd0) & ~taken;

    assign unload = take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 7'd0;
            taken <= 1'b0;
            phase <= 11'd0;
            drain_first_dwell <= 1'b0;
            drain_last_dwell <= 1'b0;
        end else begin
            taken <= take;
            if (load) begin
                remaining <= last_pass ? LAST_COUNT : FULL_COUNT;
                drain_first_dwell <= first_dwell;
                drain_last_dwell <= last_dwell;
                if (first_pass) begin
                    phase <= 11'd0;
                end
            end else if (take) begin
                remaining <= remaining - 7'd1;
                phase <= phase + 11'd1;
            end
        end
    end

    // Magnitudes
    reg [14:0] magnitude_ia;
    reg [14:0] magnitude_qa;
    reg [14:0] magnitude_ib;
    reg [14:0] magnitude_qb;
    reg        stage1_valid;
    reg [10:0] stage1_phase;

    wire [14:0] absolute_ia = result_ia[15] ? -result_ia[14:0] : result_ia[14:0];
    wire [14:0] absolute_qa = result_qa[15] ? -result_qa[14:0] : result_qa[14:0];
    wire [14:0] absolute_ib = result_ib[15] ? -result_ib[14:0] : result_ib[14:0];
    wire [14:0] absolute_qb = result_qb[15] ? -result_qb[14:0] : result_qb[14:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_ia <= 15'd0;
            magnitude_qa <= 15'd0;
            magnitude_ib <= 15'd0;
            magnitude_qb <= 15'd0;
            stage1_valid <= 1'b0;
            stage1_phase <= 11'd0;
        end else begin
            stage1_valid <= take;
            if (take) begin
                magnitude_ia <= absolute_ia;
                magnitude_qa <= absolute_qa;
                magnitude_ib <= absolute_ib;
                magnitude_qb <= absolute_qb;
                stage1_phase <= phase;
            end
        end
    end

    // Partial sums
    reg [15:0] partial_a;
    reg [15:0] partial_b;
    reg        stage2_valid;
    reg [10:0] stage2_phase;

    // Take the larger plus half the smaller
    wire        a_in_phase_larger = magnitude_ia >= magnitude_qa;
    wire        b_in_phase_larger = magnitude_ib >= magnitude_qb;
    wire [14:0] larger_a = a_in_phase_larger ? magnitude_ia : magnitude_qa;
    wire [14:0] smaller_a = a_in_phase_larger ? magnitude_qa : magnitude_ia;
    wire [14:0] larger_b = b_in_phase_larger ? magnitude_ib : magnitude_qb;
    wire [14:0] smaller_b = b_in_phase_larger ? magnitude_qb : magnitude_ib;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_a <= 16'd0;
            partial_b <= 16'd0;
            stage2_valid <= 1'b0;
            stage2_phase <= 11'd0;
        end else begin
            stage2_valid <= stage1_valid;
            partial_a <= {1'b0, larger_a} + {2'b00, smaller_a[14:1]};
            partial_b <= {1'b0, larger_b} + {2'b00, smaller_b[14:1]};
            stage2_phase <= stage1_phase;
        end
    end

    // Metric
    reg [13:0] metric;
    reg        stage3_valid;
    reg [10:0] stage3_phase;

    // Divide the total by eight
    wire        fraction_carry = ({1'b0, partial_a[2:0]} + {1'b0, partial_b[2:0]}) > 4'd7;
    wire [13:0] metric_next = {1'b0, partial_a[15:3]} + {1'b0, partial_b[15:3]} + {13'd0, fraction_carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric <= 14'd0;
            stage3_valid <= 1'b0;
            stage3_phase <= 11'd0;
        end else begin
            stage3_valid <= stage2_valid;
            metric <= metric_next;
            stage3_phase <= stage2_phase;
        end
    end

    // Sum read registers
    // Read data goes straight into registers because of the macro access time.
    reg [31:0] word0;
    reg [31:0] word1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0 <= 32'd0;
            word1 <= 32'd0;
        end else begin
            word0 <= sum0_rdata;
            word1 <= sum1_rdata;
        end
    end

    // Add the metric
    reg        stage4_valid;
    reg [10:0] stage4_phase;
    reg [16:0] total;
    reg [15:0] kept;
    reg        chained;

    wire [31:0] old_word = stage3_phase[10] ? word1 : word0;
    wire [15:0] old_sum = stage3_phase[0] ? old_word[31:16] : old_word[15:0];
    wire [15:0] addend = drain_first_dwell ? 16'd0 : old_sum;

    // Saturate the sum
    wire [15:0] new_sum = total[16] ? 16'hffff : total[15:0];

    // The even half of this word may still be in flight, so take it from the last result
    wire [15:0] low_half = chained ? new_sum : old_word[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage4_phase <= 11'd0;
            total <= 17'd0;
            kept <= 16'd0;
            chained <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
            if (load) begin
                chained <= 1'b0;
            end else if (stage3_valid) begin
                chained <= 1'b1;
            end
            if (stage3_valid) begin
                stage4_phase <= stage3_phase;
                total <= {1'b0, addend} + {3'b000, metric};
                kept <= stage3_phase[0] ? low_half : old_word[31:16];
            end
        end
    end

    // Track the peak in the last dwell
    // The reset at the next bin's first load cannot meet the scan below, which starts within
    // 2N + 10 cycles of the last load and takes 520 cycles, while a pass lasts 2046.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak <= 16'd0;
            peak_phase <= 11'd0;
        end else if (load && first_pass && last_dwell) begin
            peak <= 16'd0;
            peak_phase <= 11'd0;
        end else if (stage4_valid && drain_last_dwell && new_sum > peak) begin
            peak <= new_sum;
            peak_phase <= stage4_phase;
        end
    end

    // Start the scan once the bin's last drain has written
    reg        scanning;
    reg [8:0]  scan_word;
    reg        scan1_valid;
    reg        scan1_last;
    reg        scan2_valid;
    reg        scan2_last;
    reg        scan3_valid;
    reg        scan3_last;
    reg [15:0] scan3_best0;
    reg [15:0] scan3_best1;
    reg signed [11:0] distance;

    wire drained = (remaining == 7'd0) & ~stage1_valid & ~stage2_valid & ~stage3_valid & ~stage4_valid;
    wire scan_start = drain_bin_end & drained;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_bin_end <= 1'b0;
            scanning <= 1'b0;
            scan_word <= 9'd0;
        end else begin
            if (load) begin
                drain_bin_end <= last_pass & last_dwell;
            end else if (scan_start) begin
                drain_bin_end <= 1'b0;
            end
            if (scan_start) begin
                scanning <= 1'b1;
            end else if (scan_word == 9'd511) begin
                scanning <= 1'b0;
            end
            if (scanning) begin
                scan_word <= scan_word + 9'd1;
            end
        end
    end

    // Scan pipeline flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan1_valid <= 1'b0;
            scan1_last <= 1'b0;
            scan2_valid <= 1'b0;
            scan2_last <= 1'b0;
        end else begin
            scan1_valid <= scanning;
            scan1_last <= scan_word == 9'd511;
            scan2_valid <= scan1_valid;
            scan2_last <= scan1_last;
        end
    end

    // Leave out phases within two of the peak
    // The distance is 2w + 2 - p0 for word w, so it stays within -2043 to 1024 and the wrap
    // around phase 0 needs only one bound.
    wire skip_even0 = ((distance >= 12'sd0) && (distance <= 12'sd4)) || (distance <= -12'sd2042);
    wire skip_odd0 = ((distance >= -12'sd1) && (distance <= 12'sd3)) || (distance == -12'sd2043);
    wire skip_even1 = ((distance >= -12'sd1024) && (distance <= -12'sd1020)) || (distance >= 12'sd1022);
    wire skip_odd1 = ((distance >= -12'sd1025) && (distance <= -12'sd1021)) || (distance >= 12'sd1021);

    wire [15:0] even0 = skip_even0 ? 16'd0 : word0[15:0];
    wire [15:0] odd0 = skip_odd0 ? 16'd0 : word0[31:16];
    wire [15:0] even1 = (skip_even1 | scan2_last) ? 16'd0 : word1[15:0];
    wire [15:0] odd1 = (skip_odd1 | scan2_last) ? 16'd0 : word1[31:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance <= 12'sd0;
            scan3_valid <= 1'b0;
            scan3_last <= 1'b0;
            scan3_best0 <= 16'd0;
            scan3_best1 <= 16'd0;
        end else begin
            if (scan_start) begin
                distance <= 12'sd2 - {1'b0, peak_phase};
            end else if (scan2_valid) begin
                distance <= distance + 12'sd2;
            end
            scan3_valid <= scan2_valid;
            scan3_last <= scan2_last;
            scan3_best0 <= (odd0 > even0) ? odd0 : even0;
            scan3_best1 <= (odd1 > even1) ? odd1 : even1;
        end
    end

    // Larger of the two memories
    reg        scan4_valid;
    reg        scan4_last;
    reg [15:0] scan4_best;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan4_valid <= 1'b0;
            scan4_last <= 1'b0;
            scan4_best <= 16'd0;
        end else begin
            scan4_valid <= scan3_valid;
            scan4_last <= scan3_last;
            scan4_best <= (scan3_best1 > scan3_best0) ? scan3_best1 : scan3_best0;
        end
    end

    // Next peak
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_peak <= 16'd0;
            bin_done <= 1'b0;
        end else begin
            bin_done <= scan4_valid & scan4_last;
            if (scan_start) begin
                next_peak <= 16'd0;
            end else if (scan4_valid && scan4_best > next_peak) begin
                next_peak <= scan4_best;
            end
        end
    end

    // Sums memory ports
    wire read0 = stage1_valid & ~stage1_phase[10];
    wire read1 = stage1_valid & stage1_phase[10];
    wire write0 = stage4_valid & ~stage4_phase[10];
    wire write1 = stage4_valid & stage4_phase[10];

    assign sum0_enable = read0 | write0 | scanning;
    assign sum0_write = write0;
    assign sum1_enable = read1 | write1 | scanning;
    assign sum1_write = write1;
    assign sum_addr = scanning ? scan_word : (stage4_valid ? stage4_phase[9:1] : stage1_phase[9:1]);
    assign sum_wdata = stage4_phase[0] ? {new_sum, kept} : {kept, new_sum};

endmodule
