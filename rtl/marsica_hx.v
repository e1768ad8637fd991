module marsica_hx #(
    parameter LANES_PER_STATION = 2
) (
    input         core_clk,
    input         core_rst_n,
    input         hclk,
    input         hresetn,

    input         link0_valid,
    input  [31:0] link0_data,
    output        link0_ready,
    input         link1_valid,
    input  [31:0] link1_data,
    output        link1_ready,
    input         link2_valid,
    input  [31:0] link2_data,
    output        link2_ready,
    input         link3_valid,
    input  [31:0] link3_data,
    output        link3_ready,

    input         cand_valid,
    input  [39:0] cand_data,
    output        cand_ready,

    output        seg0_valid,
    output [47:0] seg0_data,
    input         seg0_ready,
    output        seg1_valid,
    output [47:0] seg1_data,
    input         seg1_ready,
    output        seg2_valid,
    output [47:0] seg2_data,
    input         seg2_ready,
    output        seg3_valid,
    output [47:0] seg3_data,
    input         seg3_ready,

    input         hsel,
    input  [15:0] haddr,
    input  [1:0]  htrans,
    input         hwrite,
    input  [2:0]  hsize,
    input         hready,
    input  [31:0] hwdata,
    output        hreadyout,
    output        hresp,
    output [31:0] hrdata,

    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input         bist_mode,
    input         bist_start,
    output        bist_done,
    output        bist_fail
);

    localparam LPS   = LANES_PER_STATION;
    localparam LANES = 4 * LANES_PER_STATION;

    genvar station;
    genvar bank;
    genvar lane;

    // resets
    wire core_rst_n_sync;
    wire hresetn_sync;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync u_ahb_reset_sync (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hresetn_sync)
    );

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // port buses
    wire [3:0]   link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
    wire [127:0] link_data  = {link3_data, link2_data, link1_data, link0_data};
    wire [3:0]   link_ready;
    wire [3:0]   seg_ready  = {seg3_ready, seg2_ready, seg1_ready, seg0_ready};
    wire [3:0]   seg_valid;
    wire [191:0] seg_data;

    assign link0_ready = link_ready[0];
    assign link1_ready = link_ready[1];
    assign link2_ready = link_ready[2];
    assign link3_ready = link_ready[3];
    assign seg0_valid  = seg_valid[0];
    assign seg1_valid  = seg_valid[1];
    assign seg2_valid  = seg_valid[2];
    assign seg3_valid  = seg_valid[3];
    assign seg0_data   = seg_data[47:0];
    assign seg1_data   = seg_data[95:48];
    assign seg2_data   = seg_data[143:96];
    assign seg3_data   = seg_data[191:144];

    // configuration and status crossing
    wire         xfer_req;
    wire [1:0]   xfer_kind;
    wire [15:0]  xfer_addr;
    wire [15:0]  xfer_wdata;
    wire [224:0] xfer_config;
    wire [13:0]  xfer_mask;
    wire         xfer_taken;
    wire         xfer_done;
    wire         xfer_error;
    wire [31:0]  xfer_rdata;
    wire         core_up;
    wire         cfg_needed;

    wire         cfg_valid;
    wire         cfg_dup_enable;
    wire [15:0]  cfg_timeout;
    wire [7:0]   cfg_pre;
    wire [7:0]   cfg_post;
    wire [31:0]  cfg_center_gain;
    wire [31:0]  cfg_slope_gain;
    wire [47:0]  cfg_width_base;
    wire [15:0]  cfg_width_gain;
    wire [63:0]  cfg_t0;
    wire         cal_wr_valid;
    wire         cal_wr_next;
    wire [2:0]   cal_wr_ram;
    wire [8:0]   cal_wr_addr;
    wire [15:0]  cal_wr_data;
    wire [7:0]   cal_done;

    wire [3:0]   st_link_timeout;
    wire [3:0]   st_timeout_clear;
    wire [15:0]  st_dup;
    wire [15:0]  st_stale;
    wire [15:0]  st_cands;
    wire [63:0]  st_overflow;
    wire [63:0]  st_late;
    wire [63:0]  st_linkerr;
    wire [63:0]  st_outtime;
    wire [127:0] bank_outtime;
    wire [15:0]  ram_fail;

    ahb_regs u_ahb_regs (
        .hclk        (hclk),
        .hresetn     (hresetn_sync),
        .scan_en     (scan_en),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hready      (hready),
        .hwdata      (hwdata),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .xfer_req    (xfer_req),
        .xfer_kind   (xfer_kind),
        .xfer_addr   (xfer_addr),
        .xfer_wdata  (xfer_wdata),
        .xfer_config (xfer_config),
        .xfer_mask   (xfer_mask),
        .xfer_taken  (xfer_taken),
        .xfer_done   (xfer_done),
        .xfer_error  (xfer_error),
        .xfer_rdata  (xfer_rdata),
        .core_up     (core_up),
        .cfg_needed  (cfg_needed)
    );

    cdc_bridge u_cdc_bridge (
        .hclk             (hclk),
        .hresetn          (hresetn_sync),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n_sync),
        .xfer_req         (xfer_req),
        .xfer_kind        (xfer_kind),
        .xfer_addr        (xfer_addr),
        .xfer_wdata       (xfer_wdata),
        .xfer_config      (xfer_config),
        .xfer_mask        (xfer_mask),
        .xfer_taken       (xfer_taken),
        .xfer_done        (xfer_done),
        .xfer_error       (xfer_error),
        .xfer_rdata       (xfer_rdata),
        .core_up          (core_up),
        .cfg_needed       (cfg_needed),
        .cfg_valid        (cfg_valid),
        .cfg_dup_enable   (cfg_dup_enable),
        .cfg_timeout      (cfg_timeout),
        .cfg_pre          (cfg_pre),
        .cfg_post         (cfg_post),
        .cfg_center_gain  (cfg_center_gain),
        .cfg_slope_gain   (cfg_slope_gain),
        .cfg_width_base   (cfg_width_base),
        .cfg_width_gain   (cfg_width_gain),
        .cfg_t0           (cfg_t0),
        .cal_wr_valid     (cal_wr_valid),
        .cal_wr_ram       (cal_wr_ram),
        .cal_wr_addr      (cal_wr_addr),
        .cal_wr_data      (cal_wr_data),
        .cal_wr_done      (|cal_done),
        .st_link_timeout  (st_link_timeout),
        .st_timeout_clear (st_timeout_clear),
        .st_dup           (st_dup),
        .st_stale         (st_stale),
        .st_cands         (st_cands),
        .st_overflow      (st_overflow),
        .st_late          (st_late),
        .st_linkerr       (st_linkerr),
        .st_outtime       (st_outtime),
        .st_bist_done     (bist_done),
        .st_bist_fail     (bist_fail),
        .st_bist_ram_fail (ram_fail),
        .cal_wr_next      (cal_wr_next),
        .test_enable      (scan_en)
    );

    // memory bist bus
    wire       bist_hold;
    wire       bist_active;
    wire       bist_clear;
    wire       bist_en_a;
    wire       bist_en_b;
    wire       bist_men;
    wire       bist_wen;
    wire       bist_ren;
    wire [8:0] bist_addr;
    wire       bist_wdata;
    wire       bist_cmp;
    wire       bist_exp;

    wire       bist_root_clk;
    wire       bist_next_enable;
    wire       bist_clk;
    wire       bist_enable;
    wire       collar_root_clk;
    wire       collar_next_enable;
    wire       collar_clk;

    // Every gated group has a root gate near the clock root above its own
    // gate, so that the whole tree of an idle group stops. The root gate's
    // enable is registered, so each group forms next_enable a cycle ahead.
    root_clock_gate u_bist_root_gate (
        .clk         (core_clk),
        .rst_n       (core_rst_n_sync),
        .next_enable (bist_next_enable),
        .test_enable (scan_en),
        .gated_clk   (bist_root_clk)
    );

    clock_gate u_bist_clock_gate (
        .clk         (bist_root_clk),
        .enable      (bist_enable),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    mbist_ctrl u_mbist_ctrl (
        .clk                (bist_clk),
        .free_clk           (core_clk),
        .rst_n              (core_rst_n_sync),
        .bist_mode          (bist_mode),
        .bist_start         (bist_start),
        .bist_active        (bist_active),
        .bist_clear         (bist_clear),
        .bist_en_a          (bist_en_a),
        .bist_en_b          (bist_en_b),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_wdata         (bist_wdata),
        .bist_cmp           (bist_cmp),
        .bist_exp           (bist_exp),
        .ram_fail           (ram_fail),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_hold          (bist_hold),
        .clock_enable       (bist_enable),
        .next_enable        (bist_next_enable),
        .collar_next_enable (collar_next_enable)
    );

    // the collars see the clock only during a run
    root_clock_gate u_collar_root_gate (
        .clk         (core_clk),
        .rst_n       (core_rst_n_sync),
        .next_enable (collar_next_enable),
        .test_enable (scan_en),
        .gated_clk   (collar_root_clk)
    );

    clock_gate u_collar_clock_gate (
        .clk         (collar_root_clk),
        .enable      (bist_active),
        .test_enable (scan_en),
        .gated_clk   (collar_clk)
    );

    // each root gate is open in every cycle that the gate below it opens
    always @(posedge core_clk) begin
        if (core_rst_n_sync) begin
            assert (!bist_enable || u_bist_root_gate.enable_q);
            assert (!bist_active || u_collar_root_gate.enable_q);
        end
    end

    // core nets between the units
    wire [31:0]          newest;
    wire [1279:0]        fill;
    wire [127:0]         opened;
    wire [3:0]           road_hold_now;
    wire [3:0]           road_hold_next;
    wire [3:0]           cutoff_event;
    wire [31:0]          cutoff_end;
    wire [3:0]           link_enable;
    wire [3:0]           link_next_enable;
    wire [3:0]           link_clk;
    wire [7:0]           a_men;
    wire [35:0]          a_addr;
    wire [127:0]         a_din;

    wire                 road_root_clk;
    wire                 road_clk;
    wire                 cand_clk;
    wire                 cand_enable;
    wire                 road_enable;
    wire                 sched_enable;
    wire                 road_valid;
    wire                 road_take;
    wire [7:0]           road_tag;
    wire [31:0]          road_x;
    wire [31:0]          road_start;
    wire [31:0]          road_end;
    wire [87:0]          road_centre;
    wire [63:0]          road_slope;
    wire [47:0]          road_width;
    wire [47:0]          road_lo;
    wire [47:0]          road_hi;

    wire [7:0]           bank_clk;
    wire [7:0]           bank_enable;
    wire [3:0]           load_next;
    wire [7:0]           b_men;
    wire [71:0]          b_addr;
    wire [255:0]         b_dout;
    wire [7:0]           rd_valid;
    wire [8*LPS-1:0]     rd_mask;
    wire [7:0]           rd_bubble;
    wire [7:0]           stage_busy;
    wire [7:0]           stage_valid;
    wire [7:0]           stage_hit;
    wire [8*LPS-1:0]     stage_mask;
    wire [279:0]         stage_data;
    wire [7:0]           xbar_busy;
    wire [8*LPS-1:0]     xbar_valid;
    wire [279:0]         xbar_data;
    wire [7:0]           xbar_late_hit;
    wire [279:0]         xbar_late_data;

    wire [LANES-1:0]     lane_clk;
    wire [LANES-1:0]     lane_load;
    wire [4*110-1:0]     load_bus;
    wire [LANES-1:0]     lane_busy;
    wire [2*LANES-1:0]   req_valid;
    wire [18*LANES-1:0]  req_addr;
    wire [2*LANES-1:0]   served;
    wire [18*LANES-1:0]  lane_need;
    wire [LANES-1:0]     lane_timeout;
    wire [8*LANES-1:0]   lane_window_end;
    wire [LANES-1:0]     lane_out_valid;
    wire [48*LANES-1:0]  lane_out_data;
    wire [LANES-1:0]     lane_pop;
    wire [LANES-1:0]     lane_out_next;

    // link writers
    generate
        for (station = 0; station < 4; station = station + 1) begin : g_link
            wire root_clk;
            wire port_clk;
            wire port_enable;

            root_clock_gate u_root_gate (
                .clk         (core_clk),
                .rst_n       (core_rst_n_sync),
                .next_enable (link_next_enable[station]),
                .test_enable (scan_en),
                .gated_clk   (root_clk)
            );

            clock_gate u_clock_gate (
                .clk         (root_clk),
                .enable      (link_enable[station]),
                .test_enable (scan_en),
                .gated_clk   (link_clk[station])
            );

            // the port registers take link_valid in the cycle it arrives, so
            // their gate sits on the ungated clock
            clock_gate u_port_clock_gate (
                .clk         (core_clk),
                .enable      (port_enable),
                .test_enable (scan_en),
                .gated_clk   (port_clk)
            );

            link_writer u_link_writer (
                .clk            (link_clk[station]),
                .port_clk       (port_clk),
                .free_clk       (core_clk),
                .rst_n          (core_rst_n_sync),
                .cfg_valid      (cfg_valid),
                .bist_hold      (bist_hold),
                .link_valid     (link_valid[station]),
                .link_data      (link_data[station*32 +: 32]),
                .link_ready     (link_ready[station]),
                .hold_now       (road_hold_now[station]),
                .hold_next      (road_hold_next[station]),
                .cutoff_event   (cutoff_event[station]),
                .cutoff_end     (cutoff_end[station*8 +: 8]),
                .timeout_clear  (st_timeout_clear[station]),
                .newest         (newest[station*8 +: 8]),
                .fill           (fill[station*320 +: 320]),
                .opened         (opened[station*32 +: 32]),
                .a0_men         (a_men[station*2]),
                .a1_men         (a_men[station*2+1]),
                .a_addr         (a_addr[station*9 +: 9]),
                .a_din          (a_din[station*32 +: 32]),
                .timeout_flag   (st_link_timeout[station]),
                .overflow_count (st_overflow[station*16 +: 16]),
                .late_count     (st_late[station*16 +: 16]),
                .linkerr_count  (st_linkerr[station*16 +: 16]),
                .clock_enable   (link_enable[station]),
                .port_enable    (port_enable),
                .next_enable    (link_next_enable[station]),
                .test_enable    (scan_en),
                .root_clk       (root_clk)
            );

            always @(posedge core_clk) begin
                if (core_rst_n_sync) begin
                    assert (!link_enable[station] || u_root_gate.enable_q);
                end
            end
        end
    endgenerate

    // candidates and roads. The road generator's port registers have a gate
    // of their own, since only their enable takes cand_valid from the pin;
    // the road gate's enable, which reaches gate copies across the die, is
    // formed from registers alone.
    clock_gate u_cand_clock_gate (
        .clk         (core_clk),
        .enable      (cand_enable),
        .test_enable (scan_en),
        .gated_clk   (cand_clk)
    );

    // A candidate taken now reaches the head register and moves on to stage 1
    // in the next cycle, so the take is the one term from the pins.
    root_clock_gate u_road_root_gate (
        .clk         (core_clk),
        .rst_n       (core_rst_n_sync),
        .next_enable (road_enable | sched_enable | (cand_valid & cand_ready)),
        .test_enable (scan_en),
        .gated_clk   (road_root_clk)
    );

    clock_gate u_road_clock_gate (
        .clk         (road_root_clk),
        .enable      (road_enable | sched_enable),
        .test_enable (scan_en),
        .gated_clk   (road_clk)
    );

    always @(posedge core_clk) begin
        if (core_rst_n_sync) begin
            assert (!(road_enable | sched_enable) || u_road_root_gate.enable_q);
        end
    end

    road_gen u_road_gen (
        .clk             (road_clk),
        .port_clk        (cand_clk),
        .rst_n           (core_rst_n_sync),
        .cfg_valid       (cfg_valid),
        .bist_hold       (bist_hold),
        .cand_valid      (cand_valid),
        .cand_data       (cand_data),
        .cand_ready      (cand_ready),
        .newest          (newest),
        .cfg_pre         (cfg_pre),
        .cfg_post        (cfg_post),
        .cfg_center_gain (cfg_center_gain),
        .cfg_slope_gain  (cfg_slope_gain),
        .cfg_width_base  (cfg_width_base),
        .cfg_width_gain  (cfg_width_gain),
        .road_valid      (road_valid),
        .road_take       (road_take),
        .road_tag        (road_tag),
        .road_x          (road_x),
        .road_start      (road_start),
        .road_end        (road_end),
        .road_centre     (road_centre),
        .road_slope      (road_slope),
        .road_width      (road_width),
        .road_lo         (road_lo),
        .road_hi         (road_hi),
        .cands_count     (st_cands),
        .clock_enable    (road_enable),
        .port_enable     (cand_enable)
    );

    read_sched #(
        .LANES_PER_STATION (LPS)
    ) u_read_sched (
        .clk             (road_clk),
        .bank_clk        (bank_clk),
        .rst_n           (core_rst_n_sync),
        .cfg_dup_enable  (cfg_dup_enable),
        .cfg_timeout     (cfg_timeout),
        .road_valid      (road_valid),
        .road_take       (road_take),
        .road_tag        (road_tag),
        .road_x          (road_x),
        .road_start      (road_start),
        .road_end        (road_end),
        .road_centre     (road_centre),
        .road_slope      (road_slope),
        .road_width      (road_width),
        .road_lo         (road_lo),
        .road_hi         (road_hi),
        .newest          (newest),
        .fill            (fill),
        .opened          (opened),
        .hold_now        (road_hold_now),
        .hold_next       (road_hold_next),
        .cutoff_event    (cutoff_event),
        .cutoff_end      (cutoff_end),
        .lane_load       (lane_load),
        .load_bus        (load_bus),
        .lane_busy       (lane_busy),
        .req_valid       (req_valid),
        .req_addr        (req_addr),
        .served          (served),
        .lane_need       (lane_need),
        .lane_timeout    (lane_timeout),
        .lane_window_end (lane_window_end),
        .b_men           (b_men),
        .b_addr          (b_addr),
        .rd_valid        (rd_valid),
        .rd_mask         (rd_mask),
        .rd_bubble       (rd_bubble),
        .cal_wr_valid    (cal_wr_valid),
        .cal_wr_ram      (cal_wr_ram),
        .dup_count       (st_dup),
        .stale_count     (st_stale),
        .clock_enable    (sched_enable),
        .bank_enable     (bank_enable),
        .load_next       (load_next)
    );

    // banks: bank = 2 x chamber + tube group
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire        cal_men;
            wire        cal_wen;
            wire [8:0]  cal_addr;
            wire [15:0] cal_din;
            wire [15:0] cal_dout;

            wire           root_clk;
            wire           gate_enable = bank_enable[bank] | stage_busy[bank] | xbar_busy[bank];
            wire [LPS-1:0] walking;

            // lanes of the station still walking this bank's tube group
            for (lane = 0; lane < LPS; lane = lane + 1) begin : g_walking
                assign walking[lane] = lane_need[(((bank/2)*LPS + lane)*2 + bank%2)*9 + 8];
            end

            // a request next cycle comes from a lane walking the bank or about
            // to be loaded, and a calibration write from the bridge
            root_clock_gate u_root_gate (
                .clk         (core_clk),
                .rst_n       (core_rst_n_sync),
                .next_enable (gate_enable | (|walking) | load_next[bank/2] | (cal_wr_next & (cal_wr_ram == bank))),
                .test_enable (scan_en),
                .gated_clk   (root_clk)
            );

            clock_gate u_clock_gate (
                .clk         (root_clk),
                .enable      (gate_enable),
                .test_enable (scan_en),
                .gated_clk   (bank_clk[bank])
            );

            hit_bank #(
                .GATED_COLLAR (1)
            ) u_hit_bank (
                .clk           (core_clk),
                .collar_clk    (collar_clk),
                .rst_n         (core_rst_n_sync),
                .a_men         (a_men[bank]),
                .a_addr        (a_addr[(bank/2)*9 +: 9]),
                .a_din         (a_din[(bank/2)*32 +: 32]),
                .b_men         (b_men[bank]),
                .b_addr        (b_addr[bank*9 +: 9]),
                .b_dout        (b_dout[bank*32 +: 32]),
                .bist_hold     (bist_hold),
                .bist_clear    (bist_clear),
                .bist_en_a     (bist_en_a),
                .bist_en_b     (bist_en_b),
                .bist_men      (bist_men),
                .bist_wen      (bist_wen),
                .bist_ren      (bist_ren),
                .bist_addr     (bist_addr),
                .bist_wdata    (bist_wdata),
                .bist_cmp      (bist_cmp),
                .bist_exp      (bist_exp),
                .bist_ram_fail (ram_fail[bank])
            );

            cal_stage #(
                .LANES_PER_STATION (LPS)
            ) u_cal_stage (
                .clk           (bank_clk[bank]),
                .rst_n         (core_rst_n_sync),
                .rd_valid      (rd_valid[bank]),
                .rd_mask       (rd_mask[bank*LPS +: LPS]),
                .rd_addr       (b_addr[bank*9 +: 9]),
                .rd_bubble     (rd_bubble[bank]),
                .cal_wr_addr   (cal_wr_addr),
                .cal_wr_data   (cal_wr_data),
                .cal_done      (cal_done[bank]),
                .t0            (cfg_t0[(bank/2)*16 +: 16]),
                .b_dout        (b_dout[bank*32 +: 32]),
                .cal_men       (cal_men),
                .cal_wen       (cal_wen),
                .cal_addr      (cal_addr),
                .cal_din       (cal_din),
                .cal_dout      (cal_dout),
                .out_valid     (stage_valid[bank]),
                .out_hit       (stage_hit[bank]),
                .out_mask      (stage_mask[bank*LPS +: LPS]),
                .out_data      (stage_data[bank*35 +: 35]),
                .outtime_count (bank_outtime[bank*16 +: 16]),
                .busy          (stage_busy[bank])
            );

            cal_ram #(
                .GATED_COLLAR (1)
            ) u_cal_ram (
                .clk           (core_clk),
                .collar_clk    (collar_clk),
                .rst_n         (core_rst_n_sync),
                .men           (cal_men),
                .wen           (cal_wen),
                .addr          (cal_addr),
                .din           (cal_din),
                .dout          (cal_dout),
                .bist_hold     (bist_hold),
                .bist_clear    (bist_clear),
                .bist_en_a     (bist_en_a),
                .bist_en_b     (bist_en_b),
                .bist_men      (bist_men),
                .bist_wen      (bist_wen),
                .bist_ren      (bist_ren),
                .bist_addr     (bist_addr),
                .bist_wdata    (bist_wdata),
                .bist_cmp      (bist_cmp),
                .bist_exp      (bist_exp),
                .bist_ram_fail (ram_fail[8 + bank])
            );

            // port A writes and port B reads never meet on one address
            always @(posedge core_clk) begin
                if (core_rst_n_sync && a_men[bank] && b_men[bank]) begin
                    assert (a_addr[(bank/2)*9 +: 9] != b_addr[bank*9 +: 9]);
                end
            end

            always @(posedge core_clk) begin
                if (core_rst_n_sync) begin
                    assert (!gate_enable || u_root_gate.enable_q);
                end
            end
        end
    endgenerate

    hit_xbar #(
        .LANES_PER_STATION (LPS)
    ) u_hit_xbar (
        .bank_clk   (bank_clk),
        .rst_n      (core_rst_n_sync),
        .in_valid   (stage_valid),
        .in_hit     (stage_hit),
        .in_mask    (stage_mask),
        .in_data    (stage_data),
        .lane_valid (xbar_valid),
        .bank_data  (xbar_data),
        .late_hit   (xbar_late_hit),
        .late_data  (xbar_late_data),
        .busy       (xbar_busy)
    );

    // road lanes, LANES_PER_STATION per station
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam STATION = lane / LPS;
            localparam INDEX   = lane % LPS;

            wire root_clk;
            wire lane_enable;
            wire next_enable;

            root_clock_gate u_root_gate (
                .clk         (core_clk),
                .rst_n       (core_rst_n_sync),
                .next_enable (next_enable),
                .test_enable (scan_en),
                .gated_clk   (root_clk)
            );

            clock_gate u_clock_gate (
                .clk         (root_clk),
                .enable      (lane_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[lane])
            );

            road_lane u_road_lane (
                .clk           (lane_clk[lane]),
                .rst_n         (core_rst_n_sync),
                .load          (lane_load[lane]),
                .load_bus      (load_bus[STATION*110 +: 110]),
                .busy          (lane_busy[lane]),
                .newest        (newest[STATION*8 +: 8]),
                .fill          (fill[STATION*320 +: 320]),
                .opened        (opened[STATION*32 +: 32]),
                .req_valid     (req_valid[lane*2 +: 2]),
                .req_addr      (req_addr[lane*18 +: 18]),
                .served        (served[lane*2 +: 2]),
                .need          (lane_need[lane*18 +: 18]),
                .timeout_event (lane_timeout[lane]),
                .window_end    (lane_window_end[lane*8 +: 8]),
                .in_valid      ({xbar_valid[(2*STATION+1)*LPS + INDEX], xbar_valid[(2*STATION)*LPS + INDEX]}),
                .next_valid    ({stage_valid[2*STATION+1] & stage_mask[(2*STATION+1)*LPS + INDEX], stage_valid[2*STATION] & stage_mask[(2*STATION)*LPS + INDEX]}),
                .next_layer    ({stage_data[(2*STATION+1)*35 + 28 +: 2], stage_data[(2*STATION)*35 + 28 +: 2]}),
                .in_data       (xbar_data[2*STATION*35 +: 70]),
                .late_hit      (xbar_late_hit[2*STATION +: 2]),
                .late_data     (xbar_late_data[2*STATION*35 +: 70]),
                .out_valid     (lane_out_valid[lane]),
                .out_data      (lane_out_data[lane*48 +: 48]),
                .out_pop       (lane_pop[lane]),
                .load_next     (load_next[STATION]),
                .clock_enable  (lane_enable),
                .next_enable   (next_enable),
                .out_next      (lane_out_next[lane])
            );

            always @(posedge core_clk) begin
                if (core_rst_n_sync) begin
                    assert (!lane_enable || u_root_gate.enable_q);
                end
            end
        end
    endgenerate

    // output streams
    generate
        for (station = 0; station < 4; station = station + 1) begin : g_station
            wire root_clk;
            wire merge_clk;
            wire merge_enable;

            root_clock_gate u_root_gate (
                .clk         (core_clk),
                .rst_n       (core_rst_n_sync),
                .next_enable (merge_enable | (|lane_out_next[station*LPS +: LPS])),
                .test_enable (scan_en),
                .gated_clk   (root_clk)
            );

            clock_gate u_clock_gate (
                .clk         (root_clk),
                .enable      (merge_enable),
                .test_enable (scan_en),
                .gated_clk   (merge_clk)
            );

            seg_merge #(
                .LANES_PER_STATION (LPS)
            ) u_seg_merge (
                .clk          (merge_clk),
                .rst_n        (core_rst_n_sync),
                .lane_valid   (lane_out_valid[station*LPS +: LPS]),
                .lane_data    (lane_out_data[station*48*LPS +: 48*LPS]),
                .lane_pop     (lane_pop[station*LPS +: LPS]),
                .seg_valid    (seg_valid[station]),
                .seg_data     (seg_data[station*48 +: 48]),
                .seg_ready    (seg_ready[station]),
                .clock_enable (merge_enable)
            );

            assign st_outtime[station*16 +: 16] = bank_outtime[(2*station)*16 +: 16] + bank_outtime[(2*station+1)*16 +: 16];

            always @(posedge core_clk) begin
                if (core_rst_n_sync) begin
                    assert (!merge_enable || u_root_gate.enable_q);
                end
            end
        end
    endgenerate

endmodule
