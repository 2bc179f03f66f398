// Transmit pin checks of one bridge link
module link_pin_monitor #(
  parameter string NAME = "link"
) (
  input logic       enable,
  input logic       clock_pin,
  input logic [3:0] lane_pin
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint HALF_PERIOD_PS = 1667;
  localparam longint PERIOD_TOLERANCE_PS = 2;
  localparam longint ALIGN_TOLERANCE_PS = 50;

  longint last_edge = -1;
  int     clock_violations = 0;
  int     alignment_violations = 0;
  int     edges = 0;

  longint pending_change = -1;

  // The forwarded clock runs at 300 MHz from the transmit PLL.
  always @(clock_pin) begin
    if (enable && last_edge >= 0) begin
      longint gap;
      gap = longint'($time) - last_edge;
      edges++;
      assert (gap >= HALF_PERIOD_PS - PERIOD_TOLERANCE_PS && gap <= HALF_PERIOD_PS + PERIOD_TOLERANCE_PS)
      else begin
        clock_violations++;
        if (clock_violations <= 5) $display("[%0t] %s: forwarded clock half period %0d ps", $time, NAME, gap);
      end
    end
    last_edge = longint'($time);

    // a data change in this time step may have been seen before the clock edge
    if (pending_change >= 0) begin
      assert (last_edge - pending_change <= ALIGN_TOLERANCE_PS)
      else begin
        alignment_violations++;
        if (alignment_violations <= 5)
          $display("[%0t] %s: data changed %0d ps away from a forwarded clock edge", $time, NAME,
                   last_edge - pending_change);
      end
      pending_change = -1;
    end
  end

  // Data changes only with a forwarded clock edge.
  always @(lane_pin) begin
    if (enable && last_edge >= 0 && longint'($time) - last_edge > ALIGN_TOLERANCE_PS && pending_change < 0)
      pending_change = longint'($time);
  end
endmodule
