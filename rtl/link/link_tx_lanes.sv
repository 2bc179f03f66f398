// Transmit lanes: column FIFO and gearing
module link_tx_lanes (
  input  logic            clk,
  input  logic            reset,
  input  logic            lanes_in_reset,

  input  logic            column_push,
  input  logic [3:0][9:0] column_minus,
  input  logic [3:0][9:0] column_plus,
  input  logic [3:0]      column_flips,
  input  logic            column_idle,
  input  logic            column_continues,
  output logic [4:0]      column_count,
  output logic [4:0]      busy_count,

  output logic [15:0]     bits,
  output logic            underflow
);

  // Each column arrives with both codes of every lane; the gear picks one by running disparity.
  // An idle column at the head is dropped as soon as another column waits behind it, and
  // busy_count leaves idle columns out, so frames are paced as if they were not there.
  localparam int ENTRY = 86;

  logic [ENTRY-1:0] columns [16];
  logic [4:0]       write_pointer, read_pointer, stored_count;
  logic             stored, refill, append;
  logic             head_valid, head_idle, head_continues, inside_frame;
  logic [3:0][9:0]  head_minus, head_plus;
  logic [3:0]       head_flips;

  // Keep a local copy of the lane reset flag. A transmit reset empties the column queue and
  // keeps the gear running, so the lanes send alignment columns throughout.
  logic lanes_held;

  (* keep *)
  always_ff @(posedge clk or posedge reset)
    if (reset) lanes_held <= 1'b1;
    else       lanes_held <= lanes_in_reset;

  assign stored = stored_count != '0;
  assign refill = stored && (!head_valid || append || head_idle);

  always_ff @(posedge clk) begin
    if (column_push) columns[write_pointer[3:0]] <= {column_continues, column_idle, column_flips, column_plus, column_minus};
  end

  // Drop the queued columns while the lanes are held. They are held from every reset until a
  // cycle after lanes_in_reset clears, so this also starts the queue empty.
  always_ff @(posedge clk) begin
    if (lanes_held) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      stored_count   <= '0;
      column_count   <= '0;
      busy_count     <= '0;
      head_valid     <= 1'b0;
      head_idle      <= 1'b0;
      head_continues <= 1'b0;
    end else begin
      if (column_push) write_pointer <= write_pointer + 1'b1;
      if (refill) begin
        read_pointer <= read_pointer + 1'b1;
        {head_continues, head_idle, head_flips, head_plus, head_minus} <= columns[read_pointer[3:0]];
      end
      if (refill)      head_valid <= 1'b1;
      else if (append) head_valid <= 1'b0;
      // The counts lag a cycle, which the sender's limit allows for
      stored_count <= stored_count + 5'(column_push) - 5'(refill);
      column_count <= stored_count + 5'(head_valid);
      busy_count   <= busy_count + 5'(column_push && !column_idle) - 5'(append && head_valid && !head_idle);
    end
  end

  // 10:4 gearing: a symbol joins the oldest bits whenever fewer than four are left. When no
  // column is ready, K28.5 goes out; underflow counts the ones that cut a frame.
  // append is registered: it is true when fewer than four bits will be left after this cycle
  logic [3:0]       fill;
  logic [3:0]       rd;
  logic [3:0][13:0] shifter;
  logic [3:0][13:0] joined;
  logic [3:0][9:0]  symbol;


  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (head_valid) symbol[l] = rd[l] ? head_plus[l] : head_minus[l];
      else            symbol[l] = rd[l] ? 10'b1100000101 : 10'b0011111010;
      joined[l] = shifter[l];
      if (append) joined[l] = shifter[l] | (14'(symbol[l]) << (3'd4 - fill[2:0]));
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      fill         <= '0;
      append       <= 1'b1;
      inside_frame <= 1'b0;
      rd           <= '0;
      shifter      <= '0;
      bits         <= '0;
      underflow    <= 1'b0;
    end else begin
      fill      <= append ? fill + 4'd6 : fill - 4'd4;
      append    <= (append ? fill + 4'd6 : fill - 4'd4) < 4'd4;
      underflow <= append && !head_valid && inside_frame && !lanes_held;
      if (lanes_held)                inside_frame <= 1'b0;
      else if (append && head_valid) inside_frame <= head_continues;
      for (int l = 0; l < 4; l++) begin
        if (append) rd[l] <= rd[l] ^ (head_valid ? head_flips[l] : 1'b1);
        bits[4*l +: 4] <= {joined[l][10], joined[l][11], joined[l][12], joined[l][13]};
        shifter[l]     <= joined[l] << 4;
      end
    end
  end

endmodule
