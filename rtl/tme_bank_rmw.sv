module tme_bank_rmw #(
  parameter int WAYS = 8,
  parameter int SLOTS = 8
) (
  input  logic                     clk,
  input  logic                     reset,

  // requests
  input  logic                     inject_valid,
  input  logic [5:0]               inject_set,
  input  logic [2:0]               inject_way,
  input  logic [127:0]             inject_mask,
  input  logic                     ecc_valid,
  input  logic [5:0]               ecc_set,
  input  logic [1:0]               ecc_word,
  input  logic [45:0]              now_seq,

  // pending-insert queue
  input  logic [SLOTS-1:0]         slot_live,
  input  logic [SLOTS-1:0]         slot_tag_done,
  input  logic [SLOTS-1:0][5:0]    slot_set,
  input  logic [SLOTS-1:0][2:0]    slot_way,
  input  logic [SLOTS-1:0][71:0]   slot_key,
  input  logic [SLOTS-1:0][45:0]   slot_seq,
  output logic [SLOTS-1:0]         slot_pinned,
  output logic                     tag_done_valid,
  output logic [2:0]               tag_done_slot,

  // set state
  output logic [5:0]               table_set,
  input  logic [WAYS-1:0]          table_valid,
  input  logic [WAYS-1:0]          table_held,
  input  logic                     hold_valid,
  input  logic [5:0]               hold_set,
  input  logic [2:0]               hold_way,
  output logic                     invalidate_valid,
  output logic [5:0]               invalidate_set,
  output logic [2:0]               invalidate_way,

  // tag sram access in cycles that no lookup reads that sram
  input  logic [WAYS/2-1:0]        tag_busy,
  input  logic [WAYS/2-1:0][255:0] tag_read_data,
  output logic [WAYS/2-1:0]        tag_access,
  output logic [WAYS/2-1:0]        buffer_write,
  output logic                     tag_write,
  output logic [5:0]               tag_set,
  output logic [255:0]             tag_write_data,

  // returns
  input  logic                     return_busy,
  output logic                     return_valid,
  output logic [5:0]               return_set,
  output logic [2:0]               return_way,
  output logic [3:0]               return_status,

  output logic                     ecc_corrected
);

  localparam int WORDS = WAYS / 2;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    CORRECT,
    AGE,
    DECIDE,
    APPLY,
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
  logic [1:0]     word_q;
  logic           half_q;
  logic [2:0]     slot_q;
  logic [255:0]   new_q;
  logic [1:0]     single_q;
  logic [1:0]     double_q;
  logic [1:0]     aged_q;
  logic           write_needed_q;
  logic           invalidate_half_q;
  logic [3:0]     status_q;
  logic           deferred_q;
  logic [1:0]     corrected_count;
  logic [1:0]     corrected_q;
  logic [7:0]     scrub_pointer;

  logic           inject_pending;
  logic           ecc_pending;
  logic [5:0]     ecc_set_q;
  logic [1:0]     ecc_word_q;

  // insert waiting for its tag write
  logic [SLOTS-1:0] insert_waiting;
  logic             insert_any;
  logic             insert_ready;
  logic [2:0]       next_slot;
  logic             candidate_valid;
  logic [2:0]       candidate_slot;
  logic [2:0]       insert_slot;
  logic [2:0]       encode_slot;
  logic [127:0]     insert_code;
  logic [5:0]       scrub_set;
  logic [1:0]       scrub_word;
  logic [2:0]       other_way;

  // decision on the word read
  logic [255:0]      read_word;
  logic [1:0][127:0] captured;
  logic [1:0][119:0] decoded;
  logic [1:0]        single_error;
  logic [1:0]        double_error;
  logic [1:0][7:0]   syndrome;
  logic [1:0]        queued;
  logic [1:0]        written;
  logic [1:0]        live;
  logic [1:0]        aged;
  logic [1:0]        correct;
  logic [1:0]        remove;
  logic [1:0][3:0]   remove_status;
  logic              remove_taken;
  logic              remove_half;
  logic              remove_cancel;
  logic              access_free;
  logic              finish;
  logic              start;
  op_type            start_op;
  logic [5:0]        start_set;
  logic [1:0]        start_word;
  logic              start_half;
  logic              start_read;
  logic              start_write;
  logic              scrub_skip;

  assign scrub_set = scrub_pointer[7:2];
  assign scrub_word = scrub_pointer[1:0];

  // the next insert is chosen a cycle ahead and checked again when it starts
  always_comb begin
    insert_waiting = slot_live & ~slot_tag_done;
    if (tag_done_valid) begin
      insert_waiting[tag_done_slot] = 1'b0;
    end
    insert_any = |insert_waiting;
    next_slot = 3'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (insert_waiting[k]) begin
        next_slot = 3'(k);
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
  end

  assign insert_slot = candidate_slot;
  assign insert_ready = candidate_valid && slot_live[candidate_slot] && !slot_tag_done[candidate_slot];

  // set state read: the candidate in idle, the word's set afterwards
  always_comb begin
    if (state != IDLE) begin
      table_set = set_q;
    end else if (insert_ready) begin
      table_set = slot_set[insert_slot];
    end else begin
      table_set = scrub_set;
    end
  end

  // next operation: injection, lookup write-back, insert, then scrub
  always_comb begin
    start_half = 1'b0;
    start_write = 1'b0;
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
      start_set = slot_set[insert_slot];
      start_word = slot_way[insert_slot][2:1];
      start_half = slot_way[insert_slot][0];
      start_write = !table_valid[other_way];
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
    start = (state == IDLE) && !scrub_skip;
    start_read = start && !start_write && !tag_busy[start_word];
  end

  // entry code of the insert
  assign encode_slot = (state == IDLE) ? insert_slot : slot_q;

  tme_secded_enc u_encode (
    .data ({2'b00, slot_seq[encode_slot], slot_key[encode_slot]}),
    .code (insert_code)
  );

  assign other_way = {slot_way[insert_slot][2:1], !slot_way[insert_slot][0]};

  // the word read is held in new_q and corrected there in the next cycle
  assign read_word = tag_read_data[word_q];

  for (genvar h = 0; h < 2; h++) begin : g_decode
    tme_secded_dec u_decode (
      .code         (new_q[128 * h +: 128]),
      .data         (decoded[h]),
      .single_error (single_error[h]),
      .double_error (double_error[h]),
      .syndrome     (syndrome[h])
    );
  end

  // corrected halves
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      captured[h] = new_q[128 * h +: 128];
      if (single_error[h]) begin
        captured[h][119:0] = decoded[h];

        // a weight-one syndrome names a check bit
        if ((syndrome[h] & (syndrome[h] - 8'd1)) == 8'd0) begin
          captured[h][127:120] = new_q[128 * h + 120 +: 8] ^ syndrome[h];
        end
      end
    end
  end

  // age of each corrected entry, one cycle ahead of the decision
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [45:0] age;
      age = now_seq - new_q[128 * h + 72 +: 46];
      aged[h] = age[45:44] != 2'b00;
    end
  end

  // removal and correction of entries that are stored and written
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
      written[h] = table_valid[way] && !queued[h];
      live[h] = written[h] && !table_held[way];

      // held entries are corrected but never removed
      remove[h] = 1'b0;
      remove_status[h] = 4'd5;
      correct[h] = 1'b0;
      if (written[h]) begin
        if (double_q[h]) begin
          remove[h] = live[h];
        end else if (aged_q[h]) begin
          remove[h] = live[h];
          remove_status[h] = 4'd4;
        end else if (single_q[h]) begin
          correct[h] = 1'b1;
        end
      end
    end
  end

  // one removal per word visit; a removal that the lookup holds in this cycle is dropped
  always_comb begin
    remove_half = !remove[0];
    remove_cancel = hold_valid && hold_set == set_q && hold_way == {word_q, remove_half};
    remove_taken = (|remove) && !return_busy && !remove_cancel;
  end

  // sram access
  assign access_free = !tag_busy[word_q];
  assign tag_set = (state == IDLE) ? start_set : set_q;
  assign tag_write = (state == WRITE);
  assign tag_write_data = new_q;

  always_comb begin
    tag_access = '0;
    if (start_read) begin
      tag_access[start_word] = 1'b1;
    end
    if ((state == READ || state == WRITE) && access_free) begin
      tag_access[word_q] = 1'b1;
    end
  end

  // the set buffer takes the word in every cycle of the write state, so its enable comes from registers;
  // the word is the same logical content before and after the sram write
  always_comb begin
    buffer_write = '0;
    if (state == WRITE) begin
      buffer_write[word_q] = 1'b1;
    end
  end

  assign tag_done_valid = (state == WRITE) && access_free && op == OP_INSERT;
  assign tag_done_slot = slot_q;

  always_comb begin
    slot_pinned = '0;
    if (state != IDLE && op == OP_INSERT) begin
      slot_pinned[slot_q] = 1'b1;
    end
  end

  // removal and its return
  assign invalidate_valid = (state == APPLY);
  assign invalidate_set = set_q;
  assign invalidate_way = {word_q, invalidate_half_q};
  assign return_valid = (state == APPLY);
  assign return_set = set_q;
  assign return_way = {word_q, invalidate_half_q};
  assign return_status = status_q;

  always_comb begin
    finish = 1'b0;
    case (state)
      DECIDE: finish = !remove_taken && !(|correct);
      APPLY: finish = !write_needed_q;
      WRITE: finish = access_free;
      default: finish = 1'b0;
    endcase
  end

  // operation sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      op <= OP_SCRUB;
      scrub_pointer <= 8'd0;
      inject_pending <= 1'b0;
      ecc_pending <= 1'b0;
      corrected_count <= 2'd0;
      ecc_corrected <= 1'b0;
    end else begin
      // requests wait here until the unit is free
      if (ecc_valid && !ecc_pending) begin
        ecc_pending <= 1'b1;
        ecc_set_q <= ecc_set;
        ecc_word_q <= ecc_word;
      end

      // corrected-error pulses
      ecc_corrected <= corrected_count != 2'd0;
      if (state == WRITE && access_free) begin
        corrected_count <= corrected_count + corrected_q - {1'b0, corrected_count != 2'd0};
      end else if (corrected_count != 2'd0) begin
        corrected_count <= corrected_count - 2'd1;
      end

      case (state)
        IDLE: begin
          deferred_q <= 1'b0;
          op <= start_op;
          set_q <= start_set;
          word_q <= start_word;
          half_q <= start_half;
          slot_q <= insert_slot;
          if (scrub_skip) begin
            scrub_pointer <= scrub_pointer + 8'd1;
          end else if (start_write) begin
            // the other way is free, so the word is written without a read
            new_q <= start_half ? {insert_code, 128'd0} : {128'd0, insert_code};
            write_needed_q <= 1'b1;
            corrected_q <= 2'd0;
            state <= WRITE;
          end else if (start_read) begin
            state <= CAPTURE;
          end else begin
            state <= READ;
          end
          if (start_op == OP_FIX) begin
            ecc_pending <= 1'b0;
          end
        end
        READ: begin
          // a scrub step gives way to a waiting insert
          if (op == OP_SCRUB && insert_any) begin
            state <= IDLE;
          end else if (access_free) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (op == OP_INSERT) begin
            // the other way is written back as read
            new_q <= half_q ? {insert_code, read_word[127:0]} : {read_word[255:128], insert_code};
            write_needed_q <= 1'b1;
            corrected_q <= 2'd0;
            state <= WRITE;
          end else if (op == OP_INJECT) begin
            new_q <= half_q ? {read_word[255:128] ^ inject_mask, read_word[127:0]} : {read_word[255:128], read_word[127:0] ^ inject_mask};
            write_needed_q <= 1'b1;
            corrected_q <= 2'd0;
            state <= WRITE;
          end else begin
            new_q <= read_word;
            state <= CORRECT;
          end
        end
        CORRECT: begin
          new_q <= {captured[1], captured[0]};
          single_q <= single_error;
          double_q <= double_error;
          state <= AGE;
        end
        AGE: begin
          aged_q <= aged;
          state <= DECIDE;
        end
        DECIDE: begin
          write_needed_q <= |correct;
          corrected_q <= 2'(correct[0]) + 2'(correct[1]);
          invalidate_half_q <= remove_half;
          status_q <= remove_status[remove_half];
          deferred_q <= (remove[0] && remove[1]) || ((|remove) && !remove_taken);
          if (remove_taken) begin
            state <= APPLY;
          end else if (|correct) begin
            state <= WRITE;
          end
        end
        APPLY: begin
          if (write_needed_q) begin
            state <= WRITE;
          end
        end
        WRITE: begin
        end
      endcase

      if (finish) begin
        state <= IDLE;
        if (op == OP_INJECT) begin
          inject_pending <= 1'b0;
        end
        if (op == OP_SCRUB && !(state == DECIDE ? ((remove[0] && remove[1]) || ((|remove) && !remove_taken)) : deferred_q)) begin
          scrub_pointer <= scrub_pointer + 8'd1;
        end
      end

      // an injection arriving as the last one finishes is kept
      if (inject_valid) begin
        inject_pending <= 1'b1;
      end
    end
  end

endmodule
