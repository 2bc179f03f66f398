// Link endpoint
module link_endpoint
  import bridge_pkg::*;
  import link_base_pkg::*;
#(
  parameter int   KIND = 0,
  parameter logic LINK = 1'b0
) (
  input  logic                              rx_clk,
  input  logic                              rx_reset,
  input  logic                              rx_retrain_request,
  input  logic [15:0]                       rx_bits,
  input  logic                              tx_clk,
  input  logic                              tx_reset,
  output logic [15:0]                       tx_bits,
  input  logic                              core_clk,
  input  logic                              core_reset,

  output logic [2:0]                        rxq_valid,
  input  logic [2:0]                        rxq_ready,
  output logic [2:0][31:0]                  rxq_data,
  output logic [2:0]                        rxq_last,

  output logic [2:0]                        lane_valid,
  input  logic [2:0]                        lane_ready,
  output logic [2:0][95:0]                  lane_header,
  output logic [2:0]                        lane_long,
  output logic [1:0]                        payload_valid,
  input  logic [1:0]                        payload_ready,
  output logic [1:0][63:0]                  payload_data,
  output logic [1:0]                        payload_last,
  input  logic [1:0]                        epoch,

  input  logic                              txq_valid,
  output logic                              txq_ready,
  input  logic [31:0]                       txq_data,
  input  logic                              txq_last,
  input  logic [1:0]                        txq_class,

  input  logic                              read_valid,
  output logic                              read_ready,
  input  logic [95:0]                       read_header,
  input  logic                              read_decide,

  input  logic [8:0][11:0]                  grant_total_core,
  output logic                              link_up,

  output logic                              rx_retrain,
  output logic [3:0]                        rx_lanes_locked,
  output logic                              rx_aligned,
  output logic                              rx_nak_wait,
  output logic                              tx_replaying,
  output logic                              tx_credit_wait,
  output logic [8:0]                        credit_return,
  output logic [2:0]                        tx_queues_nonempty,
  output logic [RX_COUNTERS-1:0][15:0]      rx_counters,
  output logic [TX_COUNTERS-1:0][15:0]      tx_counters,
  output logic [CORE_COUNTERS-1:0][15:0]    core_counters
);

  localparam int QUEUES      = (KIND == 0) ? 3 : 2;
  localparam int GRANT_POOLS = (KIND == 0) ? 9 : 2;

  // Resets: rx_reset is the whole-bridge reset, crossed into the other domains
  logic tx_link_reset, core_link_reset, lanes_in_reset, lanes_reset, core_hold;

  reset_sync tx_link_reset_sync (.clk(tx_clk), .async_reset(rx_reset), .sync_reset(tx_link_reset));
  reset_sync core_link_reset_sync (.clk(core_clk), .async_reset(rx_reset), .sync_reset(core_link_reset));

  // Synchronize the transmit and core resets with chains of this endpoint's own. Every
  // endpoint gets the same tx_reset and core_reset, and synthesis would merge identical
  // synchronizers into one flag net across the die, so keep holds them apart.
  logic [1:0] lanes_reset_chain, core_hold_chain;

  (* keep *)
  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset) lanes_reset_chain <= '1;
    else          lanes_reset_chain <= {lanes_reset_chain[0], 1'b0};

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) core_hold_chain <= '1;
    else            core_hold_chain <= {core_hold_chain[0], 1'b0};

  assign lanes_in_reset = lanes_reset_chain[1];
  assign core_hold      = core_hold_chain[1];

  // Hold the lanes in reset from the whole-bridge reset until the transmit domain first leaves
  // reset, so that the far ends see their first columns when they did before. A later transmit
  // reset leaves them running, and they send alignment columns through it. The copy of tx_reset
  // sits next to the lanes, because the single tx_reset register at the top would otherwise
  // reach every lane register's LSR through a LUT from across the die.
  logic lanes_reset_copy, lanes_started;

  (* keep *)
  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset) lanes_reset_copy <= 1'b1;
    else          lanes_reset_copy <= 1'b0;

  (* keep *)
  always_ff @(posedge tx_clk or posedge tx_link_reset)
    if (tx_link_reset)          lanes_started <= 1'b0;
    else if (!lanes_reset_copy) lanes_started <= 1'b1;

  assign lanes_reset = tx_link_reset || (lanes_reset_copy && !lanes_started);

  // Receive domain
  logic            retrain, gate, rx_up, nak_now, count_retrain, clock_lost_rx;
  logic [3:0]      symbol_valid, symbol_k, symbol_error, lane_code_error, lane_disparity_error;
  logic [3:0][7:0] symbol_value;

  // Give each lane a registered copy of retrain, because the flag clears most of a lane's
  // registers and one net would reach all four lanes. A lane enters and leaves the retrain a
  // cycle after the deskew, which ignores its symbols meanwhile.
  for (genvar l = 0; l < 4; l++) begin : lanes
    logic lane_retrain;

    (* keep *)
    always_ff @(posedge rx_clk or posedge rx_reset)
      if (rx_reset) lane_retrain <= 1'b0;
      else          lane_retrain <= retrain;

    link_rx_lane lane (
      .clk(rx_clk), .reset(rx_reset), .retrain(lane_retrain), .bits(rx_bits[4*l +: 4]),
      .symbol_valid(symbol_valid[l]), .symbol_value(symbol_value[l]), .symbol_k(symbol_k[l]),
      .symbol_error(symbol_error[l]), .code_error(lane_code_error[l]),
      .disparity_error(lane_disparity_error[l]), .locked(rx_lanes_locked[l])
    );
  end

  logic            column_valid, deskew_fault;
  logic [3:0][7:0] column_value;
  logic [3:0]      column_k, column_error;

  link_rx_deskew deskew (
    .clk(rx_clk), .reset(rx_reset), .retrain(retrain),
    .lane_valid(symbol_valid), .lane_value(symbol_value), .lane_k(symbol_k), .lane_error(symbol_error),
    .lane_locked(rx_lanes_locked),
    .column_valid(column_valid), .column_value(column_value), .column_k(column_k),
    .column_error(column_error), .aligned(rx_aligned), .fault(deskew_fault)
  );

  logic        frame_ready, frame_buffer, frame_port, frame_checked, frame_good, frame_take, frame_lost;
  logic [7:0]  frame_seq;
  logic [3:0]  frame_type;
  logic [4:0]  buffer_read_addr;
  logic [63:0] buffer_read_data;
  logic [1:0][95:0] buffer_header;
  logic        ack_event, nak_event, credit_event, sync_event, bad_control, stray_column, overrun;
  logic [1:0]  sync_flags;
  logic [7:0]  control_seq;
  logic [3:0]  credit_pool;
  logic [11:0] credit_total;

  link_rx_framer framer (
    .clk(rx_clk), .reset(rx_reset), .retrain(retrain),
    .column_valid(column_valid), .column_value(column_value), .column_k(column_k),
    .column_error(column_error),
    .frame_ready(frame_ready), .frame_buffer(frame_buffer), .frame_seq(frame_seq),
    .frame_type(frame_type), .frame_port(frame_port), .frame_checked(frame_checked),
    .frame_good(frame_good), .frame_take(frame_take), .frame_lost(frame_lost),
    .buffer_read_addr(buffer_read_addr), .buffer_read_data(buffer_read_data),
    .buffer_header(buffer_header),
    .ack_event(ack_event), .nak_event(nak_event), .credit_event(credit_event),
    .sync_event(sync_event), .sync_flags(sync_flags),
    .control_seq(control_seq), .credit_pool(credit_pool), .credit_total(credit_total),
    .bad_control(bad_control), .stray_column(stray_column), .overrun(overrun)
  );

  logic [QUEUES-1:0][9:0] queue_free;
  logic [QUEUES-1:0]      queue_write;
  logic [35:0]     queue_data;
  logic            queue_last;
  logic [7:0]      ack_seq, nak_seq;
  logic [2:0]      ack_count, nak_count;
  logic            count_committed, count_crc_error, count_nak, count_duplicate;
  logic            count_gap, count_queue_full, count_unknown, count_malformed_rx;
  logic [2:0][4:0] lane_used;
  logic [2:0]      lane_write, lane_publish;
  logic [96:0]     lane_data;
  logic [1:0][9:0] payload_used;
  logic [1:0]      payload_write, payload_publish, payload_rewind;
  logic [64:0]     payload_word;
  logic [1:0]      read_published, read_dropped;
  logic [1:0][1:0] read_published_mark;
  logic [1:0]      read_dropped_mark;
  logic            request_dropped, request_dropped_port;
  logic [3:0]      request_dropped_type;
  logic            synced, copy_start, copy_port;
  logic [3:0]      copy_type;
  logic [1:0]      copy_mark;

  link_rx_commit #(.KIND(KIND), .QUEUES(QUEUES), .LINK(LINK)) commit (
    .clk(rx_clk), .reset(rx_reset), .gate(gate),
    .hold_frames(!synced),
    .frame_ready(frame_ready), .frame_buffer(frame_buffer), .frame_seq(frame_seq),
    .frame_type(frame_type), .frame_port(frame_port), .frame_checked(frame_checked),
    .frame_good(frame_good), .frame_take(frame_take), .frame_lost(frame_lost), .nak_now(nak_now),
    .buffer_read_addr(buffer_read_addr), .buffer_read_data(buffer_read_data),
    .buffer_header(buffer_header),
    .queue_free(queue_free), .queue_write(queue_write), .queue_data(queue_data),
    .queue_last(queue_last),
    .lane_used(lane_used), .lane_write(lane_write), .lane_data(lane_data), .lane_publish(lane_publish),
    .payload_used(payload_used), .payload_write(payload_write), .payload_data(payload_word),
    .payload_publish(payload_publish), .payload_rewind(payload_rewind),
    .read_published(read_published), .read_published_mark(read_published_mark),
    .read_dropped(read_dropped), .read_dropped_mark(read_dropped_mark),
    .request_dropped(request_dropped), .request_dropped_type(request_dropped_type),
    .request_dropped_port(request_dropped_port),
    .ack_seq(ack_seq), .ack_count(ack_count), .nak_seq(nak_seq), .nak_count(nak_count),
    .nak_waiting(rx_nak_wait),
    .copy_start(copy_start), .copy_type(copy_type), .copy_port(copy_port), .copy_mark(copy_mark),
    .count_committed(count_committed), .count_crc_error(count_crc_error), .count_nak(count_nak),
    .count_duplicate(count_duplicate), .count_gap(count_gap), .count_queue_full(count_queue_full),
    .count_unknown(count_unknown), .count_malformed(count_malformed_rx)
  );

  // A management reset of the receive domain is a retrain held for as long as it is asked for,
  // so it passes the commit gate like a lost clock and keeps the link state
  link_rx_control control (
    .clk(rx_clk), .reset(rx_reset), .aligned(rx_aligned), .clock_lost(clock_lost_rx || rx_retrain_request),
    .synced(synced),
    .gate(gate), .retrain(retrain), .up(rx_up), .nak_now(nak_now), .count_retrain(count_retrain)
  );

  assign rx_retrain = retrain;

  // Far-end ACKs and NAKs cross in arrival order, one entry each, and the transmitter judges
  // every one against its unacknowledged range
  logic       control_waiting, control_nak, control_take;
  logic [7:0] control_head_seq;

  link_control_crossing far_control_crossing (
    .rx_clk(rx_clk), .rx_reset(rx_reset),
    .write_valid(ack_event || nak_event), .write_nak(nak_event), .write_seq(control_seq),
    .tx_clk(tx_clk), .tx_reset(tx_link_reset),
    .waiting(control_waiting), .head_nak(control_nak), .head_seq(control_head_seq), .take(control_take)
  );

  // Far-end credit totals
  logic [1:0][11:0] far_total;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      far_total <= '0;
    end else begin
      if (credit_event && credit_pool < 4'(KIND + 1)) far_total[credit_pool[0]] <= credit_total;

      // Totals that arrive before the answer to a restart predate it
      if (sync_event && sync_flags[SYNC_ANSWER] && !synced) far_total <= '0;
    end
  end

  // Link restart. Credit taken by the far end is counted by pool as frames are committed. When
  // the far end restarts, its consumed counts start again from 0, so the totals granted to it
  // are lowered by that count. The count is taken 64 cycles after the RESTART, once the far
  // end's earlier frames are all committed, and only then is the restart passed on to the
  // transmitter, which answers it. The far end repeats RESTART until it has the answer, so a
  // RESTART with the sequence of the last one taken that comes before any frame, ACK or NAK of
  // the far end's new start is a repeat. A repeat is only answered again, because lowering the
  // totals twice would lose credit. A repeat during the wait gets the answer of the RESTART
  // that it repeats. A far end reset again after it committed frames sends a later sequence
  // and is taken as new. The RESTART is handled a cycle after its word, with its sequence
  // compared in that word's cycle.
  //
  // A core reset restarts the totals that a requester link grants, and the host restarts its
  // counts on EPOCH. The count and the offset are therefore cleared while the core is in reset,
  // and only frames with the current epoch mark are counted, because earlier ones were charged
  // to the counts that the host discarded.
  logic [GRANT_POOLS-1:0][11:0] committed_credit, credit_offset;
  logic [GRANT_POOLS-1:0]       copy_pools;
  logic [3:0]                   copy_type_q;
  logic                         copy_port_q;
  logic [1:0]                   epoch_rx;
  logic                         core_in_reset_rx_grant, copy_current, credit_restart;
  logic                         copy_q, restart_waiting, restart_done;
  logic [5:0]                   restart_delay;
  logic [2:0]                   far_restart_count, far_repeat_count;
  logic                         answer_given, sync_taken, restart_word, same_sync_seq;
  logic [7:0]                   far_sync_seq;
  logic                         far_sync_cleared;

  assign sync_taken = sync_event && (sync_flags[SYNC_RESTART] || (sync_flags[SYNC_ANSWER] && !synced));

  logic [8:0] pools;
  logic       unused_pools;

  assign unused_pools = ^pools;

  // Find the pools of a committed frame from its registered type and port
  always_comb begin
    pools = '0;
    if (KIND == 0) begin
      pools = host_pools(copy_type_q, copy_port_q);
    end else begin
      pools[0] = copy_type_q == MSG_WRITE_ACK;
      pools[1] = copy_type_q == MSG_READ_RESP || copy_type_q == MSG_FLUSH_DONE;
    end
    copy_pools = pools[GRANT_POOLS-1:0];
  end

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      synced            <= 1'b0;
      copy_q            <= 1'b0;
      copy_type_q       <= '0;
      copy_port_q       <= 1'b0;
      copy_current      <= 1'b0;
      credit_restart    <= 1'b0;
      committed_credit  <= '0;
      credit_offset     <= '0;
      restart_waiting   <= 1'b0;
      restart_done      <= 1'b0;
      restart_delay     <= '0;
      far_restart_count <= '0;
      far_repeat_count  <= '0;
      answer_given      <= 1'b0;
      far_sync_seq      <= '0;
      far_sync_cleared  <= 1'b0;
      restart_word      <= 1'b0;
      same_sync_seq     <= 1'b0;
    end else begin
      copy_q      <= copy_start;
      copy_type_q <= copy_type;
      copy_port_q <= copy_port;
      copy_current <= KIND != 0 || copy_mark == epoch_rx;

      // Keep a copy of the core's reset flag, because it clears every pool's count and offset
      credit_restart <= core_in_reset_rx_grant;
      for (int p = 0; p < GRANT_POOLS; p++)
        if (credit_restart)                              committed_credit[p] <= '0;
        else if (copy_q && copy_current && copy_pools[p]) committed_credit[p] <= committed_credit[p] + 1'b1;

      if (sync_event && sync_flags[SYNC_ANSWER]) synced <= 1'b1;

      // Keep where the far end expects this end to continue. Lane 2 of a SYNC arrives on the low
      // byte of credit_total.
      if (sync_taken) begin
        far_sync_seq     <= control_seq;
        far_sync_cleared <= sync_flags[SYNC_RESTART] && credit_total[SYNC_CLEARED];
      end

      restart_word  <= sync_event && sync_flags[SYNC_RESTART];
      same_sync_seq <= control_seq == far_sync_seq;

      if ((ack_event || nak_event || copy_q) && !restart_waiting) answer_given <= 1'b0;

      if (restart_word && answer_given && same_sync_seq) begin
        if (!restart_waiting && !restart_done) far_repeat_count <= far_repeat_count + 1'b1;
      end else if (restart_word) begin
        answer_given    <= 1'b1;
        restart_waiting <= 1'b1;
        restart_delay   <= '1;
      end else if (restart_waiting) begin
        restart_delay <= restart_delay - 1'b1;
        if (restart_delay == '0) restart_waiting <= 1'b0;
      end

      // Take the count a cycle after the delay ends, from a flag of its own, because its enable
      // reaches every pool's offset
      restart_done <= restart_waiting && restart_delay == '0 && !restart_word;
      if (credit_restart)    credit_offset <= '0;
      else if (restart_done) credit_offset <= committed_credit;
      if (restart_done) far_restart_count <= far_restart_count + 1'b1;
    end
  end

  // Receive state to the transmit domain
  typedef struct packed {
    logic [7:0]       ack_seq;
    logic [2:0]       ack_count;
    logic [7:0]       nak_seq;
    logic [2:0]       nak_count;
    logic [1:0][11:0] far_total;
    logic             synced;
    logic [2:0]       far_restart_count;
    logic [2:0]       far_repeat_count;
    logic [7:0]       far_sync_seq;
    logic             far_sync_cleared;
    logic [GRANT_POOLS-1:0][11:0] credit_offset;
  } receive_state_t;

  receive_state_t receive_state, receive_state_tx;

  assign receive_state = '{ack_seq, ack_count, nak_seq, nak_count, far_total, synced, far_restart_count,
                           far_repeat_count, far_sync_seq, far_sync_cleared, credit_offset};

  handshake_register #(.WIDTH($bits(receive_state_t))) receive_state_crossing (
    .source_clk(rx_clk), .source_reset(rx_reset), .source_domain_reset(retrain), .source_load(1'b1),
    .source_data(receive_state), .source_idle(), .source_peer_in_reset(),
    .destination_clk(tx_clk), .destination_reset(tx_link_reset), .destination_domain_reset(lanes_in_reset),
    .destination_data(receive_state_tx), .destination_update()
  );

  // Receive queues into the core
  logic [QUEUES-1:0] rxq_popped, rxq_dropped;
  logic              core_in_reset_rx, count_malformed_core;
  logic [1:0]        count_cut_core;

  if (KIND == 0) begin : requester_lanes
    // Header lanes of ports 0 and 1 and of fences
    logic [2:0]       lane_loaded, lane_popped;
    logic [2:0][96:0] lane_entry;

    for (genvar q = 0; q < 3; q++) begin : lanes
      link_rx_header_lane #(.WIDTH(97)) lane (
        .write_clk(rx_clk), .write_reset(rx_reset), .write_enable(lane_write[q]),
        .write_data(lane_data), .publish(lane_publish[q]), .write_used(lane_used[q]),
        .read_clk(core_clk), .read_reset(core_link_reset), .read_hold(core_hold),
        .out_valid(lane_valid[q]), .out_ready(lane_ready[q]), .out_data(lane_entry[q]),
        .out_loaded(lane_loaded[q])
      );

      assign lane_header[q] = lane_entry[q][95:0];
      assign lane_long[q]   = lane_entry[q][96];
      assign lane_popped[q] = lane_valid[q] && lane_ready[q];
    end

    // Payload queues of ports 0 and 1
    logic [1:0] payload_cut;

    for (genvar p = 0; p < 2; p++) begin : payloads
      link_rx_payload_queue payload (
        .write_clk(rx_clk), .write_reset(rx_reset), .write_enable(payload_write[p]),
        .write_data(payload_word), .publish(payload_publish[p]), .rewind(payload_rewind[p]),
        .write_used(payload_used[p]),
        .read_clk(core_clk), .read_reset(core_link_reset), .read_hold(core_hold),
        .header_loaded(lane_loaded[p] && lane_long[p]), .header_popped(lane_popped[p] && lane_long[p]),
        .out_valid(payload_valid[p]), .out_ready(payload_ready[p]), .out_data(payload_data[p]),
        .out_last(payload_last[p]), .count_cut(payload_cut[p])
      );
    end

    assign count_cut_core = payload_cut;
    assign queue_free     = '0;

    logic unused_queues;
    assign unused_queues = ^{queue_write, queue_data, queue_last, lane_loaded[2], lane_popped[2]};
    assign rxq_valid      = '0;
    assign rxq_data       = '0;
    assign rxq_last       = '0;
    assign rxq_popped     = '0;
    assign rxq_dropped    = '0;

    // Count malformed frames as a Gray count that crosses into the core counter
    logic [3:0] malformed_count, malformed_gray;

    always_ff @(posedge rx_clk or posedge rx_reset) begin
      if (rx_reset) begin
        malformed_count <= '0;
        malformed_gray  <= '0;
      end else if (count_malformed_rx) begin
        malformed_count <= malformed_count + 1'b1;
        malformed_gray  <= (malformed_count + 1'b1) ^ ((malformed_count + 1'b1) >> 1);
      end
    end

    count_follower malformed_follower (
      .clk(core_clk), .reset(core_link_reset), .hold(1'b0), .count_gray(malformed_gray), .step(count_malformed_core)
    );

    // Frames published while the core is in reset wait for it in their lanes
    logic core_in_reset;

    always_ff @(posedge core_clk or posedge core_link_reset) begin
      if (core_link_reset) core_in_reset <= 1'b1;
      else                 core_in_reset <= core_hold;
    end

    sync_bits #(.RESET_VALUE(1'b1)) core_in_reset_synchronizer (
      .clk(rx_clk), .reset(rx_reset), .d(core_in_reset), .q(core_in_reset_rx)
    );
  end else begin : fabric_queues
    logic [QUEUES-1:0][9:0]  rxq_frames, rxq_free_count;
    logic [QUEUES-1:0][8:0]  rxq_addr;
    logic [QUEUES-1:0][35:0] rxq_word;
    logic [QUEUES-1:0]       rxq_core_in_reset;

    for (genvar q = 0; q < QUEUES; q++) begin : receive_queues
      async_frame_fifo #(.WIDTH(36), .ADDR_WIDTH(9)) crossing (
        .write_clk(rx_clk), .write_reset(rx_reset), .write_domain_reset(retrain),
        .write_valid(queue_write[q]), .write_ready(), .write_data(queue_data),
        .write_last(queue_last), .write_abort(1'b0), .write_free(queue_free[q]),
        .write_peer_in_reset(rxq_core_in_reset[q]),
        .read_clk(core_clk), .read_reset(core_link_reset), .read_domain_reset(core_hold),
        .read_frames(rxq_frames[q]), .read_addr(rxq_addr[q]), .read_data(rxq_word[q]),
        .read_free_count(rxq_free_count[q]), .read_peer_in_reset()
      );

      link_rx_queue_reader reader (
        .clk(core_clk), .reset(core_link_reset), .flush(core_hold),
        .read_frames(rxq_frames[q]), .read_addr(rxq_addr[q]), .read_data(rxq_word[q]),
        .read_free_count(rxq_free_count[q]),
        .out_valid(rxq_valid[q]), .out_ready(rxq_ready[q]), .out_data(rxq_data[q]),
        .out_last(rxq_last[q]), .frame_popped(rxq_popped[q]), .frame_dropped(rxq_dropped[q])
      );
    end

    // A fabric link has no third queue
    assign rxq_valid[2] = 1'b0;
    assign rxq_data[2]  = '0;
    assign rxq_last[2]  = 1'b0;

    // Frames committed while the core is in reset wait for it in the queue
    assign core_in_reset_rx = &rxq_core_in_reset;

    assign lane_valid           = '0;
    assign lane_header          = '0;
    assign lane_long            = '0;
    assign payload_valid        = '0;
    assign payload_data         = '0;
    assign payload_last         = '0;
    assign lane_used            = '0;
    assign payload_used         = '0;
    assign count_malformed_core = 1'b0;
    assign count_cut_core       = '0;
  end

  // Receive counters
  logic [RX_COUNTERS-1:0][2:0] rx_increment;

  always_comb begin
    rx_increment                    = '0;
    rx_increment[RX_COMMITTED]      = 3'(count_committed);
    rx_increment[RX_CRC_ERRORS]     = 3'(count_crc_error);
    rx_increment[RX_NAKS_REQUESTED] = 3'(count_nak);
    rx_increment[RX_DUPLICATES]     = 3'(count_duplicate);
    rx_increment[RX_SEQUENCE_GAPS]  = 3'(count_gap);
    rx_increment[RX_QUEUE_FULL]     = 3'(count_queue_full);
    rx_increment[RX_UNKNOWN_TYPES]  = 3'(count_unknown);
    rx_increment[RX_BAD_CONTROL]    = 3'(bad_control);
    rx_increment[RX_CODE_ERRORS]    = 3'($countones(lane_code_error));
    rx_increment[RX_DISPARITY_ERRS] = 3'($countones(lane_disparity_error));
    rx_increment[RX_RETRAINS]       = 3'(count_retrain);
    rx_increment[RX_OVERRUNS]       = 3'(overrun);
    rx_increment[RX_STRAY_COLUMNS]  = 3'(stray_column);
    rx_increment[RX_CORE_IN_RESET]  = 3'(count_committed && core_in_reset_rx);
    rx_increment[RX_DESKEW_FAULTS]  = 3'(deskew_fault);
  end

  event_counters #(.COUNT(RX_COUNTERS)) receive_counters (
    .clk(rx_clk), .reset(rx_reset), .increment(rx_increment), .counters(rx_counters)
  );

  // Transmit domain
  logic        clock_lost_tx, count_lost_clock;

  link_clock_monitor clock_monitor (
    .rx_clk(rx_clk), .rx_reset(rx_reset), .tx_clk(tx_clk), .tx_reset(tx_link_reset),
    .lost(clock_lost_tx), .count_lost(count_lost_clock)
  );

  sync_bits clock_lost_synchronizer (
    .clk(rx_clk), .reset(rx_reset), .d(clock_lost_tx), .q(clock_lost_rx)
  );

  // Core to transmit crossing
  logic        cross_write_valid, cross_write_ready, cross_write_last, cross_write_abort;
  logic [35:0] cross_write_data;
  logic        tx_in_reset_core, core_in_reset_tx, count_malformed;
  logic [9:0]  cross_frames, cross_free_count;
  logic [8:0]  cross_addr;
  logic [35:0] cross_data;

  // Read crossing of a fabric link, and the counts that order the write crossing behind it
  logic [6:0]  decided_count, decided_next, freed_next;
  logic        read_waiting, read_done;
  logic [4:0]  read_word;
  logic [31:0] read_data;

  if (KIND == 1) begin : fabric_reads
    link_read_crossing read_crossing (
      .core_clk(core_clk), .core_reset(core_link_reset), .core_hold(core_hold),
      .core_domain_reset(core_reset),
      .read_valid(read_valid), .read_ready(read_ready), .read_header(read_header),
      .read_decide(read_decide),
      .decided_count(decided_count), .decided_next(decided_next), .freed_count(),
      .freed_next(freed_next),
      .tx_clk(tx_clk), .tx_reset(tx_link_reset),
      .frame_waiting(read_waiting), .word_index(read_word), .word_data(read_data),
      .frame_done(read_done)
    );
  end else begin : no_reads
    assign read_ready    = 1'b0;
    assign decided_count = '0;
    assign decided_next  = '0;
    assign freed_next    = '0;
    assign read_waiting  = 1'b0;
    assign read_data     = '0;

    logic unused_reads;
    assign unused_reads = ^{read_valid, read_header, read_decide, read_word, read_done};
  end

  link_tx_writer #(.HOLD(KIND == 1)) writer (
    .clk(core_clk), .reset(core_link_reset), .domain_reset(core_hold), .peer_in_reset(tx_in_reset_core),
    .txq_valid(txq_valid), .txq_ready(txq_ready), .txq_data(txq_data), .txq_last(txq_last),
    .txq_class(txq_class),
    .decided_count(decided_count), .decided_next(decided_next), .freed_next(freed_next),
    .write_valid(cross_write_valid), .write_ready(cross_write_ready), .write_data(cross_write_data),
    .write_last(cross_write_last), .write_abort(cross_write_abort), .count_malformed(count_malformed)
  );

  async_frame_fifo #(.WIDTH(36), .ADDR_WIDTH(9), .REGISTERED(1'b1)) transmit_crossing (
    .write_clk(core_clk), .write_reset(core_link_reset), .write_domain_reset(core_hold),
    .write_valid(cross_write_valid), .write_ready(cross_write_ready), .write_data(cross_write_data),
    .write_last(cross_write_last), .write_abort(cross_write_abort), .write_free(),
    .write_peer_in_reset(tx_in_reset_core),
    .read_clk(tx_clk), .read_reset(tx_link_reset), .read_domain_reset(lanes_in_reset),
    .read_frames(cross_frames), .read_addr(cross_addr), .read_data(cross_data),
    .read_free_count(cross_free_count), .read_peer_in_reset(core_in_reset_tx)
  );

  // New-frame source: the crossing itself, or the three fabric queues
  logic        source_ready, source_pool, source_active, source_done, source_done_long;
  logic [4:0]  source_word;
  logic [31:0] source_data;

  if (KIND == 0) begin : requester_source
    link_tx_fifo_source source (
      .clk(tx_clk), .reset(tx_link_reset),
      .read_frames(cross_frames), .read_addr(cross_addr), .read_data(cross_data),
      .read_free_count(cross_free_count),
      .source_ready(source_ready), .source_word(source_word), .source_data(source_data),
      .source_done(source_done), .source_done_long(source_done_long)
    );
    assign source_pool        = 1'b0;
    assign tx_queues_nonempty = {2'b00, source_ready};
  end else begin : fabric_source
    logic [1:0] queue_nonempty;

    link_tx_sorter source (
      .clk(tx_clk), .reset(tx_link_reset),
      .read_frames(cross_frames), .read_addr(cross_addr), .read_data(cross_data),
      .read_free_count(cross_free_count),
      .source_ready(source_ready), .source_pool(source_pool),
      .source_active(source_active), .source_word(source_word), .source_data(source_data),
      .source_done(source_done),
      .queue_nonempty(queue_nonempty)
    );
    assign tx_queues_nonempty = {queue_nonempty, read_waiting};
  end

  // Credit totals this endpoint grants
  logic [GRANT_POOLS-1:0][11:0] grant_core, grant_tx, grant_total;

  // Let the totals cross during a core reset, because they restart at the pool sizes as it starts
  handshake_register #(.WIDTH(GRANT_POOLS * 12)) grant_crossing (
    .source_clk(core_clk), .source_reset(core_link_reset), .source_domain_reset(1'b0), .source_load(1'b1),
    .source_data(grant_core), .source_idle(), .source_peer_in_reset(),
    .destination_clk(tx_clk), .destination_reset(tx_link_reset), .destination_domain_reset(lanes_in_reset),
    .destination_data(grant_tx), .destination_update()
  );

  logic       departed;
  logic [3:0] departed_type;

  if (KIND == 0) begin : requester_grants
    // Pools 3 and 4 are granted at the read rate, pool 7 returns as responses leave here. The
    // grants keep their state through a transmit reset, as the other totals do.
    logic [1:0][11:0] rate_total_tx;
    logic [11:0]      pool7;
    logic             responses_before_epoch, response_departed;
    logic             grants_hold;
    logic [1:0]       read_received;
    logic [1:0][1:0]  read_received_mark;
    logic             pool7_return;

    // Count dropped reads with the published ones. The commit takes one frame at a time, so the
    // two pulses never meet.
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        read_received[p]      = read_published[p] || read_dropped[p];
        read_received_mark[p] = read_published[p] ? read_published_mark[p] : read_dropped_mark;
      end
    end

    link_read_rate_grant rate_grant (
      .rx_clk(rx_clk), .rx_reset(rx_reset),
      .read_published(read_received), .read_published_mark(read_received_mark),
      .epoch(epoch), .core_in_reset(core_hold), .epoch_rx(epoch_rx), .core_in_reset_rx(core_in_reset_rx_grant),
      .tx_clk(tx_clk), .tx_reset(tx_link_reset),
      .rate_total_tx(rate_total_tx)
    );

    // A request dropped at the commit returns its other credits: pools 0, 1, 2, 5, 6 and 8 through
    // the core's totals, pool 7 here
    link_drop_credit drop_credit (
      .rx_clk(rx_clk), .rx_reset(rx_reset),
      .dropped(request_dropped), .dropped_type(request_dropped_type), .dropped_port(request_dropped_port),
      .dropped_mark(read_dropped_mark), .epoch_rx(epoch_rx), .core_in_reset_rx(core_in_reset_rx_grant),
      .core_clk(core_clk), .core_reset(core_link_reset), .core_hold(core_hold), .core_return(credit_return),
      .tx_clk(tx_clk), .tx_reset(tx_link_reset), .tx_hold(core_in_reset_tx), .tx_return(pool7_return)
    );

    assign grants_hold = core_in_reset_tx;
    assign grant_core  = grant_total_core;

    // Return no pool 7 credit for a response that leaves between a core reset and the EPOCH
    // that follows it. Its read was taken before the reset, because the host sends no read
    // with the new mark before it has EPOCH, and the host discards the counts of such reads.
    assign response_departed = departed && (departed_type == MSG_READ_RESP || departed_type == MSG_FLUSH_DONE);

    always_ff @(posedge tx_clk or posedge tx_link_reset) begin
      if (tx_link_reset) begin
        pool7                  <= 12'd12;
        responses_before_epoch <= 1'b0;
      end else if (grants_hold) begin
        pool7                  <= 12'd12;
        responses_before_epoch <= 1'b1;
      end else begin
        pool7 <= pool7 + 12'(response_departed && !responses_before_epoch) + 12'(pool7_return);
        if (departed && departed_type == MSG_EPOCH) responses_before_epoch <= 1'b0;
      end
    end

    always_comb begin
      grant_total    = grant_tx;
      grant_total[3] = rate_total_tx[0];
      grant_total[4] = rate_total_tx[1];
      grant_total[7] = pool7;
    end

    // The classifier returns the queue credits of a requester link
    logic unused_popped;
    assign unused_popped = ^{rxq_popped, lane_ready, payload_ready};
  end else begin : fabric_grants
    // Receive queue pools, returned as the core pops frames, flushed ones included
    logic [1:0][11:0] popped_total;

    always_ff @(posedge core_clk or posedge core_link_reset) begin
      if (core_link_reset) begin
        popped_total[0] <= 12'd32;
        popped_total[1] <= 12'd24;
      end else begin
        popped_total[0] <= popped_total[0] + 12'(rxq_popped[0]);
        popped_total[1] <= popped_total[1] + 12'(rxq_popped[1]);
      end
    end

    assign grant_core  = popped_total;
    assign grant_total = grant_tx;

    // The totals of a fabric link restart only with the whole-bridge reset
    assign epoch_rx               = '0;
    assign core_in_reset_rx_grant = 1'b0;

    // A fabric link grants no read rate and returns no credit as frames leave or are dropped
    logic unused_reads_received;
    assign unused_reads_received = ^{read_published, read_published_mark, read_dropped, read_dropped_mark,
                                     departed, departed_type, request_dropped, request_dropped_type,
                                     request_dropped_port};
    assign credit_return = '0;
  end

  // Totals as granted to the far end since its last restart
  logic [GRANT_POOLS-1:0][11:0] grant_sent;

  always_ff @(posedge tx_clk or posedge tx_link_reset) begin
    if (tx_link_reset) grant_sent <= '0;
    else for (int p = 0; p < GRANT_POOLS; p++) grant_sent[p] <= grant_total[p] - receive_state_tx.credit_offset[p];
  end

  // Sender
  logic            column_push;
  logic [3:0][9:0] column_minus, column_plus;
  logic [3:0]      column_flips;
  logic            column_idle, column_continues;
  logic [4:0]      column_count, busy_count;
  logic            underflow;
  logic            count_frame, count_replayed, count_nak_received, count_timeout;
  logic            count_stale;
  logic            count_ack_sent, count_nak_sent, count_credit_sent;

  link_tx_sender #(.GRANT_POOLS(GRANT_POOLS)) sender (
    .clk(tx_clk), .reset(tx_link_reset), .lanes_in_reset(lanes_in_reset),
    .queue_ready(source_ready), .queue_pool(source_pool),
    .queue_active(source_active), .queue_word(source_word), .queue_data(source_data),
    .queue_done(source_done), .queue_done_long(source_done_long),
    .read_waiting(read_waiting), .read_word(read_word), .read_data(read_data), .read_done(read_done),
    .ack_seq(receive_state_tx.ack_seq), .ack_count(receive_state_tx.ack_count),
    .nak_seq(receive_state_tx.nak_seq), .nak_count(receive_state_tx.nak_count),
    .control_waiting(control_waiting), .control_nak(control_nak), .control_seq(control_head_seq),
    .control_take(control_take),
    .far_total(receive_state_tx.far_total),
    .synced(receive_state_tx.synced), .far_restart_count(receive_state_tx.far_restart_count),
    .far_repeat_count(receive_state_tx.far_repeat_count), .far_sync_seq(receive_state_tx.far_sync_seq),
    .far_sync_cleared(receive_state_tx.far_sync_cleared),
    .grant_total(grant_sent),
    .column_count(column_count), .busy_count(busy_count), .column_push(column_push), .column_minus(column_minus),
    .column_plus(column_plus), .column_flips(column_flips), .column_idle(column_idle),
    .column_continues(column_continues),
    .departed(departed), .departed_type(departed_type),
    .replaying(tx_replaying), .credit_waiting(tx_credit_wait),
    .count_frame(count_frame), .count_replayed(count_replayed), .count_nak_received(count_nak_received),
    .count_timeout(count_timeout), .count_stale(count_stale), .count_ack_sent(count_ack_sent),
    .count_nak_sent(count_nak_sent), .count_credit_sent(count_credit_sent)
  );

  link_tx_lanes transmit_lanes (
    .clk(tx_clk), .reset(lanes_reset), .lanes_in_reset(lanes_in_reset),
    .column_push(column_push), .column_minus(column_minus), .column_plus(column_plus),
    .column_flips(column_flips), .column_idle(column_idle), .column_continues(column_continues),
    .column_count(column_count), .busy_count(busy_count), .bits(tx_bits), .underflow(underflow)
  );

  // Transmit counters
  logic [TX_COUNTERS-1:0][2:0] tx_increment;

  always_comb begin
    tx_increment                   = '0;
    tx_increment[TX_FRAMES]        = 3'(count_frame);
    tx_increment[TX_REPLAYED]      = 3'(count_replayed);
    tx_increment[TX_NAKS_RECEIVED] = 3'(count_nak_received);
    tx_increment[TX_TIMEOUTS]      = 3'(count_timeout);
    tx_increment[TX_STALE_ACKS]    = 3'(count_stale);
    tx_increment[TX_ACKS_SENT]     = 3'(count_ack_sent);
    tx_increment[TX_NAKS_SENT]     = 3'(count_nak_sent);
    tx_increment[TX_CREDITS_SENT]  = 3'(count_credit_sent);
    tx_increment[TX_UNDERFLOWS]    = 3'(underflow);
    tx_increment[TX_LOST_CLOCKS]   = 3'(count_lost_clock);
  end

  event_counters #(.COUNT(TX_COUNTERS)) transmit_counters (
    .clk(tx_clk), .reset(tx_link_reset), .increment(tx_increment), .counters(tx_counters)
  );

  // Core domain
  sync_bits link_up_synchronizer (
    .clk(core_clk), .reset(core_link_reset), .d(rx_up), .q(link_up)
  );

  logic [CORE_COUNTERS-1:0][2:0] core_increment;

  always_comb begin
    core_increment                 = '0;
    core_increment[CORE_MALFORMED] = 3'(count_malformed) + 3'(count_malformed_core);
    core_increment[CORE_FLUSHED]   = 3'($countones(rxq_dropped)) + 3'($countones(count_cut_core));
  end

  event_counters #(.COUNT(CORE_COUNTERS)) core_event_counters (
    .clk(core_clk), .reset(core_link_reset), .increment(core_increment), .counters(core_counters)
  );

endmodule
