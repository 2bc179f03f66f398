// DP16KD model for runs of the synthesized netlist
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "AUTO",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
  input  wire DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  wire ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0, DIB17, DIB16,
  input  wire DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  wire DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
  input  wire ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
  output wire DOA4, DOA3, DOA2, DOA1, DOA0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10,
  output wire DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  // The netlists of this design use the same width on both ports, no initial values and no
  // inverted clocks, and the model covers only that. Words of 9, 18 and 36 bits share one
  // 18,432-bit array, and words of 1, 2 and 4 bits a 16,384-bit one.
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B) $fatal(1, "DP16KD model: port widths %0d and %0d differ", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB") $fatal(1, "DP16KD model: inverted clocks are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD model: only chip select 0b000 is modelled");
    if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
         INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
         INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
         INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
         INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
         INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
         INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
         INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0)
      $fatal(1, "DP16KD model: initial values are not modelled");
  end

  localparam int WIDTH = DATA_WIDTH_A;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                     DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                     DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // The four-state run starts the array and registers unknown (START_BIT 1'bx).
`ifndef START_BIT
  `define START_BIT 1'b0
`endif
  logic [18431:0] memory = {18432{`START_BIT}};
  logic [17:0]    latch_a = {18{`START_BIT}}, latch_b = {18{`START_BIT}};
  logic [17:0]    out_a = {18{`START_BIT}}, out_b = {18{`START_BIT}};
  logic [35:0]    latch_wide = {36{`START_BIT}}, out_wide = {36{`START_BIT}};

  // Spoil the bits that a write with an unknown enable or address may have changed
  task automatic spoil(input logic [13:0] address, input logic [35:0] data, input int width);
    int base;
    logic [35:0] mask;
    if ($isunknown(address)) begin
      memory = 'x;
      return;
    end
    base = first_bit(address);
    mask = write_mask(address);
    for (int i = 0; i < width; i++)
      if (mask[i] !== 1'b0 && memory[base + i] !== data[i]) memory[base + i] = 1'bx;
  endtask

  // Map a port address to its first bit and the write enables to a bit mask
  function automatic int first_bit(input logic [13:0] address);
    case (WIDTH)
      36:      return 36 * int'(address[13:5]);
      18:      return 18 * int'(address[13:4]);
      9:       return 9 * int'(address[13:3]);
      4:       return 4 * int'(address[13:2]);
      2:       return 2 * int'(address[13:1]);
      default: return int'(address);
    endcase
  endfunction

  function automatic logic [35:0] write_mask(input logic [13:0] address);
    case (WIDTH)
      36:      return {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
      18:      return {18'd0, {9{address[1]}}, {9{address[0]}}};
      default: return {36{1'b1}} >> (36 - WIDTH);
    endcase
  endfunction

  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire write_a  = CEA && WEA && select_a;
  wire write_b  = CEB && WEB && select_b && WIDTH != 36;
  wire read_b   = CEB && select_b;
  wire read_a   = CEA && select_a && WIDTH != 36;

  // Read the old word on both ports, then write, so a read in the cycle of a write of the
  // other port sees the word before it. A port's own read in a write cycle follows its mode.
  always @(posedge CLKA) begin
    int base;
    logic [35:0] word, mask, data;
    base = first_bit(ada);
    if (WIDTH == 36) begin
      data = {dib, dia};
      mask = write_mask(ada);
      if (write_a === 1'b1 && !$isunknown(ada)) begin
        for (int i = 0; i < 36; i++) if (mask[i]) memory[base + i] <= data[i];
      end else if (write_a !== 1'b0) begin
        spoil(ada, data, 36);
      end
    end else begin
      data = 36'(dia);
      mask = write_mask(ada);
      for (int i = 0; i < 36; i++) word[i] = i < WIDTH ? memory[base + i] : 1'b0;
      if ($isunknown(ada)) word = 'x;
      if (RSTA && RESETMODE == "SYNC")
        latch_a <= '0;
      else if (read_a)
        latch_a <= (write_a && WRITEMODE_A == "WRITETHROUGH") ? 18'((data & mask) | (36'(word) & ~mask)) :
                   (write_a && WRITEMODE_A == "NORMAL") ? latch_a : 18'(word);
      else if ($isunknown(read_a))
        latch_a <= 'x;
      if (write_a === 1'b1 && !$isunknown(ada)) begin
        for (int i = 0; i < WIDTH; i++) if (mask[i]) memory[base + i] <= data[i];
      end else if (write_a !== 1'b0) begin
        spoil(ada, data, WIDTH);
      end
    end
  end

  always @(posedge CLKB) begin
    int base;
    logic [35:0] word, mask, data;
    base = first_bit(adb);
    for (int i = 0; i < 36; i++) word[i] = i < WIDTH ? memory[base + i] : 1'b0;
    if ($isunknown(adb)) word = 'x;
    if (WIDTH == 36) begin
      if (RSTB && RESETMODE == "SYNC") latch_wide <= '0;
      else if (read_b) latch_wide <= word;
      else if ($isunknown(read_b)) latch_wide <= 'x;
    end else begin
      data = 36'(dib);
      mask = write_mask(adb);
      if (RSTB && RESETMODE == "SYNC")
        latch_b <= '0;
      else if (read_b)
        latch_b <= (write_b && WRITEMODE_B == "WRITETHROUGH") ? 18'((data & mask) | (word & ~mask)) :
                   (write_b && WRITEMODE_B == "NORMAL") ? latch_b : 18'(word);
      else if ($isunknown(read_b))
        latch_b <= 'x;
      if (write_b === 1'b1 && !$isunknown(adb)) begin
        for (int i = 0; i < WIDTH; i++) if (mask[i]) memory[base + i] <= data[i];
      end else if (write_b !== 1'b0) begin
        spoil(adb, data, WIDTH);
      end
    end
  end

  // Output registers
  always @(posedge CLKA) if (OCEA) out_a <= RSTA && RESETMODE == "SYNC" ? '0 : latch_a;
  always @(posedge CLKB) if (OCEB) begin
    out_b    <= RSTB && RESETMODE == "SYNC" ? '0 : latch_b;
    out_wide <= RSTB && RESETMODE == "SYNC" ? '0 : latch_wide;
  end

  // An asynchronous reset clears the outputs while it is high
  wire clear_a = RSTA && RESETMODE == "ASYNC";
  wire clear_b = RSTB && RESETMODE == "ASYNC";

  wire [17:0] doa = WIDTH == 36 ? (clear_b ? 18'd0 : REGMODE_B == "OUTREG" ? out_wide[17:0] : latch_wide[17:0])
                                : (clear_a ? 18'd0 : REGMODE_A == "OUTREG" ? out_a : latch_a);
  wire [17:0] dob = WIDTH == 36 ? (clear_b ? 18'd0 : REGMODE_B == "OUTREG" ? out_wide[35:18] : latch_wide[35:18])
                                : (clear_b ? 18'd0 : REGMODE_B == "OUTREG" ? out_b : latch_b);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
