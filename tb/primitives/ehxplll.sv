// EHXPLLL behavioural model
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  timeunit 1ps;
  timeprecision 1ps;

  string instance_name;
  initial instance_name = $sformatf("%m");

  function automatic int divider(input int k);
    case (k)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int enabled(input int k);
    case (k)
      0: return CLKOP_ENABLE == "ENABLED" ? 1 : 0;
      1: return CLKOS_ENABLE == "ENABLED" ? 1 : 0;
      2: return CLKOS2_ENABLE == "ENABLED" ? 1 : 0;
      default: return CLKOS3_ENABLE == "ENABLED" ? 1 : 0;
    endcase
  endfunction

  // A CPHASE of DIV - 1 with FPHASE 0 is zero phase, as the vendor tools set it. The offset
  // is kept in eighths of a VCO period.
  function automatic int phase_eighths(input int k);
    case (k)
      0: return (CLKOP_CPHASE - CLKOP_DIV + 1) * 8 + CLKOP_FPHASE;
      1: return (CLKOS_CPHASE - CLKOS_DIV + 1) * 8 + CLKOS_FPHASE;
      2: return (CLKOS2_CPHASE - CLKOS2_DIV + 1) * 8 + CLKOS2_FPHASE;
      default: return (CLKOS3_CPHASE - CLKOS3_DIV + 1) * 8 + CLKOS3_FPHASE;
    endcase
  endfunction

  localparam int FEEDBACK_OUTPUT = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
                                   (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                                   (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

  int lock_cycles = 32;
  bit running = 0;
  int run = 0;
  longint start_fs = 0;
  longint vco_fs = 0;
  int dynamic_eighths[4] = '{0, 0, 0, 0};

  assign CLKOP = outputs[0].value;
  assign CLKOS = outputs[1].value;
  assign CLKOS2 = outputs[2].value;
  assign CLKOS3 = outputs[3].value;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = FEEDBACK_OUTPUT == 1 ? CLKOS : FEEDBACK_OUTPUT == 2 ? CLKOS2 :
                    FEEDBACK_OUTPUT == 3 ? CLKOS3 : CLKOP;

  // Measure the reference, start the outputs, then report lock.
  initial begin : lock_control
    void'($value$plusargs("pll_lock_cycles=%d", lock_cycles));
    LOCK = 1'b0;
    forever begin
      real start;
      real reference_ps;
      real vco_mhz;
      wait (!RST && !STDBY);
      @(posedge CLKI);
      start = $realtime;
      repeat (8) @(posedge CLKI);
      if (RST || STDBY) continue;
      reference_ps = ($realtime - start) / 8.0;
      vco_fs = longint'(reference_ps * 1000.0 * real'(CLKI_DIV) /
                        real'(CLKFB_DIV * divider(FEEDBACK_OUTPUT)) + 0.5);
      vco_mhz = 1.0e9 / real'(vco_fs);
      if (vco_mhz < 400.0 || vco_mhz > 800.0)
        $error("%s: VCO at %0.2f MHz is outside 400 to 800 MHz", instance_name, vco_mhz);
      if (1.0e6 / reference_ps / real'(CLKI_DIV) < 3.125)
        $error("%s: phase detector below 3.125 MHz", instance_name);
      start_fs = longint'($time) * 1000;
      run++;
      running = 1;
      if (run == 1)
        for (int k = 0; k < 4; k++)
          if (enabled(k) != 0)
            $display("%s: output %0d at %0.3f MHz, phase %0.1f degrees", instance_name, k,
                     vco_mhz / real'(divider(k)), 360.0 * real'(phase_eighths(k)) / real'(8 * divider(k)));
      // LOCK rises on a falling edge of the reference, away from the edge on which the design
      // samples it, so that every simulator sees it in the same cycle.
      repeat (lock_cycles) @(posedge CLKI);
      @(negedge CLKI);
      if (!(RST || STDBY)) begin
        LOCK = 1'b1;
        wait (RST || STDBY);
      end
      running = 0;
      LOCK = 1'b0;
    end
  end

  // Step the phase of one output by an eighth of the VCO period on each falling edge of PHASESTEP.
  logic step_previous = 1'b1;
  always @(PHASESTEP) begin
    int selected;
    if (!PHASESTEP && step_previous && DPHASE_SOURCE == "ENABLED" && LOCK) begin
      selected = {PHASESEL1, PHASESEL0} == 2'b11 ? 0 : int'({PHASESEL1, PHASESEL0}) + 1;
      dynamic_eighths[selected] += PHASEDIR ? -1 : 1;
    end
    step_previous = PHASESTEP;
  end

  // Each output toggles at times derived from one VCO timeline, so outputs of related
  // frequencies keep their edges exactly aligned.
  for (genvar k = 0; k < 4; k++) begin : outputs
    logic value = 1'b0;

    initial begin
      forever begin
        int my_run;
        longint half_eighths;
        longint count;
        wait (running);
        my_run = run;
        count = 0;
        half_eighths = longint'(divider(k)) * 4;
        while (running && run == my_run && enabled(k) != 0) begin
          longint offset;
          longint edge_fs;
          longint edge_ps;
          offset = longint'(phase_eighths(k)) + longint'(dynamic_eighths[k]);
          while (offset < 0) offset += 2 * half_eighths;
          edge_fs = start_fs + ((offset + count * half_eighths) * vco_fs) / 8;
          edge_ps = (edge_fs + 500) / 1000;
          if (edge_ps > longint'($time)) #(edge_ps - longint'($time));
          if (!running || run != my_run) break;
          value = ~value;
          count++;
        end
        value = 1'b0;
        wait (!running || run != my_run);
      end
    end
  end
endmodule
