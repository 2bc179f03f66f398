// Tracker table with SECDED
module tracker_table #(
  parameter  int DATA    = 8,
  parameter  int DEPTH   = 4096,
  localparam int ADDRESS = $clog2(DEPTH),
  localparam int HAMMING = $clog2(DATA + $clog2(DATA) + 1),
  localparam int CODE    = DATA + HAMMING + 1
) (
  input  logic               clk,
  input  logic               reset,

  // writes of the commit stage, and of the other writers in cycles without one
  input  logic               commit_write,
  input  logic [ADDRESS-1:0] commit_index,
  input  logic [DATA-1:0]    commit_word,
  input  logic               other_write,
  input  logic [ADDRESS-1:0] other_index,
  input  logic [DATA-1:0]    other_word,

  // read, with the raw word and its check two cycles later
  input  logic [ADDRESS-1:0] read_index,
  output logic [DATA-1:0]    raw_word,
  output logic               clean,

  // the same word corrected, three cycles after the read
  output logic [DATA-1:0]    fixed_word,
  output logic               corrected,
  output logic               uncorrectable
);

  // Each source is encoded and registered on its own, so that the only logic in
  // front of the block RAM is the choice between two registers.
  logic [CODE-1:0]    commit_code;
  logic [CODE-1:0]    other_code;
  logic               commit_store;
  logic               other_store;
  logic [ADDRESS-1:0] commit_store_index;
  logic [ADDRESS-1:0] other_store_index;
  logic [CODE-1:0]    commit_store_code;
  logic [CODE-1:0]    other_store_code;

  secded_encode #(.DATA(DATA)) u_commit_encode (
    .data (commit_word),
    .code (commit_code)
  );

  secded_encode #(.DATA(DATA)) u_other_encode (
    .data (other_word),
    .code (other_code)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_store <= 1'b0;
      other_store  <= 1'b0;
    end else begin
      commit_store <= commit_write;
      other_store  <= other_write && !commit_write;
    end
    commit_store_index <= commit_index;
    commit_store_code  <= commit_code;
    other_store_index  <= other_index;
    other_store_code   <= other_code;
  end

  logic [CODE-1:0] raw_code;

  tracker_ram #(.WIDTH(CODE), .DEPTH(DEPTH)) u_ram (
    .clk           (clk),
    .write_enable  (commit_store || other_store),
    .write_address (commit_store ? commit_store_index : other_store_index),
    .write_data    (commit_store ? commit_store_code : other_store_code),
    .read_address  (read_index),
    .read_data     (raw_code)
  );

  // check
  logic [HAMMING-1:0] syndrome;
  logic               parity;
  logic [DATA-1:0]    late_word;
  logic [HAMMING-1:0] late_syndrome;
  logic               late_parity;

  secded_syndrome #(.DATA(DATA)) u_syndrome (
    .code     (raw_code),
    .syndrome (syndrome),
    .parity   (parity)
  );

  assign raw_word = raw_code[DATA-1:0];
  assign clean    = syndrome == '0 && !parity;

  always_ff @(posedge clk) begin
    late_word     <= raw_code[DATA-1:0];
    late_syndrome <= syndrome;
    late_parity   <= parity;
  end

  secded_correct #(.DATA(DATA)) u_correct (
    .received      (late_word),
    .syndrome      (late_syndrome),
    .parity        (late_parity),
    .data          (fixed_word),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule
