module cal_stage #(
    parameter LANES_PER_STATION = 3
) (
    input                          clk,
    input                          rst_n,
    input                          rd_valid,
    input  [LANES_PER_STATION-1:0] rd_mask,
    input  [8:0]                   rd_addr,
    input                          rd_bubble,
    input  [8:0]                   cal_wr_addr,
    input  [15:0]                  cal_wr_data,
    output                         cal_done,
    input  [15:0]                  t0,
    input  [31:0]                  b_dout,
    output                         cal_men,
    output                         cal_wen,
    output [8:0]                   cal_addr,
    output [15:0]                  cal_din,
    input  [15:0]                  cal_dout,
    output                         out_valid,
    output                         out_hit,
    output [LANES_PER_STATION-1:0] out_mask,
    output [34:0]                  out_data,
    output [15:0]                  outtime_count,
    output                         busy
);

    localparam LPS = LANES_PER_STATION;

    // c1: bank read in progress
    reg           c1_valid_q;
    reg           c1_bubble_q;
    reg [LPS-1:0] c1_mask_q;
    reg [4:0]     c1_crossing_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_valid_q  <= 1'b0;
            c1_bubble_q <= 1'b0;
        end else begin
            c1_valid_q  <= rd_valid;
            c1_bubble_q <= rd_bubble;
        end
    end

    always @(posedge clk) begin
        c1_mask_q     <= rd_mask;
        c1_crossing_q <= rd_addr[8:4];
    end

    // c2: bank word registered beside the sram, drift and range check
    reg           c2_valid_q;
    reg           c2_bubble_q;
    reg [LPS-1:0] c2_mask_q;
    reg [4:0]     c2_crossing_q;
    reg [31:0]    c2_word_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c2_valid_q  <= 1'b0;
            c2_bubble_q <= 1'b0;
        end else begin
            c2_valid_q  <= c1_valid_q;
            c2_bubble_q <= c1_bubble_q;
        end
    end

    // read data goes straight into a register, with no enable in front
    always @(posedge clk) begin
        c2_mask_q     <= c1_mask_q;
        c2_crossing_q <= c1_crossing_q;
        c2_word_q     <= b_dout;
    end

    // t0 is applied two cycles after the grant, the same for every read of the chamber,
    // so a new t0 takes effect for the reads granted from two cycles before it arrives
    wire [16:0] drift   = {1'b0, c2_word_q[15:0]} - {1'b0, t0};
    wire        in_time = ~drift[16] & (drift[15:9] == 7'd0);

    // the bridge holds the calibration write until cal_done, so it is not staged
    // Every valid word reads the calibration RAM, in time or not, so that the
    // drift compare stays off the RAM enable. Out-of-time reads are dropped at c3.
    assign cal_men  = c2_valid_q | c2_bubble_q;
    assign cal_wen  = c2_bubble_q;
    assign cal_addr = c2_bubble_q ? cal_wr_addr : drift[8:0];
    assign cal_din  = cal_wr_data;
    assign cal_done = c2_bubble_q;

    // c3: calibration read
    reg           c3_valid_q;
    reg           c3_hit_q;
    reg [LPS-1:0] c3_mask_q;
    reg [18:0]    c3_fields_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c3_valid_q <= 1'b0;
        end else begin
            c3_valid_q <= c2_valid_q;
        end
    end

    always @(posedge clk) begin
        c3_hit_q    <= in_time;
        c3_mask_q   <= c2_mask_q;
        c3_fields_q <= {c2_crossing_q, c2_word_q[29:16]};
    end

    // c4: radius registered beside the sram
    reg           c4_valid_q;
    reg           c4_hit_q;
    reg [LPS-1:0] c4_mask_q;
    reg [18:0]    c4_fields_q;
    reg [15:0]    c4_radius_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c4_valid_q <= 1'b0;
        end else begin
            c4_valid_q <= c3_valid_q;
        end
    end

    always @(posedge clk) begin
        c4_hit_q    <= c3_hit_q;
        c4_mask_q   <= c3_mask_q;
        c4_fields_q <= c3_fields_q;
        c4_radius_q <= cal_dout;
    end

    // out-of-time count, from the registered range check
    reg [15:0] outtime_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outtime_q <= 16'd0;
        end else if (c3_valid_q && !c3_hit_q) begin
            outtime_q <= outtime_q + 16'd1;
        end
    end

    assign out_valid     = c4_valid_q;
    assign out_hit       = c4_hit_q;
    assign out_mask      = c4_mask_q;
    assign out_data      = {c4_fields_q, c4_radius_q};
    assign outtime_count = outtime_q;
    assign busy          = c1_valid_q | c1_bubble_q | c2_valid_q | c2_bubble_q | c3_valid_q | c4_valid_q;

endmodule
