// Bridge core and link endpoints
module bridge_core
  import bridge_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [3:0]       core_reset_link,
  input  logic [1:0]       core_reset_requester,
  input  logic [1:0]       core_reset_port,
  input  logic [1:0]       core_reset_slice,
  input  logic             bridge_reset,
  input  logic             tx_clk,
  input  logic             tx_reset,
  input  logic [3:0]       rx_clk,
  input  logic [3:0]       rx_reset,
  input  logic [3:0]       rx_retrain_request,
  input  logic [3:0][15:0] rx_bits,
  output logic [3:0][15:0] tx_bits,
  output logic [3:0]       link_up,
  output logic [3:0]       link_replaying,
  output logic [3:0]       link_credit_wait,
  output logic [3:0]       link_nak_wait,

  input  logic             mgmt_clk,
  input  logic             mgmt_reset,
  output logic             epoch_request,
  output logic [1:0]       epoch_data,
  input  logic             epoch_acknowledge,
  input  logic             epoch_receiver_in_reset,
  input  logic             timeout_request,
  input  logic [15:0]      timeout_data,
  output logic             timeout_acknowledge,
  output logic             timeout_in_reset,
  output logic [15:0]      resend_timeout,
  output logic [6:0]       core_event_toggle,
  output logic             core_ready,
  output logic [5:0]       core_flags,
  output logic [3:0]       rx_retrain,
  output logic [3:0][3:0]  rx_lanes_locked,
  output logic [3:0][14:0][15:0] link_rx_counters,
  output logic [3:0][9:0][15:0]  link_tx_counters,
  input  logic             snapshot_request,
  output logic             snapshot_acknowledge,
  input  logic [7:0]       counter_read_index,
  output logic [31:0]      counter_read_data,
  output logic             counter_read_hit,

  output logic             sram_command_valid,
  input  logic             sram_command_ready,
  output logic             sram_command_write,
  output logic             sram_command_port,
  output logic [11:0]      sram_command_entry,
  output logic [7:0]       sram_command_tag,
  output logic [63:0]      sram_command_data,
  input  logic             sram_response_valid,
  output logic             sram_response_ready,
  input  logic [7:0]       sram_response_tag,
  input  logic [63:0]      sram_response_data,
  input  logic             sram_response_last,
  input  logic             sram_response_bad,
  input  logic             sram_in_reset
);

  // link index: 0, 1 requester links, 2, 3 fabric links
  logic [3:0][2:0]        rxq_valid;
  logic [3:0][2:0]        rxq_ready;
  logic [3:0][2:0][31:0]  rxq_data;
  logic [3:0][2:0]        rxq_last;
  logic [3:0]             txq_valid;
  logic [3:0]             txq_ready;
  logic [3:0][31:0]       txq_data;
  logic [3:0]             txq_last;
  logic [3:0][1:0]        txq_class;
  logic [1:0][8:0][11:0]  grant_total;

  // Header lanes and payload queues of the requester links, read crossings of the fabric links
  logic [3:0][2:0]        lane_valid;
  logic [3:0][2:0]        lane_ready;
  logic [3:0][2:0][95:0]  lane_header;
  logic [3:0][2:0]        lane_long;
  logic [3:0][1:0]        payload_queue_valid;
  logic [3:0][1:0]        payload_queue_ready;
  logic [3:0][1:0][63:0]  payload_queue_data;
  logic [3:0][1:0]        payload_queue_last;
  logic [3:0]             read_valid;
  logic [3:0]             read_ready;
  logic [3:0][95:0]       read_header;
  logic [3:0]             read_decide;

  // Epoch
  // The epoch survives a core reset and advances when one ends, so that
  // acknowledgments of writes sent before it are stale. A whole-bridge reset
  // clears it instead.
  logic [1:0] epoch = 2'd0;
  logic       core_reset_seen = 1'b1;
  logic       reset_was_bridge = 1'b1;

  always_ff @(posedge core_clk) begin
    core_reset_seen <= core_reset;
    if (bridge_reset) begin
      epoch            <= 2'd0;
      reset_was_bridge <= 1'b1;
    end else if (core_reset_seen && !core_reset) begin
      if (!reset_was_bridge) epoch <= epoch + 2'd1;
      reset_was_bridge <= 1'b0;
    end
  end

  // Epoch and resend timeout to and from the management port. Both cells
  // run on the whole-bridge reset alone, so a core reset keeps the timeout
  // written before it and holds a new one until the reset ends.
  config_sender #(
    .WIDTH (2)
  ) u_epoch_sender (
    .clk               (core_clk),
    .reset             (bridge_reset),
    .hold              (core_reset),
    .load              (1'b1),
    .value             (epoch),
    .request           (epoch_request),
    .data              (epoch_data),
    .acknowledge       (epoch_acknowledge),
    .receiver_in_reset (epoch_receiver_in_reset),
    .busy              ()
  );

  config_receiver #(
    .WIDTH       (16),
    .RESET_VALUE (16'd1000)
  ) u_timeout_receiver (
    .clk         (core_clk),
    .reset       (bridge_reset),
    .hold        (core_reset),
    .request     (timeout_request),
    .data        (timeout_data),
    .acknowledge (timeout_acknowledge),
    .in_reset    (timeout_in_reset),
    .value       (resend_timeout),
    .update      ()
  );

  // Unit counters, indexed [requester link or port][counter]
  logic [1:0][7:0][31:0] classifier_counters;
  logic [1:0][3:0][31:0] frontier_counters;
  logic [1:0][7:0][31:0] slice_counters;
  logic [1:0][12:0]      slice_entries;
  logic [1:0][3:0][31:0] retention_counters;
  logic [1:0][31:0]      retention_bad_payload;
  logic [1:0]            slice_tables_ready;
  logic [1:0]            protocol_error;
  logic [3:0][1:0][15:0] link_core_counters;
  logic [1:0][4:0][31:0] transmit_counters;
  logic [1:0]            request_stalled;
  logic [1:0]            request_released;
  logic [1:0]            request_refused;
  logic [1:0]            stall_full;
  logic [1:0]            overflow_full;
  logic [1:0]            no_free_entry;
  logic [1:0][31:0]      slice_long_probes;
  logic [3:0][8:0]       link_return;

  // Link endpoints
  for (genvar link = 0; link < 4; link++) begin : g_link
    localparam int KIND = link < 2 ? 0 : 1;
    logic [8:0][11:0]  grant;

    if (link < 2) begin : g_requester
      assign grant       = grant_total[link];
      assign rxq_ready[link]   = '0;
      assign read_valid[link]  = 1'b0;
      assign read_header[link] = '0;
      assign read_decide[link] = 1'b0;

      // Requester links have no read crossing
      logic unused_read_ready;
      assign unused_read_ready = read_ready[link];
    end else begin : g_fabric
      assign grant       = '0;
      assign lane_ready[link]          = '0;
      assign payload_queue_ready[link] = '0;

      // Fabric links have no header lanes or payload queues
      logic unused_lanes;
      assign unused_lanes = ^{lane_valid[link], lane_header[link], lane_long[link], payload_queue_valid[link],
                              payload_queue_data[link], payload_queue_last[link], link_return[link]};
    end

    link_endpoint #(.KIND(KIND), .LINK(1'(link))) u_link (
      .rx_clk           (rx_clk[link]),
      .rx_reset         (rx_reset[link]),
      .rx_retrain_request (rx_retrain_request[link]),
      .rx_bits          (rx_bits[link]),
      .tx_clk           (tx_clk),
      .tx_reset         (tx_reset),
      .tx_bits          (tx_bits[link]),
      .core_clk         (core_clk),
      .core_reset       (core_reset_link[link]),
      .rxq_valid        (rxq_valid[link]),
      .rxq_ready        (rxq_ready[link]),
      .rxq_data         (rxq_data[link]),
      .rxq_last         (rxq_last[link]),
      .txq_valid        (txq_valid[link]),
      .txq_ready        (txq_ready[link]),
      .txq_data         (txq_data[link]),
      .txq_last         (txq_last[link]),
      .txq_class        (txq_class[link]),
      .lane_valid       (lane_valid[link]),
      .lane_ready       (lane_ready[link]),
      .lane_header      (lane_header[link]),
      .lane_long        (lane_long[link]),
      .payload_valid    (payload_queue_valid[link]),
      .payload_ready    (payload_queue_ready[link]),
      .payload_data     (payload_queue_data[link]),
      .payload_last     (payload_queue_last[link]),
      .read_valid       (read_valid[link]),
      .read_ready       (read_ready[link]),
      .read_header      (read_header[link]),
      .read_decide      (read_decide[link]),
      .grant_total_core (grant),
      .epoch            (epoch),
      .link_up            (link_up[link]),
      .rx_retrain         (rx_retrain[link]),
      .rx_lanes_locked    (rx_lanes_locked[link]),
      .rx_aligned         (),
      .rx_nak_wait        (link_nak_wait[link]),
      .tx_replaying       (link_replaying[link]),
      .tx_credit_wait     (link_credit_wait[link]),
      .credit_return      (link_return[link]),
      .tx_queues_nonempty (),
      .rx_counters        (link_rx_counters[link]),
      .tx_counters        (link_tx_counters[link]),
      .core_counters      (link_core_counters[link])
    );
  end

  // Requests from the classifiers
  logic [1:0][1:0]       request_valid;
  logic [1:0][1:0]       request_ready;
  logic [1:0][1:0][1:0]  request_kind;
  logic [1:0][1:0][5:0]  request_requester;
  logic [1:0][1:0][15:0] request_seq;
  logic [1:0][1:0][39:0] request_line;
  logic [1:0][1:0][5:0]  request_slot;

  // Payload buffer reads, indexed [requester link][port]
  logic [1:0][1:0][8:0]  payload_address;
  logic [1:0][1:0][31:0] payload_data;
  logic [1:0]            slot_free_valid;
  logic [1:0][5:0]       slot_free_slot;
  logic [1:0][1:0][63:0] slot_filled;
  logic [1:0][8:0]       transmit_address;
  logic [1:0][1:0][31:0] transmit_data;
  logic [1:0]            transmit_reading;
  logic [1:0]            transmit_free_valid;
  logic [1:0][5:0]       transmit_free_slot;
  logic [1:0][8:0]       copy_address;
  logic [1:0]            copy_free_valid;
  logic [1:0][5:0]       copy_free_slot;

  // Frontier links
  logic [1:0][4:0]       query_requester;
  logic [1:0][15:0]      query_seq;
  logic [1:0]            query_in_window;
  logic [1:0]            query_set;
  logic [1:0]            fence_valid;
  logic [1:0]            fence_ready;
  logic [1:0]            fence_set;
  logic [1:0][4:0]       fence_requester;
  logic [1:0][15:0]      fence_seq;
  logic [1:0]            frontier_msg_valid;
  logic [1:0]            frontier_msg_ready;
  logic [1:0][31:0]      frontier_msg_data;
  logic [1:0]            frontier_msg_last;
  logic [1:0][1:0]       write_return;
  logic [1:0]            fence_return;
  logic [1:0][2:0]       queue_return;
  logic [1:0][1:0]       payload_return;
  logic [1:0][1:0]       write_dropped;

  // Freed writes, indexed by port
  logic [1:0]            done_valid;
  logic [1:0][1:0]       done_ready_by_link;
  logic [1:0][5:0]       done_requester;
  logic [1:0][15:0]      done_seq;

  // Retention units to the SRAM port arbiter, indexed by port
  logic [1:0]            retain_command_valid;
  logic [1:0]            retain_command_ready;
  logic [1:0]            retain_command_write;
  logic [1:0][11:0]      retain_command_entry;
  logic [1:0][63:0]      retain_command_data;
  logic [1:0]            retain_response_valid;
  logic [1:0]            retain_response_ready;

  // Responses split by requester link, indexed [port][requester link]
  logic [1:0][1:0]       split_valid;
  logic [1:0][1:0]       split_ready;
  logic [1:0][1:0][31:0] split_data;
  logic [1:0][1:0]       split_last;

  for (genvar port = 0; port < 2; port++) begin : g_transmit_read
    assign transmit_data[port] = {payload_data[1][port], payload_data[0][port]};
    for (genvar link = 0; link < 2; link++) begin : g_address
      assign payload_address[link][port] = transmit_reading[port] ? transmit_address[port] : copy_address[port];
    end

    // free slots of the port transmitter first, then those of the stall queue
    assign slot_free_valid[port] = transmit_free_valid[port] || copy_free_valid[port];
    assign slot_free_slot[port]  = transmit_free_valid[port] ? transmit_free_slot[port] : copy_free_slot[port];
  end

  // Requester link units
  for (genvar link = 0; link < 2; link++) begin : g_requester
    logic [1:0]      frontier_done_valid;
    logic [1:0]      frontier_done_ready;
    logic [1:0]      slot_free_valid_here;

    for (genvar port = 0; port < 2; port++) begin : g_done
      assign frontier_done_valid[port] = done_valid[port] && done_requester[port][5] == link;
      assign done_ready_by_link[port][link] = frontier_done_ready[port];
      assign slot_free_valid_here[port] = slot_free_valid[port] && slot_free_slot[port][5] == link;
    end

    classifier #(.LINK(1'(link))) u_classifier (
      .clk                  (core_clk),
      .rst                  (core_reset_requester[link]),
      .counter_reset        (bridge_reset),
      .epoch                (epoch),
      .lane_valid           (lane_valid[link]),
      .lane_ready           (lane_ready[link]),
      .lane_header          (lane_header[link]),
      .lane_long            (lane_long[link]),
      .payload_valid        (payload_queue_valid[link]),
      .payload_ready        (payload_queue_ready[link]),
      .payload_data         (payload_queue_data[link]),
      .payload_last         (payload_queue_last[link]),
      .request_valid        (request_valid[link]),
      .request_ready        (request_ready[link]),
      .request_kind         (request_kind[link]),
      .request_requester    (request_requester[link]),
      .request_seq          (request_seq[link]),
      .request_line         (request_line[link]),
      .request_slot         (request_slot[link]),
      .payload_read_address (payload_address[link]),
      .payload_read_data    (payload_data[link]),
      .slot_free_valid      (slot_free_valid_here),
      .slot_free_slot       (slot_free_slot),
      .slot_filled          (slot_filled[link]),
      .query_requester      (query_requester[link]),
      .query_seq            (query_seq[link]),
      .query_in_window      (query_in_window[link]),
      .query_set            (query_set[link]),
      .fence_valid          (fence_valid[link]),
      .fence_ready          (fence_ready[link]),
      .fence_set            (fence_set[link]),
      .fence_requester      (fence_requester[link]),
      .fence_seq            (fence_seq[link]),
      .credit_return        (queue_return[link]),
      .payload_return       (payload_return[link]),
      .protocol_error       (protocol_error[link]),
      .write_dropped        (write_dropped[link]),
      .count_reads          (classifier_counters[link][0]),
      .count_flushes        (classifier_counters[link][1]),
      .count_writes         (classifier_counters[link][2]),
      .count_fences         (classifier_counters[link][3]),
      .count_frontier_sets  (classifier_counters[link][4]),
      .count_dropped        (classifier_counters[link][5]),
      .count_window_errors  (classifier_counters[link][6]),
      .count_slot_waits     (classifier_counters[link][7])
    );

    frontier #(.LINK(1'(link))) u_frontier (
      .clk                 (core_clk),
      .rst                 (core_reset_requester[link]),
      .counter_reset       (bridge_reset),
      .epoch               (epoch),
      .tables_ready        (&slice_tables_ready),
      .done_valid          (frontier_done_valid),
      .done_ready          (frontier_done_ready),
      .done_requester      (done_requester),
      .done_seq            (done_seq),
      .fence_valid         (fence_valid[link]),
      .fence_ready         (fence_ready[link]),
      .fence_set           (fence_set[link]),
      .fence_requester     (fence_requester[link]),
      .fence_seq           (fence_seq[link]),
      .query_requester     (query_requester[link]),
      .query_seq           (query_seq[link]),
      .query_in_window     (query_in_window[link]),
      .query_set           (query_set[link]),
      .msg_valid           (frontier_msg_valid[link]),
      .msg_ready           (frontier_msg_ready[link]),
      .msg_data            (frontier_msg_data[link]),
      .msg_last            (frontier_msg_last[link]),
      .write_return        (write_return[link]),
      .fence_return        (fence_return[link]),
      .count_dones         (frontier_counters[link][0]),
      .count_stale_dones   (frontier_counters[link][1]),
      .count_fences_done   (frontier_counters[link][2]),
      .count_frontier_sets (frontier_counters[link][3])
    );

    response_router u_response (
      .clk            (core_clk),
      .rst            (core_reset_requester[link]),
      .src_valid      ({frontier_msg_valid[link], split_valid[1][link], split_valid[0][link]}),
      .src_ready      ({frontier_msg_ready[link], split_ready[1][link], split_ready[0][link]}),
      .src_data       ({frontier_msg_data[link], split_data[1][link], split_data[0][link]}),
      .src_last       ({frontier_msg_last[link], split_last[1][link], split_last[0][link]}),
      .txq_valid      (txq_valid[link]),
      .txq_ready      (txq_ready[link]),
      .txq_data       (txq_data[link]),
      .txq_last       (txq_last[link]),
      .count_fabric0  (),
      .count_fabric1  (),
      .count_frontier ()
    );
    assign txq_class[link] = CLASS_NEW;

    credit_totals u_credits (
      .clk          (core_clk),
      .rst          (core_reset_requester[link]),
      .queue_return (queue_return[link]),
      .payload_return (payload_return[link]),
      .write_return  (write_return[link]),
      .write_dropped (write_dropped[link]),
      .fence_return (fence_return[link]),
      .link_return  (link_return[link]),
      .grant_total  (grant_total[link])
    );
  end

  // Fabric port units
  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int LINK = port + 2;
    logic        req_valid;
    logic        req_ready;
    logic [1:0]  req_kind;
    logic [5:0]  req_requester;
    logic [15:0] req_seq;
    logic [39:0] req_line;
    logic [5:0]  req_slot;
    logic        ack_valid;
    logic        ack_ready;
    logic [21:0] ack_tag;
    logic        fwd_valid;
    logic        fwd_ready;
    logic [1:0]  fwd_kind;
    logic [5:0]  fwd_requester;
    logic [15:0] fwd_seq;
    logic [39:0] fwd_line;
    logic [5:0]  fwd_slot;
    logic [21:0] fwd_tag;
    logic [1:0]  fwd_class;
    logic        fwd_released;
    logic [6:0]  fwd_stall_index;
    logic        fwd_supersede_valid;
    logic [11:0] fwd_supersede_entry;
    logic        delete_valid;
    logic [11:0] delete_entry;
    logic        free_valid;
    logic [11:0] free_entry;
    logic        send_valid;
    logic        send_ready;
    logic [31:0] send_data;
    logic        send_last;
    logic [1:0]  send_class;
    logic        send_supersede_valid;
    logic [11:0] send_supersede_entry;
    logic        stall_valid;
    logic        stall_ready;
    logic [1:0]  stall_kind;
    logic [5:0]  stall_requester;
    logic [15:0] stall_seq;
    logic [39:0] stall_line;
    logic [5:0]  stall_slot;
    logic [21:0] stall_tag;
    logic [11:0] stall_node;
    logic [7:0]  stall_free_count;
    logic        stall_idle;
    logic        examine_start;
    logic [11:0] examine_node;
    logic        examine_end;
    logic        head_ready;
    logic        head_empty;
    logic        head_last;
    logic [1:0]  head_kind;
    logic [5:0]  head_requester;
    logic [15:0] head_seq;
    logic [39:0] head_line;
    logic [21:0] head_tag;
    logic [6:0]  head_index;
    logic        head_pop;
    logic [10:0] stall_read_address;
    logic [31:0] stall_read_data;
    logic        stall_free_valid;
    logic [6:0]  stall_free_index;
    logic        rd_valid;
    logic        rd_ready;
    logic [1:0]  rd_kind;
    logic [5:0]  rd_requester;
    logic [15:0] rd_seq;
    logic [39:0] rd_line;
    logic        rd_decide;
    logic [63:0] port_slot_filled;

    // Merge the filled flags of both classifiers, whose slots carry the link in bit 5
    assign port_slot_filled = slot_filled[0][port] | slot_filled[1][port];

    // Send new reads and flushes to the fabric link's read crossing
    assign read_valid[LINK]  = rd_valid;
    assign read_header[LINK] = {24'd0, rd_line, rd_seq, 2'b00, rd_requester, 4'h0,
                                rd_kind == KIND_FLUSH ? MSG_FLUSH : MSG_READ};
    assign read_decide[LINK] = rd_decide;
    assign rd_ready          = read_ready[LINK];

    port_router u_router (
      .clk                (core_clk),
      .rst                (core_reset_port[port]),
      .in_valid           ({request_valid[1][port], request_valid[0][port]}),
      .in_ready           ({request_ready[1][port], request_ready[0][port]}),
      .in_kind            ({request_kind[1][port], request_kind[0][port]}),
      .in_requester       ({request_requester[1][port], request_requester[0][port]}),
      .in_seq             ({request_seq[1][port], request_seq[0][port]}),
      .in_line            ({request_line[1][port], request_line[0][port]}),
      .in_slot            ({request_slot[1][port], request_slot[0][port]}),
      .req_valid          (req_valid),
      .req_ready          (req_ready),
      .req_kind           (req_kind),
      .req_requester      (req_requester),
      .req_seq            (req_seq),
      .req_line           (req_line),
      .req_slot           (req_slot),
      .count_link0        (),
      .count_link1        (),
      .count_stall_cycles ()
    );

    ack_decoder u_acks (
      .clk           (core_clk),
      .rst           (core_reset_port[port]),
      .rxq_valid     (rxq_valid[LINK][0]),
      .rxq_ready     (rxq_ready[LINK][0]),
      .rxq_data      (rxq_data[LINK][0]),
      .rxq_last      (rxq_last[LINK][0]),
      .ack_valid     (ack_valid),
      .ack_ready     (ack_ready),
      .ack_tag       (ack_tag),
      .count_acks    (),
      .count_dropped ()
    );

    tracker_slice #(.PORT(port)) u_slice (
      .clk                     (core_clk),
      .reset                   (core_reset_slice[port]),
      .counter_reset           (bridge_reset),
      .epoch                   (epoch),
      .req_valid               (req_valid),
      .req_ready               (req_ready),
      .req_kind                (req_kind),
      .req_requester           (req_requester),
      .req_seq                 (req_seq),
      .req_line                (req_line),
      .req_slot                (req_slot),
      .ack_valid               (ack_valid),
      .ack_ready               (ack_ready),
      .ack_tag                 (ack_tag),
      .fwd_valid               (fwd_valid),
      .fwd_ready               (fwd_ready),
      .fwd_kind                (fwd_kind),
      .fwd_requester           (fwd_requester),
      .fwd_seq                 (fwd_seq),
      .fwd_line                (fwd_line),
      .fwd_slot                (fwd_slot),
      .fwd_tag                 (fwd_tag),
      .fwd_class               (fwd_class),
      .fwd_released            (fwd_released),
      .fwd_stall_index         (fwd_stall_index),
      .fwd_supersede_valid     (fwd_supersede_valid),
      .fwd_supersede_entry     (fwd_supersede_entry),
      .rd_valid                (rd_valid),
      .rd_ready                (rd_ready),
      .rd_kind                 (rd_kind),
      .rd_requester            (rd_requester),
      .rd_seq                  (rd_seq),
      .rd_line                 (rd_line),
      .rd_decide               (rd_decide),
      .stall_valid             (stall_valid),
      .stall_ready             (stall_ready),
      .stall_kind              (stall_kind),
      .stall_requester         (stall_requester),
      .stall_seq               (stall_seq),
      .stall_line              (stall_line),
      .stall_slot              (stall_slot),
      .stall_tag               (stall_tag),
      .stall_node              (stall_node),
      .stall_free_count        (stall_free_count),
      .stall_idle              (stall_idle),
      .examine_start           (examine_start),
      .examine_node            (examine_node),
      .examine_end             (examine_end),
      .head_ready              (head_ready),
      .head_empty              (head_empty),
      .head_last               (head_last),
      .head_kind               (head_kind),
      .head_requester          (head_requester),
      .head_seq                (head_seq),
      .head_line               (head_line),
      .head_tag                (head_tag),
      .head_index              (head_index),
      .head_pop                (head_pop),
      .done_valid              (done_valid[port]),
      .done_ready              (done_ready_by_link[port][done_requester[port][5]]),
      .done_requester          (done_requester[port]),
      .done_seq                (done_seq[port]),
      .done_entry              (),
      .delete_valid            (delete_valid),
      .delete_entry            (delete_entry),
      .count_lookups           (slice_counters[port][0]),
      .count_inserts           (slice_counters[port][1]),
      .count_deletes           (slice_counters[port][2]),
      .count_stale_acks        (slice_counters[port][3]),
      .count_overflow_waits    (slice_counters[port][4]),
      .count_ecc_corrected     (slice_counters[port][5]),
      .count_ecc_uncorrectable (slice_counters[port][6]),
      .count_long_probes       (slice_long_probes[port]),
      .overflow_list_full      (overflow_full[port]),
      .entries_in_use          (slice_entries[port]),
      .tables_ready            (slice_tables_ready[port])
    );

    assign slice_counters[port][7] = 32'(slice_entries[port]);

    // Stall queue figures for the management counters and CORE_STATUS. The slice takes
    // nothing while fewer than three records are free.
    assign request_stalled[port]  = stall_valid && stall_ready;
    assign request_released[port] = head_pop;
    assign request_refused[port]  = req_valid && !req_ready;
    assign stall_full[port]       = stall_free_count < 8'd3;
    assign no_free_entry[port]    = slice_entries[port] == 13'd4096;

    stall_queue u_stall (
      .clk                (core_clk),
      .reset              (core_reset_port[port]),
      .record_valid       (stall_valid),
      .record_ready       (stall_ready),
      .record_kind        (stall_kind),
      .record_requester   (stall_requester),
      .record_seq         (stall_seq),
      .record_line        (stall_line),
      .record_slot        (stall_slot),
      .record_tag         (stall_tag),
      .record_node        (stall_node),
      .idle               (stall_idle),
      .free_count         (stall_free_count),
      .copy_request       (),
      .copy_address       (copy_address[port]),
      .copy_grant         (!transmit_reading[port]),
      .copy_data          (transmit_data[port]),
      .copy_free_valid    (copy_free_valid[port]),
      .copy_free_slot     (copy_free_slot[port]),
      .copy_free_grant    (!transmit_free_valid[port]),
      .slot_filled        (port_slot_filled),
      .examine_start      (examine_start),
      .examine_node       (examine_node),
      .examine_end        (examine_end),
      .head_ready         (head_ready),
      .head_empty         (head_empty),
      .head_last          (head_last),
      .head_kind          (head_kind),
      .head_requester     (head_requester),
      .head_seq           (head_seq),
      .head_line          (head_line),
      .head_tag           (head_tag),
      .head_index         (head_index),
      .head_pop           (head_pop),
      .payload_address    (stall_read_address),
      .payload_data       (stall_read_data),
      .payload_free_valid (stall_free_valid),
      .payload_free_index (stall_free_index)
    );

    port_transmit u_transmit (
      .clk                  (core_clk),
      .rst                  (core_reset_port[port]),
      .fwd_valid            (fwd_valid),
      .fwd_ready            (fwd_ready),
      .fwd_kind             (fwd_kind),
      .fwd_requester        (fwd_requester),
      .fwd_seq              (fwd_seq),
      .fwd_line             (fwd_line),
      .fwd_slot             (fwd_slot),
      .fwd_tag              (fwd_tag),
      .fwd_class            (fwd_class),
      .fwd_released         (fwd_released),
      .fwd_stall_index      (fwd_stall_index),
      .fwd_supersede_valid  (fwd_supersede_valid),
      .fwd_supersede_entry  (fwd_supersede_entry),
      .read_sent            (rd_valid && rd_ready),
      .read_sent_kind       (rd_kind),
      .payload_read_address (transmit_address[port]),
      .payload_read_data    (transmit_data[port]),
      .slot_free_valid      (transmit_free_valid[port]),
      .slot_free_slot       (transmit_free_slot[port]),
      .payload_reading      (transmit_reading[port]),
      .slot_filled          (port_slot_filled),
      .stall_read_address   (stall_read_address),
      .stall_read_data      (stall_read_data),
      .stall_free_valid     (stall_free_valid),
      .stall_free_index     (stall_free_index),
      .txq_valid            (send_valid),
      .txq_ready            (send_ready),
      .txq_data             (send_data),
      .txq_last             (send_last),
      .txq_class            (send_class),
      .txq_supersede_valid  (send_supersede_valid),
      .txq_supersede_entry  (send_supersede_entry),
      .count_reads          (transmit_counters[port][0]),
      .count_flushes        (transmit_counters[port][1]),
      .count_writes         (transmit_counters[port][2]),
      .count_released       (transmit_counters[port][3]),
      .count_stall_cycles   (transmit_counters[port][4])
    );

    // Register the slice's delete report before it crosses the die to retention. A free one cycle
    // later acts as an acknowledgment that arrived a cycle later.
    always_ff @(posedge core_clk) begin
      free_valid <= !core_reset_port[port] && delete_valid;
      free_entry <= delete_entry;
    end

    // Retain write payloads inline on the fabric link's transmit stream. An entry ends at the
    // slice's delete, which reaches the unit before any write that the slice forwards after it:
    // the register above adds one cycle, and a forwarded write needs at least four.
    payload_retention #(.PORT(port)) u_retention (
      .clk                 (core_clk),
      .reset               (core_reset_port[port]),
      .counter_reset       (core_reset_port[port]),
      .resend_timeout      (resend_timeout),
      .in_valid            (send_valid),
      .in_ready            (send_ready),
      .in_data             (send_data),
      .in_last             (send_last),
      .in_class            (send_class),
      .in_supersede_valid  (send_supersede_valid),
      .in_supersede_entry  (send_supersede_entry),
      .out_valid           (txq_valid[LINK]),
      .out_ready           (txq_ready[LINK]),
      .out_data            (txq_data[LINK]),
      .out_last            (txq_last[LINK]),
      .out_class           (txq_class[LINK]),
      .free_valid          (free_valid),
      .free_entry          (free_entry),
      .sram_command_valid  (retain_command_valid[port]),
      .sram_command_ready  (retain_command_ready[port]),
      .sram_command_write  (retain_command_write[port]),
      .sram_command_entry  (retain_command_entry[port]),
      .sram_command_data   (retain_command_data[port]),
      .sram_response_valid (retain_response_valid[port]),
      .sram_response_ready (retain_response_ready[port]),
      .sram_response_data  (sram_response_data),
      .sram_response_last  (sram_response_last),
      .sram_response_bad   (sram_response_bad),
      .count_retained      (retention_counters[port][0]),
      .count_resends       (retention_counters[port][1]),
      .count_timeouts      (retention_counters[port][2]),
      .count_cancelled     (retention_counters[port][3]),
      .count_bad_payload   (retention_bad_payload[port])
    );

    response_split u_split (
      .clk           (core_clk),
      .rst           (core_reset_port[port]),
      .rxq_valid     (rxq_valid[LINK][1]),
      .rxq_ready     (rxq_ready[LINK][1]),
      .rxq_data      (rxq_data[LINK][1]),
      .rxq_last      (rxq_last[LINK][1]),
      .out_valid     (split_valid[port]),
      .out_ready     (split_ready[port]),
      .out_data      (split_data[port]),
      .out_last      (split_last[port]),
      .count_link0   (),
      .count_link1   (),
      .count_dropped ()
    );

    assign rxq_ready[LINK][2] = 1'b0;
  end

  // Share the SRAM controller's command port between the two retention units
  sram_port_arbiter #(
    .BURST (10)
  ) u_sram_arbiter (
    .clk                 (core_clk),
    .reset               (core_reset),
    .port_command_valid  (retain_command_valid),
    .port_command_ready  (retain_command_ready),
    .port_command_write  (retain_command_write),
    .port_command_entry  (retain_command_entry),
    .port_command_data   (retain_command_data),
    .port_response_valid (retain_response_valid),
    .port_response_ready (retain_response_ready),
    .sram_command_valid  (sram_command_valid),
    .sram_command_ready  (sram_command_ready),
    .sram_command_write  (sram_command_write),
    .sram_command_port   (sram_command_port),
    .sram_command_entry  (sram_command_entry),
    .sram_command_tag    (sram_command_tag),
    .sram_command_data   (sram_command_data),
    .sram_response_valid (sram_response_valid),
    .sram_response_ready (sram_response_ready),
    .sram_response_tag   (sram_response_tag)
  );

  // The controller already holds its command port while the SRAM domain is in reset
  logic unused_sram_in_reset;
  assign unused_sram_in_reset = sram_in_reset;

  // Counters, events and status for the management port
  core_monitor u_monitor (
    .clk                   (core_clk),
    .core_reset            (core_reset),
    .bridge_reset          (bridge_reset),
    .classifier_counters   (classifier_counters),
    .frontier_counters     (frontier_counters),
    .slice_counters        (slice_counters),
    .slice_long_probes     (slice_long_probes),
    .retention_counters    (retention_counters),
    .retention_bad_payload (retention_bad_payload),
    .link_counters         (link_core_counters),
    .transmit_counters     (transmit_counters),
    .request_stalled       (request_stalled),
    .request_released      (request_released),
    .request_refused       (request_refused),
    .stall_full            (stall_full),
    .overflow_full         (overflow_full),
    .no_free_entry         (no_free_entry),
    .tables_ready          (slice_tables_ready),
    .protocol_error        (protocol_error),
    .epoch_valid           (frontier_msg_valid),
    .epoch_ready           (frontier_msg_ready),
    .epoch_type            ({frontier_msg_data[1][3:0], frontier_msg_data[0][3:0]}),
    .epoch_last            (frontier_msg_last),
    .core_ready            (core_ready),
    .core_flags            (core_flags),
    .event_toggle          (core_event_toggle),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .mgmt_clk              (mgmt_clk),
    .mgmt_reset            (mgmt_reset),
    .counter_read_index    (counter_read_index),
    .counter_read_data     (counter_read_data),
    .counter_read_hit      (counter_read_hit)
  );

endmodule
