// Transmit crossing writer in the core domain
module link_tx_writer #(
  parameter bit HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        domain_reset,
  input  logic        peer_in_reset,

  input  logic        txq_valid,
  output logic        txq_ready,
  input  logic [31:0] txq_data,
  input  logic        txq_last,
  input  logic [1:0]  txq_class,

  input  logic [6:0]  decided_count,
  input  logic [6:0]  decided_next,
  input  logic [6:0]  freed_next,

  output logic        write_valid,
  input  logic        write_ready,
  output logic [35:0] write_data,
  output logic        write_last,
  output logic        write_abort,

  output logic        count_malformed
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  // Every message is cut or padded to the length of its type, so each frame is whole
  typedef enum logic [1:0] {COPY, PAD, DISCARD} writer_state_t;
  writer_state_t state;
  logic [4:0]    index, last_index;
  logic          long_frame;
  logic [1:0]    frame_class;
  logic          take, word_long;
  logic [4:0]    word_last_index;
  logic [1:0]    word_class;

  assign word_long       = index == '0 ? is_long(txq_data[3:0]) : long_frame;
  assign word_last_index = word_long ? 5'(LONG_WORDS - 1) : 5'(SHORT_WORDS - 1);
  assign word_class      = index == '0 ? txq_class : frame_class;

  logic released;

  assign txq_ready   = !domain_reset && !peer_in_reset && released &&
                       (state == DISCARD || (state == COPY && write_ready));
  assign take        = txq_valid && txq_ready;
  assign write_valid = !domain_reset && ((state == COPY && txq_valid && !peer_in_reset && released) || state == PAD);
  assign write_last  = index == (state == PAD ? last_index : word_last_index);
  assign write_data  = state == PAD ? {frame_class, long_frame, write_last, 32'h0}
                                    : {word_class, word_long, write_last, txq_data};
  assign write_abort = domain_reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state           <= COPY;
      index           <= '0;
      last_index      <= '0;
      long_frame      <= 1'b0;
      frame_class     <= '0;
      count_malformed <= 1'b0;
    end else if (domain_reset) begin
      state           <= COPY;
      index           <= '0;
      count_malformed <= 1'b0;
    end else begin
      count_malformed <= 1'b0;
      case (state)
        COPY: begin
          if (take) begin
            if (index == '0) begin
              long_frame  <= word_long;
              frame_class <= txq_class;
              last_index  <= word_last_index;
            end
            if (index == word_last_index) begin
              index <= '0;
              if (!txq_last) begin
                state           <= DISCARD;
                count_malformed <= 1'b1;
              end
            end else begin
              index <= index + 1'b1;
              if (txq_last) begin
                state           <= PAD;
                count_malformed <= 1'b1;
              end
            end
          end
        end
        PAD: begin
          if (write_ready) begin
            if (index == last_index) begin
              index <= '0;
              state <= COPY;
            end else begin
              index <= index + 1'b1;
            end
          end
        end
        default: begin
          if (take && txq_last) state <= COPY;
        end
      endcase
    end
  end

  // Hold each message until every read decided before it is freed from the read crossing. The
  // snapshot is the decided count when the first word arrives, and the flag keeps a message
  // released once the freed count has reached it. Both compares are made a cycle ahead from
  // registers, so txq_ready sees only registers. Until a snapshot is taken, the freed count can
  // only equal the decided count or trail it, so an equality test decides the first word.
  if (HOLD) begin : read_hold
    logic       first_word, message_end, snapshot_valid, snapshot_valid_next, reached, quiet, passed;
    logic       flag, flag_next;
    logic [6:0] snapshot, snapshot_next, distance_next;

    assign first_word          = txq_valid && state == COPY && index == '0;
    assign message_end         = take && txq_last;
    assign snapshot_valid_next = !domain_reset && !message_end && (snapshot_valid || first_word);
    assign snapshot_next       = snapshot_valid ? snapshot : decided_count;
    assign passed              = snapshot_valid ? reached : quiet;
    assign flag_next           = !domain_reset && !message_end && (flag || (passed && (snapshot_valid || first_word)));
    assign distance_next       = freed_next - snapshot_next;
    assign released            = flag || passed;

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        snapshot_valid <= 1'b0;
        snapshot       <= '0;
        flag           <= 1'b0;
        reached        <= 1'b1;
        quiet          <= 1'b1;
      end else begin
        snapshot_valid <= snapshot_valid_next;
        snapshot       <= snapshot_next;
        flag           <= flag_next;
        reached        <= distance_next < 7'd64;
        quiet          <= freed_next == decided_next;
      end
    end
  end else begin : no_hold
    assign released = 1'b1;

    logic unused_counts;
    assign unused_counts = ^{decided_count, decided_next, freed_next};
  end

endmodule
