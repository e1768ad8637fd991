module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg stage1_q;
    reg stage2_q;
    reg stage3_q;

    // plain d-chain, so assertion is delayed as much as release and no
    // register downstream sees the raw reset between clock edges
    always @(posedge clk) begin
        stage1_q <= rst_n_in;
        stage2_q <= stage1_q;
        stage3_q <= stage2_q;
    end

    assign rst_n_out = test_mode ? rst_n_in : stage3_q;

endmodule
