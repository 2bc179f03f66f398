// Transmit counters of the four links
module transmit_monitor (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [3:0][9:0][15:0] counters,

  input  logic                 snapshot_request,
  output logic                 snapshot_acknowledge,
  input  logic                 mgmt_clk,
  input  logic                 mgmt_reset,
  input  logic [7:0]           counter_read_index,
  output logic [31:0]          counter_read_data,
  output logic                 counter_read_hit
);

  // Snapshot of counter i of link k at 32k + 16 + i
  function automatic logic [8*40-1:0] counter_indices();
    logic [8*40-1:0] list;
    for (int link = 0; link < 4; link++) for (int i = 0; i < 10; i++) list[8*(10*link + i) +: 8] = 8'(32*link + 16 + i);
    return list;
  endfunction

  // Counter bank: at most one event a cycle over 2 * 40 + 2 cycles
  localparam int TAIL = 7;

  logic [39:0][TAIL-1:0] tails;
  logic [39:0][15:0]     unused_high;

  always_comb begin
    for (int link = 0; link < 4; link++) for (int i = 0; i < 10; i++) tails[10*link + i] = counters[link][i][TAIL-1:0];
    for (int link = 0; link < 4; link++) for (int i = 0; i < 10; i++) unused_high[10*link + i] = {counters[link][i][15:TAIL], TAIL'(0)};
  end

  logic unused_counters;
  assign unused_counters = ^unused_high;

  counter_bank #(
    .N     (40),
    .INDEX (counter_indices()),
    .WIDTH (16),
    .RATE  (1),
    .TAIL  (TAIL),
    .BLOCK (1'b1)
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
