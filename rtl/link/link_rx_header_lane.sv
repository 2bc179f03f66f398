// Receive header lane
module link_rx_header_lane #(
  parameter int WIDTH = 97
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             publish,
  output logic [4:0]       write_used,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_hold,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_loaded
);

  function automatic logic [4:0] to_gray(input logic [4:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] g);
    logic [4:0] b;
    for (int i = 0; i < 5; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // Distributed RAM, written in write_clk and read without a clock in read_clk
  logic [WIDTH-1:0] entries [16];
  logic [4:0]       published, published_gray, freed_gray_sync, freed_at_writer;

  always_ff @(posedge write_clk)
    if (write_enable) entries[published[3:0]] <= write_data;

  // Step the Gray count of entries once per publication
  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      published       <= '0;
      published_gray  <= '0;
      freed_at_writer <= '0;
      write_used      <= '0;
    end else begin
      freed_at_writer <= from_gray(freed_gray_sync);

      // Count the used entries against the freed count of a cycle ago, which can only overstate them
      write_used <= published + 5'(publish) - freed_at_writer;

      if (publish) begin
        published      <= published + 1'b1;
        published_gray <= to_gray(published + 1'b1);
      end
    end
  end

  // Cross the count of entries
  logic [4:0] published_gray_sync, visible, taken, taken_gray;
  logic       loaded, pop, load;

  sync_bits #(.WIDTH(5)) count_synchronizer (
    .clk(read_clk), .reset(read_reset), .d(published_gray), .q(published_gray_sync)
  );

  // Load the output register from the LUT RAM read, an entry a cycle
  assign out_valid = loaded && !read_hold;
  assign pop       = out_valid && out_ready;
  assign load      = visible != taken && (!loaded || pop);

  always_ff @(posedge read_clk)
    if (load) out_data <= entries[taken[3:0]];

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      visible    <= '0;
      taken      <= '0;
      taken_gray <= '0;
      loaded     <= 1'b0;
      out_loaded <= 1'b0;
    end else begin
      visible    <= from_gray(published_gray_sync);
      out_loaded <= load;
      if (load) begin
        taken      <= taken + 1'b1;
        taken_gray <= to_gray(taken + 1'b1);
        loaded     <= 1'b1;
      end else if (pop) begin
        loaded <= 1'b0;
      end
    end
  end

  // An entry is free once it is in the output register
  sync_bits #(.WIDTH(5)) freed_synchronizer (
    .clk(write_clk), .reset(write_reset), .d(taken_gray), .q(freed_gray_sync)
  );

endmodule
