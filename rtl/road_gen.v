module road_gen (
    input          clk,
    input          port_clk,
    input          rst_n,
    input          cfg_valid,
    input          bist_hold,
    input          cand_valid,
    input  [39:0]  cand_data,
    output         cand_ready,
    input  [31:0]  newest,
    input  [7:0]   cfg_pre,
    input  [7:0]   cfg_post,
    input  [31:0]  cfg_center_gain,
    input  [31:0]  cfg_slope_gain,
    input  [47:0]  cfg_width_base,
    input  [15:0]  cfg_width_gain,
    output         road_valid,
    input          road_take,
    output [7:0]   road_tag,
    output [31:0]  road_x,
    output [31:0]  road_start,
    output [31:0]  road_end,
    output [87:0]  road_centre,
    output [63:0]  road_slope,
    output [47:0]  road_width,
    output [47:0]  road_lo,
    output [47:0]  road_hi,
    output [15:0]  cands_count,
    output         clock_enable,
    output         port_enable
);

    localparam DEPTH = 16;

    // candidate port
    reg         ready_q;
    reg  [15:0] cands_q;
    reg         in_valid_q;
    reg  [31:0] in_word_q;
    reg  [31:0] in_newest_q;
    reg  [7:0]  out_tag_q;
    reg         sample_valid_q;
    reg         sample_ready_q;
    reg  [31:0] offer_base_q;

    reg  [4:0]  count_q;

    // the room test is settled before the take is known, which arrives late from the north pins
    wire       take      = cand_valid & ready_q;
    wire [5:0] queued    = {1'b0, count_q} + {5'd0, in_valid_q};
    wire       room_one  = queued <= 6'd15;
    wire       room_two  = queued <= 6'd14;
    wire       ready_d   = cfg_valid & ~bist_hold & (take ? room_two : room_one);

    // The registers that take the port in the cycle of a take (the samples,
    // ready, the input register and the head) run on port_clk, a gate of their
    // own whose enable has cand_valid. The rest runs on clk, whose enable holds
    // only registers, since it fans out to gate copies across the die.

    // copies of the port taken every cycle
    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid_q <= 1'b0;
            sample_ready_q <= 1'b0;
        end else begin
            sample_valid_q <= cand_valid;
            sample_ready_q <= ready_q;
        end
    end

    // A candidate is extended against the newest crossings of the cycle in
    // which it was first offered, however long it then waits, so that the
    // links need not be held for it. A candidate whose window start is
    // discarded while it waits is dropped as stale at the dispatch.
    wire        cand_waiting = sample_valid_q & ~sample_ready_q;
    wire [31:0] offer_base   = cand_waiting ? offer_base_q : newest;

    always @(posedge port_clk) begin
        if (!cand_waiting) begin
            offer_base_q <= newest;
        end
    end

    // candidate fifo: storage behind a head register. A candidate for an empty
    // fifo goes from the port straight into the head
    // tags follow the order of acceptance, so the head's tag is counted here rather than stored
    reg  [43:0] fifo_q [0:DEPTH-1];
    reg  [3:0]  rd_ptr_q;
    reg  [3:0]  wr_ptr_q;
    reg         head_valid_q;
    reg  [31:0] head_word_q;
    reg  [31:0] head_base_q;

    wire        s1_free;
    wire        leave     = head_valid_q & s1_free;
    wire        head_open = ~head_valid_q | leave;
    wire        stored    = count_q != 5'd0;
    wire        direct    = head_open & ~stored & ~in_valid_q;
    wire        pop       = head_open & stored;
    wire        push      = in_valid_q & ~(head_open & ~stored);

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q    <= 1'b0;
            cands_q    <= 16'd0;
            in_valid_q <= 1'b0;
        end else begin
            ready_q    <= ready_d;
            in_valid_q <= take & ~direct;
            if (sample_valid_q && sample_ready_q) begin
                cands_q <= cands_q + 16'd1;
            end
        end
    end

    always @(posedge port_clk) begin
        if (ready_q) begin
            in_word_q   <= cand_data[39:8];
            in_newest_q <= offer_base;
        end
    end

    wire [11:0] in_x_high;
    wire [43:0] head_entry = fifo_q[rd_ptr_q];
    wire [31:0] entry_base;

    genvar station;
    generate
        for (station = 0; station < 4; station = station + 1) begin : g_port
            // crossing extension of a candidate that goes into storage
            wire [4:0] delta = in_word_q[31:27] - in_newest_q[station*8 +: 5];

            // the low five bits of x are the candidate's own crossing, so only the high three are kept
            wire [7:0] x = in_newest_q[station*8 +: 8] + {{3{delta[4]}}, delta};

            assign in_x_high[station*3 +: 3] = x[7:5];

            // a stored entry goes back to the head with x as its base, which extends to x again
            assign entry_base[station*8 +: 8] = {head_entry[32 + station*3 +: 3], head_entry[31:27]};
        end
    endgenerate

    wire [43:0] in_entry = {in_x_high, in_word_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr_q     <= 4'd0;
            wr_ptr_q     <= 4'd0;
            count_q      <= 5'd0;
            out_tag_q    <= 8'd0;
        end else begin
            if (leave) begin
                out_tag_q <= out_tag_q + 8'd1;
            end
            if (pop) begin
                rd_ptr_q <= rd_ptr_q + 4'd1;
            end
            if (push) begin
                wr_ptr_q <= wr_ptr_q + 4'd1;
            end
            count_q <= count_q + {4'd0, push} - {4'd0, pop};
        end
    end

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
        end else if (head_open) begin
            head_valid_q <= stored | in_valid_q | take;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            fifo_q[wr_ptr_q] <= in_entry;
        end
    end

    always @(posedge port_clk) begin
        if (head_open) begin
            if (stored) begin
                head_word_q <= head_entry[31:0];
                head_base_q <= entry_base;
            end else if (in_valid_q) begin
                head_word_q <= in_word_q;
                head_base_q <= in_newest_q;
            end else begin
                head_word_q <= cand_data[39:8];
                head_base_q <= offer_base;
            end
        end
    end

    // three rows to two, returned as {carry, sum}
    function [47:0] compress;
        input [23:0] a;
        input [23:0] b;
        input [23:0] c;
        reg   [23:0] carry;
        begin
            carry    = (a & b) | (a & c) | (b & c);
            compress = {carry[22:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // nine rows to two in four levels
    function [47:0] reduce_nine;
        input [215:0] rows;
        reg   [47:0]  first;
        reg   [47:0]  second;
        reg   [47:0]  third;
        reg   [47:0]  fourth;
        reg   [47:0]  fifth;
        reg   [47:0]  sixth;
        begin
            first       = compress(rows[23:0], rows[47:24], rows[71:48]);
            second      = compress(rows[95:72], rows[119:96], rows[143:120]);
            third       = compress(rows[167:144], rows[191:168], rows[215:192]);
            fourth      = compress(first[23:0], first[47:24], second[23:0]);
            fifth       = compress(second[47:24], third[23:0], third[47:24]);
            sixth       = compress(fourth[23:0], fourth[47:24], fifth[23:0]);
            reduce_nine = compress(sixth[23:0], sixth[47:24], fifth[47:24]);
        end
    endfunction

    // Rows of a signed 8 x 8 product (modified Baugh-Wooley). The correction
    // 2^8 - 2^15 sits in free bits of rows 0 and 7, so the rows add up to the
    // product modulo 2^24.
    function [191:0] product_rows;
        input [7:0] bend;
        input [7:0] gain;
        integer row;
        begin
            product_rows[23:0] = {15'd0, 1'b1, ~(bend[0] & gain[7]), gain[6:0] & {7{bend[0]}}};
            for (row = 1; row < 7; row = row + 1) begin
                product_rows[row*24 +: 24] = {16'd0, ~(bend[row] & gain[7]), gain[6:0] & {7{bend[row]}}} << row;
            end
            product_rows[191:168] = {9'h1ff, bend[7] & gain[7], ~(gain[6:0] & {7{bend[7]}}), 7'd0};
        end
    endfunction

    // Stage 1: products and widths, with the road configuration taken as the
    // candidate leaves the fifo. The head is clocked late by the port gate, so
    // the products are only reduced to a sum row and a carry row here, and
    // stage 2 adds the rows.
    reg          s1_valid_q;
    reg  [7:0]   s1_tag_q;
    reg  [4:0]   s1_crossing_q;
    reg  [11:0]  s1_x_high_q;
    reg  [7:0]   s1_pre_q;
    reg  [7:0]   s1_post_q;
    reg  [35:0]  s1_centre_low_q;
    reg  [63:0]  s1_centre_sum_q;
    reg  [63:0]  s1_centre_carry_q;
    reg  [63:0]  s1_slope_sum_q;
    reg  [63:0]  s1_slope_carry_q;
    reg  [3:0]   s1_falling_q;
    reg  [39:0]  s1_width_low_q;
    reg  [11:0]  s1_width_high_q;

    wire        s2_free;
    wire        s1_move = s1_valid_q & s2_free;
    assign      s1_free = ~s1_valid_q | s1_move;

    wire [7:0]  head_bend     = head_word_q[12:5];
    wire [4:0]  head_quality  = head_word_q[4:0];
    wire [23:0] head_position = {2'b00, head_word_q[26:13], 8'd0};

    wire [35:0] centre_low;
    wire [63:0] centre_sum;
    wire [63:0] centre_carry;
    wire [63:0] slope_sum;
    wire [63:0] slope_carry;
    wire [3:0]  falling;
    wire [39:0] width_low;
    wire [11:0] width_high;
    wire [11:0] head_x_high;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_product
            wire [7:0] centre_gain = cfg_center_gain[station*8 +: 8];
            wire [7:0] slope_gain  = cfg_slope_gain[station*8 +: 8];
            wire [3:0] width_gain  = cfg_width_gain[station*4 +: 4];

            // the position is the centre's ninth row
            wire [47:0] centre_rows = reduce_nine({head_position, product_rows(head_bend, centre_gain)});
            wire [47:0] slope_rows  = reduce_nine({24'd0, product_rows(head_bend, slope_gain)});

            // the low byte has few rows, so it is added here with its carry out
            assign centre_low[station*9 +: 9]     = {1'b0, centre_rows[7:0]} + {1'b0, centre_rows[31:24]};
            assign centre_sum[station*16 +: 16]   = centre_rows[23:8];
            assign centre_carry[station*16 +: 16] = centre_rows[47:32];
            assign slope_sum[station*16 +: 16]    = slope_rows[15:0];
            assign slope_carry[station*16 +: 16]  = slope_rows[39:24];

            // sign of the slope product
            assign falling[station] = (|head_bend) & (|slope_gain) & (head_bend[7] ^ slope_gain[7]);

            // Only the low nine bits of the base take the quality term, which
            // stays below 512. Stage 2 adds the carry to the high three bits
            // and limits the width to 4095.
            wire [11:0] base          = cfg_width_base[station*12 +: 12];
            wire [8:0]  quality_width = head_quality * width_gain;

            assign width_low[station*10 +: 10] = {1'b0, base[8:0]} + {1'b0, quality_width};
            assign width_high[station*3 +: 3]  = base[11:9];

            // crossing extension against the newest crossing at acceptance
            wire [4:0] delta = head_word_q[31:27] - head_base_q[station*8 +: 5];
            wire [7:0] x     = head_base_q[station*8 +: 8] + {{3{delta[4]}}, delta};

            assign head_x_high[station*3 +: 3] = x[7:5];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid_q <= 1'b0;
        end else if (s1_free) begin
            s1_valid_q <= head_valid_q;
        end
    end

    always @(posedge clk) begin
        if (leave) begin
            s1_tag_q          <= out_tag_q;
            s1_crossing_q     <= head_word_q[31:27];
            s1_x_high_q       <= head_x_high;
            s1_pre_q          <= cfg_pre;
            s1_post_q         <= cfg_post;
            s1_centre_low_q   <= centre_low;
            s1_centre_sum_q   <= centre_sum;
            s1_centre_carry_q <= centre_carry;
            s1_slope_sum_q    <= slope_sum;
            s1_slope_carry_q  <= slope_carry;
            s1_falling_q      <= falling;
            s1_width_low_q    <= width_low;
            s1_width_high_q   <= width_high;
        end
    end

    // stage 2: centre, slope, width and the span offsets
    reg          s2_valid_q;
    reg  [7:0]   s2_tag_q;
    reg  [4:0]   s2_crossing_q;
    reg  [11:0]  s2_x_high_q;
    reg  [7:0]   s2_pre_q;
    reg  [7:0]   s2_post_q;
    reg  [87:0]  s2_centre_q;
    reg  [63:0]  s2_slope_q;
    reg  [47:0]  s2_width_q;
    reg  [71:0]  s2_low_q;
    reg  [71:0]  s2_high_q;

    wire        s3_free;
    wire        s2_move = s2_valid_q & s3_free;
    assign      s2_free = ~s2_valid_q | s2_move;

    wire [87:0] centre;
    wire [63:0] slope;
    wire [47:0] width;
    wire [71:0] low_offset;
    wire [71:0] high_offset;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_road
            wire [8:0]  centre_byte  = s1_centre_low_q[station*9 +: 9];
            wire [15:0] centre_upper = s1_centre_sum_q[station*16 +: 16] + s1_centre_carry_q[station*16 +: 16] +
                                       {15'd0, centre_byte[8]};
            wire [23:0] centre_total = {centre_upper, centre_byte[7:0]};

            assign centre[station*22 +: 22] = centre_total[23] ? 22'd0 :
                                              centre_total[22] ? 22'h3fffff : centre_total[21:0];

            wire [15:0] slope_total = s1_slope_sum_q[station*16 +: 16] + s1_slope_carry_q[station*16 +: 16];
            wire        negative    = s1_falling_q[station];

            assign slope[station*16 +: 16] = slope_total;

            wire [9:0]  width_part  = s1_width_low_q[station*10 +: 10];
            wire [2:0]  width_base  = s1_width_high_q[station*3 +: 3];
            wire        width_full  = (&width_base) & width_part[9];
            wire [2:0]  width_top   = width_base + {2'd0, width_part[9]};
            wire [11:0] width_limit = width_full ? 12'hfff : {width_top, width_part[8:0]};

            assign width[station*12 +: 12] = width_limit;

            // Min and max of centre and centre + 3 x slope differ only by the
            // sign of the slope, so each offset adds the slope and twice the
            // slope on its own side only. The product fits in 16 bits, so its
            // sign extends it.
            wire [23:0] slope_once   = {{8{negative}}, slope_total};
            wire [23:0] slope_twice  = {{7{negative}}, slope_total, 1'b0};
            wire [23:0] width16      = {8'd0, width_limit, 4'd0};
            wire [23:0] falling_mask = {24{negative}};
            wire [47:0] low_rows     = compress(slope_once & falling_mask, slope_twice & falling_mask, ~width16);
            wire [47:0] high_rows    = compress(slope_once & ~falling_mask, slope_twice & ~falling_mask, width16);

            // the free low bit of the carry row takes the one that completes -width16
            assign low_offset[station*18 +: 18]  = low_rows[17:0] + {low_rows[41:25], 1'b1};
            assign high_offset[station*18 +: 18] = high_rows[17:0] + high_rows[41:24];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid_q <= 1'b0;
        end else if (s2_free) begin
            s2_valid_q <= s1_valid_q;
        end
    end

    always @(posedge clk) begin
        if (s1_move) begin
            s2_tag_q      <= s1_tag_q;
            s2_crossing_q <= s1_crossing_q;
            s2_x_high_q   <= s1_x_high_q;
            s2_pre_q      <= s1_pre_q;
            s2_post_q     <= s1_post_q;
            s2_centre_q   <= centre;
            s2_slope_q    <= slope;
            s2_width_q    <= width;
            s2_low_q      <= low_offset;
            s2_high_q     <= high_offset;
        end
    end

    // stage 3: tube span, held for the dispatcher
    reg          s3_valid_q;
    reg  [7:0]   s3_tag_q;
    reg  [4:0]   s3_crossing_q;
    reg  [11:0]  s3_x_high_q;
    reg  [31:0]  s3_start_q;
    reg  [31:0]  s3_end_q;
    reg  [87:0]  s3_centre_q;
    reg  [63:0]  s3_slope_q;
    reg  [47:0]  s3_width_q;
    reg  [47:0]  s3_lo_q;
    reg  [47:0]  s3_hi_q;

    assign s3_free = ~s3_valid_q | road_take;

    wire [47:0] span_lo;
    wire [47:0] span_hi;
    wire [31:0] window_start;
    wire [31:0] window_end;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_span
            wire [7:0] x = {s2_x_high_q[station*3 +: 3], s2_crossing_q};

            assign window_start[station*8 +: 8] = x - {6'd0, s2_pre_q[station*2 +: 2]};
            assign window_end[station*8 +: 8]   = x + {6'd0, s2_post_q[station*2 +: 2]};

            wire [23:0] centre_wide = {2'b00, s2_centre_q[station*22 +: 22]};
            wire [23:0] low_sum     = centre_wide + {{6{s2_low_q[station*18+17]}}, s2_low_q[station*18 +: 18]};
            wire [23:0] high_sum    = centre_wide + {{6{s2_high_q[station*18+17]}}, s2_high_q[station*18 +: 18]};

            assign span_lo[station*12 +: 12] = low_sum[23] ? 12'd0 : low_sum[22] ? 12'hfff : low_sum[21:10];
            assign span_hi[station*12 +: 12] = high_sum[23] ? 12'd0 : high_sum[22] ? 12'hfff : high_sum[21:10];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid_q <= 1'b0;
        end else if (s3_free) begin
            s3_valid_q <= s2_valid_q;
        end
    end

    always @(posedge clk) begin
        if (s2_move) begin
            s3_tag_q      <= s2_tag_q;
            s3_crossing_q <= s2_crossing_q;
            s3_x_high_q   <= s2_x_high_q;
            s3_start_q    <= window_start;
            s3_end_q      <= window_end;
            s3_centre_q   <= s2_centre_q;
            s3_slope_q    <= s2_slope_q;
            s3_width_q    <= s2_width_q;
            s3_lo_q       <= span_lo;
            s3_hi_q       <= span_hi;
        end
    end

    assign cand_ready    = ready_q;
    assign road_valid    = s3_valid_q;
    assign road_tag      = s3_tag_q;
    assign road_x        = {s3_x_high_q[11:9], s3_crossing_q, s3_x_high_q[8:6], s3_crossing_q,
                            s3_x_high_q[5:3], s3_crossing_q, s3_x_high_q[2:0], s3_crossing_q};
    assign road_start    = s3_start_q;
    assign road_end      = s3_end_q;
    assign road_centre   = s3_centre_q;
    assign road_slope    = s3_slope_q;
    assign road_width    = s3_width_q;
    assign road_lo       = s3_lo_q;
    assign road_hi       = s3_hi_q;
    assign cands_count   = cands_q;

    // without a candidate at the port the ready update needs no take, so the
    // gate sees cand_valid through one OR and not through the room test
    wire ready_idle = cfg_valid & ~bist_hold & room_one;

    assign port_enable  = cand_valid | sample_valid_q | in_valid_q | stored | head_valid_q |
                          (ready_idle != ready_q) | (sample_ready_q != ready_q);
    assign clock_enable = in_valid_q | stored | head_valid_q | s1_valid_q | s2_valid_q | s3_valid_q;

endmodule
