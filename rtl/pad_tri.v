// Tristate output pad
module pad_tri (
    input wire from_core,
    input wire enable,
    output wire pad
);

    sg13g2_IOPadTriOut16mA u_cell (
        .pad(pad),
        .c2p(from_core),
        .c2p_en(enable)
    );

endmodule
