// Block RAM with registered output
module ram_registered #(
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

  // read_data appears two read_clk edges after read_addr, as in ram_simple_dual
`ifdef SYNTHESIS
  // Tiles of 1,024 x 18 whose read port has its own output register, so the slow RAM output
  // reaches no fabric logic; the write port uses CEA as write enable and both byte enables
  localparam int TILES = (WIDTH + 17) / 18;

  logic [18*TILES-1:0] write_wide, read_wide;
  logic [9:0]          write_word, read_word;

  assign write_wide = (18*TILES)'(write_data);
  assign write_word = 10'(write_addr);
  assign read_word  = 10'(read_addr);
  assign read_data  = read_wide[WIDTH-1:0];

  if (ADDR_WIDTH > 10) begin : too_deep
    $error("ram_registered holds at most 1,024 words");
  end

  for (genvar t = 0; t < TILES; t++) begin : tiles
    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
    ) block (
      .CLKA(write_clk), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b0), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_word[9]), .ADA12(write_word[8]), .ADA11(write_word[7]), .ADA10(write_word[6]),
      .ADA9(write_word[5]), .ADA8(write_word[4]), .ADA7(write_word[3]), .ADA6(write_word[2]),
      .ADA5(write_word[1]), .ADA4(write_word[0]),
      .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
      .DIA17(write_wide[18*t+17]), .DIA16(write_wide[18*t+16]), .DIA15(write_wide[18*t+15]),
      .DIA14(write_wide[18*t+14]), .DIA13(write_wide[18*t+13]), .DIA12(write_wide[18*t+12]),
      .DIA11(write_wide[18*t+11]), .DIA10(write_wide[18*t+10]), .DIA9(write_wide[18*t+9]),
      .DIA8(write_wide[18*t+8]), .DIA7(write_wide[18*t+7]), .DIA6(write_wide[18*t+6]),
      .DIA5(write_wide[18*t+5]), .DIA4(write_wide[18*t+4]), .DIA3(write_wide[18*t+3]),
      .DIA2(write_wide[18*t+2]), .DIA1(write_wide[18*t+1]), .DIA0(write_wide[18*t+0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
      .CLKB(read_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_word[9]), .ADB12(read_word[8]), .ADB11(read_word[7]), .ADB10(read_word[6]),
      .ADB9(read_word[5]), .ADB8(read_word[4]), .ADB7(read_word[3]), .ADB6(read_word[2]),
      .ADB5(read_word[1]), .ADB4(read_word[0]),
      .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
      .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(read_wide[18*t+17]), .DOB16(read_wide[18*t+16]), .DOB15(read_wide[18*t+15]),
      .DOB14(read_wide[18*t+14]), .DOB13(read_wide[18*t+13]), .DOB12(read_wide[18*t+12]),
      .DOB11(read_wide[18*t+11]), .DOB10(read_wide[18*t+10]), .DOB9(read_wide[18*t+9]),
      .DOB8(read_wide[18*t+8]), .DOB7(read_wide[18*t+7]), .DOB6(read_wide[18*t+6]),
      .DOB5(read_wide[18*t+5]), .DOB4(read_wide[18*t+4]), .DOB3(read_wide[18*t+3]),
      .DOB2(read_wide[18*t+2]), .DOB1(read_wide[18*t+1]), .DOB0(read_wide[18*t+0])
    );
  end
`else
  logic [WIDTH-1:0] memory [2**ADDR_WIDTH];
  logic [WIDTH-1:0] memory_out;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_addr] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    memory_out <= memory[read_addr];
    read_data  <= memory_out;
  end
`endif

endmodule
