module hit_bank #(
    parameter GATED_COLLAR = 0
) (
    input         clk,
    input         collar_clk,
    input         rst_n,
    input         a_men,
    input  [8:0]  a_addr,
    input  [31:0] a_din,
    input         b_men,
    input  [8:0]  b_addr,
    output [31:0] b_dout,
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
    wire [31:0] pattern;
    wire [31:0] mask;
    wire [31:0] a_dout;

    // without a gated clock the collar runs on the ram clock
    generate
        if (GATED_COLLAR) begin : g_gated
            assign collar_clock = collar_clk;
        end else begin : g_free
            assign collar_clock = clk;
        end
    endgenerate

    mbist_collar #(
        .WIDTH    (32),
        .TWO_PORT (1)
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
        .dout_a      (a_dout),
        .dout_b      (b_dout),
        .fail        (bist_ram_fail)
    );

    // The functional enables are held off at the RAM by a copy of bist_hold
    // registered beside it, so that the hold does not cross the die in the
    // cycle of an enable. The copy lags by a cycle and still rises a cycle
    // before the collar takes the RAM. Keep stops synthesis from merging the
    // copies of the banks into one register.
    reg hold_q;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_q <= 1'b0;
        end else begin
            hold_q <= bist_hold;
        end
    end

    // every clock pin on the one net, so read data is timed in every mode
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_men & ~hold_q),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_a),
        .A_BIST_MEN  (bist_men & bist_en_a),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (pattern),
        .A_BIST_BM   (mask),
        .B_CLK       (clk),
        .B_MEN       (b_men & ~hold_q),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_addr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_b),
        .B_BIST_MEN  (bist_men & bist_en_b),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (pattern),
        .B_BIST_BM   (mask)
    );

endmodule
