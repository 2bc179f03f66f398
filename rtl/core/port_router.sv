// Port request router
module port_router (
  input  logic             clk,
  input  logic             rst,

  // requests from the classifiers of requester links 0 and 1
  input  logic [1:0]       in_valid,
  output logic [1:0]       in_ready,
  input  logic [1:0][1:0]  in_kind,
  input  logic [1:0][5:0]  in_requester,
  input  logic [1:0][15:0] in_seq,
  input  logic [1:0][39:0] in_line,
  input  logic [1:0][5:0]  in_slot,

  // tracker slice request port
  output logic             req_valid,
  input  logic             req_ready,
  output logic [1:0]       req_kind,
  output logic [5:0]       req_requester,
  output logic [15:0]      req_seq,
  output logic [39:0]      req_line,
  output logic [5:0]       req_slot,

  output logic [31:0]      count_link0,
  output logic [31:0]      count_link1,
  output logic [31:0]      count_stall_cycles
);

  // Alternate between the classifiers when both have a request
  logic last_grant;
  logic load;
  logic grant;

  assign load  = !rst && (!req_valid || req_ready);
  assign grant = in_valid[1] && (!in_valid[0] || !last_grant);

  assign in_ready[0] = load && !grant;
  assign in_ready[1] = load && grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid  <= 1'b0;
      last_grant <= 1'b1;
    end else if (load) begin
      req_valid <= |in_valid;
      if (|in_valid) begin
        last_grant    <= grant;
        req_kind      <= in_kind[grant];
        req_requester <= in_requester[grant];
        req_seq       <= in_seq[grant];
        req_line      <= in_line[grant];
        req_slot      <= in_slot[grant];
      end
    end
  end

  // Counters, one cycle behind their events
  logic [1:0] event_taken;
  logic       event_stall;

  always_ff @(posedge clk) begin
    event_taken <= in_valid & in_ready;
    event_stall <= req_valid && !req_ready;

    if (rst) begin
      count_link0        <= '0;
      count_link1        <= '0;
      count_stall_cycles <= '0;
    end else begin
      count_link0        <= count_link0 + 32'(event_taken[0]);
      count_link1        <= count_link1 + 32'(event_taken[1]);
      count_stall_cycles <= count_stall_cycles + 32'(event_stall);
    end
  end

endmodule
