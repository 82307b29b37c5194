module tme_top
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // payload in
  input  logic         pay_valid,
  input  logic         pay_last,
  input  logic [511:0] pay_data,
  output logic         pay_ready,

  // header in
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  output logic         hdr_ready,

  // unexpected out
  output logic         unx_valid,
  output logic [127:0] unx_data,
  input  logic         unx_ready,

  // posting in
  input  logic         post_valid,
  input  logic [255:0] post_data,
  output logic         post_ready,

  // completion out
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,

  // host write out
  output logic         hwr_valid,
  output logic         hwr_last,
  output logic [511:0] hwr_data,
  output logic [63:0]  hwr_addr,
  output logic [63:0]  hwr_strb,
  input  logic         hwr_ready,

  // apb slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // scan
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_apb;
  logic apb_rst_n_core;
  logic [BANKS:0] partition_rst_n;

  // chain outputs of the partitions, before the scan enable gate
  logic [19:0] partition_scan_out;

  // bank requests, shared data and one valid per bank
  logic [BANKS-1:0]      bank_lookup_valid;
  logic [KEY_WIDTH-1:0]  bank_lookup_key;
  logic [SET_WIDTH-1:0]  bank_lookup_set;
  logic [BANKS-1:0]      bank_insert_valid;
  logic [KEY_WIDTH-1:0]  bank_insert_key;
  logic [SET_WIDTH-1:0]  bank_insert_set;
  logic [SEQ_WIDTH-1:0]  bank_insert_seq;
  logic [DESC_WIDTH-1:0] bank_insert_desc;
  logic [BANKS-1:0]      bank_commit_valid;
  logic [SET_WIDTH-1:0]  bank_commit_set;
  logic [2:0]            bank_commit_way;
  logic [BANKS-1:0]      bank_release_valid;
  logic [SET_WIDTH-1:0]  bank_release_set;
  logic [2:0]            bank_release_way;
  logic [BANKS-1:0]      bank_inject_valid;
  logic [SET_WIDTH-1:0]  bank_inject_set;
  logic [2:0]            bank_inject_way;
  logic [ENTRY_WIDTH-1:0] bank_inject_mask;
  logic [SEQ_WIDTH-1:0]  bank_now_seq;

  // bank responses
  logic [BANKS-1:0]                       bank_rsp_valid;
  logic [BANKS-1:0]                       bank_rsp_hit;
  logic [BANKS-1:0][2:0]                  bank_rsp_way;
  logic [BANKS-1:0][SEQ_WIDTH-1:0]        bank_rsp_seq;
  logic [BANKS-1:0][DESC_WIDTH-1:0]       bank_rsp_desc;
  logic [BANKS-1:0]                       bank_lookup_hold;
  logic [BANKS-1:0]                       bank_lookup_hold_q;
  logic [BANKS-1:0]                       bank_insert_credit;
  logic [BANKS-1:0]                       bank_return_valid;
  logic [BANKS-1:0]                       bank_return_ready;
  logic [BANKS-1:0][SET_WIDTH-1:0]        bank_return_set;
  logic [BANKS-1:0][DESC_COOKIE_WIDTH-1:0] bank_return_cookie;
  logic [BANKS-1:0][3:0]                  bank_return_status;
  logic [BANKS-1:0][SEQ_WIDTH-1:0]        bank_return_seq;
  logic [BANKS-1:0]                       bank_ecc_corrected;
  logic [BANKS-1:0]                       bank_rsp_fault;
  logic [BANKS-1:0]                       bank_flush_request;
  logic [BANKS-1:0]                       bank_flush_done;

  // wildcard unit
  logic                   wild_insert_valid;
  logic [KEY_WIDTH-1:0]   wild_insert_key;
  logic                   wild_insert_src_any;
  logic                   wild_insert_tag_any;
  logic [SET_WIDTH-1:0]   wild_insert_set;
  logic [SEQ_WIDTH-1:0]   wild_insert_seq;
  logic [DESC_WIDTH-1:0]  wild_insert_desc;
  logic                   wild_insert_credit;
  logic                   wild_lookup_hold;
  logic                   wild_lookup_hold_q;
  logic                   wild_lookup_valid;
  logic [KEY_WIDTH-1:0]   wild_lookup_key;
  logic [SET_WIDTH-1:0]   wild_lookup_set;
  logic                   wild_result_valid;
  logic                   wild_result_hit0;
  logic                   wild_result_way0;
  logic [SEQ_WIDTH-1:0]   wild_result_seq0;
  logic                   wild_result_hit1;
  logic                   wild_result_way1;
  logic [SEQ_WIDTH-1:0]   wild_result_seq1;
  logic                   wild_read_valid;
  logic [SET_WIDTH-1:0]   wild_read_set;
  logic                   wild_read_way;
  logic [DESC_WIDTH-1:0]  wild_read_desc;
  logic                   wild_consume_valid;
  logic [SET_WIDTH-1:0]   wild_consume_set;
  logic                   wild_consume_way;
  logic                   wild_inject_valid;
  logic [SET_WIDTH-1:0]   wild_inject_set;
  logic                   wild_inject_way;
  logic [ENTRY_WIDTH-1:0] wild_inject_mask;
  logic                   wild_return_valid;
  logic                   wild_return_ready;
  logic [SET_WIDTH-1:0]   wild_return_set;
  logic [DESC_COOKIE_WIDTH-1:0] wild_return_cookie;
  logic [3:0]             wild_return_status;
  logic [SEQ_WIDTH-1:0]   wild_return_seq;
  logic                   wild_ecc_corrected;
  logic                   wild_result_fault;
  logic                   wild_flush_request;
  logic                   wild_flush_done;

  // verdicts to the delivery partition
  logic                   dlv_valid;
  logic [1:0]             dlv_kind;
  logic [KEY_WIDTH-1:0]   dlv_key;
  logic [LENGTH_WIDTH-1:0] dlv_length;
  logic [MSG_ID_WIDTH-1:0] dlv_msg_id;
  logic [DESC_WIDTH-1:0]  dlv_desc;
  logic [3:0]             dlv_status;
  logic                   dlv_flush;
  logic                   dlv_credit;

  // payload handshake behind the reset gating
  logic                   delivery_pay_valid;
  logic                   delivery_pay_ready;

  // delivery outputs with reserved bits, tied here so that the top's ports need no arc
  logic [HOST_ADDR_WIDTH-1:0] delivery_hwr_addr;
  logic [CPL_WIDTH-1:0]   delivery_cpl_data;
  logic [UNX_WIDTH-1:0]   delivery_unx_data;

  // configuration copy in the core domain
  logic                   cfg_valid;
  logic                   cfg_ring_enable;
  logic [63:0]            cfg_ring_base;
  logic [4:0]             cfg_ring_size_log2;
  logic [31:0]            cfg_ring_rdptr;
  logic                   ovf_clear_valid;
  logic [15:0]            ovf_clear_count;
  logic                   inject_valid;
  logic [2:0]             inject_unit;
  logic [SET_WIDTH-1:0]   inject_set;
  logic [2:0]             inject_way;
  logic [ENTRY_WIDTH-1:0] inject_mask;

  // status to the apb domain
  logic                   sts_overflow;
  logic                   sts_clear_refused;
  logic [15:0]            sts_returned;
  logic [31:0]            sts_ring_wrptr;
  logic                   sts_ring_full;
  logic [31:0]            cnt_headers;
  logic [31:0]            cnt_matched;
  logic [31:0]            cnt_unexpected;
  logic [31:0]            cnt_postings;
  logic [31:0]            cnt_ecc_corrected;
  logic [31:0]            cnt_ecc_uncorrected;
  logic [31:0]            cnt_discard;
  logic [31:0]            cnt_length_error;
  logic [31:0]            delivery_ring_wrptr;
  logic                   delivery_discard;
  logic                   delivery_length_error;

  // ingress
  logic                    post_allowed;
  logic                    hdr_allowed;
  logic                    post_open;
  logic                    hdr_open;
  logic                    post_open_next;
  logic                    pay_cfg_valid;
  logic                    post_stage_valid;
  logic [KEY_WIDTH-1:0]    post_stage_key;
  logic                    post_stage_src_any;
  logic                    post_stage_tag_any;
  logic [DESC_WIDTH-1:0]   post_stage_desc;
  logic [SEQ_WIDTH-1:0]    post_stage_seq;
  logic [7:0]              post_stage_crc;
  logic                    post_stage_wild;
  logic [SET_WIDTH-1:0]    post_stage_wild_set;
  logic [UNX_COUNT_WIDTH-1:0] post_stage_unx_count;
  logic                    hdr_stage_valid;
  logic [KEY_WIDTH-1:0]    hdr_stage_key;
  logic [LENGTH_WIDTH-1:0] hdr_stage_length;
  logic [MSG_ID_WIDTH-1:0] hdr_stage_msg_id;
  logic [7:0]              hdr_stage_crc;
  logic [SET_WIDTH-1:0]    hdr_stage_wild_set;

  // admission
  logic                    credit_ok;
  logic                    post_in_flight;
  logic [BANKS*SETS-1:0]   bank_set_used;
  logic [SETS-1:0]         wild_set_used;
  logic                    admit_return_valid;
  logic [DESC_COOKIE_WIDTH-1:0] admit_return_cookie;
  logic [SEQ_WIDTH-1:0]    admit_return_seq;
  logic                    post_store;
  logic                    flush_overflow;
  logic                    unit_return_taken;
  logic [3:0]              unit_return_status;
  logic                    return_sent;
  logic [2:0]              return_sent_unit;
  logic [SET_WIDTH-1:0]    return_sent_set;

  // headers in flight
  logic [8:1]              stage_valid;
  logic [8:1]              stage_risky;
  logic [KEY_WIDTH-1:0]    near_key;
  logic [SET_WIDTH-1:0]    near_wild_set;
  logic [KEY_WIDTH-1:0]    final_key;
  logic [1:0]              final_bank;
  logic [SET_WIDTH-1:0]    final_set;
  logic [SET_WIDTH-1:0]    final_wild_set;
  logic [LENGTH_WIDTH-1:0] final_length;
  logic [MSG_ID_WIDTH-1:0] final_msg_id;

  // final select
  logic                    verdict_valid;
  logic                    verdict_matched;
  logic                    verdict_wild;
  logic [KEY_WIDTH-1:0]    verdict_key;
  logic [LENGTH_WIDTH-1:0] verdict_length;
  logic [MSG_ID_WIDTH-1:0] verdict_msg_id;
  logic [DESC_WIDTH-1:0]   verdict_desc;
  logic                    verdict_flush;
  logic                    hdr_pool_ok;
  logic                    hdr_return_ok;
  logic                    post_return_ok;

  // flush
  logic                    fault_now;
  logic                    flush_cut;
  logic                    flush_start;
  logic                    flushing;
  logic [BANKS:0]          unit_flush_valid;
  logic                    returns_idle;
  logic                    end_request;
  logic                    end_taken;

  // resets
  tme_top_reset u_reset (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n_apb (core_rst_n_apb),
    .apb_rst_n_core (apb_rst_n_core)
  );

  // each partition takes the synchronized core reset through a register of its own, which is
  // placed at its pin; the partitions therefore enter and leave reset one cycle after the top,
  // and the top sends them no request in that cycle, since its readies wait for the
  // configuration copy
  always_ff @(posedge clk) begin
    partition_rst_n <= {(BANKS+1){core_rst_n}};
  end

  // payload ready and the flit taken by the delivery partition come from the same registers; an
  // apb reset closes both through pay_cfg_valid, and the raw core reset drops the ready at once
  assign pay_ready = delivery_pay_ready & pay_cfg_valid & rst_n;
  assign delivery_pay_valid = pay_valid & delivery_pay_ready & pay_cfg_valid & core_rst_n;

  // cfg_valid reaches the payload ready through a register of its own, to split the wire from the
  // register file to the south edge. The delivery partition takes a flit only while its cfg_valid
  // is 1, so it gets this register too: with cfg_valid itself it would refuse the flit of the
  // edge after an apb reset clears cfg_valid, which the ready still offers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pay_cfg_valid <= 1'b0;
    end else begin
      pay_cfg_valid <= cfg_valid;
    end
  end

  // ingress
  assign post_allowed = cfg_valid & credit_ok & post_return_ok;
  assign hdr_allowed = cfg_valid & hdr_pool_ok & hdr_return_ok & ~flushing & ~flush_start & ~|bank_lookup_hold_q
                       & ~wild_lookup_hold_q;

  // lookup holds of the banks and the wildcard unit, port registers; a hold keeps hdr_ready at 0 for
  // one cycle, so the bank gets no lookup four cycles after it raised the hold, and the wildcard
  // unit none three cycles after (its stage 1 is empty a cycle later)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_lookup_hold_q <= '0;
      wild_lookup_hold_q <= 1'b0;
    end else begin
      bank_lookup_hold_q <= bank_lookup_hold;
      wild_lookup_hold_q <= wild_lookup_hold;
    end
  end

  // the wildcard unit's waiting write takes the cycle without a lookup that its hold asks for. The
  // check starts at the first reset, as a random start state breaks it before; its flag drives no
  // logic
  bit wild_hold_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wild_hold_checked <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n || !wild_hold_checked)
                   !(wild_lookup_valid && $past(wild_lookup_hold, 3)));

  tme_top_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_n),
    .post_valid         (post_valid),
    .post_data          (post_data),
    .post_ready         (post_ready),
    .hdr_valid          (hdr_valid),
    .hdr_data           (hdr_data),
    .hdr_ready          (hdr_ready),
    .post_allowed       (post_allowed),
    .hdr_allowed        (hdr_allowed),
    .post_open          (post_open),
    .hdr_open           (hdr_open),
    .post_open_next     (post_open_next),
    .post_stage_valid   (post_stage_valid),
    .post_stage_key     (post_stage_key),
    .post_stage_src_any (post_stage_src_any),
    .post_stage_tag_any (post_stage_tag_any),
    .post_stage_desc    (post_stage_desc),
    .post_stage_seq     (post_stage_seq),
    .post_stage_crc     (post_stage_crc),
    .post_stage_wild    (post_stage_wild),
    .post_stage_wild_set (post_stage_wild_set),
    .post_stage_unx_count (post_stage_unx_count),
    .hdr_stage_valid    (hdr_stage_valid),
    .hdr_stage_key      (hdr_stage_key),
    .hdr_stage_length   (hdr_stage_length),
    .hdr_stage_msg_id   (hdr_stage_msg_id),
    .hdr_stage_crc      (hdr_stage_crc),
    .hdr_stage_wild_set (hdr_stage_wild_set),
    .now_seq            (bank_now_seq)
  );

  // admission of postings
  tme_top_admission u_admission (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .post_stage_valid    (post_stage_valid),
    .post_stage_key      (post_stage_key),
    .post_stage_src_any  (post_stage_src_any),
    .post_stage_tag_any  (post_stage_tag_any),
    .post_stage_desc     (post_stage_desc),
    .post_stage_seq      (post_stage_seq),
    .post_stage_crc      (post_stage_crc),
    .post_stage_wild     (post_stage_wild),
    .post_stage_wild_set (post_stage_wild_set),
    .bank_insert_valid   (bank_insert_valid),
    .bank_insert_key     (bank_insert_key),
    .bank_insert_set     (bank_insert_set),
    .bank_insert_seq     (bank_insert_seq),
    .bank_insert_desc    (bank_insert_desc),
    .bank_insert_credit  (bank_insert_credit),
    .wild_insert_valid   (wild_insert_valid),
    .wild_insert_key     (wild_insert_key),
    .wild_insert_src_any (wild_insert_src_any),
    .wild_insert_tag_any (wild_insert_tag_any),
    .wild_insert_set     (wild_insert_set),
    .wild_insert_seq     (wild_insert_seq),
    .wild_insert_desc    (wild_insert_desc),
    .wild_insert_credit  (wild_insert_credit),
    .commit_valid        (bank_commit_valid),
    .commit_set          (bank_commit_set),
    .consume_valid       (wild_consume_valid),
    .consume_set         (wild_consume_set),
    .unit_return_taken   (unit_return_taken),
    .unit_return_status  (unit_return_status),
    .return_sent         (return_sent),
    .return_sent_unit    (return_sent_unit),
    .return_sent_set     (return_sent_set),
    .admit_return_valid  (admit_return_valid),
    .admit_return_cookie (admit_return_cookie),
    .admit_return_seq    (admit_return_seq),
    .flush_start         (flush_start),
    .flushing            (flushing),
    .post_store          (post_store),
    .flush_overflow      (flush_overflow),
    .ovf_clear_valid     (ovf_clear_valid),
    .ovf_clear_count     (ovf_clear_count),
    .overflow            (sts_overflow),
    .clear_refused       (sts_clear_refused),
    .returned_count      (sts_returned),
    .credit_ok           (credit_ok),
    .post_in_flight      (post_in_flight),
    .bank_set_used       (bank_set_used),
    .wild_set_used       (wild_set_used)
  );

  // dispatch of headers
  tme_top_lookup u_lookup (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hdr_stage_valid   (hdr_stage_valid),
    .hdr_stage_key     (hdr_stage_key),
    .hdr_stage_length  (hdr_stage_length),
    .hdr_stage_msg_id  (hdr_stage_msg_id),
    .hdr_stage_crc     (hdr_stage_crc),
    .hdr_stage_wild_set (hdr_stage_wild_set),
    .bank_set_used     (bank_set_used),
    .wild_set_used     (wild_set_used),
    .post_in_flight    (post_in_flight),
    .bank_lookup_valid (bank_lookup_valid),
    .bank_lookup_key   (bank_lookup_key),
    .bank_lookup_set   (bank_lookup_set),
    .wild_lookup_valid (wild_lookup_valid),
    .wild_lookup_key   (wild_lookup_key),
    .wild_lookup_set   (wild_lookup_set),
    .stage_valid       (stage_valid),
    .stage_risky       (stage_risky),
    .near_key          (near_key),
    .near_wild_set     (near_wild_set),
    .final_key         (final_key),
    .final_bank        (final_bank),
    .final_set         (final_set),
    .final_wild_set    (final_wild_set),
    .final_length      (final_length),
    .final_msg_id      (final_msg_id)
  );

  // final select
  tme_top_select u_select (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .stage_valid        (stage_valid),
    .stage_risky        (stage_risky),
    .near_key           (near_key),
    .near_wild_set      (near_wild_set),
    .final_key          (final_key),
    .final_bank         (final_bank),
    .final_set          (final_set),
    .final_wild_set     (final_wild_set),
    .final_length       (final_length),
    .final_msg_id       (final_msg_id),
    .hdr_open           (hdr_open),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_hit       (bank_rsp_hit),
    .bank_rsp_way       (bank_rsp_way),
    .bank_rsp_seq       (bank_rsp_seq),
    .bank_rsp_desc      (bank_rsp_desc),
    .bank_rsp_fault     (bank_rsp_fault),
    .wild_result_valid  (wild_result_valid),
    .wild_result_hit0   (wild_result_hit0),
    .wild_result_way0   (wild_result_way0),
    .wild_result_seq0   (wild_result_seq0),
    .wild_result_hit1   (wild_result_hit1),
    .wild_result_way1   (wild_result_way1),
    .wild_result_seq1   (wild_result_seq1),
    .wild_result_fault  (wild_result_fault),
    .wild_read_valid    (wild_read_valid),
    .wild_read_set      (wild_read_set),
    .wild_read_way      (wild_read_way),
    .wild_consume_valid (wild_consume_valid),
    .wild_consume_set   (wild_consume_set),
    .wild_consume_way   (wild_consume_way),
    .bank_commit_valid  (bank_commit_valid),
    .bank_commit_set    (bank_commit_set),
    .bank_commit_way    (bank_commit_way),
    .bank_release_valid (bank_release_valid),
    .bank_release_set   (bank_release_set),
    .bank_release_way   (bank_release_way),
    .verdict_valid      (verdict_valid),
    .verdict_matched    (verdict_matched),
    .verdict_wild       (verdict_wild),
    .verdict_key        (verdict_key),
    .verdict_length     (verdict_length),
    .verdict_msg_id     (verdict_msg_id),
    .verdict_desc       (verdict_desc),
    .verdict_flush      (verdict_flush),
    .flush_cut          (flush_cut),
    .flush_overflow     (flush_overflow),
    .fault_now          (fault_now),
    .hdr_pool_ok        (hdr_pool_ok)
  );

  // unexpected count check and flush sequence
  tme_top_flush u_flush (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hdr_stage_valid    (hdr_stage_valid),
    .post_store         (post_store),
    .post_unx_count     (post_stage_unx_count),
    .post_key           (post_stage_key),
    .post_src_any       (post_stage_src_any),
    .post_tag_any       (post_stage_tag_any),
    .post_stage_valid   (post_stage_valid),
    .bank_insert_valid  (bank_insert_valid),
    .stage_valid        (stage_valid),
    .hdr_open           (hdr_open),
    .verdict_valid      (verdict_valid),
    .verdict_matched    (verdict_matched),
    .verdict_key        (verdict_key),
    .final_key          (final_key),
    .fault_now          (fault_now),
    .unit_flush_request ({wild_flush_request, bank_flush_request}),
    .unit_flush_done    ({wild_flush_done, bank_flush_done}),
    .unit_flush_valid   (unit_flush_valid),
    .returns_idle       (returns_idle),
    .end_request        (end_request),
    .end_taken          (end_taken),
    .flush_cut          (flush_cut),
    .flush_start        (flush_start),
    .flushing           (flushing)
  );

  // returns and verdicts
  tme_top_returns u_returns (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .admit_return_valid  (admit_return_valid),
    .admit_return_cookie (admit_return_cookie),
    .admit_return_seq    (admit_return_seq),
    .source_valid        ({wild_return_valid, bank_return_valid}),
    .source_ready        ({wild_return_ready, bank_return_ready}),
    .source_set          ({wild_return_set, bank_return_set}),
    .source_cookie       ({wild_return_cookie, bank_return_cookie}),
    .source_status       ({wild_return_status, bank_return_status}),
    .source_seq          ({wild_return_seq, bank_return_seq}),
    .unit_return_taken   (unit_return_taken),
    .unit_return_status  (unit_return_status),
    .return_sent         (return_sent),
    .return_sent_unit    (return_sent_unit),
    .return_sent_set     (return_sent_set),
    .returns_idle        (returns_idle),
    .end_request         (end_request),
    .end_taken           (end_taken),
    .verdict_valid       (verdict_valid),
    .verdict_matched     (verdict_matched),
    .verdict_wild        (verdict_wild),
    .verdict_key         (verdict_key),
    .verdict_length      (verdict_length),
    .verdict_msg_id      (verdict_msg_id),
    .verdict_desc        (verdict_desc),
    .verdict_flush       (verdict_flush),
    .wild_read_desc      (wild_read_desc),
    .stage_valid         (stage_valid),
    .hdr_open            (hdr_open),
    .post_open           (post_open),
    .post_open_next      (post_open_next),
    .post_stage_valid    (post_stage_valid),
    .dlv_valid           (dlv_valid),
    .dlv_kind            (dlv_kind),
    .dlv_key             (dlv_key),
    .dlv_length          (dlv_length),
    .dlv_msg_id          (dlv_msg_id),
    .dlv_desc            (dlv_desc),
    .dlv_status          (dlv_status),
    .dlv_flush           (dlv_flush),
    .dlv_credit          (dlv_credit),
    .hdr_return_ok       (hdr_return_ok),
    .post_return_ok      (post_return_ok)
  );

  // counters, status and error injection
  tme_top_status u_status (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .header_accepted       (hdr_stage_valid),
    .posting_accepted      (post_stage_valid),
    .verdict_valid         (verdict_valid),
    .verdict_matched       (verdict_matched),
    .bank_ecc_corrected    (bank_ecc_corrected),
    .wild_ecc_corrected    (wild_ecc_corrected),
    .unit_return_taken     (unit_return_taken),
    .unit_return_status    (unit_return_status),
    .delivery_ring_wrptr   (delivery_ring_wrptr),
    .delivery_discard      (delivery_discard),
    .delivery_length_error (delivery_length_error),
    .cfg_ring_enable       (cfg_ring_enable),
    .cfg_valid             (cfg_valid),
    .flushing              (flushing),
    .inject_valid          (inject_valid),
    .inject_unit           (inject_unit),
    .inject_set            (inject_set),
    .inject_way            (inject_way),
    .inject_mask           (inject_mask),
    .bank_inject_valid     (bank_inject_valid),
    .bank_inject_set       (bank_inject_set),
    .bank_inject_way       (bank_inject_way),
    .bank_inject_mask      (bank_inject_mask),
    .wild_inject_valid     (wild_inject_valid),
    .wild_inject_set       (wild_inject_set),
    .wild_inject_way       (wild_inject_way),
    .wild_inject_mask      (wild_inject_mask),
    .sts_ring_wrptr        (sts_ring_wrptr),
    .sts_ring_full         (sts_ring_full),
    .cnt_headers           (cnt_headers),
    .cnt_matched           (cnt_matched),
    .cnt_unexpected        (cnt_unexpected),
    .cnt_postings          (cnt_postings),
    .cnt_ecc_corrected     (cnt_ecc_corrected),
    .cnt_ecc_uncorrected   (cnt_ecc_uncorrected),
    .cnt_discard           (cnt_discard),
    .cnt_length_error      (cnt_length_error)
  );

  // match banks
  tme_bank u_bank0 (
    .clk                (clk),
    .rst_n              (partition_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (partition_scan_out[3:0]),
    .req_lookup_valid   (bank_lookup_valid[0]),
    .req_lookup_key     (bank_lookup_key),
    .req_lookup_set     (bank_lookup_set),
    .req_insert_valid   (bank_insert_valid[0]),
    .req_insert_key     (bank_insert_key),
    .req_insert_set     (bank_insert_set),
    .req_insert_seq     (bank_insert_seq),
    .req_insert_desc    (bank_insert_desc),
    .req_commit_valid   (bank_commit_valid[0]),
    .req_commit_set     (bank_commit_set),
    .req_commit_way     (bank_commit_way),
    .req_release_valid  (bank_release_valid[0]),
    .req_release_set    (bank_release_set),
    .req_release_way    (bank_release_way),
    .req_inject_valid   (bank_inject_valid[0]),
    .req_inject_set     (bank_inject_set),
    .req_inject_way     (bank_inject_way),
    .req_inject_mask    (bank_inject_mask),
    .req_now_seq        (bank_now_seq),
    .req_flush_valid    (unit_flush_valid[0]),
    .rsp_lookup_valid   (bank_rsp_valid[0]),
    .rsp_lookup_hit     (bank_rsp_hit[0]),
    .rsp_lookup_way     (bank_rsp_way[0]),
    .rsp_lookup_seq     (bank_rsp_seq[0]),
    .rsp_lookup_desc    (bank_rsp_desc[0]),
    .rsp_lookup_fault   (bank_rsp_fault[0]),
    .rsp_lookup_hold    (bank_lookup_hold[0]),
    .rsp_insert_credit  (bank_insert_credit[0]),
    .rsp_return_valid   (bank_return_valid[0]),
    .rsp_return_ready   (bank_return_ready[0]),
    .rsp_return_set     (bank_return_set[0]),
    .rsp_return_cookie  (bank_return_cookie[0]),
    .rsp_return_status  (bank_return_status[0]),
    .rsp_return_seq     (bank_return_seq[0]),
    .rsp_ecc_corrected  (bank_ecc_corrected[0]),
    .rsp_flush_request  (bank_flush_request[0]),
    .rsp_flush_done     (bank_flush_done[0])
  );

  tme_bank u_bank1 (
    .clk                (clk),
    .rst_n              (partition_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (partition_scan_out[7:4]),
    .req_lookup_valid   (bank_lookup_valid[1]),
    .req_lookup_key     (bank_lookup_key),
    .req_lookup_set     (bank_lookup_set),
    .req_insert_valid   (bank_insert_valid[1]),
    .req_insert_key     (bank_insert_key),
    .req_insert_set     (bank_insert_set),
    .req_insert_seq     (bank_insert_seq),
    .req_insert_desc    (bank_insert_desc),
    .req_commit_valid   (bank_commit_valid[1]),
    .req_commit_set     (bank_commit_set),
    .req_commit_way     (bank_commit_way),
    .req_release_valid  (bank_release_valid[1]),
    .req_release_set    (bank_release_set),
    .req_release_way    (bank_release_way),
    .req_inject_valid   (bank_inject_valid[1]),
    .req_inject_set     (bank_inject_set),
    .req_inject_way     (bank_inject_way),
    .req_inject_mask    (bank_inject_mask),
    .req_now_seq        (bank_now_seq),
    .req_flush_valid    (unit_flush_valid[1]),
    .rsp_lookup_valid   (bank_rsp_valid[1]),
    .rsp_lookup_hit     (bank_rsp_hit[1]),
    .rsp_lookup_way     (bank_rsp_way[1]),
    .rsp_lookup_seq     (bank_rsp_seq[1]),
    .rsp_lookup_desc    (bank_rsp_desc[1]),
    .rsp_lookup_fault   (bank_rsp_fault[1]),
    .rsp_lookup_hold    (bank_lookup_hold[1]),
    .rsp_insert_credit  (bank_insert_credit[1]),
    .rsp_return_valid   (bank_return_valid[1]),
    .rsp_return_ready   (bank_return_ready[1]),
    .rsp_return_set     (bank_return_set[1]),
    .rsp_return_cookie  (bank_return_cookie[1]),
    .rsp_return_status  (bank_return_status[1]),
    .rsp_return_seq     (bank_return_seq[1]),
    .rsp_ecc_corrected  (bank_ecc_corrected[1]),
    .rsp_flush_request  (bank_flush_request[1]),
    .rsp_flush_done     (bank_flush_done[1])
  );

  tme_bank u_bank2 (
    .clk                (clk),
    .rst_n              (partition_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (partition_scan_out[11:8]),
    .req_lookup_valid   (bank_lookup_valid[2]),
    .req_lookup_key     (bank_lookup_key),
    .req_lookup_set     (bank_lookup_set),
    .req_insert_valid   (bank_insert_valid[2]),
    .req_insert_key     (bank_insert_key),
    .req_insert_set     (bank_insert_set),
    .req_insert_seq     (bank_insert_seq),
    .req_insert_desc    (bank_insert_desc),
    .req_commit_valid   (bank_commit_valid[2]),
    .req_commit_set     (bank_commit_set),
    .req_commit_way     (bank_commit_way),
    .req_release_valid  (bank_release_valid[2]),
    .req_release_set    (bank_release_set),
    .req_release_way    (bank_release_way),
    .req_inject_valid   (bank_inject_valid[2]),
    .req_inject_set     (bank_inject_set),
    .req_inject_way     (bank_inject_way),
    .req_inject_mask    (bank_inject_mask),
    .req_now_seq        (bank_now_seq),
    .req_flush_valid    (unit_flush_valid[2]),
    .rsp_lookup_valid   (bank_rsp_valid[2]),
    .rsp_lookup_hit     (bank_rsp_hit[2]),
    .rsp_lookup_way     (bank_rsp_way[2]),
    .rsp_lookup_seq     (bank_rsp_seq[2]),
    .rsp_lookup_desc    (bank_rsp_desc[2]),
    .rsp_lookup_fault   (bank_rsp_fault[2]),
    .rsp_lookup_hold    (bank_lookup_hold[2]),
    .rsp_insert_credit  (bank_insert_credit[2]),
    .rsp_return_valid   (bank_return_valid[2]),
    .rsp_return_ready   (bank_return_ready[2]),
    .rsp_return_set     (bank_return_set[2]),
    .rsp_return_cookie  (bank_return_cookie[2]),
    .rsp_return_status  (bank_return_status[2]),
    .rsp_return_seq     (bank_return_seq[2]),
    .rsp_ecc_corrected  (bank_ecc_corrected[2]),
    .rsp_flush_request  (bank_flush_request[2]),
    .rsp_flush_done     (bank_flush_done[2])
  );

  tme_bank u_bank3 (
    .clk                (clk),
    .rst_n              (partition_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (partition_scan_out[15:12]),
    .req_lookup_valid   (bank_lookup_valid[3]),
    .req_lookup_key     (bank_lookup_key),
    .req_lookup_set     (bank_lookup_set),
    .req_insert_valid   (bank_insert_valid[3]),
    .req_insert_key     (bank_insert_key),
    .req_insert_set     (bank_insert_set),
    .req_insert_seq     (bank_insert_seq),
    .req_insert_desc    (bank_insert_desc),
    .req_commit_valid   (bank_commit_valid[3]),
    .req_commit_set     (bank_commit_set),
    .req_commit_way     (bank_commit_way),
    .req_release_valid  (bank_release_valid[3]),
    .req_release_set    (bank_release_set),
    .req_release_way    (bank_release_way),
    .req_inject_valid   (bank_inject_valid[3]),
    .req_inject_set     (bank_inject_set),
    .req_inject_way     (bank_inject_way),
    .req_inject_mask    (bank_inject_mask),
    .req_now_seq        (bank_now_seq),
    .req_flush_valid    (unit_flush_valid[3]),
    .rsp_lookup_valid   (bank_rsp_valid[3]),
    .rsp_lookup_hit     (bank_rsp_hit[3]),
    .rsp_lookup_way     (bank_rsp_way[3]),
    .rsp_lookup_seq     (bank_rsp_seq[3]),
    .rsp_lookup_desc    (bank_rsp_desc[3]),
    .rsp_lookup_fault   (bank_rsp_fault[3]),
    .rsp_lookup_hold    (bank_lookup_hold[3]),
    .rsp_insert_credit  (bank_insert_credit[3]),
    .rsp_return_valid   (bank_return_valid[3]),
    .rsp_return_ready   (bank_return_ready[3]),
    .rsp_return_set     (bank_return_set[3]),
    .rsp_return_cookie  (bank_return_cookie[3]),
    .rsp_return_status  (bank_return_status[3]),
    .rsp_return_seq     (bank_return_seq[3]),
    .rsp_ecc_corrected  (bank_ecc_corrected[3]),
    .rsp_flush_request  (bank_flush_request[3]),
    .rsp_flush_done     (bank_flush_done[3])
  );

  // delivery partition
  tme_delivery u_delivery (
    .clk                (clk),
    .rst_n              (partition_rst_n[BANKS]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (partition_scan_out[19:16]),
    .pay_valid          (delivery_pay_valid),
    .pay_last           (pay_last),
    .pay_data           (pay_data),
    .pay_ready          (delivery_pay_ready),
    .hwr_valid          (hwr_valid),
    .hwr_last           (hwr_last),
    .hwr_data           (hwr_data),
    .hwr_addr           (delivery_hwr_addr),
    .hwr_strb           (hwr_strb),
    .hwr_ready          (hwr_ready),
    .cpl_valid          (cpl_valid),
    .cpl_data           (delivery_cpl_data),
    .cpl_ready          (cpl_ready),
    .unx_valid          (unx_valid),
    .unx_data           (delivery_unx_data),
    .unx_ready          (unx_ready),
    .dlv_valid          (dlv_valid),
    .dlv_kind           (dlv_kind),
    .dlv_key            (dlv_key),
    .dlv_length         (dlv_length),
    .dlv_msg_id         (dlv_msg_id),
    .dlv_desc           (dlv_desc),
    .dlv_status         (dlv_status),
    .dlv_flush          (dlv_flush),
    .dlv_credit         (dlv_credit),
    .cfg_ring_enable    (cfg_ring_enable),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_size_log2 (cfg_ring_size_log2),
    .cfg_ring_rdptr     (cfg_ring_rdptr),
    .cfg_valid          (pay_cfg_valid),
    .sts_ring_wrptr     (delivery_ring_wrptr),
    .sts_discard        (delivery_discard),
    .sts_length_error   (delivery_length_error)
  );

  // reserved output bits
  assign hwr_addr = {delivery_hwr_addr[HOST_ADDR_WIDTH-1:6], 6'd0};
  assign cpl_data = {{(CPL_WIDTH - CPL_STATUS_LSB - 4){1'b0}}, delivery_cpl_data[CPL_STATUS_LSB+3:0]};
  assign unx_data = {{(UNX_WIDTH - UNX_FLUSH_BIT - 1){1'b0}}, delivery_unx_data[UNX_FLUSH_BIT:0]};

  // wildcard table
  tme_wildcard u_wildcard (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .insert_valid    (wild_insert_valid),
    .insert_key      (wild_insert_key),
    .insert_src_any  (wild_insert_src_any),
    .insert_tag_any  (wild_insert_tag_any),
    .insert_set      (wild_insert_set),
    .insert_seq      (wild_insert_seq),
    .insert_desc     (wild_insert_desc),
    .insert_credit   (wild_insert_credit),
    .lookup_valid    (wild_lookup_valid),
    .lookup_key      (wild_lookup_key),
    .lookup_set      (wild_lookup_set),
    .result_valid    (wild_result_valid),
    .result_hit0     (wild_result_hit0),
    .result_way0     (wild_result_way0),
    .result_seq0     (wild_result_seq0),
    .result_hit1     (wild_result_hit1),
    .result_way1     (wild_result_way1),
    .result_seq1     (wild_result_seq1),
    .lookup_fault    (wild_result_fault),
    .read_valid      (wild_read_valid),
    .read_set        (wild_read_set),
    .read_way        (wild_read_way),
    .read_desc       (wild_read_desc),
    .consume_valid   (wild_consume_valid),
    .consume_set     (wild_consume_set),
    .consume_way     (wild_consume_way),
    .inject_valid    (wild_inject_valid),
    .inject_set      (wild_inject_set),
    .inject_way      (wild_inject_way),
    .inject_mask     (wild_inject_mask),
    .now_seq         (bank_now_seq),
    .flush_request   (wild_flush_request),
    .flush_valid     (unit_flush_valid[BANKS]),
    .flush_done      (wild_flush_done),
    .return_valid    (wild_return_valid),
    .return_ready    (wild_return_ready),
    .return_set      (wild_return_set),
    .return_cookie   (wild_return_cookie),
    .return_status   (wild_return_status),
    .return_seq      (wild_return_seq),
    .ecc_corrected   (wild_ecc_corrected),
    .lookup_hold     (wild_lookup_hold)
  );

  // apb register file and crossings
  tme_apb_regs u_apb_regs (
    .clk                 (clk),
    .pclk                (pclk),
    .scan_en             (scan_en),
    .core_rst_n          (core_rst_n),
    .apb_rst_n           (apb_rst_n),
    .core_rst_n_apb      (core_rst_n_apb),
    .apb_rst_n_core      (apb_rst_n_core),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
    .cfg_valid           (cfg_valid),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_ring_base       (cfg_ring_base),
    .cfg_ring_size_log2  (cfg_ring_size_log2),
    .cfg_ring_rdptr      (cfg_ring_rdptr),
    .ovf_clear_valid     (ovf_clear_valid),
    .ovf_clear_count     (ovf_clear_count),
    .inject_valid        (inject_valid),
    .inject_unit         (inject_unit),
    .inject_set          (inject_set),
    .inject_way          (inject_way),
    .inject_mask         (inject_mask),
    .sts_overflow        (sts_overflow),
    .sts_clear_refused   (sts_clear_refused),
    .sts_flushing        (flushing),
    .sts_returned        (sts_returned),
    .sts_ring_wrptr      (sts_ring_wrptr),
    .sts_ring_full       (sts_ring_full),
    .cnt_headers         (cnt_headers),
    .cnt_matched         (cnt_matched),
    .cnt_unexpected      (cnt_unexpected),
    .cnt_postings        (cnt_postings),
    .cnt_ecc_corrected   (cnt_ecc_corrected),
    .cnt_ecc_uncorrected (cnt_ecc_uncorrected),
    .cnt_discard         (cnt_discard),
    .cnt_length_error    (cnt_length_error)
  );

  // the partitions' chain outputs pass only while scan_en is 1, so that in the func mode, with
  // scan_en at 0, the scan outputs are constant and carry no path from a partition to a pin
  assign scan_out[19:0] = partition_scan_out & {20{scan_en}};

  // scan outputs of the top's own chains are stitched by the flow
  assign scan_out[24:20] = '0;

endmodule
