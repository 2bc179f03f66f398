// Order between the two crossings
module order_monitor #(
  parameter int PORT = 0
) (
  input logic        clk,
  input logic        reset,
  input logic        enable,

  input logic        fwd_valid,
  input logic        fwd_ready,
  input logic [1:0]  fwd_kind,
  input logic [5:0]  fwd_requester,
  input logic [15:0] fwd_seq,
  input logic [39:0] fwd_line,
  input logic        fwd_released,

  input logic        rd_decide,
  input logic        rd_valid,
  input logic        rd_ready,
  input logic [1:0]  rd_kind,
  input logic [5:0]  rd_requester,
  input logic [15:0] rd_seq,
  input logic [39:0] rd_line
);
  import partner_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam int SHOW_LIMIT = 10;

  typedef enum int { NEW_READ, RELEASED_READ, WRITE } role_t;

  typedef struct {
    longint      order;
    role_t       role;
    logic [5:0]  requester;
    logic [15:0] seq;
  } item_t;

  item_t          pending[logic [39:0]][$];
  longint         decide_orders[$];
  bit             written[logic [21:0]];
  longint         next_order = 0;
  bit             after_reset = 0;

  int count_forwarded = 0;
  int count_departed = 0;
  int count_resend_copies = 0;
  int count_violations = 0;
  int count_unknown = 0;
  int count_undecided = 0;

  function automatic string role_name(input role_t role);
    case (role)
      NEW_READ:      return "new read or flush";
      RELEASED_READ: return "released read or flush";
      default:       return "first copy of a WRITE";
    endcase
  endfunction

  function automatic void violation(input string text);
    count_violations++;
    if (count_violations <= SHOW_LIMIT) $display("[%0t] FAIL: order at fabric link %0d: %s", $time, PORT, text);
  endfunction

  function automatic void forwarded(input longint order, input logic [1:0] kind, input logic [5:0] requester,
                                    input logic [15:0] seq, input logic [39:0] line, input bit released);
    item_t item;
    item.order = order;
    item.role = kind == KIND_WRITE ? WRITE : (released ? RELEASED_READ : NEW_READ);
    item.requester = requester;
    item.seq = seq;
    pending[line].push_back(item);
    count_forwarded++;
  endfunction

  // Number the forward decisions. A new read takes its number at its decide pulse and is matched to
  // it when it leaves the read forward queue, because the queue may hold it while later writes of
  // other lines are popped from the write forward queue.
  always @(posedge clk) begin
    if (reset) begin
      if (next_order != 0 && !after_reset)
        $display("[%0t] order at fabric link %0d: core reset, %0d forwarded messages no longer tracked", $time,
                 PORT, count_forwarded - count_departed);
      if (next_order != 0) after_reset = 1;
      pending.delete();
      decide_orders.delete();
    end else if (enable) begin
      if (rd_decide) decide_orders.push_back(next_order++);
      if (rd_valid && rd_ready) begin
        if (decide_orders.size() == 0) begin
          count_undecided++;
          violation($sformatf("%s requester %0d seq 0x%04h popped from the read forward queue without a decide pulse",
                              type_name(rd_kind == 2'd0 ? TYPE_READ : TYPE_FLUSH), rd_requester, rd_seq));
          forwarded(next_order++, rd_kind, rd_requester, rd_seq, rd_line, 1'b0);
        end else begin
          forwarded(decide_orders.pop_front(), rd_kind, rd_requester, rd_seq, rd_line, 1'b0);
        end
      end
      if (fwd_valid && fwd_ready) begin
        if (fwd_kind != KIND_WRITE && !fwd_released)
          violation($sformatf("%s requester %0d seq 0x%04h left on the write forward queue without its released flag",
                              type_name(fwd_kind == 2'd0 ? TYPE_READ : TYPE_FLUSH), fwd_requester, fwd_seq));
        forwarded(next_order++, fwd_kind, fwd_requester, fwd_seq, fwd_line, 1'b1);
      end
    end
  end

  // A frame starts at the fabric transmit pins, in link order.
  function automatic void departed(input header_t header);
    int kind;
    role_t role;
    logic [39:0] line;
    logic [21:0] key;
    int found;
    item_t item;
    item_t items[$];
    kind = message_type(header);
    if (!enable || !(kind inside {TYPE_READ, TYPE_FLUSH, TYPE_WRITE})) return;
    line = message_line(header);
    key = {header[13:8], header[31:16]};

    // find the forwarded message
    found = -1;
    if (pending.exists(line)) items = pending[line];
    foreach (items[i])
      if (items[i].requester == header[13:8] && items[i].seq == header[31:16] &&
          (items[i].role == WRITE) == (kind == TYPE_WRITE)) begin
        found = i;
        break;
      end
    if (found < 0) begin
      if (kind == TYPE_WRITE && written.exists(key)) begin
        count_resend_copies++;
        return;
      end
      count_unknown++;
      if (!after_reset)
        violation($sformatf("%s requester %0d seq 0x%04h line 0x%010h left with no forward by the slice",
                            type_name(kind), header[13:8], header[31:16], line));
      return;
    end
    item = items[found];
    role = item.role;
    count_departed++;
    if (role == WRITE) written[key] = 1;

    // check every older message of the line that has not left yet
    foreach (items[i]) begin
      item_t older;
      older = items[i];
      if (older.order >= item.order) continue;
      if ((role == RELEASED_READ && older.role == WRITE) ||
          (role != RELEASED_READ && older.role != RELEASED_READ) ||
          (role == WRITE && older.role == RELEASED_READ))
        violation($sformatf("%s requester %0d seq 0x%04h of line 0x%010h left ahead of the %s requester %0d seq 0x%04h that the slice forwarded before it",
                            role_name(role), item.requester, item.seq, line, role_name(older.role), older.requester,
                            older.seq));
    end
    items.delete(found);
    if (items.size() == 0) pending.delete(line);
    else pending[line] = items;
  endfunction

  function automatic int waiting();
    int total;
    total = 0;
    foreach (pending[line]) total += pending[line].size();
    return total;
  endfunction

  function automatic void summary();
    $display("order at fabric link %0d: %0d forwarded, %0d left in order checks, %0d resend copies, %0d still in the bridge, %0d unknown, %0d violations",
             PORT, count_forwarded, count_departed, count_resend_copies, waiting(), count_unknown, count_violations);
  endfunction

endmodule
