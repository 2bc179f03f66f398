// Fabric response demultiplexer
module response_split
  import bridge_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  // fabric link response queue
  input  logic             rxq_valid,
  output logic             rxq_ready,
  input  logic [31:0]      rxq_data,
  input  logic             rxq_last,

  // one stream per requester link
  output logic [1:0]       out_valid,
  input  logic [1:0]       out_ready,
  output logic [1:0][31:0] out_data,
  output logic [1:0]       out_last,

  output logic [31:0]      count_link0,
  output logic [31:0]      count_link1,
  output logic [31:0]      count_dropped
);

  // Steer a message by requester[5] of its first word
  logic       in_message;
  logic       dest;
  logic       keep;
  logic       head_dest;
  logic       head_keep;
  logic       current_dest;
  logic       current_keep;
  logic [1:0] push;
  logic [1:0] push_ready;
  logic       pop;

  assign head_dest    = rxq_data[13];
  assign head_keep    = rxq_data[3:0] == MSG_READ_RESP || rxq_data[3:0] == MSG_FLUSH_DONE;
  assign current_dest = in_message ? dest : head_dest;
  assign current_keep = in_message ? keep : head_keep;

  assign rxq_ready = !rst && (!current_keep || push_ready[current_dest]);
  assign pop       = rxq_valid && rxq_ready;
  assign push[0]   = pop && current_keep && !current_dest;
  assign push[1]   = pop && current_keep && current_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
    end else if (pop) begin
      in_message <= !rxq_last;
      if (!in_message) begin
        dest <= head_dest;
        keep <= head_keep;
      end
    end
  end

  // Buffer each requester link on its own, so that a stalled link never holds up the other
  for (genvar n = 0; n < 2; n++) begin : g_link
    stream_fifo #(.DEPTH(DEPTH), .WIDTH(33)) buffer (
      .clk,
      .rst,
      .in_valid  (push[n]),
      .in_ready  (push_ready[n]),
      .in_data   ({rxq_last, rxq_data}),
      .out_valid (out_valid[n]),
      .out_ready (out_ready[n]),
      .out_data  ({out_last[n], out_data[n]})
    );
  end

  // Counters, one cycle behind their events
  logic head_pop;
  logic event_link0;
  logic event_link1;
  logic event_drop;

  assign head_pop = pop && !in_message;

  always_ff @(posedge clk) begin
    event_link0 <= head_pop && head_keep && !head_dest;
    event_link1 <= head_pop && head_keep && head_dest;
    event_drop  <= head_pop && !head_keep;

    if (rst) begin
      count_link0   <= '0;
      count_link1   <= '0;
      count_dropped <= '0;
    end else begin
      count_link0   <= count_link0 + 32'(event_link0);
      count_link1   <= count_link1 + 32'(event_link1);
      count_dropped <= count_dropped + 32'(event_drop);
    end
  end

endmodule
