// Read crossing of a fabric link
module link_read_crossing (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_hold,
  input  logic        core_domain_reset,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [95:0] read_header,
  input  logic        read_decide,

  output logic [6:0]  decided_count,
  output logic [6:0]  decided_next,
  output logic [6:0]  freed_count,
  output logic [6:0]  freed_next,

  input  logic        tx_clk,
  input  logic        tx_reset,

  output logic        frame_waiting,
  input  logic [4:0]  word_index,
  output logic [31:0] word_data,
  input  logic        frame_done
);

  function automatic logic [4:0] to_gray5(input logic [4:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [6:0] to_gray7(input logic [6:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [4:0] from_gray5(input logic [4:0] g);
    logic [4:0] b;
    for (int i = 0; i < 5; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  function automatic logic [6:0] from_gray7(input logic [6:0] g);
    logic [6:0] b;
    for (int i = 0; i < 7; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // Entries in distributed RAM, written in core_clk and read in tx_clk
  logic [95:0] entries [16];
  logic [6:0]  write_count;
  logic [4:0]  write_gray;
  logic        room, push;

  assign read_ready = room && !core_hold;
  assign push       = read_valid && read_ready;

  always_ff @(posedge core_clk) begin
    if (push) entries[write_count[3:0]] <= read_header;
  end

  // Step the Gray count a cycle after the RAM write, so the entry is settled before it is seen.
  // Room allows for the entry taken in the same cycle.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      write_count <= '0;
      write_gray  <= '0;
      room        <= 1'b0;
    end else begin
      write_count <= write_count + 7'(push);
      write_gray  <= to_gray5(write_count[4:0]);
      room        <= 7'(write_count + 7'(push) - freed_count) < 7'd16;
    end
  end

  // Count the reads that the slice has decided and not yet pushed, beside the write count. They
  // live in the slice, so the core's own reset clears them, as it drops them. The count keeps
  // running while the link's whole reset still holds the crossing after the slice has left it,
  // because a pulse lost there would let a later write pass its read for good.
  logic [6:0] unpushed, unpushed_next;

  assign unpushed_next = unpushed + 7'(read_decide) - 7'(push);

  always_ff @(posedge core_clk or posedge core_domain_reset) begin
    if (core_domain_reset) unpushed <= '0;
    else                   unpushed <= unpushed_next;
  end

  // Register the decided count from the next values of both counts, so the writer's compare
  // starts from a flop. It has no reset of its own, to follow the sum through both counts'
  // resets. An asynchronous reset leaves it high for a cycle at most, which only holds a
  // message longer.
  always_ff @(posedge core_clk) begin
    decided_count <= write_count + 7'(push) + unpushed_next;
  end

  assign decided_next = decided_count + 7'(read_decide);

  // Bring the freed count back, decoded and then registered once more, so that the writer's
  // compare a cycle ahead starts from a register
  logic [6:0] freed_gray, freed_gray_sync, freed_decoded;

  sync_bits #(.WIDTH(7)) freed_synchronizer (
    .clk(core_clk), .reset(core_reset), .d(freed_gray), .q(freed_gray_sync)
  );

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      freed_decoded <= '0;
      freed_count   <= '0;
    end else begin
      freed_decoded <= from_gray7(freed_gray_sync);
      freed_count   <= freed_decoded;
    end
  end

  assign freed_next = freed_decoded;

  // Transmit side: see the entry count, offer the head entry, free it once it is committed
  logic [4:0] entries_gray_sync, entries_seen;
  logic [6:0] freed;
  logic [1:0] word_select;
  logic [95:0] head_entry;

  sync_bits #(.WIDTH(5)) entries_synchronizer (
    .clk(tx_clk), .reset(tx_reset), .d(write_gray), .q(entries_gray_sync)
  );

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      entries_seen  <= '0;
      frame_waiting <= 1'b0;
      freed         <= '0;
      freed_gray    <= '0;
    end else begin
      entries_seen  <= from_gray5(entries_gray_sync);
      frame_waiting <= entries_seen != freed[4:0];
      if (frame_done) begin
        freed      <= freed + 1'b1;
        freed_gray <= to_gray7(freed + 1'b1);
      end
    end
  end

  // Read the head entry from the LUT RAM and register the addressed word
  assign head_entry = entries[freed[3:0]];

  always_ff @(posedge tx_clk) begin
    word_select <= word_index[1:0];
    case (word_select)
      2'd0:    word_data <= head_entry[31:0];
      2'd1:    word_data <= head_entry[63:32];
      default: word_data <= head_entry[95:64];
    endcase
  end

  logic unused_word_index;
  assign unused_word_index = ^word_index[4:2];

endmodule
