// Far-end ACK and NAK crossing
module link_control_crossing (
  input  logic       rx_clk,
  input  logic       rx_reset,
  input  logic       write_valid,
  input  logic       write_nak,
  input  logic [7:0] write_seq,

  input  logic       tx_clk,
  input  logic       tx_reset,
  output logic       waiting,
  output logic       head_nak,
  output logic [7:0] head_seq,
  input  logic       take
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] g);
    logic [4:0] b;
    for (int i = 0; i < 5; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // Entries in distributed RAM, written in rx_clk and read in tx_clk
  logic [8:0] entries [DEPTH];
  logic [4:0] write_count, write_gray;

  always_ff @(posedge rx_clk) begin
    if (write_valid) entries[write_count[3:0]] <= {write_nak, write_seq};
  end

  // Step the Gray count a cycle after the RAM write, so the entry is settled before it is seen.
  // The queue has no room check. Columns arrive one every 2.5 rx_clk cycles, or up to eight in a
  // row while the deskew's lane buffers drain, and the transmitter takes a word every two tx_clk
  // cycles, so the queue holds at most such a burst and the words of the crossing delay.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      write_count <= write_count + 5'(write_valid);
      write_gray  <= to_gray(write_count);
    end
  end

  // See the entry count, offer the head entry, step past it when taken
  logic [4:0] entries_gray_sync, entries_seen, taken;

  sync_bits #(.WIDTH(5)) entries_synchronizer (
    .clk(tx_clk), .reset(tx_reset), .d(write_gray), .q(entries_gray_sync)
  );

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      entries_seen <= '0;
      taken        <= '0;
      waiting      <= 1'b0;
    end else begin
      entries_seen <= from_gray(entries_gray_sync);
      taken        <= taken + 5'(take);
      waiting      <= entries_seen != taken + 5'(take);
`ifndef SYNTHESIS
      assert (5'(entries_seen - taken) <= 5'(DEPTH))
        else $error("link_control_crossing: %0d control words waiting", 5'(entries_seen - taken));
      assert (!take || waiting) else $error("link_control_crossing: take with nothing waiting");
`endif
    end
  end

  assign {head_nak, head_seq} = entries[taken[3:0]];

`ifndef SYNTHESIS
  // Check the room after each write against the read side's own count, because the crossed
  // count lags the writes and an overrun during a paused read would otherwise go unseen
  always @(posedge rx_clk)
    assert (5'(write_count - taken) <= 5'(DEPTH))
      else $error("link_control_crossing: %0d control words waiting", 5'(write_count - taken));
`endif

endmodule
