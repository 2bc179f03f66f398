// Latency and rate measurement at the bridge pins
module latency_monitor;
  import partner_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  // specification limits
  localparam real LATENCY_LIMIT_NS  = 1000.0;
  localparam real LATENCY_TARGET_NS = 900.0;
  localparam real READ_RATE_LIMIT   = 3.0;
  localparam real ROUND_TRIP_NS     = 8.0 / 3.0 * 1000.0;

  // A read whose frame ends within this time of a WRITE's on its link and port sits right behind
  // that write in the port queue (class b).
  localparam real WRITE_SHADOW_NS = 400.0;

  // An acknowledgment that waited behind one response would add that response's read-out (19 words
  // at 90 MHz) to the 139 ns of receive pipeline, CRC release and header read-out.
  localparam real ACK_PATH_NS = 139.0 + 211.0;

  localparam int SHOW_LIMIT = 10;

  // Steps of a read through the bridge: the requester pins, its header read out of the receive
  // queue, taken by the slice, forwarded by the slice, whole in the transmit crossing.
  localparam int STEPS = 5;
  localparam string STEP_NAMES[STEPS] = '{"to_core", "to_slice", "probe", "to_crossing", "to_pins"};

  typedef struct {
    real arrival;
    int  link;
    int  port;
    real write_gaps[2][2];
    bit  behind_write;
    bit  behind_link;
    bit  behind_any;
    bit  departed;
    bit  responded;
    real steps[STEPS];
  } request_t;

  // Every array of queues below has power-of-two dimensions, because Verilator 5.046 loses
  // pushes into an element selected by a variable index from a dimension of any other size.
  request_t requests[int unsigned];
  real      last_write[2][2] = '{'{-1.0e18, -1.0e18}, '{-1.0e18, -1.0e18}};
  real      latency_ns[2][2][$];
  real      link_quiet_ns[2][$];
  real      quiet_ns[2][$];
  real      step_ns[8][$];
  real      epoch_times[2] = '{0.0, 0.0};
  real      tables_ready = 0.0;
  int       count_slow = 0;
  int       recent_kinds[2][2] = '{'{0, 0}, '{0, 0}};
  real      recent_starts[2][2] = '{'{0.0, 0.0}, '{0.0, 0.0}};
  real      departures[2][$];
  int       departure_links[2][$];
  real      round_trip_ns[$];
  real      responses_link0[$];
  real      ack_pins[int unsigned][$];
  real      ack_pins_link0[2][$];
  real      ack_slice_ns[$];
  real      read_ends[2][2][$];
  real      link_departures[2][2][$];
  real      credit_times[2][16][$];
  int       credit_counts[2][16][$];
  int       credit_base[2][16];

  initial foreach (credit_base[link, pool]) credit_base[link][pool] = -1;

  int count_unknown = 0;
  int count_twice = 0;
  int count_reused = 0;
  int count_wrong_port = 0;
  int count_unmatched = 0;
  int count_ack_unknown = 0;
  int count_ack_unmatched = 0;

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

  // A frame of a requester link ends at the bridge's receive pins.
  function automatic void request_sent(input int link, input header_t header, input real time_ps);
    int kind;
    int port;
    int unsigned key;
    request_t request;
    kind = message_type(header);
    port = port_of_line(message_line(header));
    if (kind == TYPE_WRITE) last_write[link][port] = time_ps;
    if (kind != TYPE_READ && kind != TYPE_FLUSH) return;
    key = request_key(header);
    if (requests.exists(key) && !requests[key].departed) count_reused++;
    read_ends[link][port].push_back(time_ps);

    // classify by the WRITEs that ended shortly before it
    request = '{arrival: time_ps, link: link, port: port, write_gaps: '{default: 0.0}, behind_write: 0,
                behind_link: 0, behind_any: 0, departed: 0, responded: 0, steps: '{time_ps, 0.0, 0.0, 0.0, 0.0}};
    for (int l = 0; l < 2; l++)
      for (int p = 0; p < 2; p++) begin
        request.write_gaps[l][p] = time_ps - last_write[l][p];
        if (request.write_gaps[l][p] <= WRITE_SHADOW_NS * 1000.0) begin
          if (l == link && p == port) request.behind_write = 1;
          if (l == link) request.behind_link = 1;
          request.behind_any = 1;
        end
      end
    requests[key] = request;
  endfunction

  function automatic string gap_text(input real gap_ps);
    return gap_ps > 1.0e15 ? "none" : $sformatf("%0.1f", gap_ps / 1000.0);
  endfunction

  // A READ or FLUSH frame starts at the bridge's fabric transmit pins.
  function automatic void request_departed(input int port, input header_t header, input real time_ps);
    int kind;
    int unsigned key;
    real latency;
    int prior_kinds[2];
    real prior_starts[2];
    string text;
    kind = message_type(header);
    prior_kinds = recent_kinds[port];
    prior_starts = recent_starts[port];
    recent_kinds[port] = '{kind, prior_kinds[0]};
    recent_starts[port] = '{time_ps, prior_starts[0]};
    if (kind != TYPE_READ && kind != TYPE_FLUSH) return;
    key = request_key(header);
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
    latency = (time_ps - requests[key].arrival) / 1000.0;
    latency_ns[requests[key].behind_write][port].push_back(latency);
    if (!requests[key].behind_link) link_quiet_ns[port].push_back(latency);
    if (!requests[key].behind_any) quiet_ns[port].push_back(latency);

    // show the first slow ones that arrived after the tables were ready
    if (latency >= LATENCY_LIMIT_NS && requests[key].arrival > tables_ready) begin
      count_slow++;
      if (count_slow <= SHOW_LIMIT) begin
        text = $sformatf("[%0t] latency: %s requester %0d seq 0x%04h, %0.1f ns from requester link %0d to fabric link %0d,",
                         $time, type_name(kind), header[13:8], header[31:16], latency, requests[key].link, port);
        text = {text, $sformatf(" class %s, steps %0.1f %0.1f %0.1f %0.1f %0.1f ns,", requests[key].behind_write ? "b" : "a",
                                (requests[key].steps[1] - requests[key].steps[0]) / 1000.0,
                                (requests[key].steps[2] - requests[key].steps[1]) / 1000.0,
                                (requests[key].steps[3] - requests[key].steps[2]) / 1000.0,
                                (requests[key].steps[4] - requests[key].steps[3]) / 1000.0,
                                (time_ps - requests[key].steps[4]) / 1000.0)};
        text = {text, $sformatf(" last WRITEs of links 0 and 1 to ports 0 and 1 %s %s %s %s ns before it,",
                                gap_text(requests[key].write_gaps[0][0]), gap_text(requests[key].write_gaps[0][1]),
                                gap_text(requests[key].write_gaps[1][0]), gap_text(requests[key].write_gaps[1][1]))};
        text = {text, $sformatf(" frames ahead on the fabric link %s and %s %0.1f and %0.1f ns before it",
                                type_name(prior_kinds[0]), type_name(prior_kinds[1]), (time_ps - prior_starts[0]) / 1000.0,
                                (time_ps - prior_starts[1]) / 1000.0)};
        $display("%s", text);
      end
    end
    departures[port].push_back(time_ps);
    departure_links[port].push_back(requests[key].link);
    link_departures[requests[key].link][port].push_back(time_ps);

    // split the latency into its steps
    if (requests[key].steps[1] > 0.0 && requests[key].steps[2] > 0.0 && requests[key].steps[3] > 0.0 &&
        requests[key].steps[4] > 0.0) begin
      for (int step = 0; step < STEPS - 1; step++)
        step_ns[step].push_back((requests[key].steps[step + 1] - requests[key].steps[step]) / 1000.0);
      step_ns[STEPS - 1].push_back((time_ps - requests[key].steps[STEPS - 1]) / 1000.0);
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
    requests[key] = request;
  endfunction

  // A frame starts at the bridge's requester transmit pins.
  function automatic void response_received(input int link, input header_t header, input real time_ps);
    int kind;
    int unsigned key;
    kind = message_type(header);
    if (kind == TYPE_EPOCH && epoch_times[link] == 0.0) epoch_times[link] = time_ps;
    if (kind != TYPE_READ_RESP && kind != TYPE_FLUSH_DONE) return;
    if (link == 0 && kind == TYPE_READ_RESP) responses_link0.push_back(time_ps);
    key = request_key(header);
    if (!requests.exists(key) || !requests[key].departed || requests[key].responded) return;
    requests[key].responded = 1;
    round_trip_ns.push_back((time_ps - requests[key].arrival) / 1000.0);
  endfunction

  // A WRITE_ACK frame ends at the bridge's fabric receive pins.
  function automatic void ack_sent(input int port, input header_t header, input real time_ps);
    if (message_type(header) != TYPE_WRITE_ACK) return;
    ack_pins[int'(header[93:72])].push_back(time_ps);
    if (header[13] == 1'b0) ack_pins_link0[port].push_back(time_ps);
  endfunction

  // The tracker slice takes an acknowledgment tag.
  function automatic void ack_taken(input int port, input logic [21:0] tag, input real time_ps);
    int unsigned key;
    key = {10'd0, tag};
    if (!ack_pins.exists(key) || ack_pins[key].size() == 0) begin
      count_ack_unknown++;
      return;
    end
    ack_slice_ns.push_back((time_ps - ack_pins[key].pop_front()) / 1000.0);
  endfunction

  // A credit word starts at the bridge's requester transmit pins. Each unit of pool 3 or 4 is one
  // read or flush that has left, each unit of pool 5 or 6 one freed write.
  function automatic void credit_seen(input int link, input int word, input real time_ps);
    int pool;
    int total;
    int returned;
    pool = word / CREDIT_MODULUS;
    total = word % CREDIT_MODULUS;
    if (pool < 3 || pool > 6) return;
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

  // One time for each credit unit returned in a pool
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
    real p99;
    real max;
    int  over_target;
    int  over_limit;
  } figures_t;

  // The 99th percentile is taken by nearest rank.
  function automatic figures_t figures_of(input real values[$]);
    figures_t result;
    real sorted[$];
    real sum;
    result = '{count: values.size(), min: 0.0, mean: 0.0, p99: 0.0, max: 0.0, over_target: 0, over_limit: 0};
    if (values.size() == 0) return result;
    sorted = values;
    sorted.sort();
    sum = 0.0;
    foreach (sorted[i]) begin
      sum += sorted[i];
      if (sorted[i] >= LATENCY_TARGET_NS) result.over_target++;
      if (sorted[i] >= LATENCY_LIMIT_NS) result.over_limit++;
    end
    result.min = sorted[0];
    result.mean = sum / real'(sorted.size());
    result.p99 = sorted[(sorted.size() * 99 + 99) / 100 - 1];
    result.max = sorted[sorted.size() - 1];
    return result;
  endfunction

  function automatic void show_latency(input string class_name, input string port_name, input real values[$]);
    figures_t f;
    f = figures_of(values);
    $display("summary latency %s %s %0d %0.1f %0.1f %0.1f %0.1f %0d %0d", class_name, port_name, f.count, f.min, f.mean,
             f.p99, f.max, f.over_target, f.over_limit);
  endfunction

  function automatic void show_delay(input string name, input string port_name, input real values[$]);
    figures_t f;
    f = figures_of(values);
    $display("summary delay %s %s %0d %0.1f %0.1f %0.1f %0.1f", name, port_name, f.count, f.min, f.mean, f.p99, f.max);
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

  function automatic rate_t link_rate(input int port, input int link, input rate_t window);
    rate_t result;
    result = window;
    result.count = 0;
    for (int i = 0; i < departures[port].size(); i++)
      if (departure_links[port][i] == link && departures[port][i] >= window.low && departures[port][i] < window.high)
        result.count++;
    result.rate = window.window_us > 0.0 ? real'(result.count) / window.window_us : 0.0;
    return result;
  endfunction

  function automatic void show_rate(input string stream, input string port_name, input string link_name,
                                    input rate_t r);
    $display("summary rate %s %s %s %0d %0.1f %0.3f", stream, port_name, link_name, r.count, r.window_us, r.rate);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Summary and checks
  // ---------------------------------------------------------------------------------------------

  function automatic void finish(input bit latency_checks, input int rate_port, input bit response_checks);
    real class_a[$];
    real every[$];
    real_queue_t credit_lag_ns;
    real_queue_t units;
    real read_credit_ns[$];
    real host_turn_ns[$];
    figures_t fa;
    figures_t fall;
    figures_t ftrip;
    figures_t fack;
    rate_t rates[2];
    rate_t response_rate;

    foreach (requests[key]) if (!requests[key].departed) count_unmatched++;
    foreach (ack_pins[key]) count_ack_unmatched += ack_pins[key].size();
    for (int port = 0; port < 2; port++) begin
      foreach (latency_ns[0][port][i]) class_a.push_back(latency_ns[0][port][i]);
      for (int behind = 0; behind < 2; behind++)
        foreach (latency_ns[behind][port][i]) every.push_back(latency_ns[behind][port][i]);
    end

    // Split the read credit cycle of each link and port: the k-th read leaves, its credit returns
    // and the (k+1)-th read arrives.
    for (int link = 0; link < 2; link++)
      for (int port = 0; port < 2; port++) begin
        units = credit_units(link, 3 + port);
        for (int k = 0; k < units.size() && k < link_departures[link][port].size(); k++) begin
          read_credit_ns.push_back((units[k] - link_departures[link][port][k]) / 1000.0);
          if (k + 1 < read_ends[link][port].size())
            host_turn_ns.push_back((read_ends[link][port][k + 1] - units[k]) / 1000.0);
        end
      end

    // Print the tables
    $display("summary latency columns: class port count min_ns mean_ns p99_ns max_ns over_%0.0fns over_%0.0fns",
             LATENCY_TARGET_NS, LATENCY_LIMIT_NS);
    for (int port = 0; port < 2; port++) show_latency("a", $sformatf("%0d", port), latency_ns[0][port]);
    for (int port = 0; port < 2; port++) show_latency("b", $sformatf("%0d", port), latency_ns[1][port]);
    for (int port = 0; port < 2; port++) show_latency("a_link_quiet", $sformatf("%0d", port), link_quiet_ns[port]);
    for (int port = 0; port < 2; port++) show_latency("a_all_quiet", $sformatf("%0d", port), quiet_ns[port]);
    show_latency("a", "all", class_a);
    show_latency("all", "all", every);
    $display("summary step columns: step count min_ns mean_ns p99_ns max_ns");
    for (int step = 0; step < STEPS; step++) begin
      figures_t f;
      f = figures_of(step_ns[step]);
      $display("summary step %s %0d %0.1f %0.1f %0.1f %0.1f", STEP_NAMES[step], f.count, f.min, f.mean, f.p99, f.max);
    end
    $display("summary match: requests %0d, never left %0d, left twice %0d, unknown %0d, wrong port %0d, tag reused %0d",
             requests.size(), count_unmatched, count_twice, count_unknown, count_wrong_port, count_reused);

    $display("summary rate columns: stream port link count window_us per_us");
    for (int port = 0; port < 2; port++) begin
      rates[port] = rate_of(departures[port]);
      show_rate("read_flush", $sformatf("%0d", port), "all", rates[port]);
      for (int link = 0; link < 2; link++)
        show_rate("read_flush", $sformatf("%0d", port), $sformatf("%0d", link), link_rate(port, link, rates[port]));
    end
    response_rate = rate_of(responses_link0);
    show_rate("read_resp", "all", "0", response_rate);

    $display("summary delay columns: measure port count min_ns mean_ns p99_ns max_ns");
    show_delay("read_credit", "all", read_credit_ns);
    show_delay("credit_to_next_read", "all", host_turn_ns);
    show_delay("round_trip", "all", round_trip_ns);
    show_delay("ack_to_slice", "all", ack_slice_ns);
    for (int port = 0; port < 2; port++) begin
      units = credit_units(0, 5 + port);
      credit_lag_ns.delete();
      for (int k = 0; k < units.size() && k < ack_pins_link0[port].size(); k++)
        credit_lag_ns.push_back((units[k] - ack_pins_link0[port][k]) / 1000.0);
      show_delay("ack_to_credit", $sformatf("%0d", port), credit_lag_ns);
    end

    fa = figures_of(class_a);
    fall = figures_of(every);
    ftrip = figures_of(round_trip_ns);
    fack = figures_of(ack_slice_ns);

    // Check the latency
    if (latency_checks) begin
      for (int link = 0; link < 2; link++)
        check(epoch_times[link] > tables_ready,
              $sformatf("EPOCH on requester link %0d at %0.3f us follows the initialization of the tables, done at %0.3f us",
                        link, epoch_times[link] / 1.0e6, tables_ready / 1.0e6));
      check(requests.size() > 0 && count_unmatched == 0 && count_twice == 0 && count_unknown == 0 &&
            count_wrong_port == 0 && count_reused == 0,
            $sformatf("every read and flush leaves its own fabric link exactly once (%0d requests, %0d never, %0d twice, %0d unknown, %0d wrong port, %0d reused)",
                      requests.size(), count_unmatched, count_twice, count_unknown, count_wrong_port, count_reused));
      check(fa.count > 0 && fa.over_limit == 0,
            $sformatf("reads and flushes of class a under %0.0f ns (%0d of %0d over, maximum %0.1f ns)",
                      LATENCY_LIMIT_NS, fa.over_limit, fa.count, fa.max));
      check(fall.count > 0 && fall.over_limit == 0,
            $sformatf("every read and flush under %0.0f ns (%0d of %0d over, maximum %0.1f ns)", LATENCY_LIMIT_NS,
                      fall.over_limit, fall.count, fall.max));
      $display("latency: %0d of %0d class a reads and flushes at or over the %0.0f ns design target", fa.over_target,
               fa.count, LATENCY_TARGET_NS);
    end

    // Check the read rate of one port
    if (rate_port >= 0)
      check(rates[rate_port].count >= 100 && rates[rate_port].rate >= READ_RATE_LIMIT,
            $sformatf("reads and flushes leave fabric link %0d at %0.3f M a second (%0d in %0.1f us), at least %0.1f M",
                      rate_port, rates[rate_port].rate, rates[rate_port].count, rates[rate_port].window_us,
                      READ_RATE_LIMIT));

    // Check responses and acknowledgments
    if (response_checks) begin
      check(response_rate.count >= 100, $sformatf("READ_RESP stream of requester link 0 measured (%0d in the window)",
                                                  response_rate.count));
      check(ftrip.count > 0 && ftrip.mean < ROUND_TRIP_NS,
            $sformatf("mean read round trip %0.1f ns under %0.1f ns, so 8 outstanding reach 3 M responses a second",
                      ftrip.mean, ROUND_TRIP_NS));
      check(fack.count > 0 && count_ack_unknown == 0 && count_ack_unmatched == 0,
            $sformatf("every WRITE_ACK at the pins reaches its slice once (%0d, %0d unknown, %0d not taken)",
                      fack.count, count_ack_unknown, count_ack_unmatched));
      check(fack.count > 0 && fack.max < ACK_PATH_NS,
            $sformatf("every WRITE_ACK reaches its slice within %0.0f ns of its last symbol (maximum %0.1f ns)",
                      ACK_PATH_NS, fack.max));
    end
  endfunction

endmodule
