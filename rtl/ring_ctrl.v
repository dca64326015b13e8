// Command ring controller
module ring_ctrl (
    input             clk,
    input             rst_n,
    input      [1:0]  cmd_phase,
    input      [7:0]  pending,
    input      [7:0]  waiting,
    input      [7:0]  held_valid,
    input      [7:0]  held_first,
    input      [7:0]  truncated,
    input             inject_enable,
    input      [2:0]  inject_user,
    input             job_pass,
    input      [55:0] job_record,
    input             read_enable,
    input      [2:0]  read_user,
    input             read_word,
    input             read_release,
    input      [2:0]  stat_user,
    output reg [2:0]  job_user,
    output            job_full,
    output            serve,
    output     [7:0]  ring_nonempty,
    output reg [6:0]  stat_ring_count,
    output reg        evt_cltu_end,
    output            ring0_enable,
    output            ring1_enable,
    output            ring_write,
    output     [8:0]  ring_addr,
    output     [31:0] ring_wdata
);

    wire [55:0] newest_bus;
    wire [55:0] oldest_bus;
    wire [7:0]  full;
    reg  [2:0]  lowest_user;
    reg         job_active;
    integer     user_index;

    // Pick a framer job
    wire [7:0] request = pending | (waiting & ~full);

    always @(*) begin
        lowest_user = 3'd0;
        for (user_index = 7; user_index >= 0; user_index = user_index - 1) begin
            if (request[user_index])
                lowest_user = user_index[2:0];
        end
    end

    // The injected user goes first because its next symbol follows one
    // period later and would shift its codeblock before the held copy is
    // taken. A user fed by the loop engine waits at most nine periods for a
    // job, far less than one symbol.
    wire inject_request = inject_enable & request[inject_user];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            job_user <= 3'd0;
        end else if (cmd_phase == 2'd1) begin
            job_active <= |request;
            job_user <= inject_request ? inject_user : lowest_user;
        end
    end

    // Write the held record in the second half of the period
    wire [6:0] job_pointer = newest_bus[job_user * 7 +: 7];
    wire job_waiting = waiting[job_user];

    assign job_full = full[job_user];
    assign serve = job_active & (cmd_phase == 2'd3);

    wire write_now = job_active & cmd_phase[1] & (job_waiting | (held_valid[job_user] & ~job_full));
    wire commit = write_now & cmd_phase[0];
    wire last = job_waiting | ~job_pass;
    wire [7:0] flags = {5'd0, job_waiting & truncated[job_user], last, held_first[job_user]};

    assign ring_wdata = cmd_phase[0] ? {job_record[23:0], flags} : job_record[55:24];

    // Read for the command port in the first half
    wire [6:0] read_pointer = oldest_bus[read_user * 7 +: 7];

    assign ring_write = cmd_phase[1];
    assign ring_addr = cmd_phase[1] ? {job_user[1:0], job_pointer[5:0], cmd_phase[0]} : {read_user[1:0], read_pointer[5:0], read_word};
    assign ring0_enable = (write_now & ~job_user[2]) | (read_enable & ~read_user[2]);
    assign ring1_enable = (write_now & job_user[2]) | (read_enable & read_user[2]);

    // Pointers carry one more bit than the ring to tell full from empty
    wire [6:0] write_pointer_next = job_pointer + 7'd1;
    wire [6:0] read_pointer_next = read_pointer + 7'd1;

    genvar user;
    generate
        for (user = 0; user < 8; user = user + 1) begin : ring
            reg  [6:0] newest;
            reg  [6:0] oldest;
            wire [6:0] difference = newest ^ oldest;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    newest <= 7'd0;
                    oldest <= 7'd0;
                end else if (commit & (job_user == user)) begin
                    newest <= write_pointer_next;
                end else if (read_release & (read_user == user)) begin
                    oldest <= read_pointer_next;
                end
            end

            assign newest_bus[user * 7 +: 7] = newest;
            assign oldest_bus[user * 7 +: 7] = oldest;
            assign full[user] = difference[6] & ~|difference[5:0];
            assign ring_nonempty[user] = |difference;
        end
    endgenerate

    // Report ring status
    wire [6:0] stat_count = newest_bus[stat_user * 7 +: 7] - oldest_bus[stat_user * 7 +: 7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_ring_count <= 7'd0;
            evt_cltu_end <= 1'b0;
        end else begin
            stat_ring_count <= stat_count;
            evt_cltu_end <= commit & last;
        end
    end

endmodule
