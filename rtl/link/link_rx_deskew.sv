// Lane deskew on alignment columns
module link_rx_deskew (
  input  logic            clk,
  input  logic            reset,
  input  logic            retrain,

  input  logic [3:0]      lane_valid,
  input  logic [3:0][7:0] lane_value,
  input  logic [3:0]      lane_k,
  input  logic [3:0]      lane_error,
  input  logic [3:0]      lane_locked,

  output logic            column_valid,
  output logic [3:0][7:0] column_value,
  output logic [3:0]      column_k,
  output logic [3:0]      column_error,
  output logic            aligned,
  output logic            fault
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  typedef enum logic [1:0] {IDLE, SEEK, ALIGNED} deskew_state_t;
  deskew_state_t state;

  // Per lane: eight symbols in LUT RAM behind a registered head
  logic [10:0]     entries [4][8];
  logic [3:0][3:0] write_pointer, read_pointer, read_after, stored_count;
  logic [3:0]      stored, stored_full, refill, stored_next;
  logic [3:0]      head_valid, head_comma, head_k, head_error, seen_comma;
  logic [3:0][7:0] head_value;
  logic [3:0]      marker, pop;
  logic            all_locked, all_markers, pop_column, misaligned, overflow, flush, failed;
  logic            fault_window, misaligned_seen, overflow_seen, unlocked_seen;
  logic [3:0]      head_valid_next;
  logic            heads_valid;

  // Take the occupancy from the pointers, so no count register waits on the pop decision. The
  // flag of a nonempty lane is a register of its own, which a refill clears only when a single
  // symbol was stored and no new one arrives. A second pointer one ahead of the read pointer
  // tells a single symbol without a subtraction.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      stored_count[l] = write_pointer[l] - read_pointer[l];
      stored_full[l]  = stored_count[l][3];
      marker[l]       = head_valid[l] && !head_comma[l] && seen_comma[l];
      stored_next[l]  = lane_valid[l] ? (stored[l] || !refill[l]) :
                                        (refill[l] ? write_pointer[l] != read_after[l] : stored[l]);
    end
  end

  // The first column after an alignment column marks the same column on every lane
  assign all_markers = marker == 4'hF;
  assign pop_column  = state == ALIGNED && heads_valid;
  assign misaligned  = pop_column && head_comma != 4'h0 && head_comma != 4'hF;
  assign overflow    = (stored_full & lane_valid) != 4'h0;
  assign flush       = state == IDLE || !all_locked || failed;

  // Refill a lane whose head is empty or leaves, written out for each state so that it is two
  // LUT levels from registers
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (state == SEEK) pop[l] = head_valid[l] && !marker[l];
      else               pop[l] = pop_column;
      refill[l] = stored[l] && (!head_valid[l] || (state == SEEK && (head_comma[l] || !seen_comma[l])) ||
                                (state == ALIGNED && heads_valid));
      head_valid_next[l] = stored[l] || (head_valid[l] && !pop[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_valid[l]) begin
        entries[l][write_pointer[l][2:0]] <= {lane_k[l] && lane_value[l] == K28_5, lane_error[l],
                                              lane_k[l], lane_value[l]};
      end
    end
  end

  // Load the head on every refill, flush and retrain included. The load then waits on refill
  // alone, and a head loaded then is never used because head_valid is cleared with it.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      head_comma <= '0;
      head_k     <= '0;
      head_error <= '0;
      head_value <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (refill[l]) begin
          {head_comma[l], head_error[l], head_k[l], head_value[l]} <= entries[l][read_pointer[l][2:0]];
        end
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= IDLE;
      all_locked    <= 1'b0;
      failed        <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_after    <= {4{4'd1}};
      head_valid    <= '0;
      heads_valid   <= 1'b0;
      stored        <= '0;
      seen_comma    <= '0;
      column_valid  <= 1'b0;
      column_value  <= '0;
      column_k      <= '0;
      column_error  <= '0;
      fault         <= 1'b0;
      fault_window    <= 1'b0;
      misaligned_seen <= 1'b0;
      overflow_seen   <= 1'b0;
      unlocked_seen   <= 1'b0;
    end else if (retrain) begin
      state         <= IDLE;
      all_locked    <= 1'b0;
      failed        <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_after    <= {4{4'd1}};
      head_valid    <= '0;
      heads_valid   <= 1'b0;
      stored        <= '0;
      seen_comma    <= '0;
      column_valid  <= 1'b0;
      fault         <= 1'b0;
      fault_window    <= 1'b0;
      misaligned_seen <= 1'b0;
      overflow_seen   <= 1'b0;
      unlocked_seen   <= 1'b0;
    end else begin
      // A misaligned column or an overflow flushes every lane one cycle later; no column
      // leaves in between
      failed       <= !flush && (misaligned || overflow);
      all_locked   <= lane_locked == 4'hF;
      column_valid <= pop_column && !flush && !misaligned && !failed;

      // Count a fault a cycle after its causes, which are registered apart
      fault_window    <= state == ALIGNED && !flush;
      misaligned_seen <= misaligned;
      overflow_seen   <= overflow;
      unlocked_seen   <= !all_locked;
      fault           <= fault_window && (misaligned_seen || overflow_seen || unlocked_seen);

      // Copy the heads every cycle to spare the wide enable. The framer reads a column only
      // with column_valid.
      column_value <= head_value;
      column_k     <= head_k;
      column_error <= head_error;

      if (flush) begin
        state         <= all_locked ? SEEK : IDLE;
        write_pointer <= '0;
        read_pointer  <= '0;
        read_after    <= {4{4'd1}};
        head_valid    <= '0;
        heads_valid   <= 1'b0;
        stored        <= '0;
        seen_comma    <= '0;
      end else begin
        // Keep the nonempty and all-heads-valid flags as registers beside the state they follow
        stored      <= stored_next;
        heads_valid <= head_valid_next == 4'hF;
        if (state == SEEK && all_markers) state <= ALIGNED;
        for (int l = 0; l < 4; l++) begin
          if (lane_valid[l]) write_pointer[l] <= write_pointer[l] + 1'b1;
          if (refill[l]) begin
            read_pointer[l] <= read_pointer[l] + 1'b1;
            read_after[l]   <= read_after[l] + 1'b1;
          end
          if (refill[l])   head_valid[l] <= 1'b1;
          else if (pop[l]) head_valid[l] <= 1'b0;
          if (state == SEEK && pop[l]) seen_comma[l] <= head_comma[l];
        end
      end
    end
  end

  assign aligned = state == ALIGNED;

endmodule
