// SRAM board: I/O-cell registers, traces and two ZBT parts
`timescale 1ps/1ps

// One point of the data bus. Two drivers at once give a random value, and a bus that nobody
// drives keeps its last value. The parts measure the contention.
module bus_point #(
  parameter int WIDTH = 36
) (
  input  logic             drive_a,
  input  logic [WIDTH-1:0] value_a,
  input  logic             drive_b,
  input  logic [WIDTH-1:0] value_b,
  output logic [WIDTH-1:0] bus
);

  initial bus = '0;

  initial forever begin
    @(drive_a or value_a or drive_b or value_b);
    if (drive_a && drive_b) bus = WIDTH'({$urandom, $urandom});
    else if (drive_a)       bus = value_a;
    else if (drive_b)       bus = value_b;
  end

endmodule

module sram_board (
  input  logic        sram_clk,
  input  logic        sram_cap_clk,
  input  logic        bridge_reset,
  input  logic        sram_reset,

  input  logic [19:0] sram_addr,
  input  logic [7:0]  sram_bw_n,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_adv_ld_n,
  input  logic        sram_oe_n,
  input  logic        sram_cke_n,
  input  logic        sram_zz,
  input  logic [71:0] sram_dq_out,
  input  logic [8:0]  sram_dq_oe,
  output logic [71:0] sram_dq_in
);

  // FPGA output register to pin, and trace flight, in ps
  int unsigned t_out    = 3000;
  int unsigned t_flight = 750;

  // Output-enable groups that disagree in one cycle
  int oe_split = 0;

  logic        part_clk;
  logic [33:0] control_part;
  logic [19:0] addr_part;
  logic [7:0]  bw_n_part;
  logic        ce_n_part;
  logic        we_n_part;
  logic        adv_ld_n_part;
  logic        oe_n_part;
  logic        cke_n_part;
  logic        zz_part;

  logic        fpga_drive_pin;
  logic [71:0] fpga_value_pin;
  logic        fpga_drive_part;
  logic [71:0] fpga_value_part;

  logic [1:0]  part_drive;
  logic [71:0] part_value;
  logic [1:0]  part_drive_fpga;
  logic [71:0] part_value_fpga;
  logic [71:0] bus_part;
  logic [71:0] bus_fpga;

  localparam logic [33:0] CONTROL_IDLE = {20'd0, 8'hFF, 1'b1, 1'b1, 4'b0100};

  initial begin
    part_clk        = 1'b0;
    control_part    = CONTROL_IDLE;
    fpga_drive_pin  = 1'b0;
    fpga_drive_part = 1'b0;
    fpga_value_pin  = '0;
    fpga_value_part = '0;
    part_drive_fpga = '0;
    part_value_fpga = '0;
  end

  assign {addr_part, bw_n_part, ce_n_part, we_n_part, adv_ld_n_part, oe_n_part, cke_n_part, zz_part} = control_part;

  // Delays on the board. Every change travels on its own, so a delay may exceed the time
  // between changes.
  task automatic clock_after(input int unsigned delay, input logic value);
    fork
      begin
        #(delay);
        part_clk = value;
      end
    join_none
  endtask

  task automatic control_after(input int unsigned delay, input logic [33:0] value);
    fork
      begin
        #(delay);
        control_part = value;
      end
    join_none
  endtask

  task automatic data_at_pin_after(input int unsigned delay, input logic drive, input logic [71:0] value);
    fork
      begin
        #(delay);
        {fpga_drive_pin, fpga_value_pin} = {drive, value};
      end
    join_none
  endtask

  task automatic data_at_part_after(input int unsigned delay, input logic drive, input logic [71:0] value);
    fork
      begin
        #(delay);
        {fpga_drive_part, fpga_value_part} = {drive, value};
      end
    join_none
  endtask

  task automatic part_at_fpga_after(input int unsigned delay, input logic [1:0] drive, input logic [71:0] value);
    fork
      begin
        #(delay);
        {part_drive_fpga, part_value_fpga} = {drive, value};
      end
    join_none
  endtask

  // Forwarded clocks, ODDRX1F with D0 = 0 and D1 = 1, stopped in reset
  initial forever begin
    @(sram_clk or sram_reset);
    clock_after(t_out + t_flight, !sram_reset && !sram_clk);
  end

  // Address and control registers in sram_clk
  always @(posedge sram_clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      control_after(t_out + t_flight, CONTROL_IDLE);
    end else begin
      control_after(t_out + t_flight, {sram_addr, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n,
                                       sram_cke_n, sram_zz});
    end
  end

  // Data output, output enable and input registers in sram_cap_clk
  always @(posedge sram_cap_clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      data_at_pin_after(t_out, 1'b0, '0);
      data_at_part_after(t_out + t_flight, 1'b0, '0);
      sram_dq_in <= '0;
    end else begin
      if (sram_dq_oe != '0 && sram_dq_oe != '1) oe_split++;
      data_at_pin_after(t_out, sram_dq_oe[0], sram_dq_out);
      data_at_part_after(t_out + t_flight, sram_dq_oe[0], sram_dq_out);
      sram_dq_in <= bus_fpga;
    end
  end

  // Part outputs reach the FPGA after the flight time
  initial forever begin
    @(part_drive or part_value);
    part_at_fpga_after(t_flight, part_drive, part_value);
  end

  // Part A carries [35:0], part B [71:36]
  sram_part #(.NAME("A")) part_a (
    .clk        (part_clk),
    .addr       (addr_part),
    .ce_n       (ce_n_part),
    .we_n       (we_n_part),
    .adv_ld_n   (adv_ld_n_part),
    .oe_n       (oe_n_part),
    .cke_n      (cke_n_part),
    .zz         (zz_part),
    .bw_n       (bw_n_part[3:0]),
    .dq_in      (bus_part[35:0]),
    .fpga_drive (fpga_drive_part),
    .dq_out     (part_value[35:0]),
    .dq_drive   (part_drive[0])
  );

  sram_part #(.NAME("B")) part_b (
    .clk        (part_clk),
    .addr       (addr_part),
    .ce_n       (ce_n_part),
    .we_n       (we_n_part),
    .adv_ld_n   (adv_ld_n_part),
    .oe_n       (oe_n_part),
    .cke_n      (cke_n_part),
    .zz         (zz_part),
    .bw_n       (bw_n_part[7:4]),
    .dq_in      (bus_part[71:36]),
    .fpga_drive (fpga_drive_part),
    .dq_out     (part_value[71:36]),
    .dq_drive   (part_drive[1])
  );

  // Bus at the part pins and at the FPGA pins
  bus_point #(.WIDTH(36)) at_part_a (
    .drive_a (fpga_drive_part), .value_a (fpga_value_part[35:0]),
    .drive_b (part_drive[0]),   .value_b (part_value[35:0]),
    .bus     (bus_part[35:0])
  );

  bus_point #(.WIDTH(36)) at_part_b (
    .drive_a (fpga_drive_part), .value_a (fpga_value_part[71:36]),
    .drive_b (part_drive[1]),   .value_b (part_value[71:36]),
    .bus     (bus_part[71:36])
  );

  bus_point #(.WIDTH(36)) at_fpga_a (
    .drive_a (fpga_drive_pin),     .value_a (fpga_value_pin[35:0]),
    .drive_b (part_drive_fpga[0]), .value_b (part_value_fpga[35:0]),
    .bus     (bus_fpga[35:0])
  );

  bus_point #(.WIDTH(36)) at_fpga_b (
    .drive_a (fpga_drive_pin),     .value_a (fpga_value_pin[71:36]),
    .drive_b (part_drive_fpga[1]), .value_b (part_value_fpga[71:36]),
    .bus     (bus_fpga[71:36])
  );

  // Set the board delays and the part timing
  task automatic set_delays(input int unsigned output_delay, input int unsigned flight);
    t_out    = output_delay;
    t_flight = flight;
  endtask

  function automatic int errors();
    return part_a.errors + part_b.errors + oe_split;
  endfunction

  function automatic longint overlap_max();
    return part_a.overlap_max > part_b.overlap_max ? part_a.overlap_max : part_b.overlap_max;
  endfunction

  function automatic int overlaps();
    return part_a.overlaps + part_b.overlaps;
  endfunction

  // Measure contention without failing, for a board without turnaround cycles
  task automatic allow_contention();
    part_a.contention_allowed = 1'b1;
    part_b.contention_allowed = 1'b1;
  endtask

endmodule
