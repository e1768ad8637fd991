module mbist_ctrl (
    input         clk,
    input         free_clk,
    input         rst_n,
    input         bist_mode,
    input         bist_start,
    output        bist_active,
    output        bist_clear,
    output        bist_en_a,
    output        bist_en_b,
    output        bist_men,
    output        bist_wen,
    output        bist_ren,
    output [8:0]  bist_addr,
    output        bist_wdata,
    output        bist_cmp,
    output        bist_exp,
    input  [15:0] ram_fail,
    output        bist_done,
    output        bist_fail,
    output        bist_hold,
    output        clock_enable,
    output        next_enable,
    output        collar_next_enable
);

    localparam IDLE  = 3'd0;
    localparam SETUP = 3'd1;
    localparam ENTER = 3'd2;
    localparam MARCH = 3'd3;
    localparam DRAIN = 3'd4;
    localparam LEAVE = 3'd5;
    localparam FLUSH = 3'd6;

    localparam LAST_ELEMENT = 3'd5;

    wire [1:0] pins_sync;
    reg  [1:0] pins_q;
    wire       mode;
    wire       start_level;
    reg        start_level_q;
    wire       start;

    reg  [2:0] state;
    reg        phase_b;
    reg        abort;

    reg  [2:0] element;
    reg  [8:0] address;
    reg        second_op;
    reg        march_end;

    reg        active_q;
    reg        clear_q;
    reg        en_a_q;
    reg        en_b_q;
    reg        men_q;
    reg        wen_q;
    reg        ren_q;
    reg  [8:0] addr_q;
    reg        wdata_q;
    reg        read_value_q;
    reg        cmp_q;
    reg        exp_q;
    reg        done_q;
    reg        fail_q;

    wire       is_write;
    wire       write_value;
    wire       read_value;
    wire       counting_down;
    wire       pair_element;
    wire       element_end;
    wire [2:0] next_element;

    // start edge. The pins are taken on the free clock and go through one
    // more register after the synchronizer, so that the gate above the
    // sequencer sees bist_mode a cycle before the sequencer does.
    sync_2ff #(
        .WIDTH (2)
    ) u_sync_pins (
        .clk   (free_clk),
        .rst_n (rst_n),
        .d     ({bist_mode, bist_start}),
        .q     (pins_sync)
    );

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            pins_q        <= 2'd0;
            start_level_q <= 1'b0;
        end else begin
            pins_q        <= pins_sync;
            start_level_q <= start_level;
        end
    end

    assign mode        = pins_q[1];
    assign start_level = pins_q[0];

    assign start = mode & start_level & ~start_level_q;

    // march c- element decode
    assign pair_element  = (element != 3'd0) && (element != LAST_ELEMENT);
    assign is_write      = (element == 3'd0) || second_op;
    assign write_value   = (element == 3'd1) || (element == 3'd3);
    assign read_value    = (element == 3'd2) || (element == 3'd4);
    assign counting_down = (element == 3'd3) || (element == 3'd4);
    assign element_end   = counting_down ? (address == 9'd0) : (address == 9'd511);
    assign next_element  = element + 3'd1;

    // sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            phase_b      <= 1'b0;
            abort        <= 1'b0;
            element      <= 3'd0;
            address      <= 9'd0;
            second_op    <= 1'b0;
            march_end    <= 1'b0;
            active_q     <= 1'b0;
            clear_q      <= 1'b0;
            en_a_q       <= 1'b0;
            en_b_q       <= 1'b0;
            men_q        <= 1'b0;
            wen_q        <= 1'b0;
            ren_q        <= 1'b0;
            addr_q       <= 9'd0;
            wdata_q      <= 1'b0;
            read_value_q <= 1'b0;
            done_q       <= 1'b0;
            fail_q       <= 1'b0;
        end else begin
            clear_q <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state    <= SETUP;
                        phase_b  <= 1'b0;
                        abort    <= 1'b0;
                        active_q <= 1'b1;
                        clear_q  <= 1'b1;
                        done_q   <= 1'b0;
                        fail_q   <= 1'b0;
                    end
                end

                SETUP: begin
                    element   <= 3'd0;
                    address   <= 9'd0;
                    second_op <= 1'b0;
                    march_end <= 1'b0;
                    if (mode) begin
                        state  <= ENTER;
                        en_a_q <= 1'b1;
                    end else begin
                        state    <= IDLE;
                        active_q <= 1'b0;
                    end
                end

                ENTER, MARCH: begin
                    if (march_end || !mode) begin
                        state <= DRAIN;
                        abort <= !mode;
                        men_q <= 1'b0;
                        wen_q <= 1'b0;
                        ren_q <= 1'b0;
                    end else begin
                        state        <= MARCH;
                        men_q        <= 1'b1;
                        wen_q        <= is_write;
                        ren_q        <= !is_write;
                        addr_q       <= address;
                        wdata_q      <= write_value;
                        read_value_q <= read_value;

                        if (pair_element && !second_op) begin
                            second_op <= 1'b1;
                        end else begin
                            second_op <= 1'b0;
                            if (element_end) begin
                                element <= next_element;
                                if (element == LAST_ELEMENT) begin
                                    march_end <= 1'b1;
                                end
                                if ((next_element == 3'd3) || (next_element == 3'd4)) begin
                                    address <= 9'd511;
                                end else begin
                                    address <= 9'd0;
                                end
                            end else if (counting_down) begin
                                address <= address - 9'd1;
                            end else begin
                                address <= address + 9'd1;
                            end
                        end
                    end
                end

                DRAIN: begin
                    state  <= FLUSH;
                    en_a_q <= 1'b0;
                    en_b_q <= 1'b0;
                end

                // the collars compare a cycle after the read data is out
                FLUSH: begin
                    state <= LEAVE;
                end

                LEAVE: begin
                    element   <= 3'd0;
                    address   <= 9'd0;
                    second_op <= 1'b0;
                    march_end <= 1'b0;
                    if (!phase_b && !abort && mode) begin
                        state   <= ENTER;
                        phase_b <= 1'b1;
                        en_b_q  <= 1'b1;
                    end else begin
                        state    <= IDLE;
                        active_q <= 1'b0;
                        done_q   <= !abort && mode;
                        fail_q   <= !abort && mode && (|ram_fail);
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // compare one cycle after each read, when the read data is out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_q <= 1'b0;
            exp_q <= 1'b0;
        end else begin
            cmp_q <= men_q & ren_q;
            exp_q <= read_value_q;
        end
    end

    assign bist_active = active_q;
    assign bist_clear  = clear_q;
    assign bist_en_a   = en_a_q;
    assign bist_en_b   = en_b_q;
    assign bist_men    = men_q;
    assign bist_wen    = wen_q;
    assign bist_ren    = ren_q;
    assign bist_addr   = addr_q;
    assign bist_wdata  = wdata_q;
    assign bist_cmp    = cmp_q;
    assign bist_exp    = exp_q;
    assign bist_done   = done_q;
    assign bist_fail   = fail_q;

    // The functional side stays off from the synchronized mode until the
    // collars have let go of the SRAMs, so that on exit no functional enable
    // rises while a RAM is still in its BIST cycle.
    assign bist_hold   = mode | active_q;

    // the gate stays open while the synchronized mode is set and until any
    // run has wound down, and bist_start is only followed while it is open
    assign clock_enable       = mode | active_q;
    assign next_enable        = pins_sync[1] | mode | active_q;
    assign collar_next_enable = start | active_q;

endmodule
