// SECDED encoder
module secded_encode #(
  parameter  int DATA    = 8,
  localparam int HAMMING = $clog2(DATA + $clog2(DATA) + 1)
) (
  input  logic [DATA-1:0]       data,
  output logic [DATA+HAMMING:0] code
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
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

  function automatic logic [DATA-1:0] coverage(input int check);
    logic [DATA-1:0] mask;
    for (int i = 0; i < DATA; i++) mask[i] = ((position(i) >> check) & 1) == 1;
    return mask;
  endfunction

  logic [HAMMING-1:0] check_bits;

  for (genvar j = 0; j < HAMMING; j++) begin : g_check
    localparam logic [DATA-1:0] MASK = coverage(j);
    assign check_bits[j] = ^(data & MASK);
  end

  // overall parity last, so the word is {parity, check bits, data}
  assign code = {^{check_bits, data}, check_bits, data};

endmodule
