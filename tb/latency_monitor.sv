// Latency and rate measurement at the bridge pins
module latency_monitor;
  import partner_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  // specification limits
  localparam real LATENCY_LIMIT_NS  = 1000.0;
  localparam real LATENCY_TARGET_NS = 900.0;
  localparam int  PAYLOAD_SLOTS     = 32;

  // A read whose frame ends within this time of a WRITE's on its link and port sits right behind
  // that write in the port queue (class b).
  localparam real WRITE_SHADOW_NS = 400.0;

  // A read counts as just behind a write when its frame ends within one short frame and the
  // case's largest host gap of the write's end.
  localparam real JUST_BEHIND_NS = 110.0;

  // The exemption that an acknowledgment ended before its slice reported it settled, shown only
  // for comparison with the settle report.
  localparam real FORMER_ACK_WINDOW_NS = 2000.0;

  // Released reads that leave within this time of each other are reported as one burst.
  localparam real BURST_NS = 1000.0;

  localparam int SHOW_LIMIT = 10;

  // Steps of a read through the bridge: the requester pins, its header read out of the receive
  // queue, taken by the slice, forwarded by the slice, whole in the transmit crossing.
  localparam int STEPS = 5;
  localparam string STEP_NAMES[STEPS] = '{"to_core", "to_slice", "probe", "to_crossing", "to_pins"};

  typedef struct {
    real arrival;
    int  link;
    int  port;
    int  kind;
    real write_gaps[2][2];
    bit  behind_write;
    bit  hit;
    bit  hit_counted;
    bit  blocked;
    logic [39:0] line;
    bit  departed;
    bit  responded;
    real steps[STEPS];
  } request_t;

  typedef struct {
    logic [39:0] line;
    int  link;
    int  port;
    bit  departed;
    bit  acknowledged;
    bit  settled;
  } write_t;

  // Every array of queues below has power-of-two dimensions, because Verilator 5.046 loses
  // pushes into an element selected by a variable index from a dimension of any other size.
  request_t requests[int unsigned];
  write_t   writes[int unsigned];
  int       line_writes_out[logic [39:0]];
  int       line_acks_unsettled[logic [39:0]];
  real      line_last_settle[logic [39:0]];
  int       line_hits_waiting[logic [39:0]];
  int       writes_in_bridge[2][2] = '{'{0, 0}, '{0, 0}};
  int       blocked_waiting[2][2] = '{'{0, 0}, '{0, 0}};
  real      last_write[2][2] = '{'{-1.0e18, -1.0e18}, '{-1.0e18, -1.0e18}};
  real      covered_ns[2][2][$];
  real      behind_ns[2][2][$];
  real      hit_ns[$];
  real      blocked_ns[$];
  real      step_ns[8][$];
  real      epoch_times[2] = '{0.0, 0.0};
  real      tables_ready = 0.0;
  int       count_slow = 0;
  int       recent_kinds[2][2] = '{'{0, 0}, '{0, 0}};
  real      recent_starts[2][2] = '{'{0.0, 0.0}, '{0.0, 0.0}};
  real      departures[2][$];
  real      hit_departures[$];
  real      round_trip_ns[$];
  real      read_responses[2][$];
  real      flush_completions[2][$];
  real      response_starts[2][$];
  real      ack_pins[int unsigned][$];
  real      ack_slice_ns[$];
  real      ack_settle_ns[$];
  int unsigned ack_writes[int unsigned];
  int unsigned ack_in_slice[2][$];
  real      ack_in_slice_pins[2][$];
  real      read_ends[2][2][$];
  real      credit_times[2][16][$];
  int       credit_counts[2][16][$];
  int       credit_base[2][16];
  real      hold_starts[2][$];
  real      hold_ends[2][$];

  initial foreach (credit_base[link, pool]) credit_base[link][pool] = -1;

  // Targets of the running case, set by the testbench before the traffic starts
  real response_floor[2] = '{0.0, 0.0};  // READ_RESP a second on each requester link, M
  real response_pair_floor = 0.0;        // READ_RESP a second on both links together, M
  real flush_floor[2] = '{0.0, 0.0};     // FLUSH_DONE a second on each requester link, M
  bit  blocked_exempt = 0;               // the case fills payload slots on purpose
  int  min_covered = 100;                // reads held to the limit
  int  min_just_behind = 0;              // reads just behind a WRITE of their link and port
  int  min_in_hold = 0;                  // reads that ended while write credit was withheld
  int  min_after_hold_link0 = 0;         // link 0 reads in the 20 us after a hold
  int  min_blocked = 0;                  // reads behind full payload slots
  int  min_hits = 0;                     // reads that hit an outstanding write
  int  min_parked = 0;                   // reads of one line waiting together for its write
  int  min_link1_converging = 0;         // link 1 reads while link 0's responses converge

  int count_unknown = 0;
  int count_twice = 0;
  int count_reused = 0;
  int count_wrong_port = 0;
  int count_unmatched = 0;
  int count_ack_unknown = 0;
  int count_ack_unmatched = 0;
  int count_blocked = 0;
  int most_parked = 0;
  int count_settle_unknown = 0;

  // Reads and flushes taken out of the limit by each rule, and those that the former fixed window
  // after an acknowledgment at the pins would also have taken out
  int exempt_unacknowledged = 0;
  int exempt_unsettled = 0;
  int exempt_line_waiting = 0;
  int exempt_full_slots = 0;
  int former_window_only = 0;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("[%0t] FAIL: %s", $time, text);
    end
  endfunction

  function automatic int unsigned request_key(input header_t header);
    return {10'd0, header[13:8], header[31:16]};
  endfunction

  function automatic bit in_window(input real time_ps, input real starts[$], input real ends[$], input real after_ps);
    foreach (starts[i])
      if (time_ps >= starts[i] && time_ps < ends[i] + after_ps) return 1;
    return 0;
  endfunction

  // The fabric withholds write credit on a fabric link.
  function automatic void hold_begin(input int port, input real time_ps);
    hold_starts[port].push_back(time_ps);
    hold_ends[port].push_back(1.0e18);
  endfunction

  function automatic void hold_end(input int port, input real time_ps);
    if (hold_ends[port].size() != 0) hold_ends[port][hold_ends[port].size() - 1] = time_ps;
  endfunction

  // A frame of a requester link ends at the bridge's receive pins.
  function automatic void request_sent(input int link, input header_t header, input real time_ps);
    int kind;
    int port;
    int unsigned key;
    logic [39:0] line;
    request_t request;
    kind = message_type(header);
    line = message_line(header);
    port = port_of_line(line);
    key = request_key(header);

    // count writes per line and per link and port
    if (kind == TYPE_WRITE) begin
      last_write[link][port] = time_ps;
      writes[key] = '{line: line, link: link, port: port, departed: 0, acknowledged: 0, settled: 0};
      if (!line_writes_out.exists(line)) line_writes_out[line] = 0;
      if (!line_acks_unsettled.exists(line)) line_acks_unsettled[line] = 0;
      line_writes_out[line]++;
      writes_in_bridge[link][port]++;
      return;
    end
    if (kind != TYPE_READ && kind != TYPE_FLUSH) return;
    if (requests.exists(key) && !requests[key].departed) count_reused++;
    read_ends[link][port].push_back(time_ps);

    request = '{arrival: time_ps, link: link, port: port, kind: kind, write_gaps: '{default: 0.0}, behind_write: 0,
                hit: 0, hit_counted: 0, blocked: 0, line: line, departed: 0, responded: 0, steps: '{time_ps, 0.0, 0.0, 0.0, 0.0}};
    for (int l = 0; l < 2; l++)
      for (int p = 0; p < 2; p++)
        request.write_gaps[l][p] = time_ps - last_write[l][p];
    request.behind_write = request.write_gaps[link][port] <= WRITE_SHADOW_NS * 1000.0;

    // Classify by the specification's exceptions: a write of its line is live or the line is busy,
    // or its link's payload slots of the port may all be taken. A write counts as live until its
    // slice has taken its acknowledgment and finished examining the line.
    request.blocked = writes_in_bridge[link][port] >= PAYLOAD_SLOTS || blocked_waiting[link][port] > 0;
    if (line_writes_out.exists(line) && line_writes_out[line] > line_acks_unsettled[line]) begin
      request.hit = 1;
      exempt_unacknowledged++;
    end else if (line_acks_unsettled.exists(line) && line_acks_unsettled[line] > 0) begin
      request.hit = 1;
      exempt_unsettled++;
    end else if (line_hits_waiting.exists(line) && line_hits_waiting[line] > 0) begin
      request.hit = 1;
      exempt_line_waiting++;
    end else if (request.blocked && blocked_exempt) begin
      exempt_full_slots++;
    end else if (line_last_settle.exists(line) && time_ps - line_last_settle[line] < FORMER_ACK_WINDOW_NS * 1000.0) begin
      former_window_only++;
    end
    if (request.hit) begin
      if (!line_hits_waiting.exists(line)) line_hits_waiting[line] = 0;
      line_hits_waiting[line]++;
      request.hit_counted = 1;
      if (line_hits_waiting[line] > most_parked) most_parked = line_hits_waiting[line];
    end
    if (request.blocked) begin
      blocked_waiting[link][port]++;
      count_blocked++;
    end
    requests[key] = request;
  endfunction

  function automatic string gap_text(input real gap_ps);
    return gap_ps > 1.0e15 ? "none" : $sformatf("%0.1f", gap_ps / 1000.0);
  endfunction

  // A frame starts at the bridge's fabric transmit pins.
  function automatic void request_departed(input int port, input header_t header, input real time_ps);
    int kind;
    int unsigned key;
    real latency;
    int prior_kinds[2];
    real prior_starts[2];
    request_t request;
    string text;
    kind = message_type(header);
    prior_kinds = recent_kinds[port];
    prior_starts = recent_starts[port];
    recent_kinds[port] = '{kind, prior_kinds[0]};
    recent_starts[port] = '{time_ps, prior_starts[0]};
    key = request_key(header);

    // the first copy of a WRITE frees its place in the bridge
    if (kind == TYPE_WRITE) begin
      if (writes.exists(key) && !writes[key].departed) begin
        writes[key].departed = 1;
        writes_in_bridge[writes[key].link][writes[key].port]--;
      end
      return;
    end
    if (kind != TYPE_READ && kind != TYPE_FLUSH) return;
    if (!requests.exists(key)) begin
      count_unknown++;
      if (count_unknown <= SHOW_LIMIT)
        $display("[%0t] latency: %s requester %0d seq 0x%04h on fabric link %0d was never sent", $time,
                 type_name(kind), header[13:8], header[31:16], port);
      return;
    end
    if (requests[key].departed) begin
      count_twice++;
      if (count_twice <= SHOW_LIMIT)
        $display("[%0t] latency: %s requester %0d seq 0x%04h left fabric link %0d again", $time,
                 type_name(kind), header[13:8], header[31:16], port);
      return;
    end
    if (requests[key].port != port) count_wrong_port++;
    requests[key].departed = 1;
    request = requests[key];
    latency = (time_ps - request.arrival) / 1000.0;
    if (request.hit_counted) begin
      line_hits_waiting[request.line]--;
      requests[key].hit_counted = 0;
    end
    if (request.hit) begin
      hit_ns.push_back(latency);
      hit_departures.push_back(time_ps);
    end
    if (request.blocked) blocked_waiting[request.link][request.port]--;
    if (request.blocked && blocked_exempt && !request.hit) blocked_ns.push_back(latency);
    if (!request.hit && !(request.blocked && blocked_exempt)) begin
      covered_ns[request.link][port].push_back(latency);
      if (request.write_gaps[request.link][port] <= JUST_BEHIND_NS * 1000.0)
        behind_ns[request.link][port].push_back(latency);

      // show the first slow ones
      if (latency >= LATENCY_LIMIT_NS) begin
        count_slow++;
        if (count_slow <= SHOW_LIMIT) begin
          text = $sformatf("[%0t] latency: %s requester %0d seq 0x%04h, %0.1f ns from requester link %0d to fabric link %0d,",
                           $time, type_name(kind), header[13:8], header[31:16], latency, request.link, port);
          text = {text, $sformatf(" class %s, steps %0.1f %0.1f %0.1f %0.1f %0.1f ns,", request.behind_write ? "b" : "a",
                                  (request.steps[1] - request.steps[0]) / 1000.0,
                                  (request.steps[2] - request.steps[1]) / 1000.0,
                                  (request.steps[3] - request.steps[2]) / 1000.0,
                                  (request.steps[4] - request.steps[3]) / 1000.0,
                                  (time_ps - request.steps[4]) / 1000.0)};
          text = {text, $sformatf(" last WRITEs of links 0 and 1 to ports 0 and 1 %s %s %s %s ns before it,",
                                  gap_text(request.write_gaps[0][0]), gap_text(request.write_gaps[0][1]),
                                  gap_text(request.write_gaps[1][0]), gap_text(request.write_gaps[1][1]))};
          text = {text, $sformatf(" frames ahead on the fabric link %s and %s %0.1f and %0.1f ns before it",
                                  type_name(prior_kinds[0]), type_name(prior_kinds[1]), (time_ps - prior_starts[0]) / 1000.0,
                                  (time_ps - prior_starts[1]) / 1000.0)};
          $display("%s", text);
        end
      end
    end
    departures[port].push_back(time_ps);

    // split the latency into its steps
    if (request.steps[1] > 0.0 && request.steps[2] > 0.0 && request.steps[3] > 0.0 && request.steps[4] > 0.0) begin
      for (int step = 0; step < STEPS - 1; step++)
        step_ns[step].push_back((request.steps[step + 1] - request.steps[step]) / 1000.0);
      step_ns[STEPS - 1].push_back((time_ps - request.steps[STEPS - 1]) / 1000.0);
    end
  endfunction

  // A read or flush passes a step inside the bridge.
  function automatic void request_step(input int step, input logic [5:0] requester, input logic [15:0] seq,
                                       input real time_ps);
    int unsigned key;
    request_t request;
    key = {10'd0, requester, seq};
    if (!requests.exists(key)) return;
    request = requests[key];
    if (request.departed || request.steps[step] != 0.0) return;
    request.steps[step] = time_ps;

    // a read of the line leaves the stall queue once its slice forwards it
    if (step == 3 && request.hit_counted) begin
      line_hits_waiting[request.line]--;
      request.hit_counted = 0;
    end
    requests[key] = request;
  endfunction

  // A frame starts at the bridge's requester transmit pins.
  function automatic void response_received(input int link, input header_t header, input real time_ps);
    int kind;
    int unsigned key;
    kind = message_type(header);
    if (kind == TYPE_EPOCH && epoch_times[link] == 0.0) epoch_times[link] = time_ps;
    if (kind == TYPE_READ_RESP) read_responses[link].push_back(time_ps);
    if (kind == TYPE_FLUSH_DONE) flush_completions[link].push_back(time_ps);
    if (kind != TYPE_READ_RESP && kind != TYPE_FLUSH_DONE) return;
    response_starts[link].push_back(time_ps);
    key = request_key(header);
    if (!requests.exists(key) || !requests[key].departed || requests[key].responded) return;
    requests[key].responded = 1;
    round_trip_ns.push_back((time_ps - requests[key].arrival) / 1000.0);
  endfunction

  // A WRITE_ACK frame ends at the bridge's fabric receive pins.
  function automatic void ack_sent(input int port, input header_t header, input real time_ps);
    int unsigned key;
    int unsigned tag;
    if (message_type(header) != TYPE_WRITE_ACK) return;
    tag = int'(header[93:72]);
    ack_pins[tag].push_back(time_ps);
    key = request_key(header);
    if (writes.exists(key) && !writes[key].acknowledged) begin
      writes[key].acknowledged = 1;
      line_acks_unsettled[writes[key].line]++;
      ack_writes[tag] = key;
    end
  endfunction

  // The tracker slice takes an acknowledgment tag.
  function automatic void ack_taken(input int port, input logic [21:0] tag, input real time_ps);
    int unsigned key;
    key = {10'd0, tag};
    if (!ack_pins.exists(key) || ack_pins[key].size() == 0) begin
      count_ack_unknown++;
      return;
    end
    ack_in_slice[port].push_back(key);
    ack_in_slice_pins[port].push_back(ack_pins[key][0]);
    ack_slice_ns.push_back((time_ps - ack_pins[key].pop_front()) / 1000.0);
  endfunction

  // The slice has finished an acknowledgment of the entry: dropped it as stale, or detached the
  // entry and ended the release examination of its line. The write of the tag is then no longer live.
  function automatic void ack_settled(input int port, input logic [11:0] entry, input real time_ps);
    int unsigned tag;
    int unsigned key;
    int found;
    found = -1;
    foreach (ack_in_slice[port][i])
      if (ack_in_slice[port][i][11:0] == entry) begin
        found = i;
        break;
      end
    if (found < 0) begin
      count_settle_unknown++;
      return;
    end
    tag = ack_in_slice[port][found];
    ack_settle_ns.push_back((time_ps - ack_in_slice_pins[port][found]) / 1000.0);
    ack_in_slice[port].delete(found);
    ack_in_slice_pins[port].delete(found);
    if (!ack_writes.exists(tag)) return;
    key = ack_writes[tag];
    ack_writes.delete(tag);
    if (!writes.exists(key) || writes[key].settled) return;
    writes[key].settled = 1;
    line_writes_out[writes[key].line]--;
    line_acks_unsettled[writes[key].line]--;
    line_last_settle[writes[key].line] = time_ps;
  endfunction

  // A core reset drops every acknowledgment that its slices hold.
  function automatic void slices_reset();
    for (int port = 0; port < 2; port++) begin
      ack_in_slice[port].delete();
      ack_in_slice_pins[port].delete();
    end
  endfunction

  // A credit word starts at the bridge's requester transmit pins.
  function automatic void credit_seen(input int link, input int word, input real time_ps);
    int pool;
    int total;
    int returned;
    pool = word / CREDIT_MODULUS;
    total = word % CREDIT_MODULUS;
    if (pool < 3 || pool > 7) return;
    if (credit_base[link][pool] < 0) begin
      credit_base[link][pool] = total;
      return;
    end
    returned = (total - credit_base[link][pool]) & (CREDIT_MODULUS - 1);
    credit_base[link][pool] = total;
    if (returned == 0) return;
    credit_times[link][pool].push_back(time_ps);
    credit_counts[link][pool].push_back(returned);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------------------------

  typedef real real_queue_t[$];

  // One time for each credit unit granted in a pool
  function automatic real_queue_t credit_units(input int link, input int pool);
    real_queue_t units;
    for (int i = 0; i < credit_times[link][pool].size(); i++)
      repeat (credit_counts[link][pool][i]) units.push_back(credit_times[link][pool][i]);
    return units;
  endfunction

  typedef struct {
    int  count;
    real min;
    real mean;
    real max;
    int  over_target;
    int  over_limit;
  } figures_t;

  function automatic figures_t figures_of(input real values[$]);
    figures_t result;
    real sum;
    result = '{count: values.size(), min: 0.0, mean: 0.0, max: 0.0, over_target: 0, over_limit: 0};
    if (values.size() == 0) return result;
    sum = 0.0;
    result.min = values[0];
    result.max = values[0];
    foreach (values[i]) begin
      sum += values[i];
      if (values[i] < result.min) result.min = values[i];
      if (values[i] > result.max) result.max = values[i];
      if (values[i] >= LATENCY_TARGET_NS) result.over_target++;
      if (values[i] >= LATENCY_LIMIT_NS) result.over_limit++;
    end
    result.mean = sum / real'(values.size());
    return result;
  endfunction

  function automatic void show_latency(input string class_name, input string link_name, input string port_name,
                                       input real values[$]);
    figures_t f;
    f = figures_of(values);
    $display("summary latency %s %s %s %0d %0.1f %0.1f %0.1f %0d %0d", class_name, link_name, port_name, f.count, f.min,
             f.mean, f.max, f.over_target, f.over_limit);
  endfunction

  function automatic void show_delay(input string name, input real values[$]);
    figures_t f;
    f = figures_of(values);
    $display("summary delay %s %0d %0.1f %0.1f %0.1f", name, f.count, f.min, f.mean, f.max);
  endfunction

  // Rate over the middle 80 % of a stream of pin times, in events a microsecond (M a second).
  typedef struct {
    int  count;
    real window_us;
    real rate;
    real low;
    real high;
  } rate_t;

  function automatic rate_t rate_of(input real times[$]);
    rate_t result;
    int first;
    int last;
    result = '{count: 0, window_us: 0.0, rate: 0.0, low: 0.0, high: 0.0};
    if (times.size() < 10) return result;
    first = times.size() / 10;
    last = times.size() - 1 - times.size() / 10;
    result.count = last - first;
    result.low = times[first];
    result.high = times[last];
    result.window_us = (times[last] - times[first]) / 1.0e6;
    if (result.window_us > 0.0) result.rate = real'(result.count) / result.window_us;
    return result;
  endfunction

  function automatic void show_rate(input string stream, input string place, input rate_t r);
    $display("summary rate %s %s %0d %0.1f %0.3f", stream, place, r.count, r.window_us, r.rate);
  endfunction

  function automatic void check_rate(input string stream, input string place, input rate_t r, input real floor);
    check(r.count >= 100 && r.rate >= floor,
          $sformatf("%s on %s at %0.3f M a second (%0d in %0.1f us), at least %0.2f M", stream, place, r.rate, r.count,
                    r.window_us, floor));
  endfunction

  // Largest number of times that fall within one window
  function automatic int largest_burst(input real times[$], input real window_ps);
    real sorted[$];
    int best;
    int first;
    sorted = times;
    sorted.sort();
    best = 0;
    first = 0;
    foreach (sorted[i]) begin
      while (sorted[i] - sorted[first] > window_ps) first++;
      if (i - first + 1 > best) best = i - first + 1;
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Summary and checks
  // ---------------------------------------------------------------------------------------------

  function automatic void finish(input bit latency_checks);
    real covered[$];
    real just_behind[$];
    real merged[$];
    real_queue_t units;
    real host_turn_ns[$];
    real response_credit_ns[$];
    figures_t fcovered;
    figures_t fbehind;
    rate_t rates[2];
    rate_t responses[2];
    rate_t flushes[2];
    rate_t pair;
    int in_hold;
    int after_hold;
    int converging;
    int burst;

    foreach (requests[key]) if (!requests[key].departed) count_unmatched++;
    foreach (ack_pins[key]) count_ack_unmatched += ack_pins[key].size();
    for (int link = 0; link < 2; link++)
      for (int port = 0; port < 2; port++) begin
        foreach (covered_ns[link][port][i]) covered.push_back(covered_ns[link][port][i]);
        foreach (behind_ns[link][port][i]) just_behind.push_back(behind_ns[link][port][i]);
      end

    // Time from a grant of pool 3 or 4 at the requester pins to the end of the next read
    for (int link = 0; link < 2; link++)
      for (int port = 0; port < 2; port++) begin
        units = credit_units(link, 3 + port);
        for (int k = 0; k + 1 < units.size() && k + 1 < read_ends[link][port].size(); k++)
          host_turn_ns.push_back((read_ends[link][port][k + 1] - units[k]) / 1000.0);
      end

    // Time from a response at the requester pins to the pool 7 word that returns its credit
    for (int link = 0; link < 2; link++) begin
      units = credit_units(link, 7);
      for (int k = 0; k < units.size() && k < response_starts[link].size(); k++)
        response_credit_ns.push_back((units[k] - response_starts[link][k]) / 1000.0);
    end

    // Count the reads that the case is about
    in_hold = 0;
    after_hold = 0;
    converging = 0;
    foreach (requests[key]) begin
      request_t request;
      request = requests[key];
      if (request.hit || (request.blocked && blocked_exempt)) continue;
      if (in_window(request.arrival, hold_starts[request.port], hold_ends[request.port], 0.0)) in_hold++;
      if (request.link == 0 && in_window(request.arrival, hold_ends[request.port], hold_ends[request.port], 20.0e6))
        after_hold++;
      if (request.link == 1 && read_responses[0].size() > 0 && request.arrival >= read_responses[0][0] &&
          request.arrival <= read_responses[0][read_responses[0].size() - 1])
        converging++;
    end
    burst = largest_burst(hit_departures, BURST_NS * 1000.0);

    // Print the tables
    $display("summary latency columns: class link port count min_ns mean_ns max_ns at_%0.0fns over_%0.0fns",
             LATENCY_TARGET_NS, LATENCY_LIMIT_NS);
    for (int link = 0; link < 2; link++)
      for (int port = 0; port < 2; port++)
        show_latency("covered", $sformatf("%0d", link), $sformatf("%0d", port), covered_ns[link][port]);
    show_latency("covered", "all", "all", covered);
    show_latency("just_behind_write", "all", "all", just_behind);
    show_latency("hit_write", "all", "all", hit_ns);
    show_latency("behind_full_slots", "all", "all", blocked_ns);
    $display("summary step columns: step count min_ns mean_ns max_ns");
    for (int step = 0; step < STEPS; step++) begin
      figures_t f;
      f = figures_of(step_ns[step]);
      $display("summary step %s %0d %0.1f %0.1f %0.1f", STEP_NAMES[step], f.count, f.min, f.mean, f.max);
    end
    $display("summary match: requests %0d, never left %0d, left twice %0d, unknown %0d, wrong port %0d, tag reused %0d, acknowledgments never taken %0d, taken unknown %0d",
             requests.size(), count_unmatched, count_twice, count_unknown, count_wrong_port, count_reused,
             count_ack_unmatched, count_ack_unknown);
    $display("summary case: %0d reads in a write credit hold, %0d of link 0 in the 20 us after one, %0d of link 1 while link 0's responses converge, %0d reads of one line waiting together, %0d of them leaving within %0.0f ns",
             in_hold, after_hold, converging, most_parked, burst, BURST_NS);

    $display("summary rate columns: stream place count window_us per_us");
    for (int port = 0; port < 2; port++) begin
      rates[port] = rate_of(departures[port]);
      show_rate("read_flush", $sformatf("fabric_link_%0d", port), rates[port]);
    end
    for (int link = 0; link < 2; link++) begin
      responses[link] = rate_of(read_responses[link]);
      flushes[link] = rate_of(flush_completions[link]);
      show_rate("read_resp", $sformatf("requester_link_%0d", link), responses[link]);
      show_rate("flush_done", $sformatf("requester_link_%0d", link), flushes[link]);
    end
    merged = read_responses[0];
    foreach (read_responses[1][i]) merged.push_back(read_responses[1][i]);
    merged.sort();
    pair = rate_of(merged);
    show_rate("read_resp", "both_requester_links", pair);

    $display("summary delay columns: measure count min_ns mean_ns max_ns");
    show_delay("credit_to_next_read", host_turn_ns);
    show_delay("round_trip", round_trip_ns);
    show_delay("response_to_pool_7_word", response_credit_ns);
    show_delay("ack_to_slice", ack_slice_ns);
    show_delay("ack_to_settled", ack_settle_ns);
    $display("summary exempt: %0d write not acknowledged at the pins, %0d acknowledgment not settled in the slice, %0d behind a parked read of the line, %0d behind full payload slots, %0d more in the former %0.0f ns window after a settled acknowledgment, %0d settle reports unmatched",
             exempt_unacknowledged, exempt_unsettled, exempt_line_waiting, exempt_full_slots, former_window_only,
             FORMER_ACK_WINDOW_NS, count_settle_unknown);

    fcovered = figures_of(covered);
    fbehind = figures_of(just_behind);
    if (!latency_checks) return;

    // Check the latency
    for (int link = 0; link < 2; link++)
      check(epoch_times[link] > tables_ready,
            $sformatf("EPOCH on requester link %0d at %0.3f us follows the initialization of the tables, done at %0.3f us",
                      link, epoch_times[link] / 1.0e6, tables_ready / 1.0e6));
    check(requests.size() > 0 && count_unmatched == 0 && count_twice == 0 && count_unknown == 0 &&
          count_wrong_port == 0 && count_reused == 0,
          $sformatf("every read and flush leaves its own fabric link exactly once (%0d requests, %0d never, %0d twice, %0d unknown, %0d wrong port, %0d reused)",
                    requests.size(), count_unmatched, count_twice, count_unknown, count_wrong_port, count_reused));
    check(count_settle_unknown == 0 && ack_in_slice[0].size() == 0 && ack_in_slice[1].size() == 0,
          $sformatf("every acknowledgment that a slice took was reported settled once (%0d unmatched reports, %0d and %0d left)",
                    count_settle_unknown, ack_in_slice[0].size(), ack_in_slice[1].size()));
    check(fcovered.count >= min_covered && fcovered.over_limit == 0,
          $sformatf("every read and flush that hits no outstanding write under %0.0f ns (%0d of %0d over, worst %0.1f ns)",
                    LATENCY_LIMIT_NS, fcovered.over_limit, fcovered.count, fcovered.max));
    $display("latency: design target %0.0f ns: %0d of %0d reads and flushes at or over it, worst %0.1f ns", LATENCY_TARGET_NS,
             fcovered.over_target, fcovered.count, fcovered.max);
    if (!blocked_exempt)
      $display("latency: %0d reads and flushes ended with %0d or more WRITEs of their link and port in the bridge, held to the limit",
               count_blocked, PAYLOAD_SLOTS);

    // Check that the case made its situation
    if (min_just_behind > 0)
      check(fbehind.count >= min_just_behind,
            $sformatf("%0d reads and flushes ended within %0.0f ns of a WRITE of their link and port, at least %0d (worst %0.1f ns)",
                      fbehind.count, JUST_BEHIND_NS, min_just_behind, fbehind.max));
    if (min_in_hold > 0)
      check(in_hold >= min_in_hold, $sformatf("%0d reads and flushes ended while the fabric withheld write credit, at least %0d",
                                              in_hold, min_in_hold));
    if (min_after_hold_link0 > 0)
      check(after_hold >= min_after_hold_link0,
            $sformatf("%0d reads and flushes of link 0 ended in the 20 us after the write credit returned, at least %0d",
                      after_hold, min_after_hold_link0));
    if (min_blocked > 0)
      check(blocked_ns.size() >= min_blocked,
            $sformatf("%0d reads and flushes ended behind %0d WRITEs of their link and port, at least %0d", blocked_ns.size(),
                      PAYLOAD_SLOTS, min_blocked));
    if (min_hits > 0)
      check(hit_ns.size() >= min_hits, $sformatf("%0d reads and flushes hit an outstanding write, at least %0d", hit_ns.size(),
                                                 min_hits));
    if (min_parked > 0)
      check(most_parked >= min_parked,
            $sformatf("%0d reads and flushes of one line waited together for its write, at least %0d", most_parked,
                      min_parked));
    if (min_link1_converging > 0)
      check(converging >= min_link1_converging,
            $sformatf("%0d reads of link 1 while responses converged on link 0, at least %0d", converging,
                      min_link1_converging));

    // Check the rates
    for (int link = 0; link < 2; link++) begin
      if (response_floor[link] > 0.0)
        check_rate("READ_RESP", $sformatf("requester link %0d", link), responses[link], response_floor[link]);
      if (flush_floor[link] > 0.0)
        check_rate("FLUSH_DONE", $sformatf("requester link %0d", link), flushes[link], flush_floor[link]);
    end
    if (response_pair_floor > 0.0) check_rate("READ_RESP", "both requester links", pair, response_pair_floor);
  endfunction

endmodule
