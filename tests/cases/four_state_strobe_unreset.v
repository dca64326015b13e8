// Start sequence strobe without a reset on its pad register
module strobe_out (
    input            clk,
    input            rst_n,
    input      [1:0] cmd_phase,
    input      [7:0] found,
    output reg       evt_start,
    output reg       sync_strobe
);

    // Merge the users' start-found registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            evt_start <= 1'b0;
        else
            evt_start <= |found;
    end

    // Load the pad register when cmd_clk falls, with no reset
    always @(posedge clk) begin
        if (cmd_phase == 2'd3)
            sync_strobe <= evt_start;
    end

endmodule
