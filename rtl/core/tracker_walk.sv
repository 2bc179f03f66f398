// Bucket chain walk context
module tracker_walk (
  input  logic        clk,
  input  logic        reset,

  // start, in the cycle after the bucket word was read
  input  logic        load,
  input  logic [1:0]  load_mode,
  input  logic [28:0] load_key,
  input  logic [11:0] load_target,
  input  logic        load_ends_on_miss,

  // raw words two cycles after their read, with their syndrome check
  input  logic [11:0] bucket_head,
  input  logic [3:0]  bucket_count,
  input  logic [28:0] bucket_key,
  input  logic        bucket_clean,
  input  logic [11:0] link_next,
  input  logic [28:0] link_key,
  input  logic        link_clean,

  // the same words corrected, one cycle later
  input  logic [11:0] fixed_bucket_head,
  input  logic [3:0]  fixed_bucket_count,
  input  logic [28:0] fixed_bucket_key,
  input  logic        fixed_bucket_uncorrectable,
  input  logic [11:0] fixed_link_next,
  input  logic [28:0] fixed_link_key,
  input  logic        fixed_link_uncorrectable,

  input  logic        take,

  output logic        busy,
  output logic        busy_next,
  output logic        evaluating,
  output logic [11:0] read_address,
  output logic        pushed,
  output logic        finished,
  output logic        hit,
  output logic [11:0] hit_node,
  output logic [28:0] hit_key,
  output logic [11:0] predecessor,
  output logic        predecessor_is_bucket,
  output logic        found_last,
  output logic [11:0] head,
  output logic [3:0]  count,
  output logic [28:0] head_key,
  output logic [11:0] own_next,
  output logic [28:0] own_key,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable
);

  localparam logic [1:0] MODE_KEY  = 2'd0;
  localparam logic [1:0] MODE_NODE = 2'd1;

  typedef enum logic [1:0] { IDLE, EVAL, CHECK, DONE } state_t;
  typedef enum logic [1:0] { SOURCE_BUCKET, SOURCE_LINK, SOURCE_FIXED } source_t;

  state_t      state;
  source_t     source;
  source_t     source_q;
  logic [1:0]  mode;
  logic [28:0] key;
  logic [11:0] target;
  logic [3:0]  position;
  logic        own_phase;
  logic [11:0] current_node;
  logic        ends_on_miss;

  logic [11:0] fixed_pointer;
  logic [28:0] fixed_key;
  logic [3:0]  fixed_count;
  logic        fixed_from_bucket;
  logic        fixed_bad;
  logic        broken;

  logic        clean_q;
  logic        match_q;
  logic        last_q;
  logic        candidate_q;
  logic [11:0] word_pointer_q;
  logic [28:0] word_key_q;
  logic [28:0] matched_key;

  // word under evaluation
  logic [11:0] word_pointer;
  logic [28:0] word_key;
  logic [3:0]  word_count;
  logic        word_clean;
  logic        word_candidate;
  logic        word_last;
  logic        word_match;

  always_comb begin
    unique case (source)
      SOURCE_BUCKET: begin
        word_pointer = bucket_head;
        word_key     = bucket_key;
        word_count   = bucket_count;
        word_clean   = bucket_clean;
      end
      SOURCE_LINK: begin
        word_pointer = link_next;
        word_key     = link_key;
        word_count   = count;
        word_clean   = link_clean;
      end
      default: begin
        word_pointer = fixed_pointer;
        word_key     = fixed_key;
        word_count   = fixed_from_bucket ? fixed_count : count;
        word_clean   = 1'b1;
      end
    endcase

    // an uncorrectable word ends the walk as if the chain ended before it
    word_candidate = position < word_count && !(source == SOURCE_FIXED && fixed_bad);
    word_last      = {1'b0, position} + 5'd1 >= {1'b0, word_count};
    if (own_phase)              word_match = 1'b0;
    else if (mode == MODE_KEY)  word_match = word_candidate && word_key == key;
    else if (mode == MODE_NODE) word_match = word_candidate && word_pointer == target;
    else                        word_match = 1'b0;
  end

  // The next word is read from the raw pointer without waiting for the check, and a
  // word found faulty one cycle later is evaluated again from its corrected copy.
  assign read_address = word_pointer;
  assign evaluating   = state == EVAL;
  assign busy         = state != IDLE;

  // outcome of the word checked in this cycle
  logic fault_uncorrectable;
  logic finish;
  logic step;
  logic enter_own;

  // A faulty word is always evaluated again from its corrected copy, so that the
  // decoder stays off the path from a finished walk to the commit stage.
  always_comb begin
    fault_uncorrectable = source_q == SOURCE_BUCKET ? fixed_bucket_uncorrectable : fixed_link_uncorrectable;
    step      = 1'b0;
    enter_own = 1'b0;
    if (!clean_q) begin
      finish = 1'b0;
    end else if (broken || own_phase || (mode != MODE_KEY && mode != MODE_NODE)) begin
      finish = 1'b1;
    end else if (mode == MODE_KEY) begin
      finish = match_q || !candidate_q || last_q;
      step   = !finish;
    end else begin
      // the last node of a chain needs no own word, its successor being nothing
      enter_own = match_q && !last_q;
      finish    = (match_q && last_q) || (!match_q && (!candidate_q || last_q));
      step      = !match_q && !finish;
    end
  end

  // a walk that misses for an operation ending on a miss leaves no work for the commit stage
  logic miss_end;

  assign miss_end          = finish && ends_on_miss && !hit;
  assign pushed            = state == CHECK && miss_end;
  assign finished          = (state == CHECK && finish && !miss_end) || state == DONE;
  assign hit               = clean_q && !broken && (mode == MODE_KEY ? match_q : own_phase || (match_q && last_q));
  assign found_last        = !own_phase;
  assign hit_node          = word_pointer_q;
  assign hit_key           = own_phase ? matched_key : word_key_q;
  assign own_next          = word_pointer_q;
  assign own_key           = word_key_q;
  assign ecc_corrected     = state == CHECK && !clean_q && !fault_uncorrectable;
  assign ecc_uncorrectable = state == CHECK && !clean_q && fault_uncorrectable;

  // The next state is also an output, so that the issue stage can register the
  // context state that it needs in the next cycle.
  state_t state_next;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: if (load) state_next = EVAL;
      EVAL: state_next = CHECK;
      CHECK: begin
        if (miss_end || (finish && take)) state_next = IDLE;
        else if (finish)                  state_next = DONE;
        else                              state_next = EVAL;
      end
      DONE: if (take) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  assign busy_next = state_next != IDLE;

  always_ff @(posedge clk) begin
    if (reset) state <= IDLE;
    else       state <= state_next;
  end

  // the operation is captured in every idle cycle, so that only the state waits for load
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      mode         <= load_mode;
      ends_on_miss <= load_ends_on_miss;
      key          <= load_key;
      target       <= load_target;
      source       <= SOURCE_BUCKET;
      position     <= '0;
      own_phase    <= 1'b0;
      broken       <= 1'b0;
    end

    // evaluate the word of this slot
    if (state == EVAL) begin
      source_q       <= source;
      clean_q        <= word_clean;
      match_q        <= word_match;
      last_q         <= word_last;
      candidate_q    <= word_candidate;
      word_pointer_q <= word_pointer;
      word_key_q     <= word_key;
      if (source == SOURCE_BUCKET) begin
        head     <= bucket_head;
        count    <= bucket_count;
        head_key <= bucket_key;
      end
      if (source == SOURCE_FIXED && fixed_bad) begin
        broken <= 1'b1;
        // an uncorrectable bucket word is taken as an empty bucket
        if (fixed_from_bucket) count <= '0;
      end
    end

    // react to the check of the word evaluated one cycle before
    if (state == CHECK) begin
      if (!clean_q) begin
        source            <= SOURCE_FIXED;
        fixed_bad         <= fault_uncorrectable;
        fixed_from_bucket <= source_q == SOURCE_BUCKET;
        if (source_q == SOURCE_BUCKET) begin
          fixed_pointer <= fixed_bucket_head;
          fixed_key     <= fixed_bucket_key;
          fixed_count   <= fixed_bucket_count;
          head          <= fixed_bucket_head;
          count         <= fixed_bucket_count;
          head_key      <= fixed_bucket_key;
        end else begin
          fixed_pointer <= fixed_link_next;
          fixed_key     <= fixed_link_key;
        end
      end

      if (step) begin
        source       <= SOURCE_LINK;
        position     <= position + 4'd1;
        current_node <= word_pointer_q;
      end

      if (match_q) begin
        predecessor           <= current_node;
        predecessor_is_bucket <= position == '0;
        matched_key           <= word_key_q;
      end

      if (enter_own) begin
        source    <= SOURCE_LINK;
        own_phase <= 1'b1;
      end
    end
  end

endmodule
