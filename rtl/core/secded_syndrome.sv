// SECDED syndrome
module secded_syndrome #(
  parameter  int DATA    = 8,
  localparam int HAMMING = $clog2(DATA + $clog2(DATA) + 1)
) (
  input  logic [DATA+HAMMING:0] code,
  output logic [HAMMING-1:0]    syndrome,
  output logic                  parity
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

  function automatic logic [DATA-1:0] coverage(input int check);
    logic [DATA-1:0] mask;
    for (int i = 0; i < DATA; i++) mask[i] = ((position(i) >> check) & 1) == 1;
    return mask;
  endfunction

  for (genvar j = 0; j < HAMMING; j++) begin : g_syndrome
    localparam logic [DATA-1:0] MASK = coverage(j);
    assign syndrome[j] = code[DATA+j] ^ ^(code[DATA-1:0] & MASK);
  end

  assign parity = ^code;

endmodule
