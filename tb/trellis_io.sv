// TRELLIS_IO model for Verilator runs of the netlist
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  // An unconnected T reads 0 here, so an output buffer without one always drives.
  if (DIR == "INPUT") begin : input_buffer
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_buffer
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_buffer
    assign B = T ? 1'bz : I;
    assign O = B;
  end
endmodule
