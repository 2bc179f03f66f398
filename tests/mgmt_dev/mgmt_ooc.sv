// Management port with core-side cells, for out-of-context timing
module mgmt_ooc (
  input  logic               clk,
  input  logic               core_clk,
  input  logic               reset,

  input  logic [7:0]         bus_ad_sample,
  input  logic               bus_ale_sample,
  input  logic               bus_rd_n_sample,
  input  logic               bus_wr_n_sample,
  output logic [7:0]         bus_ad_out,
  output logic               bus_ad_drive,
  output logic               bus_int_n,

  input  logic [4:0]         reset_cause,
  output logic [4:0]         reset_cause_clear,
  output logic               bridge_reset_request,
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
  input  logic               core_ready,
  input  logic [5:0]         core_flags,
  input  logic [9:0]         other_event_toggle,
  output logic [6:1]         snapshot_request,
  input  logic [6:1]         snapshot_acknowledge,
  output logic [7:0]         counter_read_index,
  input  logic [6:1][31:0]   counter_read_data,
  input  logic [6:1]         counter_read_hit,
  input  logic               delay_loaded,
  output logic [35:0]        delay_move,
  output logic               delay_direction,

  input  logic [55:0][31:0]  core_counters,
  input  logic [1:0]         core_epoch,
  input  logic [6:0]         core_events,
  output logic [15:0]        core_timeout,
  output logic               core_timeout_update,
  output logic               core_domain_reset,
  output logic               core_request_sync
);

  // Core counters: link core sides, classifiers, frontiers and tracker slices
  function automatic logic [447:0] core_index();
    logic [447:0] list;
    int               n;
    n = 0;
    for (int k = 0; k < 4; k++) for (int i = 0; i < 2; i++) begin list[8*n +: 8] = 8'(32'h1C + 32 * k + i); n++; end
    for (int c = 0; c < 2; c++) for (int i = 0; i < 8; i++) begin list[8*n +: 8] = 8'(32'h80 + 16 * c + i); n++; end
    for (int c = 0; c < 2; c++) for (int i = 0; i < 4; i++) begin list[8*n +: 8] = 8'(32'hA0 + 16 * c + i); n++; end
    for (int p = 0; p < 2; p++) for (int i = 0; i < 12; i++) begin list[8*n +: 8] = 8'(32'hC0 + 16 * p + i); n++; end
    return list;
  endfunction

  localparam logic [447:0] CORE_INDEX = core_index();

  logic        mgmt_bridge_reset;
  logic        core_bridge_reset;
  logic        epoch_request, epoch_acknowledge;
  logic [1:0]  epoch_data;
  logic        timeout_request, timeout_acknowledge;
  logic [15:0] timeout_data;
  logic [6:0]  core_event_toggle;
  logic [6:0]  domain_reset_all, domain_in_reset_all, snapshot_request_all, snapshot_acknowledge_all;
  logic [6:0]  counter_read_hit_all;
  logic [6:0][31:0] counter_read_data_all;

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
    .timeout_request      (timeout_request),
    .timeout_data         (timeout_data),
    .timeout_acknowledge  (timeout_acknowledge),
    .event_toggle         ({core_event_toggle[6:5], other_event_toggle[9:6], core_event_toggle[4],
                            other_event_toggle[5:2], core_event_toggle[3:2], core_event_toggle[1],
                            other_event_toggle[1:0], core_event_toggle[0]}),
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
    .value       (core_timeout),
    .update      (core_timeout_update)
  );

  config_sender #(
    .WIDTH (2)
  ) epoch_sender (
    .clk         (core_clk),
    .reset       (core_bridge_reset),
    .load        (1'b1),
    .value       (core_epoch),
    .request     (epoch_request),
    .data        (epoch_data),
    .acknowledge (epoch_acknowledge),
    .busy        ()
  );

  counter_snapshot #(
    .N     (56),
    .INDEX (CORE_INDEX)
  ) core_snapshot (
    .clk                  (core_clk),
    .reset                (core_bridge_reset),
    .counters             (core_counters),
    .snapshot_request     (snapshot_request_all[0]),
    .snapshot_acknowledge (snapshot_acknowledge_all[0]),
    .mgmt_clk             (clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data_all[0]),
    .read_hit             (counter_read_hit_all[0])
  );

  event_toggle #(
    .N (7)
  ) core_event_toggles (
    .clk    (core_clk),
    .reset  (core_bridge_reset),
    .pulse  (core_events),
    .toggle (core_event_toggle)
  );

endmodule
