// Counter snapshot of one clock domain
module counter_snapshot #(
  parameter int             N     = 1,
  parameter logic [8*N-1:0] INDEX = '0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [N-1:0][31:0]  counters,
  input  logic                snapshot_request,
  output logic                snapshot_acknowledge,

  input  logic                mgmt_clk,
  input  logic                mgmt_reset,
  input  logic [7:0]          read_index,
  output logic [31:0]         read_data,
  output logic                read_hit
);

  localparam int PW = N > 1 ? $clog2(N) : 1;
  localparam int TW = PW + 1;

  // Map every counter index to {hit, position} at elaboration. INDEX[8p+7:8p]
  // is the index of counters[p].
  function automatic logic [256*TW-1:0] build_table();
    logic [256*TW-1:0] table_value;
    table_value = '0;
    for (int p = 0; p < N; p++) table_value[TW*INDEX[8*p +: 8] +: TW] = {1'b1, PW'(p)};
    return table_value;
  endfunction

  localparam logic [256*TW-1:0] TABLE = build_table();

  for (genvar p = 0; p < N; p++) begin : index_check
    for (genvar q = 0; q < p; q++) begin : pair
      if (INDEX[8*p +: 8] == INDEX[8*q +: 8]) begin : duplicate
        $error("counter_snapshot: index %0d listed twice", INDEX[8*p +: 8]);
      end
    end
  end

  // Copy every counter in one cycle when the request toggle changes. The copy enable is a
  // register of its own, because it fans out to every shadow bit.
  logic               request_sync;
  logic               copy;
  logic [N-1:0][31:0] shadow;

  sync_bits request_synchronizer (
    .clk(clk), .reset(reset), .d(snapshot_request), .q(request_sync)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      copy                 <= 1'b0;
      snapshot_acknowledge <= 1'b0;
      shadow               <= '0;
    end else begin
      copy <= request_sync != snapshot_acknowledge && !copy;
      if (copy) begin
        snapshot_acknowledge <= request_sync;
        shadow               <= counters;
      end
    end
  end

  // Read the shadow from mgmt_clk. The shadow holds still from the capture
  // until the next request, which the management side sends only after it
  // has seen the acknowledge, so this path needs no synchronizer.
  logic [PW-1:0] position;
  logic          hit;

  always_ff @(posedge mgmt_clk or posedge mgmt_reset) begin
    if (mgmt_reset) begin
      position  <= '0;
      hit       <= 1'b0;
      read_data <= '0;
      read_hit  <= 1'b0;
    end else begin
      {hit, position} <= TABLE[TW*read_index +: TW];
      read_hit        <= hit;
      read_data       <= hit ? shadow[position] : '0;
    end
  end

endmodule
