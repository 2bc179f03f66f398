// Fabric bridge top level
module bridge_top (
  input  logic        ref_clk,
  input  logic        reset_n,

  input  logic        req0_rx_clk_p,
  input  logic [3:0]  req0_rx_data_p,
  output logic        req0_tx_clk_p,
  output logic [3:0]  req0_tx_data_p,

  input  logic        req1_rx_clk_p,
  input  logic [3:0]  req1_rx_data_p,
  output logic        req1_tx_clk_p,
  output logic [3:0]  req1_tx_data_p,

  input  logic        fab0_rx_clk_p,
  input  logic [3:0]  fab0_rx_data_p,
  output logic        fab0_tx_clk_p,
  output logic [3:0]  fab0_tx_data_p,

  input  logic        fab1_rx_clk_p,
  input  logic [3:0]  fab1_rx_data_p,
  output logic        fab1_tx_clk_p,
  output logic [3:0]  fab1_tx_data_p,

  output logic [1:0]  sram_clk_out,
  output logic [19:0] sram_addr,
  inout  wire  [71:0] sram_dq,
  output logic [7:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic        sram_zz,

  inout  wire  [7:0]  mgmt_ad,
  input  logic        mgmt_ale,
  input  logic        mgmt_rd_n,
  input  logic        mgmt_wr_n,
  output logic        mgmt_int_n,

  output logic [3:0]  led_link,
  output logic        led_ready
);

  // Receive edge clock of each link (0 req 0, 1 req 1, 2 fab 0, 3 fab 1).
  // A side has one CLKDIVF on ECLK0 and one on ECLK1, so the two receive
  // links of a side must use different indices.
  localparam bit [3:0] RX_ON_ECLK1 = 4'b1010;

  // Receive data delay: about a quarter clock period at the assumed 25 ps a
  // tap, in place of the clock shift that nextpnr cannot place.
  localparam int RX_DELAY_TAPS = 32;

  logic            core_clk;
  logic            sram_clk;
  logic            sram_cap_clk;
  logic            tx_clk;
  logic            tx_clk_left;
  logic            mgmt_clk;
  logic [2:0]      pll_locked;
  logic [3:0]      rx_eclk;
  logic [3:0]      rx_clk;
  logic [3:0]      tx_eclk;

  logic            bridge_reset;
  logic            link_reset;
  logic            mgmt_reset;
  logic            core_reset_request;
  logic            core_reset;
  logic            core_bridge_reset;
  logic            tx_reset;
  logic            tx_bridge_reset;
  logic            tx_left_bridge_reset;
  logic            sram_reset;
  logic            sram_bridge_reset;
  logic            sram_cap_reset;
  logic [3:0]      rx_reset;

  logic            eclk_stop;
  logic            ddr_reset;
  logic            ddr_ready;

  logic [3:0]      rx_clk_pad;
  logic [3:0][3:0] rx_data_pad;
  logic [3:0]      tx_clk_pad;
  logic [3:0][3:0] tx_data_pad;

  // Management port and its domain cells
  logic [6:0]       domain_reset_request;
  logic [6:0]       domain_in_reset;
  logic [3:0]       rx_heartbeat;
  logic             epoch_request;
  logic [1:0]       epoch_data;
  logic             epoch_acknowledge;
  logic             epoch_in_reset;
  logic             timeout_request;
  logic [15:0]      timeout_data;
  logic             timeout_acknowledge;
  logic             timeout_in_reset;
  logic [15:0]      resend_timeout;
  logic [16:0]      event_toggle;
  logic [6:0]       core_event_toggle;
  logic             core_ready;
  logic [5:0]       core_flags;
  logic [4:0]       reset_cause;
  logic [4:0]       reset_cause_clear;
  logic             bridge_reset_request;
  logic [3:0]       rx_retrain_request;
  logic [3:0]       rx_retrain;
  logic [3:0]       rx_in_reset;
  logic [3:0][3:0]  rx_lanes_locked;
  logic [3:0][14:0][15:0] link_rx_counters;
  logic [3:0][9:0][15:0]  link_tx_counters;
  logic [6:0]       snapshot_request;
  logic [6:0]       snapshot_acknowledge;
  logic [7:0]       counter_read_index;
  logic [6:0][31:0] counter_read_data;
  logic [6:0]       counter_read_hit;
  logic [35:0]      delay_move;
  logic             delay_direction;

  logic [3:0][15:0] rx_bits;
  logic [3:0][15:0] tx_bits;
  logic [3:0][15:0] tx_bits_pad;
  logic [3:0]       link_up;
  logic [3:0]       link_replaying;
  logic [3:0]       link_credit_wait;
  logic [3:0]       link_nak_wait;

  assign rx_clk_pad  = {fab1_rx_clk_p, fab0_rx_clk_p, req1_rx_clk_p, req0_rx_clk_p};
  assign rx_data_pad = {fab1_rx_data_p, fab0_rx_data_p, req1_rx_data_p, req0_rx_data_p};
  assign {fab1_tx_clk_p, fab0_tx_clk_p, req1_tx_clk_p, req0_tx_clk_p} = tx_clk_pad;
  assign {fab1_tx_data_p, fab0_tx_data_p, req1_tx_data_p, req0_tx_data_p} = tx_data_pad;

  // PLLs and edge clocks
  bridge_clocks u_clocks (
    .ref_clk       (ref_clk),
    .rx_clk_pad    (rx_clk_pad),
    .eclk_stop     (eclk_stop),
    .divider_reset (ddr_reset),
    .core_clk      (core_clk),
    .sram_clk      (sram_clk),
    .sram_cap_clk  (sram_cap_clk),
    .tx_clk        (tx_clk),
    .tx_clk_left   (tx_clk_left),
    .mgmt_clk      (mgmt_clk),
    .pll_locked    (pll_locked),
    .rx_eclk       (rx_eclk),
    .rx_clk        (rx_clk),
    .tx_eclk       (tx_eclk)
  );

  // Whole-bridge reset: the reset pin, loss of lock of any PLL or a BRIDGE_RESET write
  reset_controller u_reset_controller (
    .ref_clk              (ref_clk),
    .reset_n              (reset_n),
    .pll_locked           (pll_locked),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_reset),
    .bridge_reset_request (bridge_reset_request),
    .cause_clear          (reset_cause_clear),
    .bridge_reset         (bridge_reset),
    .reset_cause          (reset_cause)
  );

  reset_sync u_mgmt_reset (.clk(mgmt_clk), .async_reset(bridge_reset), .sync_reset(mgmt_reset));

  // Domain resets: the whole-bridge reset, or a RESET_CTRL bit of the
  // management port asserted synchronously. The core also keeps the
  // whole-bridge reset alone, so that only a core reset advances the epoch.
  domain_reset_control u_core_reset (
    .clk(core_clk), .bridge_reset_async(bridge_reset), .request(domain_reset_request[0]),
    .bridge_reset(core_bridge_reset), .request_sync(core_reset_request), .domain_reset()
  );

  // Repeat the core reset register for each group of core units, so that no unit is reached from
  // one register across the die. Every copy follows the synchronized request as the domain
  // register does. Copy 0 is the core's own reset, 1 the SRAM controller's, 2 to 5 the link
  // endpoints', 6 and 7 the requester units', 8 and 9 the port units' and 10 and 11 the tracker
  // slices'.
  logic [11:0] core_reset_copy;

  for (genvar copy = 0; copy < 12; copy++) begin : g_core_reset_copy
    (* keep *) logic held;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_bridge_reset)
      if (core_bridge_reset) held <= 1'b1;
      else                   held <= core_reset_request;

    assign core_reset_copy[copy] = held;
  end

  assign core_reset = core_reset_copy[0];

  domain_reset_control u_sram_reset (
    .clk(sram_clk), .bridge_reset_async(bridge_reset), .request(domain_reset_request[1]),
    .bridge_reset(sram_bridge_reset), .request_sync(), .domain_reset(sram_reset)
  );

  domain_reset_control u_sram_cap_reset (
    .clk(sram_cap_clk), .bridge_reset_async(bridge_reset), .request(domain_reset_request[1]),
    .bridge_reset(), .request_sync(), .domain_reset(sram_cap_reset)
  );

  // start the edge clocks and DDR cells
  ddr_start u_ddr_start (
    .clk       (mgmt_clk),
    .reset     (mgmt_reset),
    .eclk_stop (eclk_stop),
    .ddr_reset (ddr_reset),
    .ready     (ddr_ready)
  );

  // Link domains leave reset only after the DDR cells have started
  assign link_reset = bridge_reset || !ddr_ready;

  domain_reset_control u_tx_reset (
    .clk(tx_clk), .bridge_reset_async(link_reset), .request(domain_reset_request[2]),
    .bridge_reset(tx_bridge_reset), .request_sync(), .domain_reset(tx_reset)
  );
  domain_reset_control u_tx_left_reset (
    .clk(tx_clk_left), .bridge_reset_async(link_reset), .request(domain_reset_request[2]),
    .bridge_reset(tx_left_bridge_reset), .request_sync(), .domain_reset()
  );

  // Link I/O. The generate labels name the edge clock index because
  // nextpnr-ecp5 promotes edge clocks in instance-name order, and each
  // receive link must land on the index of its CLKDIVF.
  for (genvar link = 0; link < 4; link++) begin : link_io
    reset_sync u_rx_reset (.clk(rx_clk[link]), .async_reset(link_reset), .sync_reset(rx_reset[link]));

    clock_heartbeat u_heartbeat (.clk(rx_clk[link]), .reset(rx_reset[link]), .heartbeat(rx_heartbeat[link]));

    // Register the receive domain's in-reset level, so it crosses from one register
    logic in_reset;

    always_ff @(posedge rx_clk[link] or posedge rx_reset[link]) begin
      if (rx_reset[link]) in_reset <= 1'b1;
      else                in_reset <= rx_retrain[link];
    end

    assign rx_in_reset[link] = in_reset;

    // A receive-domain request of RESET_CTRL holds the link in retrain
    sync_bits u_retrain_sync (
      .clk(rx_clk[link]), .reset(rx_reset[link]), .d(domain_reset_request[3 + link]), .q(rx_retrain_request[link])
    );

    receive_monitor #(
      .LINK (link)
    ) u_receive_monitor (
      .clk                  (rx_clk[link]),
      .reset                (rx_reset[link]),
      .counters             (link_rx_counters[link]),
      .event_toggle         ({event_toggle[10 + link], event_toggle[6 + link]}),
      .snapshot_request     (snapshot_request[3 + link]),
      .snapshot_acknowledge (snapshot_acknowledge[3 + link]),
      .mgmt_clk             (mgmt_clk),
      .mgmt_reset           (mgmt_reset),
      .counter_read_index   (counter_read_index),
      .counter_read_data    (counter_read_data[3 + link]),
      .counter_read_hit     (counter_read_hit[3 + link])
    );

    if (RX_ON_ECLK1[link]) begin : eclk1_rx
      link_rx_io #(
        .DELAY_TAPS      (RX_DELAY_TAPS)
      ) u_rx (
        .rx_eclk         (rx_eclk[link]),
        .rx_clk          (rx_clk[link]),
        .ddr_reset       (ddr_reset),
        .delay_load_n    (!ddr_reset),
        .delay_move      (delay_move[4*link +: 4]),
        .delay_direction (delay_direction),
        .data_pad        (rx_data_pad[link]),
        .bits            (rx_bits[link])
      );
    end else begin : eclk0_rx
      link_rx_io #(
        .DELAY_TAPS      (RX_DELAY_TAPS)
      ) u_rx (
        .rx_eclk         (rx_eclk[link]),
        .rx_clk          (rx_clk[link]),
        .ddr_reset       (ddr_reset),
        .delay_load_n    (!ddr_reset),
        .delay_move      (delay_move[4*link +: 4]),
        .delay_direction (delay_direction),
        .data_pad        (rx_data_pad[link]),
        .bits            (rx_bits[link])
      );
    end

    // Requester links cross to the left transmit PLL. Both transmit PLLs
    // share the reference, so the buffer fill stays constant. Only the
    // whole-bridge reset clears the buffers, because the lanes keep sending
    // alignment columns through a transmit reset.
    if (link < 2) begin : left_side
      elastic_buffer u_buffer (
        .write_clk   (tx_clk),
        .write_reset (tx_bridge_reset),
        .write_data  (tx_bits[link]),
        .read_clk    (tx_clk_left),
        .read_reset  (tx_left_bridge_reset),
        .read_data   (tx_bits_pad[link])
      );
    end else begin : right_side
      assign tx_bits_pad[link] = tx_bits[link];
    end

    if (RX_ON_ECLK1[link]) begin : eclk0_tx
      link_tx_io u_tx (
        .tx_eclk         (tx_eclk[link]),
        .tx_clk          (link < 2 ? tx_clk_left : tx_clk),
        .ddr_reset       (ddr_reset),
        .delay_load_n    (!ddr_reset),
        .delay_move      ({delay_move[32 + link], delay_move[16 + 4*link +: 4]}),
        .delay_direction (delay_direction),
        .bits            (tx_bits_pad[link]),
        .clk_pad         (tx_clk_pad[link]),
        .data_pad        (tx_data_pad[link])
      );
    end else begin : eclk1_tx
      link_tx_io u_tx (
        .tx_eclk         (tx_eclk[link]),
        .tx_clk          (link < 2 ? tx_clk_left : tx_clk),
        .ddr_reset       (ddr_reset),
        .delay_load_n    (!ddr_reset),
        .delay_move      ({delay_move[32 + link], delay_move[16 + 4*link +: 4]}),
        .delay_direction (delay_direction),
        .bits            (tx_bits_pad[link]),
        .clk_pad         (tx_clk_pad[link]),
        .data_pad        (tx_data_pad[link])
      );
    end
  end

  // SRAM controller, core side and pin side
  logic             sram_command_valid;
  logic             sram_command_ready;
  logic             sram_command_write;
  logic             sram_command_port;
  logic [11:0]      sram_command_entry;
  logic [7:0]       sram_command_tag;
  logic [63:0]      sram_command_data;
  logic             sram_response_valid;
  logic             sram_response_ready;
  logic [7:0]       sram_response_tag;
  logic [63:0]      sram_response_data;
  logic             sram_response_last;
  logic             sram_response_bad;
  logic             sram_in_reset;
  logic [3:0][31:0] sram_counters;
  logic             sram_corrected;
  logic             sram_uncorrectable;

  logic [19:0]      controller_addr;
  logic [7:0]       controller_bw_n;
  logic             controller_ce_n;
  logic             controller_we_n;
  logic             controller_adv_ld_n;
  logic             controller_oe_n;
  logic             controller_cke_n;
  logic             controller_zz;
  logic [71:0]      controller_dq_out;
  logic [8:0]       controller_dq_oe;
  logic [71:0]      controller_dq_in;

  bridge_core u_core (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .core_reset_link       (core_reset_copy[5:2]),
    .core_reset_requester  (core_reset_copy[7:6]),
    .core_reset_port       (core_reset_copy[9:8]),
    .core_reset_slice      (core_reset_copy[11:10]),
    .bridge_reset          (core_bridge_reset),
    .tx_clk                (tx_clk),
    .tx_reset              (tx_reset),
    .rx_clk                (rx_clk[3:0]),
    .rx_reset              (rx_reset[3:0]),
    .rx_retrain_request    (rx_retrain_request),
    .rx_bits               (rx_bits),
    .tx_bits               (tx_bits),
    .link_up               (link_up[3:0]),
    .link_replaying        (link_replaying),
    .link_credit_wait      (link_credit_wait),
    .link_nak_wait         (link_nak_wait),
    .mgmt_clk              (mgmt_clk),
    .mgmt_reset            (mgmt_reset),
    .epoch_request         (epoch_request),
    .epoch_data            (epoch_data),
    .epoch_acknowledge     (epoch_acknowledge),
    .epoch_receiver_in_reset (epoch_in_reset),
    .timeout_request       (timeout_request),
    .timeout_data          (timeout_data),
    .timeout_acknowledge   (timeout_acknowledge),
    .timeout_in_reset      (timeout_in_reset),
    .resend_timeout        (resend_timeout),
    .core_event_toggle     (core_event_toggle),
    .core_ready            (core_ready),
    .core_flags            (core_flags),
    .rx_retrain            (rx_retrain),
    .rx_lanes_locked       (rx_lanes_locked),
    .link_rx_counters      (link_rx_counters),
    .link_tx_counters      (link_tx_counters),
    .snapshot_request      (snapshot_request[0]),
    .snapshot_acknowledge  (snapshot_acknowledge[0]),
    .counter_read_index    (counter_read_index),
    .counter_read_data     (counter_read_data[0]),
    .counter_read_hit      (counter_read_hit[0]),
    .sram_command_valid    (sram_command_valid),
    .sram_command_ready    (sram_command_ready),
    .sram_command_write    (sram_command_write),
    .sram_command_port     (sram_command_port),
    .sram_command_entry    (sram_command_entry),
    .sram_command_tag      (sram_command_tag),
    .sram_command_data     (sram_command_data),
    .sram_response_valid   (sram_response_valid),
    .sram_response_ready   (sram_response_ready),
    .sram_response_tag     (sram_response_tag),
    .sram_response_data    (sram_response_data),
    .sram_response_last    (sram_response_last),
    .sram_response_bad     (sram_response_bad),
    .sram_in_reset         (sram_in_reset)
  );

  // SRAM controller
  sram_controller #(
    .BURST (10)
  ) u_sram (
    .core_clk            (core_clk),
    .core_reset          (core_reset_copy[1]),
    .core_bridge_reset   (core_bridge_reset),
    .command_valid       (sram_command_valid),
    .command_ready       (sram_command_ready),
    .command_write       (sram_command_write),
    .command_port        (sram_command_port),
    .command_entry       (sram_command_entry),
    .command_tag         (sram_command_tag),
    .command_data        (sram_command_data),
    .response_valid      (sram_response_valid),
    .response_ready      (sram_response_ready),
    .response_tag        (sram_response_tag),
    .response_data       (sram_response_data),
    .response_last       (sram_response_last),
    .response_bad        (sram_response_bad),
    .sram_in_reset       (sram_in_reset),
    .sram_clk            (sram_clk),
    .sram_reset          (sram_reset),
    .sram_bridge_reset   (sram_bridge_reset),
    .sram_addr           (controller_addr),
    .sram_bw_n           (controller_bw_n),
    .sram_ce_n           (controller_ce_n),
    .sram_we_n           (controller_we_n),
    .sram_adv_ld_n       (controller_adv_ld_n),
    .sram_oe_n           (controller_oe_n),
    .sram_cke_n          (controller_cke_n),
    .sram_zz             (controller_zz),
    .sram_dq_out         (controller_dq_out),
    .sram_dq_oe          (controller_dq_oe),
    .sram_dq_in          (controller_dq_in),
    .counters            (sram_counters),
    .corrected_event     (sram_corrected),
    .uncorrectable_event (sram_uncorrectable)
  );

  // SRAM clocks, forwarded inverted so that address and control are
  // centered on the SRAM's rising edge
  for (genvar part = 0; part < 2; part++) begin : sram_clock
    ODDRX1F u_forward (
      .SCLK (sram_clk),
      .RST  (sram_reset),
      .D0   (1'b0),
      .D1   (1'b1),
      .Q    (sram_clk_out[part])
    );
  end

  // SRAM address, byte writes and control in I/O-cell registers on sram_clk
  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : sram_address
    OFS1P3DX u_reg (.D(controller_addr[bit_index]), .SP(1'b1), .SCLK(sram_clk), .CD(sram_reset),
                    .Q(sram_addr[bit_index]));
  end

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : sram_byte_write
    OFS1P3BX u_reg (.D(controller_bw_n[byte_index]), .SP(1'b1), .SCLK(sram_clk), .PD(sram_reset),
                    .Q(sram_bw_n[byte_index]));
  end

  OFS1P3BX u_sram_ce_n     (.D(controller_ce_n),     .SP(1'b1), .SCLK(sram_clk), .PD(sram_reset), .Q(sram_ce_n));
  OFS1P3BX u_sram_we_n     (.D(controller_we_n),     .SP(1'b1), .SCLK(sram_clk), .PD(sram_reset), .Q(sram_we_n));
  OFS1P3DX u_sram_adv_ld_n (.D(controller_adv_ld_n), .SP(1'b1), .SCLK(sram_clk), .CD(sram_reset), .Q(sram_adv_ld_n));
  OFS1P3BX u_sram_oe_n     (.D(controller_oe_n),     .SP(1'b1), .SCLK(sram_clk), .PD(sram_reset), .Q(sram_oe_n));
  OFS1P3DX u_sram_cke_n    (.D(controller_cke_n),    .SP(1'b1), .SCLK(sram_clk), .CD(sram_reset), .Q(sram_cke_n));
  OFS1P3DX u_sram_zz       (.D(controller_zz),       .SP(1'b1), .SCLK(sram_clk), .CD(sram_reset), .Q(sram_zz));

  // SRAM data. The output, tristate and capture registers of a pin share
  // one I/O cell and therefore one clock, so all three run on sram_cap_clk.
  // The controller's write data reaches them from sram_clk 6.6 ns before
  // they sample it, and it takes their capture on the falling edge of
  // sram_clk, as the SRAM interface timing derives.
  logic [71:0] sram_dq_drive;
  logic [71:0] sram_dq_off;

  for (genvar bit_index = 0; bit_index < 72; bit_index++) begin : sram_data
    logic pad_in;

    BB u_pad (.I(sram_dq_drive[bit_index]), .T(sram_dq_off[bit_index]), .O(pad_in), .B(sram_dq[bit_index]));

    OFS1P3DX u_drive (.D(controller_dq_out[bit_index]), .SP(1'b1), .SCLK(sram_cap_clk), .CD(sram_cap_reset),
                      .Q(sram_dq_drive[bit_index]));

    OFS1P3BX u_tristate (.D(!controller_dq_oe[bit_index / 8]), .SP(1'b1), .SCLK(sram_cap_clk), .PD(sram_cap_reset),
                         .Q(sram_dq_off[bit_index]));

    IFS1P3DX u_capture (.D(pad_in), .SP(1'b1), .SCLK(sram_cap_clk), .CD(sram_cap_reset),
                        .Q(controller_dq_in[bit_index]));
  end

  // Management bus, sampled into I/O-cell registers. The sample registers
  // are the first stage of the port's synchronizers. The port's output and
  // drive registers go to the pads without another register, because the
  // read timing of the bus allows only three mgmt_clk cycles.
  logic [7:0] bus_ad_sample;
  logic       bus_ale_sample;
  logic       bus_rd_n_sample;
  logic       bus_wr_n_sample;
  logic [7:0] bus_ad_out;
  logic       bus_ad_drive;
  logic       bus_int_n;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : mgmt_data
    logic pad_in;

    BB u_pad (.I(bus_ad_out[bit_index]), .T(!bus_ad_drive), .O(pad_in), .B(mgmt_ad[bit_index]));

    IFS1P3DX u_capture (.D(pad_in), .SP(1'b1), .SCLK(mgmt_clk), .CD(mgmt_reset), .Q(bus_ad_sample[bit_index]));
  end

  IFS1P3DX u_mgmt_ale  (.D(mgmt_ale),  .SP(1'b1), .SCLK(mgmt_clk), .CD(mgmt_reset), .Q(bus_ale_sample));
  IFS1P3BX u_mgmt_rd_n (.D(mgmt_rd_n), .SP(1'b1), .SCLK(mgmt_clk), .PD(mgmt_reset), .Q(bus_rd_n_sample));
  IFS1P3BX u_mgmt_wr_n (.D(mgmt_wr_n), .SP(1'b1), .SCLK(mgmt_clk), .PD(mgmt_reset), .Q(bus_wr_n_sample));

  OFS1P3BX u_mgmt_int_n (.D(bus_int_n), .SP(1'b1), .SCLK(mgmt_clk), .PD(mgmt_reset), .Q(mgmt_int_n));

  // Management port, with the stall queue, retention and resend, and the SRAM controller present
  mgmt_port #(.FEATURES(8'h07)) u_mgmt (
    .clk                  (mgmt_clk),
    .bridge_reset         (mgmt_reset),
    .mgmt_reset           (),
    .bus_ad_sample        (bus_ad_sample),
    .bus_ale_sample       (bus_ale_sample),
    .bus_rd_n_sample      (bus_rd_n_sample),
    .bus_wr_n_sample      (bus_wr_n_sample),
    .bus_ad_out           (bus_ad_out),
    .bus_ad_drive         (bus_ad_drive),
    .bus_int_n            (bus_int_n),
    .reset_cause          (reset_cause),
    .reset_cause_clear    (reset_cause_clear),
    .bridge_reset_request (bridge_reset_request),
    .domain_reset_request (domain_reset_request),
    .domain_in_reset      (domain_in_reset),
    .pll_locked           (pll_locked),
    .startup_done         (ddr_ready),
    .rx_heartbeat         (rx_heartbeat),
    .link_aligned         (link_up),
    .link_replaying       (link_replaying),
    .link_credit_wait     (link_credit_wait),
    .link_nak_wait        (link_nak_wait),
    .lane_aligned         (rx_lanes_locked),
    .core_ready           (core_ready),
    .core_flags           (core_flags),
    .epoch_request        (epoch_request),
    .epoch_data           (epoch_data),
    .epoch_acknowledge    (epoch_acknowledge),
    .epoch_in_reset       (epoch_in_reset),
    .timeout_request      (timeout_request),
    .timeout_data         (timeout_data),
    .timeout_acknowledge  (timeout_acknowledge),
    .timeout_receiver_in_reset (timeout_in_reset),
    .event_toggle         (event_toggle),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .counter_read_index   (counter_read_index),
    .counter_read_data    (counter_read_data),
    .counter_read_hit     (counter_read_hit),
    .delay_loaded         (ddr_ready),
    .delay_move           (delay_move),
    .delay_direction      (delay_direction)
  );

  assign domain_in_reset = {rx_in_reset, tx_reset, sram_reset, core_reset};

  // SRAM counters (0xE0 to 0xE3) and ECC events for the management port
  logic [1:0] sram_event_toggle;

  // Keep 4-bit tails, enough for one event a cycle over 2 * 4 + 2 cycles
  logic [3:0][3:0] sram_tails;
  logic            unused_sram_counts;

  for (genvar i = 0; i < 4; i++) begin : g_sram_tail
    assign sram_tails[i] = sram_counters[i][3:0];
  end
  assign unused_sram_counts = ^{sram_counters[3][31:4], sram_counters[2][31:4], sram_counters[1][31:4],
                                sram_counters[0][31:4]};

  counter_bank #(
    .N     (4),
    .INDEX ({8'hE3, 8'hE2, 8'hE1, 8'hE0}),
    .WIDTH (32),
    .RATE  (1),
    .TAIL  (4)
  ) u_sram_snapshot (
    .clk                  (sram_clk),
    .reset                (sram_bridge_reset),
    .clear                (1'b0),
    .tails                (sram_tails),
    .snapshot_request     (snapshot_request[1]),
    .snapshot_acknowledge (snapshot_acknowledge[1]),
    .changed              (),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data[1]),
    .read_hit             (counter_read_hit[1])
  );

  event_toggle #(
    .N (2)
  ) u_sram_events (
    .clk    (sram_clk),
    .reset  (sram_bridge_reset),
    .pulse  ({sram_corrected, sram_uncorrectable}),
    .toggle (sram_event_toggle)
  );

  // Transmit counters of the four links
  transmit_monitor u_transmit_monitor (
    .clk                  (tx_clk),
    .reset                (tx_bridge_reset),
    .counters             (link_tx_counters),
    .snapshot_request     (snapshot_request[2]),
    .snapshot_acknowledge (snapshot_acknowledge[2]),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_reset),
    .counter_read_index   (counter_read_index),
    .counter_read_data    (counter_read_data[2]),
    .counter_read_hit     (counter_read_hit[2])
  );

  // Interrupt sources in the order of the port's event table
  assign event_toggle[16] = sram_event_toggle[1];
  assign event_toggle[15] = core_event_toggle[6];
  assign event_toggle[14] = core_event_toggle[5];
  assign event_toggle[5]  = core_event_toggle[4];
  assign event_toggle[4]  = core_event_toggle[3];
  assign event_toggle[3]  = core_event_toggle[2];
  assign event_toggle[2]  = sram_event_toggle[0];
  assign event_toggle[1]  = core_event_toggle[1];
  assign event_toggle[0]  = core_event_toggle[0];

  // Status LEDs
  logic [3:0] link_up_sync;

  sync_bits #(
    .WIDTH (4)
  ) u_link_up_sync (
    .clk   (mgmt_clk),
    .reset (mgmt_reset),
    .d     (link_up),
    .q     (link_up_sync)
  );

  always_ff @(posedge mgmt_clk or posedge mgmt_reset) begin
    if (mgmt_reset) begin
      led_link  <= '0;
      led_ready <= 1'b0;
    end else begin
      led_link  <= link_up_sync;
      led_ready <= ddr_ready;
    end
  end

endmodule
