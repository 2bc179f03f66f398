// Elastic buffer testbench
`timescale 1ps/1ps
module elastic_buffer_tb;

  localparam int HALF_PERIOD = 3333;
  localparam int WORDS       = 400;

  logic        write_clk   = 1'b0;
  logic        read_clk    = 1'b0;
  logic        write_reset = 1'b1;
  logic        read_reset  = 1'b1;
  logic [15:0] write_data  = '0;
  logic [15:0] read_data;
  int          offset;
  int          jitter;

  elastic_buffer dut (
    .write_clk   (write_clk),
    .write_reset (write_reset),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_reset  (read_reset),
    .read_data   (read_data)
  );

  // Same period on both sides. The read clock is delayed by the offset, and
  // each of its edges is moved by up to the jitter without drifting away.
  always #HALF_PERIOD write_clk = !write_clk;

  initial begin
    int shift;
    int step;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("jitter=%d", jitter)) jitter = 0;
    shift = 0;
    #(offset);
    forever begin
      step = (jitter == 0) ? 0 : $urandom_range(2 * jitter) - jitter - shift;
      shift += step;
      #(HALF_PERIOD + step) read_clk = !read_clk;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_reset) write_data <= write_data + 1'b1;
  end

  // check that every word leaves once and in order, at a steady latency
  int          received = 0;
  int          latency  = -1;
  logic [15:0] previous;

  always @(posedge read_clk) begin
    if (dut.reading) begin
      if (received == 1 && read_data !== 16'd0)
        $fatal(1, "FAIL offset %0d ps: first word is %0d, not 0", offset, read_data);
      if (received > 1 && read_data !== previous + 1'b1)
        $fatal(1, "FAIL offset %0d ps: word %0d follows %0d", offset, read_data, previous);
      if (received == 8) latency = write_data - read_data;
      if (received > 8 && (write_data - read_data > latency + 1 || write_data - read_data < latency - 1))
        $fatal(1, "FAIL offset %0d ps: latency moved from %0d to %0d words", offset, latency,
               write_data - read_data);
      previous <= read_data;
      received <= received + 1;
    end
  end

  initial begin
    #(10 * HALF_PERIOD) write_reset = 1'b0;
    #(7 * HALF_PERIOD)  read_reset  = 1'b0;
    #(2 * HALF_PERIOD * WORDS);
    if (received < WORDS - 20)
      $fatal(1, "FAIL offset %0d ps: only %0d words read", offset, received);
    $display("PASS offset %0d ps, jitter %0d ps: %0d words in order, latency %0d words", offset, jitter,
             received, latency);
    $finish;
  end

endmodule
