// Receive counters and events of one link
module receive_monitor #(
  parameter int LINK = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [14:0][15:0] counters,
  output logic [1:0]        event_toggle,

  input  logic              snapshot_request,
  output logic              snapshot_acknowledge,
  input  logic              mgmt_clk,
  input  logic              mgmt_reset,
  input  logic [7:0]        counter_read_index,
  output logic [31:0]       counter_read_data,
  output logic              counter_read_hit
);

  // Errors: CRC errors, bad control words and code errors. Code errors can count up to
  // four in one cycle, so three low bits are watched. Drops: types this direction does
  // not carry.
  logic [8:0] watched, watched_last;
  logic       dropped_last;
  logic [1:0] pulse;

  assign watched = {counters[8][2:0], counters[7][2:0], counters[1][2:0]};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      watched_last <= '0;
      dropped_last <= 1'b0;
      pulse        <= '0;
    end else begin
      watched_last <= watched;
      dropped_last <= counters[6][0];
      pulse        <= {counters[6][0] != dropped_last, watched != watched_last};
    end
  end

  event_toggle #(
    .N (2)
  ) u_events (
    .clk    (clk),
    .reset  (reset),
    .pulse  (pulse),
    .toggle (event_toggle)
  );

  // Snapshot of the 15 counters at 32 * LINK
  function automatic logic [8*15-1:0] counter_indices();
    logic [8*15-1:0] list;
    for (int i = 0; i < 15; i++) list[8*i +: 8] = 8'(32 * LINK + i);
    return list;
  endfunction

  // Counter bank: at most four code errors a cycle over 2 * 15 + 2 cycles
  localparam int TAIL = 8;

  logic [14:0][TAIL-1:0] tails;
  logic [14:0][15:0]     unused_high;

  always_comb begin
    for (int i = 0; i < 15; i++) tails[i] = counters[i][TAIL-1:0];
    for (int i = 0; i < 15; i++) unused_high[i] = {counters[i][15:TAIL], TAIL'(0)};
  end

  logic unused_counters;
  assign unused_counters = ^unused_high;

  counter_bank #(
    .N     (15),
    .INDEX (counter_indices()),
    .WIDTH (16),
    .RATE  (4),
    .TAIL  (TAIL)
  ) u_snapshot (
    .clk                  (clk),
    .reset                (reset),
    .clear                (1'b0),
    .tails                (tails),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .changed              (),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data),
    .read_hit             (counter_read_hit)
  );

endmodule
