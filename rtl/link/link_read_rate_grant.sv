// Read rate grants of pools 3 and 4
module link_read_rate_grant (
  input  logic            rx_clk,
  input  logic            rx_reset,
  input  logic [1:0]      read_published,
  input  logic [1:0][1:0] read_published_mark,

  input  logic [1:0]      epoch,
  input  logic            core_in_reset,
  output logic [1:0]      epoch_rx,
  output logic            core_in_reset_rx,

  input  logic            tx_clk,
  input  logic            tx_reset,
  output logic [1:0][11:0] rate_total_tx
);

  localparam logic [5:0] GRANT_INTERVAL = 6'd49;

  // Epoch and core reset flag into rx_clk. The epoch only changes while the core is in reset, so
  // two flops a bit are enough once the flag is released.
  sync_bits #(.WIDTH(2)) epoch_synchronizer (
    .clk(rx_clk), .reset(rx_reset), .d(epoch), .q(epoch_rx)
  );

  // Give the flag one stage more than the epoch, because the core advances the epoch a cycle
  // before its own reset flag is released.
  sync_bits #(.STAGES(3), .RESET_VALUE(1'b1)) core_reset_rx_synchronizer (
    .clk(rx_clk), .reset(rx_reset), .d(core_in_reset), .q(core_in_reset_rx)
  );

  // Count published reads of the current epoch
  logic [1:0][3:0] received, received_gray;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      received      <= '0;
      received_gray <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (core_in_reset_rx) received[p] <= '0;
        else if (read_published[p] && read_published_mark[p] == epoch_rx) received[p] <= received[p] + 1'b1;
        received_gray[p] <= received[p] ^ (received[p] >> 1);
      end
    end
  end

  // Received counts and core reset flag into tx_clk
  logic [1:0][3:0] received_gray_tx, received_tx;
  logic            core_in_reset_tx;

  sync_bits #(.WIDTH(8)) received_synchronizer (
    .clk(tx_clk), .reset(tx_reset), .d(received_gray), .q(received_gray_tx)
  );

  sync_bits #(.RESET_VALUE(1'b1)) core_reset_tx_synchronizer (
    .clk(tx_clk), .reset(tx_reset), .d(core_in_reset), .q(core_in_reset_tx)
  );

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) received_tx[p][b] = ^(received_gray_tx[p] >> b);
    end
  end

  // Grant one credit a pool every 50 cycles while fewer than two are not yet received.
  // The received counts drop to 0 at a core reset in one jump, which the Gray crossing cannot
  // carry cleanly, so the granted totals are held at 0 until the flag is released, long after.
  logic [1:0][5:0]  interval;
  logic [1:0][11:0] granted;
  logic [1:0][3:0]  unreceived;

  always_comb begin
    for (int p = 0; p < 2; p++) unreceived[p] = granted[p][3:0] - received_tx[p];
  end

  // Treat a received count ahead of the granted one as nothing outstanding. It cannot happen
  // with a host that keeps its credits, and the pool would otherwise never be granted again.
  logic [1:0] grant_room;

  always_comb begin
    for (int p = 0; p < 2; p++) grant_room[p] = unreceived[p] < 4'd2 || unreceived[p][3];
  end

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      interval <= '0;
      granted  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (core_in_reset_tx) begin
          granted[p]  <= '0;
          interval[p] <= GRANT_INTERVAL;
        end else if (interval[p] == GRANT_INTERVAL && grant_room[p]) begin
          granted[p]  <= granted[p] + 1'b1;
          interval[p] <= '0;
        end else if (interval[p] != GRANT_INTERVAL) begin
          interval[p] <= interval[p] + 1'b1;
        end
      end
    end
  end

  assign rate_total_tx = granted;

endmodule
