// Four-state run of the synthesized netlist
module four_state_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic ref_clk = 1'b0;
  logic reset_n = 1'b0;
  logic rx_clock = 1'b0;

  wire        req0_tx_clk, req1_tx_clk, fab0_tx_clk, fab1_tx_clk;
  wire [3:0]  req0_tx_data, req1_tx_data, fab0_tx_data, fab1_tx_data;
  wire [1:0]  sram_clk_out;
  wire [19:0] sram_addr;
  wire [71:0] sram_dq;
  wire [7:0]  sram_bw_n;
  wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  wire [7:0]  mgmt_ad;
  wire        mgmt_int_n;
  wire [3:0]  led_link;
  wire        led_ready;

  // Every output pin, and the bidirectional pins that may also float
  wire [56:0] control_outputs = {req0_tx_clk, req1_tx_clk, fab0_tx_clk, fab1_tx_clk,
                                 req0_tx_data, req1_tx_data, fab0_tx_data, fab1_tx_data,
                                 sram_clk_out, sram_addr, sram_bw_n, sram_ce_n, sram_we_n,
                                 sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz,
                                 mgmt_int_n, led_link, led_ready};
  wire [79:0] bidirectional = {mgmt_ad, sram_dq};

  bridge_top dut (
    .ref_clk        (ref_clk),
    .reset_n        (reset_n),
    .req0_rx_clk_p  (rx_clock),
    .req0_rx_data_p (4'b0101),
    .req0_tx_clk_p  (req0_tx_clk),
    .req0_tx_data_p (req0_tx_data),
    .req1_rx_clk_p  (rx_clock),
    .req1_rx_data_p (4'b0101),
    .req1_tx_clk_p  (req1_tx_clk),
    .req1_tx_data_p (req1_tx_data),
    .fab0_rx_clk_p  (rx_clock),
    .fab0_rx_data_p (4'b0101),
    .fab0_tx_clk_p  (fab0_tx_clk),
    .fab0_tx_data_p (fab0_tx_data),
    .fab1_rx_clk_p  (rx_clock),
    .fab1_rx_data_p (4'b0101),
    .fab1_tx_clk_p  (fab1_tx_clk),
    .fab1_tx_data_p (fab1_tx_data),
    .sram_clk_out   (sram_clk_out),
    .sram_addr      (sram_addr),
    .sram_dq        (sram_dq),
    .sram_bw_n      (sram_bw_n),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_oe_n      (sram_oe_n),
    .sram_cke_n     (sram_cke_n),
    .sram_zz        (sram_zz),
    .mgmt_ad        (mgmt_ad),
    .mgmt_ale       (1'b0),
    .mgmt_rd_n      (1'b1),
    .mgmt_wr_n      (1'b1),
    .mgmt_int_n     (mgmt_int_n),
    .led_link       (led_link),
    .led_ready      (led_ready)
  );

  // Clocks: 25 MHz reference, 300 MHz forwarded clock on every receive link
  always #20000 ref_clk = ~ref_clk;
  always #1667 rx_clock = ~rx_clock;

  // Check every output from the settle time to the end
  integer settle_ns = 12000;
  integer end_ns    = 30000;
  integer unknown_samples [57];
  integer float_samples   [80];
  integer samples = 0;
  logic   checking = 1'b0;

  initial begin
    for (int i = 0; i < 57; i++) unknown_samples[i] = 0;
    for (int i = 0; i < 80; i++) float_samples[i] = 0;
    void'($value$plusargs("settle_ns=%d", settle_ns));
    void'($value$plusargs("end_ns=%d", end_ns));
    $display("four-state: reset released at 2 us, outputs checked from %0d ns to %0d ns", settle_ns, end_ns);
    #2000000 reset_n = 1'b1;
    #((settle_ns - 2000) * 1000) checking = 1'b1;
    #((end_ns - settle_ns) * 1000);
    report();
  end

  // Sample every nanosecond, on a grid that no clock edge falls on
  initial begin
    #500;
    forever begin
      #1000;
      if (checking) begin
        samples++;
        for (int i = 0; i < 57; i++)
          if (control_outputs[i] !== 1'b0 && control_outputs[i] !== 1'b1) unknown_samples[i]++;
        for (int i = 0; i < 80; i++)
          if (bidirectional[i] === 1'bx) float_samples[i]++;
      end
    end
  end

  // Print the progress every 2 us
  initial begin
    forever begin
      #2000000;
      $display("four-state: %0d ns", $time / 1000);
    end
  end

  task automatic report();
    int bad;
    bad = 0;
    for (int i = 0; i < 57; i++)
      if (unknown_samples[i] != 0) begin
        $display("four-state: output bit %0d of the control outputs unknown in %0d of %0d samples", i,
                 unknown_samples[i], samples);
        bad++;
      end
    for (int i = 0; i < 80; i++)
      if (float_samples[i] != 0) begin
        $display("four-state: bidirectional bit %0d (sram_dq below 72, mgmt_ad above) driven unknown in %0d of %0d samples",
                 i, float_samples[i], samples);
        bad++;
      end
    if (samples == 0) begin
      $display("four-state: FAILED, no samples taken");
      $fatal(1);
    end
    if (bad != 0) begin
      $display("four-state: FAILED, %0d pins unknown after reset", bad);
      $fatal(1);
    end
    $display("four-state: passed, %0d pins known in all %0d samples", 137, samples);
    $finish;
  endtask
endmodule
