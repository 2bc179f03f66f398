// Port request router
module port_router
  import bridge_pkg::*;
#(
  parameter int TOKENS       = 2,
  parameter int TOKEN_PERIOD = 29
) (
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

  localparam int REQUEST_BITS = 70;

  // Input queues of two requests. Every request enters a register before the choice,
  // because the classifiers lie across the die from the router, and the ready is a
  // register, so neither the slice's ready nor the other input's valid reaches a classifier.
  logic [1:0][REQUEST_BITS-1:0] incoming;
  logic [1:0][REQUEST_BITS-1:0] head;
  logic [1:0][REQUEST_BITS-1:0] second;
  logic [1:0][1:0]              queued;
  logic [1:0][1:0]              queued_next;
  logic [1:0]                   room;
  logic [1:0]                   offered;
  logic [1:0]                   taken;
  logic [1:0]                   head_valid;
  logic [1:0]                   head_paced;
  logic [1:0]                   candidate;
  logic                         last_grant;
  logic                         grant;
  logic                         pick;

  for (genvar i = 0; i < 2; i++) begin : g_incoming
    assign incoming[i] = {in_kind[i], in_requester[i], in_seq[i], in_line[i], in_slot[i]};
  end

  assign in_ready = rst ? 2'b00 : room;
  assign offered  = in_valid & in_ready;

  // Pace reads and flushes
  logic [1:0][1:0] tokens;
  logic [1:0][4:0] token_timer;

  for (genvar i = 0; i < 2; i++) begin : g_head
    assign head_valid[i] = queued[i] != 2'd0;
    assign head_paced[i] = head[i][REQUEST_BITS-1 -: 2] != KIND_WRITE && tokens[i] == 2'd0;
    assign candidate[i]  = head_valid[i] && !head_paced[i];
  end

  // Output stage: the request register and one spare. The slice decides its ready late in
  // the cycle, so its ready reaches only these registers and the choice is made a cycle
  // ahead from the registered room.
  logic                    output_spare_valid;
  logic [REQUEST_BITS-1:0] output_spare;
  logic                    output_load;
  logic [REQUEST_BITS-1:0] picked;

  assign output_load = !req_valid || req_ready;

  // Alternate between the inputs when both have a request that may pass
  assign grant  = candidate[1] && (!candidate[0] || !last_grant);
  assign pick   = !output_spare_valid && |candidate;
  assign picked = head[grant];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      taken[i]       = pick && grant == 1'(i);
      queued_next[i] = queued[i] + 2'(offered[i]) - 2'(taken[i]);
    end
  end

  // Move the second request up as the head leaves, and put a new one behind the last
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (taken[i]) head[i] <= second[i];
      if (offered[i] && (queued[i] == 2'd0 || (queued[i] == 2'd1 && taken[i]))) head[i] <= incoming[i];
      if (offered[i] && (queued[i] == 2'd2 || (queued[i] == 2'd1 && !taken[i]))) second[i] <= incoming[i];
    end

    if (pick && !output_load) output_spare <= picked;

    // Load the output only with a request, and clear it in reset. The slice captures these
    // fields in every cycle, and a head that was never written would carry unknown bits
    // into its compares.
    if (rst)
      {req_kind, req_requester, req_seq, req_line, req_slot} <= '0;
    else if (output_load && (output_spare_valid || pick))
      {req_kind, req_requester, req_seq, req_line, req_slot} <= output_spare_valid ? output_spare : picked;

    if (rst) begin
      queued             <= '0;
      room               <= 2'b11;
      last_grant         <= 1'b1;
      req_valid          <= 1'b0;
      output_spare_valid <= 1'b0;
    end else begin
      queued <= queued_next;
      for (int i = 0; i < 2; i++) room[i] <= queued_next[i] != 2'd2;
      if (pick) last_grant <= grant;
      if (output_load) req_valid <= output_spare_valid || pick;
      output_spare_valid <= output_spare_valid ? !output_load : pick && !output_load;
    end
  end

  // Refill each link's tokens, one every period while the link is below the limit
  logic [1:0] token_used;

  for (genvar i = 0; i < 2; i++) begin : g_pacer
    assign token_used[i] = pick && grant == 1'(i) && picked[REQUEST_BITS-1 -: 2] != KIND_WRITE;

    always_ff @(posedge clk) begin
      if (rst) begin
        tokens[i]      <= 2'(TOKENS);
        token_timer[i] <= '0;
      end else begin
        if (tokens[i] == 2'(TOKENS) && !token_used[i]) begin
          token_timer[i] <= '0;
        end else if (token_timer[i] == 5'(TOKEN_PERIOD - 1)) begin
          token_timer[i] <= '0;
          tokens[i]      <= tokens[i] + 2'd1 - 2'(token_used[i]);
        end else begin
          token_timer[i] <= token_timer[i] + 5'd1;
          tokens[i]      <= tokens[i] - 2'(token_used[i]);
        end
      end
    end
  end

  // Counters, one cycle behind their events
  logic [1:0] event_taken;
  logic       event_stall;

  always_ff @(posedge clk) begin
    event_taken <= offered;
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
