// Requester link response router
module response_router (
  input  logic             clk,
  input  logic             rst,

  // sources: fabric link 0, fabric link 1, frontier
  input  logic [2:0]       src_valid,
  output logic [2:0]       src_ready,
  input  logic [2:0][31:0] src_data,
  input  logic [2:0]       src_last,

  // requester link transmit stream
  output logic             txq_valid,
  input  logic             txq_ready,
  output logic [31:0]      txq_data,
  output logic             txq_last,

  output logic [31:0]      count_fabric0,
  output logic [31:0]      count_fabric1,
  output logic [31:0]      count_frontier
);

  logic       locked;
  logic [1:0] current;
  logic [1:0] last_source;
  logic [1:0] grant;
  logic       grant_valid;
  logic [1:0] source;
  logic       advance;
  logic       pop;

  // Pick the next source in turn after the last one served
  always_comb begin
    grant       = '0;
    grant_valid = 1'b0;
    for (int k = 2; k >= 0; k--) begin
      logic [1:0] candidate;
      candidate = 2'((32'(last_source) + 1 + k) % 3);
      if (src_valid[candidate]) begin
        grant       = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  assign source  = locked ? current : grant;
  assign advance = !rst && (!txq_valid || txq_ready);
  assign pop     = advance && src_valid[source] && (locked || grant_valid);

  always_comb begin
    src_ready = '0;
    src_ready[source] = advance && (locked || grant_valid);
  end

  // Pass whole messages through one output register
  always_ff @(posedge clk) begin
    if (rst) begin
      locked      <= 1'b0;
      last_source <= 2'd2;
      txq_valid   <= 1'b0;
    end else begin
      if (advance) txq_valid <= pop;
      if (pop) begin
        txq_data <= src_data[source];
        txq_last <= src_last[source];
        locked   <= !src_last[source];
        current  <= source;
        if (!locked) last_source <= source;
      end
    end
  end

  // Count messages by source, one cycle behind
  logic [2:0] event_first;

  always_ff @(posedge clk) begin
    event_first <= '0;
    if (pop && !locked) event_first[source] <= 1'b1;

    if (rst) begin
      count_fabric0  <= '0;
      count_fabric1  <= '0;
      count_frontier <= '0;
    end else begin
      count_fabric0  <= count_fabric0 + 32'(event_first[0]);
      count_fabric1  <= count_fabric1 + 32'(event_first[1]);
      count_frontier <= count_frontier + 32'(event_first[2]);
    end
  end

endmodule
