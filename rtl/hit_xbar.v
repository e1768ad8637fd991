module hit_xbar #(
    parameter LANES_PER_STATION = 3
) (
    input  [7:0]                      bank_clk,
    input                             rst_n,
    input  [7:0]                      in_valid,
    input  [7:0]                      in_hit,
    input  [8*LANES_PER_STATION-1:0]  in_mask,
    input  [8*35-1:0]                 in_data,
    output [8*LANES_PER_STATION-1:0]  lane_valid,
    output [8*35-1:0]                 bank_data,
    output [7:0]                      late_hit,
    output [8*35-1:0]                 late_data,
    output [7:0]                      busy
);

    localparam LPS = LANES_PER_STATION;

    genvar bank;

    // one data register per bank, one valid per lane of the bank's station
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            reg [LPS-1:0] valid_q;
            reg           hit_q;
            reg [34:0]    data_q;
            reg           late_hit_q;
            reg [34:0]    late_data_q;

            always @(posedge bank_clk[bank] or negedge rst_n) begin
                if (!rst_n) begin
                    valid_q <= {LPS{1'b0}};
                end else begin
                    valid_q <= in_mask[bank*LPS +: LPS] & {LPS{in_valid[bank]}};
                end
            end

            always @(posedge bank_clk[bank]) begin
                if (in_valid[bank]) begin
                    hit_q  <= in_hit[bank];
                    data_q <= in_data[bank*35 +: 35];
                end
            end

            // second copy for the lanes' residual stage, shared by the lanes of the station
            always @(posedge bank_clk[bank]) begin
                if (|valid_q) begin
                    late_hit_q  <= hit_q;
                    late_data_q <= data_q;
                end
            end

            assign lane_valid[bank*LPS +: LPS]     = valid_q;
            assign bank_data[bank*35 +: 35]        = data_q;
            assign late_hit[bank]                  = late_hit_q;
            assign late_data[bank*35 +: 35]        = late_data_q;
            assign busy[bank]                      = |valid_q;
        end
    endgenerate

endmodule
