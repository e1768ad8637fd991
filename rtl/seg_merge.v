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
    reg        skid_valid_q;
    reg [47:0] skid_data_q;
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

    // A lane word is popped whenever the skid register is empty, so the pops
    // and the round robin depend on registers only. The ready input, which
    // arrives late from the east pins, only decides whether the output
    // register takes the word. The skid register loads the lane word in every
    // cycle it is empty and is marked valid only when the output register keeps
    // its own word, so its 48 enables do not wait for the ready either.
    wire        take      = found & ~skid_valid_q;
    wire        open      = ~valid_q | seg_ready;
    wire [47:0] lane_word = lane_data[winner*48 +: 48];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q      <= 1'b0;
            skid_valid_q <= 1'b0;
            pointer_q    <= 2'd0;
        end else begin
            if (open) begin
                valid_q <= skid_valid_q | take;
            end
            skid_valid_q <= ~open & (skid_valid_q | take);
            if (take) begin
                pointer_q <= (winner == LPS - 1) ? 2'd0 : winner + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (open && (skid_valid_q || found)) begin
            data_q <= skid_valid_q ? skid_data_q : lane_word;
        end
        if (!skid_valid_q) begin
            skid_data_q <= lane_word;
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
    assign clock_enable = (|lane_valid) | valid_q | skid_valid_q;

endmodule
