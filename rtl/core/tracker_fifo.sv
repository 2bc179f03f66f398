// Tracker queue
module tracker_fifo #(
  parameter  int WIDTH   = 8,
  parameter  int DEPTH   = 4,
  localparam int POINTER = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] next_data,
  output logic [POINTER:0] count
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [POINTER:0] write_pointer;
  logic [POINTER:0] read_pointer;

  always_ff @(posedge clk) begin
    if (push) memory[write_pointer[POINTER-1:0]] <= push_data;
  end

  // pointers carry a wrap bit, so the fill is their difference
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + (POINTER + 1)'(1);
      if (pop)  read_pointer  <= read_pointer + (POINTER + 1)'(1);
    end
  end

  assign count     = write_pointer - read_pointer;
  assign out_valid = write_pointer != read_pointer;
  assign out_data  = memory[read_pointer[POINTER-1:0]];
  assign next_data = memory[read_pointer[POINTER-1:0] + POINTER'(1)];

endmodule
