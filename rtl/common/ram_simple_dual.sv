// Simple dual-port RAM, two clocks
module ram_simple_dual #(
  parameter int WIDTH      = 36,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  write_clk,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [WIDTH-1:0]      write_data,

  input  logic                  read_clk,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] memory [2**ADDR_WIDTH];
  logic [WIDTH-1:0] memory_out;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_addr] <= write_data;
  end

  // Register the block RAM output once more, so no logic follows the slow RAM output.
  // read_data appears two read_clk edges after read_addr.
  always_ff @(posedge read_clk) begin
    memory_out <= memory[read_addr];
    read_data  <= memory_out;
  end

endmodule
