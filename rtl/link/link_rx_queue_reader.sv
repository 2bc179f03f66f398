// Receive queue reader in the core domain
module link_rx_queue_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,

  input  logic [9:0]  read_frames,
  output logic [8:0]  read_addr,
  input  logic [35:0] read_data,
  output logic [9:0]  read_free_count,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        frame_popped,
  output logic        frame_dropped
);

  import link_base_pkg::*;

  // Read ahead into a four-word buffer; the frame length comes with its first word
  logic [8:0]  base;
  logic [9:0]  taken;
  logic [4:0]  offset;
  logic        active, long_known, long_frame, frame_issued;
  logic [1:0]  in_flight_valid, in_flight_first;
  logic [32:0] buffer [4];
  logic [2:0]  buffer_write, buffer_read;
  logic [2:0]  buffer_count;
  logic        issue, arrive, pop, space;
  logic [4:0]  words;

  assign words        = long_frame ? 5'(LONG_WORDS) : 5'(SHORT_WORDS);
  assign buffer_count = buffer_write - buffer_read;
  assign space        = {1'b0, buffer_count} + 4'(in_flight_valid[0]) + 4'(in_flight_valid[1]) < 4'd4;
  assign issue        = active && space && (offset < 5'(SHORT_WORDS) || (long_known && offset < words));
  assign frame_issued = active && long_known && offset == words;
  assign arrive       = in_flight_valid[1];
  assign read_addr    = base + 9'(offset);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      base            <= '0;
      taken           <= '0;
      offset          <= '0;
      active          <= 1'b0;
      long_known      <= 1'b0;
      long_frame      <= 1'b0;
      in_flight_valid <= '0;
      in_flight_first <= '0;
    end else begin
      in_flight_valid <= {in_flight_valid[0], issue};
      in_flight_first <= {in_flight_first[0], issue && offset == '0};
      if (arrive && in_flight_first[1]) begin
        long_known <= 1'b1;
        long_frame <= read_data[33];
      end

      if (frame_issued) begin
        base       <= base + 9'(words);
        taken      <= taken + 1'b1;
        active     <= 1'b0;
        long_known <= 1'b0;
        offset     <= '0;
      end else if (!active && read_frames != taken) begin
        active     <= 1'b1;
        long_known <= 1'b0;
        offset     <= '0;
      end else if (issue) begin
        offset <= offset + 1'b1;
      end
    end
  end

  // Output buffer. Whole frames wait through a core reset and are offered in its first cycle
  // after, where the classifier drops requests of the old epoch and the slices drop
  // acknowledgments of it as stale. Only the rest of a frame cut by the reset is dropped,
  // because the core has lost its first words.
  logic mid_frame, dropping, discard, flush_seen;

  assign discard         = dropping && mid_frame;
  assign out_valid       = buffer_count != '0 && !discard;
  assign pop             = buffer_count != '0 && (out_ready || discard);
  assign out_data        = buffer[buffer_read[1:0]][31:0];
  assign out_last        = buffer[buffer_read[1:0]][32];
  assign read_free_count = 10'(arrive);

  always_ff @(posedge clk) begin
    if (arrive) buffer[buffer_write[1:0]] <= read_data[32:0];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      frame_popped  <= 1'b0;
      frame_dropped <= 1'b0;
      mid_frame    <= 1'b0;
      dropping     <= 1'b0;
      flush_seen   <= 1'b0;
    end else begin
      if (arrive) buffer_write <= buffer_write + 1'b1;
      if (pop)    buffer_read  <= buffer_read + 1'b1;
      if (pop)    mid_frame    <= !out_last;
      frame_popped  <= pop && out_last;
      frame_dropped <= pop && out_last && discard;
      flush_seen   <= flush;
      dropping     <= (flush && !flush_seen && (pop ? !out_last : mid_frame)) ||
                      (dropping && mid_frame && !(pop && out_last));
    end
  end

endmodule
