// Transmit source read straight from the crossing
module link_tx_fifo_source (
  input  logic        clk,
  input  logic        reset,

  input  logic [9:0]  read_frames,
  output logic [8:0]  read_addr,
  input  logic [35:0] read_data,
  output logic [9:0]  read_free_count,

  output logic        source_ready,
  input  logic [4:0]  source_word,
  output logic [31:0] source_data,
  input  logic        source_done,
  input  logic        source_done_long
);

  import link_base_pkg::*;

  logic [8:0] base;
  logic [9:0] taken;

  // Frames are read in place and freed only once they are committed for replay
  assign read_addr       = base + 9'(source_word);
  assign source_data     = read_data[31:0];
  assign read_free_count = source_done ? (source_done_long ? 10'(LONG_WORDS) : 10'(SHORT_WORDS)) : '0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      base         <= '0;
      taken        <= '0;
      source_ready <= 1'b0;
    end else begin
      source_ready <= read_frames != taken;
      if (source_done) begin
        base  <= base + (source_done_long ? 9'(LONG_WORDS) : 9'(SHORT_WORDS));
        taken <= taken + 1'b1;
      end
    end
  end

endmodule
