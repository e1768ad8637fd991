module mbist_collar #(
    parameter WIDTH    = 32,
    parameter TWO_PORT = 1
) (
    input              clk,
    input              rst_n,
    input              bist_active,
    input              bist_clear,
    input              bist_en_a,
    input              bist_en_b,
    input              bist_men,
    input              bist_wen,
    input              bist_ren,
    input  [8:0]       bist_addr,
    input              bist_wdata,
    input              bist_cmp,
    input              bist_exp,
    output [WIDTH-1:0] pattern,
    output [WIDTH-1:0] mask,
    input  [WIDTH-1:0] dout_a,
    input  [WIDTH-1:0] dout_b,
    output             fail
);

    wire [WIDTH-1:0] read_data;
    wire             compare_enable;
    wire             mismatch;
    reg              fail_q;

    assign pattern = {WIDTH{bist_wdata}};
    assign mask    = {WIDTH{1'b1}};

    // a single-port RAM has only phase A, so reads in phase B are not its own
    generate
        if (TWO_PORT) begin : g_two_port
            assign read_data      = bist_en_b ? dout_b : dout_a;
            assign compare_enable = bist_cmp;
        end else begin : g_one_port
            assign read_data      = dout_a;
            assign compare_enable = bist_cmp & bist_en_a;
        end
    endgenerate

    assign mismatch = |(read_data ^ {WIDTH{bist_exp}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (bist_clear) begin
            fail_q <= 1'b0;
        end else if (compare_enable && mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign fail = fail_q;

endmodule
