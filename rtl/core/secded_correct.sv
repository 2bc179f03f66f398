// SECDED correction
module secded_correct #(
  parameter  int DATA    = 8,
  localparam int HAMMING = $clog2(DATA + $clog2(DATA) + 1)
) (
  input  logic [DATA-1:0]       received,
  input  logic [HAMMING-1:0]    syndrome,
  input  logic                  parity,
  output logic [DATA-1:0]       data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  function automatic int position(input int index);
    int seen;
    seen = 0;
    for (int p = 3; p < 512; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (seen == index) return p;
        seen++;
      end
    end
    return 0;
  endfunction

  logic [DATA-1:0] flip;
  logic            check_bit_error;

  for (genvar i = 0; i < DATA; i++) begin : g_flip
    localparam logic [HAMMING-1:0] POSITION = HAMMING'(position(i));
    assign flip[i] = parity && syndrome == POSITION;
  end

  // a zero or power-of-two syndrome with odd parity is an error in a check bit
  assign check_bit_error = (syndrome & (syndrome - HAMMING'(1))) == '0;

  // Data bits take every other position up to the last one, so an odd-parity syndrome
  // above it names no bit. The compare stands in for an OR of every flip, which is
  // several LUT levels deeper.
  localparam logic [HAMMING-1:0] LAST = HAMMING'(position(DATA - 1));

  assign data          = received ^ flip;
  assign uncorrectable = syndrome != '0 && (!parity || (!check_bit_error && syndrome > LAST));
  assign corrected     = parity && !uncorrectable;

endmodule
