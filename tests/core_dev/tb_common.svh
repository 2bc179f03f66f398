// Shared testbench checks and message helpers

int passed = 0;
int failed = 0;

`define CHECK(cond, text) \
  begin \
    if (cond) passed++; \
    else begin \
      failed++; \
      $display("  FAIL: %s (time %0t)", text, $time); \
    end \
  end

typedef logic [32:0] word_t;
typedef word_t word_queue_t [$];

// Build a message as {last, data} words
function automatic word_queue_t make_message(input logic [3:0] msg_type, input logic [5:0] requester,
                                             input logic [15:0] seq, input logic [39:0] line,
                                             input logic [21:0] tag, input int data_words,
                                             input logic [15:0] data_seed);
  word_queue_t words;
  logic [95:0] header;
  header = {2'b00, tag, line, seq, 2'b00, requester, 4'h0, msg_type};
  words.push_back({1'b0, header[31:0]});
  words.push_back({1'b0, header[63:32]});
  words.push_back({data_words == 0, header[95:64]});
  for (int w = 0; w < data_words; w++)
    words.push_back({w == data_words - 1, data_seed, 16'(w)});
  return words;
endfunction

// Cut or pad a message to a given number of words, for malformed frames
function automatic word_queue_t reshape(input word_queue_t words, input int length);
  word_queue_t result;
  for (int w = 0; w < length; w++)
    result.push_back({w == length - 1, w < words.size() ? words[w][31:0] : 32'hDEAD0000 + 32'(w)});
  return result;
endfunction

// A line address on the requested fabric port
function automatic logic [39:0] line_on_port(input logic port, input int seed);
  logic [39:0] line;
  line = {8'(seed * 7), 32'(seed * 40503)};
  line[0] = line[8] ^ line[16] ^ line[24] ^ line[32] ^ port;
  return line;
endfunction

task automatic report_result(input string name);
  $display("%s: %0d passed, %0d failed", name, passed, failed);
  if (failed != 0) $fatal(1, "%s failed", name);
  $finish;
endtask

`define WAIT_UNTIL(cond, limit) \
  begin \
    int waited; \
    waited = 0; \
    while (!(cond) && waited < (limit)) begin \
      @(negedge clk); \
      waited++; \
    end \
  end
