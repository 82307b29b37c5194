// clock gate that never stops the clock; no check reads a gated register
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  assign GCLK = CLK;

endmodule

module delivery_queue_proof
  import tme_pkg::*;
#(
  parameter int CREDITS = DLV_QUEUE_DEPTH
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    dlv_valid,
  input  logic [1:0]              dlv_kind,
  input  logic [KEY_WIDTH-1:0]    dlv_key,
  input  logic [LENGTH_WIDTH-1:0] dlv_length,
  input  logic [MSG_ID_WIDTH-1:0] dlv_msg_id,
  input  logic [DESC_WIDTH-1:0]   dlv_desc,
  input  logic [3:0]              dlv_status,
  input  logic                    dlv_flush,
  input  logic                    ring_enable,
  input  logic                    ring_change,
  input  logic [31:0]             ring_mask,
  input  logic [4:0]              ring_size_log2,
  input  logic [31:0]             ring_read_pointer,
  input  logic                    take_request
);

  localparam int ENTRIES = DLV_QUEUE_DEPTH - 1;

  logic       dlv_credit;
  logic       head_take;
  logic [6:0] credits;
  logic [5:0] distance;
  logic       started = 1'b0;

  tme_delivery_queue u_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .dlv_valid         (dlv_valid),
    .dlv_kind          (dlv_kind),
    .dlv_key           (dlv_key),
    .dlv_length        (dlv_length),
    .dlv_msg_id        (dlv_msg_id),
    .dlv_desc          (dlv_desc),
    .dlv_status        (dlv_status),
    .dlv_flush         (dlv_flush),
    .dlv_credit        (dlv_credit),
    .ring_enable       (ring_enable),
    .ring_change       (ring_change),
    .ring_mask         (ring_mask),
    .ring_size_log2    (ring_size_log2),
    .ring_read_pointer (ring_read_pointer),
    .status_discard    (),
    .head_valid        (),
    .head_kind         (),
    .head_msg_id       (),
    .head_length       (),
    .head_delivered    (),
    .head_truncated    (),
    .head_address      (),
    .head_cookie       (),
    .head_key          (),
    .head_flush        (),
    .head_sequence     (),
    .head_ring_accept  (),
    .head_ring_offset  (),
    .head_status       (),
    .head_take         (head_take)
  );

  // the engine may take any verdict present; head_valid only holds some back
  assign head_take = take_request & u_queue.head_present;

  // sender; a credit may be spent in the cycle that returns it
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      credits <= 7'(CREDITS);
    end else begin
      credits <= credits - 7'(dlv_valid) + 7'(dlv_credit);
    end
  end

  always_comb begin
    if (!started) assume (reset);
    assume (!(dlv_valid && credits == '0 && !dlv_credit));
  end

  assign distance = (u_queue.write_pointer >= u_queue.read_pointer)
                    ? 6'(u_queue.write_pointer - u_queue.read_pointer)
                    : 6'(u_queue.write_pointer) + 6'(ENTRIES) - 6'(u_queue.read_pointer);

  always_comb begin
    if (started) begin
      // occupancy
      assert (credits <= 7'(CREDITS));
      assert (credits + 7'(u_queue.verdict_valid) + 7'(u_queue.head_register_valid) + 7'(u_queue.count)
              + 7'(dlv_credit) == 7'(CREDITS));
      assert (u_queue.count <= 6'(ENTRIES));
      assert (u_queue.count == distance || (u_queue.count == 6'(ENTRIES) && distance == '0));
      assert (u_queue.stored -> u_queue.head_register_valid);

      // pointers stay below code 31, where read_index would clamp
      assert (u_queue.write_pointer <= 5'(ENTRIES - 1));
      assert (u_queue.read_pointer <= 5'(ENTRIES - 1));

      // no entry written and read in one cycle
      assert (!(u_queue.push && u_queue.refill_from_storage && u_queue.write_pointer == u_queue.read_index));

      // reached
      cover (u_queue.count == 6'(ENTRIES) && u_queue.head_register_valid);
      cover (u_queue.push && u_queue.refill_from_storage && u_queue.count == 6'(ENTRIES - 1));
      cover (u_queue.push && u_queue.write_pointer == 5'(ENTRIES - 1));
      cover (u_queue.refill_from_storage && u_queue.read_pointer == 5'(ENTRIES - 1));
    end
  end

endmodule
