module link_writer (
    input          clk,
    input          port_clk,
    input          free_clk,
    input          rst_n,
    input          cfg_valid,
    input          bist_hold,
    input          link_valid,
    input  [31:0]  link_data,
    output         link_ready,
    input          hold_now,
    input          hold_next,
    input          cutoff_event,
    input  [7:0]   cutoff_end,
    input          timeout_clear,
    output [7:0]   newest,
    output [319:0] fill,
    output [31:0]  opened,
    output         a0_men,
    output         a1_men,
    output [8:0]   a_addr,
    output [31:0]  a_din,
    output         timeout_flag,
    output [15:0]  overflow_count,
    output [15:0]  late_count,
    output [15:0]  linkerr_count,
    output         clock_enable,
    output         port_enable,
    output         next_enable,
    input          test_enable,
    input          root_clk
);

    reg         ready_q;
    reg  [31:0] word_q;
    reg         word_valid_q;
    reg         word_started_q;
    reg  [7:0]  newest_q;
    reg  [63:0] row_hot_q;
    reg         started_q;
    reg  [319:0] fill_q;
    reg  [4:0]  current_q [0:1];
    reg  [31:0] opened_q;
    reg         cutoff_valid_q;
    reg  [7:0]  cutoff_q;
    reg         late_held_q;
    reg         timeout_flag_q;
    reg  [15:0] overflow_q;
    reg  [15:0] late_q;
    reg  [15:0] linkerr_q;
    reg         full_event_q;
    reg         late_event_q;
    reg         error_event_q;

    // port side
    wire take        = link_valid & ready_q;
    wire take_marker = take & link_data[31];
    wire hold        = take_marker ? hold_next : hold_now;
    wire ready_d     = cfg_valid & ~bist_hold & ~hold;

    // the ready follows the scheduler's holds while the link is idle, and
    // those arrive late from across the die, so it runs on the free clock and
    // the gate's enable leaves the hold out
    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_d;
        end
    end

    // The registers that take the port in the cycle of a take run on
    // port_clk, a gate whose enable has link_valid, and word_valid_q on the
    // free clock. The rest runs on clk from the cycle after, so that the gate
    // above it can be told a cycle ahead.

    // the crossing count moves on when the marker is taken, so that closure,
    // extension and the hold all see the port order
    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_q  <= 8'd0;
            started_q <= 1'b0;
        end else if (take_marker) begin
            started_q <= 1'b1;
            if (started_q) begin
                newest_q <= newest_q + 8'd1;
            end else begin
                newest_q <= {3'd0, link_data[4:0]};
            end
        end
    end

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
        end else begin
            word_valid_q <= take;
        end
    end

    always @(posedge port_clk) begin
        if (take) begin
            word_q         <= link_data;
            word_started_q <= started_q;
        end
    end

    // processing of the registered word
    wire       is_marker  = word_q[31];
    wire       group      = word_q[30];
    wire [4:0] row        = newest_q[4:0];
    wire [4:0] slot_count = current_q[group];

    // a time-out in this cycle drops the hit at once. The timed-out lane's window
    // covered the open crossing a cycle ago, and a hit word means no marker
    // moved the count since, so the event alone stands for the cover test.
    wire       late_new  = cutoff_event;

    wire hit      = word_valid_q & ~is_marker;
    wire marker   = word_valid_q & is_marker;
    wire early    = hit & ~word_started_q;
    wire late     = hit & word_started_q & (late_held_q | late_new);
    wire full     = hit & word_started_q & ~late_held_q & ~late_new & slot_count[4];
    wire write    = hit & word_started_q & ~late_held_q & ~late_new & ~slot_count[4];
    wire misorder = marker & word_started_q & (word_q[4:0] != row);

    assign a0_men = write & ~group;
    assign a1_men = write & group;
    assign a_addr = {row, slot_count[3:0]};
    assign a_din  = word_q;

    // The gate enables leave out the lanes' time-out, which arrives late from
    // across the die. A hit dropped by a time-out in its own cycle still
    // clocks its registers, and their data enables hold them.
    wire may_write = hit & word_started_q & ~late_held_q & ~slot_count[4];

    // the open row as a one-hot, one copy per bank, for the fill-table enables.
    // It moves on as the marker is processed, away from the port, so the
    // marker itself uses the row it opens.
    wire [63:0] open_hot;

    assign open_hot[31:0]  = word_started_q ? {row_hot_q[30:0], row_hot_q[31]} : 32'd1 << word_q[4:0];
    assign open_hot[63:32] = word_started_q ? {row_hot_q[62:32], row_hot_q[63]} : 32'd1 << word_q[4:0];

    // the open crossing's counts are kept apart from the table, which is spread
    // out towards its readers, so that the write decision does not read the table
    wire current_busy   = (current_q[0] != 5'd0) | (current_q[1] != 5'd0);
    wire current_enable = may_write | (marker & current_busy);
    wire current_clk;

    clock_gate u_current_clock_gate (
        .clk         (root_clk),
        .enable      (current_enable),
        .test_enable (test_enable),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_q[0] <= 5'd0;
            current_q[1] <= 5'd0;
        end else if (marker) begin
            current_q[0] <= 5'd0;
            current_q[1] <= 5'd0;
        end else if (write) begin
            current_q[group] <= slot_count + 5'd1;
        end
    end

    // no load while the gate is closed
    always @(posedge free_clk) begin
        if (rst_n) begin
            assert (current_enable || !(write || (marker && current_busy)));
        end
    end

    // fill table by row
    // One gate clocks a row's entries in both banks with its open-row and
    // opened bits. A marker clocks the row it clears and the row it leaves, a
    // hit only the open row. A row is read only once a marker has opened it
    // since reset, so the counts themselves need no reset.
    genvar index;
    genvar bank;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_row
            wire row_enable = (marker & open_hot[index]) | (row_hot_q[index] & (marker | may_write));
            wire row_clk;

            clock_gate u_clock_gate (
                .clk         (root_clk),
                .enable      (row_enable),
                .test_enable (test_enable),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    row_hot_q[index]      <= (index == 0);
                    row_hot_q[32 + index] <= (index == 0);
                    opened_q[index]       <= 1'b0;
                end else if (marker) begin
                    row_hot_q[index]      <= open_hot[index];
                    row_hot_q[32 + index] <= open_hot[32 + index];
                    opened_q[index]       <= opened_q[index] | open_hot[index];
                end
            end

            for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
                localparam ENTRY = 32 * bank + index;

                always @(posedge row_clk) begin
                    if (marker && open_hot[ENTRY]) begin
                        fill_q[ENTRY*5 +: 5] <= 5'd0;
                    end else if (write && (group == bank) && row_hot_q[ENTRY]) begin
                        fill_q[ENTRY*5 +: 5] <= slot_count + 5'd1;
                    end
                end
            end

            // every load of the row, in either bank, finds its gate open
            always @(posedge free_clk) begin
                if (rst_n) begin
                    assert (row_enable || !(marker && (open_hot[index] || open_hot[32 + index] || row_hot_q[index] || row_hot_q[32 + index])));
                    assert (row_enable || !(write && row_hot_q[32 * group + index]));
                end
            end
        end
    endgenerate

    assign fill = fill_q;

    // late-hit cutoff after a road time-out. These registers take the lanes'
    // time-out in the cycle it happens, which arrives late from lanes across
    // the die, so they run on the free clock and the gate's enable leaves the
    // time-out out.
    wire [7:0] to_cutoff  = newest_q - cutoff_q;
    wire [7:0] to_end     = newest_q - cutoff_end;
    wire [7:0] event_over = cutoff_end - cutoff_q;
    wire       raise      = ~cutoff_valid_q | (~event_over[7] & (event_over != 8'd0));
    wire       passed     = ~to_cutoff[7] & (to_cutoff != 8'd0);
    wire       within_end = to_end[7] | (to_end == 8'd0);

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            cutoff_valid_q <= 1'b0;
        end else if (cutoff_event) begin
            cutoff_valid_q <= 1'b1;
        end else if (cutoff_valid_q && passed) begin
            cutoff_valid_q <= 1'b0;
        end
    end

    always @(posedge free_clk) begin
        if (cutoff_event && raise) begin
            cutoff_q <= cutoff_end;
        end
    end

    // the late test for the next cycle, from the cutoff as it will be. A hit
    // word follows no marker, so the count it is tested against is today's.
    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_held_q <= 1'b0;
        end else if (cutoff_event) begin
            late_held_q <= raise ? within_end : ~passed;
        end else begin
            late_held_q <= cutoff_valid_q & ~passed;
        end
    end

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_flag_q <= 1'b0;
        end else if (cutoff_event) begin
            timeout_flag_q <= 1'b1;
        end else if (timeout_clear) begin
            timeout_flag_q <= 1'b0;
        end
    end

    // error counters, a cycle behind their events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_event_q  <= 1'b0;
            late_event_q  <= 1'b0;
            error_event_q <= 1'b0;
        end else begin
            full_event_q  <= full;
            late_event_q  <= late;
            error_event_q <= early | misorder;
        end
    end

    // one gate for the three counters, opened by any of their events, so that
    // they add one sink to the clock tree and not three
    wire counter_enable = full_event_q | late_event_q | error_event_q;
    wire counter_clk;

    clock_gate u_counter_clock_gate (
        .clk         (root_clk),
        .enable      (counter_enable),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
    );

    always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_q <= 16'd0;
            late_q     <= 16'd0;
            linkerr_q  <= 16'd0;
        end else begin
            if (full_event_q) begin
                overflow_q <= overflow_q + 16'd1;
            end
            if (late_event_q) begin
                late_q <= late_q + 16'd1;
            end
            if (error_event_q) begin
                linkerr_q <= linkerr_q + 16'd1;
            end
        end
    end

    assign link_ready     = ready_q;
    assign newest         = newest_q;
    assign opened         = opened_q;
    assign timeout_flag   = timeout_flag_q;
    assign overflow_count = overflow_q;
    assign late_count     = late_q;
    assign linkerr_count  = linkerr_q;
    assign clock_enable   = word_valid_q | full_event_q | late_event_q | error_event_q;
    assign port_enable    = link_valid;

    // the words that set the events next cycle: a take, a hit, a marker out of order
    assign next_enable    = take | hit | misorder;

endmodule
