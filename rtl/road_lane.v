module road_lane (
    input          clk,
    input          rst_n,
    input          load,
    input  [109:0] load_bus,
    output         busy,
    input  [7:0]   newest,
    input  [319:0] fill,
    input  [31:0]  opened,
    output [1:0]   req_valid,
    output [17:0]  req_addr,
    input  [1:0]   served,
    output [17:0]  need,
    output         timeout_event,
    output [7:0]   window_end,
    input  [1:0]   in_valid,
    input  [1:0]   next_valid,
    input  [3:0]   next_layer,
    input  [69:0]  in_data,
    input  [1:0]   late_hit,
    input  [69:0]  late_data,
    output         out_valid,
    output [47:0]  out_data,
    input          out_pop,
    input          load_next,
    output         clock_enable,
    output         next_enable,
    output         out_next
);

    localparam DEPTH = 10;

    genvar group;

    // road registers
    reg         busy_q;
    reg  [7:0]  tag_q;
    reg  [4:0]  crossing_q;
    reg  [7:0]  x_q;
    reg  [7:0]  start_q;
    reg  [7:0]  end_q;
    reg  [15:0] slope_q;
    reg  [15:0] width16_q;
    reg  [23:0] predicted_q [0:3];
    reg  [23:0] running_q;
    reg  [1:0]  prepare_q;
    reg  [15:0] timer_q;
    reg         timed_out_q;
    reg  [7:0]  limit_q;
    reg         event_q;
    reg  [7:0]  sent_q;
    reg  [3:0]  pending_q;
    reg         allow_q;
    reg  [3:0]  count_q;
    reg         end_stored_q;
    reg  [3:0]  end_slot_q;
    reg  [7:0]  end_tag_q;

    wire [1:0] done;
    wire [1:0] resolved;
    wire [1:0] pass;
    wire [77:0] word;

    wire [7:0] load_x = load_bus[15:8];

    // one end word at a time in the fifo, so that two tags cover its words
    wire        finish   = busy_q & (&done) & (pending_q == 4'd0) & (count_q != DEPTH) & ~end_stored_q;

    // time-out: the window has not closed in time, so the road is read as it stands
    wire [7:0] end_behind  = newest - end_q;
    wire       window_shut = ~end_behind[7] & (end_behind != 8'd0);
    wire       expire      = busy_q & ~timed_out_q & (timer_q == 16'd0) & ~window_shut;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q      <= 1'b0;
            timed_out_q <= 1'b0;
            event_q     <= 1'b0;
            prepare_q   <= 2'd0;
        end else begin
            event_q <= expire;
            if (load) begin
                busy_q      <= 1'b1;
                timed_out_q <= 1'b0;
                prepare_q   <= 2'd1;
            end else begin
                if (finish) begin
                    busy_q <= 1'b0;
                end
                if (expire) begin
                    timed_out_q <= 1'b1;
                end
                if (prepare_q != 2'd0) begin
                    prepare_q <= prepare_q + 2'd1;
                end
            end
        end
    end

    // the timer and the sent count are loaded with the road, so they need no reset
    always @(posedge clk) begin
        if (load) begin
            timer_q <= load_bus[97:82];
            sent_q  <= 8'd0;
        end else begin
            if (busy_q && timer_q != 16'd0) begin
                timer_q <= timer_q - 16'd1;
            end
            sent_q <= sent_q + {7'd0, pass[0]} + {7'd0, pass[1]};
        end
    end

    // predicted position per layer, built one layer a cycle after the load
    wire [23:0] slope_wide = {{8{slope_q[15]}}, slope_q};

    always @(posedge clk) begin
        if (load) begin
            tag_q          <= load_bus[7:0];
            crossing_q     <= load_bus[12:8];
            x_q            <= load_x;
            start_q        <= load_bus[23:16];
            end_q          <= load_bus[31:24];
            slope_q        <= load_bus[69:54];
            width16_q      <= {load_bus[81:70], 4'd0};
            predicted_q[0] <= {2'b00, load_bus[53:32]};
            running_q      <= {2'b00, load_bus[53:32]};
        end else if (prepare_q != 2'd0) begin
            // the last layer's position is kept in running_q, so the adder
            // reads a register and not the array through prepare_q
            predicted_q[prepare_q] <= running_q + slope_wide;
            running_q              <= running_q + slope_wide;
        end
        if (expire) begin
            limit_q <= newest;
        end
    end

    // window walk, one per bank of the station
    generate
        for (group = 0; group < 2; group = group + 1) begin : g_walk
            reg [7:0] cross_q;
            reg [3:0] slot_q;
            reg [3:0] stored_q;
            reg       entered_q;
            reg       back_q;
            reg       done_q;

            wire [4:0] lookup  = fill[(group*32 + cross_q[4:0])*5 +: 5] & {5{opened[cross_q[4:0]]}};
            wire [7:0] behind  = newest - cross_q;
            wire       closed  = ~behind[7] & (behind != 8'd0);
            wire [7:0] over    = cross_q - limit_q;
            wire       beyond  = timed_out_q & ~over[7] & (over != 8'd0);
            wire       ready   = ~beyond & (closed | timed_out_q);
            wire       turn    = back_q & (cross_q == start_q);
            wire       last    = back_q ? (turn & (end_q == x_q)) : (cross_q == end_q);
            wire [7:0] next    = turn ? x_q + 8'd1 : back_q ? cross_q - 8'd1 : cross_q + 8'd1;
            // a full crossing of 16 wraps the slot to 0, which the 4-bit compare catches
            wire       advance = entered_q ? (served[group] & (slot_q + 4'd1 == stored_q[3:0])) :
                                             ((ready & (lookup == 5'd0)) | beyond);

            wire [4:0] first_fill  = load_bus[100 + group*5 +: 5];
            wire       first_valid = load_bus[98 + group];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entered_q <= 1'b0;
                    done_q    <= 1'b1;
                end else if (load) begin
                    entered_q <= first_valid & (first_fill != 5'd0);
                    done_q    <= 1'b0;
                end else if (busy_q && !done_q) begin
                    if (advance) begin
                        entered_q <= 1'b0;
                        done_q    <= last;
                    end else if (!entered_q && ready) begin
                        entered_q <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (load) begin
                    cross_q  <= load_x;
                    back_q   <= 1'b1;
                    slot_q   <= 4'd0;
                    stored_q <= first_fill[3:0];
                end else if (busy_q && !done_q) begin
                    if (advance) begin
                        if (!last) begin
                            cross_q <= next;
                            back_q  <= back_q & ~turn;
                        end
                    end else if (entered_q) begin
                        if (served[group]) begin
                            slot_q <= slot_q + 4'd1;
                        end
                    end else if (ready) begin
                        slot_q   <= 4'd0;
                        stored_q <= lookup[3:0];
                    end
                end
            end

            assign done[group]                = done_q;
            assign req_valid[group]           = entered_q & allow_q & busy_q;
            assign req_addr[group*9 +: 9]     = {cross_q[4:0], slot_q};
            assign need[group*9 +: 9]         = {busy_q & ~done_q, back_q ? start_q : cross_q};

            // predicted position for the hit's layer, picked as the hit enters the crossbar
            reg  [23:0] aim_q;
            reg         odd_layer_q;

            always @(posedge clk) begin
                if (next_valid[group]) begin
                    aim_q       <= predicted_q[next_layer[group*2 +: 2]];
                    odd_layer_q <= next_layer[group*2];
                end
            end

            // residual, first half: distance from the wire, and the window around the radius
            wire [11:0] tube     = in_data[group*35 + 16 +: 12];
            wire [23:0] wire_pos = {2'b00, tube, odd_layer_q, 9'd0};
            wire [23:0] ahead    = aim_q - wire_pos;
            wire [23:0] behind_w = wire_pos - aim_q;
            wire [23:0] distance = ahead[23] ? behind_w : ahead;
            wire [17:0] clipped  = (distance[23:18] != 6'd0) ? 18'h3ffff : distance[17:0];

            wire [15:0] in_radius = in_data[group*35 +: 16];
            wire [16:0] upper     = {1'b0, in_radius} + {1'b0, width16_q};
            wire [17:0] lower     = {2'b00, in_radius} - {2'b00, width16_q};

            reg         c6_valid_q;
            reg  [17:0] c6_distance_q;
            reg  [16:0] c6_upper_q;
            reg  [17:0] c6_lower_q;

            wire        c6_hit  = late_hit[group];
            wire [34:0] c6_data = late_data[group*35 +: 35];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    c6_valid_q <= 1'b0;
                end else begin
                    c6_valid_q <= in_valid[group];
                end
            end

            always @(posedge clk) begin
                if (in_valid[group]) begin
                    c6_distance_q <= clipped;
                    c6_upper_q    <= upper;
                    c6_lower_q    <= lower;
                end
            end

            // residual, second half: difference to the radius, test and class
            wire [15:0] radius   = c6_data[15:0];
            wire [18:0] excess   = {1'b0, c6_distance_q} - {3'd0, radius};
            wire [18:0] shortage = {3'd0, radius} - {1'b0, c6_distance_q};
            wire [17:0] residual = excess[18] ? shortage[17:0] : excess[17:0];
            wire [2:0]  grade    = (residual[17:9] != 9'd0) ? 3'd7 : residual[8:6];

            // the pass decision steers the fifo write, so it is only two compares
            // against the radius window formed in the first half
            wire        inside_upper = {1'b0, c6_distance_q} <= {2'b00, c6_upper_q};
            wire        inside_lower = c6_lower_q[17] | (c6_lower_q <= c6_distance_q);

            assign resolved[group] = c6_valid_q;
            assign pass[group]     = c6_valid_q & c6_hit & inside_upper & inside_lower;
            assign word[group*39 +: 39] = {c6_data[34:30], group[0], c6_data[29:16], radius, grade};
        end
    endgenerate

    // credits: words in flight and in the fifo never exceed its depth
    wire [3:0] pending_next = pending_q + {3'd0, served[0]} + {3'd0, served[1]}
                                        - {3'd0, resolved[0]} - {3'd0, resolved[1]};
    wire [4:0] committed    = {1'b0, count_q} + {1'b0, pending_q} + {4'd0, req_valid[0]} + {4'd0, req_valid[1]} + 5'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 4'd0;
            allow_q   <= 1'b0;
        end else begin
            pending_q <= pending_next;
            allow_q   <= committed <= DEPTH;
        end
    end

    // output fifo, in two banks by slot parity so that each bank takes one word a cycle
    // the tag and end flag are not stored: words ahead of a stored end word carry its tag
    reg  [38:0] even_q [0:4];
    reg  [38:0] odd_q [0:4];
    reg  [3:0]  wr_ptr_q;
    reg  [3:0]  rd_ptr_q;

    // a road reads at most 7 crossings of 16 slots in each bank, so the count fits 8 bits
    wire [38:0] end_fields = {crossing_q, 15'd0, 8'd0, sent_q, 2'b00, timed_out_q};
    wire [38:0] first      = pass[0] ? word[38:0] : pass[1] ? word[77:39] : end_fields;
    wire [1:0]  pushes     = {1'b0, pass[0]} + {1'b0, pass[1]} + {1'b0, finish};
    wire [3:0]  wr_next    = (wr_ptr_q == DEPTH - 1) ? 4'd0 : wr_ptr_q + 4'd1;
    wire [4:0]  wr_sum     = {1'b0, wr_ptr_q} + {3'd0, pushes};
    wire [3:0]  wr_advance = (wr_sum >= DEPTH) ? wr_sum[3:0] - DEPTH : wr_sum[3:0];
    wire [3:0]  rd_next    = (rd_ptr_q == DEPTH - 1) ? 4'd0 : rd_ptr_q + 4'd1;

    wire        even_write = wr_ptr_q[0] ? (pushes == 2'd2) : (pushes != 2'd0);
    wire        odd_write  = wr_ptr_q[0] ? (pushes != 2'd0) : (pushes == 2'd2);
    wire [2:0]  even_slot  = wr_ptr_q[0] ? wr_next[3:1] : wr_ptr_q[3:1];
    wire [38:0] even_data  = wr_ptr_q[0] ? word[77:39] : first;
    wire [38:0] odd_data   = wr_ptr_q[0] ? first : word[77:39];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr_q     <= 4'd0;
            rd_ptr_q     <= 4'd0;
            count_q      <= 4'd0;
            end_stored_q <= 1'b0;
        end else begin
            wr_ptr_q <= wr_advance;
            if (out_pop) begin
                rd_ptr_q <= rd_next;
            end
            count_q <= count_q + {2'd0, pushes} - {3'd0, out_pop};
            if (finish) begin
                end_stored_q <= 1'b1;
            end else if (out_pop && (rd_ptr_q == end_slot_q)) begin
                end_stored_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (even_write) begin
            even_q[even_slot] <= even_data;
        end
        if (odd_write) begin
            odd_q[wr_ptr_q[3:1]] <= odd_data;
        end
        if (finish) begin
            end_slot_q <= wr_ptr_q;
            end_tag_q  <= tag_q;
        end
    end

    wire        head_end    = end_stored_q & (rd_ptr_q == end_slot_q);
    wire [38:0] head_fields = rd_ptr_q[0] ? odd_q[rd_ptr_q[3:1]] : even_q[rd_ptr_q[3:1]];

    assign busy          = busy_q;
    assign timeout_event = event_q;
    assign window_end    = end_q;
    assign out_valid     = count_q != 4'd0;
    assign out_data      = {head_end, end_stored_q ? end_tag_q : tag_q, head_fields};
    assign clock_enable  = busy_q | load | (|in_valid) | (|resolved) | (count_q != 4'd0) | event_q;

    // The gate's enable a cycle ahead. load_next covers the load of this
    // cycle and of the next, and every word in flight to the lane keeps it
    // busy, because a road only finishes with none left.
    assign next_enable   = busy_q | load_next | (|in_valid) | (|resolved) | (count_q != 4'd0) | event_q;

    // a test result or the end word can reach the fifo next cycle
    assign out_next      = (|resolved) | (busy_q & (&done));

endmodule
