package tme_tb_pkg;

  import tme_pkg::*;

  localparam int BANK_WAYS = WAYS;
  localparam int WILDCARD_UNIT = 4;

  // a consume frees its set count between these cycles after the header is accepted;
  // postings are only sent where the count is decided either way within that window
  localparam int FREE_MIN = 6;
  localparam int FREE_MAX = 16;

  localparam int STATE_STORED = 0;
  localparam int STATE_CONSUMED = 1;
  localparam int STATE_RETURNED = 2;

  // unexpected count in posting bits 89:74: the host's count of notifications accepted when it
  // presents the posting, the engine's count of unexpected verdicts ahead of it, or as pushed
  localparam int COUNT_HOST = 0;
  localparam int COUNT_STREAM = 1;
  localparam int COUNT_FIXED = 2;

  // the completion that ends a flush, and the unexpected verdicts whose keys a stale posting meets
  localparam logic [3:0] STATUS_FLUSH_END = 4'd6;
  localparam int UNEXPECTED_KEYS = 16;

  // a header's verdict reaches the delivery partition 11 cycles after its accept, and no host can count its
  // notification earlier
  localparam int VERDICT_CYCLES = 11;

  // under presetn alone, the last rising edge of clk after presetn falls at which each input port can still
  // take a transfer; its ready is 0 from then on while presetn is low
  localparam int PRESETN_LAST_POST_EDGE = 3;
  localparam int PRESETN_LAST_HEADER_EDGE = 2;
  localparam int PRESETN_LAST_PAYLOAD_EDGE = 2;

  typedef struct packed {
    logic        enable;
    logic [63:0] base;
    logic [4:0]  size_log2;
    logic [31:0] rdptr;
  } ring_config_t;

  localparam ring_config_t RING_DEFAULT = '{enable: 1'b0, base: 64'd0, size_log2: 5'd0, rdptr: 32'd0};

  typedef struct {
    logic [63:0]  addr;
    logic [63:0]  strb;
    logic [511:0] data;
    bit           last;
  } beat_t;

  // port values that the tests set: tme_tb copies them to the ports on drive_change, because a class's
  // write through a virtual interface does not wake the design's continuous assignments in the simulator
  logic        drive_rst_n = 1'b1;
  logic        drive_presetn = 1'b1;
  logic        drive_psel = 1'b0;
  logic        drive_penable = 1'b0;
  logic        drive_pwrite = 1'b0;
  logic [11:0] drive_paddr = '0;
  logic [31:0] drive_pwdata = '0;
  event        drive_change;

  // design outputs as the tests read them: tme_tb copies them here, because the simulator wakes every
  // reader of a virtual interface member on each write to it, changed or not, which does not settle
  // where a netlist drives an output straight from a reset input
  logic        seen_pay_ready;
  logic        seen_hdr_ready;
  logic        seen_unx_valid;
  logic        seen_post_ready;
  logic        seen_cpl_valid;
  logic        seen_hwr_valid;
  logic [31:0] seen_apb_prdata;
  logic        seen_apb_pready;
  logic        seen_apb_pslverr;
  logic        seen_apb_irq;

  // random numbers
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return 32'(random_state >> 16);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + random_word() % (high - low + 1);
  endfunction

  // kept in a class so that the simulator calls them instead of expanding them at every use
  class tme_tb_functions;

    static function logic [7:0] key_crc(logic [71:0] key);
      logic [7:0] crc;
      logic feedback;
      crc = 8'd0;
      for (int i = 71; i >= 0; i--) begin
        feedback = crc[7] ^ key[i];
        crc = {crc[6:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 8'h07;
        end
      end
      return crc;
    endfunction

    // payload bytes follow from the message id, so every host write can be checked
    static function logic [7:0] message_byte(int unsigned msg_id, int unsigned index);
      int unsigned value;
      value = (msg_id * 32'h9e3779b1) ^ (index * 32'h85ebca77) ^ 32'h2545f491;
      value = value ^ (value >> 15);
      value = value * 32'h2c1b3c6d;
      value = value ^ (value >> 12);
      return value[7:0];
    endfunction

    static function logic [511:0] message_flit(int unsigned msg_id, int unsigned flit);
      logic [511:0] data;
      for (int j = 0; j < 64; j++) begin
        data[8*j +: 8] = message_byte(msg_id, 64 * flit + j);
      end
      return data;
    endfunction

  endclass

  // key hash and table indices
  function automatic logic [7:0] key_crc(logic [71:0] key);
    return tme_tb_functions::key_crc(key);
  endfunction

  function automatic int key_bank(logic [71:0] key);
    logic [7:0] crc;
    crc = tme_tb_functions::key_crc(key);
    return int'(crc[1:0]);
  endfunction

  function automatic int key_set(logic [71:0] key);
    logic [7:0] crc;
    crc = tme_tb_functions::key_crc(key);
    return int'(crc[7:2]);
  endfunction

  function automatic int wildcard_set(logic [15:0] context_id);
    logic [5:0] set;
    set = context_id[15:10] ^ context_id[9:4] ^ {context_id[3:0], 2'b00};
    return int'(set);
  endfunction

  function automatic logic [71:0] make_key(logic [15:0] context_id, logic [23:0] source, logic [31:0] tag);
    return {context_id, source, tag};
  endfunction

  function automatic logic [7:0] message_byte(int unsigned msg_id, int unsigned index);
    return tme_tb_functions::message_byte(msg_id, index);
  endfunction

  function automatic logic [511:0] message_flit(int unsigned msg_id, int unsigned flit);
    return tme_tb_functions::message_flit(msg_id, flit);
  endfunction

  function automatic logic [255:0] posting_word(logic [71:0] key, bit src_any, bit tag_any,
                                                logic [63:0] addr, logic [31:0] buffer_length,
                                                logic [31:0] cookie, logic [15:0] count = 16'd0);
    return {cookie, buffer_length, addr, 38'd0, count, tag_any, src_any, key};
  endfunction

  function automatic logic [127:0] header_word(logic [71:0] key, int unsigned length, int unsigned msg_id);
    return {8'd0, 24'(msg_id), 24'(length), key};
  endfunction

  function automatic int unsigned flit_count(int unsigned length);
    return (length + 63) / 64;
  endfunction

  class tme_posting;
    longint unsigned seq;
    logic [71:0]     key;
    bit              src_any;
    bit              tag_any;
    logic [15:0]     unexpected_count;
    logic [63:0]     addr;
    logic [31:0]     buffer_length;
    logic [31:0]     cookie;
    int              unit;
    int              set;
    int              state;
    bit              flushed;
    int unsigned     flush_index;
    bit              ecc_candidate;
    bit              host_matched;
    logic [3:0]      return_status;
    longint          admit_cycle;
    longint          consume_cycle;
  endclass

  class tme_message;
    int unsigned  msg_id;
    logic [71:0]  key;
    int unsigned  length;
    bit           matched;
    tme_posting   posting;
    bit           flush_mark;
    bit           length_error;
    int unsigned  flits_sent;
    longint       admit_cycle;
    ring_config_t ring_config;
    bit           ring_ambiguous;
    bit           resolved;
    logic [3:0]   status;
    int unsigned  bytes;
    beat_t        beats[$];
    int           beat_index;
    bit           writes_done;
    longint       last_write_cycle;
  endclass

  class tme_sink_control;
    int unsigned ready_percent;

    function new();
      ready_percent = 100;
    endfunction
  endclass

  `include "tme_ref_model.svh"
  `include "tme_scoreboard.svh"

  // words for one input port; the port's source module presents them
  class tme_stream;
    logic [512:0]    words[$];
    bit              hold;
    bit              flushed;
    int              count_mode;
    tme_scoreboard   sb;
    int unsigned     gap;
    int unsigned     idle_percent;
    int unsigned     since;
    longint unsigned accepted;

    function new();
      hold = 1'b0;
      flushed = 1'b0;
      gap = 1;
      idle_percent = 0;
      since = 1000;
      accepted = 0;
      count_mode = COUNT_FIXED;
      sb = null;
    endfunction

    // the word as the source presents it. COUNT_STREAM stands for the fastest host, which takes each unexpected
    // notification as its verdict reaches the delivery partition: the posting, taken at the next edge, counts
    // the unexpected headers accepted at least VERDICT_CYCLES + 1 edges before it
    function logic [512:0] present(logic [512:0] word);
      if (sb != null && count_mode == COUNT_HOST) begin
        word[89:74] = sb.host_unexpected[15:0];
      end else if (sb != null && count_mode == COUNT_STREAM) begin
        word[89:74] = 16'(sb.model.unexpected_until(sb.cycle - VERDICT_CYCLES));
      end
      return word;
    endfunction

    // a word that carries the fastest host's count is presented at the falling edge, and only while ready is 1
    function bit at_falling_edge();
      return count_mode == COUNT_STREAM;
    endfunction

    // that host does not post a receive that could match an unexpected header it has not counted yet
    function bit may_post(logic [512:0] word);
      if (sb == null || count_mode != COUNT_STREAM) begin
        return 1'b1;
      end
      return !sb.model.unexpected_match_after(word[255:0], sb.cycle - VERDICT_CYCLES);
    endfunction

    function void push(logic [512:0] word);
      words.push_back(word);
    endfunction

    function int unsigned pending();
      return words.size();
    endfunction

    // drops the queue and the presented word; only while the port is in reset
    function void flush();
      words.delete();
      flushed = 1'b1;
    endfunction
  endclass

  `include "tme_apb_driver.svh"
  `include "tme_tb_test.svh"

endpackage
