// SRAM port arbiter
module sram_port_arbiter #(
  parameter int BURST = 10
) (
  input  logic                  clk,
  input  logic                  reset,

  // retention units of ports 0 and 1
  input  logic [1:0]            port_command_valid,
  output logic [1:0]            port_command_ready,
  input  logic [1:0]            port_command_write,
  input  logic [1:0][11:0]      port_command_entry,
  input  logic [1:0][63:0]      port_command_data,
  output logic [1:0]            port_response_valid,
  input  logic [1:0]            port_response_ready,

  // controller, core side
  output logic                  sram_command_valid,
  input  logic                  sram_command_ready,
  output logic                  sram_command_write,
  output logic                  sram_command_port,
  output logic [11:0]           sram_command_entry,
  output logic [7:0]            sram_command_tag,
  output logic [63:0]           sram_command_data,
  input  logic                  sram_response_valid,
  output logic                  sram_response_ready,
  input  logic [7:0]            sram_response_tag
);

  logic                     in_burst;
  logic                     owner;
  logic                     last_served;
  logic [$clog2(BURST)-1:0] beat;
  logic                     select;
  logic                     accept;

  // Hold the port for the rest of a write burst, otherwise prefer the port not served last
  always_comb begin
    if (in_burst)                              select = owner;
    else if (port_command_valid[!last_served]) select = !last_served;
    else                                       select = last_served;
  end

  assign sram_command_valid = port_command_valid[select];
  assign sram_command_write = port_command_write[select];
  assign sram_command_port  = select;
  assign sram_command_entry = port_command_entry[select];
  assign sram_command_tag   = {7'b0, select};
  assign sram_command_data  = port_command_data[select];

  assign port_command_ready[0] = sram_command_ready && !select;
  assign port_command_ready[1] = sram_command_ready && select;

  assign accept = sram_command_valid && sram_command_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_burst    <= 1'b0;
      owner       <= 1'b0;
      last_served <= 1'b1;
      beat        <= '0;
    end else if (accept) begin
      if (sram_command_write && beat != ($clog2(BURST))'(BURST - 1)) begin
        in_burst <= 1'b1;
        owner    <= select;
        beat     <= beat + 1'b1;
      end else begin
        in_burst    <= 1'b0;
        last_served <= select;
        beat        <= '0;
      end
    end
  end

  // Route each response word by the port in its tag
  assign port_response_valid[0] = sram_response_valid && !sram_response_tag[0];
  assign port_response_valid[1] = sram_response_valid && sram_response_tag[0];
  assign sram_response_ready    = port_response_ready[sram_response_tag[0]];

  logic [6:0] unused_tag;
  assign unused_tag = sram_response_tag[7:1];

endmodule
