// Primitive model test
module primitives_tb;
  timeunit 1ps;
  timeprecision 1ps;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("[%0t] FAIL: %s", $time, text);
    end
  endfunction

  // reference clock, 25 MHz
  logic ref_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  // transmit PLL: 300, 150 and 50 MHz from a 600 MHz VCO
  logic tx_pll_300, tx_clk, mgmt_clk, tx_lock;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
            .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_ENABLE("ENABLED"),
            .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_ENABLE("ENABLED"),
            .CLKOS2_DIV(12), .CLKOS2_CPHASE(11), .CLKOS2_ENABLE("ENABLED")) tx_pll (
    .CLKI(ref_clk), .CLKFB(tx_pll_300), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_300), .CLKOS(tx_clk), .CLKOS2(mgmt_clk), .CLKOS3(), .LOCK(tx_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  // core PLL: 90, 120 and 120 MHz shifted by 90 degrees from a 720 MHz VCO
  logic core_clk, sram_clk, sram_cap_clk, core_lock;
  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
            .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_ENABLE("ENABLED"),
            .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_ENABLE("ENABLED"),
            .CLKOS2_DIV(6), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4), .CLKOS2_ENABLE("ENABLED")) core_pll (
    .CLKI(ref_clk), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(sram_clk), .CLKOS2(sram_cap_clk), .CLKOS3(), .LOCK(core_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  logic tx_eclk;
  ECLKSYNCB tx_sync (.ECLKI(tx_pll_300), .STOP(1'b0), .ECLKO(tx_eclk));

  // transmitter: forwarded clock and four lanes of a pseudo-random pattern
  logic [15:0] pattern = 16'hACE1;
  logic [15:0] sent_words[$];
  logic tx_reset = 1'b1;
  always @(posedge tx_clk) begin
    if (!tx_reset) begin
      pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]} ^ 16'h5A3C;
      sent_words.push_back(pattern);
    end
  end

  logic forwarded_clock;
  logic [3:0] lane_pin;
  ODDRX2F clock_out (.SCLK(tx_clk), .ECLK(tx_eclk), .RST(tx_reset), .D0(1'b1), .D1(1'b0), .D2(1'b1),
                     .D3(1'b0), .Q(forwarded_clock));
  for (genvar lane = 0; lane < 4; lane++) begin : transmit
    ODDRX2F gear (.SCLK(tx_clk), .ECLK(tx_eclk), .RST(tx_reset), .D0(pattern[4*lane]),
                  .D1(pattern[4*lane + 1]), .D2(pattern[4*lane + 2]), .D3(pattern[4*lane + 3]),
                  .Q(lane_pin[lane]));
  end

  // receiver: quarter-period clock shift, edge clock, divided clock, delayed lanes
  logic dll_code, dll_lock, shifted_clock, rx_eclk, rx_clk;
  logic rx_reset = 1'b1;
  DDRDLLA dll (.CLK(tx_eclk), .RST(!tx_lock), .UDDCNTLN(1'b1), .FREEZE(1'b0), .DDRDEL(dll_code),
               .LOCK(dll_lock), .DCNTL7(), .DCNTL6(), .DCNTL5(), .DCNTL4(), .DCNTL3(), .DCNTL2(),
               .DCNTL1(), .DCNTL0());
  DLLDELD clock_shift (.A(forwarded_clock), .DDRDEL(dll_code), .LOADN(1'b1), .MOVE(1'b0),
                       .DIRECTION(1'b0), .Z(shifted_clock), .CFLAG());
  ECLKSYNCB rx_sync (.ECLKI(shifted_clock), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(rx_eclk), .RST(rx_reset), .ALIGNWD(1'b0), .CDIVX(rx_clk));

  logic [15:0] received;
  logic [15:0] received_words[$];
  for (genvar lane = 0; lane < 4; lane++) begin : receive
    logic delayed;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(4 * lane)) delay (.A(lane_pin[lane]), .LOADN(1'b1),
             .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
    IDDRX2F gear (.D(delayed), .SCLK(rx_clk), .ECLK(rx_eclk), .RST(rx_reset), .ALIGNWD(1'b0),
                  .Q0(received[4*lane]), .Q1(received[4*lane + 1]), .Q2(received[4*lane + 2]),
                  .Q3(received[4*lane + 3]));
  end
  always @(posedge rx_clk) if (!rx_reset) received_words.push_back(received);

  // clock measurements
  function automatic real period_of(input realtime first, input realtime last, input int cycles);
    return (last - first) / real'(cycles);
  endfunction

  task automatic measure(input int which, input real expected_ps, input string name);
    realtime first;
    realtime last;
    case (which)
      0: begin @(posedge tx_eclk); first = $realtime; repeat (300) @(posedge tx_eclk); end
      1: begin @(posedge tx_clk); first = $realtime; repeat (300) @(posedge tx_clk); end
      2: begin @(posedge mgmt_clk); first = $realtime; repeat (100) @(posedge mgmt_clk); end
      3: begin @(posedge core_clk); first = $realtime; repeat (180) @(posedge core_clk); end
      4: begin @(posedge sram_clk); first = $realtime; repeat (240) @(posedge sram_clk); end
      default: begin @(posedge forwarded_clock); first = $realtime; repeat (300) @(posedge forwarded_clock); end
    endcase
    last = $realtime;
    check((last - first) / real'(which == 2 ? 100 : which == 3 ? 180 : which == 4 ? 240 : 300) > expected_ps - 1.0 &&
          (last - first) / real'(which == 2 ? 100 : which == 3 ? 180 : which == 4 ? 240 : 300) < expected_ps + 1.0,
          $sformatf("%s period %0.2f ps, expected %0.2f", name,
                    (last - first) / real'(which == 2 ? 100 : which == 3 ? 180 : which == 4 ? 240 : 300), expected_ps));
  endtask

  initial begin
    realtime tx_rise;
    realtime shifted_rise;
    int offset;
    int matched;
    int best;

    $display("primitive model test");
    wait (tx_lock && core_lock);
    $display("[%0t] PLLs locked", $time);
    check($realtime < 10.0e6, "PLLs lock within 10 us");
    measure(0, 3333.33, "transmit edge clock");
    measure(1, 6666.67, "transmit clock");
    measure(2, 20000.0, "management clock");
    measure(3, 11111.11, "core clock");
    measure(4, 8333.33, "SRAM clock");

    // the 150 MHz rising edges fall on 300 MHz rising edges
    @(posedge tx_clk);
    check(tx_eclk === 1'b1, "transmit clock aligned with the edge clock");

    // the shifted capture clock lags the SRAM clock by a quarter period
    @(posedge sram_clk);
    tx_rise = $realtime;
    @(posedge sram_cap_clk);
    check($realtime - tx_rise > 2082.0 && $realtime - tx_rise < 2085.0,
          $sformatf("SRAM capture clock shifted by %0.1f ps", $realtime - tx_rise));

    // run the lanes
    @(posedge tx_clk);
    tx_reset <= 1'b0;
    wait (dll_lock);
    measure(5, 3333.33, "forwarded clock");
    @(posedge forwarded_clock);
    tx_rise = $realtime;
    @(posedge rx_eclk);
    shifted_rise = $realtime;
    check(shifted_rise - tx_rise > 820.0 && shifted_rise - tx_rise < 846.0,
          $sformatf("forwarded clock shifted by %0.1f ps", shifted_rise - tx_rise));
    #100000;
    rx_reset = 1'b0;
    #2000000;

    // The received bits are the sent ones after a fixed latency.
    best = -1;
    matched = 0;
    for (offset = 0; offset < 4 * sent_words.size() - 800 && best < 0; offset++) begin
      int good;
      good = 0;
      for (int n = 40; n < 760; n++)
        for (int lane = 0; lane < 4; lane++)
          if (received_words[n / 4][4*lane + n % 4] == sent_words[(n + offset) / 4][4*lane + (n + offset) % 4])
            good++;
      if (good == 4 * 720) begin
        best = offset;
        matched = good;
      end
    end
    check(best >= 0, $sformatf("lanes received exactly (offset %0d bits, %0d bits compared)", best, matched));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "primitive model test failed");
    $finish;
  end
endmodule
