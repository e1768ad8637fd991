module ahb_regs (
    input         hclk,
    input         hresetn,
    input         scan_en,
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
    output        xfer_req,
    output [1:0]  xfer_kind,
    output [15:0] xfer_addr,
    output [15:0] xfer_wdata,
    output [224:0] xfer_config,
    output [13:0] xfer_mask,
    input         xfer_taken,
    input         xfer_done,
    input         xfer_error,
    input  [31:0] xfer_rdata,
    input         core_up,
    input         cfg_needed
);

    localparam KIND_WRITE    = 2'd0;
    localparam KIND_STATUS   = 2'd1;
    localparam KIND_CAL      = 2'd2;
    localparam KIND_CLEAR    = 2'd3;

    localparam REGISTERS = 14;

    // register file: CTRL, TIMEOUT, ROAD 0-3, WIDTH 0-3, T0 0-3
    function [31:0] register_mask;
        input [3:0] index;
        begin
            if (index == 0) begin
                register_mask = 32'h0000_0001;
            end else if (index == 1) begin
                register_mask = 32'h0000_FFFF;
            end else if (index < 6) begin
                register_mask = 32'h00FF_FF33;
            end else if (index < 10) begin
                register_mask = 32'h000F_0FFF;
            end else begin
                register_mask = 32'h0000_FFFF;
            end
        end
    endfunction

    function [31:0] register_reset;
        input [3:0] index;
        begin
            if (index == 0) begin
                register_reset = 32'h0000_0001;
            end else if (index == 1) begin
                register_reset = 32'h0000_0400;
            end else if (index < 6) begin
                register_reset = 32'h0000_0011;
            end else if (index < 10) begin
                register_reset = 32'h0000_0040;
            end else begin
                register_reset = 32'h0000_0000;
            end
        end
    endfunction

    wire                      window_transfer;
    reg  [2:0]                held_age;
    reg  [15:0]               held_addr;
    reg                       held_write;
    reg  [2:0]                held_size;
    wire                      held;
    wire [15:0]               phase_addr;
    wire                      phase_write;
    wire [2:0]                phase_size;

    wire                      access;
    wire                      size_ok;
    wire                      config_hit;
    wire [3:0]                config_index;
    wire                      status_hit;
    wire                      cal_hit;
    wire                      core_access;
    wire                      bad_access;
    wire                      needs_core;

    reg                       hreadyout_q;
    reg                       hresp_q;
    reg  [31:0]               hrdata_q;
    reg                       error_first;
    reg                       write_pending;
    reg  [3:0]                write_index;
    reg                       wait_q;
    reg                       wait_issued;
    reg  [1:0]                wait_kind;
    reg  [15:0]               wait_addr;

    wire                      config_root_clk;
    wire                      config_clk;
    wire [REGISTERS*32-1:0]   config_flat;
    wire [31:0]               write_value;
    reg  [31:0]               config_read;

    reg  [REGISTERS-1:0]      dirty;
    reg                       resend_pending;
    reg  [1:0]                holdoff;
    reg                       req_q;
    reg                       inflight_software;
    reg                       inflight_full;
    reg  [1:0]                kind_q;
    reg  [15:0]               addr_q;
    reg  [15:0]               wdata_q;
    reg  [REGISTERS-1:0]      written;

    wire                      issue_software;
    wire                      issue_config;
    wire                      config_taken;
    wire                      resend_start;
    wire                      software_end;

    genvar  g;

    // transfer held over the reset release
    // A master may start a transfer in its first cycle after hresetn rises,
    // while the synchronizer still holds this block in reset. Its address
    // phase is kept, with hreadyout low, and decoded at the first edge out of
    // reset as if it had just arrived.
    assign window_transfer = !hresetn && hready && hsel && htrans[1];

    // The release follows within three cycles, so a transfer still held after
    // that came while the pin was low again and is dropped. No reset here,
    // because the master drives IDLE in reset and that clears the bits within
    // three edges of power-up, even with hready fed from this hreadyout.
    always @(posedge hclk) begin
        held_age[0] <= window_transfer;
        held_age[1] <= !hresetn && !hready && held_age[0];
        held_age[2] <= !hresetn && !hready && held_age[1];
    end

    always @(posedge hclk) begin
        if (window_transfer) begin
            held_addr  <= haddr;
            held_write <= hwrite;
            held_size  <= hsize;
        end
    end

    assign held = |held_age;

    assign phase_addr  = held ? held_addr : haddr;
    assign phase_write = held ? held_write : hwrite;
    assign phase_size  = held ? held_size : hsize;

    // address phase decode
    assign access  = held || (hsel && htrans[1] && hready);
    assign size_ok = (phase_size == 3'b010) && (phase_addr[1:0] == 2'b00);

    assign config_hit   = (phase_addr[15:6] == 10'd0) && !((phase_addr[5:4] == 2'd0) && phase_addr[3]);
    assign config_index = (phase_addr[5:4] == 2'd0) ? {3'd0, phase_addr[2]} : ({2'd0, phase_addr[5:4]} * 4'd4) - 4'd2 + {2'd0, phase_addr[3:2]};
    assign status_hit   = (phase_addr[15:8] == 8'h01) && (phase_addr[7:2] <= 6'd20);
    assign cal_hit      = (phase_addr[15:14] == 2'b10);

    assign core_access  = status_hit || cal_hit;
    assign bad_access   = !size_ok || !(config_hit || core_access) || (cal_hit && !phase_write) || (core_access && !core_up);
    assign needs_core   = (status_hit && !phase_write) || (cal_hit && phase_write) || (status_hit && (phase_addr[7:2] == 6'd0));

    // configuration registers
    assign write_value = hwdata;

    // a write in the address phase opens the root gate for its data phase,
    // and the reset sets the root gate's enable
    root_clock_gate u_config_root_gate (
        .clk         (hclk),
        .rst_n       (hresetn),
        .next_enable (write_pending | (access & phase_write)),
        .test_enable (scan_en),
        .gated_clk   (config_root_clk)
    );

    // open in reset as well, because a simulation that starts with the reset
    // already low has no falling edge to load the reset values
    clock_gate u_config_clock_gate (
        .clk         (config_root_clk),
        .enable      (write_pending | !hresetn),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    // the root gate is open in every cycle that the leaf gate opens
    always @(posedge hclk) begin
        if (hresetn) begin
            assert (!write_pending || u_config_root_gate.enable_q);
        end
    end

    generate
        for (g = 0; g < REGISTERS; g = g + 1) begin : g_register
            reg [31:0] value_q;

            always @(posedge config_clk or negedge hresetn) begin
                if (!hresetn) begin
                    value_q <= register_reset(g[3:0]);
                end else if (write_pending && (write_index == g)) begin
                    value_q <= write_value & register_mask(g[3:0]);
                end
            end

            assign config_flat[32*g +: 32] = value_q;
        end
    endgenerate

    // a read right behind a write to the same register takes the bus data,
    // because the register is only written at the end of this cycle
    always @(*) begin
        if (write_pending && (write_index == config_index)) begin
            config_read = write_value & register_mask(config_index);
        end else begin
            config_read = config_flat[32*config_index +: 32];
        end
    end

    // bus response
    assign software_end = wait_q && ((xfer_done && inflight_software) || (!wait_issued && !core_up));

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout_q   <= 1'b1;
            hresp_q       <= 1'b0;
            hrdata_q      <= 32'd0;
            error_first   <= 1'b0;
            write_pending <= 1'b0;
            write_index   <= 4'd0;
            wait_q        <= 1'b0;
            wait_kind     <= KIND_STATUS;
            wait_addr     <= 16'd0;
        end else begin
            error_first   <= 1'b0;
            write_pending <= 1'b0;

            if (error_first) begin
                hreadyout_q <= 1'b1;
                hresp_q     <= 1'b1;
            end else if (wait_q) begin
                if (software_end) begin
                    wait_q <= 1'b0;
                    if (!wait_issued || xfer_error) begin
                        hresp_q     <= 1'b1;
                        error_first <= 1'b1;
                    end else begin
                        hreadyout_q <= 1'b1;
                        hrdata_q    <= xfer_rdata;
                    end
                end
            end else if (access) begin
                hrdata_q <= 32'd0;
                if (bad_access) begin
                    hreadyout_q <= 1'b0;
                    hresp_q     <= 1'b1;
                    error_first <= 1'b1;
                end else if (needs_core) begin
                    hreadyout_q <= 1'b0;
                    hresp_q     <= 1'b0;
                    wait_q      <= 1'b1;
                    wait_addr   <= phase_addr;
                    if (cal_hit) begin
                        wait_kind <= KIND_CAL;
                    end else if (phase_write) begin
                        wait_kind <= KIND_CLEAR;
                    end else begin
                        wait_kind <= KIND_STATUS;
                    end
                end else begin
                    hreadyout_q <= 1'b1;
                    hresp_q     <= 1'b0;
                    if (config_hit && phase_write) begin
                        write_pending <= 1'b1;
                        write_index   <= config_index;
                    end else if (config_hit) begin
                        hrdata_q <= config_read;
                    end
                end
            end else begin
                hreadyout_q <= 1'b1;
                hresp_q     <= 1'b0;
            end
        end
    end

    assign hreadyout = hreadyout_q && !held;
    assign hresp     = hresp_q;
    assign hrdata    = hrdata_q;

    // configuration image, in register order
    assign xfer_config[0]      = config_flat[0];
    assign xfer_config[16:1]   = config_flat[47:32];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_image
            assign xfer_config[17 + 20*g +: 2]  = config_flat[32*(2 + g) +: 2];
            assign xfer_config[19 + 20*g +: 2]  = config_flat[32*(2 + g) + 4 +: 2];
            assign xfer_config[21 + 20*g +: 16] = config_flat[32*(2 + g) + 8 +: 16];
            assign xfer_config[97 + 16*g +: 12] = config_flat[32*(6 + g) +: 12];
            assign xfer_config[109 + 16*g +: 4] = config_flat[32*(6 + g) + 16 +: 4];
            assign xfer_config[161 + 16*g +: 16] = config_flat[32*(10 + g) +: 16];
        end
    endgenerate

    assign xfer_mask = dirty;

    // transfers to the core, one at a time
    // one configuration transfer carries every register written since the
    // last one, so a burst of posted writes reaches the core in one handshake
    always @(*) begin
        written = {REGISTERS{1'b0}};
        if (write_pending) begin
            written[write_index] = 1'b1;
        end
    end

    assign issue_software = !req_q && wait_q && !wait_issued && core_up;
    assign issue_config   = !req_q && !issue_software && (|dirty);
    assign config_taken   = xfer_taken && (kind_q == KIND_WRITE);

    // cfg_needed crosses beside the acknowledge and can trail it by a cycle,
    // so it is not looked at for two cycles after a resend completes
    assign resend_start = cfg_needed && !resend_pending && (holdoff == 2'd0);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            dirty             <= {REGISTERS{1'b0}};
            resend_pending    <= 1'b0;
            holdoff           <= 2'd0;
            req_q             <= 1'b0;
            inflight_software <= 1'b0;
            inflight_full     <= 1'b0;
            wait_issued       <= 1'b0;
            kind_q            <= KIND_WRITE;
            addr_q            <= 16'd0;
            wdata_q           <= 16'd0;
        end else begin
            if (holdoff != 2'd0) begin
                holdoff <= holdoff - 2'd1;
            end

            if (!wait_q) begin
                wait_issued <= 1'b0;
            end

            if (issue_software) begin
                req_q             <= 1'b1;
                inflight_software <= 1'b1;
                wait_issued       <= 1'b1;
                kind_q            <= wait_kind;
                addr_q            <= wait_addr;
                wdata_q           <= hwdata[15:0];
            end else if (issue_config) begin
                req_q             <= 1'b1;
                inflight_software <= 1'b0;
                kind_q            <= KIND_WRITE;
            end else if (xfer_done) begin
                req_q <= 1'b0;
            end

            if (config_taken) begin
                inflight_full <= &dirty;
            end

            // an error means the core went into reset, so its copy is gone
            if (resend_start || (xfer_done && xfer_error)) begin
                dirty          <= {REGISTERS{1'b1}};
                resend_pending <= 1'b1;
            end else begin
                if (config_taken) begin
                    dirty <= written;
                end else begin
                    dirty <= dirty | written;
                end
                if (xfer_done && !inflight_software && inflight_full) begin
                    resend_pending <= 1'b0;
                    holdoff        <= 2'd3;
                end
            end
        end
    end

    assign xfer_req   = req_q;
    assign xfer_kind  = kind_q;
    assign xfer_addr  = addr_q;
    assign xfer_wdata = wdata_q;

endmodule
