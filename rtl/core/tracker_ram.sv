// Tracker table RAM
module tracker_ram #(
  parameter  int WIDTH   = 8,
  parameter  int DEPTH   = 4096,
  localparam int ADDRESS = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               write_enable,
  input  logic [ADDRESS-1:0] write_address,
  input  logic [WIDTH-1:0]   write_data,
  input  logic [ADDRESS-1:0] read_address,
  output logic [WIDTH-1:0]   read_data
);

  // The slice never relies on the data read in the cycle of a write to the same word.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    array_data <= memory[read_address];
  end

  // register the array output in the fabric to keep the block RAM clock-to-output alone in its cycle
  always_ff @(posedge clk) read_data <= array_data;

endmodule
