module telemetry_tb;

  import telemetry_pkg::*;
  import slice_model_pkg::*;
  import loop_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic                   clk;
  logic                   pclk;
  logic                   rst_n;
  logic                   preset_n;
  logic [3:0]             eg_valid;
  logic [3:0]             eg_ready;
  logic [META_W-1:0]      eg_data [4];
  logic                   lb_valid;
  logic                   lb_ready;
  logic                   lb_first;
  logic [BEAT_W-1:0]      lb_data;
  logic                   apb_sel;
  logic                   apb_enable;
  logic                   apb_write;
  logic [11:0]            apb_addr;
  logic [31:0]            apb_wdata;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_out;

  telemetry_loop dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .eg0_valid  (eg_valid[0]),
    .eg0_ready  (eg_ready[0]),
    .eg0_data   (eg_data[0]),
    .eg1_valid  (eg_valid[1]),
    .eg1_ready  (eg_ready[1]),
    .eg1_data   (eg_data[1]),
    .eg2_valid  (eg_valid[2]),
    .eg2_ready  (eg_ready[2]),
    .eg2_data   (eg_data[2]),
    .eg3_valid  (eg_valid[3]),
    .eg3_ready  (eg_ready[3]),
    .eg3_data   (eg_data[3]),
    .lb_valid   (lb_valid),
    .lb_ready   (lb_ready),
    .lb_first   (lb_first),
    .lb_data    (lb_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // run selection
  string       test;
  int          seed;
  real         period_ns;
  int          clk_high_ps;
  int          clk_low_ps;
  loop_checker check;
  rng          random;

  initial begin
    test = "workload";
    seed = 1;
    period_ns = 1.111;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    check = new(test);
    random = new(longint'(seed) * 7919 + 17);
  end

  // clocks
  initial begin
    clk = 0;
    #1;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #3.7;
    forever begin
      #5;
      pclk = 1;
      #5;
      pclk = 0;
    end
  end


  // The partitions' RTL checks are judged once reset has acted. From power-up (all ones or random
  // values in gate-level simulation) the formatter's registered reset and the state that it clears
  // hold any value until the first edges that sample rst_n low have passed; rst_n is low from time
  // 0 for at least 3 clk edges (power_on), so the checks start after the third.
  initial begin
    $assertoff;
    repeat (3) @(posedge clk);
    #0.1;
    $asserton;
  end
  // pipe drivers and monitors, all on the main clock
  typedef struct {
    bit                valid;
    bit                stamp_now;
    logic [META_W-1:0] word;
  } slot_t;

  slot_t       pipe_queue [4][$];
  longint      push_stamp_step = 1;
  flow_source  source [4];
  bit          use_source [4];
  bit          slot_valid [4];
  logic [127:0] slot_word [4];
  bit          drop_in_reset;
  longint      cycle;
  int          accepted [4];
  int          reset_edges;
  bit          powered;
  int          release_edges;
  bit          ready_seen [4];
  bit          ready_late_reported;
  bit          stall_pending;
  logic [511:0] stall_data;
  bit          stall_first;
  int          lb_mode;
  int          lb_ready_per_mille;
  int          lb_hold;
  int          lb_hold_after_header;
  int          beats;
  int          headers;
  longint      last_header_cycle;
  bit          measure;
  longint      window_cycles;
  longint      window_words;

  localparam int LB_ALWAYS = 0;
  localparam int LB_RANDOM = 1;
  localparam int LB_DROPS_AND_HOLDS = 2;
  localparam int LB_STALL_AFTER_HEADER = 3;
  localparam int LB_HOLD = 4;

  initial begin
    cycle = 0;
    drop_in_reset = 0;
    reset_edges = 0;
    powered = 0;
    release_edges = 0;
    ready_late_reported = 0;
    stall_pending = 0;
    stall_data = '0;
    stall_first = 0;
    lb_mode = LB_ALWAYS;
    lb_ready_per_mille = 1000;
    lb_hold = 0;
    lb_hold_after_header = 0;
    beats = 0;
    headers = 0;
    last_header_cycle = 0;
    measure = 0;
    window_cycles = 0;
    window_words = 0;
    eg_valid = '0;
    lb_ready = 1;
    for (int p = 0; p < 4; p++) begin
      eg_data[p] = '0;
      use_source[p] = 0;
      slot_valid[p] = 0;
      slot_word[p] = '0;
      accepted[p] = 0;
      ready_seen[p] = 0;
    end
  end

  // the formatter's registered reset holds from the first edge that samples rst_n low, and test_mode
  // bypasses that register, so lb_valid is judged from the second edge, or from the first in test mode
  int in_reset_edge;

  assign in_reset_edge = !powered ? 5 : test_mode ? 1 : 2;

  always @(posedge clk) begin
    int taken;
    bit next_ready;
    cycle = cycle + 1;
    taken = 0;

    // egress transfers
    for (int p = 0; p < 4; p++) begin
      if (eg_valid[p] && eg_ready[p]) begin
        if (!rst_n) check.fail(cycle, $sformatf("pipe %0d word taken while rst_n is asserted", p));
        check.accept(p, eg_data[p], cycle);
        accepted[p]++;
        taken++;
        slot_valid[p] = 0;
      end else if (!eg_valid[p] || (!rst_n && drop_in_reset)) begin
        slot_valid[p] = 0;
      end
    end
    if (measure) begin
      window_cycles++;
      window_words += taken;
    end

    // egress ready around resets
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      ready_late_reported = 0;
      for (int p = 0; p < 4; p++) ready_seen[p] = 0;
      // outputs are judged only once the power-on reset has reached every flop
      if (eg_ready != 4'b0 && (powered || reset_edges > 4)) begin
        check.fail(cycle, $sformatf("egP_ready %b while rst_n is asserted", eg_ready));
      end
      if (reset_edges >= in_reset_edge && lb_valid) begin
        check.fail(cycle, $sformatf("lb_valid high on edge %0d of a main reset%s", reset_edges,
                                    test_mode ? " in test mode" : ""));
      end
    end else begin
      if (reset_edges > 0) powered = 1;
      reset_edges = 0;
      release_edges++;
      for (int p = 0; p < 4; p++) begin
        if (eg_ready[p]) begin
          ready_seen[p] = 1;
        end else if (ready_seen[p]) begin
          check.fail(cycle, $sformatf("eg%0d_ready fell outside reset", p));
          ready_seen[p] = 0;
        end else if (release_edges > 8 && !ready_late_reported) begin
          check.fail(cycle, $sformatf("eg%0d_ready still low %0d cycles after rst_n release", p, release_edges));
          ready_late_reported = 1;
        end
      end
    end

    // loopback transfers and the hold rule
    if (lb_valid && lb_ready && (powered || rst_n)) begin
      if (!rst_n && reset_edges >= in_reset_edge) check.fail(cycle, "loopback beat taken in reset");
      check.beat(lb_first, lb_data, cycle);
      beats++;
      if (lb_first) begin
        headers++;
        last_header_cycle = cycle;
      end
    end
    if (stall_pending && rst_n) begin
      if (!lb_valid || lb_data != stall_data || lb_first != stall_first) begin
        check.fail(cycle, "loopback beat changed or withdrawn while lb_ready was low");
      end
    end
    stall_pending = lb_valid && !lb_ready && rst_n;
    stall_data = lb_data;
    stall_first = lb_first;

    // next egress words
    for (int p = 0; p < 4; p++) begin
      if (!slot_valid[p]) begin
        if (pipe_queue[p].size() > 0) begin
          slot_t slot;
          slot = pipe_queue[p].pop_front();
          slot_valid[p] = slot.valid;
          slot_word[p] = slot.word;
          if (slot.stamp_now) begin
            longint stamp;
            stamp = 64'h1000_0000 + cycle * push_stamp_step;
            slot_word[p][127:96] = stamp[31:0];
          end
        end else if (use_source[p] && source[p] != null) begin
          slot_valid[p] = source[p].next(cycle, slot_word[p]);
        end
      end
      eg_valid[p] <= slot_valid[p];
      eg_data[p] <= slot_word[p];
    end

    // next lb_ready
    next_ready = 1;
    case (lb_mode)
      LB_RANDOM: next_ready = random.chance(lb_ready_per_mille);
      LB_DROPS_AND_HOLDS: begin
        if (lb_hold > 0) begin
          lb_hold--;
          next_ready = 0;
        end else if (random.chance(150)) begin
          next_ready = 0;
        end else if (random.chance(4)) begin
          lb_hold = random.range(40, 260);
          next_ready = 0;
        end
      end
      LB_STALL_AFTER_HEADER: begin
        if (lb_valid && lb_ready && lb_first) lb_hold = lb_hold_after_header;
        if (lb_hold > 0) begin
          lb_hold--;
          next_ready = 0;
        end
      end
      LB_HOLD: next_ready = 0;
      default: next_ready = 1;
    endcase
    lb_ready <= next_ready;
  end

  // apb master
  initial begin
    rst_n = 0;
    preset_n = 0;
    test_mode = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
  end

  // with now set, the setup phase starts at once, for an access in the first pclk cycle after a release
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, input bit now = 0);
    int waited;
    if (now) begin
      apb_sel = 1;
      apb_enable = 0;
      apb_write = write;
      apb_addr = addr;
      apb_wdata = wdata;
    end else begin
      @(posedge pclk);
      apb_sel <= 1;
      apb_enable <= 0;
      apb_write <= write;
      apb_addr <= addr;
      apb_wdata <= wdata;
    end
    @(posedge pclk);
    apb_enable <= 1;
    waited = 0;
    rdata = '0;
    err = 1;
    forever begin
      @(posedge pclk);
      if (apb_ready) begin
        rdata = apb_rdata;
        err = apb_slverr;
        break;
      end
      waited++;
      if (waited > 300) begin
        check.fail(cycle, $sformatf("APB %s of %03h not answered in 300 pclk cycles", write ? "write" : "read", addr));
        break;
      end
    end
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  function automatic int unsigned counter_value(int index);
    case (index)
      0: return check.reports;
      1: return check.trips;
      2: return check.evictions;
      4: return check.packets;
      default: return 0;
    endcase
  endfunction

  // a checked write
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, input bit now = 0);
    bit err;
    bit expect_err;
    bit template_word;
    logic [5:0] template_collector;
    logic [3:0] template_index;
    logic [31:0] unused;
    // the model moves first, because a template row can be in use before the write is answered
    expect_err = check.regs.write(addr, data, template_word, template_collector, template_index);
    if (template_word) check.template_word(template_collector, template_index, data, cycle);
    if (!expect_err) check.configure_slices();
    apb_access(1, addr, data, unused, err, now);
    if (err != expect_err) begin
      check.fail(cycle, $sformatf("APB write %03h = %08h: slverr expected %0d got %0d", addr, data, expect_err, err));
    end
    if (template_word && template_index == 15) begin
      check.template_settled(template_collector, cycle + 8 * longint'(check.regs.idle) + 400);
    end
  endtask

  task automatic reg_read_check(logic [11:0] addr, input bit now = 0);
    bit err;
    bit expect_err;
    logic [31:0] data;
    logic [31:0] expected;
    int unsigned counters [5];
    for (int n = 0; n < 5; n++) counters[n] = counter_value(n);
    apb_access(0, addr, 32'h0, data, err, now);
    expect_err = check.regs.read(addr, counters, expected);
    if (err != expect_err) begin
      check.fail(cycle, $sformatf("APB read %03h: slverr expected %0d got %0d", addr, expect_err, err));
    end else if ({addr[11:2], 2'b00} != ADDR_DROPS && data != expected) begin
      check.fail(cycle, $sformatf("APB read %03h: expected %08h got %08h", addr, expected, data));
    end
  endtask

  // accesses with no idle cycle between them: each setup phase follows the previous access phase
  task automatic reg_back_to_back(bit write [$], logic [11:0] addr [$], logic [31:0] data [$]);
    int waited;
    @(posedge pclk);
    foreach (addr[n]) begin
      bit expect_err;
      logic [31:0] expected;
      int unsigned counters [5];
      bit template_word;
      logic [5:0] template_collector;
      logic [3:0] template_index;
      for (int k = 0; k < 5; k++) counters[k] = counter_value(k);
      if (write[n]) begin
        expect_err = check.regs.write(addr[n], data[n], template_word, template_collector, template_index);
        if (template_word) check.template_word(template_collector, template_index, data[n], cycle);
        check.configure_slices();
      end else begin
        expect_err = check.regs.read(addr[n], counters, expected);
      end
      apb_sel <= 1;
      apb_enable <= 0;
      apb_write <= write[n];
      apb_addr <= addr[n];
      apb_wdata <= data[n];
      @(posedge pclk);
      apb_enable <= 1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (!apb_ready && waited < 300);
      if (!apb_ready) begin
        check.fail(cycle, $sformatf("APB access of %03h back to back not answered in 300 pclk cycles", addr[n]));
      end else if (apb_slverr != expect_err) begin
        check.fail(cycle, $sformatf("APB %s %03h back to back: slverr expected %0d got %0d", write[n] ? "write" : "read",
                                    addr[n], expect_err, apb_slverr));
      end else if (!write[n] && !expect_err && apb_rdata != expected) begin
        check.fail(cycle, $sformatf("APB read %03h back to back: expected %08h got %08h", addr[n], expected,
                                    apb_rdata));
      end
    end
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit err);
    apb_access(0, addr, 32'h0, data, err);
  endtask

  task automatic check_all_registers();
    logic [11:0] map [16];
    map = '{ADDR_CTRL, ADDR_SHIFTS, ADDR_HOLDOFF, ADDR_IDLE, ADDR_CLASS_MAP, ADDR_COLLECTOR_LO, ADDR_COLLECTOR_HI,
            ADDR_FLOOR, ADDR_FLOOR + 12'h4, ADDR_FLOOR + 12'h8, ADDR_FLOOR + 12'hC, ADDR_TPL_ADDR, ADDR_REPORTS,
            ADDR_TRIPS, ADDR_EVICTIONS, ADDR_PACKETS};
    for (int n = 0; n < 16; n++) reg_read_check(map[n]);
  endtask

  task automatic write_template(int collector, int salt);
    rng words;
    words = new(longint'(collector) * 1_000_003 + salt);
    reg_write(ADDR_TPL_ADDR, 32'(collector));
    for (int k = 0; k < 16; k++) reg_write(ADDR_TPL_DATA, words.next());
  endtask

  // resets
  task automatic main_reset(int hold_cycles);
    @(posedge clk);
    #0.3;
    rst_n = 0;
    repeat (hold_cycles) @(posedge clk);
    #0.4;
    rst_n = 1;
    check.main_reset();
  endtask

  task automatic wait_main_ready();
    repeat (12) @(posedge pclk);
  endtask

  task automatic power_on();
    rst_n = 0;
    preset_n = 0;
    repeat (4) @(posedge pclk);
    #1;
    preset_n = 1;
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1;
    check.main_reset();
    wait_main_ready();
  endtask

  // stimulus helpers
  task automatic push_word(int pipe, logic [31:0] hash, logic [7:0] queue, int latency, int length = 256,
                           longint stamp = -1);
    slot_t slot;
    longint when;
    when = stamp >= 0 ? stamp : 0;
    slot.valid = 1;
    slot.stamp_now = stamp < 0;
    slot.word = make_word(hash, queue, 20'(random.next()), 20'(latency), 16'(length), when[31:0]);
    pipe_queue[pipe].push_back(slot);
  endtask

  task automatic push_gap(int pipe, int count);
    slot_t slot;
    slot.valid = 0;
    slot.stamp_now = 0;
    slot.word = '0;
    repeat (count) pipe_queue[pipe].push_back(slot);
  endtask

  function automatic logic [31:0] flow_hash(logic [7:0] set);
    logic [31:0] value;
    value = random.next();
    return {value[23:0], set};
  endfunction

  task automatic wait_pipes_empty();
    int guard;
    guard = 0;
    forever begin
      bit busy;
      busy = 0;
      for (int p = 0; p < 4; p++) begin
        if (pipe_queue[p].size() > 0 || slot_valid[p] || use_source[p]) busy = 1;
      end
      if (!busy) break;
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        check.fail(cycle, "pipes never emptied");
        break;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic stop_sources();
    for (int p = 0; p < 4; p++) use_source[p] = 0;
  endtask

  task automatic start_sources();
    for (int p = 0; p < 4; p++) use_source[p] = source[p] != null;
  endtask

  // stop traffic, let every packet close and leave, then compare the counters
  task automatic drain_and_check();
    int quiet;
    int guard;
    logic [31:0] values [5];
    bit err;
    logic [11:0] counters [5];
    stop_sources();
    wait_pipes_empty();
    lb_mode = LB_ALWAYS;
    quiet = 0;
    guard = 0;
    while (quiet < int'(check.regs.idle) + 300) begin
      @(posedge clk);
      quiet = lb_valid ? 0 : quiet + 1;
      guard++;
      if (guard > 400000) begin
        check.fail(cycle, "loopback never went quiet");
        break;
      end
    end
    counters = '{ADDR_REPORTS, ADDR_TRIPS, ADDR_EVICTIONS, ADDR_DROPS, ADDR_PACKETS};
    for (int n = 0; n < 5; n++) begin
      reg_read(counters[n], values[n], err);
      if (err) check.fail(cycle, $sformatf("counter read %03h answered with slverr", counters[n]));
    end
    check.final_check(cycle, values[0], values[1], values[2], values[3], values[4]);
  endtask

  task automatic finish_run();
    $display("RUN %s: %0d cycles, %0d beats, %0d headers, %0d errors", test, cycle, beats, headers, check.errors);
    if (check.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog, longer for the runs with the handshake sweeps and the long sequence
  initial begin
    real limit_us;
    #0.1;
    limit_us = test == "apb_cross" ? 800.0 : test == "collectors" ? 500.0 : 200.0;
    #(limit_us * 1000.0);
    check.fail(cycle, $sformatf("watchdog: run did not finish in %0.0f us", limit_us));
    finish_run();
  end

  // runs
  initial begin
    #0.5;
    power_on();
    case (test)
      "workload": run_workload();
      "reset_main": run_reset_main();
      "reset_apb": run_reset_apb();
      "apb_cross": run_apb_cross();
      "loopback": run_loopback();
      "evict_class": run_evict_class();
      "collectors": run_collectors();
      "holdoff": run_holdoff();
      "random": run_random();
      "apb_short_main_reset": run_apb_short_main_reset();
      "apb_early_error": run_apb_early_error();
      "apb_read_across_main_reset": run_apb_read_across_main_reset();
      default: check.fail(cycle, $sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  // sustained four reports per cycle with resident flows, some new flows and rare latency spikes
  task automatic run_workload();
    logic [31:0] floor_value;
    floor_value = {16'd300, 16'd300};
    for (int k = 0; k < 4; k++) reg_write(ADDR_FLOOR + 12'(4 * k), floor_value);
    reg_write(ADDR_COLLECTOR_HI, 32'h03020100);
    for (int c = 0; c < 4; c++) write_template(c, seed);
    for (int p = 0; p < 4; p++) begin
      source[p] = new(longint'(seed) * 31 + p);
      source[p].residents(384, 600, 6000, 0);
      source[p].jitter = 40;
      source[p].spike_per_mille = 1;
      source[p].spike_ns = 5000;
      source[p].new_flow_per_mille = 1;
    end
    start_sources();
    repeat (600) @(posedge clk);
    measure = 1;
    repeat (4000) @(posedge clk);
    measure = 0;
    $display("FIGURE reports_per_cycle %0.3f", real'(window_words) / real'(window_cycles));
    drain_and_check();
  endtask

  // resident flows with a thrashed set per pipe, so that packets are always on the way
  task automatic busy_sources(int residents, logic [7:0] queue_mask, int thrash_flows);
    for (int p = 0; p < 4; p++) begin
      source[p] = new(longint'(seed) * 131 + p * 7 + residents);
      source[p].queue_mask = queue_mask;
      source[p].residents(residents, 800, 4000, 1);
      source[p].jitter = 2;
      for (int n = 0; n < thrash_flows; n++) source[p].add(flow_hash(8'hFE), 8'(n) & queue_mask, 2000);
    end
  endtask

  task automatic run_reset_main();
    logic [31:0] first_hash [4];
    logic [31:0] data;
    bit err;
    bit ok;
    write_template(0, seed);
    write_template(1, seed);
    busy_sources(150, 8'h01, 6);
    lb_mode = LB_RANDOM;
    lb_ready_per_mille = 700;
    start_sources();
    repeat (1200) @(posedge clk);

    // main reset in the middle of a packet on the loopback
    lb_hold_after_header = 12;
    lb_mode = LB_STALL_AFTER_HEADER;
    ok = 0;
    repeat (3000) begin
      @(posedge clk);
      if (check.in_packet && lb_hold > 2) begin
        ok = 1;
        break;
      end
    end
    if (!ok) check.fail(cycle, "no packet on the loopback to reset in the middle of");

    // the words waiting through reset are the first taken after it
    stop_sources();
    drop_in_reset = 1;
    @(posedge clk);
    #0.3;
    rst_n = 0;
    repeat (3) @(posedge clk);
    #0.1;
    for (int p = 0; p < 4; p++) begin
      pipe_queue[p].delete();
      first_hash[p] = flow_hash(8'hFF);
      push_word(p, first_hash[p], 8'h00, 1000 + 100 * p);
    end
    drop_in_reset = 0;
    repeat (7) @(posedge clk);
    @(posedge pclk);
    #0.5;
    rst_n = 1;
    check.main_reset();
    lb_mode = LB_RANDOM;
    fork
      begin
        // an access in the first pclk cycle after the release: done once or refused
        apb_access(1, ADDR_TPL_ADDR, 32'h0000_0305, data, err, 1);
        if (!err) begin
          bit tw;
          logic [5:0] tc;
          logic [3:0] ti;
          void'(check.regs.write(ADDR_TPL_ADDR, 32'h0000_0305, tw, tc, ti));
        end
        $display("NOTE first access after the main reset: slverr %0d", err);
      end
      begin
        // two more flows in the set of the first word evict it with its single report
        for (int p = 0; p < 4; p++) begin
          push_gap(p, 20);
          push_word(p, flow_hash(8'hFF), 8'h01, 3000);
          push_gap(p, 3);
          push_word(p, flow_hash(8'hFF), 8'h00, 3000);
        end
        wait_pipes_empty();
        for (int p = 0; p < 4; p++) begin
          if (check.expected[p].size() == 0 || check.expected[p][$].data[159:128] != first_hash[p]) begin
            check.fail(cycle, $sformatf("model: no eviction of the first word of pipe %0d after reset", p));
          end
        end
      end
    join
    wait_main_ready();
    reg_read_check(ADDR_TPL_ADDR);
    reg_read_check(ADDR_CTRL);
    start_sources();
    repeat (1500) @(posedge clk);

    // in test mode a pulse between two edges resets nothing, and a held reset acts from its first edge
    bypass_main_pulse();
    repeat (300) @(posedge clk);
    lb_hold_after_header = 12;
    lb_mode = LB_STALL_AFTER_HEADER;
    ok = 0;
    repeat (3000) begin
      @(posedge clk);
      if (check.in_packet && lb_hold > 2) begin
        ok = 1;
        break;
      end
    end
    if (!ok) check.fail(cycle, "no packet on the loopback to reset in test mode");
    main_reset_test_mode(5);
    lb_mode = LB_RANDOM;
    wait_main_ready();
    repeat (600) @(posedge clk);

    // a second main reset at an arbitrary point of the traffic
    main_reset(6);
    wait_main_ready();
    repeat (800) @(posedge clk);
    drain_and_check();
  endtask

  task automatic run_reset_apb();
    reg_write(ADDR_SHIFTS, 32'h0000_0123);
    reg_write(ADDR_HOLDOFF, 32'd5);
    reg_write(ADDR_IDLE, 32'd40);
    reg_write(ADDR_CLASS_MAP, 32'h0000_0E05);
    reg_write(ADDR_COLLECTOR_LO, 32'h0A0B0C0D);
    for (int k = 0; k < 4; k++) reg_write(ADDR_FLOOR + 12'(4 * k), {16'd200, 16'd150});
    write_template(13, seed);
    write_template(5, seed);
    busy_sources(200, 8'h01, 5);
    lb_mode = LB_RANDOM;
    lb_ready_per_mille = 850;
    start_sources();
    repeat (900) @(posedge clk);

    // apb reset alone, in the middle of a pclk cycle
    @(posedge pclk);
    #4.2;
    preset_n = 0;
    repeat (3) @(posedge pclk);
    #0.5;
    preset_n = 1;
    reg_read_check(ADDR_SHIFTS, 1);
    repeat (600) @(posedge clk);

    @(posedge pclk);
    #6.1;
    preset_n = 0;
    repeat (2) @(posedge pclk);
    #0.5;
    preset_n = 1;
    reg_write(ADDR_TPL_ADDR, 32'h0000_0207, 1);
    repeat (600) @(posedge clk);
    drain_and_check();
    check_all_registers();
  endtask

  real in_flight_offsets [2] = '{1.0, 5.0};
  real ack_offsets [6] = '{8.0, 12.0, 16.0, 22.0, 28.0, 36.0};
  real pulse_offsets [5] = '{0.5, 2.0, 4.0, 8.0, 14.0};

  // every bit of every clamped field alone, so that each bit takes part in the zero and range compares
  task automatic walking_ones();
    for (int k = 0; k < 16; k++) begin
      logic [31:0] one;
      one = 32'h1 << k;
      reg_write(ADDR_IDLE, one);
      reg_read_check(ADDR_IDLE);
      for (int f = 0; f < 4; f++) begin
        logic [31:0] two;
        two = (32'h1 << ((k + 4 * f) % 16)) | (32'h1 << (16 + (k + 4 * f + 8) % 16));
        reg_write(ADDR_FLOOR + 12'(4 * f), two);
      end
      for (int f = 0; f < 4; f++) reg_read_check(ADDR_FLOOR + 12'(4 * f));
      if (k < 12) begin
        reg_write(ADDR_SHIFTS, one | 32'h0000_0300);
        reg_read_check(ADDR_SHIFTS);
      end
      if (k < 7) begin
        reg_write(ADDR_HOLDOFF, one);
        reg_read_check(ADDR_HOLDOFF);
      end
    end
  endtask

  // apb crossing under a reset of either domain
  task automatic run_apb_cross();
    logic [11:0] unlisted [8];
    logic [31:0] data;
    bit err;
    bit first_err;

    // reset values and the register map
    check_all_registers();
    reg_read_check(ADDR_DROPS);
    reg_write(ADDR_CTRL, 32'hFFFF_FFF5);
    reg_write(ADDR_SHIFTS, 32'hFFFF_F0F0);
    check_all_registers();
    reg_write(ADDR_SHIFTS, 32'h0000_0F77);
    reg_read_check(ADDR_SHIFTS);
    reg_write(ADDR_SHIFTS + 12'h1, 32'h0000_0A32);
    reg_read_check(ADDR_SHIFTS + 12'h3);
    reg_write(ADDR_HOLDOFF, 32'hFFFF_FF80);
    reg_write(ADDR_IDLE, 32'hFFFF_0000);
    reg_write(ADDR_CLASS_MAP, 32'hA5C3_1E2D);
    reg_write(ADDR_COLLECTOR_LO, 32'hFFEE_DDCC);
    reg_write(ADDR_COLLECTOR_HI, 32'h1234_5678);
    reg_write(ADDR_FLOOR, 32'h0000_FFFF);
    reg_write(ADDR_FLOOR + 12'h4, 32'hFFFF_0000);
    reg_write(ADDR_FLOOR + 12'h8, 32'h8001_0002);
    reg_write(ADDR_FLOOR + 12'hC, 32'h0000_0000);
    reg_write(ADDR_TPL_ADDR, 32'hFFFF_FFFF);
    check_all_registers();
    reg_write(ADDR_HOLDOFF, 32'd127);
    reg_write(ADDR_IDLE, 32'h0001_FFFF);
    reg_read_check(ADDR_HOLDOFF);
    reg_read_check(ADDR_IDLE);
    unlisted = '{12'h01C, 12'h030, 12'h03C, 12'h048, 12'h07C, 12'h094, 12'h400, 12'hFFC};
    for (int n = 0; n < 8; n++) begin
      reg_write(unlisted[n], 32'hFFFF_FFFF);
      reg_read_check(unlisted[n]);
    end
    reg_read_check(ADDR_TPL_DATA);
    for (int n = 0; n < 5; n++) reg_write(ADDR_REPORTS + 12'(4 * n), 32'h1234_5678);
    check_all_registers();
    reg_write(ADDR_TPL_ADDR, 32'h0000_003F);
    walking_ones();
    reg_back_to_back('{1, 0, 1, 1, 0, 0, 1, 0, 0},
                     '{ADDR_CTRL, ADDR_CTRL, ADDR_TPL_DATA, ADDR_TPL_DATA, ADDR_TPL_ADDR, ADDR_TPL_DATA, ADDR_REPORTS,
                       ADDR_REPORTS, ADDR_SHIFTS},
                     '{32'h3, 0, 32'hAAAA_0001, 32'hAAAA_0002, 0, 0, 32'h5, 0, 0});

    // main reset alone after an odd and after an even number of accesses
    for (int parity = 0; parity < 2; parity++) begin
      main_reset(20);
      wait_main_ready();
      reg_write(ADDR_TPL_ADDR, 32'h0000_003F);
      repeat (parity) reg_write(ADDR_TPL_DATA, 32'hC0DE_0000);
      reg_write(ADDR_CTRL, 32'h6);
      main_reset(20);
      wait_main_ready();
      reg_read_check(ADDR_CTRL);
      reg_read_check(ADDR_TPL_ADDR);
      reg_write(ADDR_CTRL, 32'h9);
      reg_write(ADDR_TPL_DATA, 32'hC0DE_0001);
      reg_read_check(ADDR_CTRL);
      reg_read_check(ADDR_TPL_ADDR);
    end

    // apb reset alone after an odd and after an even number of accesses
    for (int parity = 0; parity < 2; parity++) begin
      reg_write(ADDR_CTRL, 32'h5);
      repeat (parity + 1) reg_write(ADDR_TPL_DATA, 32'hC0DE_0002);
      @(posedge pclk);
      #3.3;
      preset_n = 0;
      repeat (2) @(posedge pclk);
      #0.5;
      preset_n = 1;
      reg_read_check(ADDR_TPL_ADDR, 1);
      reg_read_check(ADDR_CTRL);
      reg_write(ADDR_TPL_DATA, 32'hC0DE_0003);
      reg_read_check(ADDR_TPL_ADDR);
    end

    // a write in flight when rst_n asserts is refused and never done after the reset
    foreach (in_flight_offsets[n]) begin
      reg_write(ADDR_CTRL, 32'hC);
      fork
        begin
          apb_access(1, ADDR_CTRL, 32'h5, data, err);
          $display("NOTE write in flight at rst_n (+%0.1f ns) answered at %0t, slverr %0d", in_flight_offsets[n],
                   $realtime, err);
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(in_flight_offsets[n]);
          rst_n = 0;
          $display("NOTE rst_n asserted at %0t", $realtime);
          repeat (300) @(posedge clk);
          #0.4;
          rst_n = 1;
          $display("NOTE rst_n released at %0t", $realtime);
          check.main_reset();
        end
      join
      if (!err) check.fail(cycle, $sformatf("write in flight at rst_n (+%0.1f ns) answered without slverr",
                                            in_flight_offsets[n]));
      wait_main_ready();
      reg_read_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'hA);
      reg_read_check(ADDR_CTRL);
    end

    // apb reset while the acknowledge of a write is high: done at most once, next access normal
    foreach (ack_offsets[n]) begin
      logic [31:0] index_before;
      reg_write(ADDR_TPL_ADDR, 32'h0000_003F);
      reg_read(ADDR_TPL_ADDR, index_before, err);
      fork
        begin
          @(posedge pclk);
          apb_sel <= 1;
          apb_enable <= 0;
          apb_write <= 1;
          apb_addr <= ADDR_TPL_DATA;
          apb_wdata <= 32'hC0DE_0004;
          @(posedge pclk);
          apb_enable <= 1;
        end
        begin
          @(posedge pclk);
          #(ack_offsets[n]);
          preset_n = 0;
          apb_sel = 0;
          apb_enable = 0;
        end
      join
      @(posedge pclk);
      @(posedge pclk);
      #0.5;
      preset_n = 1;
      apb_access(0, ADDR_TPL_ADDR, 32'h0, data, err, 1);
      if (err) begin
        check.fail(cycle, "access in the first pclk cycle after preset_n answered with slverr");
      end else if (data[11:8] != index_before[11:8] && data[11:8] != index_before[11:8] + 4'd1) begin
        check.fail(cycle, $sformatf("write cut by preset_n (+%0.1f ns) done more than once: word index %0d then %0d",
                                    ack_offsets[n], index_before[11:8], data[11:8]));
      end
      check.regs.tpl_word = data[11:8];
      reg_write(ADDR_TPL_DATA, 32'hC0DE_0005);
      reg_read_check(ADDR_TPL_ADDR);
      reg_read_check(ADDR_CTRL);
    end

    // a short main reset pulse while a write request is held high
    foreach (pulse_offsets[n]) begin
      reg_write(ADDR_CTRL, 32'hE);
      fork
        apb_access(1, ADDR_CTRL, 32'h3, data, err);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(pulse_offsets[n]);
          rst_n = 0;
          #5;
          rst_n = 1;
        end
      join
      check.main_reset();
      wait_main_ready();
      reg_read_check(ADDR_CTRL);
    end

    // accesses while the main domain is in reset
    @(posedge clk);
    #0.3;
    rst_n = 0;
    repeat (4) @(posedge pclk);
    apb_access(1, ADDR_CTRL, 32'h2, data, err);
    if (!err) check.fail(cycle, "write while the main domain is in reset answered without slverr");
    apb_access(0, ADDR_CTRL, 32'h0, data, err);
    if (!err) check.fail(cycle, "read while the main domain is in reset answered without slverr");
    apb_access(1, ADDR_TPL_DATA, 32'h0, data, err);
    if (!err) check.fail(cycle, "template write while the main domain is in reset answered without slverr");

    // an access in the first pclk cycle after rst_n ends: refused, or done exactly once
    @(posedge pclk);
    #0.5;
    rst_n = 1;
    check.main_reset();
    apb_access(1, ADDR_TPL_DATA, 32'hC0DE_0006, data, first_err, 1);
    $display("NOTE first access after the main reset: slverr %0d", first_err);
    wait_main_ready();
    reg_read(ADDR_TPL_ADDR, data, err);
    if (err || data[11:8] != (first_err ? 4'd0 : 4'd1)) begin
      check.fail(cycle, $sformatf("first access after the main reset (slverr %0d): word index then %0d", first_err,
                                  data[11:8]));
    end
    check.regs.tpl_word = data[11:8];
    reg_read_check(ADDR_CTRL);
    reg_read_check(ADDR_TPL_ADDR);
    check_all_registers();

    // a preset_n pulse between two pclk edges in test mode: the write in flight is done once
    reg_write(ADDR_TPL_ADDR, 32'h0000_003F);
    for (int k = 0; k < 3; k++) begin
      bit template_word;
      logic [5:0] template_collector;
      logic [3:0] template_index;
      fork
        apb_access(1, ADDR_TPL_DATA, 32'hC0DE_0010 + 32'(k), data, err);
        begin
          @(posedge pclk);
          repeat (k + 1) @(posedge pclk);
          #1.0;
          test_mode = 1;
          #1.0;
          preset_n = 0;
          #0.5;
          preset_n = 1;
          repeat (4) @(posedge pclk);
          #1.0;
          test_mode = 0;
        end
      join
      if (err) check.fail(cycle, $sformatf("write with a preset_n pulse in test mode (edge %0d) answered with slverr", k + 1));
      void'(check.regs.write(ADDR_TPL_DATA, 32'hC0DE_0010 + 32'(k), template_word, template_collector, template_index));
      check.template_word(template_collector, template_index, 32'hC0DE_0010 + 32'(k), cycle);
      reg_read_check(ADDR_TPL_ADDR);
    end

    replay_handshake_cases();
    main_reset(4);
    wait_main_ready();
    check_all_registers();
  endtask

  // replays of the handshake model's counterexamples, each point from a fresh main reset. the access
  // under test drives its setup phase after pclk edge 0, and offsets count from that edge. bus signals
  // change 0.25 ns after an edge, off the 0.5 ns grid of the offsets, so that a reset edge and a bus
  // change never fall in one time step
  bit  master_abort;
  real point_edge0;
  int  outcomes [4];

  task automatic case_summary(string name);
    $display("NOTE %s: %0d points, %0d answered normally, %0d with slverr, %0d index 1 afterwards", name,
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    outcomes = '{0, 0, 0, 0};
  endtask

  // one access, its setup phase from the edge this is called on (lead 0.25) or at once (lead 0);
  // returns on the edge that samples apb_ready, or when a reset of the master abandons it
  task automatic case_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output bit done, output bit err, output logic [31:0] data, output real answered,
                             input real lead = 0.25);
    done = 0;
    err = 0;
    data = '0;
    answered = 0.0;
    #(lead);
    if (master_abort) return;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #0.25;
    if (master_abort) return;
    apb_enable = 1;
    for (int n = 0; n < 300; n++) begin
      @(posedge pclk);
      if (master_abort) return;
      if (apb_ready) begin
        done = 1;
        err = apb_slverr;
        data = apb_rdata;
        answered = $realtime;
        return;
      end
    end
  endtask

  task automatic case_bus_idle();
    #0.25;
    if (!master_abort) begin
      apb_sel = 0;
      apb_enable = 0;
    end
  endtask

  // rst_n and preset_n released, 20 pclk cycles without access, then the setup write; returns on
  // edge -3 of the point
  task automatic case_setup(bit write_holdoff);
    main_reset(4);
    wait_main_ready();
    repeat (20) @(posedge pclk);
    if (write_holdoff) reg_write(ADDR_HOLDOFF, 32'h0000_0025);
    @(posedge pclk);
    point_edge0 = $realtime + 30.0;
  endtask

  // waits for the edge of the point's access at "pclk N"
  task automatic case_wait_edge(int number, string name, real offset);
    if ($realtime > point_edge0 + 10.0 * number + 0.1) begin
      check.fail(cycle, $sformatf("%s offset %0.1f: accesses before pclk %0d still running at %0.1f ns", name,
                                  offset, number, $realtime - point_edge0));
    end
    while ($realtime < point_edge0 + 10.0 * number - 0.1) @(posedge pclk);
  endtask

  task automatic main_pulse(real at, real width);
    #(at);
    rst_n = 0;
    #(width);
    rst_n = 1;
  endtask

  // a TPL_DATA write against a main reset pulse (model_apb_short_main_reset with 6 ns,
  // model_apb_early_error with 2 ns): the word index read at pclk 40 counts the executions after it
  task automatic case_write_across_main_pulse(real width);
    string name;
    name = $sformatf("TPL_DATA write against a %0.0f ns rst_n pulse", width);
    for (real offset = -25.0; offset <= 15.01; offset += 0.5) begin
      bit done;
      bit err;
      logic [31:0] data;
      real answered;
      bit read_done;
      bit read_err;
      logic [31:0] index;
      real unused;
      case_setup(0);
      fork
        main_pulse(30.0 + offset, width);
        begin
          repeat (3) @(posedge pclk);
          case_access(1, ADDR_TPL_DATA, 32'h5A5A_5A5A, done, err, data, answered);
          case_bus_idle();
        end
      join
      check.main_reset();
      if (!done || answered > point_edge0 + 400.1) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: write not answered before pclk 40", name, offset));
      end
      case_wait_edge(40, name, offset);
      case_access(0, ADDR_TPL_ADDR, 32'h0, read_done, read_err, index, unused);
      case_bus_idle();
      if (!read_done || read_err) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: TPL_ADDR read at pclk 40 done %0d slverr %0d", name, offset,
                                    read_done, read_err));
      end else if (err ? index != 32'h0 : index != 32'h0 && index != 32'h100) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: write slverr %0d, then TPL_ADDR %08h", name, offset, err,
                                    index));
      end
      check.regs.tpl_word = index[11:8];
      outcomes[0]++;
      outcomes[err ? 2 : 1]++;
      if (index == 32'h100) outcomes[3]++;
    end
    case_summary(name);
  endtask

  // a read acknowledged just before a 2 ns main reset pulse, with its request still raised
  // (model_apb_read_across_main_reset)
  task automatic case_read_across_main_pulse();
    string name;
    name = "HOLDOFF read against a 2 ns rst_n pulse";
    for (real offset = 0.0; offset <= 30.01; offset += 0.5) begin
      bit done;
      bit err;
      logic [31:0] data;
      real answered;
      bit second_done;
      bit second_err;
      logic [31:0] second;
      real unused;
      case_setup(1);
      fork
        main_pulse(30.0 + offset, 2.0);
        begin
          repeat (3) @(posedge pclk);
          case_access(0, ADDR_HOLDOFF, 32'h0, done, err, data, answered);
          case_bus_idle();
        end
      join
      check.main_reset();
      if (!done || answered > point_edge0 + 400.1) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: read not answered before pclk 40", name, offset));
      end else if (err ? data != 32'h0 : data != 32'h25 && data != 32'h10) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: slverr %0d data %08h", name, offset, err, data));
      end
      case_wait_edge(40, name, offset);
      case_access(0, ADDR_HOLDOFF, 32'h0, second_done, second_err, second, unused);
      case_bus_idle();
      if (!second_done || second_err || second != 32'h10) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: read at pclk 40 done %0d slverr %0d data %08h, expected 00000010",
                                    name, offset, second_done, second_err, second));
      end
      outcomes[0]++;
      outcomes[err ? 2 : 1]++;
    end
    case_summary(name);
  endtask

  // a TPL_DATA write abandoned by a 12 ns APB reset, then a read in the first pclk cycle after the
  // release (model_apb_access_after_apb_reset)
  task automatic case_write_across_apb_reset();
    string name;
    name = "TPL_DATA write cut by a 12 ns preset_n pulse";
    for (real offset = 0.0; offset <= 30.01; offset += 0.5) begin
      bit done;
      bit err;
      logic [31:0] data;
      real answered;
      bit read_done;
      bit read_err;
      logic [31:0] read_data;
      real read_answered;
      bit index_done;
      bit index_err;
      logic [31:0] index;
      real unused;
      case_setup(1);
      fork
        begin
          #(30.0 + offset);
          preset_n = 0;
          master_abort = 1;
          apb_sel = 0;
          apb_enable = 0;
          #12.0;
          preset_n = 1;
          master_abort = 0;
          case_access(0, ADDR_HOLDOFF, 32'h0, read_done, read_err, read_data, read_answered, 0.0);
          case_bus_idle();
        end
        begin
          repeat (3) @(posedge pclk);
          case_access(1, ADDR_TPL_DATA, 32'h5A5A_5A5A, done, err, data, answered);
          if (!master_abort) case_bus_idle();
        end
      join
      if (done) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: write answered at %0.1f ns although preset_n cut it", name,
                                    offset, answered - point_edge0));
      end
      if (!read_done || read_err || read_data != 32'h25) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: first read after preset_n done %0d slverr %0d data %08h, expected 00000025",
                                    name, offset, read_done, read_err, read_data));
      end
      case_wait_edge(40, name, offset);
      case_access(0, ADDR_TPL_ADDR, 32'h0, index_done, index_err, index, unused);
      case_bus_idle();
      if (!index_done || index_err || (index != 32'h0 && index != 32'h100)) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: TPL_ADDR at pclk 40 done %0d slverr %0d data %08h", name,
                                    offset, index_done, index_err, index));
      end
      check.regs.tpl_word = index[11:8];
      outcomes[0]++;
      outcomes[read_err ? 2 : 1]++;
      if (index == 32'h100) outcomes[3]++;
    end
    case_summary(name);
  endtask

  // refused accesses around a 2 ns main reset pulse: a TPL_DATA read, an unlisted read and an unlisted
  // write back to back, then a HOLDOFF read. each error stays with its own access
  task automatic case_errors_across_main_pulse();
    string name;
    logic [11:0] addr [4];
    bit write [4];
    addr = '{ADDR_TPL_DATA, 12'h094, 12'h07C, ADDR_HOLDOFF};
    write = '{0, 0, 1, 0};
    name = "slverr accesses against a 2 ns rst_n pulse";
    for (real offset = 0.0; offset <= 240.01; offset += 3.0) begin
      bit done [4];
      bit err [4];
      logic [31:0] data [4];
      real answered;
      bit last_done;
      bit last_err;
      logic [31:0] last;
      case_setup(1);
      fork
        main_pulse(30.0 + offset, 2.0);
        begin
          repeat (3) @(posedge pclk);
          for (int n = 0; n < 4; n++) case_access(write[n], addr[n], 32'hFFFF_FFFF, done[n], err[n], data[n], answered);
          case_bus_idle();
        end
      join
      check.main_reset();
      for (int n = 0; n < 3; n++) begin
        if (!done[n] || !err[n] || data[n] != 32'h0) begin
          string kind;
          kind = write[n] ? "write" : "read";
          check.fail(cycle, $sformatf("%s offset %0.1f: %s %03h done %0d slverr %0d data %08h, expected slverr", name,
                                      offset, kind, addr[n], done[n], err[n], data[n]));
        end
      end
      if (!done[3] || (err[3] ? data[3] != 32'h0 : data[3] != 32'h25 && data[3] != 32'h10)) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: HOLDOFF read done %0d slverr %0d data %08h", name, offset,
                                    done[3], err[3], data[3]));
      end
      case_wait_edge(60, name, offset);
      case_access(0, ADDR_HOLDOFF, 32'h0, last_done, last_err, last, answered);
      case_bus_idle();
      if (!last_done || last_err || last != 32'h10) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: HOLDOFF read at pclk 60 done %0d slverr %0d data %08h", name,
                                    offset, last_done, last_err, last));
      end
      outcomes[0]++;
      outcomes[err[3] ? 2 : 1]++;
    end
    case_summary(name);
  endtask

  task automatic replay_handshake_cases();
    master_abort = 0;
    outcomes = '{0, 0, 0, 0};
    case_write_across_main_pulse(6.0);
    case_write_across_main_pulse(2.0);
    case_read_across_main_pulse();
    case_write_across_apb_reset();
    case_errors_across_main_pulse();
  endtask

  // test_mode at 1 with scan_en at 0, as in a scan capture cycle: rst_n and preset_n bypass the reset
  // synchronizers and the partitions' reset registers, so a pulse between two edges reaches no flop.
  // the synchronizers' own flops are still cleared by it, so test_mode stays high until they refill
  task automatic bypass_main_pulse();
    @(posedge clk);
    #0.1;
    test_mode = 1;
    @(posedge clk);
    #0.1;
    rst_n = 0;
    #0.2;
    rst_n = 1;
    repeat (4) @(posedge clk);
    #0.1;
    test_mode = 0;
  endtask

  // main reset in test mode: the whole main domain is in reset from the first edge that samples rst_n low
  task automatic main_reset_test_mode(int hold_cycles);
    @(posedge clk);
    #0.1;
    test_mode = 1;
    @(posedge clk);
    #0.3;
    rst_n = 0;
    repeat (hold_cycles) @(posedge clk);
    #0.4;
    rst_n = 1;
    check.main_reset();
    repeat (4) @(posedge clk);
    #0.1;
    test_mode = 0;
  endtask

  // loopback stalls: single-cycle drops, long holds, an empty fifo between packets
  task automatic run_loopback();
    reg_write(ADDR_IDLE, 32'd6);
    for (int c = 0; c < 3; c++) write_template(c, seed);

    // first packets after reset, each sent before the next opens
    for (int n = 0; n < 12; n++) begin
      int p;
      logic [31:0] victim;
      p = n % 4;
      victim = flow_hash(8'(n));
      push_word(p, victim, 8'(n % 3), 1000);
      push_word(p, flow_hash(8'(n)), 8'(n % 3), 1000);
      push_word(p, flow_hash(8'(n)), 8'(n % 3), 1000);
      wait_pipes_empty();
      repeat (30 + random.below(40)) @(posedge clk);
    end
    drain_after_hold();

    // dense events with random single-cycle drops and long holds
    for (int p = 0; p < 4; p++) begin
      source[p] = new(longint'(seed) * 977 + p);
      source[p].queue_mask = 8'h03;
      source[p].residents(64, 800, 4000, 1);
      for (int n = 0; n < 5; n++) source[p].add(flow_hash(8'hFE), 8'(n % 3), 2000);
      for (int n = 0; n < 3; n++) source[p].add(flow_hash(8'hFD), 8'(n % 3), 2000);
      source[p].valid_per_mille = 500;
    end
    lb_mode = LB_DROPS_AND_HOLDS;
    start_sources();
    repeat (2500) @(posedge clk);
    lb_mode = LB_HOLD;
    repeat (800) @(posedge clk);
    lb_mode = LB_DROPS_AND_HOLDS;
    repeat (2500) @(posedge clk);

    // a main reset, then packets from an empty fifo again
    drain_and_check();
    if (check.skipped + check.expected_total() == 0) check.fail(cycle, "loopback holds caused no drop");
    main_reset(8);
    wait_main_ready();
    lb_mode = LB_RANDOM;
    lb_ready_per_mille = 500;
    for (int n = 0; n < 8; n++) begin
      int p;
      p = (n + 1) % 4;
      push_word(p, flow_hash(8'(40 + n)), 8'(n % 3), 1000);
      push_word(p, flow_hash(8'(40 + n)), 8'(n % 3), 1000);
      push_word(p, flow_hash(8'(40 + n)), 8'(n % 3), 1000);
      wait_pipes_empty();
      repeat (20 + random.below(30)) @(posedge clk);
    end
    drain_and_check();
  endtask

  // an evicted record keeps the class of its first report and goes to that class's collector
  task automatic run_evict_class();
    reg_write(ADDR_COLLECTOR_LO, 32'h0C02_0100);
    reg_write(ADDR_COLLECTOR_HI, 32'h0728_0504);
    write_template(12, seed);
    write_template(40, seed);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        logic [7:0] set;
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;
        set = 8'(16 * round + p);
        x = flow_hash(set);
        y = flow_hash(set);
        z = flow_hash(set);
        push_word(p, x, round[0] ? 8'h06 : 8'h03, 1200);
        push_word(p, x, round[0] ? 8'h06 : 8'h03, 1202);
        push_word(p, z, 8'h03, 900);
        push_word(p, y, round[0] ? 8'h03 : 8'h06, 700);
        push_gap(p, 4);
        push_word(p, x, 8'h06, 1500);
        push_word(p, z, 8'h06, 900);
        push_word(p, y, 8'h03, 800);
      end
      wait_pipes_empty();
      repeat (200) @(posedge clk);
    end
    drain_and_check();
    for (int c = 0; c < 4; c++) begin
      if (check.records_of_slice[c] == 0) check.fail(cycle, $sformatf("no record arrived from slice %0d", c));
    end

    // every set of every slice: victims by validity and by recency, records read back from the macros;
    // time runs at two coarse ticks a cycle, so that epochs pass and hold-offs end during the sweep
    push_stamp_step = 64'd131072;
    sweep_sets(150);
    sweep_sets(150);
    push_stamp_step = 1;
    drain_and_check();

    // records with statistics at the ends of their ranges, evicted
    wide_statistics();
    drain_and_check();
  endtask

  // two flows in each of 32 sets, so that both ways take updates: large swings grow the deviation
  // towards full scale, then small errors shrink it again, under every pair of weights; a huge floor
  // keeps trips away until the last three weight pairs, where clipped steps and trips meet any deviation
  task automatic wide_statistics();
    logic [31:0] flows [4][32][2];
    int weights [8][2];
    weights = '{'{1, 1}, '{2, 2}, '{3, 3}, '{4, 4}, '{1, 4}, '{4, 1}, '{1, 2}, '{2, 3}};
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 32; n++) begin
        flows[p][n][0] = flow_hash(8'(64 + n));
        flows[p][n][1] = flow_hash(8'(64 + n));
      end
    end
    for (int round = 0; round < 64; round++) begin
      if (round % 8 == 0) begin
        wait_pipes_empty();
        reg_write(ADDR_SHIFTS, 32'(weights[round / 8][0]) | (32'(weights[round / 8][1]) << 4));
        for (int k = 0; k < 4; k++) begin
          reg_write(ADDR_FLOOR + 12'(4 * k), round < 40 ? 32'hFFFF_FFFF : random.next() & 32'h0FFF_0FFF);
        end
      end
      for (int n = 0; n < 32; n++) begin
        int burst [$];
        // every fourth round the flows of a set follow each other 1, 2 and 3 cycles apart
        burst = round % 4 == 3 ? '{0, 0, 1, 0, 1, 1, 0} : '{0, 1};
        foreach (burst[b]) begin
          for (int p = 0; p < 4; p++) begin
            int latency;
            if (round % 8 < 4) latency = (round + n + b) % 2 == 0 ? random.range(65535, 20'hFFFFF) : random.below(64);
            else latency = 30000 + random.range(-40, 40);
            if (random.chance(50)) latency = extreme_latency(random);
            push_word(p, flows[p][n][burst[b]], 8'(n % 4), latency, random.below(65536));
          end
        end
      end
    end
    for (int n = 0; n < 32; n++) begin
      for (int p = 0; p < 4; p++) begin
        push_word(p, flow_hash(8'(64 + n)), 8'h05, 500);
        push_word(p, flow_hash(8'(64 + n)), 8'h06, 500);
        push_gap(p, 2);
      end
    end
    wait_pipes_empty();
  endtask

  // flows x, z and y of three classes in each set, one step over all sets at a time in a shuffled
  // order, so that records are read from their macros rather than forwarded; some sets sit out a step,
  // so that neighbouring sets hold different states; weights and floors change between the hit steps
  task automatic sweep_sets(int valid_per_mille);
    logic [31:0] flows [4][256][3];
    int order [8];
    logic [7:0] queues [8];
    int sets [256];
    order = '{0, 1, 0, 1, 0, 2, 1, 0};
    queues = '{8'h03, 8'h06, 8'h03, 8'h06, 8'h03, 8'h01, 8'h03, 8'h06};
    for (int p = 0; p < 4; p++) begin
      for (int set = 0; set < 256; set++) begin
        for (int f = 0; f < 3; f++) flows[p][set][f] = flow_hash(8'(set));
      end
    end
    for (int set = 0; set < 256; set++) sets[set] = set;
    for (int step = 0; step < 8; step++) begin
      if (step >= 2 && step <= 4) begin
        wait_pipes_empty();
        reg_write(ADDR_SHIFTS, 32'(random.range(1, 4)) | (32'(random.range(1, 4)) << 4));
        reg_write(ADDR_FLOOR + 12'(4 * random.below(4)), random.next() & 32'h03FF_03FF);
      end
      for (int n = 255; n > 0; n--) begin
        int other;
        int keep;
        other = random.below(n + 1);
        keep = sets[n];
        sets[n] = sets[other];
        sets[other] = keep;
      end
      foreach (sets[n]) begin
        for (int p = 0; p < 4; p++) begin
          int latency;
          if (step >= 2 && step <= 4 && random.chance(100)) continue;
          latency = step >= 2 && step <= 4 && random.chance(400) ? extreme_latency(random) : random.range(100, 40000);
          push_word(p, flows[p][sets[n]][order[step]], queues[step], latency, random.below(65536));
          while (!random.chance(valid_per_mille)) push_gap(p, 1);
        end
      end
    end
    wait_pipes_empty();
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < int'(check.regs.idle) + 100 && cycle < 64'd10_000_000) begin
      @(posedge clk);
      quiet = lb_valid ? 0 : quiet + 1;
    end
  endtask

  // a lone trip whose record and header sums carry out of their last fold: the hash completes the
  // record's sum and a template word completes the header's
  task automatic carry_trip(int pipe, logic [7:0] queue);
    slice_model trial;
    logic [159:0] event_data;
    logic [127:0] first_word;
    logic [127:0] second_word;
    logic [255:0] record;
    logic [511:0] header;
    logic [5:0] collector;
    logic [27:0] seq;
    logic [31:0] hash;
    logic [31:0] base;
    logic [31:0] total;
    logic [31:0] template_words [16];
    longint stamp;
    int chosen;

    wait_pipes_empty();
    wait_quiet();
    stamp = 64'h1000_0000 + cycle;
    first_word = make_word(32'h0, queue, 20'h12345, 20'd1000, 16'd700, stamp[31:0]);
    second_word = make_word(32'h0, queue, 20'h23456, 20'd50000, 16'd900, stamp[31:0]);
    trial = new(256);
    trial.configure(check.regs.floors(), check.regs.mean_shift, check.regs.dev_shift, check.regs.holdoff);
    void'(trial.apply(check.regs.report(first_word), 0, event_data));
    if (!trial.apply(check.regs.report(second_word), 1, event_data)) begin
      check.fail(cycle, "carry case: the second report does not trip");
    end
    collector = check.regs.collector[event_data[126:124]];
    seq = check.next_seq[collector];
    hash = random.next();
    record = '0;
    record[255:240] = hash[31:16];
    record[223:222] = 2'(pipe);
    record[221:218] = event_data[127:124];
    record[217:212] = collector;
    record[211:184] = seq;
    record[183:60] = event_data[123:0];
    chosen = -1;
    for (int high = 16'hFFFF; high > 16'hFF00 && chosen < 0; high--) begin
      hash[31:16] = 16'(high);
      record[255:240] = hash[31:16];
      base = 0;
      for (int w = 1; w < 16; w++) base += record[16 * w +: 16];
      for (int h = 0; h < 65536; h++) begin
        total = base + h;
        if (total[15:0] + total[31:16] > 32'hFFFF && !check.set_used[pipe][h % 256]) begin
          chosen = h;
          break;
        end
      end
    end
    if (chosen < 0) begin
      check.fail(cycle, "carry case: no hash completes the record sum");
      return;
    end
    hash[15:0] = 16'(chosen);
    record[239:224] = hash[15:0];
    record[15:0] = record_checksum(record);

    // one record in the packet, so the header is known before it is made
    for (int k = 0; k < 16; k++) template_words[k] = random.next();
    header = '0;
    for (int k = 2; k < 16; k++) header[32 * k +: 32] = template_words[k];
    header[79:64] = 16'h0;
    header[63:58] = collector;
    header[57:54] = 4'd1;
    header[53:26] = seq;
    base = 0;
    for (int w = 1; w < 32; w++) base += header[16 * w +: 16];
    for (int x = 0; x < 65536; x++) begin
      total = base + x;
      if (total[15:0] + total[31:16] > 32'hFFFF) begin
        template_words[2][15:0] = 16'(x);
        break;
      end
    end
    reg_write(ADDR_TPL_ADDR, 32'(collector));
    for (int k = 0; k < 16; k++) reg_write(ADDR_TPL_DATA, template_words[k]);

    first_word[31:0] = hash;
    second_word[31:0] = hash;
    pipe_queue[pipe].push_back('{1'b1, 1'b0, first_word});
    pipe_queue[pipe].push_back('{1'b1, 1'b0, second_word});
    wait_pipes_empty();
    if (check.expected[pipe].size() == 0 || check.expected[pipe][$].data[159:128] != hash) begin
      check.fail(cycle, "carry case: the model made no trip");
    end
    wait_quiet();
  endtask

  // collector 43 past 2^17 records, so that the upper bits of its running number are carried, written
  // back to the sequence macro when collector 42 takes a packet, and read again when 43 reopens. pipes 0
  // and 1 each cycle three flows through one set, so every report evicts, and pipes 2 and 3 send one
  // flow each with 64 KB packets, so that its packet and byte counts saturate
  task automatic long_sequence();
    localparam logic [27:0] TARGET = 28'h0002_0040;
    logic [31:0] heavy [4];
    int guard;
    wait_quiet();
    reg_write(ADDR_COLLECTOR_LO, 32'h0000_2A2B);
    write_template(43, seed + 11);
    write_template(42, seed + 12);
    for (int p = 0; p < 4; p++) begin
      source[p] = new(longint'(seed) * 67 + p);
      source[p].jitter = 0;
      if (p < 2) begin
        source[p].round_robin = 1;
        for (int n = 0; n < 3; n++) source[p].add(flow_hash(8'hF0 + 8'(p)), 8'h00, 1500);
      end else begin
        heavy[p] = flow_hash(8'hF0 + 8'(p));
        source[p].add(heavy[p], 8'h02, 1500);
        source[p].length_low = 65535;
        source[p].length_high = 65535;
      end
    end
    start_sources();
    guard = 0;
    while (check.next_seq[43] < TARGET && guard < 300000) begin
      @(posedge clk);
      guard++;
    end
    stop_sources();
    wait_pipes_empty();
    if (check.next_seq[43] < TARGET) begin
      check.fail(cycle, $sformatf("collector 43 reached only sequence number %0d", check.next_seq[43]));
    end

    // a packet of collector 42, then collector 43 again from the sequence macro
    for (int n = 0; n < 3; n++) push_word(0, flow_hash(8'hF4), 8'h01, 1500);
    wait_pipes_empty();
    repeat (40) @(posedge clk);
    for (int n = 0; n < 3; n++) push_word(1, flow_hash(8'hF5), 8'h00, 1500);

    // the saturated records leave as evictions
    for (int p = 2; p < 4; p++) begin
      push_word(p, flow_hash(8'hF0 + 8'(p)), 8'h02, 1500);
      push_word(p, flow_hash(8'hF0 + 8'(p)), 8'h02, 1500);
    end
    wait_pipes_empty();
    for (int p = 2; p < 4; p++) begin
      logic [159:0] last;
      last = check.expected[p].size() > 0 ? check.expected[p][$].data : '0;
      if (last[159:128] != heavy[p] || last[123:108] != 16'hFFFF || last[107:84] != 24'hFF_FFFF) begin
        check.fail(cycle, $sformatf("model: no saturated eviction on pipe %0d, last %s", p, loop_event_text(last)));
      end
    end
    wait_quiet();
  endtask

  // closed packets behind a held lb_ready: the first packet fills the output buffer and the read-data
  // stage with nothing behind it, the second closes while they wait, and once lb_ready returns every
  // beat leaves back to back, because the read side keeps up with a ready loopback
  task automatic drain_after_hold();
    logic [31:0] flows [7];
    int beats_before;
    int burst;
    wait_quiet();
    lb_mode = LB_HOLD;
    for (int n = 0; n < 7; n++) flows[n] = flow_hash(8'hE0);
    for (int n = 0; n < 5; n++) push_word(0, flows[n], 8'h00, 1000);
    wait_pipes_empty();
    repeat (int'(check.regs.idle) + 40) @(posedge clk);
    for (int n = 5; n < 7; n++) push_word(0, flows[n], 8'h00, 1000);
    wait_pipes_empty();
    repeat (int'(check.regs.idle) + 40) @(posedge clk);
    beats_before = beats;
    lb_mode = LB_ALWAYS;
    burst = 0;
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      if (lb_valid && lb_ready) burst++;
      else if (burst > 0) break;
    end
    repeat (int'(check.regs.idle) + 100) @(posedge clk);
    if (beats - beats_before != 5 || burst != 5) begin
      check.fail(cycle, $sformatf("drain after a hold: %0d beats back to back, %0d in all, expected 5 and 5", burst,
                                  beats - beats_before));
    end
  endtask

  int neighbours [7] = '{5, 4, 7, 1, 13, 21, 37};

  // packets closed by another collector, by size and by idle time; a template write under traffic
  task automatic run_collectors();
    flow_source alternate [4];
    reg_write(ADDR_IDLE, 32'd12);
    reg_write(ADDR_COLLECTOR_LO, 32'h0009_0905);
    reg_write(ADDR_COLLECTOR_HI, 32'h0000_0005);
    write_template(5, seed);
    write_template(9, seed);

    // first packet after reset, then lone records closed by idle time
    for (int n = 0; n < 4; n++) begin
      longint report_cycle;
      int header_count;
      reg_write(ADDR_IDLE, n == 0 ? 32'd12 : 32'(20 * n));
      header_count = headers;
      push_word(n, {24'h111111 * (n + 1), 8'h00}, 8'h00, 1000);
      push_word(n, {24'h222222 * (n + 1), 8'h00}, 8'h00, 1000);
      push_word(n, {24'h333333 * (n + 1), 8'h00}, 8'h00, 1000);
      wait_pipes_empty();
      report_cycle = check.expected[n].size() > 0 ? check.expected[n][$].cycle : cycle;
      while (headers == header_count && cycle < report_cycle + 400) @(posedge clk);
      if (last_header_cycle < report_cycle + longint'(check.regs.idle)
          || last_header_cycle > report_cycle + longint'(check.regs.idle) + 60) begin
        check.fail(cycle, $sformatf("idle time %0d: packet header at cycle %0d for a report taken at cycle %0d",
                                    check.regs.idle, last_header_cycle, report_cycle));
      end
      repeat (20) @(posedge clk);
    end
    reg_write(ADDR_IDLE, 32'd12);

    // checksum sums that carry out of their last fold
    for (int n = 0; n < 4; n++) carry_trip(n, 8'(n % 2));

    // alternating collectors at full rate
    for (int p = 0; p < 4; p++) begin
      alternate[p] = new(longint'(seed) * 53 + p);
      alternate[p].round_robin = 1;
      for (int n = 0; n < 4; n++) alternate[p].add(flow_hash(8'(100 + p)), n[0] ? 8'h01 : 8'h00, 1500);
      source[p] = alternate[p];
    end
    use_source[0] = 1;
    use_source[1] = 1;
    repeat (600) @(posedge clk);
    stop_sources();
    wait_pipes_empty();
    repeat (200) @(posedge clk);

    // full packets followed by the same collector
    for (int p = 0; p < 4; p++) begin
      source[p] = new(longint'(seed) * 59 + p);
      source[p].round_robin = 1;
      for (int n = 0; n < 3; n++) source[p].add(flow_hash(8'(110 + p)), 8'h00, 1500);
    end
    use_source[2] = 1;
    repeat (40) @(posedge clk);
    stop_sources();
    wait_pipes_empty();
    repeat (200) @(posedge clk);

    // template rewrites under traffic of both collectors
    for (int p = 0; p < 4; p++) begin
      source[p] = alternate[p];
      source[p].valid_per_mille = 120;
    end
    start_sources();
    repeat (200) @(posedge clk);
    write_template(5, seed + 1);
    write_template(9, seed + 2);
    repeat (300) @(posedge clk);
    write_template(5, seed + 3);
    repeat (300) @(posedge clk);
    stop_sources();
    wait_pipes_empty();
    repeat (200) @(posedge clk);

    // collectors one address bit apart from collector 5, in rotation
    reg_write(ADDR_COLLECTOR_LO, 32'h0107_0405);
    reg_write(ADDR_COLLECTOR_HI, 32'h0525_150D);
    foreach (neighbours[c]) write_template(neighbours[c], seed + 7);
    for (int p = 0; p < 4; p++) begin
      source[p] = new(longint'(seed) * 61 + p);
      source[p].round_robin = 1;
      for (int n = 0; n < 9; n++) source[p].add(flow_hash(8'(130 + p)), 8'((n + 2 * p) % 8), 1500);
      source[p].valid_per_mille = 150;
    end
    start_sources();
    repeat (1500) @(posedge clk);
    stop_sources();
    wait_pipes_empty();
    long_sequence();

    // sequence numbers start again after a main reset; templates stay
    drain_and_check();
    if (check.packet_sizes[8] == 0) check.fail(cycle, "no full packet was made");
    main_reset(5);
    wait_main_ready();
    for (int n = 0; n < 6; n++) begin
      push_word(n % 4, flow_hash(8'(120 + n)), 8'(n % 2), 1000);
      push_word(n % 4, flow_hash(8'(120 + n)), 8'(n % 2), 1000);
      push_word(n % 4, flow_hash(8'(120 + n)), 8'(n % 2), 1000);
      push_gap(n % 4, 30);
    end
    wait_pipes_empty();
    drain_and_check();
  endtask

  // a trip, then outliers after chosen silences; each pipe keeps its own time, moving forward
  task automatic spike_after(int pipe, logic [31:0] hash, longint first_tick, int silences [$]);
    longint tick;
    tick = first_tick;
    push_word(pipe, hash, 8'h02, 1000, 300, tick << 16);
    push_word(pipe, hash, 8'h02, 60000, 300, (tick + 1) << 16);
    tick = tick + 1;
    foreach (silences[n]) begin
      tick = tick + silences[n];
      push_word(pipe, hash, 8'h02, 60000 - 1000 * n, 300, tick << 16);
    end
  endtask

  task automatic run_holdoff();
    longint start [4];
    int silences [$];
    start = '{64'h0100, 64'h2000, 64'h40F8, 64'hFF80};

    // hold-off of 16 and of 127 ticks around its end, past the 8-bit expiry and across carries
    for (int group = 0; group < 2; group++) begin
      int length;
      length = group == 0 ? 16 : 127;
      reg_write(ADDR_HOLDOFF, 32'(length));
      for (int p = 0; p < 4; p++) begin
        silences = '{length - 1, 2, 250, 264, 300, 1, length + 1};
        spike_after(p, flow_hash(8'(10 * group + p)), start[p], silences);
        start[p] += 1200;
      end
      wait_pipes_empty();
      repeat (100) @(posedge clk);
    end

    // epoch cases: the previous epoch's flag, a whole epoch passed, a flow busy across an epoch
    reg_write(ADDR_HOLDOFF, 32'd100);
    silences = '{262};
    spike_after(0, flow_hash(8'h30), 250, silences);
    silences = '{20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20};
    spike_after(1, flow_hash(8'h31), 10, silences);
    silences = '{60, 60, 30, 40, 95, 2};
    spike_after(2, flow_hash(8'h32), 64'h17F0, silences);
    wait_pipes_empty();
    repeat (100) @(posedge clk);
    reg_write(ADDR_HOLDOFF, 32'd10);
    silences = '{139};
    spike_after(0, flow_hash(8'h33), 1024, silences);
    silences = '{5, 5, 120, 3, 8};
    spike_after(3, flow_hash(8'h34), 64'h2_0080, silences);
    wait_pipes_empty();
    drain_and_check();
    if (check.trips < 20) check.fail(cycle, $sformatf("only %0d trips in the hold-off cases", check.trips));
  endtask

  // random configuration, flows, time base and loopback stalls
  task automatic run_random();
    logic [31:0] value;
    reg_write(ADDR_SHIFTS, {20'b0, 4'(random.chance(250) ? random.below(16) : random.below(3)), 1'b0,
                            3'(random.below(8)), 1'b0, 3'(random.below(8))});
    reg_write(ADDR_HOLDOFF, 32'(random.below(128)));
    reg_write(ADDR_IDLE, 32'(random.range(1, 40)));
    value = random.next();
    reg_write(ADDR_CLASS_MAP, value);
    reg_write(ADDR_COLLECTOR_LO, random.next() & 32'h0707_0707);
    reg_write(ADDR_COLLECTOR_HI, random.next() & 32'h0707_0707);
    for (int k = 0; k < 4; k++) reg_write(ADDR_FLOOR + 12'(4 * k), random.next() & 32'h003F_003F);
    for (int c = 0; c < 8; c += 3) write_template(c, seed);
    for (int phase = 0; phase < 3; phase++) begin
      reg_write(ADDR_CTRL, phase == 1 ? 32'(4'hF ^ (4'h1 << random.below(4))) : 32'hF);
      for (int p = 0; p < 4; p++) begin
        source[p] = new(longint'(seed) * 1009 + p + 10 * phase);
        source[p].residents(random.range(20, 300), 200, 3000, 0);
        source[p].jitter = random.range(0, 200);
        source[p].spike_per_mille = random.range(0, 20);
        source[p].new_flow_per_mille = random.range(0, 30);
        source[p].valid_per_mille = random.range(200, 1000);
        source[p].stamp_step = longint'(1) << random.below(14);
        source[p].extreme_per_mille = random.range(0, 100);
        source[p].length_high = random.chance(300) ? 65535 : 1500;
        source[p].stamp_base = longint'(random.next());
      end
      lb_mode = random.below(3);
      lb_ready_per_mille = random.range(300, 1000);
      start_sources();
      repeat (1500) @(posedge clk);
      stop_sources();
      wait_pipes_empty();
      if (phase == 1) begin
        drain_and_check();
        main_reset(random.range(2, 12));
      end
      wait_main_ready();
    end
    drain_and_check();
  endtask

  // the handshake model's cases as runs of their own. a point's request can rise only on pclk edge 1,
  // and the main half cannot execute it before 4 ns after that edge, so with rst_n low at any time in
  // between, the access was raised and not executed: it must end with slverr and never be executed
  function automatic bit reset_meets_request(real offset, real width);
    return offset <= 14.0 && offset + width >= 10.0;
  endfunction

  // model_apb_short_main_reset (6 ns) and model_apb_early_error (2 ns): a TPL_DATA write against a short
  // rst_n pulse, and the word index read at pclk 40, which counts the executions after the pulse
  task automatic sweep_write_against_main_pulse(string name, real width);
    int points;
    int refused;
    int error_answers;
    int executed_before;
    int executed_after;
    points = 0;
    refused = 0;
    error_answers = 0;
    executed_before = 0;
    executed_after = 0;
    for (real offset = -25.0; offset <= 15.01; offset += 0.5) begin
      bit done;
      bit err;
      logic [31:0] data;
      real answered;
      bit read_done;
      bit read_err;
      logic [31:0] index;
      real unused;
      case_setup(0);
      fork
        main_pulse(30.0 + offset, width);
        begin
          repeat (3) @(posedge pclk);
          case_access(1, ADDR_TPL_DATA, 32'h5A5A_5A5A, done, err, data, answered);
          case_bus_idle();
        end
      join
      check.main_reset();
      if (!done || answered > point_edge0 + 400.1) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: write not answered before pclk 40", name, offset));
      end
      case_wait_edge(40, name, offset);
      case_access(0, ADDR_TPL_ADDR, 32'h0, read_done, read_err, index, unused);
      case_bus_idle();
      if (!read_done || read_err) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: TPL_ADDR read at pclk 40 done %0d slverr %0d", name, offset,
                                    read_done, read_err));
      end else if (index != 32'h0 && index != 32'h100) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: TPL_ADDR %08h after one write", name, offset, index));
      end else if (err && index != 32'h0) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: write answered with slverr and executed", name, offset));
      end else if (reset_meets_request(offset, width) && (!err || index != 32'h0)) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: request raised in the main reset, slverr %0d, TPL_ADDR %08h",
                                    name, offset, err, index));
      end
      check.regs.tpl_word = index[11:8];

      // refused at once, answered by the error acknowledge, or executed before or after the pulse
      points++;
      if (err && answered < point_edge0 + 20.1) refused++;
      else if (err) error_answers++;
      else if (index == 32'h100) executed_after++;
      else executed_before++;
    end
    $display("NOTE %s: %0d points, %0d refused at once, %0d error acknowledges, %0d executed before and %0d after the pulse",
             name, points, refused, error_answers, executed_before, executed_after);
    if (error_answers == 0 || executed_after == 0) begin
      check.fail(cycle, $sformatf("%s: race not reached (%0d error acknowledges, %0d executed after the pulse)", name,
                                  error_answers, executed_after));
    end
  endtask

  // model_apb_read_across_main_reset: a HOLDOFF read (0x25) against a 2 ns rst_n pulse, and a second read
  // at pclk 40, which must find the reset value
  task automatic sweep_read_against_main_pulse();
    string name;
    int points;
    int answered_across;
    int error_answers;
    name = "model_apb_read_across_main_reset";
    points = 0;
    answered_across = 0;
    error_answers = 0;
    for (real offset = 0.0; offset <= 30.01; offset += 0.5) begin
      bit done;
      bit err;
      logic [31:0] data;
      real answered;
      bit second_done;
      bit second_err;
      logic [31:0] second;
      real unused;
      case_setup(1);
      fork
        main_pulse(30.0 + offset, 2.0);
        begin
          repeat (3) @(posedge pclk);
          case_access(0, ADDR_HOLDOFF, 32'h0, done, err, data, answered);
          case_bus_idle();
        end
      join
      check.main_reset();
      if (!done || answered > point_edge0 + 400.1) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: read not answered before pclk 40", name, offset));
      end else if (err ? data != 32'h0 : data != 32'h25 && data != 32'h10) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: slverr %0d data %08h", name, offset, err, data));
      end else if (reset_meets_request(offset, 2.0) && !err) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: request raised in the main reset answered with data %08h", name,
                                    offset, data));
      end else if (offset + 2.0 >= 10.0 && !err && data == 32'h10) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: read executed again after the reset", name, offset));
      end
      case_wait_edge(40, name, offset);
      case_access(0, ADDR_HOLDOFF, 32'h0, second_done, second_err, second, unused);
      case_bus_idle();
      if (!second_done || second_err || second != 32'h10) begin
        check.fail(cycle, $sformatf("%s offset %0.1f: read at pclk 40 done %0d slverr %0d data %08h, expected 00000010",
                                    name, offset, second_done, second_err, second));
      end

      // an acknowledge that crosses the reset, or the error acknowledge of the request still raised
      points++;
      if (!err && data == 32'h25 && offset > 14.0 && answered > point_edge0 + offset) answered_across++;
      if (err && answered > point_edge0 + 20.1) error_answers++;
    end
    $display("NOTE %s: %0d points, %0d answered with their own data across the pulse, %0d error acknowledges", name,
             points, answered_across, error_answers);
    if (answered_across == 0 || error_answers == 0) begin
      check.fail(cycle, $sformatf("%s: race not reached (%0d answered across the pulse, %0d error acknowledges)", name,
                                  answered_across, error_answers));
    end
  endtask

  task automatic run_apb_short_main_reset();
    master_abort = 0;
    sweep_write_against_main_pulse("model_apb_short_main_reset", 6.0);
    main_reset(4);
    wait_main_ready();
    check_all_registers();
  endtask

  task automatic run_apb_early_error();
    master_abort = 0;
    sweep_write_against_main_pulse("model_apb_early_error", 2.0);
    main_reset(4);
    wait_main_ready();
    check_all_registers();
  endtask

  task automatic run_apb_read_across_main_reset();
    master_abort = 0;
    sweep_read_against_main_pulse();
    main_reset(4);
    wait_main_ready();
    check_all_registers();
  endtask

endmodule
