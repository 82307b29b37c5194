module tme_bank_queue #(
  parameter int SLOTS = 8
) (
  input  logic                    clk,
  input  logic                    reset,

  // push of an allocated posting
  input  logic                    push_valid,
  input  logic [5:0]              push_set,
  input  logic [2:0]              push_way,
  input  logic [71:0]             push_key,
  input  logic [45:0]             push_seq,
  input  logic [127:0]            push_desc,
  output logic [2:0]              push_slot,

  // slot contents
  output logic [SLOTS-1:0]        slot_tag_done,
  output logic [SLOTS-1:0][5:0]   slot_set,
  output logic [SLOTS-1:0][2:0]   slot_way,
  output logic [SLOTS-1:0][71:0]  slot_key,
  output logic [SLOTS-1:0][45:0]  slot_seq,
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

  output logic                    credit
);

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] desc_done;
  logic [SLOTS-1:0] cancelled;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] free_now;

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

  // lowest slot whose descriptor can be written now
  always_comb begin
    desc_write = 1'b0;
    desc_write_slot = 3'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (slot_live[k] && !desc_done[k] && !desc_blocked[slot_way[k][2]]) begin
        desc_write = 1'b1;
        desc_write_slot = 3'(k);
      end
    end
  end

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
    end else begin
      credit <= |free_now;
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
      if (tag_done_valid && int'(tag_done_slot) == k) begin
        slot_tag_done[k] <= 1'b1;
      end
      if (desc_write && int'(desc_write_slot) == k) begin
        desc_done[k] <= 1'b1;
      end
    end
    if (push_valid) begin
      cancelled[push_slot] <= 1'b0;
      slot_tag_done[push_slot] <= 1'b0;
      desc_done[push_slot] <= 1'b0;
      slot_set[push_slot] <= push_set;
      slot_way[push_slot] <= push_way;
      slot_key[push_slot] <= push_key;
      slot_seq[push_slot] <= push_seq;
      slot_desc[push_slot] <= push_desc;
    end
  end

endmodule
