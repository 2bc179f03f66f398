// SRAM controller with stand-ins for the I/O-cell registers
module sram_ooc_top (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             core_bridge_reset,

  input  logic             command_valid,
  output logic             command_ready,
  input  logic             command_write,
  input  logic             command_port,
  input  logic [11:0]      command_entry,
  input  logic [7:0]       command_tag,
  input  logic [63:0]      command_data,

  output logic             response_valid,
  input  logic             response_ready,
  output logic [7:0]       response_tag,
  output logic [63:0]      response_data,
  output logic             response_last,
  output logic             response_bad,

  output logic             sram_in_reset,

  input  logic             sram_clk,
  input  logic             sram_reset,
  input  logic             sram_bridge_reset,
  input  logic             sram_cap_clk,

  output logic [19:0]      pin_addr,
  output logic [7:0]       pin_bw_n,
  output logic [5:0]       pin_control,
  output logic [71:0]      pin_dq_out,
  output logic [8:0]       pin_dq_oe,
  input  logic [71:0]      pin_dq_in,

  output logic [3:0][31:0] counters,
  output logic             corrected_event,
  output logic             uncorrectable_event
);

  logic [19:0] sram_addr;
  logic [7:0]  sram_bw_n;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_adv_ld_n;
  logic        sram_oe_n;
  logic        sram_cke_n;
  logic        sram_zz;
  logic [71:0] sram_dq_out;
  logic [8:0]  sram_dq_oe;
  logic [71:0] sram_dq_in;

  sram_controller u_controller (.*);

  // Address and control registers in sram_clk, data registers in sram_cap_clk, as in the top
  always_ff @(posedge sram_clk) begin
    pin_addr    <= sram_addr;
    pin_bw_n    <= sram_bw_n;
    pin_control <= {sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz};
  end

  always_ff @(posedge sram_cap_clk) begin
    pin_dq_out <= sram_dq_out;
    pin_dq_oe  <= sram_dq_oe;
    sram_dq_in <= pin_dq_in;
  end

endmodule
