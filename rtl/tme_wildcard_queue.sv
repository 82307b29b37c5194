module tme_wildcard_queue
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // new posting at the tail
  input  logic                        push_valid,
  input  logic [SET_WIDTH-1:0]        push_set,
  input  logic                        push_way,
  input  logic [ENTRY_WIDTH-1:0]      push_code,
  input  logic [DESC_WIDTH-1:0]       push_desc,

  // consume of a posting that may still be queued
  input  logic                        kill_valid,
  input  logic [SET_WIDTH-1:0]        kill_set,
  input  logic                        kill_way,

  // lookup search
  input  logic [KEY_WIDTH-1:0]        search_key,
  input  logic [SET_WIDTH-1:0]        search_set,
  output logic [1:0]                  search_pending,
  output logic [INSERT_QUEUE_DEPTH-1:0][1:0] search_slot_hit,
  output logic [1:0][SEQ_WIDTH-1:0]   search_seq,

  // ways whose entry word is not yet written
  input  logic [SET_WIDTH-1:0]        drain_query_set,
  output logic [1:0]                  drain_query_pending,
  input  logic [SET_WIDTH-1:0]        check_query_set,
  output logic [1:0]                  check_query_pending,

  // descriptors not yet written
  input  logic [SET_WIDTH-1:0]        read_query_set,
  input  logic                        read_query_way,
  output logic                        read_query_hit,
  output logic [DESC_WIDTH-1:0]       read_query_desc,

  // no posting left to write
  output logic                        empty,
  // three or more postings wait for their entry words
  output logic                        backlog,

  // oldest entry word to write
  output logic                        head_valid,
  output logic [2:0]                  head_slot,
  output logic [SET_WIDTH-1:0]        head_set,
  output logic                        head_way,
  output logic [ENTRY_WIDTH-1:0]      head_code,
  input  logic                        head_done,

  // the slots of the present head and the one after it, and whether the present one advances
  output logic [SET_WIDTH-1:0]        same_slot_set,
  output logic                        same_slot_way,
  output logic [SET_WIDTH-1:0]        next_slot_set,
  output logic                        next_slot_way,
  output logic                        head_advance,

  // oldest descriptor to write
  output logic                        desc_head_valid,
  output logic [SET_WIDTH-1:0]        desc_head_set,
  output logic                        desc_head_way,
  output logic [DESC_WIDTH-1:0]       desc_head_desc,
  input  logic                        desc_head_done,

  output logic                        credit
);

  localparam int DEPTH = INSERT_QUEUE_DEPTH;

  logic [DEPTH-1:0]                  occupied;
  logic [DEPTH-1:0]                  live;
  logic [DEPTH-1:0]                  tag_done;
  logic [DEPTH-1:0]                  desc_done;
  logic [DEPTH-1:0][SET_WIDTH-1:0]   slot_set;
  logic [DEPTH-1:0]                  slot_way;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] slot_code;
  logic [DEPTH-1:0][DESC_WIDTH-1:0]  slot_desc;

  logic [2:0] tail;
  logic [2:0] tag_pointer;
  logic [2:0] desc_pointer;
  logic [2:0] free_pointer;

  logic [SET_WIDTH-1:0] head_set_q;
  logic                 head_way_q;
  logic                 head_fresh;

  logic [DEPTH-1:0] slot_match;
  logic             tag_advance;
  logic             desc_advance;
  logic             free_advance;

  // key compare per slot
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_match
    tme_wildcard_match u_match (
      .entry (slot_code[slot][ENTRY_DATA_WIDTH-1:0]),
      .key   (search_key),
      .match (slot_match[slot])
    );
  end

  // searches
  always_comb begin
    logic [DEPTH-1:0] word_pending;
    logic [DEPTH-1:0] desc_pending;
    search_pending = '0;
    search_slot_hit = '0;
    search_seq = '0;
    drain_query_pending = '0;
    check_query_pending = '0;
    read_query_hit = 1'b0;
    read_query_desc = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      word_pending[slot] = occupied[slot] & live[slot] & ~tag_done[slot];
      desc_pending[slot] = occupied[slot] & live[slot] & ~desc_done[slot];
      for (int way = 0; way < 2; way++) begin
        if (word_pending[slot] && slot_set[slot] == search_set && slot_way[slot] == way[0]) begin
          search_pending[way] = 1'b1;
          search_slot_hit[slot][way] = slot_match[slot];
          search_seq[way] = search_seq[way] | slot_code[slot][WILDCARD_SEQ_LSB +: SEQ_WIDTH];
        end
        if (word_pending[slot] && slot_set[slot] == drain_query_set && slot_way[slot] == way[0]) begin
          drain_query_pending[way] = 1'b1;
        end
        if (word_pending[slot] && slot_set[slot] == check_query_set && slot_way[slot] == way[0]) begin
          check_query_pending[way] = 1'b1;
        end
      end
      if (desc_pending[slot] && slot_set[slot] == read_query_set && slot_way[slot] == read_query_way) begin
        read_query_hit = 1'b1;
        read_query_desc = read_query_desc | slot_desc[slot];
      end
    end
  end

  assign empty = occupied == '0;

  always_comb begin
    logic [3:0] waiting;
    waiting = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      waiting = waiting + 4'(occupied[slot] & live[slot] & ~tag_done[slot]);
    end
    backlog = waiting >= 4'd3;
  end

  // heads
  assign head_valid = occupied[tag_pointer] & live[tag_pointer] & ~tag_done[tag_pointer] & ~head_fresh;
  assign head_slot = tag_pointer;
  assign head_set = head_set_q;
  assign head_way = head_way_q;
  assign head_code = slot_code[tag_pointer];

  // the head's set and way start the entry-word port's control, so they come from flip-flops that
  // follow the tag pointer; a head taken from the push inputs waits one cycle, so that nothing the
  // port derives from the head's slot starts at those inputs
  logic [2:0]           next_pointer;
  logic                 same_push;
  logic                 next_push;
  logic [SET_WIDTH-1:0] same_set;
  logic                 same_way;
  logic [SET_WIDTH-1:0] next_set;
  logic                 next_way;

  assign next_pointer = tag_pointer + 3'd1;
  assign head_advance = tag_advance;
  assign same_slot_set = slot_set[tag_pointer];
  assign same_slot_way = slot_way[tag_pointer];
  assign next_slot_set = slot_set[next_pointer];
  assign next_slot_way = slot_way[next_pointer];
  assign same_push = push_valid && tail == tag_pointer;
  assign next_push = push_valid && tail == next_pointer;
  assign same_set = same_push ? push_set : same_slot_set;
  assign same_way = same_push ? push_way : same_slot_way;
  assign next_set = next_push ? push_set : next_slot_set;
  assign next_way = next_push ? push_way : next_slot_way;

  always_ff @(posedge clk) begin
    head_set_q <= tag_advance ? next_set : same_set;
    head_way_q <= tag_advance ? next_way : same_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= tag_advance ? next_push : same_push;
    end
  end

  assign desc_head_valid = occupied[desc_pointer] & live[desc_pointer] & ~desc_done[desc_pointer];
  assign desc_head_set = slot_set[desc_pointer];
  assign desc_head_way = slot_way[desc_pointer];
  assign desc_head_desc = slot_desc[desc_pointer];

  // a consumed entry is skipped by both pointers without a write
  assign tag_advance = occupied[tag_pointer] & ~tag_done[tag_pointer] & (head_done | ~live[tag_pointer]);
  assign desc_advance = occupied[desc_pointer] & ~desc_done[desc_pointer] & (desc_head_done | ~live[desc_pointer]);
  assign free_advance = occupied[free_pointer] & tag_done[free_pointer] & desc_done[free_pointer];

  // slot data, one clock gate a slot
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                   slot_load;
    logic                   slot_clk;
    logic [SET_WIDTH-1:0]   slot_set_q;
    logic                   slot_way_q;
    logic [ENTRY_WIDTH-1:0] slot_code_q;
    logic [DESC_WIDTH-1:0]  slot_desc_q;

    assign slot_load = push_valid && tail == slot[2:0];

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_set_q <= push_set;
      slot_way_q <= push_way;
      slot_code_q <= push_code;
      slot_desc_q <= push_desc;
    end

    assign slot_set[slot] = slot_set_q;
    assign slot_way[slot] = slot_way_q;
    assign slot_code[slot] = slot_code_q;
    assign slot_desc[slot] = slot_desc_q;
  end

  // slot state and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      live <= '0;
      tag_done <= '0;
      desc_done <= '0;
      tail <= '0;
      tag_pointer <= '0;
      desc_pointer <= '0;
      free_pointer <= '0;
      credit <= 1'b0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (kill_valid && occupied[slot] && slot_set[slot] == kill_set && slot_way[slot] == kill_way) begin
          live[slot] <= 1'b0;
        end
      end
      if (tag_advance) begin
        tag_done[tag_pointer] <= 1'b1;
        tag_pointer <= tag_pointer + 3'd1;
      end
      if (desc_advance) begin
        desc_done[desc_pointer] <= 1'b1;
        desc_pointer <= desc_pointer + 3'd1;
      end
      if (free_advance) begin
        occupied[free_pointer] <= 1'b0;
        free_pointer <= free_pointer + 3'd1;
      end
      credit <= free_advance;
      if (push_valid) begin
        occupied[tail] <= 1'b1;
        live[tail] <= 1'b1;
        tag_done[tail] <= 1'b0;
        desc_done[tail] <= 1'b0;
        tail <= tail + 3'd1;
      end
    end
  end

endmodule
