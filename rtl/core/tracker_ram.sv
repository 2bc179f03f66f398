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

  // The array is cut into slices one block RAM deep and wide (4 bits at 4,096 words,
  // 9 at 2,048). Blocks cascaded in depth, with their output multiplexers, kept the
  // static placer from converging on most seeds.
  localparam int SLICE  = DEPTH > 2048 ? 4 : DEPTH > 1024 ? 9 : 18;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int BITS = s == SLICES - 1 ? WIDTH - s * SLICE : SLICE;

    // The slice never relies on the data read in the cycle of a write to the same word.
    (* no_rw_check *) logic [BITS-1:0] memory [DEPTH];
    logic [BITS-1:0] array_data;

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_address] <= write_data[s*SLICE +: BITS];
      array_data <= memory[read_address];
    end

    // register the array output in the fabric to keep the block RAM clock-to-output alone in its cycle
    always_ff @(posedge clk) read_data[s*SLICE +: BITS] <= array_data;
  end

endmodule
