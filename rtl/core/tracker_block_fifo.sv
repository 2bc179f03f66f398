// Tracker queue in block RAM
module tracker_block_fifo #(
  parameter  int WIDTH   = 8,
  parameter  int DEPTH   = 512,
  localparam int POINTER = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [POINTER:0] count
);

  // The block RAM output is registered once more in the fabric, so a word read from it
  // arrives two cycles later. Three output registers keep the queue moving one word a
  // cycle with two reads in flight.
  localparam int OUTPUT_DEPTH = 3;

  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] array_data;
  logic [WIDTH-1:0] read_data;

  logic [POINTER:0] write_pointer;
  logic [POINTER:0] read_pointer;
  logic [POINTER:0] popped;
  logic             read_issue;
  logic [1:0]       read_stage;
  logic [1:0]       output_count;
  logic [1:0]       in_flight;

  always_ff @(posedge clk) begin
    if (push) memory[write_pointer[POINTER-1:0]] <= push_data;
    array_data <= memory[read_pointer[POINTER-1:0]];
    read_data  <= array_data;
  end

  // Read a word once its write is done and an output register is free for it.
  assign in_flight  = 2'(read_stage[0]) + 2'(read_stage[1]);
  assign read_issue = read_pointer != write_pointer && 3'(output_count) + 3'(in_flight) < 3'(OUTPUT_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      popped        <= '0;
      read_stage    <= '0;
    end else begin
      if (push)       write_pointer <= write_pointer + (POINTER + 1)'(1);
      if (read_issue) read_pointer  <= read_pointer + (POINTER + 1)'(1);
      if (pop)        popped        <= popped + (POINTER + 1)'(1);
      read_stage <= {read_stage[0], read_issue};
    end
  end

  // output registers, the head at position 0
  logic [WIDTH-1:0] output_data [OUTPUT_DEPTH];
  logic             arrive;

  assign arrive = read_stage[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      output_count <= '0;
    end else begin
      output_count <= output_count + 2'(arrive) - 2'(pop);
    end
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      logic [1:0] position;
      position = pop ? 2'(i + 1) : 2'(i);
      if (arrive && position == output_count) output_data[i] <= read_data;
      else if (pop && i < OUTPUT_DEPTH - 1)   output_data[i] <= output_data[i+1];
    end
  end

  assign out_valid = output_count != '0;
  assign out_data  = output_data[0];
  assign count     = write_pointer - popped;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && ((push && count == (POINTER + 1)'(DEPTH)) || (pop && !out_valid)))
      $fatal(1, "tracker_block_fifo: push into a full queue or pop of an empty one");
`endif

endmodule
