// Acquisition search control

module acq_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [2:0]  start_user,
    input  wire        start_handoff,
    input  wire [3:0]  start_dwells,
    input  wire [5:0]  start_bins,
    input  wire [15:0] dopp_start,
    input  wire [15:0] dopp_step,
    input  wire [15:0] threshold,
    input  wire [7:0]  ratio,
    output reg         busy,
    output reg         done,
    output wire        found,
    output reg  [5:0]  result_bin,
    output reg  [10:0] result_phase,
    output reg  [15:0] result_peak,
    output reg  [15:0] result_next,
    output reg  [15:0] result_stamp,
    output reg         handoff_valid,
    output wire [2:0]  handoff_user,
    output wire [31:0] handoff_carrier,
    output wire [10:0] handoff_phase,
    output reg  [2:0]  user,
    output reg  [15:0] frequency,
    output reg         fill_start,
    input  wire        fill_done,
    input  wire        snap_ready,
    input  wire [15:0] snap_stamp,
    output wire        dwell_start,
    output wire        first_dwell,
    output wire        last_dwell,
    input  wire        dwell_done,
    input  wire        bin_done,
    input  wire [15:0] peak,
    input  wire [10:0] peak_phase,
    input  wire [15:0] next_peak
);

    localparam IDLE = 2'd0;
    localparam FILL = 2'd1;
    localparam WAIT = 2'd2;
    localparam RUN  = 2'd3;

    reg [1:0]  state;
    reg        handoff;
    reg [3:0]  dwells;
    reg [5:0]  last_bin;
    reg [15:0] step;
    reg [15:0] level;
    reg [7:0]  ratio_limit;
    reg [3:0]  dwell;
    reg [5:0]  bin;
    reg [5:0]  pending_bin;
    reg [15:0] pending_frequency;
    reg [15:0] pending_stamp;

    assign dwell_start = (state == WAIT) & snap_ready;
    assign first_dwell = (dwell == 4'd1);
    assign last_dwell = (dwell == dwells);

    // Search settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            user <= 3'd0;
            handoff <= 1'b0;
            dwells <= 4'd1;
            last_bin <= 6'd0;
            step <= 16'd0;
            level <= 16'd0;
            ratio_limit <= 8'd0;
        end else if (start) begin
            user <= start_user;
            handoff <= start_handoff;
            dwells <= start_dwells;
            last_bin <= start_bins;
            step <= dopp_step;
            level <= threshold;
            ratio_limit <= ratio;
        end
    end

    // Bins and dwells
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            fill_start <= 1'b0;
            frequency <= 16'd0;
            dwell <= 4'd1;
            bin <= 6'd0;
            pending_bin <= 6'd0;
            pending_frequency <= 16'd0;
            pending_stamp <= 16'd0;
        end else begin
            fill_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= FILL;
                        fill_start <= 1'b1;
                        frequency <= dopp_start;
                        bin <= 6'd0;
                    end
                end
                FILL: begin
                    if (fill_done) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (snap_ready) begin
                        state <= RUN;
                    end
                end
                default: begin
                    if (dwell_done) begin
                        if (last_dwell) begin
                            pending_bin <= bin;
                            pending_frequency <= frequency;
                            pending_stamp <= snap_stamp;
                        end
                        if (last_dwell && bin == last_bin) begin
                            state <= IDLE;
                        end else begin
                            state <= WAIT;
                        end
                        if (last_dwell) begin
                            dwell <= 4'd1;
                            bin <= bin + 6'd1;
                            frequency <= frequency + step;
                        end else begin
                            dwell <= dwell + 4'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Multiply the next peak by the ratio, one bit per cycle
    reg        evaluating;
    reg        deciding;
    reg        choosing;
    reg [2:0]  bit_count;
    reg [23:0] product;

    wire [16:0] partial = {1'b0, product[23:8]} + (product[0] ? {1'b0, next_peak} : 17'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evaluating <= 1'b0;
            deciding <= 1'b0;
            choosing <= 1'b0;
            bit_count <= 3'd0;
            product <= 24'd0;
        end else begin
            deciding <= evaluating & (bit_count == 3'd7);
            choosing <= deciding;
            if (bin_done) begin
                evaluating <= 1'b1;
                product <= {16'd0, ratio_limit};
            end else if (evaluating) begin
                evaluating <= bit_count != 3'd7;
                bit_count <= bit_count + 3'd1;
                product <= {partial, product[7:1]};
            end
        end
    end

    // Bin test
    // The peak, phase and next peak stay in place until the next bin's last dwell starts to drain.
    reg bin_pass;
    reg bin_higher;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_pass <= 1'b0;
            bin_higher <= 1'b0;
        end else if (deciding) begin
            bin_pass <= (peak >= level) & ({4'd0, peak, 4'd0} >= product);
            bin_higher <= peak > result_peak;
        end
    end

    // Result choice
    // The result outputs show the best bin so far and are final when done rises.
    reg        best_pass;
    reg [15:0] best_frequency;

    wire better = (pending_bin == 6'd0)
                | (bin_pass & ~best_pass)
                | ((bin_pass == best_pass) & bin_higher);
    wire final_pass = better ? bin_pass : best_pass;
    wire finish = choosing & (pending_bin == last_bin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_pass <= 1'b0;
            best_frequency <= 16'd0;
            result_bin <= 6'd0;
            result_phase <= 11'd0;
            result_peak <= 16'd0;
            result_next <= 16'd0;
            result_stamp <= 16'd0;
        end else if (choosing && better) begin
            best_pass <= bin_pass;
            best_frequency <= pending_frequency;
            result_bin <= pending_bin;
            result_phase <= peak_phase;
            result_peak <= peak;
            result_next <= next_peak;
            result_stamp <= pending_stamp;
        end
    end

    // Search status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            handoff_valid <= 1'b0;
        end else begin
            done <= finish;
            handoff_valid <= finish & handoff & final_pass;
            if (start) begin
                busy <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
            end
        end
    end

    // Hand-off values
    assign found = best_pass;
    assign handoff_user = user;
    assign handoff_phase = result_phase;
    assign handoff_carrier = {best_frequency[15], best_frequency, 15'd0};

endmodule
