// Asynchronous frame FIFO
module async_frame_fifo #(
  parameter int WIDTH      = 36,
  parameter int ADDR_WIDTH = 9,
  parameter bit REGISTERED = 1'b0
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_domain_reset,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  write_last,
  input  logic                  write_abort,
  output logic [ADDR_WIDTH:0]   write_free,
  output logic                  write_peer_in_reset,

  input  logic                  read_clk,
  input  logic                  read_reset,
  input  logic                  read_domain_reset,
  output logic [ADDR_WIDTH:0]   read_frames,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [WIDTH-1:0]      read_data,
  input  logic [ADDR_WIDTH:0]   read_free_count,
  output logic                  read_peer_in_reset
);

  localparam int          PW    = ADDR_WIDTH + 1;
  localparam logic [PW-1:0] DEPTH = PW'(2**ADDR_WIDTH);

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is the parity of the Gray bits above it, written as a reduction to get a tree
  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    for (int i = 0; i < PW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [PW-1:0] write_pointer, write_commit, frames, frames_gray;
  logic [PW-1:0] freed_gray_sync, freed_at_writer, used;
  logic [PW-1:0] frames_gray_sync;
  logic [PW-1:0] freed_target, freed, freed_gray, free_count_q;
  logic          accept;

  // A registered RAM keeps the block RAM output off the reader's timing paths, at the cost of
  // tiles of 18 bits
  if (REGISTERED) begin : registered_storage
    ram_registered #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) storage (
      .write_clk(write_clk), .write_enable(accept), .write_addr(write_pointer[ADDR_WIDTH-1:0]),
      .write_data(write_data),
      .read_clk(read_clk), .read_addr(read_addr), .read_data(read_data)
    );
  end else begin : inferred_storage
    ram_simple_dual #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) storage (
      .write_clk(write_clk), .write_enable(accept), .write_addr(write_pointer[ADDR_WIDTH-1:0]),
      .write_data(write_data),
      .read_clk(read_clk), .read_addr(read_addr), .read_data(read_data)
    );
  end

  // Write words and commit whole frames. Ready and the free count come from registers and
  // keep one word in hand for the write that may happen in the same cycle.
  logic space_left;

  assign used        = write_pointer - freed_at_writer;
  assign write_ready = space_left;
  assign accept      = write_valid && space_left && !write_abort;

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer   <= '0;
      write_commit    <= '0;
      frames          <= '0;
      frames_gray     <= '0;
      freed_at_writer <= '0;
      write_free      <= DEPTH - 1'b1;
      space_left      <= 1'b0;
    end else begin
      freed_at_writer <= from_gray(freed_gray_sync);
      write_free      <= DEPTH - 1'b1 - used;
      space_left      <= used < DEPTH - 1'b1;
      if (write_abort) begin
        write_pointer <= write_commit;
      end else if (accept) begin
        write_pointer <= write_pointer + 1'b1;
        if (write_last) begin
          write_commit <= write_pointer + 1'b1;
          frames       <= frames + 1'b1;
          frames_gray  <= to_gray(frames + 1'b1);
        end
      end
    end
  end

  // Cross the committed frame count, one Gray step per frame
  sync_bits #(.WIDTH(PW)) frames_synchronizer (
    .clk(read_clk), .reset(read_reset), .d(frames_gray), .q(frames_gray_sync)
  );

  // Free words one step a cycle, so the pointer crossing back never jumps
  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_frames  <= '0;
      free_count_q <= '0;
      freed_target <= '0;
      freed        <= '0;
      freed_gray   <= '0;
    end else begin
      read_frames  <= from_gray(frames_gray_sync);
      free_count_q <= read_free_count;
      freed_target <= freed_target + free_count_q;
      if (freed != freed_target) begin
        freed      <= freed + 1'b1;
        freed_gray <= to_gray(freed + 1'b1);
      end
    end
  end

  sync_bits #(.WIDTH(PW)) freed_synchronizer (
    .clk(write_clk), .reset(write_reset), .d(freed_gray), .q(freed_gray_sync)
  );

  // In-reset flags for the other side, registered before they cross
  logic write_in_reset, read_in_reset;

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) write_in_reset <= 1'b1;
    else             write_in_reset <= write_domain_reset;
  end

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) read_in_reset <= 1'b1;
    else            read_in_reset <= read_domain_reset;
  end

  sync_bits #(.RESET_VALUE(1'b1)) write_flag_synchronizer (
    .clk(read_clk), .reset(read_reset), .d(write_in_reset), .q(read_peer_in_reset)
  );

  sync_bits #(.RESET_VALUE(1'b1)) read_flag_synchronizer (
    .clk(write_clk), .reset(write_reset), .d(read_in_reset), .q(write_peer_in_reset)
  );

endmodule
