// Tracking engine
module track_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        smp_valid,
    input  wire [5:0]  smp_i,
    input  wire [5:0]  smp_q,
    input  wire [11:0] smp_index,
    input  wire [1:0]  cmd_phase,
    input  wire [7:0]  chan_enable,
    input  wire        chan_start,
    input  wire [2:0]  chan_start_user,
    input  wire [31:0] chan_start_carrier,
    input  wire [10:0] chan_start_phase,
    input  wire [23:0] sym_len_m1,
    input  wire [23:0] dump_shift,
    input  wire [15:0] carrier_kp,
    input  wire [15:0] carrier_ki,
    input  wire [15:0] code_kd,
    input  wire [15:0] lock_level,
    input  wire        code_wr_valid,
    input  wire [7:0]  code_wr_addr,
    input  wire [31:0] code_wr_data,
    input  wire [2:0]  stat_user,
    output wire [31:0] stat_carrier,
    output wire [15:0] stat_prompt_i,
    output wire [15:0] stat_prompt_q,
    output wire [2:0]  stat_sym_offset,
    output wire [7:0]  locked,
    output wire        sym_valid,
    output wire [2:0]  sym_user,
    output wire        sym_bit
);

    wire [7:0]   code_request;
    wire [79:0]  code_chip;
    wire [7:0]   code_grant;
    wire         code_bit;
    wire [7:0]   code_changed;
    wire [7:0]   loop_write;
    wire [31:0]  loop_carrier;
    wire [17:0]  loop_code_offset;
    wire [7:0]   dump_strobe;
    wire [767:0] dump_bus;
    wire [255:0] carrier_bus;
    wire [7:0]   start_mask = {7'd0, chan_start} << chan_start_user;

    // Share one load bus for the NCO words. A start has it first, and the loop engine waits.
    wire [31:0]  word_carrier = chan_start ? chan_start_carrier : loop_carrier;
    wire [17:0]  word_code_offset = chan_start ? 18'd0 : loop_code_offset;

    // Channels
    genvar n;

    generate
        for (n = 0; n < 8; n = n + 1) begin : channel
            trk_channel u_channel (
                .clk              (clk),
                .rst_n            (rst_n),
                .test_mode        (test_mode),
                .smp_valid        (smp_valid),
                .smp_i            (smp_i),
                .smp_q            (smp_q),
                .smp_index        (smp_index),
                .enable           (chan_enable[n]),
                .start            (start_mask[n]),
                .start_phase      (chan_start_phase),
                .dump_shift       (dump_shift[3 * n +: 3]),
                .code_request     (code_request[n]),
                .code_chip        (code_chip[10 * n +: 10]),
                .code_grant       (code_grant[n]),
                .code_bit         (code_bit),
                .code_changed     (code_changed[n]),
                .word_write       (loop_write[n]),
                .word_carrier     (word_carrier),
                .word_code_offset (word_code_offset),
                .dump_strobe      (dump_strobe[n]),
                .dump             (dump_bus[96 * n +: 96]),
                .carrier          (carrier_bus[32 * n +: 32])
            );
        end
    endgenerate

    // Code memory
    wire        code_ram_enable;
    wire        code_ram_write;
    wire [7:0]  code_ram_addr;
    wire [31:0] code_ram_wdata;
    wire [31:0] code_ram_rdata;

    code_port u_code_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .request         (code_request),
        .chip_index      (code_chip),
        .grant           (code_grant),
        .code_wr_valid   (code_wr_valid),
        .code_wr_addr    (code_wr_addr),
        .code_wr_data    (code_wr_data),
        .code_changed    (code_changed),
        .ram_enable      (code_ram_enable),
        .ram_write       (code_ram_write),
        .ram_addr        (code_ram_addr),
        .ram_wdata       (code_ram_wdata),
        .ram_rdata       (code_ram_rdata),
        .code_bit        (code_bit)
    );

    sram_sp #(
        .WORDS (256),
        .BITS  (32)
    ) u_trk_code (
        .clk    (clk),
        .enable (code_ram_enable),
        .write  (code_ram_write),
        .addr   (code_ram_addr),
        .wdata  (code_ram_wdata),
        .rdata  (code_ram_rdata)
    );

    // Loop engine and its state
    wire        state_ram_enable;
    wire        state_ram_write;
    wire [5:0]  state_ram_addr;
    wire [63:0] state_ram_wdata;
    wire [63:0] state_ram_rdata;

    loop_engine u_loop (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .cmd_phase        (cmd_phase),
        .chan_enable      (chan_enable),
        .chan_start       (chan_start),
        .chan_start_user  (chan_start_user),
        .sym_len_m1       (sym_len_m1),
        .carrier_kp       (carrier_kp),
        .carrier_ki       (carrier_ki),
        .code_kd          (code_kd),
        .lock_level       (lock_level),
        .dump_strobe      (dump_strobe),
        .dump_bus         (dump_bus),
        .carrier_bus      (carrier_bus),
        .loop_write       (loop_write),
        .loop_carrier     (loop_carrier),
        .loop_code_offset (loop_code_offset),
        .ram_enable       (state_ram_enable),
        .ram_write        (state_ram_write),
        .ram_addr         (state_ram_addr),
        .ram_wdata        (state_ram_wdata),
        .ram_rdata        (state_ram_rdata),
        .stat_user        (stat_user),
        .stat_carrier     (stat_carrier),
        .stat_prompt_i    (stat_prompt_i),
        .stat_prompt_q    (stat_prompt_q),
        .stat_sym_offset  (stat_sym_offset),
        .locked           (locked),
        .sym_valid        (sym_valid),
        .sym_user         (sym_user),
        .sym_bit          (sym_bit)
    );

    sram_sp #(
        .WORDS (64),
        .BITS  (64)
    ) u_loop_state (
        .clk    (clk),
        .enable (state_ram_enable),
        .write  (state_ram_write),
        .addr   (state_ram_addr),
        .wdata  (state_ram_wdata),
        .rdata  (state_ram_rdata)
    );

endmodule
