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

  localparam int REQUEST_BITS = 70;

  // Arbitration stage: the routed register and one spare register per input. An input
  // is ready when its spare is empty, and that flag is a register, so neither a ready
  // from the slice side nor the other input's valid reaches a classifier.
  logic [1:0][REQUEST_BITS-1:0] incoming;
  logic [1:0][REQUEST_BITS-1:0] spare;
  logic [1:0]                   spare_valid;
  logic [1:0]                   spare_empty;
  logic [1:0]                   spare_next;
  logic [1:0]                   offered;
  logic [1:0]                   candidate;
  logic                         last_grant;
  logic                         load;
  logic                         grant;
  logic                         routed_valid;
  logic                         routed_ready;
  logic [REQUEST_BITS-1:0]      routed;

  for (genvar i = 0; i < 2; i++) begin : g_incoming
    assign incoming[i] = {in_kind[i], in_requester[i], in_seq[i], in_line[i], in_slot[i]};
  end

  // An input offers only while its spare is empty, so its spare is always the older request
  assign in_ready  = rst ? 2'b00 : spare_empty;
  assign offered   = in_valid & in_ready;
  assign candidate = spare_valid | offered;

  // Alternate between the inputs when both have a request
  assign load  = !routed_valid || routed_ready;
  assign grant = candidate[1] && (!candidate[0] || !last_grant);

  // Park an offered request that does not go on, release a spare that does
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      spare_next[i] = spare_valid[i];
      if (load && grant == 1'(i)) spare_next[i] = 1'b0;
      else if (offered[i])        spare_next[i] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (offered[i]) spare[i] <= incoming[i];

    if (rst) begin
      routed_valid <= 1'b0;
      spare_valid  <= '0;
      spare_empty  <= '0;
      last_grant   <= 1'b1;
    end else begin
      spare_valid <= spare_next;
      spare_empty <= ~spare_next;
      if (load) begin
        routed_valid <= |candidate;
        if (|candidate) begin
          last_grant <= grant;
          routed     <= spare_valid[grant] ? spare[grant] : incoming[grant];
        end
      end
    end
  end

  // Output stage: a skid buffer of the request register and one spare. The slice decides
  // its ready late in the cycle and sits far from the classifiers, so its ready may only
  // reach these registers, which can then be placed next to it. This stage adds one cycle.
  logic                    output_spare_valid;
  logic                    output_spare_next;
  logic [REQUEST_BITS-1:0] output_spare;
  logic                    routed_taken;
  logic                    output_load;

  assign routed_taken      = routed_valid && routed_ready;
  assign output_load       = !req_valid || req_ready;
  assign output_spare_next = output_spare_valid ? !output_load : routed_taken && !output_load;

  always_ff @(posedge clk) begin
    if (routed_taken) output_spare <= routed;
    if (output_load)
      {req_kind, req_requester, req_seq, req_line, req_slot} <= output_spare_valid ? output_spare : routed;

    if (rst) begin
      req_valid          <= 1'b0;
      output_spare_valid <= 1'b0;
      routed_ready       <= 1'b0;
    end else begin
      if (output_load) req_valid <= output_spare_valid || routed_taken;
      output_spare_valid <= output_spare_next;
      routed_ready       <= !output_spare_next;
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
