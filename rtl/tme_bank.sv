module tme_bank #(
  parameter int WAYS = tme_pkg::WAYS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_lookup_valid,
  input  logic [71:0]  req_lookup_key,
  input  logic [5:0]   req_lookup_set,
  input  logic         req_insert_valid,
  input  logic [71:0]  req_insert_key,
  input  logic [5:0]   req_insert_set,
  input  logic [45:0]  req_insert_seq,
  input  logic [127:0] req_insert_desc,
  input  logic         req_commit_valid,
  input  logic [5:0]   req_commit_set,
  input  logic [2:0]   req_commit_way,
  input  logic         req_release_valid,
  input  logic [5:0]   req_release_set,
  input  logic [2:0]   req_release_way,
  input  logic         req_inject_valid,
  input  logic [5:0]   req_inject_set,
  input  logic [2:0]   req_inject_way,
  input  logic [127:0] req_inject_mask,
  input  logic [45:0]  req_now_seq,
  input  logic         req_flush_valid,

  output logic         rsp_lookup_valid,
  output logic         rsp_lookup_hit,
  output logic         rsp_lookup_fault,
  output logic [2:0]   rsp_lookup_way,
  output logic [45:0]  rsp_lookup_seq,
  output logic [127:0] rsp_lookup_desc,
  output logic         rsp_lookup_hold,
  output logic         rsp_insert_credit,
  output logic         rsp_return_valid,
  input  logic         rsp_return_ready,
  output logic [5:0]   rsp_return_set,
  output logic [31:0]  rsp_return_cookie,
  output logic [3:0]   rsp_return_status,
  output logic [45:0]  rsp_return_seq,
  output logic         rsp_ecc_corrected,
  output logic         rsp_flush_request,
  output logic         rsp_flush_done
);

  localparam int WORDS = WAYS / 2;
  localparam int SIGNATURE_WIDTH = 3;
  localparam int SLOTS = tme_pkg::INSERT_QUEUE_DEPTH;

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // local reset register
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // input port registers; the lookup and insert sets have copies that drive only the set-state
  // reads, whose fan-out sets the time of the tag sram read and of the allocation
  logic         lookup_valid;
  logic [71:0]  lookup_key;
  logic [5:0]   lookup_set;
  logic [5:0]   lookup_available_set;
  logic [SIGNATURE_WIDTH-1:0][5:0] lookup_signature_sets;
  logic         insert_valid;
  logic [71:0]  insert_key;
  logic [5:0]   insert_set;
  logic [5:0]   insert_state_set;
  logic [45:0]  insert_seq;
  logic [127:0] insert_desc;
  logic         commit_valid;
  logic [5:0]   commit_set;
  logic [2:0]   commit_way;
  logic         release_valid;
  logic [5:0]   release_set;
  logic [2:0]   release_way;
  logic         inject_valid;
  logic [5:0]   inject_set;
  logic [2:0]   inject_way;
  logic [127:0] inject_mask;
  logic [45:0]  now_seq;
  logic         flush_valid;

  // the valid port registers follow rst_n itself, so a request in the first cycle after reset is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      insert_valid <= 1'b0;
      commit_valid <= 1'b0;
      release_valid <= 1'b0;
      inject_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      lookup_valid <= req_lookup_valid;
      insert_valid <= req_insert_valid;
      commit_valid <= req_commit_valid;
      release_valid <= req_release_valid;
      inject_valid <= req_inject_valid;
      flush_valid <= req_flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_key <= req_lookup_key;
    lookup_set <= req_lookup_set;
    lookup_available_set <= req_lookup_set;
    lookup_signature_sets <= {SIGNATURE_WIDTH{req_lookup_set}};
    insert_key <= req_insert_key;
    insert_set <= req_insert_set;
    insert_state_set <= req_insert_set;
    insert_seq <= req_insert_seq;
    insert_desc <= req_insert_desc;
    commit_set <= req_commit_set;
    commit_way <= req_commit_way;
    release_set <= req_release_set;
    release_way <= req_release_way;
    now_seq <= req_now_seq;
  end

  // the injection target is held from its port register until the read-modify-write unit has
  // used it
  logic [5:0]   inject_port_set;
  logic [2:0]   inject_port_way;
  logic [127:0] inject_port_mask;
  logic         inject_clk;

  always_ff @(posedge clk) begin
    inject_port_set <= req_inject_set;
    inject_port_way <= req_inject_way;
    inject_port_mask <= req_inject_mask;
  end

  tme_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_valid),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_set <= inject_port_set;
    inject_way <= inject_port_way;
    inject_mask <= inject_port_mask;
  end

  // signatures
  logic [SIGNATURE_WIDTH-1:0] lookup_signature;
  logic [SIGNATURE_WIDTH-1:0] insert_signature;

  tme_bank_signature #(
    .SIGNATURE_WIDTH (SIGNATURE_WIDTH)
  ) u_lookup_signature (
    .key       (lookup_key),
    .signature (lookup_signature)
  );

  tme_bank_signature #(
    .SIGNATURE_WIDTH (SIGNATURE_WIDTH)
  ) u_insert_signature (
    .key       (insert_key),
    .signature (insert_signature)
  );

  // set state
  logic [WAYS-1:0]                      table_lookup_available;
  logic [WAYS-1:0]                      table_lookup_fresh;
  logic [WAYS-1:0][SIGNATURE_WIDTH-1:0] table_lookup_signature;
  logic [5:0]                           select_set;
  logic [WAYS*(WAYS-1)/2-1:0]           select_pairs;
  logic [5:0]                           rmw_table_set;
  logic [5:0]                           rmw_table_held_set;
  logic [WAYS-1:0]                      rmw_table_valid;
  logic [WAYS-1:0]                      rmw_table_held;
  logic [2:0]                           alloc_way;
  logic [WAYS-1:0]                      alloc_last;
  logic                                 last_hold_valid;
  logic [5:0]                           last_hold_set;
  logic [WAYS-1:0]                      last_hold_ways;
  logic                                 flush_clear;

  tme_bank_table #(
    .WAYS            (WAYS),
    .SIGNATURE_WIDTH (SIGNATURE_WIDTH)
  ) u_table (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .lookup_set            (lookup_set),
    .lookup_available_set  (lookup_available_set),
    .lookup_signature_sets (lookup_signature_sets),
    .lookup_available      (table_lookup_available),
    .lookup_fresh          (table_lookup_fresh),
    .lookup_signature      (table_lookup_signature),
    .select_set            (select_set),
    .select_pairs          (select_pairs),
    .rmw_set               (rmw_table_set),
    .rmw_held_set          (rmw_table_held_set),
    .rmw_valid             (rmw_table_valid),
    .rmw_held              (rmw_table_held),
    .alloc_valid           (insert_valid),
    .alloc_set             (insert_set),
    .alloc_state_set       (insert_state_set),
    .alloc_signature       (insert_signature),
    .alloc_way             (alloc_way),
    .alloc_last            (alloc_last),
    .commit_valid          (commit_valid),
    .commit_set            (commit_set),
    .commit_way            (commit_way),
    .release_valid         (release_valid),
    .release_set           (release_set),
    .release_way           (release_way),
    .hold_valid            (last_hold_valid),
    .hold_set              (last_hold_set),
    .hold_ways             (last_hold_ways),
    .flush_clear           (flush_clear)
  );

  // pending-insert queue
  logic [2:0]              push_slot;
  logic [SLOTS-1:0]        slot_live;
  logic [SLOTS-1:0]        slot_tag_done;
  logic [SLOTS-1:0][5:0]   slot_set;
  logic [SLOTS-1:0][2:0]   slot_way;
  logic [SLOTS-1:0][71:0]  slot_key;
  logic [SLOTS-1:0][45:0]  slot_seq;
  logic [SLOTS-1:0][7:0]   slot_check;
  logic [SLOTS-1:0][SIGNATURE_WIDTH-1:0] slot_signature;
  logic [127:0]            insert_code;
  logic [SLOTS-1:0][127:0] slot_desc;
  logic                    tag_done_valid;
  logic [2:0]              tag_done_slot;
  logic [1:0]              desc_blocked;
  logic                    desc_write;
  logic [2:0]              desc_write_slot;
  logic [2:0]              desc_write_way;
  logic [SLOTS-1:0]        lookup_pinned;
  logic [SLOTS-1:0]        rmw_pinned;
  logic [SLOTS-1:0]        slot_held;
  logic                    queue_empty;
  logic                    queue_held_back;

  // check bits of a posting, computed as it enters the queue
  tme_secded_enc u_insert_encode (
    .data ({2'b00, insert_seq, insert_key}),
    .code (insert_code)
  );

  tme_bank_queue #(
    .WAYS            (WAYS),
    .SLOTS           (SLOTS),
    .SIGNATURE_WIDTH (SIGNATURE_WIDTH)
  ) u_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .push_valid        (insert_valid),
    .push_set          (insert_set),
    .push_way          (alloc_way),
    .push_key          (insert_key),
    .push_seq          (insert_seq),
    .push_check        (insert_code[127:120]),
    .push_signature    (insert_signature),
    .push_desc         (insert_desc),
    .push_slot         (push_slot),
    .slot_tag_done     (slot_tag_done),
    .slot_set          (slot_set),
    .slot_way          (slot_way),
    .slot_key          (slot_key),
    .slot_seq          (slot_seq),
    .slot_check        (slot_check),
    .slot_signature    (slot_signature),
    .slot_desc         (slot_desc),
    .tag_done_valid    (tag_done_valid),
    .tag_done_slot     (tag_done_slot),
    .desc_blocked      (desc_blocked),
    .desc_write        (desc_write),
    .desc_write_slot   (desc_write_slot),
    .cancel_valid      (commit_valid),
    .cancel_set        (commit_set),
    .cancel_way        (commit_way),
    .slot_live         (slot_live),
    .pinned            (lookup_pinned | rmw_pinned),
    .hold_valid        (last_hold_valid),
    .hold_set          (last_hold_set),
    .hold_ways         (last_hold_ways),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .release_way       (release_way),
    .slot_held         (slot_held),
    .credit            (rsp_insert_credit),
    .empty             (queue_empty),
    .held_back         (queue_held_back)
  );

  // lookup pipeline
  logic [WORDS-1:0]        lookup_tag_read;
  logic [WORDS-1:0][255:0] tag_read_data;
  logic [WORDS-1:0]        rmw_tag_access;
  logic [WORDS-1:0]        rmw_buffer_write;
  logic                    rmw_tag_write;
  logic [5:0]              rmw_tag_set;
  logic [255:0]            rmw_tag_write_data;
  logic [1:0]              desc_reserved;
  logic [1:0]              lookup_desc_read;
  logic [7:0]              lookup_desc_address;
  logic [1:0][127:0]       desc_read_data;
  logic                    ecc_valid;
  logic [5:0]              ecc_set;
  logic [1:0]              ecc_word;
  logic                    held_corrected;
  logic [2:0]              held_way;
  logic                    response_valid;
  logic                    response_hit;
  logic                    response_fault;
  logic [2:0]              response_way;
  logic [45:0]             response_seq;
  logic [127:0]            response_desc;

  tme_bank_lookup #(
    .WAYS            (WAYS),
    .SIGNATURE_WIDTH (SIGNATURE_WIDTH),
    .SLOTS           (SLOTS)
  ) u_lookup (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_set       (lookup_set),
    .lookup_signature (lookup_signature),
    .table_available  (table_lookup_available),
    .table_fresh      (table_lookup_fresh),
    .table_signature  (table_lookup_signature),
    .select_set       (select_set),
    .select_pairs     (select_pairs),
    .insert_valid     (insert_valid),
    .insert_set       (insert_set),
    .insert_key       (insert_key),
    .insert_fresh     (alloc_last),
    .insert_slot      (push_slot),
    .slot_valid       (slot_live),
    .slot_tag_done    (slot_tag_done),
    .slot_set         (slot_set),
    .slot_way         (slot_way),
    .slot_key         (slot_key),
    .slot_seq         (slot_seq),
    .slot_desc        (slot_desc),
    .slot_signature   (slot_signature),
    .slot_held        (slot_held),
    .pinned           (lookup_pinned),
    .last_hold_valid  (last_hold_valid),
    .last_hold_set    (last_hold_set),
    .last_hold_ways   (last_hold_ways),
    .tag_read         (lookup_tag_read),
    .tag_read_data    (tag_read_data),
    .buffer_write      (rmw_buffer_write),
    .buffer_write_set  (rmw_tag_set),
    .buffer_write_data (rmw_tag_write_data),
    .desc_reserved    (desc_reserved),
    .desc_read        (lookup_desc_read),
    .desc_address     (lookup_desc_address),
    .desc_read_data   (desc_read_data),
    .ecc_valid        (ecc_valid),
    .ecc_set          (ecc_set),
    .ecc_word         (ecc_word),
    .held_corrected   (held_corrected),
    .held_way         (held_way),
    .response_valid   (response_valid),
    .response_hit     (response_hit),
    .response_fault   (response_fault),
    .response_way     (response_way),
    .response_seq     (response_seq),
    .response_desc    (response_desc)
  );

  // read-modify-write unit, patrol scrubber and flush walk
  logic        return_busy;
  logic        return_request;
  logic [5:0]  return_set;
  logic [2:0]  return_way;
  logic [3:0]  return_status;
  logic [45:0] return_seq;
  logic        ecc_corrected;
  logic        flush_raise;

  tme_bank_rmw #(
    .WAYS  (WAYS),
    .SLOTS (SLOTS)
  ) u_rmw (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .inject_valid     (inject_valid),
    .inject_set       (inject_set),
    .inject_way       (inject_way),
    .inject_mask      (inject_mask),
    .ecc_valid        (ecc_valid),
    .ecc_set          (ecc_set),
    .ecc_word         (ecc_word),
    .held_corrected   (held_corrected),
    .held_way         (held_way),
    .now_seq          (now_seq),
    .slot_live        (slot_live),
    .slot_tag_done    (slot_tag_done),
    .slot_set         (slot_set),
    .slot_way         (slot_way),
    .slot_key         (slot_key),
    .slot_seq         (slot_seq),
    .slot_check       (slot_check),
    .slot_pinned      (rmw_pinned),
    .tag_done_valid   (tag_done_valid),
    .tag_done_slot    (tag_done_slot),
    .table_set        (rmw_table_set),
    .table_held_set   (rmw_table_held_set),
    .table_valid      (rmw_table_valid),
    .table_held       (rmw_table_held),
    .last_hold_valid  (last_hold_valid),
    .last_hold_set    (last_hold_set),
    .last_hold_ways   (last_hold_ways),
    .lookup_present   (lookup_valid),
    .queue_held_back  (queue_held_back),
    .tag_busy         (lookup_tag_read),
    .tag_read_data    (tag_read_data),
    .tag_access       (rmw_tag_access),
    .buffer_write     (rmw_buffer_write),
    .tag_write        (rmw_tag_write),
    .tag_set          (rmw_tag_set),
    .tag_write_data   (rmw_tag_write_data),
    .lookup_hold      (rsp_lookup_hold),
    .flush_start      (flush_valid),
    .queue_empty      (queue_empty),
    .flush_raise      (flush_raise),
    .flush_clear      (flush_clear),
    .return_busy      (return_busy),
    .return_valid     (return_request),
    .return_set       (return_set),
    .return_way       (return_way),
    .return_status    (return_status),
    .return_seq       (return_seq),
    .ecc_corrected    (ecc_corrected)
  );

  assign rsp_ecc_corrected = ecc_corrected;

  // the top presents no lookup four cycles after a hold, which the refused access needs. The check
  // starts at the first reset, as a random start state breaks it before; its flag drives no logic.
  bit hold_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_checked <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !hold_checked) !(lookup_valid && $past(rsp_lookup_hold, 5)));

  // returns of the flush
  logic [1:0] return_desc_read;
  logic [7:0] return_desc_address;

  tme_bank_return u_return (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .request_valid  (return_request),
    .request_set    (return_set),
    .request_way    (return_way),
    .request_status (return_status),
    .request_seq    (return_seq),
    .busy           (return_busy),
    .desc_reserved  (desc_reserved),
    .desc_read      (return_desc_read),
    .desc_address   (return_desc_address),
    .desc_read_data (desc_read_data),
    .return_valid   (rsp_return_valid),
    .return_ready   (rsp_return_ready),
    .return_set     (rsp_return_set),
    .return_cookie  (rsp_return_cookie),
    .return_status  (rsp_return_status),
    .return_seq     (rsp_return_seq)
  );

  // flush request and done; a request that arises while a flush runs is covered by that flush
  logic flush_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_active <= 1'b0;
      rsp_flush_request <= 1'b0;
      rsp_flush_done <= 1'b0;
    end else begin
      if (flush_valid) begin
        flush_active <= 1'b1;
      end else if (flush_clear) begin
        flush_active <= 1'b0;
      end
      if (flush_valid) begin
        rsp_flush_request <= 1'b0;
      end else if ((flush_raise || response_fault) && !flush_active) begin
        rsp_flush_request <= 1'b1;
      end
      rsp_flush_done <= flush_clear;
    end
  end

  // tag srams, ways 2i and 2i+1 in sram i; the read-modify-write unit's request comes from its
  // state register and the lookup's read wins, so the lookup's cone alone reaches the sram pins
  for (genvar i = 0; i < WORDS; i++) begin : g_tag
    logic       enable;
    logic       write;
    logic [5:0] address;

    assign enable = lookup_tag_read[i] || rmw_tag_access[i];
    assign write = !lookup_tag_read[i] && rmw_tag_access[i] && rmw_tag_write;
    assign address = lookup_tag_read[i] ? lookup_set : rmw_tag_set;

    tme_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (rmw_tag_write_data),
      .read_data  (tag_read_data[i])
    );
  end

  // descriptor srams: lookup read first, then a return's cookie read, then a queued write;
  // a lookup reserves its sram a cycle ahead, so the reservation alone steers the address
  assign desc_blocked = desc_reserved | return_desc_read;
  assign desc_write_way = slot_way[desc_write_slot];

  for (genvar j = 0; j < 2; j++) begin : g_desc
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign write = desc_write && desc_write_way[2] == 1'(j);
    assign enable = lookup_desc_read[j] || return_desc_read[j] || write;

    always_comb begin
      if (desc_reserved[j]) begin
        address = lookup_desc_address;
      end else if (return_desc_read[j]) begin
        address = return_desc_address;
      end else begin
        address = {slot_set[desc_write_slot], desc_write_way[1:0]};
      end
    end

    tme_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (slot_desc[desc_write_slot]),
      .read_data  (desc_read_data[j])
    );
  end

  // output port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_lookup_valid <= 1'b0;
      rsp_lookup_hit <= 1'b0;
      rsp_lookup_fault <= 1'b0;
      rsp_lookup_way <= 3'd0;
      rsp_lookup_seq <= 46'd0;
      rsp_lookup_desc <= 128'd0;
    end else begin
      rsp_lookup_valid <= response_valid;
      rsp_lookup_hit <= response_hit;
      rsp_lookup_fault <= response_fault;
      rsp_lookup_way <= response_way;
      rsp_lookup_seq <= response_seq;
      rsp_lookup_desc <= response_desc;
    end
  end

endmodule
