`timescale 1ns/1ps
module bist_fault_tb;

    reg         clk = 1'b0;
    reg         rst_pin = 1'b0;
    reg         bist_mode = 1'b0;
    reg         bist_start = 1'b0;
    wire        rst_n;
    wire        bist_active;
    wire        bist_hold;
    wire        bist_clear;
    wire        bist_en_a;
    wire        bist_en_b;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire        bist_wdata;
    wire        bist_cmp;
    wire        bist_exp;
    wire [15:0] ram_fail;
    wire        bist_done;
    wire        bist_fail;
    wire [31:0] b_dout [0:7];
    wire [15:0] cal_dout [0:7];
    integer     cycles;
    reg  [15:0] expected_ram_fail;

    always #4.158 clk = ~clk;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (rst_pin),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    mbist_ctrl u_ctrl (
        .clk         (clk),
        .free_clk    (clk),
        .rst_n       (rst_n),
        .bist_mode   (bist_mode),
        .bist_start  (bist_start),
        .bist_active (bist_active),
        .bist_clear  (bist_clear),
        .bist_en_a   (bist_en_a),
        .bist_en_b   (bist_en_b),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_cmp    (bist_cmp),
        .bist_exp    (bist_exp),
        .ram_fail    (ram_fail),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_hold   (bist_hold)
    );

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_ram
            hit_bank u_bank (
                .clk           (clk),
                .rst_n         (rst_n),
                .a_men         (1'b0),
                .a_addr        (9'd0),
                .a_din         (32'd0),
                .b_men         (1'b0),
                .b_addr        (9'd0),
                .b_dout        (b_dout[g]),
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
                .bist_ram_fail (ram_fail[g])
            );

            cal_ram u_cal (
                .clk           (clk),
                .rst_n         (rst_n),
                .men           (1'b0),
                .wen           (1'b0),
                .addr          (9'd0),
                .din           (16'd0),
                .dout          (cal_dout[g]),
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
                .bist_ram_fail (ram_fail[8 + g])
            );
        end
    endgenerate

    // planted faults
`ifdef FAULT_BANK
    defparam g_ram[`FAULT_BANK].u_bank.u_sram.STUCK_ENABLE   = 1;
    defparam g_ram[`FAULT_BANK].u_bank.u_sram.STUCK_B_OUTPUT = `FAULT_B_OUTPUT;
    defparam g_ram[`FAULT_BANK].u_bank.u_sram.STUCK_ADDR     = `FAULT_ADDR;
    defparam g_ram[`FAULT_BANK].u_bank.u_sram.STUCK_BIT      = `FAULT_BIT;
    defparam g_ram[`FAULT_BANK].u_bank.u_sram.STUCK_VALUE    = `FAULT_VALUE;
`endif
`ifdef FAULT_CAL
    defparam g_ram[`FAULT_CAL].u_cal.u_sram.STUCK_ENABLE = 1;
    defparam g_ram[`FAULT_CAL].u_cal.u_sram.STUCK_ADDR   = `FAULT_ADDR;
    defparam g_ram[`FAULT_CAL].u_cal.u_sram.STUCK_BIT    = `FAULT_BIT;
    defparam g_ram[`FAULT_CAL].u_cal.u_sram.STUCK_VALUE  = `FAULT_VALUE;
`endif

    initial begin
        expected_ram_fail = `EXPECT_RAM_FAIL;
        repeat (10) @(posedge clk);
        rst_pin <= 1'b1;
        bist_mode <= 1'b1;
        repeat (10) @(posedge clk);
        bist_start <= 1'b1;
        cycles = 0;
        while (!bist_done && (cycles < 12000)) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("bist_done %b after %0d cycles, bist_fail %b, ram_fail %h, expected %h",
                 bist_done, cycles, bist_fail, ram_fail, expected_ram_fail);
        if ((bist_done === 1'b1) && (cycles <= 11000) && (ram_fail === expected_ram_fail) &&
            (bist_fail === (expected_ram_fail != 16'd0))) begin
            $display("CASE PASS");
        end else begin
            $display("CASE FAIL");
        end
        $finish;
    end

endmodule
