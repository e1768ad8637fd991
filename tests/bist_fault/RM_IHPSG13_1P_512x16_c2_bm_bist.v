// faulty stand-in for the calibration macro, compiled in place of the pdk
// model, with one cell stuck
module RM_IHPSG13_1P_512x16_c2_bm_bist #(
    parameter STUCK_ENABLE = 0,
    parameter STUCK_ADDR   = 0,
    parameter STUCK_BIT    = 0,
    parameter STUCK_VALUE  = 0
) (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM
);

    reg  [15:0] array [0:511];
    reg  [15:0] a_q;

    wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [15:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [15:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    function [15:0] stored;
        input [8:0]  addr;
        input [15:0] word;
        begin
            stored = word;
            if (STUCK_ENABLE && (addr == STUCK_ADDR)) begin
                stored[STUCK_BIT] = STUCK_VALUE;
            end
        end
    endfunction

    always @(posedge a_clk) begin
        if (a_men && a_wen) begin
            array[a_addr] <= stored(a_addr, (array[a_addr] & ~a_bm) | (a_din & a_bm));
        end else if (a_men && a_ren) begin
            a_q <= array[a_addr];
        end
    end

    assign A_DOUT = a_q;

endmodule
