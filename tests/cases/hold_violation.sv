// Hold check test design
module hold_violation (
  input  logic clock,
  input  logic data_in,
  output logic late_out,
  output logic early_out
);

  // Delay a copy of the clock through four LUTs, so the path back into the clock domain
  // sees its capture edge about 4 ns early and misses hold.
  logic [4:0] delayed;

  assign delayed[0] = clock;

  for (genvar i = 0; i < 4; i++) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
      .A(delayed[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[i + 1])
    );
  end

  logic first, second, third;

  always_ff @(posedge clock)      first  <= data_in;
  always_ff @(posedge clock)      second <= first;
  always_ff @(posedge delayed[4]) third  <= second;
  always_ff @(posedge clock)      early_out <= third;

  assign late_out = second;

endmodule
