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

  logic [3:0][9:0][31:0] wide;

  always_comb begin
    for (int link = 0; link < 4; link++) for (int i = 0; i < 10; i++) wide[link][i] = 32'(counters[link][i]);
  end

  counter_snapshot #(
    .N     (40),
    .INDEX (counter_indices())
  ) u_snapshot (
    .clk                  (clk),
    .reset                (reset),
    .counters             (wide),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data),
    .read_hit             (counter_read_hit)
  );

endmodule
