module tme_bank_rmw #(
  parameter int WAYS = 8,
  parameter int SLOTS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // requests
  input  logic                     inject_valid,
  input  logic [5:0]               inject_set,
  input  logic [2:0]               inject_way,
  input  logic [127:0]             inject_mask,
  input  logic                     ecc_valid,
  input  logic [5:0]               ecc_set,
  input  logic [1:0]               ecc_word,
  input  logic                     held_corrected,
  input  logic [2:0]               held_way,
  input  logic [45:0]              now_seq,

  // pending-insert queue
  input  logic [SLOTS-1:0]         slot_live,
  input  logic [SLOTS-1:0]         slot_tag_done,
  input  logic [SLOTS-1:0][5:0]    slot_set,
  input  logic [SLOTS-1:0][2:0]    slot_way,
  input  logic [SLOTS-1:0][71:0]   slot_key,
  input  logic [SLOTS-1:0][45:0]   slot_seq,
  input  logic [SLOTS-1:0][7:0]    slot_check,
  output logic [SLOTS-1:0]         slot_pinned,
  output logic                     tag_done_valid,
  output logic [2:0]               tag_done_slot,

  // set state
  output logic [5:0]               table_set,
  output logic [5:0]               table_held_set,
  input  logic [WAYS-1:0]          table_valid,
  input  logic [WAYS-1:0]          table_held,
  input  logic                     last_hold_valid,
  input  logic [5:0]               last_hold_set,
  input  logic [WAYS-1:0]          last_hold_ways,

  // tag sram access in cycles that no lookup reads that sram
  input  logic                     lookup_present,
  input  logic                     queue_held_back,
  input  logic [WAYS/2-1:0]        tag_busy,
  input  logic [WAYS/2-1:0][255:0] tag_read_data,
  output logic [WAYS/2-1:0]        tag_access,
  output logic [WAYS/2-1:0]        buffer_write,
  output logic                     tag_write,
  output logic [5:0]               tag_set,
  output logic [255:0]             tag_write_data,

  // cycle without a lookup, asked of the top for an access that lookups keep refusing
  output logic                     lookup_hold,

  // flush: the walk over every word starts once the queue is empty, and the valid and held
  // bits are cleared after its last return
  input  logic                     flush_start,
  input  logic                     queue_empty,
  output logic                     flush_raise,
  output logic                     flush_clear,

  // returns of the flush
  input  logic                     return_busy,
  output logic                     return_valid,
  output logic [5:0]               return_set,
  output logic [2:0]               return_way,
  output logic [3:0]               return_status,
  output logic [45:0]              return_seq,

  output logic                     ecc_corrected
);

  localparam int WORDS = WAYS / 2;

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    READ,
    CAPTURE,
    CORRECT,
    AGE,
    CHECK,
    DECIDE,
    RETURN,
    WRITE
  } state_type;

  typedef enum logic [1:0] {
    OP_INSERT,
    OP_FIX,
    OP_SCRUB,
    OP_INJECT
  } op_type;

  state_type      state;
  op_type         op;
  logic [5:0]     set_q;
  logic [5:0]     set_next;
  logic [5:0]     table_set_q;
  logic [5:0]     table_held_set_q;
  logic [1:0]     word_q;
  logic [WAYS/2-1:0] word_select_q;
  logic           half_q;
  logic [2:0]     slot_q;
  logic [255:0]   new_q;
  logic [1:0]     single_q;
  logic [1:0]     double_q;
  logic [1:0]     flag_q;
  logic [1:0]     give_q;
  logic [1:0]     correct_q;
  logic [1:0][3:0] status_q;
  logic           return_half_q;
  logic [1:0]     corrected_count;
  logic [1:0]     corrected_q;
  logic [7:0]     scrub_pointer;
  logic           scrub_ready;
  logic           scrub_advance;
  logic           scrub_step;
  logic           flush_pending;
  logic           flush_walk;
  logic           flush_walked;
  logic           walk_begin;
  logic           walk_step;
  logic           scrub_hold;

  logic           inject_pending;
  logic           ecc_pending;
  logic [5:0]     ecc_set_q;
  logic [1:0]     ecc_word_q;

  // write-backs that lookups asked for, oldest first; a word already waiting is not asked twice
  localparam int FIXES = 4;
  logic [FIXES-1:0]      fix_valid;
  logic [FIXES-1:0][5:0] fix_set;
  logic [FIXES-1:0][1:0] fix_word;
  logic [1:0]            fix_head;
  logic [1:0]            fix_tail;
  logic                  fix_known;
  logic                  fix_push;
  logic                  fix_pop;

  // halves that a lookup corrected and holds, for each waiting write-back and the operation in
  // progress; such a half is counted even when its entry was committed before the write-back
  logic [FIXES-1:0][1:0] fix_mask;
  logic [1:0]            op_mask;
  logic                  held_event;
  logic                  held_event_q;
  logic [5:0]            held_set_q;
  logic [2:0]            held_way_q;
  logic [1:0]            held_word;
  logic [1:0]            held_half;
  logic                  held_known;
  logic                  held_same;
  logic                  held_push;
  logic [1:0]            request_slot;
  logic [1:0]            start_mark;
  logic [1:0]            op_mark;

  // insert waiting for its tag write
  logic [SLOTS-1:0] insert_waiting;
  logic             insert_any;
  logic             insert_ready;
  logic [2:0]       next_slot;
  logic [SLOTS-1:0] next_one_hot;
  logic [5:0]       next_set;
  logic [2:0]       next_way;
  logic             candidate_valid;
  logic [2:0]       candidate_slot;
  logic [5:0]       candidate_set;
  logic [2:0]       candidate_way;
  logic [2:0]       insert_slot;
  logic [2:0]       last_insert;
  logic [127:0]     insert_code;
  logic [5:0]       scrub_set;
  logic [5:0]       next_scrub_set;
  logic [1:0]       scrub_word;

  // decision on the word read
  logic [255:0]      read_word;
  logic [1:0][127:0] captured;
  logic [1:0][119:0] flip;
  logic [1:0]        single_error;
  logic [1:0]        double_error;
  logic [1:0][7:0]   syndrome;
  logic [1:0][7:0]   syndrome_q;
  logic [1:0]        queued;
  logic [1:0]        written;
  logic [1:0]        live;
  logic [1:0]        aged;
  logic [1:0]        borrow;
  logic [1:0]        borrow_q;
  logic [1:0]        now_high_q;
  logic [1:0]        held_now;
  logic [1:0]        last_held;
  logic [1:0]        sampled_written;
  logic [1:0]        sampled_held;
  logic [1:0]        written_q;
  logic [1:0]        held_q;
  logic [1:0]        correct;
  logic [1:0]        flag;
  logic [1:0]        give;
  logic [1:0][3:0]   give_status;
  logic              granted;
  logic              granted_q;
  logic              write_check_q;
  logic              written_now;
  logic              write_retry;
  logic              finish;
  op_type            start_op;
  logic [5:0]        start_set;
  logic [1:0]        start_word;
  logic              start_half;
  logic              other_free;
  logic              scrub_skip;

  assign scrub_set = scrub_pointer[7:2];
  assign next_scrub_set = 6'((scrub_pointer + 8'd1) >> 2);
  assign scrub_word = scrub_pointer[1:0];

  // the next insert is chosen a cycle ahead and checked again when it starts; the insert
  // in progress is never chosen. Slots are taken in turn from the one after the last insert
  // started, so a waiting insert starts after at most SLOTS - 1 others.
  always_comb begin
    logic found;
    insert_waiting = slot_live & ~slot_tag_done;
    if ((state != IDLE || write_check_q) && op == OP_INSERT) begin
      insert_waiting[slot_q] = 1'b0;
    end
    insert_any = |insert_waiting;
    next_one_hot = '0;
    found = 1'b0;
    for (int i = 1; i <= SLOTS; i++) begin
      logic [2:0] k;
      k = last_insert + 3'(i);
      if (!found && insert_waiting[k]) begin
        next_one_hot[k] = 1'b1;
        found = 1'b1;
      end
    end
    next_slot = 3'd0;
    next_set = 6'd0;
    next_way = 3'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (next_one_hot[k]) begin
        next_slot = next_slot | 3'(k);
        next_set = next_set | slot_set[k];
        next_way = next_way | slot_way[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= insert_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= next_slot;
    candidate_set <= next_set;
    candidate_way <= next_way;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_insert <= 3'(SLOTS - 1);
    end else if (state == IDLE && !write_retry && start_op == OP_INSERT) begin
      last_insert <= insert_slot;
    end
  end

  assign insert_slot = candidate_slot;
  assign insert_ready = candidate_valid && slot_live[candidate_slot] && !slot_tag_done[candidate_slot];

  // set state read, from copies of set_q that drive nothing else; in idle they hold the
  // scrub word's set
  always_comb begin
    set_next = set_q;
    if (state == IDLE && !write_retry) begin
      if (start_op != OP_SCRUB) begin
        set_next = start_set;
      end else if (walk_begin) begin
        set_next = 6'd0;
      end else if (scrub_hold) begin
        set_next = set_q;
      end else if (!scrub_ready || scrub_advance) begin
        set_next = scrub_advance ? next_scrub_set : scrub_set;
      end else if (scrub_skip) begin
        set_next = next_scrub_set;
      end
    end
  end

  assign table_set = table_set_q;
  assign table_held_set = table_held_set_q;

  // next operation: injection, lookup write-back, insert, then scrub
  always_comb begin
    start_half = 1'b0;
    scrub_skip = 1'b0;
    if (inject_pending) begin
      start_op = OP_INJECT;
      start_set = inject_set;
      start_word = inject_way[2:1];
      start_half = inject_way[0];
    end else if (ecc_pending) begin
      start_op = OP_FIX;
      start_set = ecc_set_q;
      start_word = ecc_word_q;
    end else if (insert_ready) begin
      start_op = OP_INSERT;
      start_set = candidate_set;
      start_word = candidate_way[2:1];
      start_half = candidate_way[0];
    end else begin
      start_op = OP_SCRUB;
      start_set = scrub_set;
      start_word = scrub_word;
      if (int'(scrub_word) < WORDS) begin
        scrub_skip = !table_valid[{scrub_word, 1'b0}] && !table_valid[{scrub_word, 1'b1}];
      end else begin
        scrub_skip = 1'b1;
      end
    end
  end

  // entry code of the insert; its check bits were computed as it entered the queue
  assign insert_code = {slot_check[slot_q], 2'b00, slot_seq[slot_q], slot_key[slot_q]};

  assign other_free = !table_valid[{word_q, !half_q}];

  // the word read is held in new_q with its syndromes and corrected there in the next cycle
  always_comb begin
    read_word = '0;
    for (int i = 0; i < WORDS; i++) begin
      if (word_select_q[i]) begin
        read_word = read_word | tag_read_data[i];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_decode
    tme_secded_dec u_syndrome (
      .code         (read_word[128 * h +: 128]),
      .data         (),
      .single_error (),
      .double_error (),
      .syndrome     (syndrome[h])
    );

    // a decoder given the registered syndrome as check bits and zero data returns the flip mask
    tme_secded_dec u_correct (
      .code         ({syndrome_q[h], 120'd0}),
      .data         (flip[h]),
      .single_error (single_error[h]),
      .double_error (double_error[h]),
      .syndrome     ()
    );
  end

  // corrected halves; a weight-one syndrome names a check bit
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      captured[h][119:0] = new_q[128 * h +: 120] ^ flip[h];
      for (int row = 0; row < 8; row++) begin
        captured[h][120 + row] = new_q[128 * h + 120 + row] ^ (syndrome_q[h] == 8'(1 << row));
      end
    end
  end

  // age of each corrected entry. The borrow of the low 44 bits of now_seq - seq is taken a cycle
  // ahead as a tree, since a plain compare maps to a ripple chain.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [63:0] less;
      logic [63:0] same;
      for (int b = 0; b < 64; b++) begin
        if (b < 44) begin
          less[b] = !now_seq[b] && new_q[128 * h + 72 + b];
          same[b] = now_seq[b] == new_q[128 * h + 72 + b];
        end else begin
          less[b] = 1'b0;
          same[b] = 1'b1;
        end
      end
      for (int span = 1; span < 64; span = span * 2) begin
        for (int b = 0; b < 64; b = b + 2 * span) begin
          less[b] = less[b + span] || (same[b + span] && less[b]);
          same[b] = same[b + span] && same[b];
        end
      end
      borrow[h] = less[0];
      aged[h] = (now_high_q - new_q[128 * h + 116 +: 2] - 2'(borrow_q[h])) != 2'b00;
    end
  end

  // decision on entries that are stored and written. The set state and the queue are sampled in
  // the age cycle: a written entry can become held there but not unwritten, and the holds of
  // both cycles are taken. A held entry is corrected but raises no flush request. In the flush
  // walk every written entry is returned with its status, held or not.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0] way;
      way = {word_q, 1'(h)};
      queued[h] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_live[k] && slot_set[k] == set_q && slot_way[k] == way) begin
          queued[h] = 1'b1;
        end
      end
      sampled_written[h] = table_valid[way] && !queued[h];
      last_held[h] = last_hold_valid && last_hold_set == set_q && last_hold_ways[way];
      sampled_held[h] = table_held[way] || last_held[h];
      written[h] = written_q[h];
      held_now[h] = held_q[h] || last_held[h];
      live[h] = written[h] && !held_now[h];

      flag[h] = live[h] && (double_q[h] || aged[h]) && !walk_step;
      correct[h] = single_q[h] && (walk_step ? written[h] : (written[h] || op_mask[h]));
      give[h] = written[h] && walk_step;
      if (double_q[h]) begin
        give_status[h] = 4'd5;
      end else if (aged[h]) begin
        give_status[h] = 4'd4;
      end else begin
        give_status[h] = 4'd3;
      end
    end
  end

  // sram access comes from registers and the lookup's read wins. The unit learns from granted_q
  // a cycle later whether its access went through, so the lookup's cone ends at the sram pins.
  assign granted = !tag_busy[word_q];
  assign written_now = write_check_q && granted_q;
  assign write_retry = write_check_q && !granted_q;
  assign tag_set = set_q;
  assign tag_write = (state == WRITE) || (state == IDLE && write_retry);
  assign tag_write_data = new_q;

  always_comb begin
    tag_access = '0;
    if (state == PREPARE || state == READ || state == CAPTURE || tag_write) begin
      tag_access[word_q] = 1'b1;
    end
  end

  // lookup hold. After 8 refusals in a row, of its access or of the queue's descriptor write or
  // slot release, the unit asks the top for a cycle without a lookup, then for every fourth cycle
  // until it is idle with no write waiting, or a lookup lets its access through with at most one
  // insert and no other write waiting. The top leaves the lookup port empty 4 cycles after a hold,
  // so the access retried a cycle later is granted. Holds fall on one phase of a count from reset,
  // so those of the four banks coincide.
  localparam int REFUSALS = 8;
  logic       refused;
  logic [2:0] refused_count;
  logic       hold_start;
  logic       hold_active;
  logic       backlog;
  logic       beside_q;
  logic       let_through;
  logic [1:0] hold_phase;

  assign refused = write_retry || (state == CAPTURE && !granted_q && op != OP_SCRUB) || queue_held_back;
  assign hold_start = refused && refused_count == 3'(REFUSALS - 1);
  assign backlog = (insert_waiting & (insert_waiting - SLOTS'(1))) != '0 || inject_pending || ecc_pending;
  assign let_through = beside_q && granted_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      refused_count <= 3'd0;
      hold_active <= 1'b0;
      beside_q <= 1'b0;
      hold_phase <= 2'd0;
      lookup_hold <= 1'b0;
    end else begin
      if (!refused) begin
        refused_count <= 3'd0;
      end else if (!hold_start) begin
        refused_count <= refused_count + 3'd1;
      end
      if (hold_start) begin
        hold_active <= 1'b1;
      end else if (!backlog && (let_through || (state == IDLE && !write_check_q && !insert_any))) begin
        hold_active <= 1'b0;
      end
      beside_q <= lookup_present && (|tag_access) && op != OP_SCRUB;
      hold_phase <= hold_phase + 2'd1;
      lookup_hold <= (hold_start || hold_active) && hold_phase == 2'd3;
    end
  end

  // the set buffer takes the word in every cycle of a write, so its enable comes from registers;
  // the word is the same logical content before and after the sram write
  always_comb begin
    buffer_write = '0;
    if (tag_write) begin
      buffer_write[word_q] = 1'b1;
    end
  end

  // a write is confirmed in the idle cycle after it, which may start the next operation
  assign tag_done_valid = (state == IDLE) && written_now && op == OP_INSERT;
  assign tag_done_slot = slot_q;
  assign scrub_advance = (state == IDLE) && written_now && op == OP_SCRUB;

  always_comb begin
    slot_pinned = '0;
    if ((state != IDLE || write_check_q) && op == OP_INSERT) begin
      slot_pinned[slot_q] = 1'b1;
    end
  end

  // flush request of a scrub or write-back step, and the returns of the flush walk, one for each
  // written way of the word
  assign flush_raise = (state == DECIDE) && (|flag_q);
  assign return_valid = (state == RETURN) && !return_busy;
  assign return_set = set_q;
  assign return_way = {word_q, return_half_q};
  assign return_status = status_q[return_half_q];
  assign return_seq = (status_q[return_half_q] == 4'd5) ? 46'd0 : new_q[128 * return_half_q + 72 +: 46];

  always_comb begin
    finish = 1'b0;
    case (state)
      DECIDE: finish = walk_step ? !(|give_q) : !(|correct_q);
      RETURN: finish = !return_busy && !(!return_half_q && give_q[1]);
      default: finish = 1'b0;
    endcase
  end

  // the scrub pointer moves on a skipped word, a confirmed write-back and a step that ends
  // without a write; the flush walk ends when it moves past the last word
  always_comb begin
    scrub_step = finish && op == OP_SCRUB;
    if (state == IDLE && !write_retry) begin
      if (scrub_advance) begin
        scrub_step = 1'b1;
      end else if (start_op == OP_SCRUB && !walk_begin && !scrub_hold && scrub_ready && scrub_skip) begin
        scrub_step = 1'b1;
      end
    end
  end

  // the walk starts from an idle unit with the queue written, and the scrubber waits while a
  // flush waits for its walk or for its last return
  assign scrub_hold = flush_pending || flush_walked;
  assign walk_begin = flush_pending && queue_empty && !write_check_q;
  assign walk_step = flush_walk && op == OP_SCRUB;
  assign flush_clear = flush_walked && !return_busy && state == IDLE;

  // word register: loaded by the start of an injection, by an insert's preparation, by the read
  // and by the correction, each through one clock gate
  logic         new_load;
  logic [255:0] new_next;
  logic         new_clk;
  logic         syndrome_load;
  logic         syndrome_clk;

  always_comb begin
    new_load = 1'b0;
    new_next = {captured[1], captured[0]};
    case (state)
      IDLE: begin
        new_load = !reset && !write_retry && start_op == OP_INJECT;
        new_next = {inject_mask, inject_mask};
      end
      PREPARE: begin
        new_load = !reset;
        new_next = {insert_code, insert_code};
      end
      CAPTURE: begin
        new_load = !reset && granted_q;
        if (op == OP_INSERT) begin
          // the other way is written back as read
          new_next = half_q ? {new_q[255:128], read_word[127:0]} : {read_word[255:128], new_q[127:0]};
        end else if (op == OP_INJECT) begin
          new_next = half_q ? {read_word[255:128] ^ new_q[255:128], read_word[127:0]} : {read_word[255:128], read_word[127:0] ^ new_q[127:0]};
        end else begin
          new_next = read_word;
        end
      end
      CORRECT: begin
        new_load = !reset;
      end
      default: begin
        new_load = 1'b0;
      end
    endcase
  end

  assign syndrome_load = !reset && state == CAPTURE && granted_q && op != OP_INSERT && op != OP_INJECT;

  tme_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (new_load),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  tme_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (syndrome_load),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge new_clk) begin
    new_q <= new_next;
  end

  always_ff @(posedge syndrome_clk) begin
    syndrome_q <= syndrome;
  end

  // write-back requests
  // the hold of the lookup ahead, of an entry read with a single-bit error, marks its half in the
  // waiting write-back of its word, or asks for one at the tail. It is registered first, since the
  // syndrome's parity comes late, and it goes ahead of the lookup's own request, which takes the
  // place behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_event_q <= 1'b0;
    end else begin
      held_event_q <= last_hold_valid && held_corrected;
    end
  end

  always_ff @(posedge clk) begin
    held_set_q <= last_hold_set;
    held_way_q <= held_way;
  end

  assign held_event = !reset && held_event_q;
  assign held_word = held_way_q[2:1];
  assign held_half = held_way_q[0] ? 2'b10 : 2'b01;

  always_comb begin
    held_known = 1'b0;
    for (int k = 0; k < FIXES; k++) begin
      if (fix_valid[k] && fix_set[k] == held_set_q && fix_word[k] == held_word) begin
        held_known = 1'b1;
      end
    end
  end

  assign held_push = held_event && !held_known && !fix_valid[fix_tail];
  assign request_slot = fix_tail + 2'(held_push);
  assign held_same = held_push && ecc_set == held_set_q && ecc_word == held_word;

  always_comb begin
    fix_known = held_same;
    for (int k = 0; k < FIXES; k++) begin
      if (fix_valid[k] && fix_set[k] == ecc_set && fix_word[k] == ecc_word) begin
        fix_known = 1'b1;
      end
    end
  end

  assign fix_push = !reset && ecc_valid && !fix_known && !fix_valid[request_slot];

  // the operation that starts takes the marks of its word, and the one in progress those that
  // arrive before its check cycle
  assign start_mark = (held_event && start_set == held_set_q && start_word == held_word) ? held_half : 2'b00;
  assign op_mark = (held_event && set_q == held_set_q && word_q == held_word) ? held_half : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_mask <= 2'b00;
    end else if (state == IDLE && !write_retry) begin
      op_mask <= (start_op == OP_FIX ? fix_mask[fix_head] : 2'b00) | start_mark;
    end else if (state != IDLE) begin
      op_mask <= op_mask | op_mark;
    end
  end

  // a place's marks are cleared as its write-back starts, so a request that takes it has none
  always_ff @(posedge clk) begin
    for (int k = 0; k < FIXES; k++) begin
      if (reset || (fix_pop && fix_head == 2'(k))) begin
        fix_mask[k] <= 2'b00;
      end else if (held_push && fix_tail == 2'(k)) begin
        fix_mask[k] <= held_half;
      end else if (held_event && fix_valid[k] && fix_set[k] == held_set_q && fix_word[k] == held_word) begin
        fix_mask[k] <= fix_mask[k] | held_half;
      end
    end
  end
  assign fix_pop = state == IDLE && !write_retry && start_op == OP_FIX;
  assign ecc_pending = fix_valid[fix_head];
  assign ecc_set_q = fix_set[fix_head];
  assign ecc_word_q = fix_word[fix_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      fix_valid <= '0;
      fix_head <= 2'd0;
      fix_tail <= 2'd0;
    end else begin
      if (fix_pop) begin
        fix_valid[fix_head] <= 1'b0;
        fix_head <= fix_head + 2'd1;
      end
      if (held_push) begin
        fix_valid[fix_tail] <= 1'b1;
      end
      if (fix_push) begin
        fix_valid[request_slot] <= 1'b1;
      end
      fix_tail <= fix_tail + 2'(fix_push) + 2'(held_push);
    end
  end

  for (genvar k = 0; k < FIXES; k++) begin : g_fix
    logic       gated_clk;
    logic [5:0] set_k;
    logic [1:0] word_k;

    logic push_k;

    assign push_k = held_push && fix_tail == 2'(k);

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_k || (fix_push && request_slot == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      set_k <= push_k ? held_set_q : ecc_set;
      word_k <= push_k ? held_word : ecc_word;
    end

    assign fix_set[k] = set_k;
    assign fix_word[k] = word_k;
  end

  // registers of the operation that starts, of the age and check cycles, and the scrub pointer,
  // each group behind its own clock gate; reset opens the gates of the groups that it clears
  logic start_load;
  logic start_clk;
  logic age_load;
  logic age_clk;
  logic check_load;
  logic check_clk;
  logic pointer_clear;
  logic pointer_load;
  logic pointer_clk;

  assign start_load = reset || (state == IDLE && !write_retry);
  assign age_load = !reset && state == AGE;
  assign check_load = !reset && state == CHECK;
  assign pointer_clear = reset || (state == IDLE && !write_retry && start_op == OP_SCRUB && walk_begin);
  assign pointer_load = pointer_clear || (!reset && scrub_step);

  tme_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  tme_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (age_load),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  tme_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  tme_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge start_clk) begin
    op <= reset ? OP_SCRUB : start_op;
    word_q <= start_word;
    word_select_q <= WORDS'(1) << start_word;
    half_q <= start_half;
    slot_q <= insert_slot;
  end

  always_ff @(posedge age_clk) begin
    written_q <= sampled_written;
    held_q <= sampled_held;
    borrow_q <= borrow;
    now_high_q <= now_seq[45:44];
  end

  always_ff @(posedge check_clk) begin
    flag_q <= flag;
    give_q <= give;
    correct_q <= correct;
    status_q <= give_status;
  end

  always_ff @(posedge pointer_clk) begin
    scrub_pointer <= pointer_clear ? 8'd0 : scrub_pointer + 8'd1;
  end

  // operation sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      write_check_q <= 1'b0;
      granted_q <= 1'b0;
      set_q <= 6'd0;
      table_set_q <= 6'd0;
      table_held_set_q <= 6'd0;
      scrub_ready <= 1'b1;
      flush_pending <= 1'b0;
      flush_walk <= 1'b0;
      flush_walked <= 1'b0;
      inject_pending <= 1'b0;
      corrected_count <= 2'd0;
      ecc_corrected <= 1'b0;
    end else begin
      granted_q <= granted;
      set_q <= set_next;
      table_set_q <= set_next;
      table_held_set_q <= set_next;

      // corrected-error pulses, counted when the corrected word is written, and in the flush walk
      // when the entry is returned
      ecc_corrected <= corrected_count != 2'd0;
      if (state == IDLE && written_now) begin
        corrected_count <= corrected_count + corrected_q - {1'b0, corrected_count != 2'd0};
      end else if (state == DECIDE && walk_step) begin
        corrected_count <= corrected_count + 2'(correct_q[0]) + 2'(correct_q[1]) - {1'b0, corrected_count != 2'd0};
      end else if (corrected_count != 2'd0) begin
        corrected_count <= corrected_count - 2'd1;
      end

      case (state)
        IDLE: begin
          // a write that did not go through is asked again, else the next operation starts. A scrub
          // step waits a cycle until set_q, which addresses the set state, holds the scrub set.
          if (!write_retry) begin
            write_check_q <= 1'b0;
            if (start_op != OP_SCRUB) begin
              scrub_ready <= 1'b0;
              state <= (start_op == OP_INSERT) ? PREPARE : READ;
            end else if (walk_begin) begin
              scrub_ready <= 1'b0;
              flush_pending <= 1'b0;
              flush_walk <= 1'b1;
            end else if (scrub_hold) begin
              scrub_ready <= 1'b0;
            end else if (!scrub_ready || scrub_advance) begin
              scrub_ready <= 1'b1;
            end else if (!scrub_skip) begin
              state <= READ;
            end

            // an injection takes its mask along, so a later one may arrive while it runs
            if (start_op == OP_INJECT) begin
              inject_pending <= 1'b0;
            end
          end
        end
        PREPARE: begin
          // with the other way free the word is written without a read, and the copy of the entry
          // in the other half is never read as an entry
          corrected_q <= 2'd0;
          state <= other_free ? WRITE : CAPTURE;
        end
        READ: begin
          // a scrub step gives way to a waiting insert
          state <= (op == OP_SCRUB && insert_any) ? IDLE : CAPTURE;
        end
        CAPTURE: begin
          if (!granted_q) begin
            if (op == OP_SCRUB && insert_any) begin
              state <= IDLE;
            end
          end else if (op == OP_INSERT) begin
            state <= WRITE;
          end else if (op == OP_INJECT) begin
            corrected_q <= 2'd0;
            state <= WRITE;
          end else begin
            state <= CORRECT;
          end
        end
        CORRECT: begin
          single_q <= single_error;
          double_q <= double_error;
          state <= AGE;
        end
        AGE: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= DECIDE;
        end
        DECIDE: begin
          corrected_q <= 2'(correct_q[0]) + 2'(correct_q[1]);
          return_half_q <= !give_q[0];
          if (walk_step) begin
            if (|give_q) begin
              state <= RETURN;
            end
          end else if (|correct_q) begin
            state <= WRITE;
          end
        end
        RETURN: begin
          if (!return_busy) begin
            return_half_q <= 1'b1;
          end
        end
        WRITE: begin
          write_check_q <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
          scrub_ready <= 1'b0;
        end
      endcase

      // a step that ends without a write returns to idle
      if (finish) begin
        state <= IDLE;
        if (op == OP_SCRUB) begin
          scrub_ready <= 1'b0;
        end
      end

      if (scrub_step) begin
        if (flush_walk && scrub_pointer == 8'd255) begin
          flush_walk <= 1'b0;
          flush_walked <= 1'b1;
        end
      end

      if (flush_start) begin
        flush_pending <= 1'b1;
      end
      if (flush_clear) begin
        flush_walked <= 1'b0;
      end

      // an injection arriving as the last one starts is kept
      if (inject_valid) begin
        inject_pending <= 1'b1;
      end
    end
  end

endmodule
