// DP16KD model check
module dp16kd_tb;
  timeunit 1ns;
  timeprecision 1ns;

  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [13:0] write_address = '0;
  logic [13:0] read_address = '0;
  logic [17:0] write_data = '0;
  wire  [17:0] read_data;
  int          failures = 0;

  always #5 clk = ~clk;

  // Port A writes and port B reads, 18 bits wide, without output registers
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) ram (
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]), .DIA5(write_data[5]),
    .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]), .DIA1(write_data[1]), .DIA0(write_data[0]),
    .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]), .ADA10(write_address[10]),
    .ADA9(write_address[9]), .ADA8(write_address[8]), .ADA7(write_address[7]), .ADA6(write_address[6]),
    .ADA5(write_address[5]), .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
    .ADA1(write_address[1]), .ADA0(write_address[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_enable), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0),
    .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0),
    .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
    .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
    .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(), .DOA8(), .DOA7(),
    .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .DOB17(read_data[17]), .DOB16(read_data[16]), .DOB15(read_data[15]), .DOB14(read_data[14]),
    .DOB13(read_data[13]), .DOB12(read_data[12]), .DOB11(read_data[11]), .DOB10(read_data[10]),
    .DOB9(read_data[9]), .DOB8(read_data[8]), .DOB7(read_data[7]), .DOB6(read_data[6]), .DOB5(read_data[5]),
    .DOB4(read_data[4]), .DOB3(read_data[3]), .DOB2(read_data[2]), .DOB1(read_data[1]), .DOB0(read_data[0])
  );

  // Write one word at address bits 13:4, with both byte enables (bits 1:0) set
  task automatic write_word(input logic [9:0] word, input logic enable, input logic [17:0] data);
    @(negedge clk);
    write_address = {word, 4'b0011};
    write_enable  = enable;
    write_data    = data;
    @(negedge clk);
    write_enable  = 1'b0;
  endtask

  task automatic check_word(input logic [9:0] word, input logic [17:0] expected, input string what);
    @(negedge clk);
    read_address = {word, 4'b0000};
    @(negedge clk);
    if (read_data !== expected) begin
      $display("dp16kd-model: FAILED, %s: word %0d reads %h, expected %h", what, word, read_data, expected);
      failures++;
    end else begin
      $display("dp16kd-model: %s: word %0d reads %h", what, word, read_data);
    end
  endtask

  initial begin
    // known writes
    write_word(10'd16, 1'b1, 18'h15555);
    write_word(10'd17, 1'b1, 18'h0F0F0);
    check_word(10'd16, 18'h15555, "known write");

    // an unknown enable spoils the bits that the write would change
    write_word(10'd16, 1'bx, 18'h15554);
    check_word(10'd16, 18'b01_0101_0101_0101_010x, "write with an unknown enable");

    // an unknown address may reach every word
    @(negedge clk);
    write_address = 14'bxxxx_xxxx_xx_0011;
    write_enable  = 1'b1;
    write_data    = 18'h00000;
    @(negedge clk);
    write_enable  = 1'b0;
    write_address = '0;
    check_word(10'd17, {18{1'bx}}, "write with an unknown address");

    if (failures != 0) $fatal(1, "dp16kd-model: FAILED, %0d checks", failures);
    $display("dp16kd-model: passed");
    $finish;
  end
endmodule
