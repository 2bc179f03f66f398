// SRAM read data path
module sram_read_path (
  input  logic        clk,
  input  logic        reset,
  input  logic        bridge_reset,

  input  logic [71:0] dq_code,
  input  logic        capture_valid,
  input  logic        capture_last,

  output logic        fifo_valid,
  output logic [64:0] fifo_data,
  output logic        fifo_last,
  output logic        read_done,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [71:0] dq_fall;
  logic [71:0] dq_rise;
  logic [6:0]  syndrome;
  logic        parity;

  logic        check_valid;
  logic        check_last;
  logic [63:0] check_data;
  logic [6:0]  check_syndrome;
  logic        check_parity;

  logic [63:0] fixed_data;
  logic        fixed;
  logic        broken;

  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic        word_corrected;
  logic        word_bad;
  logic        burst_bad;

  // The capture registers in the I/O cells run on sram_cap_clk, 285 degrees behind sram_clk. Take
  // their data on the falling edge first, so that both steps have at least half a period for any
  // phase between 180 and 360 degrees, and a timing tool that assumes no phase checks them safely.
  always_ff @(negedge clk) dq_fall <= dq_code;
  always_ff @(posedge clk) dq_rise <= dq_fall;

  // Syndrome
  secded_syndrome #(.DATA(64)) u_syndrome (
    .code     (dq_rise),
    .syndrome (syndrome),
    .parity   (parity)
  );

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      check_valid <= 1'b0;
      check_last  <= 1'b0;
    end else if (reset) begin
      check_valid <= 1'b0;
      check_last  <= 1'b0;
    end else begin
      check_valid <= capture_valid;
      check_last  <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    check_data     <= dq_rise[63:0];
    check_syndrome <= syndrome;
    check_parity   <= parity;
  end

  // Correction
  secded_correct #(.DATA(64)) u_correct (
    .received      (check_data),
    .syndrome      (check_syndrome),
    .parity        (check_parity),
    .data          (fixed_data),
    .corrected     (fixed),
    .uncorrectable (broken)
  );

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word_corrected <= 1'b0;
      word_bad       <= 1'b0;
      burst_bad      <= 1'b0;
    end else if (reset) begin
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word_corrected <= 1'b0;
      word_bad       <= 1'b0;
      burst_bad      <= 1'b0;
    end else begin
      word_valid     <= check_valid;
      word_last      <= check_last;
      word_corrected <= check_valid && fixed;
      word_bad       <= check_valid && broken;
      if (word_valid) burst_bad <= !word_last && (burst_bad || word_bad);
    end
  end

  always_ff @(posedge clk) word_data <= fixed_data;

  // Into the read-data FIFO. The last word of a burst carries the burst's error flag, and a
  // burst cut by a reset is dropped there.
  assign fifo_valid    = word_valid && !reset;
  assign fifo_last     = word_last;
  assign fifo_data     = {burst_bad || word_bad, word_data};
  assign read_done     = word_valid && word_last && !reset;
  assign corrected     = word_corrected && !reset;
  assign uncorrectable = word_bad && !reset;

endmodule
