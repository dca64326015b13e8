// Start sequence strobe one register late
module strobe_out (
    input            clk,
    input            rst_n,
    input      [1:0] cmd_phase,
    input      [7:0] found,
    output reg       evt_start,
    output reg       sync_strobe
);

    reg strobe_early;

    // Merge the users' start-found registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            evt_start <= 1'b0;
        else
            evt_start <= |found;
    end

    // Load the strobe when cmd_clk falls, then pass it through one register too many
    always @(posedge clk) begin
        if (!rst_n) begin
            strobe_early <= 1'b0;
            sync_strobe <= 1'b0;
        end else begin
            if (cmd_phase == 2'd3)
                strobe_early <= evt_start;
            sync_strobe <= strobe_early;
        end
    end

endmodule
