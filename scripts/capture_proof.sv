// Command port capture proof

module capture_proof (
    input        clk,
    input        rst_n,
    input        cmd_ready,
    input [7:0]  ring_nonempty,
    input [31:0] ring0_rdata,
    input [31:0] ring1_rdata
);

    wire [1:0] cmd_phase;
    wire       cmd_clk;
    wire [7:0] cmd_data;
    wire [2:0] cmd_user;
    wire       cmd_start;
    wire       cmd_end;
    wire       cmd_valid;
    wire       read_enable;
    wire [2:0] read_user;
    wire       read_word;
    wire       read_release;
    wire       taken;
    wire       ready_sample;

    // taken and ready_sample are registers inside the port. The proof script exposes them as output ports before
    // this wrapper is read, because the front end takes no hierarchical references.
    cmd_port port (
        .clk(clk),
        .rst_n(rst_n),
        .cmd_ready(cmd_ready),
        .ring_nonempty(ring_nonempty),
        .ring0_rdata(ring0_rdata),
        .ring1_rdata(ring1_rdata),
        .cmd_phase(cmd_phase),
        .cmd_clk(cmd_clk),
        .cmd_data(cmd_data),
        .cmd_user(cmd_user),
        .cmd_start(cmd_start),
        .cmd_end(cmd_end),
        .cmd_valid(cmd_valid),
        .read_enable(read_enable),
        .read_user(read_user),
        .read_word(read_word),
        .read_release(read_release),
        .taken(taken),
        .ready_sample(ready_sample)
    );

    wire [13:0] outputs = {cmd_data, cmd_user, cmd_start, cmd_end, cmd_valid};

    // Toggle core_clk on every solver step
    // A step is half a core period. The inputs, rst_n included, may change at any step, which gives every order of
    // input changes and clock edges that the port can tell apart.
    reg [1:0] steps = 2'd0;
    reg       clk_before;
    wire      stepped = steps != 2'd0;
    wire      history = steps == 2'd3;
    wire      rising = stepped && clk && !clk_before;

    always @($global_clock) begin
        if (!history)
            steps <= steps + 2'd1;
        clk_before <= clk;
        if (stepped)
            assume (clk != clk_before);
    end

    // Note the divider's first reset
    // cmd_phase and cmd_clk are cleared only at a rising edge in reset and hold any value before it.
    reg divider_reset = 1'b0;

    always @($global_clock) begin
        if (rising && !$past(rst_n))
            divider_reset <= 1'b1;
    end

    // Check fact (a), the load of taken
    always @($global_clock) begin
        if (stepped && taken != $past(taken))
            taken_edge: assert (!rst_n || (rising && $past(cmd_phase) == 2'd2));

        if (rising && $past(cmd_phase) == 2'd2 && rst_n && $past(rst_n))
            taken_value: assert (taken == ($past(cmd_valid) && $past(ready_sample)));

        // Trace the sample back to cmd_ready at the falling edge half a period after cmd_clk rose
        if (history && rising && $past(cmd_phase) == 2'd2 && $past(divider_reset, 2)
                && rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3))
            taken_capture: assert (taken == ($past(cmd_valid) && $past(cmd_ready, 2))
                && $past(cmd_clk, 2) && !$past(cmd_clk, 3));
    end

    // Check fact (c), the outputs and cmd_clk
    always @($global_clock) begin
        if (stepped && outputs != $past(outputs))
            outputs_edge: assert (rising && ($past(cmd_phase) == 2'd3 || !$past(rst_n)));

        if (stepped && divider_reset && cmd_clk != $past(cmd_clk))
            cmd_clk_edge: assert (rising && (!$past(rst_n) || $past(cmd_phase) == (cmd_clk ? 2'd1 : 2'd3)));

        if (rising && divider_reset && $past(rst_n) && $past(cmd_phase) == 2'd3)
            cmd_clk_fall: assert ($past(cmd_clk) && !cmd_clk);

        if (rising && divider_reset && $past(rst_n) && $past(cmd_phase) == 2'd1)
            cmd_clk_rise: assert (!$past(cmd_clk) && cmd_clk);
    end

    // Reach each premise
    always @($global_clock) begin
        if (history && rising && $past(cmd_phase) == 2'd2 && $past(divider_reset, 2)
                && rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)) begin
            accepted: cover (taken);
            refused: cover (!taken && $past(cmd_valid));
        end

        if (rising && divider_reset && $past(rst_n) && $past(cmd_phase) == 2'd3)
            presented: cover (cmd_valid && outputs != $past(outputs));
    end

endmodule
