// faulty stand-in for the bank macro, compiled in place of the pdk model,
// with one cell stuck or one bit of the port B read data stuck
module RM_IHPSG13_2P_512x32_c2_bm_bist #(
    parameter STUCK_ENABLE   = 0,
    parameter STUCK_B_OUTPUT = 0,
    parameter STUCK_ADDR     = 0,
    parameter STUCK_BIT      = 0,
    parameter STUCK_VALUE    = 0
) (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    reg  [31:0] array [0:511];
    reg  [31:0] a_q;
    reg  [31:0] b_q;

    wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

    function [31:0] stored;
        input [8:0]  addr;
        input [31:0] word;
        begin
            stored = word;
            if (STUCK_ENABLE && !STUCK_B_OUTPUT && (addr == STUCK_ADDR)) begin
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

    always @(posedge b_clk) begin
        if (b_men && b_wen) begin
            array[b_addr] <= stored(b_addr, (array[b_addr] & ~b_bm) | (b_din & b_bm));
        end else if (b_men && b_ren) begin
            b_q <= array[b_addr];
        end
    end

    assign A_DOUT = a_q;
    assign B_DOUT = (STUCK_ENABLE && STUCK_B_OUTPUT) ? ((b_q & ~(32'd1 << STUCK_BIT)) | ((STUCK_VALUE ? 32'd1 : 32'd0) << STUCK_BIT)) : b_q;

endmodule
