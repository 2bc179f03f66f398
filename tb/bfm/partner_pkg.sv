// Link partner coding and framing
package partner_pkg;

  // symbol values (8-bit, sent as control characters)
  localparam logic [7:0] SYM_K28_1 = 8'h3C;
  localparam logic [7:0] SYM_K28_2 = 8'h5C;
  localparam logic [7:0] SYM_K28_3 = 8'h7C;
  localparam logic [7:0] SYM_K28_4 = 8'h9C;
  localparam logic [7:0] SYM_K28_5 = 8'hBC;
  localparam logic [7:0] SYM_K27_7 = 8'hFB;

  // message types
  localparam int TYPE_READ         = 1;
  localparam int TYPE_FLUSH        = 2;
  localparam int TYPE_WRITE        = 3;
  localparam int TYPE_FENCE        = 4;
  localparam int TYPE_FRONTIER_SET = 5;
  localparam int TYPE_READ_RESP    = 8;
  localparam int TYPE_FLUSH_DONE   = 9;
  localparam int TYPE_WRITE_ACK    = 10;
  localparam int TYPE_FENCE_DONE   = 11;
  localparam int TYPE_EPOCH        = 12;

  // receivers a partner can face
  localparam int PEER_BRIDGE_REQUESTER = 0;
  localparam int PEER_BRIDGE_FABRIC    = 1;
  localparam int PEER_FABRIC_PARTNER   = 2;
  localparam int PEER_HOST_PARTNER     = 3;

  localparam int SHORT_FRAME_BYTES = 16;
  localparam int LONG_FRAME_BYTES  = 80;
  localparam int REPLAY_DEPTH      = 32;
  localparam int CREDIT_MODULUS    = 4096;

  typedef logic [95:0]  header_t;
  typedef logic [511:0] payload_t;
  typedef byte unsigned byte_queue_t[$];

  // 5b/6b code for running disparity minus, bit 5 is "a"
  function automatic logic [5:0] code6_minus(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b data code for running disparity minus, bit 3 is "f"
  function automatic logic [3:0] code4_minus(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // 3b/4b control code for running disparity minus
  function automatic logic [3:0] control4_minus(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic int ones6(input logic [5:0] v);
    return $countones(v);
  endfunction

  function automatic logic is_valid_control(input logic [7:0] value);
    return value[4:0] == 5'd28 ||
           (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27 ||
                                    value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  // Encode one symbol. rd is 0 for minus and 1 for plus; bit 9 of the result is sent first.
  function automatic logic [9:0] encode_symbol(input logic [7:0] value, input logic control,
                                               inout logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic alternate;
    x = value[4:0];
    y = value[7:5];

    // choose the 6-bit block
    if (control && x == 5'd28) six = 6'b001111;
    else                       six = code6_minus(x);
    if (rd && (ones6(six) != 3 || six == 6'b111000)) six = ~six;
    if (ones6(six) != 3) rd = ~rd;

    // choose the 4-bit block against the disparity after the 6-bit block
    if (control) begin
      four = control4_minus(y);
      if (rd) four = ~four;
    end else begin
      alternate = (!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                  ( rd && (x == 5'd11 || x == 5'd13 || x == 5'd14));
      four = code4_minus(y, alternate);
      if (rd && ($countones(four) != 2 || four == 4'b1100)) four = ~four;
    end
    if ($countones(four) != 2) rd = ~rd;
    return {six, four};
  endfunction

  // decode table: bit 11 valid, bit 10 control, bits 9:8 disparities that produce it, 7:0 value
  logic [11:0] decode_table[1024];
  bit decode_table_ready = 0;

  function automatic void build_decode_table();
    logic rd;
    logic [9:0] code;
    logic [11:0] entry;
    if (decode_table_ready) return;
    foreach (decode_table[i]) decode_table[i] = '0;
    for (int control = 0; control < 2; control++) begin
      for (int value = 0; value < 256; value++) begin
        if (control == 1 && !is_valid_control(8'(value))) continue;
        for (int start = 0; start < 2; start++) begin
          rd = start[0];
          code = encode_symbol(8'(value), control[0], rd);
          entry = decode_table[code];
          if (entry[11] && (entry[10] != control[0] || entry[7:0] != 8'(value)))
            $fatal(1, "8b/10b table: code %b is produced by two symbols", code);
          entry[11] = 1'b1;
          entry[10] = control[0];
          entry[8 + start] = 1'b1;
          entry[7:0] = 8'(value);
          decode_table[code] = entry;
        end
      end
    end
    decode_table_ready = 1;
  endfunction

  // Decode one symbol. error is set for an unknown code or a running disparity error.
  function automatic void decode_symbol(input logic [9:0] code, inout logic rd,
                                        output logic [7:0] value, output logic control,
                                        output logic error);
    logic [11:0] entry;
    int ones;
    build_decode_table();
    entry = decode_table[code];
    value = entry[7:0];
    control = entry[10];
    error = !entry[11] || !entry[8 + int'(rd)];
    ones = $countones(code);
    if (ones > 5) rd = 1'b1;
    else if (ones < 5) rd = 1'b0;
  endfunction

  function automatic logic is_comma(input logic [9:0] code);
    return code[9:3] == 7'b0011111 || code[9:3] == 7'b1100000;
  endfunction

  // CRC-16, polynomial 0x1021, MSB first
  function automatic logic [15:0] crc16_next(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ value[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else                  c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // CRC-8, polynomial 0x07, MSB first
  function automatic logic [7:0] crc8_next(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[7] ^ value[i]) c = {c[6:0], 1'b0} ^ 8'h07;
      else                 c = {c[6:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [7:0] control_check(input logic [7:0] code, input logic [7:0] lane1,
                                               input logic [7:0] lane2);
    return crc8_next(crc8_next(crc8_next(8'h00, code), lane1), lane2);
  endfunction

  function automatic int message_type(input header_t header);
    return int'(header[3:0]);
  endfunction

  function automatic logic is_long_type(input int kind);
    return kind == TYPE_WRITE || kind == TYPE_READ_RESP;
  endfunction

  function automatic logic [39:0] message_line(input header_t header);
    return header[71:32];
  endfunction

  function automatic int port_of_line(input logic [39:0] line);
    return {31'd0, line[0] ^ line[8] ^ line[16] ^ line[24] ^ line[32]};
  endfunction

  function automatic string type_name(input int kind);
    case (kind)
      TYPE_READ:         return "READ";
      TYPE_FLUSH:        return "FLUSH";
      TYPE_WRITE:        return "WRITE";
      TYPE_FENCE:        return "FENCE";
      TYPE_FRONTIER_SET: return "FRONTIER_SET";
      TYPE_READ_RESP:    return "READ_RESP";
      TYPE_FLUSH_DONE:   return "FLUSH_DONE";
      TYPE_WRITE_ACK:    return "WRITE_ACK";
      TYPE_FENCE_DONE:   return "FENCE_DONE";
      TYPE_EPOCH:        return "EPOCH";
      default:           return $sformatf("type%0d", kind);
    endcase
  endfunction

  // Credit pools a frame draws on, as a mask, for the receiver it is sent to.
  function automatic int unsigned pools_of(input int peer, input header_t header);
    int kind;
    int port;
    kind = message_type(header);
    port = port_of_line(message_line(header));
    case (peer)
      PEER_BRIDGE_REQUESTER:
        case (kind)
          TYPE_READ, TYPE_FLUSH: return (1 << port) | (1 << (3 + port)) | (1 << 7);
          TYPE_WRITE:            return (1 << port) | (1 << (5 + port));
          TYPE_FENCE:            return (1 << 2) | (1 << 8);
          TYPE_FRONTIER_SET:     return (1 << 2);
          default:               return 0;
        endcase
      PEER_BRIDGE_FABRIC:
        case (kind)
          TYPE_WRITE_ACK:                   return 1 << 0;
          TYPE_READ_RESP, TYPE_FLUSH_DONE:  return 1 << 1;
          default:                          return 0;
        endcase
      PEER_FABRIC_PARTNER:
        case (kind)
          TYPE_READ, TYPE_FLUSH: return 1 << 0;
          TYPE_WRITE:            return 1 << 1;
          default:               return 0;
        endcase
      default:
        return 1 << 0;
    endcase
  endfunction

  // Frame bytes: start symbol, link sequence, header, data, CRC-16 high then low.
  function automatic byte_queue_t build_frame(input logic [7:0] sequence_number, input header_t header,
                                              input payload_t payload);
    byte_queue_t frame;
    logic [15:0] crc;
    int data_bytes;
    data_bytes = is_long_type(message_type(header)) ? 64 : 0;
    frame.push_back(SYM_K27_7);
    frame.push_back(sequence_number);
    for (int m = 0; m < 12; m++) frame.push_back(header[8*m +: 8]);
    for (int k = 0; k < data_bytes; k++) frame.push_back(payload[8*k +: 8]);
    crc = 16'hFFFF;
    for (int n = 1; n < frame.size(); n++) crc = crc16_next(crc, frame[n]);
    frame.push_back(crc[15:8]);
    frame.push_back(crc[7:0]);
    return frame;
  endfunction

  // Credit arithmetic on 12-bit running totals. The largest pool holds 2,048, so a difference up
  // to half the modulus is credit and anything above it is a total that restarted below the count.
  function automatic int credit_available(input int total, input int consumed);
    int difference;
    difference = (total - consumed) & (CREDIT_MODULUS - 1);
    return difference > CREDIT_MODULUS / 2 ? 0 : difference;
  endfunction

  function automatic int sequence_distance(input int later, input int earlier);
    return (later - earlier) & 255;
  endfunction

endpackage
