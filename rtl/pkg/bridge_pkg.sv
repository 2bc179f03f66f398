// Bridge formats and shared functions
package bridge_pkg;

  // message types
  localparam logic [3:0] MSG_READ         = 4'd1;
  localparam logic [3:0] MSG_FLUSH        = 4'd2;
  localparam logic [3:0] MSG_WRITE        = 4'd3;
  localparam logic [3:0] MSG_FENCE        = 4'd4;
  localparam logic [3:0] MSG_FRONTIER_SET = 4'd5;
  localparam logic [3:0] MSG_READ_RESP    = 4'd8;
  localparam logic [3:0] MSG_FLUSH_DONE   = 4'd9;
  localparam logic [3:0] MSG_WRITE_ACK    = 4'd10;
  localparam logic [3:0] MSG_FENCE_DONE   = 4'd11;
  localparam logic [3:0] MSG_EPOCH        = 4'd12;

  // 8b/10b control characters (8-bit values, sent with K asserted)
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;

  // control word codes for the CRC-8
  localparam logic [7:0] CTRL_CODE_ACK    = 8'h01;
  localparam logic [7:0] CTRL_CODE_NAK    = 8'h02;
  localparam logic [7:0] CTRL_CODE_CREDIT = 8'h03;

  // sizes
  localparam int HEADER_WORDS    = 3;
  localparam int DATA_WORDS      = 16;
  localparam int SHORT_COLUMNS   = 4;
  localparam int LONG_COLUMNS    = 20;
  localparam int REPLAY_FRAMES   = 32;
  localparam int ENTRIES         = 4096;
  localparam int BUCKETS         = 2048;
  localparam int BUCKET_NODES    = 8;
  localparam int OVERFLOW_LINES  = 8;
  localparam int WINDOW          = 1024;

  // transmit classes on a fabric link
  localparam logic [1:0] CLASS_NEW      = 2'd0;
  localparam logic [1:0] CLASS_RELEASED = 2'd1;
  localparam logic [1:0] CLASS_WRITE    = 2'd2;

  // request kinds inside the core
  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_FLUSH = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  typedef struct packed {
    logic [1:0]  reserved_top;
    logic [1:0]  epoch;
    logic [7:0]  generation;
    logic [11:0] index;
    logic [39:0] line;
    logic [15:0] seq;
    logic [1:0]  reserved_requester;
    logic [5:0]  requester;
    logic [3:0]  reserved_type;
    logic [3:0]  msg_type;
  } header_t;

  function automatic logic is_long(input logic [3:0] msg_type);
    return msg_type == MSG_WRITE || msg_type == MSG_READ_RESP;
  endfunction

  function automatic logic port_of(input logic [39:0] line);
    return line[0] ^ line[8] ^ line[16] ^ line[24] ^ line[32];
  endfunction

  function automatic logic [10:0] bucket_of(input logic [39:0] line);
    return line[11:1] ^ line[22:12] ^ line[33:23] ^ {5'b0, line[39:34]};
  endfunction

  // CRC-16, polynomial 0x1021, one byte MSB first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ data[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else                 c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // CRC-8, polynomial 0x07, one byte MSB first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[7] ^ data[i]) c = {c[6:0], 1'b0} ^ 8'h07;
      else                c = {c[6:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [7:0] control_crc(input logic [7:0] code, input logic [7:0] lane1,
                                             input logic [7:0] lane2);
    return crc8_byte(crc8_byte(crc8_byte(8'h00, code), lane1), lane2);
  endfunction

endpackage
