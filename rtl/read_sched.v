module read_sched #(
    parameter LANES_PER_STATION = 3
) (
    input                              clk,
    input  [7:0]                       bank_clk,
    input                              rst_n,
    input                              cfg_dup_enable,
    input  [15:0]                      cfg_timeout,
    input                              road_valid,
    output                             road_take,
    input  [7:0]                       road_tag,
    input  [31:0]                      road_x,
    input  [31:0]                      road_start,
    input  [31:0]                      road_end,
    input  [87:0]                      road_centre,
    input  [63:0]                      road_slope,
    input  [47:0]                      road_width,
    input  [47:0]                      road_lo,
    input  [47:0]                      road_hi,
    input  [31:0]                      newest,
    input  [1279:0]                    fill,
    input  [127:0]                     opened,
    output [3:0]                       hold_now,
    output [3:0]                       hold_next,
    output [3:0]                       cutoff_event,
    output [31:0]                      cutoff_end,
    output [4*LANES_PER_STATION-1:0]   lane_load,
    output [4*110-1:0]                 load_bus,
    input  [4*LANES_PER_STATION-1:0]   lane_busy,
    input  [8*LANES_PER_STATION-1:0]   req_valid,
    input  [72*LANES_PER_STATION-1:0]  req_addr,
    output [8*LANES_PER_STATION-1:0]   served,
    input  [72*LANES_PER_STATION-1:0]  lane_need,
    input  [4*LANES_PER_STATION-1:0]   lane_timeout,
    input  [32*LANES_PER_STATION-1:0]  lane_window_end,
    output [7:0]                       b_men,
    output [71:0]                      b_addr,
    output [7:0]                       rd_valid,
    output [8*LANES_PER_STATION-1:0]   rd_mask,
    output [7:0]                       rd_bubble,
    input                              cal_wr_valid,
    input  [2:0]                       cal_wr_ram,
    output [15:0]                      dup_count,
    output [15:0]                      stale_count,
    output                             clock_enable,
    output [7:0]                       bank_enable,
    output [3:0]                       load_next
);

    localparam LPS    = LANES_PER_STATION;
    localparam ROAD_W = 98;
    localparam LOAD_W = 110;
    localparam QDEPTH = 2;

    genvar station;
    genvar bank;
    genvar index;

    // ------------------------------------------------------------------
    // bank arbiters

    reg [7:0] cal_issued_q;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_arbiter
            wire [LPS-1:0]   request;
            wire [9*LPS-1:0] address;

            for (index = 0; index < LPS; index = index + 1) begin : g_request
                assign request[index]           = req_valid[((bank/2)*LPS+index)*2 + bank%2];
                assign address[index*9 +: 9]    = req_addr[(((bank/2)*LPS+index)*2 + bank%2)*9 +: 9];
            end

            reg  [1:0]     pointer_q;
            wire           bubble = cal_wr_valid & (cal_wr_ram == bank) & ~cal_issued_q[bank];

            reg  [1:0]     winner;
            reg            found;
            integer        turn;
            integer        candidate;

            // round robin, starting at the lane after the last one granted
            always @(*) begin
                winner = 2'd0;
                found  = 1'b0;
                for (turn = 0; turn < LPS; turn = turn + 1) begin
                    candidate = {30'd0, pointer_q} + turn;
                    if (candidate >= LPS) begin
                        candidate = candidate - LPS;
                    end
                    if (!found && request[candidate]) begin
                        winner = candidate[1:0];
                        found  = 1'b1;
                    end
                end
            end

            wire       grant   = found & ~bubble;
            wire [8:0] granted = address[winner*9 +: 9];

            for (index = 0; index < LPS; index = index + 1) begin : g_served
                wire match = grant & request[index] & (address[index*9 +: 9] == granted);

                assign served[((bank/2)*LPS+index)*2 + bank%2] = match;
                assign rd_mask[bank*LPS + index]               = match;
            end

            always @(posedge bank_clk[bank] or negedge rst_n) begin
                if (!rst_n) begin
                    pointer_q           <= 2'd0;
                    cal_issued_q[bank]  <= 1'b0;
                end else begin
                    if (grant) begin
                        pointer_q <= (winner == LPS - 1) ? 2'd0 : winner + 2'd1;
                    end
                    if (bubble) begin
                        cal_issued_q[bank] <= 1'b1;
                    end else if (!cal_wr_valid) begin
                        cal_issued_q[bank] <= 1'b0;
                    end
                end
            end

            assign b_men[bank]         = grant;
            assign b_addr[bank*9 +: 9] = granted;
            assign rd_valid[bank]      = grant;
            assign rd_bubble[bank]     = bubble;
            assign bank_enable[bank]   = (|request) | (cal_wr_valid & (cal_wr_ram == bank)) | cal_issued_q[bank];
        end
    endgenerate

    // ------------------------------------------------------------------
    // new road, per station

    wire [63:0] road_size;
    wire [3:0]  road_stale;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_new
            wire [7:0]  start = road_start[station*8 +: 8];
            wire [7:0]  span  = road_end[station*8 +: 8] - start;
            wire [11:0] lo    = road_lo[station*12 +: 12];
            wire [11:0] hi    = road_hi[station*12 +: 12];
            wire [12:0] tubes = {1'b0, hi} - {1'b0, lo} + 13'd1;
            wire [2:0]  crossings = span[2:0] + 3'd1;
            wire [7:0]  age   = newest[station*8 +: 8] - start;

            assign road_size[station*16 +: 16] = tubes * crossings;
            assign road_stale[station]         = ~age[7] & (age[6:5] != 2'b00);
        end
    endgenerate

    // ------------------------------------------------------------------
    // duplicate test against the whole history in one pass. The tubes and
    // crossings that the new road shares with each entry and the new road's
    // size are registered, each entry's verdict is registered in the next
    // cycle, and the decision ORs the verdicts.

    reg          tested_q;
    reg          compare_q;
    reg  [7:0]   compare_valid_q;
    reg  [511:0] shared_q;
    reg  [63:0]  size_q;
    reg  [7:0]   dup_found_q;
    reg          act_q;
    reg          in_force_q;
    reg          same_q;
    reg          unsafe_q;
    reg          act_dispatch_q;
    reg          act_stale_q;
    reg          act_dup_q;
    reg  [7:0]   history_valid_q;
    reg  [159:0] history_q [0:7];
    reg  [15:0]  dup_q;
    reg  [15:0]  stale_q;

    wire [3:0] can_accept;
    wire [3:0] unsafe;
    wire       stale   = |road_stale;
    wire       waiting = road_valid & ~act_q;
    wire       issue   = waiting & cfg_dup_enable & ~tested_q & (|history_valid_q);

    // A waiting road that would never get a lane under its own hold takes its
    // need entry out of the holds, so that its links move on and it goes
    // stale. Nothing joins the entries ahead of a waiting road, so its unsafe
    // flag only falls and the registered copy may be used.
    wire       mask    = same_q & unsafe_q;

    // The road's hold acts on the links a cycle after its need entry, so a
    // road is dispatched only once its hold was in force in the previous
    // cycle, and the stale test then counts every marker that got past it.
    // A stale road is dropped at once.
    wire       send    = (&can_accept) & in_force_q & ~unsafe_q;
    wire       decide  = waiting & ~issue & ~compare_q & (stale | send);

    wire [511:0] shared;
    wire [7:0]   entry_dup;
    wire [159:0] new_entry;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_unit
            wire [159:0] entry = history_q[index];
            wire [3:0]   covered;

            for (station = 0; station < 4; station = station + 1) begin : g_pair
                wire [11:0] old_lo    = entry[station*40 +: 12];
                wire [11:0] old_hi    = entry[station*40 + 12 +: 12];
                wire [7:0]  old_start = entry[station*40 + 24 +: 8];
                wire [7:0]  old_end   = entry[station*40 + 32 +: 8];
                wire [11:0] new_lo    = road_lo[station*12 +: 12];
                wire [11:0] new_hi    = road_hi[station*12 +: 12];
                wire [7:0]  new_start = road_start[station*8 +: 8];
                wire [7:0]  new_end   = road_end[station*8 +: 8];

                wire [11:0] shared_lo  = (new_lo > old_lo) ? new_lo : old_lo;
                wire [11:0] shared_hi  = (new_hi < old_hi) ? new_hi : old_hi;
                wire [12:0] tubes      = (shared_hi >= shared_lo) ? ({1'b0, shared_hi} - {1'b0, shared_lo} + 13'd1) : 13'd0;

                wire [7:0]  start_gap    = old_start - new_start;
                wire [7:0]  end_gap      = old_end - new_end;
                wire [7:0]  shared_start = start_gap[7] ? new_start : old_start;
                wire [7:0]  shared_end   = end_gap[7] ? old_end : new_end;
                wire [7:0]  spread       = shared_end - shared_start;
                wire [2:0]  crossings    = spread[7] ? 3'd0 : spread[2:0] + 3'd1;

                assign shared[(index*4 + station)*16 +: 16] = {crossings, tubes};

                // second stage
                wire [12:0] tubes_q     = shared_q[(index*4 + station)*16 +: 13];
                wire [2:0]  crossings_q = shared_q[(index*4 + station)*16 + 13 +: 3];

                // bit 17 of 2 x overlap + 2^17 - 1 - size is set exactly when
                // 2 x overlap > size. The partial products and the size share
                // one adder, so no comparator follows the product.
                wire [17:0] excess = ({4'd0, tubes_q, 1'b0} & {18{crossings_q[0]}}) +
                                     ({3'd0, tubes_q, 2'b00} & {18{crossings_q[1]}}) +
                                     ({2'd0, tubes_q, 3'b000} & {18{crossings_q[2]}}) +
                                     {2'b01, ~size_q[station*16 +: 16]};

                assign covered[station] = excess[17];
            end

            wire three_of_four = (covered[0] & covered[1] & covered[2]) |
                                 (covered[0] & covered[1] & covered[3]) |
                                 (covered[0] & covered[2] & covered[3]) |
                                 (covered[1] & covered[2] & covered[3]);

            assign entry_dup[index] = compare_valid_q[index] & three_of_four;
        end
    endgenerate

    wire dup      = cfg_dup_enable & (|dup_found_q);
    wire dispatch = act_dispatch_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tested_q        <= 1'b0;
            compare_q       <= 1'b0;
            compare_valid_q <= 8'd0;
            dup_found_q     <= 8'd0;
            act_q           <= 1'b0;
            in_force_q      <= 1'b0;
            same_q          <= 1'b0;
            unsafe_q        <= 1'b0;
            act_dispatch_q  <= 1'b0;
            act_stale_q     <= 1'b0;
            act_dup_q       <= 1'b0;
            dup_q           <= 16'd0;
            stale_q         <= 16'd0;
        end else begin
            compare_q       <= issue;
            compare_valid_q <= history_valid_q & {8{issue}};
            act_q           <= decide;
            in_force_q      <= waiting & ~mask;
            same_q          <= waiting;
            unsafe_q        <= |unsafe;
            act_dispatch_q  <= decide & ~stale & ~dup;
            act_stale_q     <= decide & stale;
            act_dup_q       <= decide & ~stale & dup;
            if (act_q) begin
                tested_q <= 1'b0;
            end else if (issue) begin
                tested_q <= 1'b1;
            end
            // a verdict is set only in the cycle after an issue, which never meets act_q
            dup_found_q <= entry_dup | (dup_found_q & {8{~act_q}});
            if (act_stale_q) begin
                stale_q <= stale_q + 16'd1;
            end
            if (act_dup_q) begin
                dup_q <= dup_q + 16'd1;
            end
        end
    end

    // loaded every cycle and used only after an issue, to keep the issue test off their enables
    always @(posedge clk) begin
        shared_q <= shared;
        size_q   <= road_size;
    end

    assign road_take = act_q;

    // history, newest first; an entry leaves 64 crossings after its station-0 window start
    wire [7:0]   history_expired;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_entry
            assign new_entry[station*40 +: 40] = {road_end[station*8 +: 8], road_start[station*8 +: 8],
                                                  road_hi[station*12 +: 12], road_lo[station*12 +: 12]};
        end

        for (index = 0; index < 8; index = index + 1) begin : g_history
            wire [7:0] age     = newest[7:0] - history_q[index][31:24];
            wire       expired = ~age[7] & age[6];

            assign history_expired[index] = expired;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    history_valid_q[index] <= 1'b0;
                end else if (dispatch) begin
                    if (index == 0) begin
                        history_valid_q[index] <= 1'b1;
                    end else begin
                        history_valid_q[index] <= history_valid_q[index-1] & ~history_expired[index-1];
                    end
                end else if (expired) begin
                    history_valid_q[index] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (dispatch) begin
                    if (index == 0) begin
                        history_q[index] <= new_entry;
                    end else begin
                        history_q[index] <= history_q[index-1];
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // road queues and lane loading, per station

    wire [4*16-1:0] queue_start;
    wire [4*16-1:0] queue_end;
    wire [3:0]      queue_valid_0;
    wire [3:0]      queue_valid_1;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_queue
            reg  [ROAD_W-1:0] entry_q [0:QDEPTH-1];
            reg  [1:0]        count_q;

            wire [ROAD_W-1:0] road = {cfg_timeout,
                                      road_width[station*12 +: 12],
                                      road_slope[station*16 +: 16],
                                      road_centre[station*22 +: 22],
                                      road_end[station*8 +: 8],
                                      road_start[station*8 +: 8],
                                      road_x[station*8 +: 8],
                                      road_tag};

            // first fill counts looked up here, so that a lane loaded straight from
            // dispatch can request in its first cycle
            wire [7:0]   x         = road_x[station*8 +: 8];
            wire [7:0]   behind    = newest[station*8 +: 8] - x;
            wire         closed    = ~behind[7] & (behind != 8'd0);
            wire         written   = opened[station*32 + x[4:0]];
            wire [4:0]   fill_0    = fill[station*320 + {1'b0, x[4:0]}*5 +: 5] & {5{written}};
            wire [4:0]   fill_1    = fill[station*320 + {1'b1, x[4:0]}*5 +: 5] & {5{written}};

            wire [LPS-1:0] free = ~lane_busy[station*LPS +: LPS];
            reg  [1:0]     first_free;
            integer        lane;

            always @(*) begin
                first_free = 2'd0;
                for (lane = LPS - 1; lane >= 0; lane = lane - 1) begin
                    if (free[lane]) begin
                        first_free = lane[1:0];
                    end
                end
            end

            wire any_free = |free;
            wire pop      = (count_q != 2'd0) & any_free;
            wire direct   = dispatch & (count_q == 2'd0) & any_free;
            wire push     = dispatch & ~direct;

            assign can_accept[station] = count_q < QDEPTH;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_q <= 2'd0;
                end else begin
                    count_q <= count_q + {1'b0, push} - {1'b0, pop};
                end
            end

            always @(posedge clk) begin
                if (pop) begin
                    entry_q[0] <= entry_q[1];
                end
                if (push) begin
                    entry_q[count_q[0] & ~pop] <= road;
                end
            end

            assign load_bus[station*LOAD_W +: LOAD_W] = pop ? {10'd0, 2'b00, entry_q[0]} :
                                                              {fill_1, fill_0, closed, closed, road};

            for (index = 0; index < LPS; index = index + 1) begin : g_load
                assign lane_load[station*LPS + index] = (pop | direct) & (first_free == index);
            end

            assign queue_start[station*16 +: 8]   = entry_q[0][23:16];
            assign queue_start[station*16+8 +: 8] = entry_q[1][23:16];
            assign queue_end[station*16 +: 8]     = entry_q[0][31:24];
            assign queue_end[station*16+8 +: 8]   = entry_q[1][31:24];
            assign queue_valid_0[station] = count_q != 2'd0;
            assign queue_valid_1[station] = count_q == 2'd2;
        end
    endgenerate

    // ------------------------------------------------------------------
    // link hold: opening the next crossing must not discard one still needed

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_hold
            wire [7:0] discard_now  = newest[station*8 +: 8] - 8'd31;
            wire [7:0] discard_next = newest[station*8 +: 8] - 8'd30;

            wire [2*LPS+2:0] need_valid;
            wire [8*(2*LPS+3)-1:0] need_crossing;

            for (index = 0; index < 2 * LPS; index = index + 1) begin : g_lane_need
                assign need_valid[index]             = lane_need[(station*LPS*2 + index)*9 + 8];
                assign need_crossing[index*8 +: 8]   = lane_need[(station*LPS*2 + index)*9 +: 8];
            end

            assign need_valid[2*LPS]              = queue_valid_0[station];
            assign need_crossing[2*LPS*8 +: 8]    = queue_start[station*16 +: 8];
            assign need_valid[2*LPS+1]            = queue_valid_1[station];
            assign need_crossing[(2*LPS+1)*8 +: 8] = queue_start[station*16+8 +: 8];
            assign need_valid[2*LPS+2]            = road_valid & ~mask;
            assign need_crossing[(2*LPS+2)*8 +: 8] = road_start[station*8 +: 8];

            wire [2*LPS+2:0] at_now;
            wire [2*LPS+2:0] at_next;

            for (index = 0; index < 2 * LPS + 3; index = index + 1) begin : g_compare
                assign at_now[index]  = need_valid[index] & (need_crossing[index*8 +: 8] == discard_now);
                assign at_next[index] = need_valid[index] & (need_crossing[index*8 +: 8] == discard_next);
            end

            assign hold_now[station]  = |at_now;
            assign hold_next[station] = |at_next;

            // The road at the dispatch holds the link at its window start + 31,
            // and an entry ahead ends only once the link is past its window end.
            // An entry that ends at the start + 31 or later therefore keeps its
            // lane under that hold, and with as many such entries as lanes the
            // road never gets one.
            wire [LPS+1:0]     ahead_valid;
            wire [8*LPS+15:0]  ahead_end;
            wire [LPS+1:0]     ahead_late;
            reg  [2:0]         late_count;
            integer            entry;

            for (index = 0; index < LPS; index = index + 1) begin : g_lane_ahead
                assign ahead_valid[index]        = lane_busy[station*LPS + index];
                assign ahead_end[index*8 +: 8]   = lane_window_end[(station*LPS + index)*8 +: 8];
            end

            assign ahead_valid[LPS]              = queue_valid_0[station];
            assign ahead_end[LPS*8 +: 8]         = queue_end[station*16 +: 8];
            assign ahead_valid[LPS+1]            = queue_valid_1[station];
            assign ahead_end[(LPS+1)*8 +: 8]     = queue_end[station*16+8 +: 8];

            for (index = 0; index < LPS + 2; index = index + 1) begin : g_ahead
                wire [7:0] gap = ahead_end[index*8 +: 8] - road_start[station*8 +: 8];

                assign ahead_late[index] = ahead_valid[index] & ~gap[7] & (gap[6:0] >= 7'd31);
            end

            always @(*) begin
                late_count = 3'd0;
                for (entry = 0; entry < LPS + 2; entry = entry + 1) begin
                    late_count = late_count + {2'd0, ahead_late[entry]};
                end
            end

            assign unsafe[station] = late_count >= LPS;
        end
    endgenerate

    // no entry joins those ahead of a waiting road, and no marker gets past
    // the hold of a road that is being dispatched
    always @(posedge clk) begin
        if (rst_n && same_q && waiting) begin
            assert (unsafe_q || !(|unsafe));
        end
        if (rst_n && act_dispatch_q) begin
            assert (!stale);
        end
    end

    // ------------------------------------------------------------------
    // time-outs: the latest window end of the lanes timing out this cycle

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_timeout
            reg     [7:0] latest;
            reg           any;
            reg     [7:0] gap;
            integer       lane;

            always @(*) begin
                latest = 8'd0;
                any    = 1'b0;
                for (lane = 0; lane < LPS; lane = lane + 1) begin
                    gap = lane_window_end[(station*LPS + lane)*8 +: 8] - latest;
                    if (lane_timeout[station*LPS + lane] && (!any || !gap[7])) begin
                        latest = lane_window_end[(station*LPS + lane)*8 +: 8];
                        any    = 1'b1;
                    end
                end
            end

            assign cutoff_event[station]      = any;
            assign cutoff_end[station*8 +: 8] = latest;
        end
    endgenerate

    assign dup_count    = dup_q;
    assign stale_count  = stale_q;
    assign clock_enable = road_valid | (|queue_valid_0) | (|history_valid_q);

    // a station's lanes can be loaded next cycle only from a road waiting for
    // its decision, a dispatch or a queued road
    assign load_next    = {4{waiting | act_dispatch_q}} | queue_valid_0;

endmodule
