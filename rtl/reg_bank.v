// Host register bank
module reg_bank #(
    parameter ACQ_CORRELATORS = 32
) (
    input wire clk,
    input wire rst_n,

    input wire req_toggle,
    input wire req_write,
    input wire [6:0] req_addr,
    input wire [15:0] req_data,
    output reg ack_toggle,
    output reg [15:0] read_data,

    output reg adc_reset,
    output reg [2:0] acq_shift,
    output reg irq,
    output wire lock,

    output reg acq_start,
    output wire [2:0] acq_start_user,
    output wire acq_start_handoff,
    output wire [3:0] acq_start_dwells,
    output wire [5:0] acq_start_bins,
    output reg [15:0] acq_dopp_start,
    output reg [15:0] acq_dopp_step,
    output reg [15:0] acq_threshold,
    output reg [7:0] acq_ratio,
    input wire acq_busy,
    input wire acq_done,
    input wire acq_found,
    input wire [5:0] acq_result_bin,
    input wire [10:0] acq_result_phase,
    input wire [15:0] acq_result_peak,
    input wire [15:0] acq_result_next,
    input wire [15:0] acq_result_stamp,
    input wire handoff_valid,
    input wire [2:0] handoff_user,
    input wire [31:0] handoff_carrier,
    input wire [10:0] handoff_phase,

    output reg code_wr_valid,
    output reg [7:0] code_wr_addr,
    output wire [31:0] code_wr_data,

    output reg [7:0] chan_enable,
    output reg chan_start,
    output reg [2:0] chan_start_user,
    output reg [31:0] chan_start_carrier,
    output reg [10:0] chan_start_phase,
    output wire [23:0] sym_len_m1,
    output wire [23:0] dump_shift,
    output reg [15:0] carrier_kp,
    output reg [15:0] carrier_ki,
    output reg [15:0] code_kd,
    output reg [15:0] lock_level,
    output wire [2:0] stat_user,
    input wire [7:0] locked,
    input wire [31:0] stat_carrier,
    input wire [15:0] stat_prompt_i,
    input wire [15:0] stat_prompt_q,
    input wire [2:0] stat_sym_offset,

    output reg inject_enable,
    output reg [2:0] inject_user,
    output reg inject_write,
    output reg [15:0] inject_data,
    input wire inject_busy,
    input wire evt_start,
    input wire evt_cltu_end,
    input wire [7:0] evt_overflow,
    input wire [7:0] in_cltu,
    input wire [6:0] stat_ring_count
);

    // Loop setting resets
    localparam [15:0] CARRIER_KP_RESET = 16'h3000;
    localparam [15:0] CARRIER_KI_RESET = 16'h2000;
    localparam [15:0] CODE_KD_RESET = 16'h4800;
    localparam [15:0] LOCK_LEVEL_RESET = 16'h0100;

    // Register addresses
    localparam [6:0] ADDR_CHIP_ID = 7'h00;
    localparam [6:0] ADDR_CAPABILITY = 7'h01;
    localparam [6:0] ADDR_CONTROL = 7'h02;
    localparam [6:0] ADDR_INPUT = 7'h03;
    localparam [6:0] ADDR_IRQ_STATUS = 7'h04;
    localparam [6:0] ADDR_IRQ_ENABLE = 7'h05;
    localparam [6:0] ADDR_LOCK = 7'h06;
    localparam [6:0] ADDR_CHAN_ENABLE = 7'h07;
    localparam [6:0] ADDR_OVERFLOW = 7'h08;
    localparam [6:0] ADDR_ACQ_START = 7'h10;
    localparam [6:0] ADDR_ACQ_DOPP_START = 7'h11;
    localparam [6:0] ADDR_ACQ_DOPP_STEP = 7'h12;
    localparam [6:0] ADDR_ACQ_THRESHOLD = 7'h13;
    localparam [6:0] ADDR_ACQ_RATIO = 7'h14;
    localparam [6:0] ADDR_ACQ_STATUS = 7'h15;
    localparam [6:0] ADDR_ACQ_PHASE = 7'h16;
    localparam [6:0] ADDR_ACQ_PEAK = 7'h17;
    localparam [6:0] ADDR_ACQ_NEXT = 7'h18;
    localparam [6:0] ADDR_ACQ_STAMP = 7'h19;
    localparam [6:0] ADDR_CODE_ADDR = 7'h20;
    localparam [6:0] ADDR_CODE_DATA = 7'h21;
    localparam [6:0] ADDR_CARRIER_KP = 7'h28;
    localparam [6:0] ADDR_CARRIER_KI = 7'h29;
    localparam [6:0] ADDR_CODE_KD = 7'h2A;
    localparam [6:0] ADDR_LOCK_LEVEL = 7'h2B;
    localparam [6:0] ADDR_INJECT_CONTROL = 7'h30;
    localparam [6:0] ADDR_INJECT_DATA = 7'h31;

    // Channel register offsets
    localparam [2:0] CH_CARRIER_HI = 3'd0;
    localparam [2:0] CH_CARRIER_LO = 3'd1;
    localparam [2:0] CH_START = 3'd2;
    localparam [2:0] CH_CONFIG = 3'd3;
    localparam [2:0] CH_STATUS = 3'd4;
    localparam [2:0] CH_PROMPT_I = 3'd5;
    localparam [2:0] CH_PROMPT_Q = 3'd6;

    localparam [15:0] CHIP_ID = 16'h5443;
    localparam [6:0] CORRELATOR_COUNT = ACQ_CORRELATORS;
    localparam [15:0] CAPABILITY = {4'd0, 4'd8, 1'b0, CORRELATOR_COUNT};

    // Detect a request from the SPI side
    wire req_sync;
    reg req_seen;

    sync_2ff u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(req_toggle),
        .q(req_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
        end else begin
            req_seen <= req_sync;
        end
    end

    wire request = req_sync ^ req_seen;
    wire host_write = request & req_write;
    wire host_read = request & ~req_write;

    // Decode writes
    wire channel_write = host_write & req_addr[6];
    wire [2:0] write_channel = req_addr[5:3];
    wire [2:0] write_offset = req_addr[2:0];
    wire write_control = host_write & (req_addr == ADDR_CONTROL);
    wire write_input = host_write & (req_addr == ADDR_INPUT);
    wire write_irq_status = host_write & (req_addr == ADDR_IRQ_STATUS);
    wire write_irq_enable = host_write & (req_addr == ADDR_IRQ_ENABLE);
    wire write_chan_enable = host_write & (req_addr == ADDR_CHAN_ENABLE);
    wire write_overflow = host_write & (req_addr == ADDR_OVERFLOW);
    wire write_acq_start = host_write & (req_addr == ADDR_ACQ_START);
    wire write_dopp_start = host_write & (req_addr == ADDR_ACQ_DOPP_START);
    wire write_dopp_step = host_write & (req_addr == ADDR_ACQ_DOPP_STEP);
    wire write_threshold = host_write & (req_addr == ADDR_ACQ_THRESHOLD);
    wire write_ratio = host_write & (req_addr == ADDR_ACQ_RATIO);
    wire write_code_addr = host_write & (req_addr == ADDR_CODE_ADDR);
    wire write_code_data = host_write & (req_addr == ADDR_CODE_DATA);
    wire write_carrier_kp = host_write & (req_addr == ADDR_CARRIER_KP);
    wire write_carrier_ki = host_write & (req_addr == ADDR_CARRIER_KI);
    wire write_code_kd = host_write & (req_addr == ADDR_CODE_KD);
    wire write_lock_level = host_write & (req_addr == ADDR_LOCK_LEVEL);
    wire write_inject_control = host_write & (req_addr == ADDR_INJECT_CONTROL);
    wire write_inject_data = host_write & (req_addr == ADDR_INJECT_DATA);
    wire write_ch_start = channel_write & (write_offset == CH_START);

    // Store plain settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_reset <= 1'b0;
            acq_shift <= 3'd3;
            acq_dopp_start <= 16'h0000;
            acq_dopp_step <= 16'h0008;
            acq_threshold <= 16'h0400;
            acq_ratio <= 8'h20;
            carrier_kp <= CARRIER_KP_RESET;
            carrier_ki <= CARRIER_KI_RESET;
            code_kd <= CODE_KD_RESET;
            lock_level <= LOCK_LEVEL_RESET;
            inject_enable <= 1'b0;
            inject_user <= 3'd0;
        end else begin
            if (write_control) begin
                adc_reset <= req_data[0];
            end
            if (write_input) begin
                acq_shift <= req_data[2:0];
            end
            if (write_dopp_start) begin
                acq_dopp_start <= req_data;
            end
            if (write_dopp_step) begin
                acq_dopp_step <= req_data;
            end
            if (write_threshold) begin
                acq_threshold <= req_data;
            end
            if (write_ratio) begin
                acq_ratio <= req_data[7:0];
            end
            if (write_carrier_kp) begin
                carrier_kp <= req_data;
            end
            if (write_carrier_ki) begin
                carrier_ki <= req_data;
            end
            if (write_code_kd) begin
                code_kd <= req_data;
            end
            if (write_lock_level) begin
                lock_level <= req_data;
            end
            if (write_inject_control) begin
                inject_enable <= req_data[15];
                inject_user <= req_data[2:0];
            end
        end
    end

    // Track lock changes
    reg [7:0] lock_state;
    wire lock_change = |(locked ^ lock_state);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_state <= 8'd0;
        end else begin
            lock_state <= locked;
        end
    end

    assign lock = |lock_state;

    // Update status bits, letting a set win over a clear
    reg [4:0] irq_status;
    reg [4:0] irq_enable;
    reg [7:0] overflow;
    wire [4:0] irq_set = {lock_change, |evt_overflow, evt_cltu_end, evt_start, acq_done};
    wire [4:0] irq_clear = write_irq_status ? req_data[4:0] : 5'd0;
    wire [7:0] overflow_clear = write_overflow ? req_data[7:0] : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq_enable <= 5'd0;
            overflow <= 8'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            overflow <= (overflow & ~overflow_clear) | evt_overflow;
            if (write_irq_enable) begin
                irq_enable <= req_data[4:0];
            end
            irq <= |(irq_status & irq_enable);
        end
    end

    // Start or reject a search
    reg [13:0] acq_start_value;
    reg acq_rejected;
    reg acq_handed_off;
    reg [2:0] acq_user;
    wire [3:0] dwells_written = acq_start_value[7:4];

    assign acq_start_user = acq_start_value[2:0];
    assign acq_start_handoff = acq_start_value[3];
    assign acq_start_bins = acq_start_value[13:8];
    assign acq_start_dwells = (dwells_written == 4'd0) ? 4'd1 : (dwells_written > 4'd10) ? 4'd10 : dwells_written;

    wire start_accepted = write_acq_start & ~acq_busy;
    wire start_rejected = write_acq_start & acq_busy;

    // Start channels, hand-off first
    reg host_start_pending;
    reg [2:0] host_start_user;
    reg [10:0] host_start_phase;
    wire [255:0] start_carrier;
    wire [7:0] starting = chan_start ? (8'd1 << chan_start_user) : 8'd0;
    wire [7:0] channel_busy = chan_enable | starting;
    wire handoff_go = handoff_valid & ~channel_busy[handoff_user];
    wire host_turn = host_start_pending & ~handoff_valid;
    wire host_go = host_turn & ~channel_busy[host_start_user];
    wire [31:0] host_carrier = start_carrier[32 * host_start_user +: 32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_start_value <= 14'd0;
            acq_start <= 1'b0;
            acq_rejected <= 1'b0;
            acq_handed_off <= 1'b0;
            acq_user <= 3'd0;
        end else begin
            acq_start <= start_accepted;
            if (write_acq_start) begin
                acq_start_value <= req_data[13:0];
            end
            if (start_accepted) begin
                acq_user <= req_data[2:0];
            end
            if (start_accepted) begin
                acq_rejected <= 1'b0;
            end else if (start_rejected) begin
                acq_rejected <= 1'b1;
            end
            if (start_accepted) begin
                acq_handed_off <= 1'b0;
            end else if (handoff_go) begin
                acq_handed_off <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_start_pending <= 1'b0;
            host_start_user <= 3'd0;
            host_start_phase <= 11'd0;
        end else begin
            if (write_ch_start) begin
                host_start_pending <= 1'b1;
                host_start_user <= write_channel;
                host_start_phase <= req_data[10:0];
            end else if (host_turn) begin
                host_start_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_start <= 1'b0;
            chan_start_user <= 3'd0;
            chan_start_carrier <= 32'd0;
            chan_start_phase <= 11'd0;
        end else begin
            chan_start <= handoff_go | host_go;
            if (handoff_go) begin
                chan_start_user <= handoff_user;
                chan_start_carrier <= handoff_carrier;
                chan_start_phase <= handoff_phase;
            end else if (host_go) begin
                chan_start_user <= host_start_user;
                chan_start_carrier <= host_carrier;
                chan_start_phase <= host_start_phase;
            end
        end
    end

    // Update channel enables
    wire [7:0] enable_written = write_chan_enable ? req_data[7:0] : chan_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_enable <= 8'd0;
        end else begin
            chan_enable <= enable_written | starting;
        end
    end

    // Store channel start words and settings
    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            wire selected = channel_write & (write_channel == channel);
            reg [31:0] carrier;
            reg [2:0] length;
            reg [2:0] shift;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    carrier <= 32'd0;
                    length <= 3'd0;
                    shift <= 3'd4;
                end else begin
                    if (selected && write_offset == CH_CARRIER_HI) begin
                        carrier[31:16] <= req_data;
                    end
                    if (selected && write_offset == CH_CARRIER_LO) begin
                        carrier[15:0] <= req_data;
                    end
                    if (selected && write_offset == CH_CONFIG) begin
                        length <= req_data[2:0];
                        shift <= req_data[6:4];
                    end
                end
            end

            assign start_carrier[32 * channel +: 32] = carrier;
            assign sym_len_m1[3 * channel +: 3] = length;
            assign dump_shift[3 * channel +: 3] = shift;
        end
    endgenerate

    // Pair code word halves
    reg code_low_next;
    reg [7:0] code_addr;
    reg [15:0] code_high;
    reg [15:0] code_low;

    assign code_wr_data = {code_high, code_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_low_next <= 1'b0;
            code_addr <= 8'd0;
            code_high <= 16'd0;
            code_low <= 16'd0;
            code_wr_valid <= 1'b0;
            code_wr_addr <= 8'd0;
        end else begin
            code_wr_valid <= write_code_data & code_low_next;
            if (write_code_addr) begin
                code_addr <= req_data[7:0];
                code_low_next <= 1'b0;
            end else if (host_read) begin
                code_low_next <= 1'b0;
            end else if (write_code_data) begin
                code_low_next <= ~code_low_next;
                if (code_low_next) begin
                    code_low <= req_data;
                    code_wr_addr <= code_addr;
                    code_addr <= code_addr + 8'd1;
                end else begin
                    code_high <= req_data;
                end
            end
        end
    end

    // Pass injected symbols
    wire inject_accepted = write_inject_data & ~inject_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_write <= 1'b0;
            inject_data <= 16'd0;
        end else begin
            inject_write <= inject_accepted;
            if (inject_accepted) begin
                inject_data <= req_data;
            end
        end
    end

    // Wait for channel status
    // The units give channel status two cycles after stat_user changes, so
    // the answer is taken three cycles after the request.
    reg [6:0] read_addr;
    reg [2:0] read_stage;

    assign stat_user = read_addr[5:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= 7'd0;
            read_stage <= 3'd0;
        end else begin
            read_stage <= {read_stage[1:0], host_read};
            if (host_read) begin
                read_addr <= req_addr;
            end
        end
    end

    // Select the read value
    wire [2:0] read_channel = read_addr[5:3];
    reg [15:0] global_value;
    reg [15:0] channel_value;

    always @(*) begin
        case (read_addr)
            ADDR_CHIP_ID: global_value = CHIP_ID;
            ADDR_CAPABILITY: global_value = CAPABILITY;
            ADDR_CONTROL: global_value = {15'd0, adc_reset};
            ADDR_INPUT: global_value = {13'd0, acq_shift};
            ADDR_IRQ_STATUS: global_value = {11'd0, irq_status};
            ADDR_IRQ_ENABLE: global_value = {11'd0, irq_enable};
            ADDR_LOCK: global_value = {8'd0, lock_state};
            ADDR_CHAN_ENABLE: global_value = {8'd0, chan_enable};
            ADDR_OVERFLOW: global_value = {8'd0, overflow};
            ADDR_ACQ_START: global_value = {2'd0, acq_start_value};
            ADDR_ACQ_DOPP_START: global_value = acq_dopp_start;
            ADDR_ACQ_DOPP_STEP: global_value = acq_dopp_step;
            ADDR_ACQ_THRESHOLD: global_value = acq_threshold;
            ADDR_ACQ_RATIO: global_value = {8'd0, acq_ratio};
            ADDR_ACQ_STATUS: global_value = {3'd0, acq_user, acq_result_bin, acq_handed_off, acq_rejected, acq_found, acq_busy};
            ADDR_ACQ_PHASE: global_value = {5'd0, acq_result_phase};
            ADDR_ACQ_PEAK: global_value = acq_result_peak;
            ADDR_ACQ_NEXT: global_value = acq_result_next;
            ADDR_ACQ_STAMP: global_value = acq_result_stamp;
            ADDR_CODE_ADDR: global_value = {8'd0, code_addr};
            ADDR_CARRIER_KP: global_value = carrier_kp;
            ADDR_CARRIER_KI: global_value = carrier_ki;
            ADDR_CODE_KD: global_value = code_kd;
            ADDR_LOCK_LEVEL: global_value = lock_level;
            ADDR_INJECT_CONTROL: global_value = {inject_enable, inject_busy, 11'd0, inject_user};
            default: global_value = 16'd0;
        endcase
    end

    always @(*) begin
        case (read_addr[2:0])
            CH_CARRIER_HI: channel_value = stat_carrier[31:16];
            CH_CARRIER_LO: channel_value = stat_carrier[15:0];
            CH_CONFIG: channel_value = {9'd0, dump_shift[3 * read_channel +: 3], 1'b0, sym_len_m1[3 * read_channel +: 3]};
            CH_STATUS: channel_value = {1'b0, stat_ring_count, 2'd0, stat_sym_offset, in_cltu[read_channel], lock_state[read_channel], chan_enable[read_channel]};
            CH_PROMPT_I: channel_value = stat_prompt_i;
            CH_PROMPT_Q: channel_value = stat_prompt_q;
            default: channel_value = 16'd0;
        endcase
    end

    // Answer the read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
            ack_toggle <= 1'b0;
        end else if (read_stage[2]) begin
            read_data <= read_addr[6] ? channel_value : global_value;
            ack_toggle <= req_seen;
        end
    end

endmodule
