// Write acknowledgment decoder
module ack_decoder
  import bridge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // fabric link acknowledgment queue
  input  logic        rxq_valid,
  output logic        rxq_ready,
  input  logic [31:0] rxq_data,
  input  logic        rxq_last,

  // tracker slice acknowledgment port
  output logic        ack_valid,
  input  logic        ack_ready,
  output logic [21:0] ack_tag,

  output logic [31:0] count_acks,
  output logic [31:0] count_dropped
);

  logic [1:0] word_index;
  logic       overlong;
  logic       is_ack;
  logic       pop;
  logic       accept;
  logic       drop;

  logic unused_reserved;
  assign unused_reserved = ^{rxq_data[31:30], rxq_data[7:4]};

  assign rxq_ready = !rst && (!ack_valid || ack_ready);
  assign pop       = rxq_valid && rxq_ready;

  // Judge the frame at its last word
  assign accept = pop && rxq_last && word_index == 2'd2 && !overlong && is_ack;
  assign drop   = pop && rxq_last && !accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
      overlong   <= 1'b0;
      ack_valid  <= 1'b0;
    end else begin
      if (ack_valid && ack_ready) ack_valid <= 1'b0;

      if (pop) begin
        if (word_index == 2'd0) is_ack <= rxq_data[3:0] == MSG_WRITE_ACK;
        if (rxq_last) begin
          word_index <= '0;
          overlong   <= 1'b0;
        end else if (word_index == 2'd2) begin
          overlong <= 1'b1;
        end else begin
          word_index <= word_index + 2'd1;
        end
      end

      if (accept) begin
        ack_valid <= 1'b1;
        ack_tag   <= rxq_data[29:8];
      end
    end
  end

  // Counters, one cycle behind their events
  logic event_ack;
  logic event_drop;

  always_ff @(posedge clk) begin
    event_ack  <= accept;
    event_drop <= drop;

    if (rst) begin
      count_acks    <= '0;
      count_dropped <= '0;
    end else begin
      count_acks    <= count_acks + 32'(event_ack);
      count_dropped <= count_dropped + 32'(event_drop);
    end
  end

endmodule
