// Storage cells that start unknown

// The four-state run uses these in place of the flip-flop and distributed RAM models of yosys,
// which start every flip-flop at its set or reset value and every RAM at its initial value. A
// register that no reset reaches then stays unknown until logic writes it.
module TRELLIS_FF #(
  parameter         GSR     = "ENABLED",
  parameter [127:0] CEMUX   = "1",
  parameter         CLKMUX  = "CLK",
  parameter         LSRMUX  = "LSR",
  parameter         SRMODE  = "LSR_OVER_CE",
  parameter         REGSET  = "RESET",
  parameter [127:0] LSRMODE = "LSR"
) (
  input  CLK,
  input  LSR,
  input  CE,
  input  DI,
  input  M,
  output reg Q
);
  wire clock  = CLKMUX == "INV" ? ~CLK : CLK;
  wire clear  = LSRMUX == "INV" ? ~LSR : LSR;
  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire value  = LSRMODE == "PRLD" ? M : REGSET == "SET" ? 1'b1 : 1'b0;

  // Start unknown, except a flip-flop that the design relies on for its value at configuration,
  // which the device loads from REGSET. The reset controller's power-up register is the only one,
  // declared with its initial value in the RTL, and every domain reset starts from it.
  localparam string CONFIGURED = "u_reset_controller.power_up";

  function automatic bit configured(input string path);
    for (int i = 0; i + CONFIGURED.len() <= path.len(); i++)
      if (path.substr(i, i + CONFIGURED.len() - 1) == CONFIGURED) return 1;
    return 0;
  endfunction

  initial Q = configured($sformatf("%m")) ? (REGSET == "SET" ? 1'b1 : 1'b0) : 1'bx;

  // An unknown reset or enable keeps Q only where every outcome agrees
  task automatic update();
    if (clear === 1'b1) Q <= value;
    else if (clear !== 1'b0) Q <= Q === value && (enable === 1'b0 || DI === value) ? Q : 1'bx;
    else if (enable === 1'b1) Q <= DI;
    else if (enable !== 1'b0) Q <= Q === DI ? Q : 1'bx;
  endtask

  generate
    if (SRMODE == "ASYNC") begin : asynchronous
      always @(posedge clock or posedge clear) update();
    end else begin : synchronous
      always @(posedge clock) update();
    end
  endgenerate
endmodule

module TRELLIS_DPR16X4 #(
  parameter        WCKMUX  = "WCK",
  parameter        WREMUX  = "WRE",
  parameter [63:0] INITVAL = 64'h0
) (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
  reg [3:0] words [0:15];

  wire clock = WCKMUX == "INV" ? ~WCK : WCK;
  wire write = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? ~WRE : WRE;

  // Start unknown whatever the initial value, as after a reset that the contents do not see
  initial for (int i = 0; i < 16; i++) words[i] = 4'bx;

  // Write, and spoil every word that an unknown address or enable may have written
  always @(posedge clock) begin
    if (write === 1'b1 && !$isunknown(WAD)) words[WAD] <= DI;
    else if (write !== 1'b0)
      for (int i = 0; i < 16; i++)
        if (!$isunknown(WAD) ? WAD == i : 1'b1) words[i] <= words[i] === DI ? DI : 4'bx;
  end

  assign DO = $isunknown(RAD) ? 4'bx : words[RAD];
endmodule

module TRELLIS_RAM16X2 #(
  parameter        WCKMUX    = "WCK",
  parameter        WREMUX    = "WRE",
  parameter [15:0] INITVAL_0 = 16'h0,
  parameter [15:0] INITVAL_1 = 16'h0
) (
  input  DI0,
  input  DI1,
  input  WAD0,
  input  WAD1,
  input  WAD2,
  input  WAD3,
  input  WRE,
  input  WCK,
  input  RAD0,
  input  RAD1,
  input  RAD2,
  input  RAD3,
  output DO0,
  output DO1
);
  wire [3:0] dout;

  TRELLIS_DPR16X4 #(.WCKMUX(WCKMUX), .WREMUX(WREMUX)) words (
    .DI({2'b00, DI1, DI0}), .WAD({WAD3, WAD2, WAD1, WAD0}), .WRE(WRE), .WCK(WCK), .RAD({RAD3, RAD2, RAD1, RAD0}),
    .DO(dout));

  assign {DO1, DO0} = dout[1:0];
endmodule
