// Pipelined ZBT SRAM part, 1M x 36
`timescale 1ps/1ps

module sram_part #(
  parameter string NAME = "A"
) (
  input  logic        clk,
  input  logic [19:0] addr,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic        cke_n,
  input  logic        zz,
  input  logic [3:0]  bw_n,
  input  logic [35:0] dq_in,
  input  logic        fpga_drive,
  output logic [35:0] dq_out,
  output logic        dq_drive
);

  // Timing of the part, in ps (the assumed figures of the SRAM timing budget)
  int unsigned t_kq   = 3000;
  int unsigned t_kqx  = 1300;
  int unsigned t_kqlz = 1300;
  int unsigned t_kqhz = 3000;
  int unsigned t_s    = 1400;
  int unsigned t_h    = 400;

  logic [35:0] memory [bit [19:0]];

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [19:0] addr;
    logic [3:0]  bw_n;
  } operation_t;

  operation_t  loaded;
  operation_t  previous;
  logic        driving;
  logic        drive;
  longint      edge_time;
  longint      control_change;
  longint      data_change;
  longint      data_sample_time;

  int unsigned edges;
  int unsigned writes;
  int unsigned reads;
  int unsigned errors;

  // Both drivers on at once, measured at the part's pins. The testbench may set the flag at
  // time 0, so it is not set again in an initial block.
  bit          contention_allowed = 1'b0;
  bit          overlapping;
  longint      overlap_start;
  longint      overlap_max;
  int unsigned overlaps;

  initial begin
    loaded           = '0;
    previous         = '0;
    driving          = 1'b0;
    dq_out           = '0;
    drive            = 1'b0;
    edge_time        = -1000000;
    control_change   = -1000000;
    data_change      = -1000000;
    data_sample_time = -1000000;
    edges            = 0;
    writes           = 0;
    reads            = 0;
    errors           = 0;

    overlapping        = 1'b0;
    overlap_start      = 0;
    overlap_max        = 0;
    overlaps           = 0;
  end

  function automatic logic [35:0] garbage();
    return 36'({$urandom, $urandom});
  endfunction

  // Change the outputs after a delay, each change on its own
  task automatic output_after(input int unsigned delay, input logic [35:0] value);
    fork
      begin
        #(delay);
        dq_out = value;
      end
    join_none
  endtask

  task automatic drive_after(input int unsigned delay, input logic value);
    fork
      begin
        #(delay);
        drive = value;
      end
    join_none
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("sram part %s: %0t ps: %s", NAME, $time, message);
  endtask

  // Hold checks on every input change. A change in the same time step as the clock edge fails
  // one of the two checks whichever runs first.
  initial forever begin
    @(addr or ce_n or we_n or adv_ld_n or bw_n or cke_n or zz);
    control_change = $time;
    if ($time - edge_time < longint'(t_h)) fail("address or control hold violated");
  end

  initial forever begin
    @(dq_in);
    data_change = $time;
    if ($time - data_sample_time < longint'(t_h)) fail("write data hold violated");
  end

  always @(posedge clk) begin
    logic [35:0] word;
    operation_t  next;

    edge_time = $time;
    edges++;
    if ($time - control_change < longint'(t_s)) fail("address or control setup violated");
    if (cke_n !== 1'b0) fail("clock enable not asserted");
    if (zz !== 1'b0) fail("sleep asserted");
    if (!ce_n && adv_ld_n) fail("burst advance is not used");

    // Complete the write loaded two edges ago
    if (previous.valid && previous.write) begin
      data_sample_time = $time;
      if ($time - data_change < longint'(t_s)) fail("write data setup violated");
      word = memory.exists(previous.addr) ? memory[previous.addr] : '0;
      for (int b = 0; b < 4; b++) begin
        if (!previous.bw_n[b]) word[9*b +: 9] = dq_in[9*b +: 9];
      end
      if (previous.bw_n != 4'b0000) fail("write with byte writes off");
      memory[previous.addr] = word;
      writes++;
    end

    // Drive the read loaded one edge ago, which sees that write
    if (loaded.valid && !loaded.write) begin
      word = memory.exists(loaded.addr) ? memory[loaded.addr] : '0;
      reads++;
      if (driving) begin
        output_after(t_kqx, garbage());
      end else begin
        output_after(t_kqlz, garbage());
        drive_after(t_kqlz, 1'b1);
      end
      output_after(t_kq, word);
      driving = 1'b1;
    end else if (driving) begin
      output_after(t_kqx, garbage());
      drive_after(t_kqhz, 1'b0);
      driving = 1'b0;
    end

    // Load the next operation
    next.valid = !ce_n;
    next.write = !we_n;
    next.addr  = addr;
    next.bw_n  = bw_n;
    previous   = loaded;
    loaded     = next;
  end

  // The output enable pin acts at once
  assign dq_drive = drive && !oe_n;

  // Count every overlap of the two drivers. Each one is an error unless the testbench measures
  // a board without turnaround cycles on purpose.
  initial forever begin
    @(dq_drive or fpga_drive);
    if (dq_drive && fpga_drive && !overlapping) begin
      overlapping   = 1'b1;
      overlap_start = $time;
      overlaps++;
      if (!contention_allowed) fail("bus contention, the FPGA and the part both drive");
    end else if (!(dq_drive && fpga_drive) && overlapping) begin
      overlapping = 1'b0;
      if ($time - overlap_start > overlap_max) overlap_max = $time - overlap_start;
    end
  end

  // Flip bits of a stored word
  task automatic flip(input logic [19:0] address, input logic [35:0] mask);
    memory[address] = (memory.exists(address) ? memory[address] : '0) ^ mask;
  endtask

endmodule
