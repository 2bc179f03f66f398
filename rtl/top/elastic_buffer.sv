// Transmit elastic buffer between the two transmit PLLs
module elastic_buffer #(
  parameter int WIDTH      = 16,
  parameter int ADDR_WIDTH = 3,
  parameter int START_FILL = 2
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_gray_meta;
  logic [ADDR_WIDTH:0] write_gray_sync;
  logic [ADDR_WIDTH:0] write_seen;
  logic [ADDR_WIDTH:0] read_pointer;
  logic [ADDR_WIDTH:0] fill;
  logic                reading;

  // write one word every cycle
  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    storage[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
  end

  // Copy the read reset beside the buffer. The domain's reset register drives both
  // buffers and the placer can put it far from the left banks.
  (* keep *) logic read_reset_local;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) read_reset_local <= 1'b1;
    else            read_reset_local <= 1'b0;
  end

  // synchronize the write pointer
  always_ff @(posedge read_clk or posedge read_reset_local) begin
    if (read_reset_local) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
    end
  end

  function automatic logic [ADDR_WIDTH:0] gray_to_binary(input logic [ADDR_WIDTH:0] gray);
    for (int i = 0; i <= ADDR_WIDTH; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  assign write_seen = gray_to_binary(write_gray_sync);
  assign fill       = write_seen - read_pointer;

  // Start reading once START_FILL words are seen, then read every cycle.
  // Both PLLs share the reference, so the fill only wanders by jitter.
  always_ff @(posedge read_clk or posedge read_reset_local) begin
    if (read_reset_local) begin
      reading      <= 1'b0;
      read_pointer <= '0;
      read_data    <= '0;
    end else begin
      if (!reading && fill >= (ADDR_WIDTH + 1)'(START_FILL))
        reading <= 1'b1;
      if (reading) begin
        read_pointer <= read_pointer + 1'b1;
        read_data    <= storage[read_pointer[ADDR_WIDTH-1:0]];
      end
    end
  end

endmodule
