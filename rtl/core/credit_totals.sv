// Requester link credit totals
module credit_totals (
  input  logic            clk,
  input  logic            rst,

  input  logic [2:0]      queue_return,
  input  logic [1:0]      payload_return,
  input  logic [1:0]      write_return,
  input  logic [1:0]      write_dropped,
  input  logic            fence_return,
  input  logic [8:0]      link_return,

  output logic [8:0][11:0] grant_total
);

  // Running totals, starting from each pool's size
  logic [11:0] queue_total [3];
  logic [11:0] write_total [2];
  logic [11:0] fence_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_total <= '{12'd8, 12'd8, 12'd8};
      write_total <= '{12'd2047, 12'd2047};
      fence_total <= 12'd16;
    end else begin
      for (int i = 0; i < 2; i++)
        queue_total[i] <= queue_total[i] + 12'(queue_return[i]) + 12'(payload_return[i]) + 12'(link_return[i]);
      queue_total[2] <= queue_total[2] + 12'(queue_return[2]) + 12'(link_return[2]);
      for (int i = 0; i < 2; i++)
        write_total[i] <= write_total[i] + 12'(write_return[i]) + 12'(write_dropped[i]) + 12'(link_return[5 + i]);
      fence_total <= fence_total + 12'(fence_return) + 12'(link_return[8]);
    end
  end

  // Pools 3, 4 and 7 are counted in the transmit domain of the link endpoint
  logic unused_link_return;
  assign unused_link_return = ^{link_return[7], link_return[4:3]};

  assign grant_total[0] = queue_total[0];
  assign grant_total[1] = queue_total[1];
  assign grant_total[2] = queue_total[2];
  assign grant_total[3] = '0;
  assign grant_total[4] = '0;
  assign grant_total[5] = write_total[0];
  assign grant_total[6] = write_total[1];
  assign grant_total[7] = '0;
  assign grant_total[8] = fence_total;

endmodule
