module seg_merge #(
    parameter LANES_PER_STATION = 3
) (
    input                             clk,
    input                             rst_n,
    input  [LANES_PER_STATION-1:0]    lane_valid,
    input  [48*LANES_PER_STATION-1:0] lane_data,
    output [LANES_PER_STATION-1:0]    lane_pop,
    output                            seg_valid,
    output [47:0]                     seg_data,
    input                             seg_ready,
    output                            clock_enable
);

    localparam LPS = LANES_PER_STATION;

    reg        valid_q;
    reg [47:0] data_q;
    reg [1:0]  pointer_q;

    reg [1:0] winner;
    reg       found;
    integer   turn;
    integer   candidate;

    // round robin over the lane fifos
    always @(*) begin
        winner = 2'd0;
        found  = 1'b0;
        for (turn = 0; turn < LPS; turn = turn + 1) begin
            candidate = {30'd0, pointer_q} + turn;
            if (candidate >= LPS) begin
                candidate = candidate - LPS;
            end
            if (!found && lane_valid[candidate]) begin
                winner = candidate[1:0];
                found  = 1'b1;
            end
        end
    end

    wire open = ~valid_q | seg_ready;
    wire take = open & found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q   <= 1'b0;
            pointer_q <= 2'd0;
        end else if (open) begin
            valid_q <= found;
            if (found) begin
                pointer_q <= (winner == LPS - 1) ? 2'd0 : winner + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            data_q <= lane_data[winner*48 +: 48];
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < LPS; lane = lane + 1) begin : g_pop
            assign lane_pop[lane] = take & (winner == lane);
        end
    endgenerate

    assign seg_valid    = valid_q;
    assign seg_data     = data_q;
    assign clock_enable = (|lane_valid) | valid_q;

endmodule
