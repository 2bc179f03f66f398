// SRAM controller
module sram_controller #(
  parameter int BURST              = 10,
  parameter int TAG_WIDTH          = 8,
  parameter int READS              = 16,
  parameter int READ_LATENCY       = 6,
  parameter bit WRITE_TO_READ_IDLE = 1'b1,
  parameter bit READ_TO_WRITE_IDLE = 1'b1
) (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 core_bridge_reset,

  input  logic                 command_valid,
  output logic                 command_ready,
  input  logic                 command_write,
  input  logic                 command_port,
  input  logic [11:0]          command_entry,
  input  logic [TAG_WIDTH-1:0] command_tag,
  input  logic [63:0]          command_data,

  output logic                 response_valid,
  input  logic                 response_ready,
  output logic [TAG_WIDTH-1:0] response_tag,
  output logic [63:0]          response_data,
  output logic                 response_last,
  output logic                 response_bad,

  output logic                 sram_in_reset,

  input  logic                 sram_clk,
  input  logic                 sram_reset,
  input  logic                 sram_bridge_reset,

  output logic [19:0]          sram_addr,
  output logic [7:0]           sram_bw_n,
  output logic                 sram_ce_n,
  output logic                 sram_we_n,
  output logic                 sram_adv_ld_n,
  output logic                 sram_oe_n,
  output logic                 sram_cke_n,
  output logic                 sram_zz,
  output logic [71:0]          sram_dq_out,
  output logic [8:0]           sram_dq_oe,
  input  logic [71:0]          sram_dq_in,

  output logic [3:0][31:0]     counters,
  output logic                 corrected_event,
  output logic                 uncorrectable_event
);

  localparam int TAG_INDEX  = $clog2(READS);
  localparam int WORD_WIDTH = $clog2(BURST);

  // Command beats
  logic [WORD_WIDTH-1:0] beat;
  logic        beat_write;
  logic        held_port;
  logic [11:0] held_entry;
  logic        accept;
  logic        command_push;
  logic [13:0] command_word;
  logic        command_fifo_ready;
  logic        data_fifo_ready;
  logic [71:0] code;

  // Tags of reads in flight
  logic [TAG_WIDTH-1:0] tags [READS];
  logic [TAG_INDEX-1:0] tag_tail;
  logic [TAG_INDEX-1:0] tag_head;
  logic [TAG_INDEX:0]   tags_used;
  logic                 tag_push;
  logic                 tag_pop;

  // FIFO ports
  logic [4:0]  command_frames;
  logic [3:0]  command_read_addr;
  logic [13:0] command_read_data;
  logic [4:0]  command_free_count;
  logic [9:0]  data_frames;
  logic [8:0]  data_read_addr;
  logic [71:0] data_read_data;
  logic [9:0]  data_free_count;
  logic        read_fifo_valid;
  logic [64:0] read_fifo_data;
  logic        read_fifo_last;
  logic [9:0]  read_space;
  logic [9:0]  response_frames;
  logic [8:0]  response_read_addr;
  logic [64:0] response_read_data;
  logic [9:0]  response_free_count;

  // Unused status of the generic FIFOs
  logic [4:0]  command_fifo_free;
  logic        command_fifo_core_in_reset;
  logic [9:0]  data_fifo_free;
  logic        data_fifo_sram_in_reset;
  logic        data_fifo_core_in_reset;
  logic        read_fifo_ready;
  logic        read_fifo_core_in_reset;
  logic        read_fifo_sram_in_reset;

  // SRAM side
  logic        capture_valid;
  logic        capture_last;
  logic        write_done;
  logic        read_done;
  logic [71:0] dq_code_out;
  logic [71:0] dq_code_in;

  // Copy the SRAM reset for the sequencer and for the read path. A copy asserts with the domain
  // reset and releases one cycle after it, so that the domain register at the top, which also
  // drives the pin registers, reaches no counter logic here.
  logic sram_reset_sequencer;
  logic sram_reset_read;

  (* keep *)
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) sram_reset_sequencer <= 1'b1;
    else            sram_reset_sequencer <= 1'b0;

  (* keep *)
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) sram_reset_read <= 1'b1;
    else            sram_reset_read <= 1'b0;

  // Accept a read as one beat, and a write as BURST consecutive beats whose command fields
  // are taken from the first
  assign beat_write    = beat != '0 || command_write;
  assign command_ready = !core_reset && !sram_in_reset && command_fifo_ready && data_fifo_ready &&
                         tags_used != (TAG_INDEX + 1)'(READS);
  assign accept        = command_valid && command_ready;
  assign command_push  = accept && (!beat_write || beat == WORD_WIDTH'(BURST - 1));
  assign command_word  = beat_write ? {1'b1, held_port, held_entry} : {1'b0, command_port, command_entry};
  assign tag_push      = accept && !beat_write;

  always_ff @(posedge core_clk or posedge core_bridge_reset) begin
    if (core_bridge_reset) begin
      beat       <= '0;
      held_port  <= 1'b0;
      held_entry <= '0;
    end else if (core_reset) begin
      beat <= '0;
    end else if (accept && beat_write) begin
      beat <= (beat == WORD_WIDTH'(BURST - 1)) ? '0 : beat + 1'b1;
      if (beat == '0) begin
        held_port  <= command_port;
        held_entry <= command_entry;
      end
    end
  end

  // Check bits are added before the FIFO, so the code also covers the block RAM
  secded_encode #(.DATA(64)) u_encode (
    .data (command_data),
    .code (code)
  );

  always_ff @(posedge core_clk) begin
    if (tag_push) tags[tag_tail] <= command_tag;
  end

  // The tag queue survives a core reset, because the reads behind it are still performed
  always_ff @(posedge core_clk or posedge core_bridge_reset) begin
    if (core_bridge_reset) begin
      tag_tail  <= '0;
      tag_head  <= '0;
      tags_used <= '0;
    end else begin
      if (tag_push) tag_tail <= tag_tail + 1'b1;
      if (tag_pop)  tag_head <= tag_head + 1'b1;
      tags_used <= tags_used + (TAG_INDEX + 1)'(tag_push) - (TAG_INDEX + 1)'(tag_pop);
    end
  end

  assign response_tag = tags[tag_head];

  // Commands, core to SRAM. The in-reset flag of the SRAM domain crosses with it.
  async_frame_fifo #(
    .WIDTH      (14),
    .ADDR_WIDTH (4)
  ) u_command_fifo (
    .write_clk           (core_clk),
    .write_reset         (core_bridge_reset),
    .write_domain_reset  (core_reset),
    .write_valid         (command_push),
    .write_ready         (command_fifo_ready),
    .write_data          (command_word),
    .write_last          (1'b1),
    .write_abort         (1'b0),
    .write_free          (command_fifo_free),
    .write_peer_in_reset (sram_in_reset),
    .read_clk            (sram_clk),
    .read_reset          (sram_bridge_reset),
    .read_domain_reset   (sram_reset_sequencer),
    .read_frames         (command_frames),
    .read_addr           (command_read_addr),
    .read_data           (command_read_data),
    .read_free_count     (command_free_count),
    .read_peer_in_reset  (command_fifo_core_in_reset)
  );

  // Write data, core to SRAM, one frame a burst. A burst cut by a core reset is dropped.
  async_frame_fifo #(
    .WIDTH      (72),
    .ADDR_WIDTH (9)
  ) u_write_fifo (
    .write_clk           (core_clk),
    .write_reset         (core_bridge_reset),
    .write_domain_reset  (core_reset),
    .write_valid         (accept && beat_write),
    .write_ready         (data_fifo_ready),
    .write_data          (code),
    .write_last          (beat == WORD_WIDTH'(BURST - 1)),
    .write_abort         (core_reset),
    .write_free          (data_fifo_free),
    .write_peer_in_reset (data_fifo_sram_in_reset),
    .read_clk            (sram_clk),
    .read_reset          (sram_bridge_reset),
    .read_domain_reset   (sram_reset_sequencer),
    .read_frames         (data_frames),
    .read_addr           (data_read_addr),
    .read_data           (data_read_data),
    .read_free_count     (data_free_count),
    .read_peer_in_reset  (data_fifo_core_in_reset)
  );

  // Read data, SRAM to core, one frame a burst. A burst cut by an SRAM reset is dropped.
  async_frame_fifo #(
    .WIDTH      (65),
    .ADDR_WIDTH (9)
  ) u_read_fifo (
    .write_clk           (sram_clk),
    .write_reset         (sram_bridge_reset),
    .write_domain_reset  (sram_reset_read),
    .write_valid         (read_fifo_valid),
    .write_ready         (read_fifo_ready),
    .write_data          (read_fifo_data),
    .write_last          (read_fifo_last),
    .write_abort         (sram_reset_read),
    .write_free          (read_space),
    .write_peer_in_reset (read_fifo_core_in_reset),
    .read_clk            (core_clk),
    .read_reset          (core_bridge_reset),
    .read_domain_reset   (core_reset),
    .read_frames         (response_frames),
    .read_addr           (response_read_addr),
    .read_data           (response_read_data),
    .read_free_count     (response_free_count),
    .read_peer_in_reset  (read_fifo_sram_in_reset)
  );

  sram_response_reader #(
    .BURST     (BURST),
    .TAG_INDEX (TAG_INDEX)
  ) u_reader (
    .clk            (core_clk),
    .reset          (core_reset),
    .bridge_reset   (core_bridge_reset),
    .frames         (response_frames),
    .read_addr      (response_read_addr),
    .read_data      (response_read_data),
    .free_count     (response_free_count),
    .outstanding    (tags_used),
    .frame_done     (tag_pop),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_last  (response_last),
    .response_bad   (response_bad)
  );

  sram_sequencer #(
    .BURST              (BURST),
    .READ_LATENCY       (READ_LATENCY),
    .WRITE_TO_READ_IDLE (WRITE_TO_READ_IDLE),
    .READ_TO_WRITE_IDLE (READ_TO_WRITE_IDLE)
  ) u_sequencer (
    .clk                (sram_clk),
    .reset              (sram_reset_sequencer),
    .bridge_reset       (sram_bridge_reset),
    .command_frames     (command_frames),
    .command_read_addr  (command_read_addr),
    .command_read_data  (command_read_data),
    .command_free_count (command_free_count),
    .data_frames        (data_frames),
    .data_read_addr     (data_read_addr),
    .data_read_data     (data_read_data),
    .data_free_count    (data_free_count),
    .read_space         (read_space),
    .read_done          (read_done),
    .capture_valid      (capture_valid),
    .capture_last       (capture_last),
    .write_done         (write_done),
    .sram_addr          (sram_addr),
    .sram_bw_n          (sram_bw_n),
    .sram_ce_n          (sram_ce_n),
    .sram_we_n          (sram_we_n),
    .sram_adv_ld_n      (sram_adv_ld_n),
    .sram_oe_n          (sram_oe_n),
    .sram_cke_n         (sram_cke_n),
    .sram_zz            (sram_zz),
    .dq_code            (dq_code_out),
    .dq_oe              (sram_dq_oe)
  );

  // Word {check[7:0], data[63:0]} on the pins: part A has data[31:0] and check[3:0], part B
  // data[63:32] and check[7:4]
  assign sram_dq_out = {dq_code_out[71:68], dq_code_out[63:32], dq_code_out[67:64], dq_code_out[31:0]};
  assign dq_code_in  = {sram_dq_in[71:68], sram_dq_in[35:32], sram_dq_in[67:36], sram_dq_in[31:0]};

  sram_read_path u_read_path (
    .clk           (sram_clk),
    .reset         (sram_reset_read),
    .bridge_reset  (sram_bridge_reset),
    .dq_code       (dq_code_in),
    .capture_valid (capture_valid),
    .capture_last  (capture_last),
    .fifo_valid    (read_fifo_valid),
    .fifo_data     (read_fifo_data),
    .fifo_last     (read_fifo_last),
    .read_done     (read_done),
    .corrected     (corrected_event),
    .uncorrectable (uncorrectable_event)
  );

  // Bursts written, bursts read, words corrected, words uncorrectable. Only the whole-bridge
  // reset clears them.
  // Register the events first, because the counters are placed by their snapshot logic
  logic [3:0] counted_events;

  always_ff @(posedge sram_clk) counted_events <= {uncorrectable_event, corrected_event, read_done, write_done};

  event_counters #(
    .COUNT (4),
    .WIDTH (32)
  ) u_counters (
    .clk       (sram_clk),
    .reset     (sram_bridge_reset),
    .increment ({3'(counted_events[3]), 3'(counted_events[2]), 3'(counted_events[1]), 3'(counted_events[0])}),
    .counters  (counters)
  );

endmodule
