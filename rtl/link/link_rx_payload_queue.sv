// Receive payload queue
module link_rx_payload_queue (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [64:0] write_data,
  input  logic        publish,
  input  logic        rewind,
  output logic [9:0]  write_used,

  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_hold,
  input  logic        header_loaded,
  input  logic        header_popped,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        count_cut
);

  import bridge_pkg::*;

  localparam int PAYLOAD_WORDS = DATA_WORDS / 2;

  function automatic logic [9:0] to_gray(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] g);
    logic [9:0] b;
    for (int i = 0; i < 10; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // Write words ahead of the published pointer, and fall back to it when a copy is cut
  logic [9:0]  working, published, freed_gray_sync, freed_at_writer;
  logic [9:0]  read_pointer;
  logic [64:0] read_word;

  ram_simple_dual #(.WIDTH(65), .ADDR_WIDTH(9)) storage (
    .write_clk(write_clk), .write_enable(write_enable), .write_addr(working[8:0]),
    .write_data(write_data),
    .read_clk(read_clk), .read_addr(read_pointer[8:0]), .read_data(read_word)
  );

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      working         <= '0;
      published       <= '0;
      freed_at_writer <= '0;
      write_used      <= '0;
    end else begin
      freed_at_writer <= from_gray(freed_gray_sync);

      // Count the used words against the freed count of a cycle ago, which can only overstate them.
      // Both differences are formed before publish selects one.
      write_used <= publish ? working - freed_at_writer : published - freed_at_writer;

      if (rewind)            working   <= published;
      else if (write_enable) working   <= working + 1'b1;
      if (publish)           published <= working;
    end
  end

  // Words become readable with the lane entry of their WRITE, which is published after them
  logic [9:0]  available, freed, freed_gray;
  logic [1:0]  in_flight;
  logic [64:0] buffer [4];
  logic [2:0]  buffer_write, buffer_read, buffer_count;
  logic        issue, arrive, pop, discard;

  assign buffer_count = buffer_write - buffer_read;
  assign issue        = available != '0 && {1'b0, buffer_count} + 4'(in_flight[0]) + 4'(in_flight[1]) < 4'd4;
  assign arrive       = in_flight[1];

  always_ff @(posedge read_clk)
    if (arrive) buffer[buffer_write[1:0]] <= read_word;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer <= '0;
      available    <= '0;
      in_flight    <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
      freed        <= '0;
      freed_gray   <= '0;
    end else begin
      in_flight <= {in_flight[0], issue};
      available <= available + (header_loaded ? 10'(PAYLOAD_WORDS) : 10'd0) - 10'(issue);
      if (issue)  read_pointer <= read_pointer + 1'b1;
      if (arrive) buffer_write <= buffer_write + 1'b1;
      if (pop)    buffer_read  <= buffer_read + 1'b1;

      // Free a word once it has left the block RAM
      if (arrive) begin
        freed      <= freed + 1'b1;
        freed_gray <= to_gray(freed + 1'b1);
      end
    end
  end

  sync_bits #(.WIDTH(10)) freed_synchronizer (
    .clk(write_clk), .reset(write_reset), .d(freed_gray), .q(freed_gray_sync)
  );

  // A core reset loses the headers of WRITEs that the core had popped but whose payload it had
  // not finished. Drop the rest of those payloads, so that after the reset every header still
  // meets its own payload. Headers popped after the reset are not owed by the drop.
  logic [6:0] owed, owed_next, owed_popped, drop_left, drop_next;

  assign discard   = drop_left != '0 && buffer_count != '0;
  assign out_valid = buffer_count != '0 && !read_hold && drop_left == '0;
  assign pop       = discard || (out_valid && out_ready);
  assign out_data  = buffer[buffer_read[1:0]][63:0];
  assign out_last  = buffer[buffer_read[1:0]][64];
  assign owed_popped = owed + 7'(header_popped);
  assign owed_next   = (pop && out_last) ? owed_popped - 1'b1 : owed_popped;
  assign drop_next   = read_hold ? owed_next : ((discard && out_last) ? drop_left - 1'b1 : drop_left);

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      owed      <= '0;
      drop_left <= '0;
      count_cut <= 1'b0;
    end else begin
      owed      <= owed_next;
      drop_left <= drop_next;
      count_cut <= discard && out_last;
    end
  end

endmodule
