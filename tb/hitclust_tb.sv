// Hit clusterer testbench

`include "tests/cases/sram_fault.svh"

module hitclust_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam logic [6:0] REG_ID               = 7'h00;
  localparam logic [6:0] REG_CONTROL          = 7'h01;
  localparam logic [6:0] REG_WINDOW           = 7'h02;
  localparam logic [6:0] REG_LATE_BAND        = 7'h03;
  localparam logic [6:0] REG_IDLE_LIMIT       = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE       = 7'h05;
  localparam logic [6:0] REG_IRQ_STATUS       = 7'h06;
  localparam logic [6:0] REG_STATUS           = 7'h07;
  localparam logic [6:0] REG_BIST_FAIL        = 7'h08;
  localparam logic [6:0] REG_DROP_COUNT       = 7'h09;
  localparam logic [6:0] REG_LATE_COUNT       = 7'h0A;
  localparam logic [6:0] REG_LINK_ERROR_COUNT = 7'h0B;
  localparam logic [6:0] REG_CLUSTER_COUNT    = 7'h0C;
  localparam logic [6:0] REG_FORCED_COUNT     = 7'h0D;
  localparam logic [6:0] REG_OPEN_LABELS      = 7'h0E;
  localparam logic [6:0] REG_REVISION         = 7'h0F;
  localparam logic [6:0] REG_LAST             = 7'h0F;

  // Register values and fields
  localparam logic [15:0] CHIP_ID       = 16'h4843;
  localparam logic [15:0] REVISION      = 16'h0201;
  localparam logic [15:0] CORE_RESET    = 16'h0001;
  localparam logic [15:0] FLUSH         = 16'h0002;
  localparam logic [15:0] BIST_START    = 16'h0004;
  localparam int          IRQ_BIST_DONE    = 0;
  localparam int          IRQ_HIT_DROPPED  = 1;
  localparam int          IRQ_LATE_HIT     = 2;
  localparam int          IRQ_LINK_ERROR   = 3;
  localparam int          IRQ_FORCED_CLOSE = 4;
  localparam logic [15:0] STATUS_RUNNING      = 16'h0001;
  localparam logic [15:0] STATUS_INITIALIZING = 16'h0002;
  localparam logic [15:0] STATUS_BIST_RUNNING = 16'h0004;
  localparam logic [15:0] STATUS_BIST_DONE    = 16'h0008;
  localparam logic [15:0] STATUS_BIST_PASSED  = 16'h0010;
  localparam logic [15:0] STATUS_BUSY         = 16'h0020;
  localparam logic [15:0] DEFAULT_WINDOW      = 16'd100;
  localparam logic [15:0] DEFAULT_LATE_BAND   = 16'd256;
  localparam logic [15:0] DEFAULT_IDLE_LIMIT  = 16'd1024;

  // Case file sizes
  localparam int STIM_DEPTH   = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int FACTS_DEPTH  = 16;

  // Cycle budgets
  localparam longint INIT_CYCLES     = 2048;
  localparam longint INIT_SLACK      = 256;
  localparam longint BIST_CYCLES     = 23040;
  localparam longint BIST_LIMIT      = 50000;
  localparam longint BIST_REPEAT_AT  = 12000;
  localparam longint BIST_DURATION   = 23051;
  localparam longint BIST_CROSSING   = 8;
  localparam longint RESET_WINDOW    = 32;
  localparam longint DRAIN_IDLE      = 200;
  localparam longint PAUSE_CYCLES    = 200;
  localparam longint BUSY_RECOVERY   = 2000;
  localparam longint WATCHDOG_CYCLES = 300000;
  localparam longint FAULT_RUN_CYCLES = 40000;

  // Macros in the bit order of BIST_FAIL
  localparam int MACRO_COUNT = 11;
  localparam string MACROS [MACRO_COUNT] = '{
    "u_fifo_lo", "u_fifo_hi", "u_map_bank0", "u_map_bank1", "u_map_bank2", "u_map_bank3",
    "u_ctab", "u_rec_lo", "u_rec_hi", "u_next", "u_free"
  };

  // BIST faults: every macro kind, both ports of both FIFO macros and every byte lane of u_fifo_lo.
  // BIST reads port B in its first pass and port A in its second.
  typedef struct packed {
    int unsigned macro;
    bit          port_b;
    int unsigned bit_index;
    bit          stuck;
  } bist_fault_t;

  localparam int BIST_FAULT_COUNT = 10;
  localparam bist_fault_t BIST_FAULTS [BIST_FAULT_COUNT] = '{
    '{macro: 0,  port_b: 1'b1, bit_index: 5,  stuck: 1'b1},
    '{macro: 0,  port_b: 1'b0, bit_index: 14, stuck: 1'b0},
    '{macro: 0,  port_b: 1'b1, bit_index: 21, stuck: 1'b0},
    '{macro: 0,  port_b: 1'b0, bit_index: 30, stuck: 1'b1},
    '{macro: 1,  port_b: 1'b1, bit_index: 3,  stuck: 1'b0},
    '{macro: 1,  port_b: 1'b0, bit_index: 12, stuck: 1'b1},
    '{macro: 4,  port_b: 1'b0, bit_index: 45, stuck: 1'b1},
    '{macro: 6,  port_b: 1'b0, bit_index: 60, stuck: 1'b0},
    '{macro: 7,  port_b: 1'b0, bit_index: 17, stuck: 1'b1},
    '{macro: 10, port_b: 1'b0, bit_index: 9,  stuck: 1'b0}
  };

  // SPI timing in ns
  localparam real SPI_HALF_PERIOD = 50.0;
  localparam real SPI_CS_SETUP    = 50.0;
  localparam real SPI_CS_HIGH     = 100.0;

  // Pins
  logic        hl_clk    = 1'b0;
  logic [19:0] hl_data   = '0;
  logic        hl_valid  = 1'b0;
  logic        hl_busy;
  logic        cl_clk;
  logic [31:0] cl_data;
  logic        cl_valid;
  logic        cl_ready  = 1'b1;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        spi_miso;
  logic        rst_n     = 1'b1;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;

  hitclust_top dut (
    .hl_clk    (hl_clk),
    .hl_data   (hl_data),
    .hl_valid  (hl_valid),
    .hl_busy   (hl_busy),
    .cl_clk    (cl_clk),
    .cl_data   (cl_data),
    .cl_valid  (cl_valid),
    .cl_ready  (cl_ready),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Run options
  real   period_ns = 11.764;
  string test_name = "";
  string case_dir  = "tests/cases";
  string phase     = "start";
  bit    failed    = 1'b0;

  // Link clock, which can be held low to model an upstream that has not started it yet
  bit clock_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!(clock_held && !hl_clk)) hl_clk = ~hl_clk;
    end
  end

  // Reporting

  longint cycle = 0;

  // Stop the calling process too, since $finish ends the run only after the current time step
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (%s, cycle %0d)", reason, phase, cycle);
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic enter_phase(input string name);
    phase = name;
    $display("[%0d] %s: %s", cycle, test_name, name);
  endtask

  // Link monitor state

  logic   busy_history [8] = '{default: 1'b1};
  logic   busy_now = 1'b1;
  bit     framed = 1'b0;
  longint frame_origin = 0;
  bit     reset_pending = 1'b0;
  longint reset_request_cycle = 0;
  longint reset_window_end = 0;
  bit     core_down = 1'b1;
  bit     core_down_next = 1'b0;
  longint reset_seen_cycle = 0;
  bit     reset_mid_hit = 1'b0;
  longint init_start = 0;
  longint init_earliest_end = 0;
  longint init_deadline = 0;
  longint reset_low_cycles = 0;
  longint cs_high_cycles = 0;
  longint busy_fall_deadline = 0;
  longint busy_cycles = 0;
  longint busy_rises = 0;
  longint busy_high_cycles [$];
  bit     irq_seen = 1'b0;

  // Upstream state

  typedef enum logic [1:0] {OP_HIT, OP_WAIT, OP_BEAT, OP_RAW} link_op_kind_t;

  typedef struct {
    link_op_kind_t kind;
    logic [19:0]   beat0;
    logic [19:0]   beat1;
    int unsigned   gap;
    bit            ignore_busy;
    bit            odd_cycle;
  } link_op_t;

  link_op_t    link_queue [$];
  bit          beat1_pending = 1'b0;
  logic [19:0] pending_beat0 = '0;
  logic [19:0] pending_beat1 = '0;
  int unsigned idle_cycles = 0;
  longint      halt_until = 0;
  logic [31:0] junk_state = 32'h9E37_79B9;
  logic [31:0] traffic_state = 32'h1357_9BDF;
  logic [13:0] traffic_time = 14'd0;

  bit          recording = 1'b0;
  int unsigned sent_hits [logic [25:0]];
  longint      sent_count = 0;
  longint      hit_cycles [$];
  longint      total_sent = 0;
  longint      first_beat_cycle = -1;
  longint      last_beat_cycle = 0;
  longint      last_activity_cycle = 0;
  longint      last_beat0_cycle = -1;

  // Downstream state

  longint      link_cycle = 0;
  logic        ready_history [4] = '{default: 1'b1};
  longint      link_idle = 0;
  bit          ready_hold = 1'b0;
  bit          ready_jitter = 1'b0;
  bit          ready_sparse = 1'b0;
  longint      pause_left = 0;
  longint      jitter_left = 0;
  longint      pause_marks [$];
  int          pauses_done = 0;
  int          pauses_with_busy = 0;
  bit          busy_in_pause = 1'b0;
  logic [31:0] ready_state = 32'h2545_F491;

  bit          cluster_open = 1'b0;
  logic [31:0] cluster_header = '0;
  logic [31:0] cluster_members [$];
  int unsigned got_clusters [string];
  int unsigned got_hits [logic [25:0]];
  longint      got_cluster_count = 0;
  longint      got_member_count = 0;
  logic [31:0] last_header = '0;
  logic [31:0] last_members [$];
  logic [31:0] arrival_first [$];
  logic [31:0] arrival_header [$];
  longint      last_cluster_cycle = 0;

  // Case data

  logic [63:0] stim [STIM_DEPTH];
  logic [31:0] expect_words [EXPECT_DEPTH];
  logic [31:0] facts [FACTS_DEPTH];
  int unsigned expect_clusters [string];
  int unsigned expect_members [logic [25:0]];
  longint      expect_cluster_count = 0;
  longint      stim_hit_count = 0;

  logic [15:0] idle_limit = DEFAULT_IDLE_LIMIT;
  bit          status_clean = 1'b1;

  // Field packing and cluster text

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [25:0] hit_key(input logic [19:0] beat0, input logic [19:0] beat1);
    return {beat0[19:12], beat0[11:4], beat1[9:0]};
  endfunction

  function automatic logic [25:0] member_key(input logic [31:0] word);
    return word[30:5];
  endfunction

  function automatic logic [19:0] make_beat0(input logic [7:0] column, input logic [7:0] row,
                                             input logic [13:0] stamp);
    return {column, row, stamp[13:10]};
  endfunction

  function automatic logic [19:0] make_beat1(input logic [13:0] stamp, input logic [9:0] tot);
    return {stamp[9:0], tot};
  endfunction

  function automatic string cluster_text(input logic [31:0] header, input logic [31:0] members [$]);
    string text;
    text = $sformatf("%08h", header);
    foreach (members[i]) text = {text, $sformatf(" %08h", members[i])};
    return text;
  endfunction

  // Link monitor: samples hl_busy once per cycle after the edge

  task automatic monitor_cycle();
    logic busy_before;

    cycle++;
    busy_before = busy_history[3'(cycle + 7)];
    busy_now = hl_busy;
    busy_history[3'(cycle)] = busy_now;
    if (irq) irq_seen = 1'b1;

    // Check that hl_busy moves only at the start of frame cycle 0
    a_busy_frame: assert (!framed || busy_now == busy_before || ((cycle - frame_origin) & 1) == 0
                          || (reset_pending && busy_now))
      else fail($sformatf("hl_busy changed to %0b at the start of frame cycle 1 (frame set at cycle %0d)",
                          busy_now, frame_origin));

    // Take an out-of-frame rise as the core reset itself: the core is down from the next cycle
    if (core_down_next) begin
      core_down_next = 1'b0;
      core_down = 1'b1;
      cluster_open = 1'b0;
    end
    if (framed && busy_now && !busy_before && ((cycle - frame_origin) & 1) != 0) begin
      framed = 1'b0;
      reset_seen_cycle = cycle;
      reset_mid_hit = last_beat0_cycle == cycle - 1;
      core_down_next = 1'b1;
    end

    // Close the core reset window
    if (reset_pending && cycle >= reset_window_end) begin
      reset_pending = 1'b0;
      framed = 1'b0;
      core_down = 1'b1;
      cluster_open = 1'b0;
      if (!busy_now)
        fail($sformatf("hl_busy low %0d cycles after a core reset request", RESET_WINDOW));
    end

    // Check hl_busy during rst_n
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles > 2 && !busy_now) fail("hl_busy low while rst_n is low");
    end else begin
      reset_low_cycles = 0;
    end

    // Check the length of initialization
    if (core_down && rst_n && !reset_pending && !busy_now) begin
      core_down = 1'b0;
      if (cycle < init_earliest_end)
        fail($sformatf("hl_busy fell %0d cycles after the reset, before the map can be cleared",
                       cycle - init_start));
      $display("[%0d] %s: initialization ended after %0d cycles", cycle, test_name, cycle - init_start);
    end
    if (core_down && rst_n && cycle > init_deadline)
      fail($sformatf("hl_busy still high %0d cycles after the reset", cycle - init_start));

    // Check spi_miso between frames
    if (spi_cs_n) begin
      cs_high_cycles++;
      if (cs_high_cycles > 2 && spi_miso) fail("spi_miso high while spi_cs_n is high");
    end else begin
      cs_high_cycles = 0;
    end

    // Check that hl_busy falls again after a ready pause
    if (busy_fall_deadline != 0) begin
      if (!busy_now) busy_fall_deadline = 0;
      else if (cycle > busy_fall_deadline)
        fail($sformatf("hl_busy still high %0d cycles after a cl_ready pause", BUSY_RECOVERY));
    end
    if (pause_left > 0 && busy_now) busy_in_pause = 1'b1;

    // Count hl_busy during recorded traffic
    if (recording && first_beat_cycle >= 0 && busy_now) begin
      busy_cycles++;
      busy_high_cycles.push_back(cycle);
      if (!busy_before) busy_rises++;
    end
  endtask

  // Upstream: launches beats on the frame and obeys hl_busy

  task automatic hit_launched(input logic [19:0] beat0, input logic [19:0] beat1);
    total_sent++;
    last_activity_cycle = cycle;
    if (recording) begin
      sent_hits[hit_key(beat0, beat1)]++;
      sent_count++;
      hit_cycles.push_back(cycle);
      last_beat_cycle = cycle;
    end
  endtask

  task automatic drive_upstream();
    link_op_t op;
    bit       go;
    bit       busy_allows;
    bit       frame_cycle_zero;

    junk_state = xorshift(junk_state);
    hl_valid = 1'b0;
    hl_data = junk_state[19:0];

    // Finish a hit in progress
    if (beat1_pending) begin
      hl_valid = 1'b1;
      hl_data = pending_beat1;
      beat1_pending = 1'b0;
      idle_cycles = 0;
      hit_launched(pending_beat0, pending_beat1);
      return;
    end

    // End a wait
    if (link_queue.size() != 0 && link_queue[0].kind == OP_WAIT && idle_cycles >= link_queue[0].gap) begin
      void'(link_queue.pop_front());
      idle_cycles = 0;
    end

    // Launch a raw beat with no regard to frame or hl_busy
    if (link_queue.size() != 0 && link_queue[0].kind == OP_RAW) begin
      op = link_queue.pop_front();
      hl_valid = 1'b1;
      hl_data = op.beat0;
      return;
    end

    // Decide whether the next beat may start in this cycle
    go = 1'b0;
    if (link_queue.size() != 0 && link_queue[0].kind != OP_WAIT && idle_cycles >= link_queue[0].gap) begin
      op = link_queue[0];
      if (framed) begin
        // The sample taken at the start of the previous frame decides this frame
        frame_cycle_zero = ((cycle - frame_origin) & 1) == 0;
        busy_allows = op.ignore_busy || !busy_history[3'(cycle + 4)];
        if (reset_pending && busy_now) busy_allows = 1'b0;
        if (!rst_n) busy_allows = 1'b0;
        if (op.kind == OP_HIT) go = frame_cycle_zero && busy_allows;
        else go = (frame_cycle_zero != op.odd_cycle) && busy_allows;
      end else if (op.kind == OP_HIT) begin
        // Before the first hit hl_busy goes through a two-flop synchronizer
        go = rst_n && cycle >= halt_until && !busy_history[3'(cycle + 5)];
      end
    end

    if (go) begin
      void'(link_queue.pop_front());
      hl_valid = 1'b1;
      hl_data = op.beat0;
      last_activity_cycle = cycle;
      if (op.kind == OP_HIT) begin
        if (!framed) begin
          framed = 1'b1;
          frame_origin = cycle;
        end
        beat1_pending = 1'b1;
        last_beat0_cycle = cycle;
        pending_beat0 = op.beat0;
        pending_beat1 = op.beat1;
        if (recording && first_beat_cycle < 0) first_beat_cycle = cycle;
      end else begin
        idle_cycles = 0;
      end
    end else begin
      idle_cycles++;
    end
  endtask

  always @(posedge hl_clk) begin
    #(period_ns * 0.2);
    monitor_cycle();
    #(period_ns * 0.3);
    drive_upstream();
  end

  // Downstream: takes words on cl_clk and launches cl_ready on cl_clk

  task automatic close_cluster();
    bit    has_first;
    string text;

    cluster_members.sort();
    has_first = 1'b0;
    foreach (cluster_members[i]) begin
      if (cluster_members[i][4:0] == 5'd0) has_first = 1'b1;
      got_hits[member_key(cluster_members[i])]++;
    end
    text = cluster_text(cluster_header, cluster_members);
    if (!has_first) fail({"cluster with no member at time offset 0: ", text});
    got_clusters[text]++;
    got_cluster_count++;
    got_member_count += 64'(cluster_members.size());
    last_header = cluster_header;
    last_members = cluster_members;
    arrival_first.push_back(cluster_members[0]);
    arrival_header.push_back(cluster_header);
    last_cluster_cycle = cycle;
    cluster_open = 1'b0;
  endtask

  task automatic take_word(input logic [31:0] word);
    if (word[31]) begin
      if (cluster_open)
        fail($sformatf("header %08h before the previous cluster is complete (%0d of %0d members)",
                       word, cluster_members.size(), cluster_header[24:14]));
      if (word[30:25] != 6'd0) fail($sformatf("header %08h has bits 30:25 set", word));
      if (word[24:14] == 11'd0 || word[24:14] > 11'd1024)
        fail($sformatf("header %08h has member count %0d", word, word[24:14]));
      cluster_open = 1'b1;
      cluster_header = word;
      cluster_members.delete();
    end else begin
      if (!cluster_open) fail($sformatf("member word %08h with no open header", word));
      cluster_members.push_back(word);
      if (cluster_members.size() == int'(cluster_header[24:14])) close_cluster();
    end
  endtask

  task automatic sample_link();
    bit allowed;

    link_cycle++;
    allowed = ready_history[2'(link_cycle + 2)];
    if (cl_valid) begin
      if (!allowed) fail("word on the cluster link more than two cycles after cl_ready fell");
      if (core_down) fail("cl_valid high during reset or initialization");
      take_word(cl_data);
      link_idle = 0;
    end else if (allowed) begin
      link_idle++;
    end else begin
      link_idle = 0;
    end
  endtask

  task automatic drive_ready();
    logic ready;

    ready = 1'b1;
    if (pause_marks.size() != 0 && sent_count >= pause_marks[0]) begin
      void'(pause_marks.pop_front());
      pause_left = PAUSE_CYCLES;
      busy_in_pause = 1'b0;
      pauses_done++;
    end
    if (pause_left > 0) begin
      ready = 1'b0;
      pause_left--;
      if (pause_left == 0) begin
        busy_fall_deadline = cycle + BUSY_RECOVERY;
        if (busy_in_pause) pauses_with_busy++;
      end
    end else if (ready_hold) begin
      ready = 1'b0;
    end else if (ready_jitter) begin
      if (jitter_left > 0) begin
        ready = 1'b0;
        jitter_left--;
      end else begin
        ready_state = xorshift(ready_state);
        if (ready_state[4:0] == 5'd0) jitter_left = 64'(ready_state[7:6]) + 1;
      end
    end else if (ready_sparse) begin
      // Low in one cycle in ten, at random
      ready_state = xorshift(ready_state);
      if (ready_state % 10 == 0) ready = 1'b0;
    end
    cl_ready = ready;
    ready_history[2'(link_cycle)] = ready;
  endtask

  always @(posedge cl_clk) begin
    #(period_ns * 0.25);
    sample_link();
    #(period_ns * 0.25);
    drive_ready();
  end

  // Watchdog, which each BIST fault run extends

  longint watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    #1;
    while ($realtime < period_ns * real'(watchdog_cycles)) #(period_ns * 1000.0);
    fail($sformatf("watchdog after %0d cycles: %0d link operations queued, hl_busy %0b, cl_ready %0b",
                   watchdog_cycles, link_queue.size(), busy_now, cl_ready));
  end

  // Main-thread timing

  task automatic tick();
    @(posedge hl_clk);
    #(period_ns * 0.75);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) tick();
  endtask

  task automatic wait_upstream_idle();
    while (link_queue.size() != 0 || beat1_pending) tick();
  endtask

  task automatic wait_hits(input longint count);
    while (total_sent < count) tick();
  endtask

  task automatic wait_busy_low(input longint limit);
    longint start;
    start = cycle;
    while (busy_now) begin
      tick();
      if (cycle - start > limit) fail($sformatf("hl_busy still high after %0d cycles", limit));
    end
  endtask

  task automatic drain();
    link_idle = 0;
    while (link_idle < DRAIN_IDLE) tick();
  endtask

  // Upstream requests

  task automatic queue_hit(input logic [19:0] beat0, input logic [19:0] beat1,
                           input int unsigned gap = 0, input bit ignore_busy = 1'b0);
    link_op_t op;
    op.kind = OP_HIT;
    op.beat0 = beat0;
    op.beat1 = beat1;
    op.gap = gap;
    op.ignore_busy = ignore_busy;
    op.odd_cycle = 1'b0;
    link_queue.push_back(op);
  endtask

  task automatic queue_wait(input int unsigned cycles);
    link_op_t op;
    op.kind = OP_WAIT;
    op.beat0 = '0;
    op.beat1 = '0;
    op.gap = cycles;
    op.ignore_busy = 1'b0;
    op.odd_cycle = 1'b0;
    link_queue.push_back(op);
  endtask

  task automatic queue_lone_beat(input logic [19:0] beat, input bit odd_cycle, input int unsigned gap);
    link_op_t op;
    op.kind = OP_BEAT;
    op.beat0 = beat;
    op.beat1 = '0;
    op.gap = gap;
    op.ignore_busy = 1'b0;
    op.odd_cycle = odd_cycle;
    link_queue.push_back(op);
  endtask

  task automatic queue_raw_beat(input logic [19:0] beat);
    link_op_t op;
    op.kind = OP_RAW;
    op.beat0 = beat;
    op.beat1 = '0;
    op.gap = 0;
    op.ignore_busy = 1'b1;
    op.odd_cycle = 1'b0;
    link_queue.push_back(op);
  endtask

  // Queue beats in both phases and a cut hit, all while the core must discard them
  task automatic queue_discarded_beats();
    for (int i = 0; i < 9; i++) begin
      traffic_state = xorshift(traffic_state);
      queue_raw_beat(traffic_state[19:0]);
    end
    queue_wait(3);
    traffic_state = xorshift(traffic_state);
    queue_raw_beat(traffic_state[19:0]);
  endtask

  task automatic queue_pixel(input int column, input int row, input logic [13:0] stamp,
                             input logic [9:0] tot, input int unsigned gap = 0,
                             input bit ignore_busy = 1'b0);
    queue_hit(make_beat0(8'(column), 8'(row), stamp), make_beat1(stamp, tot), gap, ignore_busy);
  endtask

  // Queue uncorrelated hits at full rate; 32 ticks apart, so that even 32 labels never run short
  task automatic queue_random_hits(input int count);
    for (int i = 0; i < count; i++) begin
      traffic_state = xorshift(traffic_state);
      traffic_time += 14'd32;
      queue_pixel(traffic_state[7:0], traffic_state[15:8], traffic_time, traffic_state[25:16]);
    end
  endtask

  // Resets

  task automatic assert_chip_reset();
    rst_n = 1'b0;
    framed = 1'b0;
    reset_pending = 1'b0;
    core_down = 1'b1;
    cluster_open = 1'b0;
    halt_until = cycle + RESET_WINDOW;
    status_clean = 1'b1;
    idle_limit = DEFAULT_IDLE_LIMIT;
  endtask

  task automatic release_chip_reset();
    rst_n = 1'b1;
    init_start = cycle;
    init_earliest_end = cycle + INIT_CYCLES;
    init_deadline = cycle + INIT_CYCLES + INIT_SLACK;
  endtask

  task automatic drive_chip_reset(input int low_cycles);
    assert_chip_reset();
    wait_cycles(64'(low_cycles));
    release_chip_reset();
  endtask

  // Called at the 32nd rising edge of a CONTROL write that resets the core
  task automatic note_core_reset(input bit bist);
    reset_pending = 1'b1;
    reset_seen_cycle = 0;
    reset_mid_hit = 1'b0;
    reset_request_cycle = cycle;
    reset_window_end = cycle + RESET_WINDOW;
    halt_until = cycle + RESET_WINDOW;
    init_start = cycle;
    init_earliest_end = cycle + INIT_CYCLES + (bist ? BIST_CYCLES : 0);
    init_deadline = cycle + RESET_WINDOW + INIT_CYCLES + INIT_SLACK + (bist ? BIST_LIMIT : 0);
    status_clean = 1'b0;
  endtask

  task automatic wait_reset_window();
    while (!reset_pending) tick();
    while (reset_pending) tick();
  endtask

  // SPI master, mode 0, 10 MHz

  bit     spi_owned = 1'b0;
  longint last_sclk_edge_cycle = 0;

  task automatic spi_frame(input logic [31:0] command, input int bits, output logic [15:0] data,
                           input bit expect_reset);
    logic [31:0] captured;

    // Take the SPI port, which a background reader may share
    while (spi_owned) #10.0;
    spi_owned = 1'b1;

    captured = '0;
    spi_cs_n = 1'b0;
    spi_mosi = command[31];
    #(SPI_CS_SETUP);
    for (int i = 31; i > 31 - bits; i--) begin
      if (i >= 0) captured[i] = spi_miso;
      if (spi_miso && (i >= 16 || i < 0 || command[31]))
        fail($sformatf("spi_miso high at bit %0d of frame %08h", i, command));
      spi_sclk = 1'b1;
      if (i == 0) last_sclk_edge_cycle = cycle;
      if (i == 0 && expect_reset) note_core_reset(command[2]);
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
      spi_mosi = (i > 0) ? command[i - 1] : 1'b0;
      #(SPI_HALF_PERIOD);
    end
    if (bits >= 32 && spi_miso) fail($sformatf("spi_miso high after the data phase of frame %08h", command));
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_CS_HIGH);
    data = captured[15:0];
    spi_owned = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value, input bit allow_reset = 1'b1);
    logic [15:0] unused;
    bit          resets;

    resets = allow_reset && address == REG_CONTROL && (value & (CORE_RESET | BIST_START)) != 0;
    if (address == REG_IRQ_STATUS || (address >= REG_DROP_COUNT && address <= REG_FORCED_COUNT))
      status_clean = 1'b0;
    if (address == REG_IDLE_LIMIT) idle_limit = value;
    spi_frame({1'b1, address, 8'h5A, value}, 32, unused, resets);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b0, address, 8'hA5, 16'hC3C3}, 32, value, 1'b0);
  endtask

  task automatic check_read(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endtask

  task automatic clear_counters();
    for (int address = REG_DROP_COUNT; address <= REG_FORCED_COUNT; address++)
      spi_write(7'(address), 16'h0000);
  endtask

  task automatic flush_and_drain();
    wait_busy_low(64'(BUSY_RECOVERY) * 8);
    spi_write(REG_CONTROL, FLUSH);
    drain();
  endtask

  // Case files

  task automatic load_case();
    string       base;
    int          index;
    int          count;
    logic [31:0] header;
    logic [31:0] members [$];

    // Read the files over values that show a missing file
    base = {case_dir, "/", test_name};
    foreach (stim[i]) stim[i] = '0;
    foreach (expect_words[i]) expect_words[i] = '0;
    foreach (facts[i]) facts[i] = '1;
    $readmemh({base, "_stim.hex"}, stim);
    $readmemh({base, "_expect.hex"}, expect_words);
    $readmemh({base, "_facts.hex"}, facts);
    if (stim[0] == '0) fail({"cannot read ", base, "_stim.hex"});
    if (facts[0] == '1) fail({"cannot read ", base, "_facts.hex"});

    // Parse the stimulus
    stim_hit_count = 0;
    for (index = 0; index < STIM_DEPTH; index++) begin
      if (stim[index][63:60] == 4'hF) break;
      if (stim[index][63:60] == 4'h0)
        fail($sformatf("%s_stim.hex ends at line %0d without an end operation", base, index));
      if (stim[index][63:60] == 4'h1) stim_hit_count++;
    end
    if (index == STIM_DEPTH) fail("stimulus has no end operation");

    // Parse the expected clusters
    index = 0;
    expect_cluster_count = 0;
    while (expect_words[index] != 32'hFFFF_FFFF) begin
      header = expect_words[index];
      if (!header[31]) fail($sformatf("%s_expect.hex: word %0d is not a header", base, index));
      count = int'(header[24:14]);
      members.delete();
      for (int j = 1; j <= count; j++) begin
        if (expect_words[index + j][31]) fail($sformatf("%s_expect.hex: short cluster at word %0d", base, index));
        members.push_back(expect_words[index + j]);
        expect_members[member_key(expect_words[index + j])]++;
      end
      members.sort();
      expect_clusters[cluster_text(header, members)]++;
      expect_cluster_count++;
      index += count + 1;
      if (index >= EXPECT_DEPTH - 1) fail({base, "_expect.hex has no end word"});
    end

    // Check the facts against the other files
    if (facts[6] != 32'hFFFF_FFFF) fail("facts file does not hold six words");
    if (64'(facts[0]) != expect_cluster_count)
      fail($sformatf("facts give %0d clusters, the expected list holds %0d", facts[0], expect_cluster_count));
    if (64'(facts[1]) != stim_hit_count)
      fail($sformatf("facts give %0d hits, the stimulus holds %0d", facts[1], stim_hit_count));
    $display("[%0d] %s: case holds %0d hits, %0d expected clusters, late %0d, link errors %0d, drops %0d, %s",
             cycle, test_name, stim_hit_count, expect_cluster_count, facts[2], facts[3], facts[4],
             facts[5] == 0 ? "exact clusters" : "member words only");
  endtask

  // Recording and checks

  task automatic clear_received();
    got_clusters.delete();
    got_hits.delete();
    got_cluster_count = 0;
    got_member_count = 0;
    last_members.delete();
    arrival_first.delete();
    arrival_header.delete();
  endtask

  task automatic begin_recording();
    clear_received();
    sent_hits.delete();
    sent_count = 0;
    hit_cycles.delete();
    first_beat_cycle = -1;
    last_beat_cycle = 0;
    busy_cycles = 0;
    busy_rises = 0;
    busy_high_cycles.delete();
    recording = 1'b1;
  endtask

  // Every received hit was sent, and the hits not received were dropped
  task automatic check_conservation(input longint drops);
    longint missing;
    longint extra;

    missing = 0;
    extra = 0;
    foreach (got_hits[key]) begin
      if (!sent_hits.exists(key)) extra += got_hits[key];
      else if (got_hits[key] > sent_hits[key]) extra += got_hits[key] - sent_hits[key];
    end
    foreach (sent_hits[key]) begin
      if (!got_hits.exists(key)) missing += sent_hits[key];
      else if (sent_hits[key] > got_hits[key]) missing += sent_hits[key] - got_hits[key];
    end
    if (extra != 0) fail($sformatf("%0d received members were never sent or came out twice", extra));
    if (missing != drops)
      fail($sformatf("%0d sent hits did not come out, DROP_COUNT is %0d", missing, drops));
    if (got_member_count + drops != sent_count)
      fail($sformatf("%0d members received and %0d dropped of %0d sent", got_member_count, drops, sent_count));
  endtask

  task automatic compare_clusters();
    int shown;
    int missing;
    int extra;

    shown = 0;
    missing = 0;
    extra = 0;
    foreach (expect_clusters[text]) begin
      int unsigned have;
      have = got_clusters.exists(text) ? got_clusters[text] : 0;
      if (have < expect_clusters[text]) begin
        missing += expect_clusters[text] - have;
        if (shown < 6) $display("  missing cluster: %s", text);
        shown++;
      end
    end
    foreach (got_clusters[text]) begin
      int unsigned want;
      want = expect_clusters.exists(text) ? expect_clusters[text] : 0;
      if (got_clusters[text] > want) begin
        extra += got_clusters[text] - want;
        if (shown < 12) $display("  unexpected cluster: %s", text);
        shown++;
      end
    end
    if (missing != 0 || extra != 0)
      fail($sformatf("clusters differ from the model: %0d missing, %0d unexpected of %0d expected",
                     missing, extra, expect_cluster_count));
  endtask

  // Conservation-only cases: member words with the time offset masked
  task automatic compare_members(input bit allow_missing);
    int shown;
    int missing;
    int extra;

    shown = 0;
    missing = 0;
    extra = 0;
    foreach (expect_members[key]) begin
      int unsigned have;
      have = got_hits.exists(key) ? got_hits[key] : 0;
      if (have < expect_members[key]) begin
        missing += expect_members[key] - have;
        if (!allow_missing && shown < 6) $display("  missing member: %07h", key);
        shown++;
      end
    end
    foreach (got_hits[key]) begin
      int unsigned want;
      want = expect_members.exists(key) ? expect_members[key] : 0;
      if (got_hits[key] > want) begin
        extra += got_hits[key] - want;
        if (shown < 12) $display("  unexpected member: %07h", key);
        shown++;
      end
    end
    if (extra != 0 || (missing != 0 && !allow_missing))
      fail($sformatf("member words (offset masked) differ from the model: %0d missing, %0d unexpected",
                     missing, extra));
  endtask

  task automatic check_interrupt();
    logic [15:0] status;
    logic [15:0] enable;

    spi_read(REG_IRQ_STATUS, status);
    spi_read(REG_IRQ_ENABLE, enable);
    if (irq !== |(status & enable))
      fail($sformatf("irq is %0b with IRQ_STATUS %04h and IRQ_ENABLE %04h", irq, status, enable));
  endtask

  // Compare the chip with the case facts after the final drain
  task automatic check_results(input logic [15:0] bist_status, input bit expect_drops);
    logic [15:0] value;
    logic [15:0] late;
    logic [15:0] link_errors;
    logic [15:0] drops;
    logic [15:0] forced;
    logic [15:0] irq_status;

    enter_phase("checks");
    recording = 1'b0;
    if (cluster_open) fail("a cluster is still incomplete after the drain");
    if (sent_count != 64'(facts[1]))
      fail($sformatf("%0d hits sent, the case holds %0d", sent_count, facts[1]));

    // Counters
    spi_read(REG_LATE_COUNT, late);
    spi_read(REG_LINK_ERROR_COUNT, link_errors);
    spi_read(REG_DROP_COUNT, drops);
    spi_read(REG_FORCED_COUNT, forced);
    $display("[%0d] %s: %0d clusters with %0d members received; LATE %0d, LINK_ERROR %0d, DROP %0d, FORCED %0d",
             cycle, test_name, got_cluster_count, got_member_count, late, link_errors, drops, forced);
    $display("[%0d] %s: hl_busy high in %0d cycles of the traffic, %0d times", cycle, test_name, busy_cycles,
             busy_rises);
    if (32'(late) != facts[2]) fail($sformatf("LATE_COUNT is %0d, the model counts %0d", late, facts[2]));
    if (32'(link_errors) != facts[3])
      fail($sformatf("LINK_ERROR_COUNT is %0d, the model counts %0d", link_errors, facts[3]));
    if (expect_drops) begin
      if (drops == 0) fail("DROP_COUNT is 0 after the FIFO overflowed");
    end else if (32'(drops) != facts[4]) begin
      fail($sformatf("DROP_COUNT is %0d, the model counts %0d", drops, facts[4]));
    end

    // Clusters
    check_conservation(64'(drops));
    if (facts[5] == 0) compare_clusters();
    else compare_members(expect_drops);
    if (got_member_count + 64'(drops) != 64'(facts[1]))
      fail($sformatf("%0d members received and DROP_COUNT %0d, the case sends %0d hits",
                     got_member_count, drops, facts[1]));
    check_read(REG_CLUSTER_COUNT, 16'(got_cluster_count), "CLUSTER_COUNT");
    check_read(REG_OPEN_LABELS, 16'h0000, "OPEN_LABELS after the drain");

    // Status and interrupt
    spi_read(REG_STATUS, value);
    if (value !== (STATUS_RUNNING | bist_status))
      fail($sformatf("STATUS reads %04h after the drain, expected %04h", value, STATUS_RUNNING | bist_status));
    check_interrupt();
    if (status_clean) begin
      spi_read(REG_IRQ_STATUS, irq_status);
      if (irq_status[IRQ_LATE_HIT] != (late != 0) || irq_status[IRQ_LINK_ERROR] != (link_errors != 0)
          || irq_status[IRQ_HIT_DROPPED] != (drops != 0) || irq_status[IRQ_FORCED_CLOSE] != (forced != 0))
        fail($sformatf("IRQ_STATUS %04h does not match the counters", irq_status));
    end
  endtask

  // Case traffic

  bit check_idle_flush = 1'b0;

  // Wait out the idle limit with no flush, then expect every hit that was not dropped
  task automatic idle_flush_check();
    logic [15:0] drops;
    longint      start;
    longint      members;

    enter_phase("idle flush");
    while (ready_hold) tick();
    wait_busy_low(64'(BUSY_RECOVERY) * 8);
    start = (cycle > last_activity_cycle) ? cycle : last_activity_cycle;
    while (cycle < start + 64'(idle_limit) + 64) tick();
    drain();
    spi_read(REG_DROP_COUNT, drops);
    if (got_member_count + 64'(drops) != sent_count)
      fail($sformatf("%0d of %0d hits out and %0d dropped after %0d idle cycles, before any flush",
                     got_member_count, sent_count, drops, idle_limit + 64));
    check_read(REG_OPEN_LABELS, 16'h0000, "OPEN_LABELS after the idle flush");
    members = got_member_count;
    flush_and_drain();
    if (got_member_count != members) fail("FLUSH after the idle flush still sent clusters");
  endtask

  task automatic run_stimulus(input bit ignore_busy);
    logic [63:0] word;

    for (int index = 0; index < STIM_DEPTH; index++) begin
      word = stim[index];
      case (word[63:60])
        4'h1: queue_hit(word[39:20], word[19:0], int'(word[59:44]), ignore_busy || word[40]);
        4'h2: begin
          wait_upstream_idle();
          spi_write(word[22:16], word[15:0]);
          wait_cycles(16);
        end
        4'h3: queue_wait(word[31:0]);
        4'h4: begin
          wait_upstream_idle();
          if (check_idle_flush) begin
            check_idle_flush = 1'b0;
            idle_flush_check();
          end
          flush_and_drain();
        end
        4'h5: begin
          wait_upstream_idle();
          ready_hold = !word[0];
        end
        4'hF: return;
        default: fail($sformatf("unknown stimulus operation %0h at line %0d", word[63:60], index + 1));
      endcase
    end
  endtask

  task automatic run_case(input logic [15:0] bist_status = 16'h0000, input bit ignore_busy = 1'b0);
    enter_phase($sformatf("case traffic, %0d hits", stim_hit_count));
    begin_recording();
    run_stimulus(ignore_busy);
    wait_upstream_idle();
    check_results(bist_status, ignore_busy);
  endtask

  // Single-hit probe after a reset

  logic [19:0] probe_beat0;
  logic [19:0] probe_beat1;

  task automatic queue_probe(input int column, input int row, input logic [13:0] stamp, input logic [9:0] tot);
    probe_beat0 = make_beat0(8'(column), 8'(row), stamp);
    probe_beat1 = make_beat1(stamp, tot);
    queue_hit(probe_beat0, probe_beat1);
  endtask

  // The probe is the only cluster since the reset, with one member at offset 0
  task automatic check_probe(input string after);
    logic [31:0] header;
    logic [31:0] member;

    header = {1'b1, 6'd0, 11'd1, probe_beat0[3:0], probe_beat1[19:10]};
    member = {1'b0, probe_beat0[19:12], probe_beat0[11:4], probe_beat1[9:0], 5'd0};
    if (got_cluster_count != 1)
      fail($sformatf("%0d clusters after %s, expected only the probe hit", got_cluster_count, after));
    if (last_header !== header || last_members[0] !== member)
      fail($sformatf("probe hit after %s came out as %08h %08h, expected %08h %08h",
                     after, last_header, last_members[0], header, member));
    check_read(REG_LINK_ERROR_COUNT, 16'h0000, {"LINK_ERROR_COUNT after ", after});
    check_read(REG_DROP_COUNT, 16'h0000, {"DROP_COUNT after ", after});
    check_read(REG_CLUSTER_COUNT, 16'h0001, {"CLUSTER_COUNT after ", after});
  endtask

  // Runs

  task automatic run_workload();
    longint      cycles;
    logic [15:0] labels;
    logic [15:0] peak_labels;
    bit          sampling;

    // Sample OPEN_LABELS while the hits flow
    peak_labels = 0;
    sampling = 1'b1;
    fork
      begin
        while (first_beat_cycle < 0) tick();
        while (sampling && link_queue.size() != 0) begin
          spi_read(REG_OPEN_LABELS, labels);
          if (labels > peak_labels) peak_labels = labels;
        end
      end
    join_none
    run_case();
    sampling = 1'b0;
    $display("[%0d] %s: OPEN_LABELS peaked at %0d during the traffic", cycle, test_name, peak_labels);
    cycles = last_beat_cycle - first_beat_cycle + 1;
    $display("FIGURE workload_hits %0d", sent_count);
    $display("FIGURE workload_cycles %0d", cycles);
    $display("[%0d] %s: %0d hits in %0d cycles, %.3f cycles per hit", cycle, test_name, sent_count, cycles,
             real'(cycles) / real'(sent_count));
    if (sent_count < 4000) fail($sformatf("workload holds %0d hits, fewer than 4000", sent_count));
  endtask

  task automatic run_resets();
    bit mid_hit_seen;

    // Assert rst_n after beat 0 of a hit has been taken and before beat 1
    enter_phase("rst_n between the beats of a hit");
    queue_random_hits(400);
    wait_hits(120);
    while (!beat1_pending) tick();
    tick();
    link_queue.delete();
    drive_chip_reset(8);

    // Start a hit and an SPI frame in the first cycle after the reset, behind beats the core must discard
    clear_received();
    queue_discarded_beats();
    queue_probe(17, 33, 14'h1ABC, 10'h155);
    check_read(REG_ID, CHIP_ID, "ID in the first frame after rst_n");
    check_read(REG_REVISION, REVISION, "REVISION after rst_n");
    check_read(REG_STATUS, STATUS_INITIALIZING | STATUS_BUSY, "STATUS during initialization");
    spi_write(REG_WINDOW, 16'h0123);
    check_read(REG_WINDOW, 16'h0123, "WINDOW after rst_n");
    wait_upstream_idle();
    flush_and_drain();
    check_probe("rst_n");

    // CORE_RESET in full-rate traffic, shifted by one cycle per attempt until one lands between two beats
    mid_hit_seen = 1'b0;
    for (int attempt = 0; attempt < 6 && !(attempt >= 2 && mid_hit_seen); attempt++) begin
      enter_phase($sformatf("CORE_RESET in full-rate traffic, attempt %0d", attempt + 1));
      queue_random_hits(600);
      wait_hits(total_sent + 150);
      wait_cycles(64'(attempt));
      fork
        begin
          spi_write(REG_CONTROL, CORE_RESET);
          check_read(REG_ID, CHIP_ID, "ID in the first frame after CORE_RESET");
          check_read(REG_WINDOW, 16'h0123, "WINDOW after CORE_RESET");
          check_read(REG_REVISION, REVISION, "REVISION after CORE_RESET");
        end
        begin
          wait_reset_window();
          link_queue.delete();
          clear_received();
          queue_discarded_beats();
          queue_probe(200 + attempt, 5, 14'h0321 + 14'(attempt), 10'h2AA);
        end
      join
      if (reset_seen_cycle == 0) $display("[%0d] %s: hl_busy was already high at the reset", cycle, test_name);
      else $display("[%0d] %s: hl_busy rose out of frame %0d cycles after the request, %s", cycle, test_name,
                    reset_seen_cycle - reset_request_cycle,
                    reset_mid_hit ? "between the beats of a hit" : "between hits");
      if (reset_mid_hit) mid_hit_seen = 1'b1;
      wait_upstream_idle();
      flush_and_drain();
      check_probe("CORE_RESET");
    end
    if (!mid_hit_seen) fail("no CORE_RESET landed between the beats of a hit in six attempts");

    // Back to the reset configuration for the case
    enter_phase("restore configuration");
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    clear_counters();
    run_case();
    idle_limit_lowered();
  endtask

  task automatic run_ready_pause();
    for (int k = 1; k <= 5; k++) pause_marks.push_back(stim_hit_count * k / 6);
    ready_jitter = 1'b1;
    run_case();
    ready_jitter = 1'b0;
    $display("[%0d] %s: %0d cl_ready pauses of %0d cycles, hl_busy rose in %0d", cycle, test_name,
             pauses_done, PAUSE_CYCLES, pauses_with_busy);
    if (pauses_done < 3) fail($sformatf("only %0d cl_ready pauses during the case", pauses_done));
    check_read(REG_FORCED_COUNT, 16'h0000, "FORCED_COUNT after cl_ready pauses");
    close_order();
    aged_close_order();
  endtask

  // Wait for the BIST_DONE interrupt that follows the last BIST_START
  task automatic wait_bist_done();
    longint start;
    longint done;

    start = reset_request_cycle;
    while (!irq) begin
      tick();
      if (cycle > start + BIST_LIMIT) fail($sformatf("BIST not done %0d cycles after its start", BIST_LIMIT));
    end
    done = cycle - start;
    $display("[%0d] %s: BIST_DONE interrupt %0d cycles after BIST_START", cycle, test_name, done);
    // Allow the SPI write and the interrupt a few cycles to cross; a restart or a wrong sweep misses by far more
    if (done < BIST_DURATION || done > BIST_DURATION + BIST_CROSSING)
      fail($sformatf("BIST done after %0d cycles, expected %0d plus at most %0d for the crossing", done,
                     BIST_DURATION, BIST_CROSSING));
  endtask

  task automatic clear_bist_done();
    spi_write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
    check_read(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing BIST_DONE");
    if (irq) fail("irq high after BIST_DONE was cleared");
  endtask

  // Check that each macro sits behind exactly one SRAM model that can take a fault
  task automatic check_fault_models();
    int found;

    foreach (MACROS[macro]) begin
      found = 0;
      foreach (sram_fault::models[path])
        if (sram_fault::names(path, MACROS[macro])) found++;
      if (found != 1)
        fail($sformatf("%0d fault-capable SRAM models for %s, expected 1 (the macros need the models of %s)",
                       found, MACROS[macro], "tests/cases/sram_fault_model.sv"));
    end
    if (sram_fault::models.size() != MACRO_COUNT)
      fail($sformatf("%0d fault-capable SRAM models, expected %0d", sram_fault::models.size(), MACRO_COUNT));
  endtask

  // BIST with one stuck-at bit in the read data of one macro port, then the case on the chip it leaves
  task automatic run_fault_bist(input bist_fault_t planted);
    string       fault;
    logic [15:0] value;
    int          macro;

    macro = planted.macro;
    fault = $sformatf("%s port %s bit %0d (lane %0d) stuck at %0b", MACROS[macro], planted.port_b ? "B" : "A",
                      planted.bit_index, planted.bit_index / 8, planted.stuck);
    watchdog_cycles += FAULT_RUN_CYCLES;
    while (core_down) tick();
    enter_phase({"BIST with ", fault});

    // Plant the fault for this BIST only
    sram_fault::target = MACROS[macro];
    sram_fault::on_port_b = planted.port_b;
    sram_fault::bit_index = planted.bit_index;
    sram_fault::stuck_value = planted.stuck;
    sram_fault::corrupted_reads = 0;
    spi_write(REG_CONTROL, BIST_START);
    wait_bist_done();
    sram_fault::target = "";

    // Check that only the faulty macro fails and that BIST does not pass
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_BIST_RUNNING | STATUS_BIST_DONE | STATUS_BIST_PASSED)) !== STATUS_BIST_DONE)
      fail($sformatf("STATUS reads %04h after BIST with %s", value, fault));
    spi_read(REG_BIST_FAIL, value);
    if (value !== 16'h0001 << macro)
      fail($sformatf("BIST_FAIL reads %04h after BIST with %s, expected %04h", value, fault, 16'h0001 << macro));
    if (sram_fault::corrupted_reads == 0) fail({"no BIST read went through the fault, ", fault});
    check_read(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE, "IRQ_STATUS after BIST with a fault");
    $display("[%0d] %s: %s: BIST_FAIL %04h, %0d BIST reads met the fault", cycle, test_name, fault, value,
             sram_fault::corrupted_reads);
    clear_bist_done();

    // The core initializes and clusters the case as the model does
    run_case(STATUS_BIST_DONE);
  endtask

  task automatic run_bist();
    logic [15:0] value;
    longint      start;

    check_fault_models();

    enter_phase("traffic before BIST");
    spi_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);
    queue_random_hits(600);
    wait_hits(150);

    // Start BIST in mid-traffic, with CORE_RESET in the same write
    enter_phase("BIST");
    spi_write(REG_CONTROL, CORE_RESET | BIST_START);
    start = reset_request_cycle;
    wait_reset_window();
    link_queue.delete();
    queue_discarded_beats();

    // Registers during BIST
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_RUNNING | STATUS_BIST_RUNNING | STATUS_BIST_DONE | STATUS_BUSY))
        !== (STATUS_BIST_RUNNING | STATUS_BUSY))
      fail($sformatf("STATUS reads %04h during BIST", value));
    for (int address = REG_DROP_COUNT; address <= REG_OPEN_LABELS; address++)
      check_read(7'(address), 16'h0000, $sformatf("core register %02h during BIST", address));
    check_read(REG_REVISION, REVISION, "REVISION during BIST");
    spi_write(REG_WINDOW, 16'h00AB);
    check_read(REG_WINDOW, 16'h00AB, "WINDOW written during BIST");
    spi_write(REG_IRQ_ENABLE, 16'h0003);
    check_read(REG_IRQ_ENABLE, 16'h0003, "IRQ_ENABLE written during BIST");
    spi_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);
    spi_write(REG_LATE_COUNT, 16'hFFFF);
    check_read(REG_LATE_COUNT, 16'h0000, "LATE_COUNT written during BIST");

    // A second start and a core reset during BIST are ignored
    while (cycle < start + BIST_REPEAT_AT) tick();
    spi_write(REG_CONTROL, CORE_RESET | FLUSH | BIST_START, 1'b0);
    spi_read(REG_STATUS, value);
    if ((value & STATUS_BIST_RUNNING) == 0) fail($sformatf("STATUS reads %04h after a second BIST_START", value));

    wait_bist_done();
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_BIST_RUNNING | STATUS_BIST_DONE | STATUS_BIST_PASSED))
        !== (STATUS_BIST_DONE | STATUS_BIST_PASSED))
      fail($sformatf("STATUS reads %04h after BIST", value));
    check_read(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
    check_read(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE, "IRQ_STATUS after BIST");

    // Send beats into the initialization that follows BIST
    if (!busy_now) fail("hl_busy low at the end of BIST");
    queue_discarded_beats();
    clear_bist_done();

    foreach (BIST_FAULTS[i]) run_fault_bist(BIST_FAULTS[i]);

    // A BIST without a fault passes again and clears the fail bits
    enter_phase("BIST without a fault");
    while (core_down) tick();
    spi_write(REG_CONTROL, BIST_START);
    check_read(REG_BIST_FAIL, 16'h0000, "BIST_FAIL during BIST after a failed one");
    wait_bist_done();
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_BIST_RUNNING | STATUS_BIST_DONE | STATUS_BIST_PASSED))
        !== (STATUS_BIST_DONE | STATUS_BIST_PASSED))
      fail($sformatf("STATUS reads %04h after BIST without a fault", value));
    check_read(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after BIST without a fault");
    check_read(REG_REVISION, REVISION, "REVISION after BIST");
    clear_bist_done();

    // Back to the reset configuration for the case
    enter_phase("restore configuration");
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    run_case(STATUS_BIST_DONE | STATUS_BIST_PASSED);
  endtask

  task automatic run_overflow();
    logic [15:0] value;

    spi_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_HIT_DROPPED);
    ready_hold = 1'b1;
    check_idle_flush = 1'b1;

    // Hold cl_ready low until the first drop raises irq
    fork
      begin
        while (sent_count == 0) tick();
        while (!irq && sent_count < stim_hit_count) tick();
        wait_cycles(64);
        $display("[%0d] %s: cl_ready high again after %0d hits, irq %0b", cycle, test_name, sent_count, irq);
        ready_hold = 1'b0;
      end
    join_none
    run_case(16'h0000, 1'b1);
    if (!irq_seen) fail("HIT_DROPPED did not raise irq");
    spi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_HIT_DROPPED]) fail($sformatf("IRQ_STATUS reads %04h after drops", value));
  endtask

  // Register reset values, access types and address decoding
  task automatic spi_registers();
    logic [15:0] value;
    logic [15:0] unused;

    enter_phase("reset values");
    check_read(REG_STATUS, STATUS_INITIALIZING | STATUS_BUSY, "STATUS at reset");
    check_read(REG_ID, CHIP_ID, "ID");
    check_read(REG_REVISION, REVISION, "REVISION");
    check_read(REG_CONTROL, 16'h0000, "CONTROL");
    check_read(REG_WINDOW, DEFAULT_WINDOW, "WINDOW");
    check_read(REG_LATE_BAND, DEFAULT_LATE_BAND, "LATE_BAND");
    check_read(REG_IDLE_LIMIT, DEFAULT_IDLE_LIMIT, "IDLE_LIMIT");
    check_read(REG_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE");
    check_read(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS");
    check_read(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
    for (int address = REG_DROP_COUNT; address <= REG_OPEN_LABELS; address++)
      check_read(7'(address), 16'h0000, $sformatf("register %02h at reset", address));
    while (core_down) tick();
    check_read(REG_STATUS, STATUS_RUNNING, "STATUS after initialization");

    enter_phase("read-write registers");
    spi_write(REG_WINDOW, 16'hFFFF);
    check_read(REG_WINDOW, 16'h0FFF, "WINDOW after writing FFFF");
    spi_write(REG_WINDOW, 16'hFA5A);
    check_read(REG_WINDOW, 16'h0A5A, "WINDOW after writing FA5A");
    spi_write(REG_LATE_BAND, 16'hFFFF);
    check_read(REG_LATE_BAND, 16'h1FFF, "LATE_BAND after writing FFFF");
    spi_write(REG_LATE_BAND, 16'hF234);
    check_read(REG_LATE_BAND, 16'h1234, "LATE_BAND after writing F234");
    spi_write(REG_IDLE_LIMIT, 16'hFFFF);
    check_read(REG_IDLE_LIMIT, 16'hFFFF, "IDLE_LIMIT after writing FFFF");
    spi_write(REG_IDLE_LIMIT, 16'h5AA5);
    check_read(REG_IDLE_LIMIT, 16'h5AA5, "IDLE_LIMIT after writing 5AA5");
    spi_write(REG_IRQ_ENABLE, 16'hFFFF);
    check_read(REG_IRQ_ENABLE, 16'h001F, "IRQ_ENABLE after writing FFFF");
    spi_write(REG_IRQ_ENABLE, 16'hFFEA);
    check_read(REG_IRQ_ENABLE, 16'h000A, "IRQ_ENABLE after writing FFEA");
    if (irq) fail("irq high with IRQ_STATUS clear");

    enter_phase("read-only registers");
    spi_write(REG_ID, 16'h0000);
    check_read(REG_ID, CHIP_ID, "ID after a write");
    spi_write(REG_STATUS, 16'hFFFF);
    check_read(REG_STATUS, STATUS_RUNNING, "STATUS after a write");
    spi_write(REG_BIST_FAIL, 16'hFFFF);
    check_read(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after a write");
    spi_write(REG_OPEN_LABELS, 16'hFFFF);
    check_read(REG_OPEN_LABELS, 16'h0000, "OPEN_LABELS after a write");
    spi_write(REG_REVISION, ~REVISION);
    check_read(REG_REVISION, REVISION, "REVISION after writing its inverse");
    spi_write(REG_REVISION, 16'h0000);
    check_read(REG_REVISION, REVISION, "REVISION after writing zeros");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    check_read(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after writing ones");
    spi_write(REG_CONTROL, FLUSH);
    check_read(REG_CONTROL, 16'h0000, "CONTROL after FLUSH");

    // Write ones to every unused address, then read them and the map back
    enter_phase("unused addresses");
    for (int address = REG_LAST + 1; address < 128; address++) spi_write(7'(address), 16'hFFFF);
    for (int address = REG_LAST + 1; address < 128; address++)
      check_read(7'(address), 16'h0000, $sformatf("unused address %02h", address));
    check_read(REG_ID, CHIP_ID, "ID after unused writes");
    check_read(REG_REVISION, REVISION, "REVISION after unused writes");
    check_read(REG_WINDOW, 16'h0A5A, "WINDOW after unused writes");
    check_read(REG_LATE_BAND, 16'h1234, "LATE_BAND after unused writes");
    check_read(REG_IDLE_LIMIT, 16'h5AA5, "IDLE_LIMIT after unused writes");
    check_read(REG_IRQ_ENABLE, 16'h000A, "IRQ_ENABLE after unused writes");
    check_read(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after unused writes");
    check_read(REG_STATUS, STATUS_RUNNING, "STATUS after unused writes");

    // Frames cut short change nothing, and the next full frame works
    enter_phase("frames cut short");
    spi_frame({1'b1, REG_WINDOW, 8'h00, 16'h0077}, 31, unused, 1'b0);
    spi_frame({1'b1, REG_WINDOW, 8'h00, 16'h0066}, 20, unused, 1'b0);
    spi_frame({1'b1, REG_CONTROL, 8'h00, CORE_RESET}, 31, unused, 1'b0);
    spi_frame({1'b0, REG_ID, 8'h00, 16'h0000}, 1, unused, 1'b0);
    check_read(REG_WINDOW, 16'h0A5A, "WINDOW after frames cut short");
    check_read(REG_STATUS, STATUS_RUNNING, "STATUS after a CORE_RESET frame cut short");

    // Clocks after the 32nd bit change nothing
    enter_phase("frames of 40 clocks");
    spi_frame({1'b1, REG_WINDOW, 8'h00, 16'h0055}, 40, unused, 1'b0);
    check_read(REG_WINDOW, 16'h0055, "WINDOW after a write frame of 40 clocks");
    spi_frame({1'b0, REG_ID, 8'h00, 16'h0000}, 40, value, 1'b0);
    if (value !== CHIP_ID) fail($sformatf("ID reads %04h in a frame of 40 clocks", value));

    // Back to the reset configuration
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    spi_write(REG_LATE_BAND, DEFAULT_LATE_BAND);
    spi_write(REG_IDLE_LIMIT, DEFAULT_IDLE_LIMIT);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    check_read(REG_WINDOW, DEFAULT_WINDOW, "WINDOW restored");
  endtask

  // Clusters opened one by one on a drained chip take the labels 0 to count - 1 in hit order. Hit i
  // sits on column 8 * i + 3. When they all close at once, the first to leave is the one with the
  // lowest label above the last root taken, and each one after it must leave right after the one with
  // the next lower label, with one wrap.
  task automatic check_label_order(input int count, input string after, input int first);
    int index [$];

    foreach (arrival_first[i]) index.push_back((int'(arrival_first[i][30:23]) - 3) / 8);
    if (index.size() != count)
      fail($sformatf("%0d clusters after %s, expected %0d", index.size(), after, count));
    if (index[0] != first)
      fail($sformatf("cluster of hit %0d left first after %s, expected that of hit %0d, the lowest label above the last root taken",
                     index[0], after, first));
    for (int i = 1; i < count; i++) begin
      if (index[i] != (index[i - 1] + 1) % count)
        fail($sformatf("cluster of hit %0d left after that of hit %0d, not in round-robin label order after %s",
                       index[i], index[i - 1], after));
    end
    $display("[%0d] %s: %0d clusters left in round-robin label order from hit %0d", cycle, test_name, count,
             index[0]);
  endtask

  // Interrupt sources, W1C, counter clears and OPEN_LABELS
  task automatic spi_events();
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] drops;
    longint      start;
    logic [13:0] stamp;
    logic [31:0] late_member [$];
    logic [31:0] oldest_member [$];
    logic [31:0] joined_members [$];

    // Link errors: a lone beat 0, then a lone beat 1
    enter_phase("link errors");
    clear_received();
    queue_lone_beat(make_beat0(8'd60, 8'd60, 14'h0FFF), 1'b0, 4);
    queue_lone_beat(make_beat1(14'h0FFF, 10'h3FF), 1'b1, 4);
    queue_probe(61, 62, 14'h0F00, 10'h0AB);
    wait_upstream_idle();
    flush_and_drain();
    check_read(REG_LINK_ERROR_COUNT, 16'd2, "LINK_ERROR_COUNT after two lone beats");
    if (got_cluster_count != 1 || last_members[0][30:15] != {8'd61, 8'd62})
      fail("lone beats changed the clusters");

    // A late hit takes the reference time
    enter_phase("late hit");
    clear_received();
    queue_pixel(40, 40, 14'h1000, 10'h011);
    queue_pixel(100, 100, 14'h1000 - 14'd10, 10'h022);
    wait_upstream_idle();
    flush_and_drain();
    check_read(REG_LATE_COUNT, 16'd1, "LATE_COUNT after a hit ten ticks late");
    if (got_cluster_count != 2) fail($sformatf("%0d clusters after the late hit, expected 2", got_cluster_count));
    late_member.delete();
    late_member.push_back({1'b0, 8'd100, 8'd100, 10'h022, 5'd0});
    if (!got_clusters.exists(cluster_text({1'b1, 6'd0, 11'd1, 14'h1000}, late_member)))
      fail("late hit does not carry the reference time");

    // OPEN_LABELS counts open clusters, and the idle timer closes them
    enter_phase("open labels and idle flush");
    clear_received();
    for (int i = 0; i < 20; i++) queue_pixel(8 * i + 3, 200, 14'h1100, 10'(i));
    wait_upstream_idle();
    wait_cycles(32);
    check_read(REG_OPEN_LABELS, 16'd20, "OPEN_LABELS with 20 open clusters");
    spi_write(REG_OPEN_LABELS, 16'h0000);
    check_read(REG_OPEN_LABELS, 16'd20, "OPEN_LABELS after a write");
    start = last_activity_cycle;
    while (got_cluster_count < 20) begin
      tick();
      if (cycle > start + DEFAULT_IDLE_LIMIT + 512) fail("idle timer did not close the open clusters");
    end
    if (cycle < start + DEFAULT_IDLE_LIMIT) fail("clusters closed before IDLE_LIMIT idle cycles");
    drain();
    check_read(REG_OPEN_LABELS, 16'd0, "OPEN_LABELS after the idle flush");
    // The late hit phase took label 0 last
    check_label_order(20, "the idle flush", 1);

    // Round robin resumes after the last root taken: label 0 ages out alone, labels 1 to 6 leave with
    // a FLUSH, so the next batch starts at label 7
    enter_phase("round-robin start");
    clear_received();
    spi_write(REG_WINDOW, 16'd4);
    queue_pixel(3, 230, 14'h1140, 10'd0);
    for (int i = 1; i < 6; i++) queue_pixel(8 * i + 3, 230, 14'h1145, 10'(i));
    queue_pixel(200, 240, 14'h1148, 10'd6);
    wait_upstream_idle();
    flush_and_drain();
    if (got_cluster_count != 7) fail($sformatf("%0d clusters before the round-robin batch, expected 7", got_cluster_count));
    clear_received();
    for (int i = 0; i < 20; i++) queue_pixel(8 * i + 3, 210, 14'h1160, 10'(i));
    wait_upstream_idle();
    flush_and_drain();
    check_label_order(20, "a FLUSH that follows the batch of labels 1 to 6", 7);
    spi_write(REG_WINDOW, DEFAULT_WINDOW);

    // Forced closes: more isolated clusters than labels, at one time stamp
    enter_phase("forced closes");
    begin_recording();
    for (int i = 0; i < 90; i++) queue_pixel(3 * (i % 30), 3 * (i / 30) + 20, 14'h1200, 10'(i));
    wait_upstream_idle();
    flush_and_drain();
    recording = 1'b0;
    check_conservation(0);
    spi_read(REG_FORCED_COUNT, value);
    if (value == 0) fail("FORCED_COUNT is 0 after 90 open clusters");

    // Forced closes while hits that ignore hl_busy are replayed for want of a label
    enter_phase("forced closes with replays");
    spi_write(REG_FORCED_COUNT, 16'h0000);
    begin_recording();
    for (int i = 0; i < 90; i++) queue_pixel(3 * (i % 30) + 1, 3 * (i / 30) + 60, 14'h1280, 10'(i), 0, 1'b1);
    wait_upstream_idle();
    flush_and_drain();
    recording = 1'b0;
    check_conservation(0);
    spi_read(REG_FORCED_COUNT, value);
    if (value == 0) fail("FORCED_COUNT is 0 after 90 open clusters sent against hl_busy");

    // Check that a forced close takes the earliest last-hit time, which here is not the lowest label
    enter_phase("forced close of the oldest cluster");
    clear_received();
    stamp = 14'h1290;
    queue_pixel(10, 230, stamp, 10'h0A0);
    for (int i = 1; i <= 38; i++) queue_pixel(3 * i, 236, stamp + 14'(i), 10'(i));
    queue_pixel(11, 230, stamp + 14'd40, 10'h0A1);
    queue_pixel(200, 236, stamp + 14'd40, 10'h0C1);
    queue_pixel(203, 236, stamp + 14'd40, 10'h0C2);
    wait_upstream_idle();

    // Wait for the one forced close, well inside IDLE_LIMIT
    start = last_activity_cycle;
    while (got_cluster_count == 0) begin
      tick();
      if (cycle > start + 512) fail("no forced close with 41 open clusters");
    end
    oldest_member.delete();
    oldest_member.push_back({1'b0, 8'd3, 8'd236, 10'd1, 5'd0});
    if (cluster_text(last_header, last_members) != cluster_text({1'b1, 6'd0, 11'd1, stamp + 14'd1}, oldest_member))
      fail({"forced close sent ", cluster_text(last_header, last_members), " instead of the oldest cluster"});
    $display("[%0d] %s: forced close sent the oldest cluster", cycle, test_name);

    // Join the youngest cluster, which must still be open
    queue_pixel(12, 230, stamp + 14'd41, 10'h0A2);
    wait_upstream_idle();
    flush_and_drain();
    joined_members.delete();
    joined_members.push_back({1'b0, 8'd10, 8'd230, 10'h0A0, 5'd0});
    joined_members.push_back({1'b0, 8'd11, 8'd230, 10'h0A1, 5'd31});
    joined_members.push_back({1'b0, 8'd12, 8'd230, 10'h0A2, 5'd31});
    if (!got_clusters.exists(cluster_text({1'b1, 6'd0, 11'd3, stamp}, joined_members)))
      fail("a hit next to the youngest cluster did not join it after the forced close");
    if (got_cluster_count != 41)
      fail($sformatf("%0d clusters after the forced close, expected 41", got_cluster_count));

    // Drops: cl_ready low and hits that ignore hl_busy
    enter_phase("drops");
    begin_recording();
    ready_hold = 1'b1;
    stamp = 14'h1300;
    for (int i = 0; i < 500; i++) begin
      queue_pixel(2 * (i % 100), 2 * (i / 100) + 120, stamp, 10'(i), 0, 1'b1);
      stamp++;
    end
    wait_upstream_idle();
    wait_cycles(64);
    ready_hold = 1'b0;

    // Let the FIFO empty first, as hits taken after FLUSH open new clusters
    wait_busy_low(64'(BUSY_RECOVERY) * 8);
    wait_cycles(64);
    flush_and_drain();
    recording = 1'b0;
    spi_read(REG_DROP_COUNT, drops);
    if (drops == 0) fail("DROP_COUNT is 0 after 500 hits against a stopped link");
    check_conservation(64'(drops));

    // A FLUSH that lands among hits in flight closes their clusters once each
    enter_phase("FLUSH in full-rate traffic");
    begin_recording();
    start = total_sent;
    stamp = 14'h1600;
    for (int i = 0; i < 200; i++) begin
      queue_pixel(3 * (i % 40) + 1, 3 * (i / 40) + 160, stamp, 10'(i));
      stamp += 14'd8;
    end
    wait_hits(start + 60);
    spi_write(REG_CONTROL, FLUSH);
    wait_upstream_idle();
    flush_and_drain();
    recording = 1'b0;
    check_conservation(0);
    if (got_cluster_count != 200) fail($sformatf("%0d clusters from 200 isolated hits", got_cluster_count));

    // Every source but BIST_DONE is set
    enter_phase("interrupt");
    expected = 16'h001E;
    check_read(REG_IRQ_STATUS, expected, "IRQ_STATUS after the events");
    if (irq) fail("irq high with IRQ_ENABLE clear");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      spi_write(REG_IRQ_ENABLE, 16'h0001 << bit_index);
      wait_cycles(8);
      if (irq != expected[bit_index])
        fail($sformatf("irq is %0b with IRQ_STATUS %04h and IRQ_ENABLE bit %0d", irq, expected, bit_index));
    end
    spi_write(REG_IRQ_ENABLE, 16'h001F);
    spi_write(REG_IRQ_STATUS, 16'h0000);
    check_read(REG_IRQ_STATUS, expected, "IRQ_STATUS after writing zeros");
    for (int bit_index = 1; bit_index < 5; bit_index++) begin
      if (!irq) fail($sformatf("irq low with IRQ_STATUS %04h and IRQ_ENABLE 001F", expected));
      spi_write(REG_IRQ_STATUS, 16'h0001 << bit_index);
      expected[bit_index] = 1'b0;
      check_read(REG_IRQ_STATUS, expected, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
    end
    wait_cycles(8);
    if (irq) fail("irq high after every IRQ_STATUS bit was cleared");

    // Counters clear on a write
    enter_phase("counter clears");
    for (int address = REG_DROP_COUNT; address <= REG_FORCED_COUNT; address++) begin
      spi_read(7'(address), value);
      if (value == 0) fail($sformatf("counter %02h is 0 before its clear", address));
      spi_write(7'(address), 16'h1234);
      check_read(7'(address), 16'h0000, $sformatf("counter %02h after a write", address));
    end
    check_read(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after the counter clears");
    spi_write(REG_IRQ_ENABLE, 16'h0000);
  endtask

  task automatic check_reset_values(input string after);
    check_read(REG_STATUS, STATUS_INITIALIZING | STATUS_BUSY, {"STATUS after ", after});
    check_read(REG_WINDOW, DEFAULT_WINDOW, {"WINDOW after ", after});
    check_read(REG_LATE_BAND, DEFAULT_LATE_BAND, {"LATE_BAND after ", after});
    check_read(REG_IDLE_LIMIT, DEFAULT_IDLE_LIMIT, {"IDLE_LIMIT after ", after});
    check_read(REG_IRQ_ENABLE, 16'h0000, {"IRQ_ENABLE after ", after});
    check_read(REG_IRQ_STATUS, 16'h0000, {"IRQ_STATUS after ", after});
    check_read(REG_LINK_ERROR_COUNT, 16'h0000, {"LINK_ERROR_COUNT after ", after});
    check_read(REG_REVISION, REVISION, {"REVISION after ", after});
    if (irq) fail({"irq high after ", after});
  endtask

  // rst_n clears a chip in use, and a transfer while rst_n is low is lost
  task automatic spi_reset_after_use();
    logic [15:0] unused;

    enter_phase("rst_n after use");
    spi_write(REG_IRQ_ENABLE, 16'h001F);
    spi_write(REG_WINDOW, 16'h0456);
    spi_write(REG_LATE_BAND, 16'h0BCD);
    spi_write(REG_IDLE_LIMIT, 16'h2222);
    queue_lone_beat(make_beat0(8'd9, 8'd9, 14'h0), 1'b0, 2);
    wait_upstream_idle();
    wait_cycles(16);
    if (!irq) fail("irq low after a link error with every source enabled");

    // Reset with the SPI port idle
    drive_chip_reset(16);
    check_reset_values("rst_n with spi_sclk idle");
    while (core_down) tick();

    // Reset with a write in flight
    spi_write(REG_WINDOW, 16'h0456);
    assert_chip_reset();
    wait_cycles(4);
    spi_write(REG_WINDOW, 16'h0777);
    wait_cycles(4);
    release_chip_reset();
    check_reset_values("rst_n with a WINDOW write while it was low");
    while (core_down) tick();

    // Enter and leave test mode under rst_n, which must act as a plain chip reset
    enter_phase("test mode under rst_n");
    spi_write(REG_WINDOW, 16'h0456);
    assert_chip_reset();
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(4);
    release_chip_reset();
    check_reset_values("test mode under rst_n");
    while (core_down) tick();

    // A frame cut short before the link clock starts changes nothing once hl_clk runs
    enter_phase("SPI frame cut short before hl_clk starts");
    assert_chip_reset();
    wait_cycles(8);
    clock_held = 1'b1;
    #(period_ns * 2.0);
    release_chip_reset();
    spi_frame({1'b1, REG_WINDOW, 8'h00, 16'h0321}, 20, unused, 1'b0);
    #(period_ns * 20.0);
    clock_held = 1'b0;
    check_read(REG_WINDOW, DEFAULT_WINDOW, "WINDOW after a frame cut short before hl_clk started");
    while (core_down) tick();

    // Configure the chip before the link clock starts; the write lands once hl_clk runs
    enter_phase("SPI write before hl_clk starts");
    assert_chip_reset();
    wait_cycles(8);
    clock_held = 1'b1;
    #(period_ns * 2.0);
    release_chip_reset();
    spi_write(REG_WINDOW, 16'h0321);
    #(period_ns * 20.0);
    clock_held = 1'b0;
    check_read(REG_WINDOW, 16'h0321, "WINDOW written before hl_clk started");
    while (core_down) tick();
  endtask

  task automatic run_spi();
    spi_registers();
    run_case();
    spi_events();
    spi_reset_after_use();
    run_count_saturation();
  endtask

  // CLUSTER_COUNT saturation

  localparam longint SATURATION_CLUSTERS = 65540;
  localparam longint PROGRESS_STEP       = 16384;

  longint isolated_count = 0;
  longint progress_mark  = PROGRESS_STEP;

  // Pixels three apart never touch, and with steps of 32 ticks every cluster ages within four hits
  task automatic queue_isolated_hits(input longint count);
    for (longint i = 0; i < count; i++) begin
      traffic_time += 14'd32;
      queue_pixel(3 * int'(isolated_count % 85), 3 * int'((isolated_count / 85) % 85), traffic_time,
                  10'(isolated_count));
      isolated_count++;
    end
  endtask

  task automatic send_isolated_hits(input longint count);
    longint expected;

    expected = got_cluster_count + count;
    queue_isolated_hits(count);
    while (link_queue.size() != 0 || beat1_pending) begin
      tick();
      if (got_cluster_count >= progress_mark) begin
        $display("[%0d] %s: %0d clusters received", cycle, test_name, got_cluster_count);
        progress_mark += PROGRESS_STEP;
      end
    end
    flush_and_drain();
    if (got_cluster_count != expected || got_member_count != expected)
      fail($sformatf("%0d clusters with %0d members received, expected %0d single-hit clusters", got_cluster_count,
                     got_member_count, expected));
  endtask

  task automatic run_count_saturation();
    longint cycles;

    // Start from reset values, with CLUSTER_COUNT at 0
    enter_phase("rst_n before the saturation phases");
    drive_chip_reset(16);
    while (core_down) tick();
    traffic_time = 14'd0;
    check_read(REG_CLUSTER_COUNT, 16'h0000, "CLUSTER_COUNT after rst_n");

    enter_phase($sformatf("%0d isolated hits at full rate", SATURATION_CLUSTERS - 6));
    begin_recording();
    send_isolated_hits(SATURATION_CLUSTERS - 6);
    cycles = last_beat_cycle - first_beat_cycle + 1;
    $display("[%0d] %s: %0d hits in %0d cycles, %.3f cycles per hit", cycle, test_name, sent_count, cycles,
             real'(cycles) / real'(sent_count));
    check_read(REG_CLUSTER_COUNT, 16'hFFFE, "CLUSTER_COUNT one below saturation");
    $display("[%0d] %s: CLUSTER_COUNT reads FFFE", cycle, test_name);

    enter_phase("saturation");
    send_isolated_hits(1);
    check_read(REG_CLUSTER_COUNT, 16'hFFFF, "CLUSTER_COUNT after 65,535 clusters");
    send_isolated_hits(5);
    check_read(REG_CLUSTER_COUNT, 16'hFFFF, $sformatf("CLUSTER_COUNT after %0d clusters", got_cluster_count));
    recording = 1'b0;
    check_conservation(0);
    $display("[%0d] %s: %0d clusters received, CLUSTER_COUNT stays at FFFF", cycle, test_name, got_cluster_count);

    enter_phase("clear");
    spi_write(REG_CLUSTER_COUNT, 16'h5A5A);
    check_read(REG_CLUSTER_COUNT, 16'h0000, "CLUSTER_COUNT after a write at saturation");
    clear_received();
    send_isolated_hits(3);
    check_read(REG_CLUSTER_COUNT, 16'd3, "CLUSTER_COUNT after three clusters past the clear");
    $display("[%0d] %s: CLUSTER_COUNT reads 0 after the write and 3 after three more clusters", cycle, test_name);
  endtask

  // Checks that report and go on, so that a phase shows every case it covers

  int    phase_problems = 0;
  string first_problem = "";
  string first_problem_phase = "";

  task automatic report_problem(input string reason);
    if (phase_problems == 0) begin
      first_problem = reason;
      first_problem_phase = phase;
    end
    phase_problems++;
    $display("[%0d] %s: check failed: %s", cycle, test_name, reason);
  endtask

  // Fail in the name of the phase that found the first problem
  task automatic end_phase_checks();
    if (phase_problems != 0) phase = first_problem_phase;
    if (phase_problems > 1) fail($sformatf("%s, and %0d more failed checks", first_problem, phase_problems - 1));
    if (phase_problems == 1) fail(first_problem);
  endtask

  // Expected clusters of a phase that reads no case files

  int unsigned phase_clusters [string];
  longint      phase_cluster_count = 0;

  function automatic logic [31:0] member_word(input int column, input int row, input logic [9:0] tot,
                                              input logic [4:0] offset);
    return {1'b0, 8'(column), 8'(row), tot, offset};
  endfunction

  task automatic expect_cluster(input logic [13:0] first, input logic [31:0] members [$]);
    members.sort();
    phase_clusters[cluster_text({1'b1, 6'd0, 11'(members.size()), first}, members)]++;
    phase_cluster_count++;
  endtask

  task automatic expect_single(input int column, input int row, input logic [13:0] stamp, input logic [9:0] tot);
    logic [31:0] members [$];
    members.push_back(member_word(column, row, tot, 5'd0));
    expect_cluster(stamp, members);
  endtask

  task automatic compare_phase(input string what);
    int shown;
    int missing;
    int extra;

    shown = 0;
    missing = 0;
    extra = 0;
    foreach (phase_clusters[text]) begin
      int unsigned have;
      have = got_clusters.exists(text) ? got_clusters[text] : 0;
      if (have < phase_clusters[text]) begin
        missing += phase_clusters[text] - have;
        if (shown < 6) $display("  missing cluster: %s", text);
        shown++;
      end
    end
    foreach (got_clusters[text]) begin
      int unsigned want;
      want = phase_clusters.exists(text) ? phase_clusters[text] : 0;
      if (got_clusters[text] > want) begin
        extra += got_clusters[text] - want;
        if (shown < 12) $display("  unexpected cluster: %s", text);
        shown++;
      end
    end
    if (missing != 0 || extra != 0)
      report_problem($sformatf("%s: %0d clusters missing and %0d unexpected of %0d", what, missing, extra,
                               phase_cluster_count));
    phase_clusters.delete();
    phase_cluster_count = 0;
  endtask

  // Flush and drain, then check the clusters and the rate of the recorded traffic
  task automatic check_rate(input string what, input bit full_rate);
    longint cycles;
    longint busy;

    wait_upstream_idle();
    cycles = last_beat_cycle - first_beat_cycle + 1;
    busy = busy_cycles;
    flush_and_drain();
    recording = 1'b0;
    $display("[%0d] %s: %s: %0d hits in %0d cycles, %.3f cycles per hit, hl_busy high in %0d cycles", cycle,
             test_name, what, sent_count, cycles, real'(cycles) / real'(sent_count), busy);
    check_conservation(0);
    compare_phase(what);
    if (full_rate && (cycles != 2 * sent_count || busy != 0))
      report_problem($sformatf("%s: %0d hits took %0d cycles with hl_busy high in %0d, expected %0d with hl_busy low",
                               what, sent_count, cycles, busy, 2 * sent_count));
  endtask

  // Hot pixels: every hit ages the cluster of the hit before, on its own pixel or in its own map word

  localparam int HOT_HITS = 1000;

  task automatic hot_pixel_rate(input string what, input int column_even, input int column_odd, input int row);
    logic [13:0] stamp;
    int          column;

    begin_recording();
    stamp = 14'h0200;
    for (int i = 0; i < HOT_HITS; i++) begin
      column = (i % 2 == 0) ? column_even : column_odd;
      queue_pixel(column, row, stamp, 10'(i));
      expect_single(column, row, stamp, 10'(i));
      stamp++;
    end
    check_rate(what, 1'b1);
  endtask

  // Tracks side by side: hits go to the tracks in turn, one tick apart, each one row below the last hit of its
  // track, so every hit joins its track's cluster. With more tracks than the table cache has ways, most joins
  // find their root outside the cache. Every TRACK_LENGTH hits a track starts a new cluster TRACK_STEP rows on,
  // and with WINDOW at twice the track count plus 10 the old one ages out soon after.

  localparam int TRACK_HITS       = 4000;
  localparam int TRACK_LENGTH     = 25;
  localparam int TRACK_STEP       = 28;
  localparam int TRACK_SETS       = 7;
  localparam int TRACK_COUNTS [TRACK_SETS] = '{5, 6, 8, 12, 16, 18, 20};
  localparam int TRACK_BUSY_SLACK = 4;

  function automatic int track_column(input int track);
    return 4 + 12 * track;
  endfunction

  function automatic int track_row(input int position);
    return 10 + TRACK_STEP * ((position / TRACK_LENGTH) % 8) + position % TRACK_LENGTH;
  endfunction

  // Around each boundary the old clusters of all tracks stay open until hit 2 * tracks + 11 after it, so with
  // twice the track count at the label limit hl_busy may rise there and nowhere else. The old clusters keep
  // their labels while their members stream out, so each window runs one track length past the last close.
  task automatic check_boundary_busy(input string what, input int tracks);
    bit     near_boundary [];
    int     period;
    int     last;
    int     hit;
    longint traffic_busy;
    longint busy_outside;
    longint first_outside;
    int     first_outside_hit;
    longint slow_hits;

    if (sent_count == 0 || hit_cycles.size() != sent_count) begin
      report_problem($sformatf("%s: %0d hit cycles recorded for %0d hits", what, hit_cycles.size(), sent_count));
      return;
    end

    // Hits from each boundary to the release of its old clusters. The slack covers the hits in flight that
    // hl_busy counts and the two frames the upstream takes to act on it.
    period = tracks * TRACK_LENGTH;
    last = 2 * tracks + 12 + TRACK_LENGTH;
    near_boundary = new[sent_count];
    for (int first = 0; first < sent_count; first += period)
      for (int i = first - TRACK_BUSY_SLACK; i <= first + last + TRACK_BUSY_SLACK; i++)
        if (i >= 0 && i < sent_count) near_boundary[i] = 1'b1;

    // Each busy cycle holds the hit whose second beat follows it
    traffic_busy = 0;
    busy_outside = 0;
    first_outside = -1;
    first_outside_hit = 0;
    hit = 0;
    foreach (busy_high_cycles[i]) begin
      if (busy_high_cycles[i] > last_beat_cycle) break;
      while (hit_cycles[hit] <= busy_high_cycles[i]) hit++;
      traffic_busy++;
      if (!near_boundary[hit]) begin
        busy_outside++;
        if (first_outside < 0) begin
          first_outside = busy_high_cycles[i];
          first_outside_hit = hit;
        end
      end
    end

    // Away from the boundaries every hit follows the one before by one frame
    slow_hits = 0;
    for (int i = 1; i < sent_count; i++)
      if (!near_boundary[i] && hit_cycles[i] - hit_cycles[i - 1] != 2) slow_hits++;

    $display("[%0d] %s: %s: hits from %0d before to %0d after each of %0d boundaries, %0d cycles over two per hit, hl_busy high in %0d cycles up to the last hit, %0d of them outside, %0d hits outside later than two cycles after the hit before",
             cycle, test_name, what, TRACK_BUSY_SLACK, last + TRACK_BUSY_SLACK, (sent_count + period - 1) / period,
             last_beat_cycle - first_beat_cycle + 1 - 2 * sent_count, traffic_busy, busy_outside, slow_hits);
    if (busy_outside != 0)
      report_problem($sformatf("%s: hl_busy high in %0d cycles away from the cluster boundaries, first at cycle %0d before hit %0d, %0d hits after boundary %0d",
                               what, busy_outside, first_outside, first_outside_hit, first_outside_hit % period,
                               first_outside_hit / period));
    if (slow_hits != 0)
      report_problem($sformatf("%s: %0d hits away from the cluster boundaries left later than two cycles after the hit before",
                               what, slow_hits));
  endtask

  task automatic track_joins(input int tracks, input bit full_rate);
    logic [31:0] members [$];
    logic [13:0] start;
    logic [15:0] labels;
    logic [15:0] peak_labels;
    int          hit;
    int          length;
    longint      cycles;
    string       what;

    what = $sformatf("%0d tracks", tracks);
    enter_phase($sformatf("%0d tracks side by side, WINDOW %0d", tracks, 2 * tracks + 10));
    spi_write(REG_WINDOW, 16'(2 * tracks + 10));
    begin_recording();

    // Hit n goes to track n mod tracks as its hit n / tracks
    start = 14'h0100;
    for (int n = 0; n < TRACK_HITS; n++)
      queue_pixel(track_column(n % tracks), track_row(n / tracks), start + 14'(n), 10'(n));

    // One cluster per track and TRACK_LENGTH hits, the last one of each track cut short
    for (int track = 0; track < tracks; track++) begin
      length = (TRACK_HITS - track + tracks - 1) / tracks;
      for (int first = 0; first < length; first += TRACK_LENGTH) begin
        members.delete();
        for (int position = first; position < first + TRACK_LENGTH && position < length; position++) begin
          hit = position * tracks + track;
          members.push_back(member_word(track_column(track), track_row(position), 10'(hit),
                                        5'((position - first) * tracks > 31 ? 31 : (position - first) * tracks)));
        end
        expect_cluster(start + 14'(first * tracks + track), members);
      end
    end

    // Sample OPEN_LABELS while the hits flow
    peak_labels = 0;
    while (first_beat_cycle < 0) tick();
    while (link_queue.size() != 0) begin
      spi_read(REG_OPEN_LABELS, labels);
      if (labels > peak_labels) peak_labels = labels;
    end
    wait_upstream_idle();
    cycles = last_beat_cycle - first_beat_cycle + 1;
    check_rate(what, full_rate);
    if (!full_rate) check_boundary_busy(what, tracks);
    $display("[%0d] %s: %s: %.3f cycles per hit, OPEN_LABELS peaked at %0d", cycle, test_name, what,
             real'(cycles) / real'(sent_count), peak_labels);
  endtask

  task automatic run_noisy_pixel();
    run_case();

    enter_phase("hot pixels at full rate");
    spi_write(REG_WINDOW, 16'd0);
    hot_pixel_rate("one pixel", 77, 77, 88);
    hot_pixel_rate("two neighbours in one map word", 77, 78, 88);
    hot_pixel_rate("two pixels apart in one map word", 40, 42, 60);

    // At the last track count the open clusters at each boundary reach the label reserve
    foreach (TRACK_COUNTS[i]) track_joins(TRACK_COUNTS[i], i < TRACK_SETS - 1);
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    end_phase_checks();
  endtask

  // Merges at full rate: groups on places 6 pixels apart and 4 ticks apart, so that with WINDOW 6 each
  // cluster ages two groups later

  localparam int MERGE_GROUPS = 400;

  function automatic int place_column(input int index);
    return 1 + 6 * (index % 42);
  endfunction

  function automatic int place_row(input int index);
    return 1 + 6 * ((index / 42) % 20);
  endfunction

  task automatic two_way_merges(input bit lone_hits);
    logic [31:0] members [$];
    logic [13:0] stamp;
    int          x;
    int          y;
    int          tot;
    int          lone;

    begin_recording();
    stamp = 14'h0300;
    tot = 0;
    lone = 0;
    for (int group = 0; group < (lone_hits ? MERGE_GROUPS / 2 : MERGE_GROUPS); group++) begin
      x = place_column(group);
      y = place_row(group);
      members.delete();
      queue_pixel(x - 1, y - 1, stamp, 10'(tot));
      members.push_back(member_word(x - 1, y - 1, 10'(tot++), 5'd0));
      queue_pixel(x + 1, y + 1, stamp, 10'(tot));
      members.push_back(member_word(x + 1, y + 1, 10'(tot++), 5'd0));
      queue_pixel(x, y, stamp, 10'(tot));
      members.push_back(member_word(x, y, 10'(tot++), 5'd0));
      expect_cluster(stamp, members);

      // Place three lone hits in the upper half of the sensor
      if (lone_hits) begin
        for (int i = 0; i < 3; i++) begin
          x = 3 * (lone % 85);
          y = 130 + 3 * ((lone / 85) % 40);
          queue_pixel(x, y, stamp, 10'(tot));
          expect_single(x, y, stamp, 10'(tot++));
          lone++;
        end
      end
      stamp += 14'd4;
    end
    check_rate(lone_hits ? "one merge of two in every six hits" : "merges of two", 1'b1);
  endtask

  task automatic four_way_merges();
    logic [31:0] members [$];
    logic [13:0] stamp;
    logic [15:0] labels;
    logic [15:0] peak_labels;
    int          x;
    int          y;
    int          tot;
    longint      cycles;

    begin_recording();
    stamp = 14'h0400;
    tot = 0;
    for (int group = 0; group < MERGE_GROUPS * 3 / 5; group++) begin
      x = place_column(group);
      y = place_row(group);
      members.delete();
      for (int corner = 0; corner < 4; corner++) begin
        queue_pixel(x - 1 + 2 * (corner % 2), y - 1 + 2 * (corner / 2), stamp, 10'(tot));
        members.push_back(member_word(x - 1 + 2 * (corner % 2), y - 1 + 2 * (corner / 2), 10'(tot++), 5'd0));
      end
      queue_pixel(x, y, stamp, 10'(tot));
      members.push_back(member_word(x, y, 10'(tot++), 5'd0));
      expect_cluster(stamp, members);
      stamp += 14'd4;
    end

    // Sample OPEN_LABELS while the hits flow
    peak_labels = 0;
    while (first_beat_cycle < 0) tick();
    while (link_queue.size() != 0) begin
      spi_read(REG_OPEN_LABELS, labels);
      if (labels > peak_labels) peak_labels = labels;
    end
    wait_upstream_idle();
    cycles = last_beat_cycle - first_beat_cycle + 1;
    check_rate("merges of four", 1'b1);
    $display("[%0d] %s: merges of four: %.3f cycles per hit, OPEN_LABELS peaked at %0d", cycle, test_name,
             real'(cycles) / real'(sent_count), peak_labels);
  endtask

  task automatic run_forwarding();
    run_case();

    enter_phase("merges at full rate");
    spi_write(REG_WINDOW, 16'd6);
    two_way_merges(1'b0);
    two_way_merges(1'b1);
    four_way_merges();
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    end_phase_checks();
  endtask

  // IDLE_LIMIT written below the running idle count

  localparam longint IDLE_QUIET       = 1500;
  localparam longint IDLE_WRITE_BOUND = 40;

  // Send one hit, wait, write the register and return the cycles from the last SPI edge to the cluster
  task automatic close_after_write(input logic [6:0] address, input logic [15:0] value, input int column,
                                   output longint latency);
    logic [31:0] members [$];
    longint      hit_cycle;

    clear_received();
    traffic_time += 14'd64;
    queue_pixel(column, 40, traffic_time, 10'(column));
    wait_upstream_idle();
    hit_cycle = cycle;
    while (cycle < hit_cycle + IDLE_QUIET) tick();
    if (got_cluster_count != 0) report_problem($sformatf("cluster left %0d cycles after its hit, before any write",
                                                         last_cluster_cycle - hit_cycle));
    spi_write(address, value);
    while (got_cluster_count == 0 && cycle <= last_sclk_edge_cycle + IDLE_WRITE_BOUND) tick();
    drain();
    if (got_cluster_count == 0) begin
      latency = -1;
      report_problem($sformatf("no cluster %0d cycles after the write of %04h to register %02h, %0d after the hit",
                               IDLE_WRITE_BOUND, value, address, cycle - hit_cycle));
      flush_and_drain();
      return;
    end
    latency = last_cluster_cycle - last_sclk_edge_cycle;
    if (latency <= 0) report_problem($sformatf("cluster left %0d cycles before the last SPI edge of the write", -latency));
    $display("[%0d] %s: write of %04h to register %02h: cluster out %0d cycles after the last SPI edge, %0d after the hit",
             cycle, test_name, value, address, latency, last_cluster_cycle - hit_cycle);
    members.push_back(member_word(column, 40, 10'(column), 5'd0));
    if (cluster_text(last_header, last_members) != cluster_text({1'b1, 6'd0, 11'd1, traffic_time}, members))
      report_problem({"cluster came out as ", cluster_text(last_header, last_members)});
  endtask

  task automatic idle_limit_lowered();
    longint latency;

    enter_phase("IDLE_LIMIT lowered below the idle count");
    spi_write(REG_WINDOW, 16'd4095);
    spi_write(REG_IDLE_LIMIT, 16'd4000);

    // Time a FLUSH on the same traffic, for comparison
    close_after_write(REG_CONTROL, FLUSH, 100, latency);

    for (int i = 0; i < 2; i++) begin
      spi_write(REG_IDLE_LIMIT, 16'd4000);
      close_after_write(REG_IDLE_LIMIT, i == 0 ? 16'd1000 : 16'd1, 110 + i, latency);
    end
    spi_write(REG_IDLE_LIMIT, DEFAULT_IDLE_LIMIT);
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    end_phase_checks();
  endtask

  // Close order: clusters closed by a FLUSH or an idle close leave ahead of every cluster that closes later

  localparam int ORDER_ROUNDS = 30;
  localparam int LATER_HITS   = 8;
  localparam int ORDER_IDLE   = 60;

  int     close_step [logic [15:0]];
  string  close_name [logic [15:0]];
  longint site_index = 0;

  // Queue a single hit on the next free site of a grid three pixels apart, with its close step
  task automatic queue_site_hit(input logic [13:0] stamp, input int step, input string name);
    int column;
    int row;

    column = 3 * int'(site_index % 85);
    row = 3 * int'((site_index / 85) % 85);
    site_index++;
    queue_pixel(column, row, stamp, 10'(site_index));
    close_step[{8'(column), 8'(row)}] = step;
    close_name[{8'(column), 8'(row)}] = name;
  endtask

  // Count the rounds in which a cluster left ahead of one that the FLUSH or idle close took before it, and
  // those in which the later hits left out of their closing order
  task automatic close_order_rounds(input bit by_idle, output int ahead_of_close, output int out_of_order);
    logic [13:0] stamp;
    logic [15:0] key;
    logic [15:0] last_key;
    int          group;
    int          step;
    int          last_step;
    int          checked;
    bit          ahead;
    bit          swapped;
    string       closer;

    closer = by_idle ? "idle close" : "FLUSH";
    enter_phase(by_idle ? "close order after idle closes" : "close order after FLUSH");
    spi_write(REG_IDLE_LIMIT, by_idle ? 16'(ORDER_IDLE) : 16'd0);
    begin_recording();
    close_step.delete();
    close_name.delete();
    stamp = 14'h0100;
    last_step = -1;
    checked = 0;
    ahead_of_close = 0;
    out_of_order = 0;
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      // Open a group at one time stamp, which after a FLUSH round also ages the last hit of the round before
      traffic_state = xorshift(traffic_state);
      group = 5 + int'(traffic_state % 31);
      stamp += 14'd2;
      for (int i = 0; i < group; i++) queue_site_hit(stamp, 10 * round + 1, $sformatf("group hit of round %0d", round));
      wait_upstream_idle();

      // Close the group while the cluster link is stopped
      ready_hold = 1'b1;
      if (by_idle) wait_cycles(2 * ORDER_IDLE + 20);
      else spi_write(REG_CONTROL, FLUSH);
      wait_cycles(20);

      // Send hits one tick apart, each ageing the one before; the next round or the idle timer closes the last
      for (int k = 1; k <= LATER_HITS; k++) begin
        step = (k < LATER_HITS) ? 10 * round + 1 + k : (by_idle ? 10 * round + 9 : 10 * round + 10);
        queue_site_hit(stamp + 14'(k), step, $sformatf("later hit %0d of round %0d", k, round));
      end
      stamp += 14'(LATER_HITS);
      wait_cycles(100);
      ready_hold = 1'b0;
      wait_upstream_idle();
      if (by_idle) wait_cycles(2 * ORDER_IDLE + 20);
      drain();

      // Check the order of arrival
      ahead = 1'b0;
      swapped = 1'b0;
      for (int j = checked; j < arrival_first.size(); j++) begin
        key = arrival_first[j][30:15];
        step = close_step.exists(key) ? close_step[key] : -1;
        if (step < last_step && (step % 10 == 1 ? !ahead : !swapped)) begin
          if (step % 10 == 1) ahead = 1'b1;
          else swapped = 1'b1;
          $display("[%0d] %s: round %0d: the cluster of the %s left after that of the %s, which closed later",
                   cycle, test_name, round, close_name[key], close_name[last_key]);
        end
        if (step > last_step) begin
          last_step = step;
          last_key = key;
        end
      end
      checked = arrival_first.size();
      if (ahead) ahead_of_close++;
      if (swapped) out_of_order++;
    end
    flush_and_drain();
    recording = 1'b0;
    check_conservation(0);
    if (got_cluster_count != sent_count)
      report_problem($sformatf("%0d clusters from %0d single hits", got_cluster_count, sent_count));
    $display("[%0d] %s: %0d single hits in %0d rounds, a later cluster ahead of the %s's in %0d, later hits out of order in %0d",
             cycle, test_name, sent_count, ORDER_ROUNDS, closer, ahead_of_close, out_of_order);
    if (ahead_of_close != 0)
      report_problem($sformatf("clusters that closed later left ahead of those of the %s in %0d of %0d rounds", closer,
                               ahead_of_close, ORDER_ROUNDS));
    if (out_of_order != 0)
      report_problem($sformatf("clusters that aged after the %s left out of their closing order in %0d of %0d rounds",
                               closer, out_of_order, ORDER_ROUNDS));
  endtask

  task automatic close_order();
    int ahead_of_close;
    int out_of_order;

    // Scatter the free labels first
    enter_phase("600 hits to scatter the labels");
    spi_write(REG_WINDOW, 16'd30);
    spi_write(REG_IDLE_LIMIT, 16'd0);
    begin_recording();
    for (int i = 0; i < 600; i++) begin
      traffic_state = xorshift(traffic_state);
      traffic_time += 14'(traffic_state[17:16]);
      queue_pixel(traffic_state[7:0], traffic_state[15:8], traffic_time, 10'(i));
    end
    wait_upstream_idle();
    flush_and_drain();
    recording = 1'b0;
    check_conservation(0);

    spi_write(REG_WINDOW, 16'd0);
    close_order_rounds(1'b0, ahead_of_close, out_of_order);
    close_order_rounds(1'b1, ahead_of_close, out_of_order);
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    spi_write(REG_IDLE_LIMIT, DEFAULT_IDLE_LIMIT);
    end_phase_checks();
  endtask

  // Close order of aged clusters: with WINDOW 0 every hit ages the cluster of the hit before it, so the
  // clusters close one per hit and must leave in hit order, while cl_ready drops at random

  localparam int AGED_ORDER_HITS    = 500;
  localparam int AGED_ORDER_ROUNDS  = 8;
  localparam int AGED_ORDER_SHOWN   = 8;
  localparam int AGED_ORDER_COLUMNS = 80;

  function automatic int aged_order_index(input logic [31:0] member);
    return int'(member[30:23]) / 3 + AGED_ORDER_COLUMNS * (int'(member[22:15]) / 3);
  endfunction

  task automatic aged_order_round(input int round, output int overtakes);
    logic [13:0] stamp;
    int          position [int];
    int          column;
    int          row;
    int          index;
    longint      cycles;
    longint      busy;

    // Start each round from a reset chip, so that only the cl_ready pattern differs
    enter_phase($sformatf("close order of aged clusters, round %0d", round + 1));
    drive_chip_reset(16);
    while (core_down) tick();
    spi_write(REG_WINDOW, 16'd0);
    spi_write(REG_IDLE_LIMIT, 16'd0);

    // Single hits one tick apart, one per frame
    begin_recording();
    ready_state = xorshift(32'h6A09_E667 ^ 32'(round + 1));
    ready_sparse = 1'b1;
    stamp = 14'h0100;
    for (int i = 0; i < AGED_ORDER_HITS; i++) begin
      column = 3 * (i % AGED_ORDER_COLUMNS);
      row = 3 * (i / AGED_ORDER_COLUMNS);
      queue_pixel(column, row, stamp, 10'(i));
      expect_single(column, row, stamp, 10'(i));
      stamp++;
    end
    wait_upstream_idle();
    cycles = last_beat_cycle - first_beat_cycle + 1;
    busy = busy_cycles;

    // Hold cl_ready high once the aged clusters are out, as the drain needs a quiet link
    while (got_cluster_count < AGED_ORDER_HITS - 1 && cycle < last_beat_cycle + BUSY_RECOVERY) tick();
    ready_sparse = 1'b0;

    // The FLUSH closes the last cluster
    flush_and_drain();
    recording = 1'b0;
    check_conservation(0);
    compare_phase($sformatf("round %0d", round + 1));

    // Each cluster must leave after the cluster of the hit before it
    foreach (arrival_first[j]) begin
      index = aged_order_index(arrival_first[j]);
      if (!position.exists(index)) position[index] = j;
    end
    overtakes = 0;
    for (int i = 1; i < AGED_ORDER_HITS; i++) begin
      if (position.exists(i) && position.exists(i - 1) && position[i] < position[i - 1]) begin
        overtakes++;
        if (overtakes <= AGED_ORDER_SHOWN)
          $display("[%0d] %s: round %0d: the cluster of hit %0d left before that of hit %0d (arrivals %0d and %0d)", cycle,
                   test_name, round + 1, i, i - 1, position[i], position[i - 1]);
      end
    end
    $display("[%0d] %s: round %0d: %0d hits in %0d cycles, %.3f cycles per hit, hl_busy high in %0d cycles, %0d clusters, %0d ahead of the cluster of the hit before",
             cycle, test_name, round + 1, sent_count, cycles, real'(cycles) / real'(sent_count), busy,
             got_cluster_count, overtakes);
    if (overtakes != 0)
      report_problem($sformatf("round %0d: %0d of %0d clusters left ahead of the cluster of the hit before them, which closed earlier",
                               round + 1, overtakes, AGED_ORDER_HITS));
  endtask

  task automatic aged_close_order();
    int overtakes;
    int rounds_out_of_order;

    rounds_out_of_order = 0;
    for (int round = 0; round < AGED_ORDER_ROUNDS; round++) begin
      aged_order_round(round, overtakes);
      if (overtakes != 0) rounds_out_of_order++;
    end
    $display("[%0d] %s: aged clusters left out of their closing order in %0d of %0d rounds", cycle, test_name,
             rounds_out_of_order, AGED_ORDER_ROUNDS);
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    spi_write(REG_IDLE_LIMIT, DEFAULT_IDLE_LIMIT);
    end_phase_checks();
  endtask

  // A FLUSH that lands in a stream of hits: the first hit classified after it takes the reference time

  // A hit whose second beat comes FLUSH_REACH cycles after the last SPI edge must miss the FLUSH. The write
  // crosses in a few cycles and the hit is classified four cycles after its second beat.
  localparam longint FLUSH_LEAD  = 300;
  localparam longint FLUSH_REACH = 16;

  int          stream_column [$];
  int          stream_row [$];
  logic [13:0] stream_stamp [$];
  longint      stream_beat [$];

  task automatic add_stream_hit(input int column, input int row, input logic [13:0] stamp);
    stream_column.push_back(column);
    stream_row.push_back(row);
    stream_stamp.push_back(stamp);
  endtask

  // Queue stream hits from first to last - 1 and note the cycle of each second beat
  task automatic send_stream(input int first, input int last);
    longint sent;

    for (int i = first; i < last; i++) queue_pixel(stream_column[i], stream_row[i], stream_stamp[i], 10'(i));
    sent = total_sent;
    while (link_queue.size() != 0 || beat1_pending) begin
      tick();
      if (total_sent != sent) begin
        stream_beat.push_back(cycle);
        sent = total_sent;
      end
    end
  endtask

  // Return the split that the received clusters show, or -1 if they show none
  function automatic int stream_split(input logic [31:0] firsts [$], input int count);
    bit seen [int];

    foreach (firsts[j]) begin
      if (int'(firsts[j][14:5]) >= firsts.size() || int'(firsts[j][14:5]) >= count) return -1;
      if (seen.exists(int'(firsts[j][14:5]))) return -1;
      seen[int'(firsts[j][14:5])] = 1'b1;
    end
    return firsts.size();
  endfunction

  // Send the stream up to before_count with a FLUSH whose last SPI edge comes offset cycles before the second
  // beat of hit target, drain, send the rest and flush again. The hits are single and never age, so the split
  // alone decides every time stamp.
  task automatic flush_in_stream(input string what, input int before_count, input int target, input int offset,
                                 input logic [15:0] late_band);
    logic [31:0] batch_first [$];
    logic [31:0] batch_header [$];
    logic [31:0] first_word;
    logic [31:0] header;
    logic [15:0] late;
    logic [15:0] irq_status;
    logic [13:0] reference;
    logic [13:0] first_time [$];
    logic [13:0] step;
    longint      start;
    longint      edge_cycle;
    longint      flush_edge;
    real         delay;
    bit          open;
    bit          flush_done;
    int          split;
    int          count;
    int          expected_late;
    int          index;

    count = stream_column.size();
    stream_beat.delete();
    spi_write(REG_LATE_BAND, late_band);
    spi_write(REG_LATE_COUNT, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h0001 << IRQ_LATE_HIT);
    clear_received();

    // Pick the start of the stream on frame cycle 0 and the FLUSH that lands offset cycles ahead of the target
    tick();
    start = cycle + FLUSH_LEAD;
    if (((start - frame_origin) & 1) != 0) start++;
    edge_cycle = start + 2 * target + 1 - offset;
    delay = real'(edge_cycle - cycle) * period_ns - 0.25 * period_ns - SPI_CS_SETUP - 62.0 * SPI_HALF_PERIOD;
    flush_done = 1'b0;
    fork
      begin
        #(delay);
        spi_write(REG_CONTROL, FLUSH);
        flush_done = 1'b1;
      end
    join_none
    while (cycle < start - 1) tick();
    send_stream(0, before_count);
    while (!flush_done) tick();
    flush_edge = last_sclk_edge_cycle;
    if (stream_beat[target] - flush_edge != offset)
      report_problem($sformatf("%s: the FLUSH landed %0d cycles ahead of the second beat of hit %0d, not %0d", what,
                               stream_beat[target] - flush_edge, target, offset));
    drain();
    batch_first = arrival_first;
    batch_header = arrival_header;

    // Send the rest and close it
    clear_received();
    send_stream(before_count, count);
    flush_and_drain();

    // Find the split: the first batch must hold hits 0 to split - 1 alone
    split = stream_split(batch_first, count);
    if (split < 0) begin
      report_problem($sformatf("%s: the clusters that the FLUSH closed are not the first hits of the stream", what));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (i < split && stream_beat[i] >= flush_edge + FLUSH_REACH)
        report_problem($sformatf("%s: hit %0d left with a FLUSH that came %0d cycles before it", what, i,
                                 stream_beat[i] - flush_edge));
      if (i >= split && stream_beat[i] <= flush_edge)
        report_problem($sformatf("%s: hit %0d, sent before the FLUSH, did not leave with it", what, i));
    end

    // Classify the stream with no cluster open at its start and none right after the split
    open = 1'b0;
    reference = '0;
    expected_late = 0;
    for (int i = 0; i < count; i++) begin
      if (i == split) open = 1'b0;
      step = stream_stamp[i] - reference;
      if (open && late_band != 0 && 15'(step) >= 15'(16384 - int'(late_band))) expected_late++;
      else reference = stream_stamp[i];
      first_time.push_back(reference);
      open = 1'b1;
    end

    // Compare every cluster with its classification
    for (int j = 0; j < batch_first.size() + arrival_first.size(); j++) begin
      first_word = (j < batch_first.size()) ? batch_first[j] : arrival_first[j - batch_first.size()];
      header = (j < batch_first.size()) ? batch_header[j] : arrival_header[j - batch_first.size()];
      index = int'(first_word[14:5]);
      if (index >= count || header[24:14] != 11'd1 || first_word[30:15] != {8'(stream_column[index]), 8'(stream_row[index])}
          || first_word[4:0] != 5'd0)
        report_problem($sformatf("%s: unexpected cluster %08h %08h", what, header, first_word));
      else if (header[13:0] != first_time[index])
        report_problem($sformatf("%s: hit %0d at (%0d,%0d) with stamp %0d left %s the FLUSH with first time %0d, expected %0d",
                                 what, index, stream_column[index], stream_row[index], stream_stamp[index],
                                 index < split ? "with" : "after", header[13:0], first_time[index]));
    end
    if (batch_first.size() + arrival_first.size() != count)
      report_problem($sformatf("%s: %0d clusters from %0d single hits", what, batch_first.size() + arrival_first.size(),
                               count));

    // Counters and interrupt source
    spi_read(REG_LATE_COUNT, late);
    spi_read(REG_IRQ_STATUS, irq_status);
    $display("[%0d] %s: %s: FLUSH %0d cycles ahead of hit %0d, %0d hits left with it, LATE_COUNT %0d, LATE_HIT %0b",
             cycle, test_name, what, offset, target, split, late, irq_status[IRQ_LATE_HIT]);
    if (int'(late) != expected_late)
      report_problem($sformatf("%s: LATE_COUNT reads %0d with %0d hits ahead of the FLUSH, expected %0d", what, late,
                               split, expected_late));
    if (irq_status[IRQ_LATE_HIT] != (expected_late != 0))
      report_problem($sformatf("%s: LATE_HIT is %0b with %0d late hits expected", what, irq_status[IRQ_LATE_HIT],
                               expected_late));
  endtask

  task automatic late_after_flush();
    enter_phase("late hits after a FLUSH");
    spi_write(REG_WINDOW, 16'd4095);
    spi_write(REG_IDLE_LIMIT, 16'd0);

    // Twenty single hits up to 5936, a hit ten ticks back, and one more after the FLUSH
    for (int offset = 3; offset <= 5; offset++) begin
      stream_column.delete();
      stream_row.delete();
      stream_stamp.delete();
      for (int i = 0; i < 19; i++) add_stream_hit(4 * i, 10, 14'(5917 + i));
      add_stream_hit(100, 10, 14'd5936);
      add_stream_hit(200, 200, 14'd5926);
      add_stream_hit(210, 210, 14'd5930);
      flush_in_stream($sformatf("hit ten ticks back, FLUSH %0d cycles ahead", offset), 21, 20, offset, 16'd256);
    end

    // A hit at 5000 and 30 hits each one tick further back, with the FLUSH ahead of the one at 4979
    for (int offset = 3; offset <= 5; offset++) begin
      stream_column.delete();
      stream_row.delete();
      stream_stamp.delete();
      for (int i = 0; i <= 30; i++) add_stream_hit(4 * i, 30, 14'(5000 - i));
      flush_in_stream($sformatf("hits going back in time, FLUSH %0d cycles ahead", offset), 31, 21, offset, 16'd8191);
    end
    spi_write(REG_WINDOW, DEFAULT_WINDOW);
    spi_write(REG_LATE_BAND, DEFAULT_LATE_BAND);
    spi_write(REG_IDLE_LIMIT, DEFAULT_IDLE_LIMIT);
    end_phase_checks();
  endtask

  task automatic run_time_bands();
    run_case();
    late_after_flush();
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    // Pull rst_n low just after time 0, so that the reset has a falling edge
    #1;
    assert_chip_reset();
    $display("[0] %s: hl_clk period %.3f ns, cases from %s", test_name, period_ns, case_dir);
    load_case();

    enter_phase("power-on reset");
    drive_chip_reset(16);

    case (test_name)
      "workload":         run_workload();
      "clustered",
      "label_reuse",
      "resources":        run_case();
      "forwarding":       run_forwarding();
      "noisy_pixel":      run_noisy_pixel();
      "time_bands":       run_time_bands();
      "resets":           run_resets();
      "ready_pause":      run_ready_pause();
      "bist":             run_bist();
      "overflow":         run_overflow();
      "spi":              run_spi();
      default:            fail({"unknown test ", test_name});
    endcase

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
