// Receive lane: gearing, comma alignment, decoding
module link_rx_lane (
  input  logic       clk,
  input  logic       reset,
  input  logic       retrain,
  input  logic [3:0] bits,

  output logic       symbol_valid,
  output logic [7:0] symbol_value,
  output logic       symbol_k,
  output logic       symbol_error,
  output logic       code_error,
  output logic       disparity_error,
  output logic       locked
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  // Release the lane a cycle after the link's receive reset, from a copy kept next to it,
  // because the link's one reset register is placed far from the lane's pins. The deskew
  // ignores the lane's symbols until the lane is locked.
  logic lane_reset;

  (* keep *)
  always_ff @(posedge clk or posedge reset)
    if (reset) lane_reset <= 1'b1;
    else       lane_reset <= 1'b0;

  // Bits are kept newest first: history[0] is the latest bit, and a symbol's bit a is its oldest
  logic [3:0]  bits_q;
  logic [13:0] history, history_next;
  logic [3:0]  fill, fill_next;
  logic        full;             // fill >= 10
  logic [2:0]  window;           // fill - 10 when full
  logic        searching;
  logic [3:0]  comma_hit;
  logic        realign, emit;
  logic [3:0]  realign_fill;
  logic [9:0]  emitted;
  logic        raw_valid;
  logic [9:0]  raw_symbol;

  assign history_next = {history[9:0], bits_q[0], bits_q[1], bits_q[2], bits_q[3]};

  // A comma found while searching starts the next symbol. One found where a symbol already
  // starts leaves the gear as it was, one cycle later, so it needs no check.
  always_comb begin
    realign = searching && comma_hit != '0;
    realign_fill = '0;
    for (int i = 0; i < 4; i++) begin
      if (comma_hit[i]) realign_fill = 4'(11 + i);
    end
  end

  assign emit = !realign && full;

  always_comb begin
    case (window)
      3'd0:    emitted = history[9:0];
      3'd1:    emitted = history[10:1];
      3'd2:    emitted = history[11:2];
      3'd3:    emitted = history[12:3];
      default: emitted = history[13:4];
    endcase
    if (realign)   fill_next = realign_fill;
    else if (emit) fill_next = fill - 4'd6;
    else           fill_next = fill + 4'd4;
  end

  always_ff @(posedge clk or posedge lane_reset) begin
    if (lane_reset) begin
      bits_q     <= '0;
      history    <= '0;
      comma_hit  <= '0;
      fill       <= '0;
      full       <= 1'b0;
      window     <= '0;
      raw_valid  <= 1'b0;
      raw_symbol <= '0;
    end else if (retrain) begin
      bits_q     <= '0;
      history    <= '0;
      comma_hit  <= '0;
      fill       <= '0;
      full       <= 1'b0;
      window     <= '0;
      raw_valid  <= 1'b0;
      raw_symbol <= '0;
    end else begin
      bits_q     <= bits;
      history    <= history_next;
      raw_valid  <= emit;
      raw_symbol <= emitted;
      for (int i = 0; i < 4; i++) begin
        comma_hit[i] <= history_next[6+i -: 7] == 7'b0011111 || history_next[6+i -: 7] == 7'b1100000;
      end
      fill   <= fill_next;
      full   <= fill_next >= 4'd10;
      window <= 3'(fill_next - 4'd10);
    end
  end

  // Decode in four steps: disparity flags, table lookups, legality, then the running disparity
  localparam code_parts_t TABLE_FIELDS = '{found6: 1'b1, x: '1, found4: 1'b1, primary7: 1'b1,
                                           alternate7: 1'b1, y: '1, default: '0};

  code_parts_t flags, lookups, parts;
  logic [9:0]  normal_symbol;
  logic        flags_valid, parts_valid;
  decoded_t    decoded;
  logic        decoded_valid;
  logic        rd;

  // The K28 flag of the first step spares the tables a 6-bit compare
  assign lookups = table_parts(normal_symbol, flags.k28);

  always_ff @(posedge clk or posedge lane_reset) begin
    if (lane_reset) begin
      flags_valid   <= 1'b0;
      flags         <= '0;
      normal_symbol <= '0;
      parts_valid   <= 1'b0;
      parts         <= '0;
      decoded_valid <= 1'b0;
      decoded       <= '0;
    end else begin
      // Clear only the valid flags on retrain, so the table lookups see no retrain term
      flags_valid   <= raw_valid && !retrain;
      parts_valid   <= flags_valid && !retrain;
      decoded_valid <= parts_valid && !retrain;

      // Store a K28 code whose 6b part is 110000 as 001111 with its 4b part complemented.
      // Both give the same x and y, and the table step then needs no complement.
      if (raw_valid) begin
        flags         <= disparity_parts(raw_symbol);
        normal_symbol <= raw_symbol[9:4] == 6'b110000 ? {6'b001111, ~raw_symbol[3:0]} : raw_symbol;
      end

      // Take the tables from the stored code and the disparity flags from the first step
      if (flags_valid) parts   <= (lookups & TABLE_FIELDS) | (flags & ~TABLE_FIELDS);
      if (parts_valid) decoded <= join10(parts);
    end
  end

  logic wrong_disparity, not_a_code;
  assign not_a_code      = !decoded.valid_minus && !decoded.valid_plus;
  assign wrong_disparity = !not_a_code && (rd ? !decoded.valid_plus : !decoded.valid_minus);

  always_ff @(posedge clk or posedge lane_reset) begin
    if (lane_reset) begin
      rd              <= 1'b0;
      symbol_valid    <= 1'b0;
      symbol_value    <= '0;
      symbol_k        <= 1'b0;
      symbol_error    <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
    end else if (retrain) begin
      rd              <= 1'b0;
      symbol_valid    <= 1'b0;
      symbol_value    <= '0;
      symbol_k        <= 1'b0;
      symbol_error    <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
    end else begin
      symbol_valid    <= decoded_valid;
      code_error      <= decoded_valid && not_a_code;
      disparity_error <= decoded_valid && wrong_disparity;
      if (decoded_valid) begin
        // A code with its own disparity resets rd, so a wrong start corrects itself
        rd           <= decoded.sets_rd ? decoded.rd_after : rd;
        symbol_value <= decoded.value;
        symbol_k     <= decoded.k;
        symbol_error <= not_a_code || wrong_disparity;
      end
    end
  end

  // Lane lock: four clean K28.5 to lock, lost after four errors without 16 good symbols between
  typedef enum logic [1:0] {SEARCH, ACQUIRE, LOCKED} lock_state_t;
  lock_state_t state;
  logic [1:0]  good_commas;
  logic [1:0]  errors;
  logic [3:0]  good_run;
  logic        seen_valid, seen_error, is_comma;

  // The lock machine runs a cycle behind the symbols
  always_ff @(posedge clk or posedge lane_reset) begin
    if (lane_reset) begin
      seen_valid <= 1'b0;
      seen_error <= 1'b0;
      is_comma   <= 1'b0;
    end else begin
      seen_valid <= symbol_valid && !retrain;
      seen_error <= symbol_error;
      is_comma   <= symbol_k && symbol_value == K28_5 && !symbol_error;
    end
  end

  always_ff @(posedge clk or posedge lane_reset) begin
    if (lane_reset) begin
      state       <= SEARCH;
      good_commas <= '0;
      errors      <= '0;
      good_run    <= '0;
    end else if (retrain) begin
      state       <= SEARCH;
      good_commas <= '0;
      errors      <= '0;
      good_run    <= '0;
    end else if (seen_valid) begin
      case (state)
        SEARCH: begin
          if (is_comma) begin
            state       <= ACQUIRE;
            good_commas <= 2'd1;
          end
        end
        ACQUIRE: begin
          if (seen_error) begin
            state <= SEARCH;
          end else if (is_comma) begin
            good_commas <= good_commas + 1'b1;
            if (good_commas == 2'd3) begin
              state    <= LOCKED;
              errors   <= '0;
              good_run <= '0;
            end
          end
        end
        default: begin
          if (seen_error) begin
            good_run <= '0;
            if (errors == 2'd3) state <= SEARCH;
            else                errors <= errors + 1'b1;
          end else begin
            good_run <= good_run + 1'b1;
            if (good_run == 4'd15 && errors != '0) errors <= errors - 1'b1;
          end
        end
      endcase
    end
  end

  assign searching = state == SEARCH;
  assign locked    = state == LOCKED;

endmodule
