// Line code and check function testbench
module codec_tb;

  import bridge_pkg::*;
  import link_base_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL: %s", what);
    end
  endtask

  // legal characters: 256 data and 12 control
  logic [8:0] characters [$];
  bit         legal [2][1024];
  logic [8:0] meaning [2][1024];

  function automatic int longest_run(input logic [19:0] bits);
    int run, best;
    run = 1;
    best = 1;
    for (int i = 1; i < 20; i++) begin
      run = (bits[i] == bits[i-1]) ? run + 1 : 1;
      if (run > best) best = run;
    end
    return best;
  endfunction

  initial begin
    logic [9:0] code, code_b;
    logic       rd, rd_b;
    decoded_t   d;
    encode_parts_t parts;
    int         comma_errors, run_errors;
    logic [15:0] crc;
    logic [7:0]  crc8;
    string       text;

    for (int v = 0; v < 256; v++) characters.push_back({1'b0, 8'(v)});
    for (int y = 0; y < 8; y++) characters.push_back({1'b1, 3'(y), 5'd28});
    characters.push_back({1'b1, 8'hF7});
    characters.push_back({1'b1, 8'hFB});
    characters.push_back({1'b1, 8'hFD});
    characters.push_back({1'b1, 8'hFE});

    // Encode every character in both disparities
    $display("codec: encoding %0d characters", characters.size());
    foreach (characters[i]) begin
      for (int r = 0; r < 2; r++) begin
        code = encode10(characters[i][7:0], characters[i][8], 1'(r));
        check(!legal[r][code], $sformatf("code %b used twice", code));
        legal[r][code] = 1'b1;
        meaning[r][code] = characters[i];
        check(r == 0 ? $countones(code) >= 5 : $countones(code) <= 5,
              $sformatf("disparity of %h rd %0d", characters[i], r));
        check($countones(code) >= 4 && $countones(code) <= 6, "disparity range");
      end

      // Check the disparity flip that the sender takes from the parts: the 6b block is
      // unbalanced when mid_minus is set, the 4b block for y = 0, 4 and 7
      parts = encode_parts(characters[i][7:0], characters[i][8]);
      check(code_unbalanced(encode_join(parts, 1'b0)) ==
            (parts.mid_minus ^ (parts.y == 3'd0 || parts.y == 3'd4 || parts.y == 3'd7)),
            $sformatf("disparity flip of %h from its parts", characters[i]));
    end

    // Decode all 1,024 patterns against the encoded set
    $display("codec: decoding all patterns");
    for (int c = 0; c < 1024; c++) begin
      d = decode10(10'(c));
      check(d.valid_minus == legal[0][c], $sformatf("validity rd- of %b", 10'(c)));
      check(d.valid_plus == legal[1][c], $sformatf("validity rd+ of %b", 10'(c)));
      for (int r = 0; r < 2; r++) begin
        if (legal[r][c]) begin
          check({d.k, d.value} == meaning[r][c], $sformatf("value of %b", 10'(c)));
          rd = (d.sets_rd ? d.rd_after : 1'(r));
          check(rd == (1'(r) ^ code_unbalanced(10'(c))), $sformatf("rd after %b", 10'(c)));
        end
      end
    end

    // Run length and comma position over every pair of characters, K28.7 excluded
    $display("codec: run length and comma position over character pairs");
    comma_errors = 0;
    run_errors = 0;
    foreach (characters[i]) begin
      for (int r = 0; r < 2; r++) begin
        code = encode10(characters[i][7:0], characters[i][8], 1'(r));
        rd_b = 1'(r) ^ code_unbalanced(code);
        foreach (characters[j]) begin
          if (characters[i] == 9'h1FC || characters[j] == 9'h1FC) continue;
          code_b = encode10(characters[j][7:0], characters[j][8], rd_b);
          if (longest_run({code, code_b}) > 5) run_errors++;
          for (int p = 1; p < 10; p++) begin
            if ({code, code_b}[19-p -: 7] == 7'b0011111 || {code, code_b}[19-p -: 7] == 7'b1100000)
              comma_errors++;
          end
        end
      end
    end
    check(run_errors == 0, $sformatf("%0d pairs with a run over 5", run_errors));
    check(comma_errors == 0, $sformatf("%0d pairs with a comma off the boundary", comma_errors));

    // Published code points
    check(encode10(8'hBC, 1'b1, 1'b0) == 10'b0011111010, "K28.5 rd-");
    check(encode10(8'hBC, 1'b1, 1'b1) == 10'b1100000101, "K28.5 rd+");
    check(encode10(8'h3C, 1'b1, 1'b0) == 10'b0011111001, "K28.1 rd-");
    check(encode10(8'hFB, 1'b1, 1'b0) == 10'b1101101000, "K27.7 rd-");
    check(encode10(8'h00, 1'b0, 1'b0) == 10'b1001110100, "D0.0 rd-");
    check(encode10(8'hB5, 1'b0, 1'b0) == 10'b1010101010, "D21.5");
    check(encode10(8'h4A, 1'b0, 1'b1) == 10'b0101010101, "D10.2");
    check(encode10(8'h03, 1'b0, 1'b1) == 10'b1100010100, "D3.0 rd+");
    check(encode10(8'hF7, 1'b0, 1'b0) == 10'b1110100001, "D23.7 rd-");
    check(encode10(8'hF1, 1'b0, 1'b0) == 10'b1000110111, "D17.7 rd-");
    check(encode10(8'hEB, 1'b0, 1'b1) == 10'b1101001000, "D11.7 rd+");

    // CRC-16 and CRC-8 check values
    $display("codec: CRC check values");
    text = "123456789";
    crc = 16'hFFFF;
    crc8 = 8'h00;
    for (int i = 0; i < 9; i++) begin
      crc = crc16_byte(crc, text[i]);
      crc8 = crc8_byte(crc8, text[i]);
    end
    check(crc == 16'h29B1, $sformatf("CRC-16 check value %h", crc));
    check(crc8 == 8'hF4, $sformatf("CRC-8 check value %h", crc8));
    check(crc16_byte(CRC_COLUMN_SEED, 8'hFB) == 16'hFFFF, "column seed");
    crc = crc16_column(CRC_COLUMN_SEED, 32'hFB313233);
    crc = crc16_column(crc, 32'h34353637);
    crc = crc16_pair(crc, 16'h3839);
    check(crc == 16'h29B1, "column steps");
    check(crc16_pair(crc, crc) == 16'h0000, "zero residue with trailer");
    check(crc16_column(16'h1234, 32'hA5C3_0F11) ==
          (crc16_column(16'h1234, 32'h0) ^ crc16_column(16'h0, 32'hA5C3_0F11)), "linearity");

    // Mask forms of the CRC steps against the bitwise functions
    $display("codec: CRC mask forms");
    for (int n = 0; n < 2000; n++) begin
      logic [31:0] data;
      logic [15:0] state;
      data  = $urandom;
      state = 16'($urandom);
      check(crc16_column(state, data) == (crc16_column_state(state) ^ crc16_column_data(data)), "column masks");
      check(crc16_pair(state, data[15:0]) == (crc16_pair_state(state) ^ crc16_pair_data(data[15:0])), "pair masks");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "codec testbench failed");
    $finish;
  end

endmodule
