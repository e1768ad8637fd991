module mbist_collar #(
    parameter WIDTH    = 32,
    parameter TWO_PORT = 1
) (
    input              clk,
    input              rst_n,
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

    reg  [WIDTH-1:0] read_a_q;
    reg  [WIDTH-1:0] read_b_q;
    reg              port_b_q;
    reg              compare_q;
    reg              expect_q;
    reg              fail_q;

    wire             compare_enable;

    assign pattern = {WIDTH{bist_wdata}};
    assign mask    = {WIDTH{1'b1}};

    // a single-port RAM has only phase A, so reads in phase B are not its own
    generate
        if (TWO_PORT) begin : g_two_port
            assign compare_enable = bist_cmp;
        end else begin : g_one_port
            assign compare_enable = bist_cmp & bist_en_a;
        end
    endgenerate

    // read data straight into registers beside the RAM, compared a cycle later
    always @(posedge clk) begin
        read_a_q <= dout_a;
        read_b_q <= dout_b;
        port_b_q <= bist_en_b;
        expect_q <= bist_exp;
    end

    wire [WIDTH-1:0] read_data = (TWO_PORT && port_b_q) ? read_b_q : read_a_q;
    wire             mismatch  = |(read_data ^ {WIDTH{expect_q}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_q <= 1'b0;
            fail_q    <= 1'b0;
        end else begin
            compare_q <= compare_enable;
            if (bist_clear) begin
                fail_q <= 1'b0;
            end else if (compare_q && mismatch) begin
                fail_q <= 1'b1;
            end
        end
    end

    assign fail = fail_q;

endmodule
