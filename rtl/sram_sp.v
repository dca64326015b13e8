// Single-port SRAM wrapper
module sram_sp #(
    parameter WORDS = 512,
    parameter BITS = 32
) (
    input wire clk,
    input wire enable,
    input wire write,
    input wire [$clog2(WORDS)-1:0] addr,
    input wire [BITS-1:0] wdata,
    output wire [BITS-1:0] rdata
);

    localparam ADDR_BITS = $clog2(WORDS);

    // Macro controls
    wire write_enable = enable & write;
    wire read_enable = enable & ~write;

    // Pick the macro by size
    // Each size has one width (512x32, 256x32, 64x64), and every branch has
    // the same block name so that the macro is always g_macro.u_macro.
    generate
        case (WORDS)
            512: begin : g_macro
                RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
                    .A_CLK(clk),
                    .A_MEN(enable),
                    .A_WEN(write_enable),
                    .A_REN(read_enable),
                    .A_ADDR(addr),
                    .A_DIN(wdata),
                    .A_DLY(1'b1),
                    .A_DOUT(rdata),
                    .A_BM({BITS{1'b1}}),
                    .A_BIST_CLK(1'b0),
                    .A_BIST_EN(1'b0),
                    .A_BIST_MEN(1'b0),
                    .A_BIST_WEN(1'b0),
                    .A_BIST_REN(1'b0),
                    .A_BIST_ADDR({ADDR_BITS{1'b0}}),
                    .A_BIST_DIN({BITS{1'b0}}),
                    .A_BIST_BM({BITS{1'b0}})
                );
            end
            256: begin : g_macro
                RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                    .A_CLK(clk),
                    .A_MEN(enable),
                    .A_WEN(write_enable),
                    .A_REN(read_enable),
                    .A_ADDR(addr),
                    .A_DIN(wdata),
                    .A_DLY(1'b1),
                    .A_DOUT(rdata),
                    .A_BM({BITS{1'b1}}),
                    .A_BIST_CLK(1'b0),
                    .A_BIST_EN(1'b0),
                    .A_BIST_MEN(1'b0),
                    .A_BIST_WEN(1'b0),
                    .A_BIST_REN(1'b0),
                    .A_BIST_ADDR({ADDR_BITS{1'b0}}),
                    .A_BIST_DIN({BITS{1'b0}}),
                    .A_BIST_BM({BITS{1'b0}})
                );
            end
            64: begin : g_macro
                RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                    .A_CLK(clk),
                    .A_MEN(enable),
                    .A_WEN(write_enable),
                    .A_REN(read_enable),
                    .A_ADDR(addr),
                    .A_DIN(wdata),
                    .A_DLY(1'b1),
                    .A_DOUT(rdata),
                    .A_BM({BITS{1'b1}}),
                    .A_BIST_CLK(1'b0),
                    .A_BIST_EN(1'b0),
                    .A_BIST_MEN(1'b0),
                    .A_BIST_WEN(1'b0),
                    .A_BIST_REN(1'b0),
                    .A_BIST_ADDR({ADDR_BITS{1'b0}}),
                    .A_BIST_DIN({BITS{1'b0}}),
                    .A_BIST_BM({BITS{1'b0}})
                );
            end
        endcase
    endgenerate

endmodule
