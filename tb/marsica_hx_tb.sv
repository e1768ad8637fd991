`timescale 1ns/1ps

module marsica_hx_tb;

  localparam int LINES = 65536;
  localparam int STATIONS = 4;
  localparam longint DRAIN_LIMIT = 200000;
  localparam longint BIST_LIMIT = 20000;
  localparam longint BIST_CYCLES = 11000;
  // March C- makes 10 accesses per word, on 512 words of port A and then of port B
  localparam longint BIST_MIN_CYCLES = 10 * 512 * 2;
  localparam int RESEND_CYCLES = 512;
  localparam int AHB_WAIT_LIMIT = 24;
  localparam longint WATCHDOG_CYCLES = 1000000;
  localparam int FAILURE_LIMIT = 10;

  localparam logic [95:0] STIM_END = {96{1'b1}};
  localparam logic [63:0] EXP_END = {64{1'b1}};

  // no case line holds these, so they mark a missing file or a missing end line
  localparam logic [95:0] STIM_NONE = {24{4'hE}};
  localparam logic [63:0] EXP_NONE = {16{4'hE}};

  localparam logic [7:0] OP_LINK = 8'h01;
  localparam logic [7:0] OP_CAND = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_AHBW = 8'h05;
  localparam logic [7:0] OP_AHBR = 8'h06;
  localparam logic [7:0] OP_SEGREADY = 8'h07;
  localparam logic [7:0] OP_CRESET = 8'h08;
  localparam logic [7:0] OP_HRESET = 8'h09;
  localparam logic [7:0] OP_PAUSE = 8'h0A;
  localparam logic [7:0] OP_RESUME = 8'h0B;
  localparam logic [7:0] OP_CHECK = 8'h0C;
  localparam logic [7:0] OP_LATENCY = 8'h0D;
  localparam logic [7:0] OP_RATE = 8'h0E;
  localparam logic [7:0] OP_BISTRUN = 8'h0F;
  localparam logic [7:0] OP_LINKCHK = 8'h10;
  localparam logic [7:0] OP_MARK = 8'h11;
  localparam logic [7:0] OP_EXPIRE = 8'h12;
  localparam logic [7:0] OP_CANDCHK = 8'h13;
  localparam logic [7:0] OP_TAKEAT = 8'h14;

  // clocks
  real period_ns = 8.316;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #10 hclk = ~hclk;

  // ports
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [3:0] link_valid = '0;
  logic [3:0][31:0] link_data = '0;
  wire [3:0] link_ready;

  logic cand_valid = 1'b0;
  logic [39:0] cand_data = '0;
  wire cand_ready;

  wire [3:0] seg_valid;
  wire [3:0][47:0] seg_data;
  logic [3:0] seg_ready = '1;

  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // hready comes from another slave only while that slave holds a data phase
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_phase ? other_ready : hreadyout;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;

  marsica_hx dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_ready(link_ready[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_ready(link_ready[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_ready(link_ready[2]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_ready(link_ready[3]),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .seg0_valid(seg_valid[0]),
    .seg0_data(seg_data[0]),
    .seg0_ready(seg_ready[0]),
    .seg1_valid(seg_valid[1]),
    .seg1_data(seg_data[1]),
    .seg1_ready(seg_ready[1]),
    .seg2_valid(seg_valid[2]),
    .seg2_data(seg_data[2]),
    .seg2_ready(seg_ready[2]),
    .seg3_valid(seg_valid[3]),
    .seg3_data(seg_data[3]),
    .seg3_ready(seg_ready[3]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // case files
  string test_name = "";
  logic [95:0] stim_mem [LINES];
  logic [63:0] exp_mem [LINES];

  // failures
  int failures = 0;
  longint cycle = 0;

  task automatic finish_failed();
    $display("BENCH FAIL: test %s stopped after %0d failure(s)", test_name, failures);
    $error("test %s failed", test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: test %s, %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (failures >= FAILURE_LIMIT)
      finish_failed();
  endtask

  function automatic string describe(input logic [47:0] word);
    string ending;
    if (word[47]) begin
      ending = "";
      if (word[2:0] == 3'd1)
        ending = ", time-out";
      else if (word[2:0] != 3'd0)
        ending = $sformatf(", end code %0d", word[2:0]);
      return $sformatf("%012h (end, tag %0d, crossing %0d, %0d hits%s)", word, word[46:39], word[38:34],
                       word[18:3], ending);
    end
    return $sformatf("%012h (hit, tag %0d, crossing %0d, group %0d, layer %0d, tube %0d, radius %0d, class %0d)",
                     word, word[46:39], word[38:34], word[33], word[32:31], word[30:19], word[18:3], word[2:0]);
  endfunction

  // link and candidate queues
  logic [31:0] link_word [STATIONS][LINES];
  logic [15:0] link_idle [STATIONS][LINES];
  int link_head [STATIONS];
  int link_tail [STATIONS];
  int link_wait [STATIONS];
  bit link_offer [STATIONS];
  bit link_paused [STATIONS];

  logic [39:0] cand_word [LINES];
  logic [15:0] cand_idle [LINES];
  logic [7:0] cand_crossing [LINES];
  bit cand_dropped [LINES];
  int cand_head = 0;
  int cand_tail = 0;
  int cand_wait = -1;
  bit cand_offer = 1'b0;
  int source_drops = 0;

  // crossing counts of the links as the block keeps them, for the source's own test
  bit link_started [STATIONS];
  logic [7:0] link_count [STATIONS];

  // A time-out point is placed by the script's timing alone, so the link word after it must be
  // taken exactly the given number of cycles after the candidate queued before it. A timed point
  // (OP_TAKEAT) is the same check without a time-out: it pins a link word's take to a candidate's.
  longint cand_cycle [LINES];
  int expire_word [STATIONS];
  int expire_cand [STATIONS];
  int expire_cycles [STATIONS];

  initial begin
    for (int s = 0; s < STATIONS; s++) begin
      link_head[s] = 0;
      link_tail[s] = 0;
      link_wait[s] = -1;
      link_offer[s] = 1'b0;
      link_paused[s] = 1'b0;
      link_started[s] = 1'b0;
      expire_word[s] = -1;
    end
  end

  function automatic bit queues_empty();
    for (int s = 0; s < STATIONS; s++)
      if (link_head[s] != link_tail[s])
        return 1'b0;
    return cand_head == cand_tail;
  endfunction

  task automatic flush_queues();
    for (int s = 0; s < STATIONS; s++) begin
      link_head[s] = link_tail[s];
      link_started[s] = 1'b0;
      link_wait[s] = -1;
      link_offer[s] = 1'b0;
      expire_word[s] = -1;
    end
    cand_head = cand_tail;
    cand_wait = -1;
    cand_offer = 1'b0;
  endtask

  task automatic check_expire(input int s);
    if (link_head[s] != expire_word[s])
      return;
    expire_word[s] = -1;
    if (expire_cand[s] >= cand_head)
      fail($sformatf("link%0d: word after the timed point taken before its candidate", s));
    else if (cycle - cand_cycle[expire_cand[s]] != longint'(expire_cycles[s]))
      fail($sformatf("link%0d: word after the timed point taken %0d cycles after its candidate, the script needs %0d",
                     s, cycle - cand_cycle[expire_cand[s]], expire_cycles[s]));
  endtask

  // segment ready patterns
  logic [31:0] ready_lfsr [STATIONS];
  int ready_chance [STATIONS];

  initial begin
    for (int s = 0; s < STATIONS; s++) begin
      ready_lfsr[s] = 32'h1;
      ready_chance[s] = 256;
    end
  end

  // expectations of the current epoch
  int epoch = 0;
  int epoch_start = 0;
  int epoch_end = 0;
  int station_list [STATIONS][LINES];
  int station_count [STATIONS];
  int station_first [STATIONS];
  bit exp_taken [LINES];

  // Words of kind 2 belong to a candidate that may also be dropped as stale: all of its words
  // come, or none.
  bit exp_optional [LINES];
  int optional_words [256];
  int optional_taken [256];

  function automatic bit exp_stop(input int index);
    return index >= LINES || exp_mem[index] == EXP_END || exp_mem[index] == EXP_NONE;
  endfunction

  task automatic load_epoch();
    int station;
    for (int s = 0; s < STATIONS; s++) begin
      station_count[s] = 0;
      station_first[s] = 0;
    end
    epoch_end = epoch_start;
    while (!exp_stop(epoch_end) && exp_mem[epoch_end][63:60] != 4'd1) begin
      station = int'(exp_mem[epoch_end][51:48]);
      exp_optional[epoch_end] = exp_mem[epoch_end][63:60] == 4'd2;
      if ((exp_mem[epoch_end][63:60] != 4'd0 && !exp_optional[epoch_end]) || station >= STATIONS)
        fail($sformatf("expectation %0d is not a segment word: %016h", epoch_end + 1, exp_mem[epoch_end]));
      else begin
        station_list[station][station_count[station]] = epoch_end;
        station_count[station]++;
      end
      exp_taken[epoch_end] = 1'b0;
      epoch_end++;
    end
  endtask

  function automatic void count_optional();
    for (int tag = 0; tag < 256; tag++) begin
      optional_words[tag] = 0;
      optional_taken[tag] = 0;
    end
    for (int index = epoch_start; index < epoch_end; index++) begin
      if (exp_optional[index]) begin
        optional_words[exp_mem[index][46:39]]++;
        if (exp_taken[index])
          optional_taken[exp_mem[index][46:39]]++;
      end
    end
  endfunction

  // candidates of the epoch that may be dropped as stale and have sent no word
  function automatic int optional_dropped();
    int dropped = 0;
    count_optional();
    for (int tag = 0; tag < 256; tag++)
      if (optional_words[tag] != 0 && optional_taken[tag] == 0)
        dropped++;
    return dropped;
  endfunction

  task automatic check_epoch(input string when);
    int missing = 0;
    int index;
    count_optional();
    for (int s = 0; s < STATIONS; s++) begin
      for (int i = station_first[s]; i < station_count[s]; i++) begin
        index = station_list[s][i];
        if (!exp_taken[index] && !(exp_optional[index] && optional_taken[exp_mem[index][46:39]] == 0)) begin
          if (missing < 16)
            $display("  missing on seg%0d: %s (expectation %0d)", s, describe(exp_mem[index][47:0]), index + 1);
          missing++;
        end
      end
    end
    if (missing != 0)
      fail($sformatf("%0d expected word(s) not received at %s, epoch %0d", missing, when, epoch));
  endtask

  // latency and rate
  longint accepted = 0;
  bit latency_armed = 1'b0;
  bit latency_waiting = 1'b0;
  logic [7:0] latency_tag;
  longint latency_start;
  string latency_figure = "first_hit_cycles";
  int latency_limit = -1;

  bit rate_active = 1'b0;
  longint rate_first;
  longint rate_last;
  longint rate_count;
  longint rate_start = -1;
  longint rate_end = -1;
  int ends_seen [256];
  bit road_ended [STATIONS][256];
  longint number_of_tag [256];

  // wait limit on the next word of every road in flight
  bit tag_live [256];
  longint road_deadline [STATIONS][256];
  longint wait_deadline = -1;
  int wait_limit = 0;

  initial begin
    for (int s = 0; s < STATIONS; s++)
      for (int tag = 0; tag < 256; tag++)
        road_deadline[s][tag] = -1;
  end

  task automatic arm_wait_limit(input int cycles);
    int index;
    int roads = 0;
    logic [7:0] tag;
    wait_limit = cycles;
    wait_deadline = cycle + longint'(cycles);
    for (int s = 0; s < STATIONS; s++) begin
      for (int i = station_first[s]; i < station_count[s]; i++) begin
        index = station_list[s][i];
        tag = exp_mem[index][46:39];
        if (!exp_taken[index] && tag_live[tag] && !road_ended[s][tag] && road_deadline[s][tag] < 0) begin
          road_deadline[s][tag] = wait_deadline;
          roads++;
        end
      end
    end
    if (roads == 0)
      fail("wait limit set with no road in flight");
  endtask

  task automatic check_wait_limit();
    if (wait_deadline < 0 || cycle < wait_deadline)
      return;
    for (int s = 0; s < STATIONS; s++) begin
      for (int tag = 0; tag < 256; tag++) begin
        if (road_deadline[s][tag] >= 0)
          fail($sformatf("seg%0d: no word of tag %0d within the wait limit of %0d cycles", s, tag, wait_limit));
        road_deadline[s][tag] = -1;
      end
    end
    wait_deadline = -1;
  endtask

  // a timed candidate must meet no other traffic
  task automatic check_alone();
    int index;
    int words = 0;
    int link_words = 0;
    for (int s = 0; s < STATIONS; s++) begin
      link_words += link_tail[s] - link_head[s];
      for (int i = station_first[s]; i < station_count[s]; i++) begin
        index = station_list[s][i];
        if (!exp_taken[index] && tag_live[exp_mem[index][46:39]])
          words++;
      end
    end
    if (words != 0 || link_words != 0)
      fail($sformatf("timed candidate taken with %0d output word(s) of earlier candidates and %0d link word(s) to come",
                     words, link_words));
  endtask

  task automatic candidate_taken();
    logic [7:0] tag = accepted[7:0];
    if (latency_armed)
      check_alone();
    ends_seen[tag] = 0;
    number_of_tag[tag] = accepted;
    tag_live[tag] = 1'b1;
    for (int s = 0; s < STATIONS; s++)
      road_ended[s][tag] = 1'b0;
    if (latency_armed) begin
      latency_armed = 1'b0;
      latency_waiting = 1'b1;
      latency_tag = tag;
      latency_start = cycle;
    end
    accepted++;
  endtask

  task automatic candidate_finished(input logic [7:0] tag);
    if (!rate_active)
      return;
    if (number_of_tag[tag] == rate_first)
      rate_start = cycle;
    if (number_of_tag[tag] == rate_last)
      rate_end = cycle;
    if (rate_start >= 0 && rate_end >= 0) begin
      rate_active = 1'b0;
      if (rate_end < rate_start)
        fail($sformatf("last measured candidate ended at cycle %0d, before the warm-up one at %0d", rate_end, rate_start));
      else
        $display("FIGURE cycles_per_candidate %0d", (rate_end - rate_start + rate_count - 1) / rate_count);
    end
  endtask

  // output words
  longint last_take = 0;
  longint words_checked = 0;

  task automatic take_word(input int s, input logic [47:0] word);
    int found = -1;
    int index;
    logic [7:0] tag = word[46:39];

    for (int i = station_first[s]; i < station_count[s]; i++) begin
      index = station_list[s][i];
      if (!exp_taken[index] && exp_mem[index][47:0] == word) begin
        found = i;
        break;
      end
    end

    if (found < 0) begin
      string expected = "none";
      for (int i = station_first[s]; i < station_count[s]; i++) begin
        index = station_list[s][i];
        if (!exp_taken[index] && exp_mem[index][46:39] == tag) begin
          expected = describe(exp_mem[index][47:0]);
          break;
        end
      end
      fail($sformatf("unexpected word on seg%0d: %s, next expected for tag %0d: %s", s, describe(word), tag, expected));
    end else begin
      for (int i = station_first[s]; i < found; i++) begin
        index = station_list[s][i];
        if (!exp_taken[index] && exp_mem[index][46:39] == tag && !exp_mem[index][47]
            && (word[47] || exp_mem[index][33] == word[33])) begin
          fail($sformatf("order on seg%0d: received %s, but %s comes first", s, describe(word),
                         describe(exp_mem[index][47:0])));
          break;
        end
      end
      exp_taken[station_list[s][found]] = 1'b1;
      while (station_first[s] < station_count[s] && exp_taken[station_list[s][station_first[s]]])
        station_first[s]++;
    end

    if (road_deadline[s][tag] >= 0) begin
      if (cycle > road_deadline[s][tag])
        fail($sformatf("seg%0d: %s came after the wait limit of %0d cycles", s, describe(word), wait_limit));
      road_deadline[s][tag] = -1;
    end

    if (!word[47] && road_ended[s][tag])
      fail($sformatf("seg%0d: hit word after the end word of its road: %s", s, describe(word)));
    road_ended[s][tag] = word[47];

    if (word[47]) begin
      ends_seen[tag]++;
      if (ends_seen[tag] == STATIONS)
        candidate_finished(tag);
    end else if (latency_waiting && tag == latency_tag) begin
      latency_waiting = 1'b0;
      $display("FIGURE %s %0d", latency_figure, cycle - latency_start);
      if (latency_limit >= 0 && cycle - latency_start > longint'(latency_limit))
        fail($sformatf("first hit of tag %0d taken %0d cycles after its candidate, limit %0d", tag,
                       cycle - latency_start, latency_limit));
    end
  endtask

  // core_clk side
  int core_reset_edges = 0;
  int bist_edges = 0;
  bit core_checks = 1'b0;
  bit [3:0] seg_waiting = '0;
  logic [3:0][47:0] seg_held;
  int reopen_count = -1;
  bit [4:0] reopen_seen;
  logic bist_done_last = 1'b0;
  logic bist_fail_last = 1'b0;
  logic bist_start_last = 1'b0;
  int bist_start_recent = 0;
  longint bist_low_since = -1;

  task automatic core_sample();
    cycle++;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    bist_edges = bist_mode ? bist_edges + 1 : 0;
    if (core_reset_edges > 3)
      core_checks = 1'b1;

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no end of script after %0d cycles", WATCHDOG_CYCLES));
      finish_failed();
    end

    if (core_checks && $isunknown({link_ready, cand_ready, seg_valid, seg_data, scan_out, bist_done, bist_fail}))
      fail($sformatf("X on a core output: link_ready %b cand_ready %b seg_valid %b bist_done %b bist_fail %b",
                     link_ready, cand_ready, seg_valid, bist_done, bist_fail));

    // closed ports
    if (core_reset_edges > 3 && (link_ready != '0 || cand_ready || seg_valid != '0))
      fail($sformatf("%0d cycles into core reset: link_ready %b cand_ready %b seg_valid %b",
                     core_reset_edges, link_ready, cand_ready, seg_valid));
    if (bist_edges > 4 && (link_ready != '0 || cand_ready))
      fail($sformatf("%0d cycles into BIST mode: link_ready %b cand_ready %b", bist_edges, link_ready, cand_ready));

    // waiting output words
    for (int s = 0; s < STATIONS; s++) begin
      if (seg_waiting[s] && core_rst_n) begin
        if (!seg_valid[s])
          fail($sformatf("seg%0d_valid dropped before %s was taken", s, describe(seg_held[s])));
        else if (seg_data[s] !== seg_held[s])
          fail($sformatf("seg%0d_data changed from %s to %s before it was taken", s, describe(seg_held[s]),
                         describe(seg_data[s])));
      end
      seg_waiting[s] = seg_valid[s] && !seg_ready[s];
      seg_held[s] = seg_data[s];
    end

    // transfers
    for (int s = 0; s < STATIONS; s++) begin
      if (link_offer[s] && link_ready[s]) begin
        check_expire(s);
        if (link_data[s][31]) begin
          link_count[s] = link_started[s] ? link_count[s] + 8'd1 : {3'd0, link_data[s][4:0]};
          link_started[s] = 1'b1;
        end
        link_head[s]++;
        link_offer[s] = 1'b0;
        link_wait[s] = -1;
      end
    end
    if (cand_offer && cand_ready) begin
      cand_cycle[cand_head] = cycle;
      cand_head++;
      cand_offer = 1'b0;
      cand_wait = -1;
      candidate_taken();
    end
    // Until the core reset has been low for three cycles after power-up, the
    // registers behind the ports hold whatever they powered up with
    // (Marsica-HX interface, section Clocks and resets), so no word is taken.
    for (int s = 0; s < STATIONS; s++) begin
      if (core_checks && seg_valid[s] && seg_ready[s]) begin
        last_take = cycle;
        words_checked++;
        take_word(s, seg_data[s]);
      end
    end
    check_wait_limit();

    // ports reopen after a core reset
    if (reopen_count >= 0) begin
      reopen_count = hresetn && !bist_mode ? reopen_count + 1 : 0;
      reopen_seen |= {cand_ready, link_ready};
      if (&reopen_seen)
        reopen_count = -1;
      else if (reopen_count > RESEND_CYCLES + 16) begin
        fail($sformatf("ports still closed %0d cycles after the core reset: link_ready seen %b, cand_ready seen %b",
                       RESEND_CYCLES + 16, reopen_seen[3:0], reopen_seen[4]));
        reopen_count = -1;
      end
    end

    // bist flags hold
    if (bist_start && !bist_start_last)
      bist_start_recent = 16;
    else if (bist_start_recent > 0)
      bist_start_recent--;
    if (core_checks && core_rst_n && core_reset_edges == 0 && bist_start_recent == 0 && bist_done_last
        && (!bist_done || bist_fail != bist_fail_last))
      fail($sformatf("BIST result changed without a start: bist_done %b to %b, bist_fail %b to %b",
                     bist_done_last, bist_done, bist_fail_last, bist_fail));

    // run length, from the start that cleared bist_done to its rise
    if (!core_rst_n || core_reset_edges != 0)
      bist_low_since = -1;
    else if (bist_done_last && !bist_done)
      bist_low_since = cycle;
    else if (!bist_done_last && bist_done && bist_low_since >= 0) begin
      if (cycle - bist_low_since < BIST_MIN_CYCLES)
        fail($sformatf("bist_done rose %0d cycles after the start, March C- on both ports takes at least %0d",
                       cycle - bist_low_since, BIST_MIN_CYCLES));
      else if (cycle - bist_low_since > BIST_CYCLES + 16)
        fail($sformatf("BIST took %0d cycles", cycle - bist_low_since));
      bist_low_since = -1;
    end
    bist_done_last = bist_done;
    bist_fail_last = bist_fail;
    bist_start_last = bist_start;
  endtask

  // The links run on while cand_ready is low, so a queued candidate ages. The source drops one
  // that would be first offered more than 16 crossings behind a link (Marsica-HX interface, section
  // Crossing extension), and the script marks each one it drops.
  task automatic first_offer();
    logic [7:0] difference;
    int gap;
    int behind = 0;
    int ahead = 0;
    int behind_link = 0;
    int ahead_link = 0;
    for (int s = 0; s < STATIONS; s++) begin
      if (!link_started[s])
        continue;
      difference = link_count[s] - cand_crossing[cand_head];
      gap = int'($signed(difference));
      if (gap > behind) begin
        behind = gap;
        behind_link = s;
      end
      if (-gap > ahead) begin
        ahead = -gap;
        ahead_link = s;
      end
    end

    if (ahead > 15)
      fail($sformatf("candidate %0d first offered %0d crossings ahead of link%0d", cand_head + 1, ahead, ahead_link));
    if (behind > 16) begin
      if (!cand_dropped[cand_head])
        fail($sformatf("candidate %0d would be first offered %0d crossings behind link%0d, so the source drops it, but the script has it taken",
                       cand_head + 1, behind, behind_link));
      cand_head++;
      cand_wait = -1;
      source_drops++;
    end else begin
      if (cand_dropped[cand_head])
        fail($sformatf("candidate %0d first offered %0d crossings behind link%0d, where the script has the source drop it",
                       cand_head + 1, behind, behind_link));
      cand_offer = 1'b1;
    end
  endtask

  task automatic core_drive();
    for (int s = 0; s < STATIONS; s++) begin
      if (link_paused[s])
        link_offer[s] = 1'b0;
      else if (!link_offer[s] && link_head[s] != link_tail[s]) begin
        if (link_wait[s] < 0)
          link_wait[s] = int'(link_idle[s][link_head[s]]);
        if (link_wait[s] == 0)
          link_offer[s] = 1'b1;
        else
          link_wait[s]--;
      end
      link_valid[s] = link_offer[s];
      if (link_offer[s])
        link_data[s] = link_word[s][link_head[s]];
    end

    if (!cand_offer && cand_head != cand_tail) begin
      if (cand_wait < 0)
        cand_wait = int'(cand_idle[cand_head]);
      if (cand_wait == 0)
        first_offer();
      else
        cand_wait--;
    end
    cand_valid = cand_offer;
    if (cand_offer)
      cand_data = cand_word[cand_head];

    // eight steps a cycle keep successive samples from being shifted copies
    for (int s = 0; s < STATIONS; s++) begin
      for (int step = 0; step < 8; step++)
        ready_lfsr[s] = {1'b0, ready_lfsr[s][31:1]} ^ (ready_lfsr[s][0] ? 32'h80200003 : 32'h0);
      seg_ready[s] = ready_chance[s] >= 256 || int'(ready_lfsr[s][7:0]) < ready_chance[s];
    end
  endtask

  // registered outputs must not move between the snapshot and the next edge
  logic [202:0] registered_outputs;

  task automatic check_registered();
    if (core_checks && core_rst_n && core_reset_edges == 0
        && {link_ready, cand_ready, seg_valid, seg_data, bist_done, bist_fail} !== registered_outputs)
      fail($sformatf("a registered output changed between clock edges: link_ready %b cand_ready %b seg_valid %b",
                     link_ready, cand_ready, seg_valid));
  endtask

  // inputs change 2 ns after the edge, the script acts at 1 ns
  initial begin
    forever begin
      @(posedge core_clk);
      check_registered();
      core_sample();
      #1.5;
      registered_outputs = {link_ready, cand_ready, seg_valid, seg_data, bist_done, bist_fail};
      #0.5;
      core_drive();
    end
  end

  // hclk side
  int hreset_edges = 0;
  bit ahb_checks = 1'b0;
  bit data_phase = 1'b0;
  bit error_first = 1'b0;
  int wait_states = 0;

  task automatic ahb_sample();
    hreset_edges = hresetn ? 0 : hreset_edges + 1;
    if (hreset_edges > 3) begin
      ahb_checks = 1'b1;
      if (!hreadyout || hresp)
        fail($sformatf("%0d hclk cycles into AHB reset: hreadyout %b hresp %b", hreset_edges, hreadyout, hresp));
      data_phase = 1'b0;
      error_first = 1'b0;
      wait_states = 0;
    end else if (ahb_checks) begin
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("X on hreadyout %b or hresp %b", hreadyout, hresp));
      if (data_phase) begin
        if (hreadyout) begin
          if (hresp && !error_first)
            fail("ERROR response without its first cycle (hreadyout low)");
          else if (!hresp && error_first)
            fail("ERROR response not held for its second cycle");
          data_phase = 1'b0;
          error_first = 1'b0;
          wait_states = 0;
        end else if (error_first)
          fail($sformatf("second cycle of an ERROR response with hreadyout low, hresp %b", hresp));
        else if (hresp)
          error_first = 1'b1;
        else begin
          wait_states++;
          if (wait_states == AHB_WAIT_LIMIT + 1)
            fail($sformatf("more than %0d wait states", AHB_WAIT_LIMIT));
        end
      end else if (!hreadyout || hresp)
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      if (hsel && htrans[1] && hready)
        data_phase = 1'b1;
    end
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      ahb_sample();
    end
  end

  // AHB-Lite master
  typedef struct {
    bit other;
    int hold;
    logic [15:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
    bit error_expected;
    bit compare;
    bit plus_dropped;
    int command;
  } ahb_transfer_t;

  localparam bit DOMAIN_CORE = 1'b0;
  localparam bit DOMAIN_HCLK = 1'b1;
  bit script_domain = DOMAIN_CORE;

  task automatic align_core();
    if (script_domain != DOMAIN_CORE) begin
      @(posedge core_clk);
      #1;
      script_domain = DOMAIN_CORE;
    end
  endtask

  task automatic align_hclk();
    if (script_domain != DOMAIN_HCLK) begin
      @(posedge hclk);
      #1;
      script_domain = DOMAIN_HCLK;
    end
  endtask

  task automatic ahb_address(input ahb_transfer_t transfer);
    hsel = !transfer.other;
    htrans = 2'b10;
    haddr = transfer.addr;
    hwrite = transfer.write;
    hsize = transfer.size;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  function automatic string response_name(input logic error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic ahb_complete(input ahb_transfer_t transfer);
    string kind = "read";
    logic [31:0] expected = transfer.data;
    if (transfer.write)
      kind = "write";
    if (transfer.plus_dropped)
      expected = expected + 32'(optional_dropped());

    if (hresp != transfer.error_expected)
      fail($sformatf("AHB %s of %04h (command %0d): %s expected, %s received", kind, transfer.addr,
                     transfer.command, response_name(transfer.error_expected), response_name(hresp)));
    else if (!transfer.write && !hresp && transfer.compare && hrdata !== expected)
      fail($sformatf("AHB read of %04h (command %0d): expected %08h, received %08h", transfer.addr,
                     transfer.command, expected, hrdata));
  endtask

  // consecutive AHB commands run back to back. Beyond the case format, arg[3] selects arg[2:0] as
  // hsize and arg[15:8] is the number of cycles that another slave holds hready low first. The
  // channel holds flags: ERROR expected, no compare, and read the value plus the candidates that
  // may be dropped as stale and sent nothing.
  task automatic ahb_sequence(inout int pc);
    ahb_transfer_t list [$];
    ahb_transfer_t transfer;
    int address_index = 0;
    int data_index = -1;
    int hold_left = 0;
    bit started;

    while (pc < LINES && (stim_mem[pc][95:88] == OP_AHBW || stim_mem[pc][95:88] == OP_AHBR)) begin
      transfer.hold = int'(stim_mem[pc][79:72]);
      transfer.addr = stim_mem[pc][47:32];
      transfer.write = stim_mem[pc][95:88] == OP_AHBW;
      transfer.size = stim_mem[pc][67] ? stim_mem[pc][66:64] : 3'd2;
      transfer.data = stim_mem[pc][31:0];
      transfer.error_expected = stim_mem[pc][80];
      transfer.compare = !stim_mem[pc][81];
      transfer.plus_dropped = stim_mem[pc][82];
      transfer.command = pc + 1;
      if (transfer.hold > 0) begin
        transfer.other = 1'b1;
        list.push_back(transfer);
      end
      transfer.other = 1'b0;
      list.push_back(transfer);
      pc++;
    end

    align_hclk();
    ahb_address(list[0]);
    while (address_index < list.size() || data_index >= 0) begin
      @(posedge hclk);
      started = 1'b0;
      if (data_index >= 0) begin
        if (list[data_index].other) begin
          if (other_ready)
            data_index = -1;
        end else if (hreadyout) begin
          ahb_complete(list[data_index]);
          data_index = -1;
        end
      end
      if (address_index < list.size() && hready) begin
        data_index = address_index;
        address_index++;
        started = 1'b1;
      end
      #1;

      if (started) begin
        if (list[data_index].other) begin
          // the other slave's write data is the complement of the next write, to expose early sampling
          other_phase = 1'b1;
          hold_left = list[data_index].hold;
          other_ready = hold_left == 0;
          hwdata = ~list[data_index].data;
        end else begin
          other_phase = 1'b0;
          other_ready = 1'b1;
          if (list[data_index].write)
            hwdata = list[data_index].data;
        end
      end else if (data_index >= 0 && list[data_index].other) begin
        hold_left--;
        other_ready = hold_left <= 0;
      end else if (data_index < 0) begin
        other_phase = 1'b0;
        other_ready = 1'b1;
      end

      if (address_index < list.size())
        ahb_address(list[address_index]);
      else
        ahb_idle();
    end
    other_phase = 1'b0;
    other_ready = 1'b1;
    script_domain = DOMAIN_HCLK;
  endtask

  // script commands
  task automatic drain(input int quiet);
    longint start = cycle;
    align_core();
    while (!(queues_empty() && cycle - last_take >= longint'(quiet))) begin
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("DRAIN not done after %0d cycles: links %0d %0d %0d %0d and %0d candidates queued, last output word in cycle %0d",
                       DRAIN_LIMIT, link_tail[0] - link_head[0], link_tail[1] - link_head[1], link_tail[2] - link_head[2],
                       link_tail[3] - link_head[3], cand_tail - cand_head, last_take));
        finish_failed();
      end
      @(posedge core_clk);
      #1;
    end
  endtask

  // The ports may take words for three cycles after the pin falls. A delayed reset keeps
  // offering them for those cycles, so that a word is taken right before the reset acts.
  task automatic core_reset(input int cycles, input int delay);
    int open_cycles = 0;
    if (delay == 0)
      align_core();
    else begin
      repeat (delay) @(posedge core_clk);
      #1;
      open_cycles = 3;
    end
    core_rst_n = 1'b0;
    if (open_cycles > 0) begin
      repeat (open_cycles) @(posedge core_clk);
      #1;
    end
    flush_queues();
    repeat (cycles - open_cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;

    // tags restart and the epoch of the words lost in the reset ends
    if (exp_stop(epoch_end))
      fail($sformatf("core reset %0d has no epoch end in the expectations", epoch + 1));
    else begin
      epoch_start = epoch_end + 1;
      epoch++;
      load_epoch();
    end
    accepted = 0;
    for (int tag = 0; tag < 256; tag++)
      tag_live[tag] = 1'b0;
    reopen_count = 0;
    reopen_seen = '0;
  endtask

  task automatic ahb_reset(input int cycles);
    align_hclk();
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // return when the slave's synchronizer releases, three hclk cycles after the pin, so that the
    // next transfer falls in its first cycle out of reset
    repeat (3) @(posedge hclk);
    #1;
  endtask

  // The release falls offset ns after an hclk edge, and the script goes on in the given cycle after
  // it, so that the next transfer has its address phase in that cycle.
  task automatic ahb_reset_at(input int cycles, input int offset, input int start);
    align_hclk();
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(offset);
    hresetn = 1'b1;
    repeat (start) @(posedge hclk);
    #1;
  endtask

  // With toggle set, bist_start toggles every cycle for longer than a run, so that one of its
  // edges falls in the first cycle after the run ends and starts another. The first pulse lasts
  // one cycle, or two with late set, which moves every later edge by one cycle.
  task automatic bist_run(input logic fail_expected, input bit toggle, input bit late);
    longint start;
    align_core();
    bist_mode = 1'b1;
    repeat (8) @(posedge core_clk);
    #1;
    bist_start = 1'b1;
    start = cycle;
    if (!bist_done)
      bist_low_since = cycle;
    if (toggle) begin
      if (late) begin
        @(posedge core_clk);
        #1;
      end
      repeat (BIST_CYCLES + 16) begin
        @(posedge core_clk);
        #1;
        bist_start = ~bist_start;
      end
      bist_start = 1'b0;
      start = cycle;
    end else begin
      repeat (4) @(posedge core_clk);
      #1;
      bist_start = 1'b0;
      while (bist_done) begin
        if (cycle - start > 20) begin
          fail("bist_done not cleared by bist_start");
          break;
        end
        @(posedge core_clk);
        #1;
      end
    end
    while (!bist_done) begin
      if (cycle - start > BIST_LIMIT) begin
        fail($sformatf("no bist_done %0d cycles after bist_start", BIST_LIMIT));
        finish_failed();
      end
      @(posedge core_clk);
      #1;
    end
    $display("BIST done after %0d cycles, bist_fail %b", cycle - start, bist_fail);
    if (bist_fail !== fail_expected)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, fail_expected));
    bist_mode = 1'b0;
    repeat (8) @(posedge core_clk);
    #1;
  endtask

  task automatic run_script();
    int pc = 0;
    logic [95:0] command;
    logic [7:0] opcode;
    logic [7:0] channel;
    logic [15:0] arg;
    logic [63:0] data;
    int link;
    int reset_cycles;
    int reset_delay;

    while (pc < LINES && stim_mem[pc] != STIM_END) begin
      command = stim_mem[pc];
      opcode = command[95:88];
      channel = command[87:80];
      arg = command[79:64];
      data = command[63:0];
      link = int'(channel);

      if (command == STIM_NONE) begin
        fail($sformatf("stimulus has no end line after command %0d", pc));
        break;
      end
      if ((opcode == OP_LINK || opcode == OP_PAUSE || opcode == OP_RESUME || opcode == OP_LINKCHK
           || opcode == OP_EXPIRE || opcode == OP_TAKEAT) && link >= STATIONS) begin
        fail($sformatf("command %0d: no link %0d", pc + 1, link));
        pc++;
        continue;
      end

      case (opcode)
        OP_LINK: begin
          link_word[link][link_tail[link]] = data[31:0];
          link_idle[link][link_tail[link]] = arg;
          link_tail[link]++;
        end
        OP_CAND: begin
          cand_word[cand_tail] = data[39:0];
          cand_idle[cand_tail] = arg;
          cand_crossing[cand_tail] = data[47:40];
          cand_dropped[cand_tail] = channel[1];
          cand_tail++;
        end
        OP_WAIT: begin
          align_core();
          repeat (int'(arg)) @(posedge core_clk);
          #1;
        end
        OP_DRAIN: drain(int'(arg));
        OP_AHBW, OP_AHBR: begin
          ahb_sequence(pc);
          continue;
        end
        OP_SEGREADY: begin
          for (int s = 0; s < STATIONS; s++) begin
            if (link == 255 || link == s) begin
              ready_chance[s] = int'(arg);
              ready_lfsr[s] = data[31:0] == 32'h0 ? 32'h1 : data[31:0];
            end
          end
        end
        // a channel above 0 delays the reset by that many cycles, and the script goes on meanwhile
        OP_CRESET: begin
          if (channel == 8'd0)
            core_reset(int'(arg), 0);
          else begin
            // the forked call reads these only when it starts, after later commands have been decoded
            reset_cycles = int'(arg);
            reset_delay = int'(channel);
            fork
              core_reset(reset_cycles, reset_delay);
            join_none
          end
        end
        // channel 1 places the release within the cycle (data[7:0] ns after the edge) and picks the
        // cycle after it in which the script goes on (data[15:8])
        OP_HRESET: begin
          if (channel == 8'd1)
            ahb_reset_at(int'(arg), int'(data[7:0]), int'(data[15:8]));
          else
            ahb_reset(int'(arg));
        end
        OP_PAUSE: link_paused[link] = 1'b1;
        OP_RESUME: link_paused[link] = 1'b0;
        OP_CHECK: check_epoch($sformatf("CHECK, command %0d", pc + 1));
        // channel 1 sets a wait limit of arg cycles instead, and channel 2 times a candidate that
        // meets a full duplicate history, against a limit of arg cycles
        OP_LATENCY: begin
          if (channel == 8'd1)
            arm_wait_limit(int'(arg));
          else begin
            latency_armed = 1'b1;
            latency_figure = channel == 8'd2 ? "first_hit_full_cycles" : "first_hit_cycles";
            latency_limit = channel == 8'd2 ? int'(arg) : -1;
          end
        end
        OP_RATE: begin
          rate_active = 1'b1;
          rate_first = arg == 0 ? -1 : accepted + longint'(arg) - 1;
          rate_last = accepted + longint'(arg) + longint'(data[15:0]) - 1;
          rate_count = longint'(data[15:0]);
          rate_start = arg == 0 ? cycle : -1;
          rate_end = -1;
          if (data[15:0] == 0)
            fail($sformatf("command %0d: RATE over no candidates", pc + 1));
        end
        OP_BISTRUN: bist_run(data[0], data[1], data[2]);
        // data[1] also asks for every word queued on the link to have been taken
        OP_LINKCHK: begin
          if (link_ready[link] !== data[0])
            fail($sformatf("command %0d: link%0d_ready %b, expected %b", pc + 1, link, link_ready[link], data[0]));
          if (data[1] && link_head[link] != link_tail[link])
            fail($sformatf("command %0d: link%0d has taken %0d of %0d word(s)", pc + 1, link, link_head[link],
                           link_tail[link]));
        end
        // The candidates so far must all be taken, so that a script can fill the block exactly. With
        // data[1] the candidate at the head is still offered instead.
        OP_CANDCHK: begin
          if (cand_ready !== data[0])
            fail($sformatf("command %0d: cand_ready %b, expected %b", pc + 1, cand_ready, data[0]));
          if (data[1] && !cand_offer)
            fail($sformatf("command %0d: no candidate waits at the port", pc + 1));
          else if (!data[1] && cand_head != cand_tail)
            fail($sformatf("command %0d: %0d of %0d candidate(s) not yet taken", pc + 1, cand_tail - cand_head,
                           cand_tail));
        end
        OP_MARK: $display("MARK %0d at cycle %0d", arg, cycle);
        OP_EXPIRE, OP_TAKEAT: begin
          if (cand_tail == 0)
            fail($sformatf("command %0d: timed point with no candidate before it", pc + 1));
          else begin
            expire_word[link] = link_tail[link];
            expire_cand[link] = cand_tail - 1;
            expire_cycles[link] = int'(arg);
          end
        end
        default: fail($sformatf("command %0d: unknown command %024h", pc + 1, command));
      endcase
      pc++;
    end
  endtask

  // A run may chain cases, as in +test=stall,timeout_edge. Every case after the first starts from
  // both resets with the bench's own state cleared, as at power-up.
  task automatic restart();
    align_core();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int s = 0; s < STATIONS; s++) begin
      link_head[s] = 0;
      link_tail[s] = 0;
      link_wait[s] = -1;
      link_offer[s] = 1'b0;
      link_paused[s] = 1'b0;
      link_started[s] = 1'b0;
      expire_word[s] = -1;
      ready_lfsr[s] = 32'h1;
      ready_chance[s] = 256;
    end
    cand_head = 0;
    cand_tail = 0;
    cand_wait = -1;
    cand_offer = 1'b0;
    epoch = 0;
    epoch_start = 0;
    accepted = 0;
    latency_armed = 1'b0;
    latency_waiting = 1'b0;
    latency_limit = -1;
    rate_active = 1'b0;
    wait_deadline = -1;
    for (int tag = 0; tag < 256; tag++) begin
      tag_live[tag] = 1'b0;
      for (int s = 0; s < STATIONS; s++)
        road_deadline[s][tag] = -1;
    end
    words_checked = 0;
    source_drops = 0;
  endtask

  task automatic load_case();
    for (int i = 0; i < LINES; i++) begin
      stim_mem[i] = STIM_NONE;
      exp_mem[i] = EXP_NONE;
    end
    $readmemh({"tests/cases/", test_name, ".stim"}, stim_mem);
    $readmemh({"tests/cases/", test_name, ".exp"}, exp_mem);
    if (stim_mem[0] == STIM_NONE || exp_mem[0] == EXP_NONE) begin
      fail($sformatf("tests/cases/%s.stim or .exp is missing or empty", test_name));
      finish_failed();
    end
    load_epoch();
  endtask

  // core reset released while hresetn is still low, as at power-up
  task automatic power_up();
    repeat (16) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    reopen_count = 0;
    reopen_seen = '0;
    repeat (30) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    while (reopen_count >= 0) begin
      @(posedge core_clk);
      #1;
    end
    script_domain = DOMAIN_CORE;
  endtask

  task automatic final_checks();
    drain(16);
    check_epoch("the end of the script");
    if (!exp_stop(epoch_end))
      fail($sformatf("the expectations hold more epoch ends than the script has core resets (%0d)", epoch));
    if (latency_armed || latency_waiting)
      fail("LATENCY: no hit word of the timed candidate");
    if (rate_active)
      fail($sformatf("RATE: candidates %0d and %0d did not both finish", rate_first, rate_last));
    for (int s = 0; s < STATIONS; s++)
      if (expire_word[s] >= 0)
        fail($sformatf("link%0d: no word taken after the last timed point", s));
    $display("test %s: checked %0d output words, %0d epoch(s), %0d cycles, %0d candidate(s) dropped by the source",
             test_name, words_checked, epoch + 1, cycle, source_drops);
  endtask

  string test_list = "";
  string case_names [$];

  initial begin
    int from = 0;
    if (!$value$plusargs("test=%s", test_list)) begin
      fail("no +test=NAME");
      finish_failed();
    end
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        case_names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (case_names[index]) begin
      test_name = case_names[index];
      if (index > 0)
        restart();
      load_case();
      power_up();
      run_script();
      final_checks();
    end

    if (failures != 0)
      finish_failed();
    $display("BENCH PASS");
    $finish;
  end

endmodule
