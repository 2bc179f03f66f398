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

  // Hold the port for the rest of a write burst, otherwise prefer the port not served last
  always_comb begin
    if (in_burst)                              select = owner;
    else if (port_command_valid[!last_served]) select = !last_served;
    else                                       select = last_served;
  end

  // Register the chosen command before the controller, which is placed by the SRAM banks. The
  // skid register keeps the rate while the controller stalls, and the ports see a registered ready.
  typedef struct packed {
    logic        write;
    logic        port;
    logic [11:0] entry;
    logic [63:0] data;
  } command_t;

  command_t chosen, held, skid;
  logic     held_valid;
  logic     skid_valid;
  logic     take;

  assign chosen = '{write: port_command_write[select], port: select, entry: port_command_entry[select],
                    data: port_command_data[select]};
  assign take   = port_command_valid[select] && !skid_valid;

  assign port_command_ready[0] = !skid_valid && !select;
  assign port_command_ready[1] = !skid_valid && select;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (held_valid && !sram_command_ready) begin
      if (take) begin
        skid       <= chosen;
        skid_valid <= 1'b1;
      end
    end else if (skid_valid) begin
      held       <= skid;
      held_valid <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      held       <= chosen;
      held_valid <= take;
    end
  end

  assign sram_command_valid = held_valid;
  assign sram_command_write = held.write;
  assign sram_command_port  = held.port;
  assign sram_command_entry = held.entry;
  assign sram_command_tag   = {7'b0, held.port};
  assign sram_command_data  = held.data;

  // Count the beats of a write burst as the ports hand them over
  always_ff @(posedge clk) begin
    if (reset) begin
      in_burst    <= 1'b0;
      owner       <= 1'b0;
      last_served <= 1'b1;
      beat        <= '0;
    end else if (take) begin
      if (chosen.write && beat != ($clog2(BURST))'(BURST - 1)) begin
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
