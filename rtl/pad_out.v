// Output pad
module pad_out #(
    parameter DRIVE_MA = 16
) (
    input wire from_core,
    output wire pad
);

    // Pick the drive strength
    generate
        if (DRIVE_MA == 30) begin : g_cell
            sg13g2_IOPadOut30mA u_cell (
                .pad(pad),
                .c2p(from_core)
            );
        end else begin : g_cell
            sg13g2_IOPadOut16mA u_cell (
                .pad(pad),
                .c2p(from_core)
            );
        end
    endgenerate

endmodule
