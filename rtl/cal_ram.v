module cal_ram #(
    parameter GATED_COLLAR = 0
) (
    input         clk,
    input         collar_clk,
    input         rst_n,
    input         men,
    input         wen,
    input  [8:0]  addr,
    input  [15:0] din,
    output [15:0] dout,
    input         bist_hold,
    input         bist_clear,
    input         bist_en_a,
    input         bist_en_b,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input         bist_wdata,
    input         bist_cmp,
    input         bist_exp,
    output        bist_ram_fail
);

    wire        collar_clock;
    wire [15:0] pattern;
    wire [15:0] mask;

    // without a gated clock the collar runs on the ram clock
    generate
        if (GATED_COLLAR) begin : g_gated
            assign collar_clock = collar_clk;
        end else begin : g_free
            assign collar_clock = clk;
        end
    endgenerate

    mbist_collar #(
        .WIDTH    (16),
        .TWO_PORT (0)
    ) u_collar (
        .clk         (collar_clock),
        .rst_n       (rst_n),
        .bist_clear  (bist_clear),
        .bist_en_a   (bist_en_a),
        .bist_en_b   (bist_en_b),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_cmp    (bist_cmp),
        .bist_exp    (bist_exp),
        .pattern     (pattern),
        .mask        (mask),
        .dout_a      (dout),
        .dout_b      ({16{1'b0}}),
        .fail        (bist_ram_fail)
    );

    // The functional enable is held off at the RAM by a copy of bist_hold
    // registered beside it, as in hit_bank.
    reg hold_q;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_q <= 1'b0;
        end else begin
            hold_q <= bist_hold;
        end
    end

    RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (men & ~hold_q),
        .A_WEN       (wen),
        .A_REN       (~wen),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_a),
        .A_BIST_MEN  (bist_men & bist_en_a),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (pattern),
        .A_BIST_BM   (mask)
    );

endmodule
