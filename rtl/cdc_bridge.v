module cdc_bridge (
    input         hclk,
    input         hresetn,
    input         core_clk,
    input         core_rst_n,
    input         xfer_req,
    input  [1:0]  xfer_kind,
    input  [15:0] xfer_addr,
    input  [15:0] xfer_wdata,
    input  [224:0] xfer_config,
    input  [13:0] xfer_mask,
    output        xfer_taken,
    output        xfer_done,
    output        xfer_error,
    output [31:0] xfer_rdata,
    output        core_up,
    output        cfg_needed,
    output        cfg_valid,
    output        cfg_dup_enable,
    output [15:0] cfg_timeout,
    output [7:0]  cfg_pre,
    output [7:0]  cfg_post,
    output [31:0] cfg_center_gain,
    output [31:0] cfg_slope_gain,
    output [47:0] cfg_width_base,
    output [15:0] cfg_width_gain,
    output [63:0] cfg_t0,
    output        cal_wr_valid,
    output [2:0]  cal_wr_ram,
    output [8:0]  cal_wr_addr,
    output [15:0] cal_wr_data,
    input         cal_wr_done,
    input  [3:0]  st_link_timeout,
    output [3:0]  st_timeout_clear,
    input  [15:0] st_dup,
    input  [15:0] st_stale,
    input  [15:0] st_cands,
    input  [63:0] st_overflow,
    input  [63:0] st_late,
    input  [63:0] st_linkerr,
    input  [63:0] st_outtime,
    input         st_bist_done,
    input         st_bist_fail,
    input  [15:0] st_bist_ram_fail,
    output        cal_wr_next,
    input         test_enable
);

    localparam KIND_WRITE    = 2'd0;
    localparam KIND_STATUS   = 2'd1;
    localparam KIND_CAL      = 2'd2;
    localparam KIND_CLEAR    = 2'd3;

    localparam H_IDLE = 2'd0;
    localparam H_WAIT = 2'd1;
    localparam H_RTZ  = 2'd2;

    // after a core reset, requests are taken only once req has been low for
    // this many cycles. A request raised on hclk before the reset was seen
    // there then reaches the core while it is still not ready, so it ends
    // with ERROR and is never carried out. This needs the reset (8 cycles)
    // plus this wait to outlast four hclk periods, so hclk above 24 MHz.
    localparam [3:0] ARM_CYCLES = 4'd15;

    localparam C_IDLE = 2'd0;
    localparam C_EXEC = 2'd1;
    localparam C_CAL  = 2'd2;
    localparam C_ACK  = 2'd3;

    reg  [1:0]  h_state;
    reg         req_q;
    reg  [1:0]  send_kind;
    reg  [13:2] send_addr;
    reg  [238:0] send_wdata;
    reg         done_q;
    reg         error_q;
    reg  [31:0] h_rdata_q;

    wire [4:0]  core_flags;
    wire        ack_sync;
    wire        busy_sync;
    wire        ready_sync;
    wire        core_up_sync;
    wire        cfg_needed_sync;
    wire        software_kind;
    wire        take;

    wire        req_sync;
    reg  [1:0]  c_state;
    reg         ready_q;
    reg  [3:0]  arm_count;
    reg         busy_q;
    reg         ack_q;
    reg         core_up_q;
    reg         cfg_needed_q;
    reg  [1:0]  cap_kind;
    reg  [13:2] cap_addr;
    reg  [15:0] cap_wdata;
    reg  [31:0] c_rdata_q;
    reg         cal_valid_q;
    reg  [3:0]  timeout_clear_q;

    reg         dup_enable_q;
    reg  [15:0] timeout_q;
    reg  [7:0]  pre_q;
    reg  [7:0]  post_q;
    reg  [31:0] center_gain_q;
    reg  [31:0] slope_gain_q;
    reg  [47:0] width_base_q;
    reg  [15:0] width_gain_q;
    reg  [63:0] t0_q;

    reg  [31:0] status_word;
    wire [4:0]  status_index;
    wire [13:0] write_mask;

    integer s;

    // core flags into hclk
    // no reset on these synchronizers, so that they show the core's true state
    // in the first cycle after hresetn ends and no transfer starts on a stale busy
    sync_2ff #(
        .WIDTH (5)
    ) u_sync_core_flags (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     ({ack_q, busy_q, ready_q, core_up_q, cfg_needed_q}),
        .q     (core_flags)
    );

    assign ack_sync        = core_flags[4];
    assign busy_sync       = core_flags[3];
    assign ready_sync      = core_flags[2];
    assign core_up_sync    = core_flags[1];
    assign cfg_needed_sync = core_flags[0];

    assign software_kind = (xfer_kind != KIND_WRITE);

    // hclk side of the handshake
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            h_state <= H_IDLE;
            req_q   <= 1'b0;
            done_q  <= 1'b0;
            error_q <= 1'b0;
        end else begin
            done_q  <= 1'b0;
            error_q <= 1'b0;

            case (h_state)
                H_IDLE: begin
                    if (xfer_req && !done_q) begin
                        if (!ready_sync) begin
                            if (software_kind) begin
                                done_q  <= 1'b1;
                                error_q <= 1'b1;
                            end
                        end else if (!busy_sync && !ack_sync) begin
                            req_q   <= 1'b1;
                            h_state <= H_WAIT;
                        end
                    end
                end

                // a core reset leaves ready low until req falls, so this
                // transfer can never be taken after the reset
                H_WAIT: begin
                    if (ack_sync) begin
                        done_q  <= 1'b1;
                        req_q   <= 1'b0;
                        h_state <= H_RTZ;
                    end else if (!ready_sync) begin
                        done_q  <= 1'b1;
                        error_q <= 1'b1;
                        req_q   <= 1'b0;
                        h_state <= H_RTZ;
                    end
                end

                default: begin
                    if (!busy_sync && !ack_sync) begin
                        h_state <= H_IDLE;
                    end
                end
            endcase
        end
    end

    // transfer held stable while req is high, so no reset
    // a configuration transfer carries the written registers' mask above
    // the image, the software accesses their word in the low bits
    assign take = (h_state == H_IDLE) && xfer_req && !done_q && ready_sync && !busy_sync && !ack_sync;

    // hclk registers of a transfer, clocked as it starts and as its read data returns
    wire read_back = (h_state == H_WAIT) && ack_sync;
    wire h_transfer_clk;

    clock_gate u_hclk_clock_gate (
        .clk         (hclk),
        .enable      (take | read_back),
        .test_enable (test_enable),
        .gated_clk   (h_transfer_clk)
    );

    always @(posedge h_transfer_clk) begin
        if (take) begin
            send_kind <= xfer_kind;
            send_addr <= xfer_addr[13:2];
            if (xfer_kind == KIND_WRITE) begin
                send_wdata <= {xfer_mask, xfer_config};
            end else begin
                send_wdata <= {223'd0, xfer_wdata};
            end
        end
    end

    assign xfer_taken = take;

    always @(posedge h_transfer_clk) begin
        if (read_back) begin
            h_rdata_q <= c_rdata_q;
        end
    end

    assign xfer_done  = done_q;
    assign xfer_error = error_q;
    assign xfer_rdata = h_rdata_q;
    assign core_up    = core_up_sync;
    assign cfg_needed = cfg_needed_sync;

    // request into core_clk
    // no reset here either, because a request left high across a core reset
    // must be seen as high until it falls
    sync_2ff #(
        .WIDTH (1)
    ) u_sync_req (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (req_q),
        .q     (req_sync)
    );

    // core side of the handshake
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            c_state         <= C_IDLE;
            ready_q         <= 1'b0;
            arm_count       <= 4'd0;
            busy_q          <= 1'b0;
            ack_q           <= 1'b0;
            cal_valid_q     <= 1'b0;
            timeout_clear_q <= 4'd0;
        end else begin
            timeout_clear_q <= 4'd0;

            case (c_state)
                C_IDLE: begin
                    if (!ready_q) begin
                        if (req_sync) begin
                            arm_count <= 4'd0;
                        end else if (arm_count == ARM_CYCLES) begin
                            ready_q <= 1'b1;
                        end else begin
                            arm_count <= arm_count + 4'd1;
                        end
                    end
                    if (ready_q && req_sync) begin
                        busy_q  <= 1'b1;
                        c_state <= C_EXEC;
                    end
                end

                C_EXEC: begin
                    if (cap_kind == KIND_CAL) begin
                        cal_valid_q <= 1'b1;
                        c_state     <= C_CAL;
                    end else begin
                        ack_q   <= 1'b1;
                        c_state <= C_ACK;
                    end
                    if (cap_kind == KIND_CLEAR) begin
                        timeout_clear_q <= cap_wdata[3:0];
                    end
                end

                C_CAL: begin
                    if (cal_wr_done) begin
                        cal_valid_q <= 1'b0;
                        ack_q       <= 1'b1;
                        c_state     <= C_ACK;
                    end
                end

                default: begin
                    if (!req_sync) begin
                        ack_q   <= 1'b0;
                        busy_q  <= 1'b0;
                        c_state <= C_IDLE;
                    end
                end
            endcase
        end
    end

    // core registers of a transfer
    // The write mask comes from hclk, so it selects the configuration
    // registers in their data enables and stays off the gating check.
    wire capture      = (c_state == C_IDLE) && ready_q && req_sync;
    wire config_write = (c_state == C_EXEC) && (cap_kind == KIND_WRITE);
    wire status_read  = (c_state == C_EXEC) && (cap_kind == KIND_STATUS);
    wire c_transfer_clk;

    clock_gate u_core_clock_gate (
        .clk         (core_clk),
        .enable      (capture | config_write | status_read),
        .test_enable (test_enable),
        .gated_clk   (c_transfer_clk)
    );

    always @(posedge c_transfer_clk) begin
        if (capture) begin
            cap_kind  <= send_kind;
            cap_addr  <= send_addr;
            cap_wdata <= send_wdata[15:0];
        end
    end

    // configuration copy
    // the image is taken straight from the hclk side, where it is held while req is high
    assign write_mask = send_wdata[238:225];

    // the ports stay closed until a whole image has arrived, so the copy itself needs no reset
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_needed_q <= 1'b1;
            core_up_q    <= 1'b0;
        end else begin
            core_up_q <= ready_q && !cfg_needed_q;

            // only a whole image ends a resend, so one cut short by a core reset is refused
            if (config_write && (&write_mask)) begin
                cfg_needed_q <= 1'b0;
            end
        end
    end

    always @(posedge c_transfer_clk) begin
        if (config_write) begin
            if (write_mask[0]) begin
                dup_enable_q <= send_wdata[0];
            end
            if (write_mask[1]) begin
                timeout_q <= send_wdata[16:1];
            end
            for (s = 0; s < 4; s = s + 1) begin
                if (write_mask[2 + s]) begin
                    pre_q[2*s +: 2]         <= send_wdata[17 + 20*s +: 2];
                    post_q[2*s +: 2]        <= send_wdata[19 + 20*s +: 2];
                    center_gain_q[8*s +: 8] <= send_wdata[21 + 20*s +: 8];
                    slope_gain_q[8*s +: 8]  <= send_wdata[29 + 20*s +: 8];
                end
                if (write_mask[6 + s]) begin
                    width_base_q[12*s +: 12] <= send_wdata[97 + 16*s +: 12];
                    width_gain_q[4*s +: 4]   <= send_wdata[109 + 16*s +: 4];
                end
                if (write_mask[10 + s]) begin
                    t0_q[16*s +: 16] <= send_wdata[161 + 16*s +: 16];
                end
            end
        end
    end

    // status read
    assign status_index = cap_addr[6:2];

    always @(*) begin
        case (status_index)
            5'd0:    status_word = {25'd0, st_bist_fail, st_bist_done, ~cfg_needed_q, st_link_timeout};
            5'd1:    status_word = {16'd0, st_dup};
            5'd2:    status_word = {16'd0, st_stale};
            5'd3:    status_word = {16'd0, st_cands};
            5'd4:    status_word = {16'd0, st_overflow[15:0]};
            5'd5:    status_word = {16'd0, st_overflow[31:16]};
            5'd6:    status_word = {16'd0, st_overflow[47:32]};
            5'd7:    status_word = {16'd0, st_overflow[63:48]};
            5'd8:    status_word = {16'd0, st_late[15:0]};
            5'd9:    status_word = {16'd0, st_late[31:16]};
            5'd10:   status_word = {16'd0, st_late[47:32]};
            5'd11:   status_word = {16'd0, st_late[63:48]};
            5'd12:   status_word = {16'd0, st_linkerr[15:0]};
            5'd13:   status_word = {16'd0, st_linkerr[31:16]};
            5'd14:   status_word = {16'd0, st_linkerr[47:32]};
            5'd15:   status_word = {16'd0, st_linkerr[63:48]};
            5'd16:   status_word = {16'd0, st_outtime[15:0]};
            5'd17:   status_word = {16'd0, st_outtime[31:16]};
            5'd18:   status_word = {16'd0, st_outtime[47:32]};
            5'd19:   status_word = {16'd0, st_outtime[63:48]};
            5'd20:   status_word = {16'd0, st_bist_ram_fail};
            default: status_word = 32'd0;
        endcase
    end

    // read data held while ack is high, so no reset
    always @(posedge c_transfer_clk) begin
        if (status_read) begin
            c_rdata_q <= status_word;
        end
    end

    assign cfg_valid        = ~cfg_needed_q;
    assign cfg_dup_enable   = dup_enable_q;
    assign cfg_timeout      = timeout_q;
    assign cfg_pre          = pre_q;
    assign cfg_post         = post_q;
    assign cfg_center_gain  = center_gain_q;
    assign cfg_slope_gain   = slope_gain_q;
    assign cfg_width_base   = width_base_q;
    assign cfg_width_gain   = width_gain_q;
    assign cfg_t0           = t0_q;

    assign cal_wr_valid     = cal_valid_q;
    assign cal_wr_ram       = cap_addr[13:11];
    assign cal_wr_addr      = cap_addr[10:2];
    assign cal_wr_data      = cap_wdata[15:0];
    assign st_timeout_clear = timeout_clear_q;

    // the calibration write starts next cycle
    assign cal_wr_next      = (c_state == C_EXEC) && (cap_kind == KIND_CAL);

endmodule
