module tme_bank_queue #(
  parameter int WAYS = 8,
  parameter int SLOTS = 8,
  parameter int SIGNATURE_WIDTH = 3
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // push of an allocated posting
  input  logic                    push_valid,
  input  logic [5:0]              push_set,
  input  logic [2:0]              push_way,
  input  logic [71:0]             push_key,
  input  logic [45:0]             push_seq,
  input  logic [7:0]              push_check,
  input  logic [SIGNATURE_WIDTH-1:0] push_signature,
  input  logic [127:0]            push_desc,
  output logic [2:0]              push_slot,

  // slot contents
  output logic [SLOTS-1:0]        slot_tag_done,
  output logic [SLOTS-1:0][5:0]   slot_set,
  output logic [SLOTS-1:0][2:0]   slot_way,
  output logic [SLOTS-1:0][71:0]  slot_key,
  output logic [SLOTS-1:0][45:0]  slot_seq,
  output logic [SLOTS-1:0][7:0]   slot_check,
  output logic [SLOTS-1:0][SIGNATURE_WIDTH-1:0] slot_signature,
  output logic [SLOTS-1:0][127:0] slot_desc,

  // tag word written by the read-modify-write unit
  input  logic                    tag_done_valid,
  input  logic [2:0]              tag_done_slot,

  // one descriptor write a cycle, to a descriptor sram that nothing else uses
  input  logic [1:0]              desc_blocked,
  output logic                    desc_write,
  output logic [2:0]              desc_write_slot,

  // a posting consumed before it was written needs no write
  input  logic                    cancel_valid,
  input  logic [5:0]              cancel_set,
  input  logic [2:0]              cancel_way,
  output logic [SLOTS-1:0]        slot_live,

  // slots that a lookup in flight still reads
  input  logic [SLOTS-1:0]        pinned,

  // held state of each slot's entry, kept here as in the set state so that the queue search
  // does not wait for the set-state read
  input  logic                    hold_valid,
  input  logic [5:0]              hold_set,
  input  logic [WAYS-1:0]         hold_ways,
  input  logic                    release_valid,
  input  logic [5:0]              release_set,
  input  logic [2:0]              release_way,
  output logic [SLOTS-1:0]        slot_held,

  output logic                    credit,
  output logic                    empty,

  // a descriptor write or the release of a written slot that a lookup held back in the last cycle
  output logic                    held_back
);

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] desc_done;
  logic [SLOTS-1:0] cancelled;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] free_now;
  logic [SLOTS-1:0] desc_waiting;
  logic             desc_next_valid;
  logic [2:0]       desc_next_slot;
  logic             desc_candidate_valid;
  logic [2:0]       desc_candidate_slot;

  // lowest empty slot
  always_comb begin
    push_slot = 3'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        push_slot = 3'(k);
      end
    end
  end

  assign slot_live = slot_valid & ~cancelled;
  assign empty = slot_valid == '0;

  // the lowest slot with an unwritten descriptor is chosen a cycle ahead, so the sram pins see
  // only registers and the lookup's reservation. A slot just written is chosen once more, which
  // leaves one descriptor write every other cycle.
  always_comb begin
    desc_waiting = slot_live & ~desc_done;
    desc_next_valid = |desc_waiting;
    desc_next_slot = 3'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (desc_waiting[k]) begin
        desc_next_slot = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_candidate_valid <= 1'b0;
    end else begin
      desc_candidate_valid <= desc_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_candidate_slot <= desc_next_slot;
  end

  assign desc_write_slot = desc_candidate_slot;
  assign desc_write = desc_candidate_valid && slot_live[desc_candidate_slot] && !desc_done[desc_candidate_slot]
                      && !desc_blocked[slot_way[desc_candidate_slot][2]];

  // one slot freed a cycle, so one credit pulse each
  assign complete = slot_valid & slot_tag_done & desc_done & ~pinned;

  always_comb begin
    free_now = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (complete[k]) begin
        free_now = SLOTS'(1) << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      credit <= 1'b0;
      held_back <= 1'b0;
    end else begin
      credit <= |free_now;
      held_back <= (desc_candidate_valid && slot_live[desc_candidate_slot] && !desc_done[desc_candidate_slot] && !desc_write)
                   || (slot_valid & slot_tag_done & desc_done & pinned) != '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (free_now[k]) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (push_valid) begin
        slot_valid[push_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (cancel_valid && slot_set[k] == cancel_set && slot_way[k] == cancel_way) begin
        cancelled[k] <= 1'b1;
        slot_tag_done[k] <= 1'b1;
        desc_done[k] <= 1'b1;
      end
      if (release_valid && slot_set[k] == release_set && slot_way[k] == release_way) begin
        slot_held[k] <= 1'b0;
      end
      if (hold_valid && slot_set[k] == hold_set && hold_ways[slot_way[k]]) begin
        slot_held[k] <= 1'b1;
      end
      if (tag_done_valid && int'(tag_done_slot) == k) begin
        slot_tag_done[k] <= 1'b1;
      end
      if (desc_write && int'(desc_write_slot) == k) begin
        desc_done[k] <= 1'b1;
      end
    end
    if (push_valid) begin
      cancelled[push_slot] <= 1'b0;
      slot_held[push_slot] <= 1'b0;
      slot_tag_done[push_slot] <= 1'b0;
      desc_done[push_slot] <= 1'b0;
    end
  end

  // slot contents, each slot behind its own clock gate
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                       gated_clk;
    logic [5:0]                 set_q;
    logic [2:0]                 way_q;
    logic [71:0]                key_q;
    logic [45:0]                seq_q;
    logic [7:0]                 check_q;
    logic [SIGNATURE_WIDTH-1:0] signature_q;
    logic [127:0]               desc_q;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && push_slot == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      set_q <= push_set;
      way_q <= push_way;
      key_q <= push_key;
      seq_q <= push_seq;
      check_q <= push_check;
      signature_q <= push_signature;
      desc_q <= push_desc;
    end

    assign slot_set[k] = set_q;
    assign slot_way[k] = way_q;
    assign slot_key[k] = key_q;
    assign slot_seq[k] = seq_q;
    assign slot_check[k] = check_q;
    assign slot_signature[k] = signature_q;
    assign slot_desc[k] = desc_q;
  end

endmodule
