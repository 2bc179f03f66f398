// Crossing in-reset flag testbench
module crossing_reset_tb;

  // Clocks: a random period for each side, so either side can be the faster one
  int   source_half, destination_half;
  logic source_clk, destination_clk;

  initial begin
    source_half = $urandom_range(10000, 1500);
    source_clk  = 1'b0;
    forever #(source_half) source_clk = ~source_clk;
  end

  initial begin
    destination_half = $urandom_range(10000, 1500);
    destination_clk  = 1'b0;
    forever #(destination_half) destination_clk = ~destination_clk;
  end

  // Whole-bridge resets at the start, domain resets driven between edges
  logic source_reset = 1'b1;
  logic destination_reset = 1'b1;
  logic source_domain_reset = 1'b0;
  logic destination_domain_reset = 1'b0;

  // Handshake register with a count as its word
  logic [15:0] source_count;
  logic [15:0] handshake_data;
  logic        handshake_update;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) source_count <= '0;
    else              source_count <= source_count + 1'b1;

  handshake_register #(.WIDTH(16)) handshake (
    .source_clk(source_clk), .source_reset(source_reset), .source_domain_reset(source_domain_reset),
    .source_load(1'b1), .source_data(source_count), .source_idle(), .source_peer_in_reset(),
    .destination_clk(destination_clk), .destination_reset(destination_reset),
    .destination_domain_reset(destination_domain_reset),
    .destination_data(handshake_data), .destination_update(handshake_update)
  );

  // Register crossing pair, loaded with a new value now and then
  logic        config_load;
  logic [15:0] config_value;
  logic        config_request, config_acknowledge, config_in_reset, config_update;
  logic [15:0] config_data, config_received;

  config_sender #(.WIDTH(16)) sender (
    .clk(source_clk), .reset(source_reset), .hold(source_domain_reset), .load(config_load),
    .value(config_value), .request(config_request), .data(config_data), .acknowledge(config_acknowledge),
    .receiver_in_reset(config_in_reset), .busy()
  );

  config_receiver #(.WIDTH(16)) receiver (
    .clk(destination_clk), .reset(destination_reset), .hold(destination_domain_reset),
    .request(config_request), .data(config_data), .acknowledge(config_acknowledge),
    .in_reset(config_in_reset), .value(config_received), .update(config_update)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("[%0t] FAIL: %s", $time, text);
    end
  endfunction

  // Time when the destination entered its reset, for the bound on the flag's crossing delay
  realtime destination_reset_since = 0.0;

  function automatic bit destination_long_in_reset();
    return destination_domain_reset &&
           $realtime - destination_reset_since > real'(2 * destination_half + 6 * source_half) + 1.0;
  endfunction

  // Requests of the source: none in a cycle of its own reset, none once its destination's reset has
  // had time to cross
  logic handshake_request_last, config_request_last;
  bit   source_hold_last;
  int   handshake_starts = 0;
  int   config_starts = 0;

  always @(posedge source_clk) begin
    if (!source_reset) begin
      if (handshake.request != handshake_request_last) begin
        handshake_starts++;
        check(!source_hold_last, "handshake request started in a cycle of the source's reset");
        check(!destination_long_in_reset(), "handshake request started toward a destination in reset");
      end
      if (config_request != config_request_last) begin
        config_starts++;
        check(!source_hold_last, "register request started in a cycle of the source's reset");
        check(!destination_long_in_reset(), "register request started toward a destination in reset");
      end
    end
    handshake_request_last <= handshake.request;
    config_request_last    <= config_request;
    source_hold_last       <= source_domain_reset;
  end

  // Answers of the destination: none in a cycle of its reset, and a waiting request answered in the
  // first cycle after it
  bit          destination_hold_last;
  bit          handshake_waiting, config_waiting;
  bit          first_cycle;
  int          handshake_updates = 0;
  int          config_updates = 0;
  int          first_cycle_answers = 0;
  logic [15:0] handshake_last_value = '0;

  always @(posedge destination_clk) begin
    if (!destination_reset) begin
      if (handshake_update) begin
        handshake_updates++;
        check(!destination_hold_last, "handshake answered in a cycle of the destination's reset");
        check(handshake_updates == 1 || handshake_data != handshake_last_value,
              $sformatf("handshake word %0d delivered twice", handshake_data));
        handshake_last_value = handshake_data;
      end
      if (config_update) begin
        config_updates++;
        check(!destination_hold_last, "register answered in a cycle of the destination's reset");
      end
      if (first_cycle) begin
        check(!handshake_waiting || handshake_update, "waiting handshake request answered in the first cycle");
        check(!config_waiting || config_update, "waiting register request answered in the first cycle");
        first_cycle_answers += int'(handshake_waiting) + int'(config_waiting);
      end
    end
    first_cycle       <= destination_hold_last && !destination_domain_reset;
    handshake_waiting <= handshake.request_sync != handshake.acknowledge && !destination_domain_reset;
    config_waiting    <= receiver.request_sync != config_acknowledge && !destination_domain_reset;
    destination_hold_last <= destination_domain_reset;
  end

  // Stimulus
  logic [15:0] last_loaded;

  task automatic load_config();
    @(negedge source_clk);
    config_load  = 1'b1;
    config_value = 16'($urandom);
    last_loaded  = config_value;
    @(negedge source_clk);
    config_load = 1'b0;
  endtask

  task automatic pulse_source_reset(input int cycles);
    @(negedge source_clk);
    source_domain_reset = 1'b1;
    repeat (cycles) @(negedge source_clk);
    source_domain_reset = 1'b0;
  endtask

  task automatic pulse_destination_reset(input int cycles);
    @(negedge destination_clk);
    destination_domain_reset = 1'b1;
    destination_reset_since = $realtime;
    repeat (cycles) @(negedge destination_clk);
    destination_domain_reset = 1'b0;
  endtask

  // Write a value once the destination has been in reset long enough for its flag to cross
  task automatic load_into_reset();
    wait (!sender.busy);
    @(negedge destination_clk);
    destination_domain_reset = 1'b1;
    destination_reset_since = $realtime;
    repeat (4) @(negedge destination_clk);
    repeat (4) @(negedge source_clk);
    load_config();
    repeat ($urandom_range(20, 4)) @(negedge destination_clk);
    destination_domain_reset = 1'b0;
  endtask

  initial begin
    config_load  = 1'b0;
    config_value = '0;
    last_loaded  = '0;
    $display("crossing-reset: source half period %0d ps, destination half period %0d ps", source_half,
             destination_half);
    #(50000);
    source_reset = 1'b0;
    destination_reset = 1'b0;

    // traffic with resets of either side, of both at once and of back-to-back lengths
    for (int round = 0; round < 60; round++) begin
      fork
        repeat ($urandom_range(4, 1)) begin
          repeat ($urandom_range(20, 1)) @(negedge source_clk);
          load_config();
        end
        case ($urandom_range(4, 0))
          0: pulse_source_reset($urandom_range(30, 1));
          1: pulse_destination_reset($urandom_range(30, 1));
          2: fork
               pulse_source_reset($urandom_range(30, 1));
               pulse_destination_reset($urandom_range(30, 1));
             join
          3: repeat ($urandom_range(40, 5)) @(negedge destination_clk);
          default: load_into_reset();
        endcase
      join
      if (round % 20 == 19)
        $display("[%0t] crossing-reset: round %0d, %0d handshake and %0d register updates, %0d first-cycle answers",
                 $time, round + 1, handshake_updates, config_updates, first_cycle_answers);
    end

    // quiet end: the last value crosses
    repeat (200) @(posedge source_clk);
    repeat (200) @(posedge destination_clk);
    check(config_received == last_loaded,
          $sformatf("register holds the last value written (%04h, expected %04h)", config_received, last_loaded));
    check(handshake_updates > 100 && config_updates > 30,
          $sformatf("transfers kept moving (%0d handshake, %0d register)", handshake_updates, config_updates));
    check(first_cycle_answers > 0, $sformatf("requests waited through a reset and were answered in its first cycle (%0d)",
                                             first_cycle_answers));
    $display("crossing-reset: %0d handshake starts, %0d register starts", handshake_starts, config_starts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "crossing reset testbench failed");
    $finish;
  end

endmodule
