// Level synchronizer
module sync_bits #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit is synchronized on its own, so only levels and Gray codes may pass
  logic [STAGES-1:0][WIDTH-1:0] chain;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) chain <= {STAGES{RESET_VALUE}};
    else       chain <= {chain[STAGES-2:0], d};
  end

  assign q = chain[STAGES-1];

endmodule
