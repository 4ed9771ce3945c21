package loop_model_pkg;

  import telemetry_pkg::*;
  import slice_model_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SHIFTS = 12'h004;
  localparam logic [11:0] ADDR_HOLDOFF = 12'h008;
  localparam logic [11:0] ADDR_IDLE = 12'h00C;
  localparam logic [11:0] ADDR_CLASS_MAP = 12'h010;
  localparam logic [11:0] ADDR_COLLECTOR_LO = 12'h014;
  localparam logic [11:0] ADDR_COLLECTOR_HI = 12'h018;
  localparam logic [11:0] ADDR_FLOOR = 12'h020;
  localparam logic [11:0] ADDR_TPL_ADDR = 12'h040;
  localparam logic [11:0] ADDR_TPL_DATA = 12'h044;
  localparam logic [11:0] ADDR_REPORTS = 12'h080;
  localparam logic [11:0] ADDR_TRIPS = 12'h084;
  localparam logic [11:0] ADDR_EVICTIONS = 12'h088;
  localparam logic [11:0] ADDR_DROPS = 12'h08C;
  localparam logic [11:0] ADDR_PACKETS = 12'h090;

  // xorshift generator, so that stimulus does not depend on the simulator's seed
  class rng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  function automatic logic [15:0] fold_sum(logic [511:0] value, int first_word, int last_word);
    int unsigned sum;
    sum = 0;
    for (int i = first_word; i <= last_word; i++) begin
      sum = sum + value[16 * i +: 16];
    end
    while (sum > 32'hffff) begin
      sum = (sum & 32'hffff) + (sum >> 16);
    end
    return sum[15:0];
  endfunction

  function automatic logic [15:0] record_checksum(logic [255:0] record);
    return ~fold_sum({256'b0, record}, 1, 15);
  endfunction

  function automatic logic [15:0] header_checksum(logic [511:0] header);
    return ~fold_sum(header, 1, 31);
  endfunction

  function automatic logic [127:0] make_word(logic [31:0] hash, logic [7:0] queue, logic [19:0] depth,
                                             logic [19:0] sojourn, logic [15:0] length, logic [31:0] stamp);
    return {stamp, length, sojourn, depth, queue, hash};
  endfunction

  function automatic string loop_event_text(logic [159:0] e);
    return $sformatf("hash=%08h kind=%0d class=%0d packets=%0d bytes=%0d peak=%0d mean=%0d dev=%0d sample=%0d time=%0d",
                     e[159:128], e[127], e[126:124], e[123:108], e[107:84], e[83:72], e[71:52], e[51:32],
                     e[31:16], e[15:0]);
  endfunction

  function automatic string record_text(logic [255:0] r);
    return $sformatf("hash=%08h slice=%0d kind=%0d class=%0d collector=%0d seq=%0d packets=%0d bytes=%0d peak=%0d mean=%0d dev=%0d sample=%0d time=%0d",
                     r[255:224], r[223:222], r[221], r[220:218], r[217:212], r[211:184], r[183:168], r[167:144],
                     r[143:132], r[131:112], r[111:92], r[91:76], r[75:60]);
  endfunction

  // register block as seen from APB
  class register_model;
    logic [3:0]  enable;
    logic [2:0]  mean_shift;
    logic [2:0]  dev_shift;
    logic [3:0]  lat_shift;
    logic [6:0]  holdoff;
    logic [15:0] idle;
    logic [23:0] class_map;
    logic [5:0]  collector [8];
    logic [15:0] floor [8];
    logic [5:0]  tpl_collector;
    logic [3:0]  tpl_word;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 4'hF;
      mean_shift = 4;
      dev_shift = 4;
      lat_shift = 0;
      holdoff = 16;
      idle = 64;
      class_map = 24'hFAC688;
      for (int c = 0; c < 8; c++) begin
        collector[c] = 6'(c);
        floor[c] = 1;
      end
      tpl_collector = 0;
      tpl_word = 0;
    endfunction

    static function logic [2:0] clamp_shift(logic [2:0] value);
      if (value == 0) return 1;
      if (value > 4) return 4;
      return value;
    endfunction

    function bit is_counter(logic [11:0] addr);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      return a == ADDR_REPORTS || a == ADDR_TRIPS || a == ADDR_EVICTIONS || a == ADDR_DROPS || a == ADDR_PACKETS;
    endfunction

    function bit is_writable(logic [11:0] addr);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      return a <= ADDR_COLLECTOR_HI || (a >= ADDR_FLOOR && a <= ADDR_FLOOR + 12'hC) || a == ADDR_TPL_ADDR
             || a == ADDR_TPL_DATA;
    endfunction

    function bit is_readable(logic [11:0] addr);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      return (is_writable(addr) && a != ADDR_TPL_DATA) || is_counter(addr);
    endfunction

    // returns the expected slverr; a template data write reports its target through the outputs
    function bit write(logic [11:0] addr, logic [31:0] data, output bit template_word, output logic [5:0] template_collector,
                       output logic [3:0] template_index);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      template_word = 0;
      template_collector = tpl_collector;
      template_index = tpl_word;
      if (!is_writable(addr)) return 1;
      case (a)
        ADDR_CTRL: enable = data[3:0];
        ADDR_SHIFTS: begin
          mean_shift = clamp_shift(data[2:0]);
          dev_shift = clamp_shift(data[6:4]);
          lat_shift = data[11:8];
        end
        ADDR_HOLDOFF: holdoff = data[6:0] == 0 ? 7'd1 : data[6:0];
        ADDR_IDLE: idle = data[15:0] == 0 ? 16'd1 : data[15:0];
        ADDR_CLASS_MAP: class_map = data[23:0];
        ADDR_COLLECTOR_LO: begin
          for (int c = 0; c < 4; c++) collector[c] = data[8 * c +: 6];
        end
        ADDR_COLLECTOR_HI: begin
          for (int c = 0; c < 4; c++) collector[c + 4] = data[8 * c +: 6];
        end
        ADDR_TPL_ADDR: begin
          tpl_collector = data[5:0];
          tpl_word = data[11:8];
        end
        ADDR_TPL_DATA: begin
          template_word = 1;
          tpl_word = tpl_word + 1;
        end
        default: begin
          int k;
          k = int'((a - ADDR_FLOOR) >> 2);
          floor[2 * k] = data[15:0] == 0 ? 16'd1 : data[15:0];
          floor[2 * k + 1] = data[31:16] == 0 ? 16'd1 : data[31:16];
        end
      endcase
      return 0;
    endfunction

    function bit read(logic [11:0] addr, int unsigned counters [5], output logic [31:0] data);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      data = 0;
      if (!is_readable(addr)) return 1;
      case (a)
        ADDR_CTRL: data = {28'b0, enable};
        ADDR_SHIFTS: data = {20'b0, lat_shift, 1'b0, dev_shift, 1'b0, mean_shift};
        ADDR_HOLDOFF: data = {25'b0, holdoff};
        ADDR_IDLE: data = {16'b0, idle};
        ADDR_CLASS_MAP: data = {8'b0, class_map};
        ADDR_COLLECTOR_LO: data = {2'b0, collector[3], 2'b0, collector[2], 2'b0, collector[1], 2'b0, collector[0]};
        ADDR_COLLECTOR_HI: data = {2'b0, collector[7], 2'b0, collector[6], 2'b0, collector[5], 2'b0, collector[4]};
        ADDR_TPL_ADDR: data = {20'b0, tpl_word, 2'b0, tpl_collector};
        ADDR_REPORTS: data = counters[0];
        ADDR_TRIPS: data = counters[1];
        ADDR_EVICTIONS: data = counters[2];
        ADDR_DROPS: data = counters[3];
        ADDR_PACKETS: data = counters[4];
        default: begin
          int k;
          k = int'((a - ADDR_FLOOR) >> 2);
          data = {floor[2 * k + 1], floor[2 * k]};
        end
      endcase
      return 0;
    endfunction

    function logic [127:0] floors();
      logic [127:0] value;
      for (int c = 0; c < 8; c++) value[16 * c +: 16] = floor[c];
      return value;
    endfunction

    function logic [91:0] report(logic [127:0] word);
      logic [2:0]  queue;
      logic [2:0]  report_class;
      logic [19:0] shifted;
      logic [15:0] sample;
      logic [16:0] length_round;
      logic [12:0] units;
      queue = word[34:32];
      report_class = class_map[3 * queue +: 3];
      shifted = word[79:60] >> lat_shift;
      sample = shifted > 20'hFFFF ? 16'hFFFF : shifted[15:0];
      length_round = {1'b0, word[95:80]} + 17'd15;
      units = length_round[16:4];
      return {word[31:0], report_class, sample, word[59:48], units, word[127:112]};
    endfunction
  endclass

  typedef struct {
    logic [159:0] data;
    longint       cycle;
  } expected_event_t;

  // expected events, packet parser and counters of the whole loop
  class loop_checker;
    slice_model    slices [4];
    register_model regs;
    expected_event_t expected [4][$];

    string       run;
    int          errors;
    int          printed;
    int unsigned reports;
    int unsigned trips;
    int unsigned evictions;
    int unsigned packets;
    int unsigned records;
    int unsigned skipped;
    int unsigned lost_at_reset;
    int unsigned records_of_slice [4];
    bit          set_used [4][256];
    string       first_skip;

    bit          in_packet;
    logic [5:0]  packet_collector;
    int          packet_count;
    int          packet_received;
    logic [27:0] packet_first_seq;
    longint      packet_cycle;
    logic [27:0] next_seq [64];
    int          packet_sizes [9];

    logic [511:0] template [64];
    bit           template_known [64];
    logic [511:0] template_old [64];
    bit           template_old_known [64];
    // a row never written since power-up holds undefined words and an undefined stored sum, so its
    // header checksum is undefined too (Telemetry loop interface, Templates); any write defines both
    bit           template_written [64];
    bit           template_old_written [64];
    longint       template_settle [64];
    logic [31:0]  staging [16];
    int           staging_collector [16];

    function new(string run);
      this.run = run;
      regs = new();
      for (int p = 0; p < 4; p++) slices[p] = new(256);
      errors = 0;
      printed = 0;
      for (int c = 0; c < 64; c++) begin
        template[c] = '0;
        template_known[c] = 0;
        template_old[c] = '0;
        template_old_known[c] = 0;
        template_written[c] = 0;
        template_old_written[c] = 0;
        template_settle[c] = 0;
      end
      for (int k = 0; k < 16; k++) begin
        staging[k] = 0;
        staging_collector[k] = -1;
      end
      for (int n = 0; n < 9; n++) packet_sizes[n] = 0;
      main_reset();
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (printed < 40) begin
        $display("FAIL %s cycle %0d: %s", run, cycle, message);
        printed++;
      end
    endfunction

    function void configure_slices();
      for (int p = 0; p < 4; p++) begin
        slices[p].configure(regs.floors(), regs.mean_shift, regs.dev_shift, regs.holdoff);
      end
    endfunction

    // main domain reset released: everything in flight is lost, templates stay
    function void main_reset();
      for (int p = 0; p < 4; p++) begin
        lost_at_reset += expected[p].size();
        expected[p].delete();
        slices[p].reset();
      end
      regs.reset();
      configure_slices();
      reports = 0;
      trips = 0;
      evictions = 0;
      packets = 0;
      skipped = 0;
      in_packet = 0;
      first_skip = "";
      for (int c = 0; c < 64; c++) next_seq[c] = 0;
      for (int p = 0; p < 4; p++) begin
        for (int set = 0; set < 256; set++) set_used[p][set] = 0;
      end
    endfunction

    function void accept(int pipe, logic [127:0] word, longint cycle);
      logic [159:0] event_data;
      reports++;
      if (!regs.enable[pipe]) return;
      set_used[pipe][word[7:0]] = 1;
      if (slices[pipe].apply(regs.report(word), cycle, event_data)) begin
        if (event_data[127]) evictions++;
        else trips++;
        expected[pipe].push_back('{event_data, cycle});
      end
    endfunction

    function void template_word(logic [5:0] collector, logic [3:0] index, logic [31:0] data, longint cycle);
      staging[index] = data;
      staging_collector[index] = int'(collector);
      if (index == 15) begin
        bit complete;
        complete = 1;
        template_old[collector] = template[collector];
        template_old_known[collector] = template_known[collector];
        template_old_written[collector] = template_written[collector];
        template_written[collector] = 1;
        for (int k = 0; k < 16; k++) begin
          template[collector][32 * k +: 32] = staging[k];
          if (staging_collector[k] != int'(collector)) complete = 0;
        end
        template_known[collector] = complete;
        template_settle[collector] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    endfunction

    // headers arriving before this cycle may still carry the template before the last write
    function void template_settled(logic [5:0] collector, longint cycle);
      template_settle[collector] = cycle;
    endfunction

    function int expected_total();
      int total;
      total = 0;
      for (int p = 0; p < 4; p++) total += expected[p].size();
      return total;
    endfunction

    function void beat(bit first, logic [511:0] data, longint cycle);
      if (first) begin
        header(data, cycle);
      end else if (!in_packet) begin
        fail(cycle, $sformatf("record beat without a header (lost header or repeated beat): %0128h", data));
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (packet_received < packet_count) begin
            record(data[256 * half +: 256], cycle);
            packet_received++;
          end else if (data[256 * half +: 256] != '0) begin
            fail(cycle, $sformatf("upper half of the last beat of collector %0d is not zero", packet_collector));
          end
        end
        if (packet_received >= packet_count) begin
          in_packet = 0;
          next_seq[packet_collector] = packet_first_seq + 28'(packet_count);
        end
      end
    endfunction

    function void header(logic [511:0] data, longint cycle);
      logic [5:0]  collector;
      int          count;
      logic [27:0] first_seq;
      if (in_packet) begin
        fail(cycle, $sformatf("header while %0d records of collector %0d are outstanding",
                              packet_count - packet_received, packet_collector));
      end
      collector = data[63:58];
      count = int'(data[57:54]);
      first_seq = data[53:26];
      packets++;
      if (count < 1 || count > 8) begin
        fail(cycle, $sformatf("header record count %0d out of range 1 to 8", count));
        in_packet = 0;
        return;
      end
      packet_sizes[count]++;
      if (data[25:16] != 0) fail(cycle, $sformatf("header reserved bits %03h, expected 0", data[25:16]));
      if (template_written[collector] && !(cycle < template_settle[collector] && !template_old_written[collector])
          && header_checksum(data) != data[15:0]) begin
        fail(cycle, $sformatf("header checksum: expected %04h got %04h (collector %0d)", header_checksum(data),
                              data[15:0], collector));
      end
      if (first_seq != next_seq[collector]) begin
        fail(cycle, $sformatf("collector %0d: header first sequence expected %0d got %0d", collector,
                              next_seq[collector], first_seq));
      end
      if (template_known[collector] && data[511:64] != template[collector][511:64]) begin
        if (!(cycle < template_settle[collector]
              && (!template_old_known[collector] || data[511:64] == template_old[collector][511:64]))) begin
          fail(cycle, $sformatf("collector %0d: header template expected %0112h got %0112h (previous %0112h)",
                                collector, template[collector][511:64], data[511:64],
                                template_old[collector][511:64]));
        end
      end
      in_packet = 1;
      packet_collector = collector;
      packet_count = count;
      packet_received = 0;
      packet_first_seq = first_seq;
      packet_cycle = cycle;
    endfunction

    function void record(logic [255:0] r, longint cycle);
      int slice;
      int found;
      logic [5:0] collector;
      records++;
      slice = int'(r[223:222]);
      collector = regs.collector[r[220:218]];
      if (record_checksum(r) != r[15:0]) begin
        fail(cycle, $sformatf("record checksum expected %04h got %04h: %s", record_checksum(r), r[15:0],
                              record_text(r)));
      end
      if (r[59:16] != 0) fail(cycle, $sformatf("record reserved bits not zero: %s", record_text(r)));
      if (r[217:212] != packet_collector) begin
        fail(cycle, $sformatf("record collector %0d in a packet of collector %0d", r[217:212], packet_collector));
      end
      if (r[217:212] != collector) begin
        fail(cycle, $sformatf("record of class %0d went to collector %0d, expected %0d: %s", r[220:218], r[217:212],
                              collector, record_text(r)));
      end
      if (r[211:184] != packet_first_seq + 28'(packet_received)) begin
        fail(cycle, $sformatf("record sequence expected %0d got %0d", packet_first_seq + 28'(packet_received),
                              r[211:184]));
      end
      found = -1;
      for (int k = 0; k < expected[slice].size(); k++) begin
        logic [159:0] e;
        e = expected[slice][k].data;
        if (r[255:224] == e[159:128] && r[221:218] == e[127:124] && r[183:60] == e[123:0]) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        if (expected[slice].size() == 0) begin
          fail(cycle, $sformatf("slice %0d: unexpected record (no event pending): %s", slice, record_text(r)));
        end else begin
          fail(cycle, $sformatf("slice %0d: record matches no pending event\n  expected %s (report cycle %0d)\n  got      %s",
                                slice, loop_event_text(expected[slice][0].data), expected[slice][0].cycle, record_text(r)));
        end
        return;
      end
      if (found > 0 && first_skip == "") begin
        first_skip = $sformatf("cycle %0d slice %0d: %0d events passed over before %s; first passed over: %s", cycle,
                               slice, found, record_text(r), loop_event_text(expected[slice][0].data));
      end
      skipped += found;
      records_of_slice[slice]++;
      for (int k = 0; k <= found; k++) void'(expected[slice].pop_front());
    endfunction

    // after draining: every event arrived or is counted as dropped
    function void final_check(longint cycle, int unsigned read_reports, int unsigned read_trips,
                              int unsigned read_evictions, int unsigned read_drops, int unsigned read_packets);
      int remaining;
      remaining = expected_total();
      if (in_packet) fail(cycle, $sformatf("packet of collector %0d unfinished after draining", packet_collector));
      if (read_reports != reports) fail(cycle, $sformatf("REPORTS expected %0d got %0d", reports, read_reports));
      if (read_trips != trips) fail(cycle, $sformatf("TRIPS expected %0d got %0d", trips, read_trips));
      if (read_evictions != evictions) fail(cycle, $sformatf("EVICTIONS expected %0d got %0d", evictions, read_evictions));
      if (read_packets != packets) fail(cycle, $sformatf("PACKETS expected %0d got %0d", packets, read_packets));
      if (read_drops != skipped + remaining) begin
        fail(cycle, $sformatf("DROPS %0d but %0d events passed over and %0d never arrived", read_drops, skipped,
                              remaining));
        if (first_skip != "") $display("  first passed over at %s", first_skip);
        for (int p = 0; p < 4; p++) begin
          if (expected[p].size() > 0) begin
            $display("  slice %0d: %0d missing, first %s (report cycle %0d)", p, expected[p].size(),
                     loop_event_text(expected[p][0].data), expected[p][0].cycle);
          end
        end
      end
      $display("SUMMARY %s reports=%0d trips=%0d evictions=%0d drops=%0d packets=%0d records=%0d lost_at_reset=%0d",
               run, reports, trips, evictions, read_drops, packets, records, lost_at_reset);
    endfunction
  endclass

  // latencies at the ends of the range: zero, saturated samples and anything between
  function automatic int extreme_latency(rng random);
    case (random.below(4))
      0: return 0;
      1: return 20'hFFFFF;
      2: return random.range(65535, 20'hFFFFF);
      default: return int'(random.next() & 32'hFFFFF);
    endcase
  endfunction

  // metadata words of one pipe: resident flows with jitter and spikes, new flows, or a thrashed set
  class flow_source;
    rng          random;
    logic [31:0] hash [$];
    logic [7:0]  queue [$];
    int          base [$];
    int          jitter;
    int          spike_per_mille;
    int          spike_ns;
    int          new_flow_per_mille;
    int          valid_per_mille;
    bit          round_robin;
    int          position;
    longint      stamp_base;
    longint      stamp_step;
    int          length_low;
    int          length_high;
    int          extreme_per_mille;
    logic [7:0]  queue_mask;

    function new(longint seed);
      random = new(seed);
      jitter = 8;
      spike_per_mille = 0;
      spike_ns = 4000;
      new_flow_per_mille = 0;
      valid_per_mille = 1000;
      round_robin = 0;
      position = 0;
      stamp_base = 64'h1000_0000;
      stamp_step = 1;
      length_low = 64;
      length_high = 1500;
      extreme_per_mille = 0;
      queue_mask = 8'h07;
    endfunction

    function void clear();
      hash.delete();
      queue.delete();
      base.delete();
      position = 0;
    endfunction

    function void add(logic [31:0] flow_hash, logic [7:0] flow_queue, int latency);
      hash.push_back(flow_hash);
      queue.push_back(flow_queue);
      base.push_back(latency);
    endfunction

    // resident flows, one per set and a second in the lower sets, so that the cache holds them all
    function void residents(int count, int latency_low, int latency_high, bit avoid_top_set);
      for (int n = 0; n < count; n++) begin
        logic [7:0]  set;
        logic [31:0] tag;
        logic [31:0] pick;
        set = 8'(n % 256);
        if (avoid_top_set && set >= 8'hFD) continue;
        tag = random.next();
        pick = random.next();
        add({tag[23:0], set}, pick[7:0] & queue_mask, random.range(latency_low, latency_high));
      end
    endfunction

    function bit next(longint cycle, output logic [127:0] word);
      int n;
      int latency;
      int length;
      longint stamp;
      if (hash.size() == 0 || !random.chance(valid_per_mille)) return 0;
      if (round_robin) begin
        n = position;
        position = (position + 1) % hash.size();
      end else begin
        n = random.below(hash.size());
      end
      if (new_flow_per_mille > 0 && random.chance(new_flow_per_mille)) begin
        logic [31:0] fresh;
        fresh = random.next();
        hash[n] = fresh;
        base[n] = random.range(500, 8000);
      end
      latency = base[n] + random.range(-jitter, jitter);
      if (spike_per_mille > 0 && random.chance(spike_per_mille)) latency += spike_ns;
      if (extreme_per_mille > 0 && random.chance(extreme_per_mille)) latency = extreme_latency(random);
      if (latency < 0) latency = 0;
      if (latency > 20'hFFFFF) latency = 20'hFFFFF;
      stamp = stamp_base + cycle * stamp_step;
      length = random.range(length_low, length_high);
      if (extreme_per_mille > 0 && random.chance(extreme_per_mille)) length = random.chance(500) ? 65535 : random.below(65536);
      word = make_word(hash[n], queue[n], 20'(random.next()), 20'(latency), 16'(length), stamp[31:0]);
      return 1;
    endfunction
  endclass

endpackage
