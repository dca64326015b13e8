// BCH(63,56) decoder
module bch_decode (
    input  [6:0]  block_syndrome,
    output        block_pass,
    input  [6:0]  record_syndrome,
    input  [55:0] record_data,
    output [55:0] record_corrected
);

    // Remainder of x^exponent divided by x^7 + x^6 + x^2 + 1
    function [6:0] power_remainder;
        input integer exponent;
        integer step;
        begin
            power_remainder = 7'd1;
            for (step = 0; step < exponent; step = step + 1)
                power_remainder = {power_remainder[5:0], 1'b0} ^ (power_remainder[6] ? 7'h45 : 7'h00);
        end
    endfunction

    // A single error leaves an odd-weight syndrome. Every odd weight but
    // x^6 + x + 1 is reached by one.
    assign block_pass = (block_syndrome == 7'd0) | (^block_syndrome & (block_syndrome != 7'h43));

    // Flip the information bit that the syndrome points at
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1) begin : correct
            assign record_corrected[bit_index] = record_data[bit_index] ^ (record_syndrome == power_remainder(bit_index + 7));
        end
    endgenerate

endmodule
