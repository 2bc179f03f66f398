// Link coding, checks and counters
package link_base_pkg;

  import bridge_pkg::*;

  // 8b/10b symbols are held as abcdeifghj with bit a in bit 9, so a code reads as printed in the tables

  // 5b/6b sub-block, running disparity negative
  function automatic logic [5:0] code6_minus(input logic [4:0] x);
    case (x)
      5'd0:    return 6'b100111;
      5'd1:    return 6'b011101;
      5'd2:    return 6'b101101;
      5'd3:    return 6'b110001;
      5'd4:    return 6'b110101;
      5'd5:    return 6'b101001;
      5'd6:    return 6'b011001;
      5'd7:    return 6'b111000;
      5'd8:    return 6'b111001;
      5'd9:    return 6'b100101;
      5'd10:   return 6'b010101;
      5'd11:   return 6'b110100;
      5'd12:   return 6'b001101;
      5'd13:   return 6'b101100;
      5'd14:   return 6'b011100;
      5'd15:   return 6'b010111;
      5'd16:   return 6'b011011;
      5'd17:   return 6'b100011;
      5'd18:   return 6'b010011;
      5'd19:   return 6'b110010;
      5'd20:   return 6'b001011;
      5'd21:   return 6'b101010;
      5'd22:   return 6'b011010;
      5'd23:   return 6'b111010;
      5'd24:   return 6'b110011;
      5'd25:   return 6'b100110;
      5'd26:   return 6'b010110;
      5'd27:   return 6'b110110;
      5'd28:   return 6'b001110;
      5'd29:   return 6'b101110;
      5'd30:   return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b sub-block, running disparity negative (alternate selects A7 for y = 7)
  function automatic logic [3:0] code4_minus(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] ones6(input logic [5:0] code);
    logic [3:0] n;
    n = '0;
    for (int i = 0; i < 6; i++) n += {3'b0, code[i]};
    return n;
  endfunction

  function automatic logic [2:0] ones4(input logic [3:0] code);
    logic [2:0] n;
    n = '0;
    for (int i = 0; i < 4; i++) n += {2'b0, code[i]};
    return n;
  endfunction

  // Positive disparity uses the complement of every unbalanced sub-block and of 111000 and 1100,
  // which are the codes of x other than the balanced ones below and of every y but 1, 2, 5, 6
  function automatic logic six_balanced(input logic [4:0] x);
    case (x)
      5'd3, 5'd5, 5'd6, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd17, 5'd18, 5'd19, 5'd20,
      5'd21, 5'd22, 5'd25, 5'd26, 5'd28: return 1'b1;
      default:                           return 1'b0;
    endcase
  endfunction

  function automatic logic [5:0] encode6(input logic [4:0] x, input logic rd);
    return (rd && !six_balanced(x)) ? ~code6_minus(x) : code6_minus(x);
  endfunction

  function automatic logic [3:0] encode4(input logic [2:0] y, input logic rd, input logic alternate);
    logic balanced;
    balanced = y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6;
    return (rd && !balanced) ? ~code4_minus(y, alternate) : code4_minus(y, alternate);
  endfunction

  function automatic logic is_kx7(input logic [4:0] x);
    return x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;
  endfunction

  function automatic logic needs_a7(input logic [4:0] x, input logic rd);
    return rd ? (x == 5'd11 || x == 5'd13 || x == 5'd14) : (x == 5'd17 || x == 5'd18 || x == 5'd20);
  endfunction

  // Encoding in steps that can be pipelined apart: properties of x, the 6b part for both
  // disparities, then the 4b part and the symbol
  typedef struct packed {
    logic [5:0] six_minus;       // 6b code after negative disparity
    logic [5:0] six_plus;
    logic       mid_minus;       // disparity after that 6b code
    logic       mid_plus;
    logic [2:0] y;
    logic       k28;
    logic [1:0] alternate;       // A7 wanted, by the disparity after the 6b code
  } encode_parts_t;

  // Properties of x that the encoding needs, so the parts can be pipelined apart
  typedef struct packed {
    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic       kx7;
    logic       balanced;
    logic       d7;
    logic [1:0] wants_a7;       // x takes A7 after negative and after positive disparity
  } encode_fields_t;

  function automatic encode_fields_t encode_fields(input logic [7:0] value, input logic k);
    encode_fields_t f;
    f.x        = value[4:0];
    f.y        = value[7:5];
    f.k28      = k && f.x == 5'd28;
    f.kx7      = k && is_kx7(f.x);
    f.balanced = six_balanced(f.x);
    f.d7       = f.x == 5'd7;
    f.wants_a7 = {needs_a7(f.x, 1'b1), needs_a7(f.x, 1'b0)};
    return f;
  endfunction

  function automatic encode_parts_t encode_parts_of(input encode_fields_t f);
    encode_parts_t p;
    p.y         = f.y;
    p.k28       = f.k28;
    p.six_minus = f.k28 ? 6'b001111 : code6_minus(f.x);
    p.six_plus  = f.k28 ? 6'b110000 : (f.balanced ? code6_minus(f.x) : ~code6_minus(f.x));
    p.mid_minus = f.k28 || (!f.balanced && !f.d7);
    p.mid_plus  = !f.k28 && (f.balanced || f.d7);
    for (int m = 0; m < 2; m++) p.alternate[m] = f.y == 3'd7 && (f.kx7 || f.wants_a7[m]);
    return p;
  endfunction

  function automatic encode_parts_t encode_parts(input logic [7:0] value, input logic k);
    return encode_parts_of(encode_fields(value, k));
  endfunction

  // K28 is the RD- code complemented as a whole, so its neutral 3b/4b part flips too
  function automatic logic [9:0] encode_join(input encode_parts_t p, input logic rd);
    logic [3:0] four;
    logic       mid;
    if (p.k28) begin
      four = encode4(p.y, 1'b1, p.y == 3'd7);
      return rd ? ~{6'b001111, four} : {6'b001111, four};
    end
    mid  = rd ? p.mid_plus : p.mid_minus;
    four = encode4(p.y, mid, p.alternate[mid]);
    return {rd ? p.six_plus : p.six_minus, four};
  endfunction

  // Control values other than K28.y and K23/27/29/30.7 are coded as data
  function automatic logic [9:0] encode10(input logic [7:0] value, input logic k, input logic rd);
    return encode_join(encode_parts(value, k), rd);
  endfunction

  function automatic logic code_unbalanced(input logic [9:0] code);
    logic [3:0] n;
    n = '0;
    for (int i = 0; i < 10; i++) n += {3'b0, code[i]};
    return n != 4'd5;
  endfunction

  // 5b/6b decoding: {found, x}; the K28 codes 001111 and 110000 are handled apart
  function automatic logic [5:0] decode6(input logic [5:0] c6);
    case (c6)
      6'b100111, 6'b011000: return {1'b1, 5'd0};
      6'b011101, 6'b100010: return {1'b1, 5'd1};
      6'b101101, 6'b010010: return {1'b1, 5'd2};
      6'b110001:            return {1'b1, 5'd3};
      6'b110101, 6'b001010: return {1'b1, 5'd4};
      6'b101001:            return {1'b1, 5'd5};
      6'b011001:            return {1'b1, 5'd6};
      6'b111000, 6'b000111: return {1'b1, 5'd7};
      6'b111001, 6'b000110: return {1'b1, 5'd8};
      6'b100101:            return {1'b1, 5'd9};
      6'b010101:            return {1'b1, 5'd10};
      6'b110100:            return {1'b1, 5'd11};
      6'b001101:            return {1'b1, 5'd12};
      6'b101100:            return {1'b1, 5'd13};
      6'b011100:            return {1'b1, 5'd14};
      6'b010111, 6'b101000: return {1'b1, 5'd15};
      6'b011011, 6'b100100: return {1'b1, 5'd16};
      6'b100011:            return {1'b1, 5'd17};
      6'b010011:            return {1'b1, 5'd18};
      6'b110010:            return {1'b1, 5'd19};
      6'b001011:            return {1'b1, 5'd20};
      6'b101010:            return {1'b1, 5'd21};
      6'b011010:            return {1'b1, 5'd22};
      6'b111010, 6'b000101: return {1'b1, 5'd23};
      6'b110011, 6'b001100: return {1'b1, 5'd24};
      6'b100110:            return {1'b1, 5'd25};
      6'b010110:            return {1'b1, 5'd26};
      6'b110110, 6'b001001: return {1'b1, 5'd27};
      6'b001110:            return {1'b1, 5'd28};
      6'b101110, 6'b010001: return {1'b1, 5'd29};
      6'b011110, 6'b100001: return {1'b1, 5'd30};
      6'b101011, 6'b010100: return {1'b1, 5'd31};
      default:              return 6'd0;
    endcase
  endfunction

  // 3b/4b decoding of data: {found, primary 7, alternate 7, y}
  function automatic logic [5:0] decode4(input logic [3:0] c4);
    case (c4)
      4'b1011, 4'b0100: return {3'b100, 3'd0};
      4'b1001:          return {3'b100, 3'd1};
      4'b0101:          return {3'b100, 3'd2};
      4'b1100, 4'b0011: return {3'b100, 3'd3};
      4'b1101, 4'b0010: return {3'b100, 3'd4};
      4'b1010:          return {3'b100, 3'd5};
      4'b0110:          return {3'b100, 3'd6};
      4'b1110, 4'b0001: return {3'b110, 3'd7};
      4'b0111, 4'b1000: return {3'b101, 3'd7};
      default:          return 6'd0;
    endcase
  endfunction

  // 3b/4b decoding of K28, read in its positive form: {found, y}
  function automatic logic [3:0] decode4_k28(input logic [3:0] c4);
    case (c4)
      4'b0100: return {1'b1, 3'd0};
      4'b1001: return {1'b1, 3'd1};
      4'b0101: return {1'b1, 3'd2};
      4'b0011: return {1'b1, 3'd3};
      4'b0010: return {1'b1, 3'd4};
      4'b1010: return {1'b1, 3'd5};
      4'b0110: return {1'b1, 3'd6};
      4'b1000: return {1'b1, 3'd7};
      default: return 4'd0;
    endcase
  endfunction

  // Table lookups of a symbol, none of which needs the running disparity
  typedef struct packed {
    logic       k28;
    logic       found6;
    logic [4:0] x;
    logic       found4;
    logic       primary7;
    logic       alternate7;
    logic [2:0] y;
    logic       fixed6;         // the 6b part sets the running disparity, to value6
    logic       value6;
    logic       need6_minus;    // the 6b part is legal only after negative disparity
    logic       need6_plus;
    logic       fixed4;
    logic       value4;
    logic       need4_minus;
    logic       need4_plus;
  } code_parts_t;

  function automatic code_parts_t split10(input logic [9:0] code);
    code_parts_t p;
    logic [5:0]  c6;
    logic [3:0]  c4;
    logic [3:0]  n6;
    logic [2:0]  n4;
    c6 = code[9:4];
    c4 = code[3:0];
    n6 = ones6(c6);
    n4 = ones4(c4);
    p.k28 = c6 == 6'b001111 || c6 == 6'b110000;
    {p.found6, p.x} = p.k28 ? {1'b1, 5'd28} : decode6(c6);
    if (p.k28) begin
      {p.found4, p.y} = decode4_k28(c6 == 6'b110000 ? ~c4 : c4);
      p.primary7   = 1'b0;
      p.alternate7 = 1'b0;
    end else begin
      {p.found4, p.primary7, p.alternate7, p.y} = decode4(c4);
    end
    p.fixed6      = n6 != 4'd3 || c6 == 6'b111000 || c6 == 6'b000111;
    p.value6      = n6 == 4'd4 || c6 == 6'b000111;
    p.need6_minus = n6 == 4'd4 || c6 == 6'b111000;
    p.need6_plus  = n6 == 4'd2 || c6 == 6'b000111;
    p.fixed4      = n4 != 3'd2 || c4 == 4'b1100 || c4 == 4'b0011;
    p.value4      = n4 == 3'd3 || c4 == 4'b0011;
    p.need4_minus = n4 == 3'd3 || c4 == 4'b1100;
    p.need4_plus  = n4 == 3'd1 || c4 == 4'b0011;
    return p;
  endfunction

  // Disparity flags of a code, looked up in tables of its 6b and 4b parts that are built from
  // split10 at elaboration, so that no count of ones is built in logic
  function automatic logic [63:0][4:0] flags6_table();
    logic [63:0][4:0] flags;
    code_parts_t      p;
    for (int i = 0; i < 64; i++) begin
      p        = split10({6'(i), 4'b0101});
      flags[i] = {p.k28, p.fixed6, p.value6, p.need6_minus, p.need6_plus};
    end
    return flags;
  endfunction

  function automatic logic [15:0][3:0] flags4_table();
    logic [15:0][3:0] flags;
    code_parts_t      p;
    for (int i = 0; i < 16; i++) begin
      p        = split10({6'b010101, 4'(i)});
      flags[i] = {p.fixed4, p.value4, p.need4_minus, p.need4_plus};
    end
    return flags;
  endfunction

  localparam logic [63:0][4:0] FLAGS6 = flags6_table();
  localparam logic [15:0][3:0] FLAGS4 = flags4_table();

  function automatic code_parts_t disparity_parts(input logic [9:0] code);
    code_parts_t p;
    p = '0;
    {p.k28, p.fixed6, p.value6, p.need6_minus, p.need6_plus} = FLAGS6[code[9:4]];
    {p.fixed4, p.value4, p.need4_minus, p.need4_plus}         = FLAGS4[code[3:0]];
    return p;
  endfunction

  // Table fields of a code whose K28 6b part is stored as 001111, with its K28 flag found apart
  function automatic code_parts_t table_parts(input logic [9:0] code, input logic k28);
    code_parts_t p;
    p = '0;
    {p.found6, p.x} = k28 ? {1'b1, 5'd28} : decode6(code[9:4]);
    if (k28) {p.found4, p.y} = decode4_k28(code[3:0]);
    else     {p.found4, p.primary7, p.alternate7, p.y} = decode4(code[3:0]);
    return p;
  endfunction

  typedef struct packed {
    logic [7:0] value;
    logic       k;
    logic       valid_minus;    // a legal code when the running disparity is negative
    logic       valid_plus;     // a legal code when the running disparity is positive
    logic       sets_rd;        // the code fixes the running disparity after it
    logic       rd_after;
  } decoded_t;

  // Legality under each running disparity, value and disparity after the symbol
  function automatic decoded_t join10(input code_parts_t p);
    decoded_t d;
    logic     rd_mid, ok;
    d.value    = {p.y, p.x};
    d.k        = p.k28 || (p.alternate7 && is_kx7(p.x));
    d.sets_rd  = p.fixed6 || p.fixed4;
    d.rd_after = p.fixed4 ? p.value4 : p.value6;
    for (int r = 0; r < 2; r++) begin
      rd_mid = p.fixed6 ? p.value6 : 1'(r);
      ok = p.found6 && p.found4;
      if (p.need6_minus && r != 0) ok = 1'b0;
      if (p.need6_plus && r != 1) ok = 1'b0;
      if (p.need4_minus && rd_mid) ok = 1'b0;
      if (p.need4_plus && !rd_mid) ok = 1'b0;
      if (p.alternate7 && !is_kx7(p.x) && !needs_a7(p.x, rd_mid)) ok = 1'b0;
      if (p.primary7 && needs_a7(p.x, rd_mid)) ok = 1'b0;
      if (r == 0) d.valid_minus = ok;
      else        d.valid_plus = ok;
    end
    return d;
  endfunction

  function automatic decoded_t decode10(input logic [9:0] code);
    return join10(split10(code));
  endfunction

  // CRC-16 over a column (lane 0 first) or over two bytes
  function automatic logic [15:0] crc16_column(input logic [15:0] crc, input logic [31:0] column);
    logic [15:0] c;
    c = crc;
    for (int b = 3; b >= 0; b--) c = crc16_byte(c, column[8*b +: 8]);
    return c;
  endfunction

  function automatic logic [15:0] crc16_pair(input logic [15:0] crc, input logic [15:0] pair);
    return crc16_byte(crc16_byte(crc, pair[15:8]), pair[7:0]);
  endfunction

  // Undo one byte step of the CRC-16, bit by bit in reverse order
  function automatic logic [15:0] crc16_unbyte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    logic        feedback;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      feedback = c[0];
      if (feedback) c = c ^ 16'h1021;
      c = {feedback ^ data[i], c[15:1]};
    end
    return c;
  endfunction

  // The same steps as XOR masks over the input bits, so synthesis builds balanced trees
  typedef logic [15:0][31:0] column_masks_t;
  typedef logic [15:0][15:0] state_masks_t;

  function automatic column_masks_t crc16_column_masks();
    column_masks_t m;
    logic [15:0]   r;
    for (int j = 0; j < 32; j++) begin
      r = crc16_column(16'h0000, 32'(1) << j);
      for (int i = 0; i < 16; i++) m[i][j] = r[i];
    end
    return m;
  endfunction

  function automatic state_masks_t crc16_state_masks(input logic pair);
    state_masks_t m;
    logic [15:0]  r;
    for (int j = 0; j < 16; j++) begin
      r = pair ? crc16_pair(16'(1) << j, 16'h0000) : crc16_column(16'(1) << j, 32'h0);
      for (int i = 0; i < 16; i++) m[i][j] = r[i];
    end
    return m;
  endfunction

  function automatic state_masks_t crc16_pair_masks();
    state_masks_t m;
    logic [15:0]  r;
    for (int j = 0; j < 16; j++) begin
      r = crc16_pair(16'h0000, 16'(1) << j);
      for (int i = 0; i < 16; i++) m[i][j] = r[i];
    end
    return m;
  endfunction

  localparam column_masks_t CRC_COLUMN_DATA  = crc16_column_masks();
  localparam state_masks_t  CRC_COLUMN_STATE = crc16_state_masks(1'b0);
  localparam state_masks_t  CRC_PAIR_DATA    = crc16_pair_masks();
  localparam state_masks_t  CRC_PAIR_STATE   = crc16_state_masks(1'b1);

  // A step is the state part XOR the data part: crc16_column(c, d) = column_state(c) ^ column_data(d)
  function automatic logic [15:0] crc16_column_data(input logic [31:0] column);
    logic [15:0] r;
    for (int i = 0; i < 16; i++) r[i] = ^(column & CRC_COLUMN_DATA[i]);
    return r;
  endfunction

  function automatic logic [15:0] crc16_column_state(input logic [15:0] crc);
    logic [15:0] r;
    for (int i = 0; i < 16; i++) r[i] = ^(crc & CRC_COLUMN_STATE[i]);
    return r;
  endfunction

  function automatic logic [15:0] crc16_pair_data(input logic [15:0] pair);
    logic [15:0] r;
    for (int i = 0; i < 16; i++) r[i] = ^(pair & CRC_PAIR_DATA[i]);
    return r;
  endfunction

  function automatic logic [15:0] crc16_pair_state(input logic [15:0] crc);
    logic [15:0] r;
    for (int i = 0; i < 16; i++) r[i] = ^(crc & CRC_PAIR_STATE[i]);
    return r;
  endfunction

  // The start symbol's data value (0xFB) is run through the CRC from this value, which leaves
  // 0xFFFF after it, so every column of a frame takes the same four-byte step.
  localparam logic [15:0] CRC_COLUMN_SEED = crc16_unbyte(16'hFFFF, K27_7);

  // SYNC word of a link restart, and the flags in its lane 2
  localparam logic [7:0] K28_4          = 8'h9C;
  localparam logic [7:0] CTRL_CODE_SYNC = 8'h04;
  localparam int         SYNC_RESTART   = 0;
  localparam int         SYNC_ANSWER    = 1;
  localparam int         SYNC_CLEARED   = 2;

  // Lane 1, 2, 3 of a control word (lane 0 is the K symbol)
  function automatic logic [7:0] control_code(input logic [7:0] k_value);
    case (k_value)
      K28_1:   return CTRL_CODE_ACK;
      K28_2:   return CTRL_CODE_NAK;
      K28_4:   return CTRL_CODE_SYNC;
      default: return CTRL_CODE_CREDIT;
    endcase
  endfunction

  // Frame lengths in message words
  localparam int SHORT_WORDS = HEADER_WORDS;
  localparam int LONG_WORDS  = HEADER_WORDS + DATA_WORDS;

  // Pools of a requester link that a host request takes, by its type and port
  function automatic logic [8:0] host_pools(input logic [3:0] kind, input logic port);
    logic [8:0] pools;
    pools = '0;
    case (kind)
      MSG_READ, MSG_FLUSH: begin
        pools[{3'b000, port}]        = 1'b1;
        pools[4'd3 + {3'b000, port}] = 1'b1;
        pools[7]                     = 1'b1;
      end
      MSG_WRITE: begin
        pools[{3'b000, port}]        = 1'b1;
        pools[4'd5 + {3'b000, port}] = 1'b1;
      end
      MSG_FENCE: begin
        pools[2] = 1'b1;
        pools[8] = 1'b1;
      end
      MSG_FRONTIER_SET: pools[2] = 1'b1;
      default: ;
    endcase
    return pools;
  endfunction

  // Receive-domain counters
  localparam int RX_COMMITTED       = 0;
  localparam int RX_CRC_ERRORS      = 1;
  localparam int RX_NAKS_REQUESTED  = 2;
  localparam int RX_DUPLICATES      = 3;
  localparam int RX_SEQUENCE_GAPS   = 4;
  localparam int RX_QUEUE_FULL      = 5;
  localparam int RX_UNKNOWN_TYPES   = 6;
  localparam int RX_BAD_CONTROL     = 7;
  localparam int RX_CODE_ERRORS     = 8;
  localparam int RX_DISPARITY_ERRS  = 9;
  localparam int RX_RETRAINS        = 10;
  localparam int RX_OVERRUNS        = 11;
  localparam int RX_STRAY_COLUMNS   = 12;
  localparam int RX_CORE_IN_RESET   = 13;
  localparam int RX_DESKEW_FAULTS   = 14;
  localparam int RX_COUNTERS        = 15;

  // Transmit-domain counters
  localparam int TX_FRAMES          = 0;
  localparam int TX_REPLAYED        = 1;
  localparam int TX_NAKS_RECEIVED   = 2;
  localparam int TX_TIMEOUTS        = 3;
  localparam int TX_STALE_ACKS      = 4;
  localparam int TX_ACKS_SENT       = 5;
  localparam int TX_NAKS_SENT       = 6;
  localparam int TX_CREDITS_SENT    = 7;
  localparam int TX_UNDERFLOWS      = 8;
  localparam int TX_LOST_CLOCKS     = 9;
  localparam int TX_COUNTERS        = 10;

  // Core-domain counters
  localparam int CORE_MALFORMED     = 0;
  localparam int CORE_FLUSHED       = 1;
  localparam int CORE_COUNTERS      = 2;

endpackage
