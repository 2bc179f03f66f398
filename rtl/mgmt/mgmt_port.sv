// Management port
module mgmt_port #(
  parameter logic [7:0]                FEATURES = 8'h00,
  parameter logic [6:0]                RX_TAP_RESET = 7'd32,
  parameter int                        EVENTS = 17,
  parameter logic [4*EVENTS-1:0]       EVENT_BIT = {
    4'd12, 4'd12, 4'd11, 4'd11, 4'd11, 4'd11, 4'd11, 4'd10, 4'd10, 4'd10, 4'd10,
    4'd9, 4'd8, 4'd6, 4'd5, 4'd4, 4'd0
  }
) (
  input  logic                     clk,
  input  logic                     bridge_reset,
  output logic                     mgmt_reset,

  input  logic [7:0]               bus_ad_sample,
  input  logic                     bus_ale_sample,
  input  logic                     bus_rd_n_sample,
  input  logic                     bus_wr_n_sample,
  output logic [7:0]               bus_ad_out,
  output logic                     bus_ad_drive,
  output logic                     bus_int_n,

  input  logic [4:0]               reset_cause,
  output logic [4:0]               reset_cause_clear,
  output logic                     bridge_reset_request,
  output logic [6:0]               domain_reset_request,
  input  logic [6:0]               domain_in_reset,

  input  logic [2:0]               pll_locked,
  input  logic                     startup_done,
  input  logic [3:0]               rx_heartbeat,
  input  logic [3:0]               link_aligned,
  input  logic [3:0]               link_replaying,
  input  logic [3:0]               link_credit_wait,
  input  logic [3:0]               link_nak_wait,
  input  logic [15:0]              lane_aligned,
  input  logic                     core_ready,
  input  logic [5:0]               core_flags,

  input  logic                     epoch_request,
  input  logic [1:0]               epoch_data,
  output logic                     epoch_acknowledge,
  output logic                     epoch_in_reset,

  output logic                     timeout_request,
  output logic [15:0]              timeout_data,
  input  logic                     timeout_acknowledge,
  input  logic                     timeout_receiver_in_reset,

  input  logic [EVENTS-1:0]        event_toggle,

  output logic [6:0]               snapshot_request,
  input  logic [6:0]               snapshot_acknowledge,
  output logic [7:0]               counter_read_index,
  input  logic [6:0][31:0]         counter_read_data,
  input  logic [6:0]               counter_read_hit,

  input  logic                     delay_loaded,
  output logic [35:0]              delay_move,
  output logic                     delay_direction
);

  // Register addresses
  localparam logic [7:0] ADDR_ID0              = 8'h00;
  localparam logic [7:0] ADDR_ID1              = 8'h01;
  localparam logic [7:0] ADDR_VERSION          = 8'h02;
  localparam logic [7:0] ADDR_FEATURES         = 8'h03;
  localparam logic [7:0] ADDR_SCRATCH          = 8'h04;
  localparam logic [7:0] ADDR_EPOCH            = 8'h05;
  localparam logic [7:0] ADDR_RESET_CAUSE      = 8'h06;
  localparam logic [7:0] ADDR_BRIDGE_RESET     = 8'h07;
  localparam logic [7:0] ADDR_RESET_CTRL       = 8'h08;
  localparam logic [7:0] ADDR_RESET_STATUS     = 8'h09;
  localparam logic [7:0] ADDR_CLOCK_STATUS     = 8'h0A;
  localparam logic [7:0] ADDR_CORE_STATUS      = 8'h0B;
  localparam logic [7:0] ADDR_INT_STATUS0      = 8'h0C;
  localparam logic [7:0] ADDR_INT_STATUS1      = 8'h0D;
  localparam logic [7:0] ADDR_INT_MASK0        = 8'h0E;
  localparam logic [7:0] ADDR_INT_MASK1        = 8'h0F;
  localparam logic [7:0] ADDR_TIMEOUT_LO       = 8'h10;
  localparam logic [7:0] ADDR_TIMEOUT_HI       = 8'h11;
  localparam logic [7:0] ADDR_SNAPSHOT         = 8'h18;
  localparam logic [7:0] ADDR_COUNTER_INDEX    = 8'h19;
  localparam logic [7:0] ADDR_SNAPSHOT_MISSING = 8'h1E;
  localparam logic [7:0] ADDR_LANE_ALIGNED_LO  = 8'h34;
  localparam logic [7:0] ADDR_LANE_ALIGNED_HI  = 8'h35;

  localparam logic [7:0] BRIDGE_RESET_KEY  = 8'hA5;
  localparam logic [7:0] MGMT_COUNTER      = 8'hF0;
  localparam logic [3:0] SELF_RESET_CYCLES = 4'd8;

  // Tap lanes: 0 to 15 receive, 16 to 31 transmit, 32 to 35 forwarded transmit clocks
  localparam int               TAP_LANES = 36;
  localparam logic [251:0]     TAP_RESET = {140'b0, {16{RX_TAP_RESET}}};

  // ------------------------------------------------------------ domain reset

  // Hold the domain in reset for a few cycles after RESET_CTRL bit 7 is written.
  // The count runs on the whole-bridge reset alone, so the reset it starts cannot cut it short.
  // A copy of the reset holds the crossings, which must not use the reset net as a level.
  logic [3:0] self_reset_count;
  logic       self_reset_start;
  logic       mgmt_in_reset;

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      self_reset_count <= '0;
      mgmt_reset       <= 1'b1;
      mgmt_in_reset    <= 1'b1;
    end else begin
      if (self_reset_start)            self_reset_count <= SELF_RESET_CYCLES;
      else if (self_reset_count != '0) self_reset_count <= self_reset_count - 1'b1;
      mgmt_reset    <= self_reset_start || self_reset_count != '0;
      mgmt_in_reset <= self_reset_start || self_reset_count != '0;
    end
  end

  // ------------------------------------------------------------ bus interface

  // The sample inputs are the first synchronizer stage. The address and data
  // samples are delayed with the strobes, so the held registers take the
  // sample of the same edge as the strobe sample that enables them. An
  // access whose latch pulse ends inside a reset finds address 0x00 (read
  // only) and no fetched data, so it reads 0 and writes nothing.
  logic [7:0] ad_stage;
  logic       ale_stage, rd_n_stage, wr_n_stage;
  logic       ale_last, wr_n_last;
  logic [7:0] address, write_data;
  logic       address_end, write_commit;
  logic [7:0] read_value;

  assign address_end  = ale_last && !ale_stage;
  assign write_commit = !wr_n_last && wr_n_stage;

  always_ff @(posedge clk or posedge mgmt_reset) begin
    if (mgmt_reset) begin
      ad_stage      <= '0;
      ale_stage     <= 1'b0;
      rd_n_stage    <= 1'b1;
      wr_n_stage    <= 1'b1;
      ale_last      <= 1'b0;
      wr_n_last     <= 1'b1;
      address       <= '0;
      write_data    <= '0;
      bus_ad_out    <= '0;
      bus_ad_drive  <= 1'b0;
    end else begin
      ad_stage   <= bus_ad_sample;
      ale_stage  <= bus_ale_sample;
      rd_n_stage <= bus_rd_n_sample;
      wr_n_stage <= bus_wr_n_sample;
      ale_last   <= ale_stage;
      wr_n_last  <= wr_n_stage;

      if (ale_stage)   address    <= ad_stage;
      if (!wr_n_stage) write_data <= ad_stage;

      // Fetch read data when the latch pulse ends
      if (address_end) bus_ad_out <= read_value;

      bus_ad_drive <= !rd_n_stage;
    end
  end

  function automatic logic write_to(input logic [7:0] register_address);
    return write_commit && address == register_address;
  endfunction

  // ------------------------------------------------------------ status inputs

  logic [6:0]  in_reset;
  logic [2:0]  locked;
  logic [3:0]  heartbeat, aligned, replaying, credit_wait, nak_wait;
  logic [15:0] lanes;
  logic        ready;
  logic [5:0]  flags;
  logic [4:0]  cause;

  sync_bits #(
    .WIDTH (58)
  ) status_synchronizer (
    .clk   (clk),
    .reset (bridge_reset),
    .d     ({reset_cause, domain_in_reset, pll_locked, rx_heartbeat, link_aligned, link_replaying, link_credit_wait,
             link_nak_wait, lane_aligned, core_ready, core_flags}),
    .q     ({cause, in_reset, locked, heartbeat, aligned, replaying, credit_wait, nak_wait, lanes, ready, flags})
  );

  // Forwarded clock present: its heartbeat changed within the last 64 cycles
  logic [3:0]      heartbeat_last, clock_present;
  logic [3:0][5:0] quiet;

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      heartbeat_last <= '0;
      clock_present  <= '0;
      quiet          <= '0;
    end else begin
      heartbeat_last <= heartbeat;
      for (int k = 0; k < 4; k++) begin
        if (heartbeat[k] != heartbeat_last[k]) begin
          quiet[k]         <= '0;
          clock_present[k] <= 1'b1;
        end else if (quiet[k] == 6'd63) begin
          clock_present[k] <= 1'b0;
        end else begin
          quiet[k] <= quiet[k] + 1'b1;
        end
      end
    end
  end

  // Epoch from the core
  logic [1:0] epoch;

  config_receiver #(
    .WIDTH (2)
  ) epoch_receiver (
    .clk         (clk),
    .reset       (bridge_reset),
    .hold        (mgmt_in_reset),
    .request     (epoch_request),
    .data        (epoch_data),
    .acknowledge (epoch_acknowledge),
    .in_reset    (epoch_in_reset),
    .value       (epoch),
    .update      ()
  );

  // ------------------------------------------------------------ control registers

  // Control registers keep their values through a reset of the management domain alone
  logic [7:0]            scratch;
  logic [7:0]            int_mask0, int_mask1;
  logic [7:0]            timeout_low_staged, timeout_high;
  logic [7:0]            counter_index;
  logic                  timeout_load;
  logic                  tap_address;
  logic [5:0]            tap_lane;

  // Tap registers: 0x20 receive lanes, 0x40 transmit lanes, 0x50 transmit clocks
  always_comb begin
    tap_address = 1'b1;
    case (address[7:4])
      4'h2:    tap_lane = {2'b00, address[3:0]};
      4'h4:    tap_lane = {2'b01, address[3:0]};
      default: begin
        tap_lane    = {4'b1000, address[1:0]};
        tap_address = address[7:2] == 6'h14;
      end
    endcase
  end

  assign self_reset_start = write_to(ADDR_RESET_CTRL) && write_data[7];
  assign timeout_load     = write_to(ADDR_TIMEOUT_HI);

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      scratch              <= '0;
      domain_reset_request <= '0;
      int_mask0            <= '0;
      int_mask1            <= '0;
      timeout_low_staged   <= 8'hE8;
      timeout_high         <= 8'h03;
      counter_index        <= '0;
      reset_cause_clear    <= '0;
      bridge_reset_request <= 1'b0;
    end else begin
      reset_cause_clear    <= write_to(ADDR_RESET_CAUSE) ? write_data[4:0] : '0;
      bridge_reset_request <= write_to(ADDR_BRIDGE_RESET) && write_data == BRIDGE_RESET_KEY;

      if (write_to(ADDR_SCRATCH))       scratch              <= write_data;
      if (write_to(ADDR_RESET_CTRL))    domain_reset_request <= write_data[6:0];
      if (write_to(ADDR_INT_MASK0))     int_mask0            <= write_data;
      if (write_to(ADDR_INT_MASK1))     int_mask1            <= write_data;
      if (write_to(ADDR_TIMEOUT_LO))    timeout_low_staged   <= write_data;
      if (timeout_load)                 timeout_high         <= write_data;
      if (write_to(ADDR_COUNTER_INDEX)) counter_index        <= write_data;
    end
  end

  // Resend timeout to the core, limited to 32,767 us
  logic [15:0] timeout_written;

  assign timeout_written = {write_data, timeout_low_staged};

  config_sender #(
    .WIDTH       (16),
    .RESET_VALUE (16'd1000)
  ) timeout_sender (
    .clk               (clk),
    .reset             (bridge_reset),
    .hold              (mgmt_in_reset),
    .load              (timeout_load),
    .value             (timeout_written[15] ? 16'h7FFF : timeout_written),
    .request           (timeout_request),
    .data              (timeout_data),
    .acknowledge       (timeout_acknowledge),
    .receiver_in_reset (timeout_receiver_in_reset),
    .busy              ()
  );

  // DELAYF taps, stepped from this domain so a lane can move while its link has no clock
  logic [7:0] tap_value;

  delay_stepper #(
    .LANES     (TAP_LANES),
    .RESET_TAP (TAP_RESET)
  ) taps (
    .clk        (clk),
    .reset      (bridge_reset),
    .enable     (delay_loaded),
    .write      (write_commit && tap_address),
    .write_lane (tap_lane),
    .write_tap  (write_data[6:0]),
    .read_lane  (tap_lane),
    .read_value (tap_value),
    .move       (delay_move),
    .direction  (delay_direction)
  );

  // ------------------------------------------------------------ interrupts

  logic [EVENTS-1:0] event_sync, event_last;
  logic [3:0]        aligned_last, present_last;
  logic              ready_last;
  logic [15:0]       event_bits;
  logic              snapshot_done;
  logic [7:0]        int_status0, int_status1;

  sync_bits #(
    .WIDTH (EVENTS)
  ) event_synchronizer (
    .clk   (clk),
    .reset (bridge_reset),
    .d     (event_toggle),
    .q     (event_sync)
  );

  // Edge detectors run on the whole-bridge reset, so a management reset alone raises no event
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      event_last   <= '0;
      aligned_last <= '0;
      present_last <= '0;
      ready_last   <= 1'b0;
    end else begin
      event_last   <= event_sync;
      aligned_last <= aligned;
      present_last <= clock_present;
      ready_last   <= ready;
    end
  end

  always_comb begin
    event_bits = '0;
    for (int i = 0; i < EVENTS; i++) begin
      if (event_sync[i] != event_last[i]) event_bits[EVENT_BIT[4*i +: 4]] = 1'b1;
    end
    event_bits[1] = event_bits[1] || |(aligned_last & ~aligned) || |(present_last & ~clock_present);
    event_bits[2] = event_bits[2] || |(~aligned_last & aligned);
    event_bits[3] = event_bits[3] || (!ready_last && ready);
    event_bits[7] = event_bits[7] || snapshot_done;
  end

  // An event wins over a clearing write in the same cycle
  always_ff @(posedge clk or posedge mgmt_reset) begin
    if (mgmt_reset) begin
      int_status0 <= '0;
      int_status1 <= '0;
      bus_int_n   <= 1'b1;
    end else begin
      int_status0 <= (int_status0 & ~(write_to(ADDR_INT_STATUS0) ? write_data : 8'h00)) | event_bits[7:0];
      int_status1 <= (int_status1 & ~(write_to(ADDR_INT_STATUS1) ? write_data : 8'h00)) | event_bits[15:8];
      bus_int_n   <= !(|(int_status0 & int_mask0) || |(int_status1 & int_mask1));
    end
  end

  // ------------------------------------------------------------ counter snapshot

  typedef enum logic [1:0] {SNAP_IDLE, SNAP_WAIT, SNAP_COPY, SNAP_END} snap_state_t;

  snap_state_t snap_state;
  logic [6:0]  acknowledge_sync, wanted, answered, missing;
  logic [9:0]  snap_timer;
  logic [8:0]  copy_count;
  logic [7:0]  copy_index_1, copy_index_2;
  logic [1:0]  copy_valid;
  logic [31:0] snapshots_taken, snapshots_captured;
  logic [7:0]  store_valid;
  logic        snapshot_start;

  sync_bits #(
    .WIDTH (7)
  ) acknowledge_synchronizer (
    .clk   (clk),
    .reset (bridge_reset),
    .d     (snapshot_acknowledge),
    .q     (acknowledge_sync)
  );

  assign snapshot_start = write_to(ADDR_SNAPSHOT) && write_data[0] && snap_state == SNAP_IDLE;
  assign answered       = ~wanted & ~(snapshot_request ^ acknowledge_sync);

  // Request toggles run on the whole-bridge reset, so a management reset
  // cannot leave a domain with a toggle it has not answered. A domain still
  // busy with an older request is asked again once it answers.
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      snapshot_request <= '0;
      snapshots_taken  <= '0;
    end else begin
      if (snap_state == SNAP_WAIT) snapshot_request <= snapshot_request ^ (wanted & ~(snapshot_request ^ acknowledge_sync));
      if (snapshot_start)          snapshots_taken  <= snapshots_taken + 1'b1;
    end
  end

  always_ff @(posedge clk or posedge mgmt_reset) begin
    if (mgmt_reset) begin
      snap_state         <= SNAP_IDLE;
      wanted             <= '0;
      missing            <= '0;
      snap_timer         <= '0;
      copy_count         <= '0;
      copy_index_1       <= '0;
      copy_index_2       <= '0;
      copy_valid         <= '0;
      snapshots_captured <= '0;
      store_valid        <= '0;
      snapshot_done      <= 1'b0;
    end else begin
      snapshot_done <= 1'b0;
      copy_index_1  <= counter_read_index;
      copy_index_2  <= copy_index_1;
      copy_valid    <= {copy_valid[0], snap_state == SNAP_COPY};

      case (snap_state)
        SNAP_IDLE: begin
          if (snapshot_start) begin
            snap_state         <= SNAP_WAIT;
            wanted             <= '1;
            snap_timer         <= '0;
            snapshots_captured <= snapshots_taken + 1'b1;
          end
        end

        // Wait for every domain, at most 1,024 cycles
        SNAP_WAIT: begin
          wanted     <= wanted & (snapshot_request ^ acknowledge_sync);
          snap_timer <= snap_timer + 1'b1;
          if (&answered || snap_timer == 10'd1023) begin
            snap_state <= SNAP_COPY;
            missing    <= ~answered;
            copy_count <= '0;
          end
        end

        // Read every index through the domains into the store
        SNAP_COPY: begin
          copy_count <= copy_count + 1'b1;
          if (copy_count == 9'd255) snap_state <= SNAP_END;
        end

        default: begin
          if (copy_valid == 2'b00) begin
            snap_state    <= SNAP_IDLE;
            store_valid   <= store_valid | {1'b1, ~missing};
            snapshot_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign counter_read_index = copy_count[7:0];

  // Store word: {written, domain, value}. A domain that missed the snapshot
  // keeps its earlier values, so its indices are not written.
  logic [7:0]  copy_hit;
  logic [31:0] copy_data;
  logic [2:0]  copy_domain;
  logic        store_write;
  logic [35:0] store_word;

  always_comb begin
    copy_hit    = {copy_index_2 == MGMT_COUNTER, counter_read_hit};
    copy_data   = copy_hit[7] ? snapshots_captured : '0;
    copy_domain = 3'd7;
    for (int d = 6; d >= 0; d--) begin
      copy_data = copy_data | counter_read_data[d];
      if (copy_hit[d]) copy_domain = 3'(d);
    end
    store_write = copy_valid[1] && !(|(counter_read_hit & missing));
    store_word  = {|copy_hit, copy_domain, copy_data};
  end

  logic [35:0] store_read;
  logic [31:0] counter_value;

  ram_simple_dual #(
    .WIDTH      (36),
    .ADDR_WIDTH (8)
  ) store (
    .write_clk    (clk),
    .write_enable (store_write),
    .write_addr   (copy_index_2),
    .write_data   (store_word),
    .read_clk     (clk),
    .read_addr    (counter_index),
    .read_data    (store_read)
  );

  assign counter_value = store_valid != '0 && store_read[35] && store_valid[store_read[34:32]] ? store_read[31:0] : '0;

  // ------------------------------------------------------------ read multiplexer

  logic [7:0] reset_status, clock_status, core_status;

  assign reset_status = {ready, in_reset};
  assign clock_status = {clock_present, startup_done, locked};
  assign core_status  = {1'b0, flags, ready};

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID0:              read_value = 8'h46;
      ADDR_ID1:              read_value = 8'h42;
      ADDR_VERSION:          read_value = 8'h10;
      ADDR_FEATURES:         read_value = FEATURES;
      ADDR_SCRATCH:          read_value = scratch;
      ADDR_EPOCH:            read_value = {6'b0, epoch};
      ADDR_RESET_CAUSE:      read_value = {3'b0, cause};
      ADDR_RESET_CTRL:       read_value = {1'b0, domain_reset_request};
      ADDR_RESET_STATUS:     read_value = reset_status;
      ADDR_CLOCK_STATUS:     read_value = clock_status;
      ADDR_CORE_STATUS:      read_value = core_status;
      ADDR_INT_STATUS0:      read_value = int_status0;
      ADDR_INT_STATUS1:      read_value = int_status1;
      ADDR_INT_MASK0:        read_value = int_mask0;
      ADDR_INT_MASK1:        read_value = int_mask1;
      ADDR_TIMEOUT_LO:       read_value = timeout_low_staged;
      ADDR_TIMEOUT_HI:       read_value = timeout_high;
      ADDR_SNAPSHOT:         read_value = {7'b0, snap_state != SNAP_IDLE};
      ADDR_COUNTER_INDEX:    read_value = counter_index;
      8'h1A:                 read_value = counter_value[7:0];
      8'h1B:                 read_value = counter_value[15:8];
      8'h1C:                 read_value = counter_value[23:16];
      8'h1D:                 read_value = counter_value[31:24];
      ADDR_SNAPSHOT_MISSING: read_value = {1'b0, missing};
      8'h30, 8'h31, 8'h32, 8'h33: begin
        read_value = {2'b0, nak_wait[address[1:0]], credit_wait[address[1:0]], replaying[address[1:0]],
                      in_reset[3 + address[1:0]], aligned[address[1:0]], clock_present[address[1:0]]};
      end
      ADDR_LANE_ALIGNED_LO:  read_value = lanes[7:0];
      ADDR_LANE_ALIGNED_HI:  read_value = lanes[15:8];
      default: begin
        if (tap_address) read_value = tap_value;
      end
    endcase
  end

endmodule
