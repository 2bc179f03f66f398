// Transport delay for primitive models
module transport_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  int               delay_ps,
  output logic [WIDTH-1:0] z
);
  timeunit 1ps;
  timeprecision 1ps;

  longint           change_times[$];
  logic [WIDTH-1:0] change_values[$];
  event             changed;

  initial z = '0;

  always @(a) begin
    change_times.push_back(longint'($time) + longint'(delay_ps));
    change_values.push_back(a);
    -> changed;
  end

  // apply the changes in order, each at its own time
  initial forever begin
    if (change_times.size() == 0) begin
      @(changed);
    end else begin
      if (change_times[0] > longint'($time)) #(change_times[0] - longint'($time));
      z = change_values.pop_front();
      void'(change_times.pop_front());
    end
  end
endmodule
