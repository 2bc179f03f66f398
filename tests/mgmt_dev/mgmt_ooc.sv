// Management port with core-side cells, for out-of-context timing
module mgmt_ooc (
  input  logic               clk,
  input  logic               core_clk,
  input  logic               ref_clk,
  input  logic               reset_n,

  input  logic [7:0]         bus_ad_sample,
  input  logic               bus_ale_sample,
  input  logic               bus_rd_n_sample,
  input  logic               bus_wr_n_sample,
  output logic [7:0]         bus_ad_out,
  output logic               bus_ad_drive,
  output logic               bus_int_n,

  output logic [4:0]         reset_cause,
  output logic [6:1]         domain_reset_request,
  input  logic [6:1]         domain_in_reset,
  input  logic [2:0]         pll_locked,
  input  logic               startup_done,
  input  logic [3:0]         rx_heartbeat,
  input  logic [3:0]         link_aligned,
  input  logic [3:0]         link_replaying,
  input  logic [3:0]         link_credit_wait,
  input  logic [3:0]         link_nak_wait,
  input  logic [15:0]        lane_aligned,
  input  logic [9:0]         other_event_toggle,
  output logic [6:1]         snapshot_request,
  input  logic [6:1]         snapshot_acknowledge,
  output logic [7:0]         counter_read_index,
  input  logic [6:1][31:0]   counter_read_data,
  input  logic [6:1]         counter_read_hit,
  input  logic               delay_loaded,
  output logic [35:0]        delay_move,
  output logic               delay_direction,

  input  logic [1:0][7:0][31:0] classifier_counters,
  input  logic [1:0][3:0][31:0] frontier_counters,
  input  logic [1:0][7:0][31:0] slice_counters,
  input  logic [1:0][31:0]      slice_long_probes,
  input  logic [1:0][3:0][31:0] retention_counters,
  input  logic [1:0][31:0]      retention_bad_payload,
  input  logic [3:0][1:0][15:0] link_counters,
  input  logic [1:0][4:0][31:0] transmit_counters,
  input  logic [1:0]         request_stalled,
  input  logic [1:0]         request_released,
  input  logic [1:0]         request_refused,
  input  logic [1:0]         stall_full,
  input  logic [1:0]         overflow_full,
  input  logic [1:0]         no_free_entry,
  input  logic [1:0]         tables_ready,
  input  logic [1:0]         protocol_error,
  input  logic [1:0]         message_valid,
  input  logic [1:0]         message_ready,
  input  logic [1:0][3:0]    message_type,
  input  logic [1:0]         message_last,
  input  logic [1:0]         core_epoch,
  output logic [15:0]        core_timeout,
  output logic               core_timeout_update,
  output logic               core_domain_reset,
  output logic               core_request_sync
);

  logic        mgmt_bridge_reset;
  logic        core_bridge_reset;
  logic        epoch_request, epoch_acknowledge, epoch_in_reset;
  logic [1:0]  epoch_data;
  logic        timeout_request, timeout_acknowledge, timeout_in_reset;
  logic [15:0] timeout_data;
  logic [6:0]  core_event_toggle;
  logic        reset;
  logic        core_ready;
  logic [5:0]  core_flags;
  logic [4:0]  reset_cause_clear;
  logic        bridge_reset_request;
  logic [6:0]  domain_reset_all, domain_in_reset_all, snapshot_request_all, snapshot_acknowledge_all;
  logic [6:0]  counter_read_hit_all;
  logic [6:0][31:0] counter_read_data_all;

  reset_controller reset_control (
    .ref_clk              (ref_clk),
    .reset_n              (reset_n),
    .pll_locked           (pll_locked),
    .mgmt_clk             (clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .bridge_reset_request (bridge_reset_request),
    .cause_clear          (reset_cause_clear),
    .bridge_reset         (reset),
    .reset_cause          (reset_cause)
  );

  reset_sync mgmt_reset_sync (.clk(clk), .async_reset(reset), .sync_reset(mgmt_bridge_reset));

  assign domain_reset_request     = domain_reset_all[6:1];
  assign domain_in_reset_all      = {domain_in_reset, core_domain_reset};
  assign snapshot_request         = snapshot_request_all[6:1];
  assign counter_read_data_all[6:1] = counter_read_data;
  assign counter_read_hit_all[6:1]  = counter_read_hit;
  assign snapshot_acknowledge_all[6:1] = snapshot_acknowledge;

  mgmt_port port (
    .clk                  (clk),
    .bridge_reset         (mgmt_bridge_reset),
    .mgmt_reset           (),
    .bus_ad_sample        (bus_ad_sample),
    .bus_ale_sample       (bus_ale_sample),
    .bus_rd_n_sample      (bus_rd_n_sample),
    .bus_wr_n_sample      (bus_wr_n_sample),
    .bus_ad_out           (bus_ad_out),
    .bus_ad_drive         (bus_ad_drive),
    .bus_int_n            (bus_int_n),
    .reset_cause          (reset_cause),
    .reset_cause_clear    (reset_cause_clear),
    .bridge_reset_request (bridge_reset_request),
    .domain_reset_request (domain_reset_all),
    .domain_in_reset      (domain_in_reset_all),
    .pll_locked           (pll_locked),
    .startup_done         (startup_done),
    .rx_heartbeat         (rx_heartbeat),
    .link_aligned         (link_aligned),
    .link_replaying       (link_replaying),
    .link_credit_wait     (link_credit_wait),
    .link_nak_wait        (link_nak_wait),
    .lane_aligned         (lane_aligned),
    .core_ready           (core_ready),
    .core_flags           (core_flags),
    .epoch_request        (epoch_request),
    .epoch_data           (epoch_data),
    .epoch_acknowledge    (epoch_acknowledge),
    .epoch_in_reset       (epoch_in_reset),
    .timeout_request      (timeout_request),
    .timeout_data         (timeout_data),
    .timeout_acknowledge  (timeout_acknowledge),
    .timeout_receiver_in_reset (timeout_in_reset),
    .event_toggle         ({other_event_toggle[9], core_event_toggle[6:5], other_event_toggle[8:1],
                            core_event_toggle[4:2], other_event_toggle[0], core_event_toggle[1:0]}),
    .snapshot_request     (snapshot_request_all),
    .snapshot_acknowledge (snapshot_acknowledge_all),
    .counter_read_index   (counter_read_index),
    .counter_read_data    (counter_read_data_all),
    .counter_read_hit     (counter_read_hit_all),
    .delay_loaded         (delay_loaded),
    .delay_move           (delay_move),
    .delay_direction      (delay_direction)
  );

  // Core-side cells
  domain_reset_control core_reset_control (
    .clk                (core_clk),
    .bridge_reset_async (reset),
    .request            (domain_reset_all[0]),
    .bridge_reset       (core_bridge_reset),
    .request_sync       (core_request_sync),
    .domain_reset       (core_domain_reset)
  );

  config_receiver #(
    .WIDTH       (16),
    .RESET_VALUE (16'd1000)
  ) timeout_receiver (
    .clk         (core_clk),
    .reset       (core_bridge_reset),
    .hold        (core_domain_reset),
    .request     (timeout_request),
    .data        (timeout_data),
    .acknowledge (timeout_acknowledge),
    .in_reset    (timeout_in_reset),
    .value       (core_timeout),
    .update      (core_timeout_update)
  );

  config_sender #(
    .WIDTH (2)
  ) epoch_sender (
    .clk         (core_clk),
    .reset       (core_bridge_reset),
    .hold        (core_domain_reset),
    .load        (1'b1),
    .value       (core_epoch),
    .request     (epoch_request),
    .data        (epoch_data),
    .acknowledge (epoch_acknowledge),
    .receiver_in_reset (epoch_in_reset),
    .busy        ()
  );

  core_monitor monitor (
    .clk                   (core_clk),
    .core_reset            (core_domain_reset),
    .bridge_reset          (core_bridge_reset),
    .classifier_counters   (classifier_counters),
    .frontier_counters     (frontier_counters),
    .slice_counters        (slice_counters),
    .slice_long_probes     (slice_long_probes),
    .retention_counters    (retention_counters),
    .retention_bad_payload (retention_bad_payload),
    .link_counters         (link_counters),
    .transmit_counters     (transmit_counters),
    .request_stalled       (request_stalled),
    .request_released      (request_released),
    .request_refused       (request_refused),
    .stall_full            (stall_full),
    .overflow_full         (overflow_full),
    .no_free_entry         (no_free_entry),
    .tables_ready          (tables_ready),
    .protocol_error        (protocol_error),
    .epoch_valid           (message_valid),
    .epoch_ready           (message_ready),
    .epoch_type            (message_type),
    .epoch_last            (message_last),
    .core_ready            (core_ready),
    .core_flags            (core_flags),
    .event_toggle          (core_event_toggle),
    .snapshot_request      (snapshot_request_all[0]),
    .snapshot_acknowledge  (snapshot_acknowledge_all[0]),
    .mgmt_clk              (clk),
    .mgmt_reset            (mgmt_bridge_reset),
    .counter_read_index    (counter_read_index),
    .counter_read_data     (counter_read_data_all[0]),
    .counter_read_hit      (counter_read_hit_all[0])
  );

endmodule
