// Frame engine
module frame_engine (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         sym_valid,
    input  [2:0]  sym_user,
    input         sym_bit,
    input         inject_enable,
    input  [2:0]  inject_user,
    input         inject_write,
    input  [15:0] inject_data,
    input         cmd_ready,
    input  [2:0]  stat_user,
    output [1:0]  cmd_phase,
    output        cmd_clk,
    output [7:0]  cmd_data,
    output [2:0]  cmd_user,
    output        cmd_start,
    output        cmd_end,
    output        cmd_valid,
    output        sync_strobe,
    output        inject_busy,
    output        evt_start,
    output        evt_cltu_end,
    output [7:0]  evt_overflow,
    output [7:0]  in_cltu,
    output [6:0]  stat_ring_count
);

    wire [7:0]  found;
    wire [7:0]  pending;
    wire [7:0]  waiting;
    wire [7:0]  held_valid;
    wire [7:0]  held_first;
    wire [7:0]  truncated;
    wire [55:0] job_record;
    wire [6:0]  job_record_syndrome;
    wire [6:0]  job_block_syndrome;
    wire [55:0] job_corrected;
    wire        job_pass;
    wire [2:0]  job_user;
    wire        job_full;
    wire        serve;
    wire [7:0]  ring_nonempty;
    wire        read_enable;
    wire [2:0]  read_user;
    wire        read_word;
    wire        read_release;
    wire        ring0_enable;
    wire        ring1_enable;
    wire        ring_write;
    wire [8:0]  ring_addr;
    wire [31:0] ring_wdata;
    wire [31:0] ring0_rdata;
    wire [31:0] ring1_rdata;

    cltu_search u_search (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .cmd_phase           (cmd_phase),
        .sym_valid           (sym_valid),
        .sym_user            (sym_user),
        .sym_bit             (sym_bit),
        .inject_enable       (inject_enable),
        .inject_user         (inject_user),
        .inject_write        (inject_write),
        .inject_data         (inject_data),
        .job_user            (job_user),
        .serve               (serve),
        .job_pass            (job_pass),
        .job_full            (job_full),
        .inject_busy         (inject_busy),
        .found               (found),
        .in_cltu             (in_cltu),
        .evt_overflow        (evt_overflow),
        .pending             (pending),
        .waiting             (waiting),
        .held_valid          (held_valid),
        .held_first          (held_first),
        .truncated           (truncated),
        .job_record          (job_record),
        .job_record_syndrome (job_record_syndrome),
        .job_block_syndrome  (job_block_syndrome)
    );

    bch_decode u_decode (
        .block_syndrome   (job_block_syndrome),
        .block_pass       (job_pass),
        .record_syndrome  (job_record_syndrome),
        .record_data      (job_record),
        .record_corrected (job_corrected)
    );

    ring_ctrl u_rings (
        .clk             (clk),
        .rst_n           (rst_n),
        .cmd_phase       (cmd_phase),
        .pending         (pending),
        .waiting         (waiting),
        .held_valid      (held_valid),
        .held_first      (held_first),
        .truncated       (truncated),
        .inject_enable   (inject_enable),
        .inject_user     (inject_user),
        .job_pass        (job_pass),
        .job_record      (job_corrected),
        .read_enable     (read_enable),
        .read_user       (read_user),
        .read_word       (read_word),
        .read_release    (read_release),
        .stat_user       (stat_user),
        .job_user        (job_user),
        .job_full        (job_full),
        .serve           (serve),
        .ring_nonempty   (ring_nonempty),
        .stat_ring_count (stat_ring_count),
        .evt_cltu_end    (evt_cltu_end),
        .ring0_enable    (ring0_enable),
        .ring1_enable    (ring1_enable),
        .ring_write      (ring_write),
        .ring_addr       (ring_addr),
        .ring_wdata      (ring_wdata)
    );

    cmd_port u_port (
        .clk           (clk),
        .rst_n         (rst_n),
        .cmd_ready     (cmd_ready),
        .ring_nonempty (ring_nonempty),
        .ring0_rdata   (ring0_rdata),
        .ring1_rdata   (ring1_rdata),
        .cmd_phase     (cmd_phase),
        .cmd_clk       (cmd_clk),
        .cmd_data      (cmd_data),
        .cmd_user      (cmd_user),
        .cmd_start     (cmd_start),
        .cmd_end       (cmd_end),
        .cmd_valid     (cmd_valid),
        .read_enable   (read_enable),
        .read_user     (read_user),
        .read_word     (read_word),
        .read_release  (read_release)
    );

    strobe_out u_strobe (
        .clk         (clk),
        .rst_n       (rst_n),
        .cmd_phase   (cmd_phase),
        .found       (found),
        .evt_start   (evt_start),
        .sync_strobe (sync_strobe)
    );

    sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_ring0 (
        .clk    (clk),
        .enable (ring0_enable),
        .write  (ring_write),
        .addr   (ring_addr),
        .wdata  (ring_wdata),
        .rdata  (ring0_rdata)
    );

    sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_ring1 (
        .clk    (clk),
        .enable (ring1_enable),
        .write  (ring_write),
        .addr   (ring_addr),
        .wdata  (ring_wdata),
        .rdata  (ring1_rdata)
    );

endmodule
