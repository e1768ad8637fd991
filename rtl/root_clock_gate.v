module root_clock_gate (
    input  clk,
    input  rst_n,
    input  next_enable,
    input  test_enable,
    output gated_clk
);

    reg enable_q;

    // The enable is registered beside the gate, so next_enable must announce
    // the group's activity one cycle ahead. It is set in reset, so that every
    // clock below runs while the domain is in reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b1;
        end else begin
            enable_q <= next_enable;
        end
    end

    sg13g2_slgcp_1 u_cell (
        .GCLK (gated_clk),
        .GATE (enable_q),
        .CLK  (clk),
        .SCE  (test_enable)
    );

endmodule
