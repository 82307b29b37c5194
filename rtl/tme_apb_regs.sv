module tme_apb_regs (
  input  logic         clk,
  input  logic         pclk,
  input  logic         scan_en,

  // synchronized resets, each in both domains
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic         core_rst_n_apb,
  input  logic         apb_rst_n_core,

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

  // configuration and requests in the core domain
  output logic         cfg_valid,
  output logic         cfg_ring_enable,
  output logic [63:0]  cfg_ring_base,
  output logic [4:0]   cfg_ring_size_log2,
  output logic [31:0]  cfg_ring_rdptr,
  output logic         ovf_clear_valid,
  output logic [15:0]  ovf_clear_count,
  output logic         inject_valid,
  output logic [2:0]   inject_unit,
  output logic [5:0]   inject_set,
  output logic [2:0]   inject_way,
  output logic [127:0] inject_mask,

  // status from the core domain
  input  logic         sts_overflow,
  input  logic         sts_clear_refused,
  input  logic         sts_flushing,
  input  logic [15:0]  sts_returned,
  input  logic [31:0]  sts_ring_wrptr,
  input  logic         sts_ring_full,
  input  logic [31:0]  cnt_headers,
  input  logic [31:0]  cnt_matched,
  input  logic [31:0]  cnt_unexpected,
  input  logic [31:0]  cnt_postings,
  input  logic [31:0]  cnt_ecc_corrected,
  input  logic [31:0]  cnt_ecc_uncorrected,
  input  logic [31:0]  cnt_discard,
  input  logic [31:0]  cnt_length_error
);

  // register addresses, word index of the byte address
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_OVF_CLEAR = 10'h002;
  localparam logic [9:0] ADDR_RETURNED = 10'h003;
  localparam logic [9:0] ADDR_RING_BASE_LO = 10'h004;
  localparam logic [9:0] ADDR_RING_BASE_HI = 10'h005;
  localparam logic [9:0] ADDR_RING_CTRL = 10'h006;
  localparam logic [9:0] ADDR_RING_RDPTR = 10'h007;
  localparam logic [9:0] ADDR_RING_WRPTR = 10'h008;
  localparam logic [9:0] ADDR_CNT_HEADERS = 10'h00C;
  localparam logic [9:0] ADDR_CNT_MATCHED = 10'h00D;
  localparam logic [9:0] ADDR_CNT_UNEXPECTED = 10'h00E;
  localparam logic [9:0] ADDR_CNT_POSTINGS = 10'h00F;
  localparam logic [9:0] ADDR_CNT_ECC_CORR = 10'h010;
  localparam logic [9:0] ADDR_CNT_ECC_UNCORR = 10'h011;
  localparam logic [9:0] ADDR_CNT_DISCARD = 10'h012;
  localparam logic [9:0] ADDR_INJ_TARGET = 10'h014;
  localparam logic [9:0] ADDR_INJ_BIT_A = 10'h015;
  localparam logic [9:0] ADDR_INJ_BIT_B = 10'h016;
  localparam logic [9:0] ADDR_INJ_GO = 10'h017;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h018;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h019;

  localparam logic [31:0] ID_VALUE = 32'h544D_4501;

  localparam int CONFIG_WIDTH = 142;
  localparam int STATUS_WIDTH = 309;

  // handshake halves are cleared by either reset
  logic apb_side_rst_n;
  logic core_side_rst_n;

  assign apb_side_rst_n = apb_rst_n && core_rst_n_apb;
  assign core_side_rst_n = core_rst_n && apb_rst_n_core;

  // apb registers
  logic        ring_enable;
  logic [63:6] ring_base;
  logic [4:0]  ring_size_log2;
  logic [31:0] ring_rdptr;
  logic [2:0]  inj_unit;
  logic [5:0]  inj_set;
  logic [2:0]  inj_way;
  logic [6:0]  inj_bit_a;
  logic        inj_enable_a;
  logic [6:0]  inj_bit_b;
  logic        inj_enable_b;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;

  // requests waiting for the next configuration transfer
  logic        ovf_pending;
  logic [15:0] ovf_pending_count;
  logic        inj_pending;
  logic [2:0]  inj_pending_unit;
  logic [5:0]  inj_pending_set;
  logic [2:0]  inj_pending_way;
  logic [6:0]  inj_pending_bit_a;
  logic        inj_pending_enable_a;
  logic [6:0]  inj_pending_bit_b;
  logic        inj_pending_enable_b;

  // apb transfer
  logic [9:0]  word_address;
  logic        setup_phase;
  logic        access_phase;
  logic        write_commit;
  logic        access_ovf_clear;
  logic        access_inj_go;
  logic        wait_for_transfer;
  logic [31:0] read_value;
  logic        unmapped;

  assign word_address = apb_paddr[11:2];
  assign setup_phase = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable;

  // write data port register and one flag for each gated register: the flag is set in a cycle
  // of a write to that register that does not complete, so the transfer is in its access phase
  // in the next cycle, with the same data; the gated registers never sample apb_pwdata itself
  logic [31:0] write_data;
  logic        write_base_lo;
  logic        write_base_hi;
  logic        write_rdptr;
  logic        write_inj_target;
  logic        write_inj_bit_a;
  logic        write_inj_bit_b;
  logic        write_ovf_clear;
  logic        write_inj_go;
  logic        write_open;

  assign write_open = apb_psel && apb_pwrite && !(apb_penable && apb_pready);

  always_ff @(posedge pclk) begin
    write_data <= apb_pwdata;
    write_base_lo <= write_open && word_address == ADDR_RING_BASE_LO;
    write_base_hi <= write_open && word_address == ADDR_RING_BASE_HI;
    write_rdptr <= write_open && word_address == ADDR_RING_RDPTR;
    write_inj_target <= write_open && word_address == ADDR_INJ_TARGET;
    write_inj_bit_a <= write_open && word_address == ADDR_INJ_BIT_A;
    write_inj_bit_b <= write_open && word_address == ADDR_INJ_BIT_B;
    write_ovf_clear <= write_open && word_address == ADDR_OVF_CLEAR;
    write_inj_go <= write_open && word_address == ADDR_INJ_GO && apb_pwdata[0];
  end

  // a request waits while an earlier one of its kind has not crossed
  assign wait_for_transfer = (access_ovf_clear && ovf_pending) || (access_inj_go && inj_pending);
  assign apb_pready = apb_rst_n && !wait_for_transfer;
  assign write_commit = access_phase && apb_pwrite && apb_pready;

  // status bundle as last received
  logic        status_cfg_valid;
  logic        status_overflow;
  logic        status_clear_refused;
  logic        status_ring_full;
  logic        status_flushing;
  logic [15:0] status_returned;
  logic [31:0] status_ring_wrptr;
  logic [31:0] status_headers;
  logic [31:0] status_matched;
  logic [31:0] status_unexpected;
  logic [31:0] status_postings;
  logic [31:0] status_ecc_corrected;
  logic [31:0] status_ecc_uncorrected;
  logic [31:0] status_discard;
  logic [31:0] status_length_error;
  logic        status_update;

  // read data and error, registered in the setup phase
  always_comb begin
    read_value = '0;
    unmapped = 1'b0;
    case (word_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {27'd0, status_flushing, status_ring_full, status_cfg_valid, status_clear_refused, status_overflow};
      ADDR_OVF_CLEAR: read_value = '0;
      ADDR_RETURNED: read_value = {16'd0, status_returned};
      ADDR_RING_BASE_LO: read_value = {ring_base[31:6], 6'd0};
      ADDR_RING_BASE_HI: read_value = ring_base[63:32];
      ADDR_RING_CTRL: read_value = {19'd0, ring_size_log2, 7'd0, ring_enable};
      ADDR_RING_RDPTR: read_value = ring_rdptr;
      ADDR_RING_WRPTR: read_value = status_ring_wrptr;
      ADDR_CNT_HEADERS: read_value = status_headers;
      ADDR_CNT_MATCHED: read_value = status_matched;
      ADDR_CNT_UNEXPECTED: read_value = status_unexpected;
      ADDR_CNT_POSTINGS: read_value = status_postings;
      ADDR_CNT_ECC_CORR: read_value = status_ecc_corrected;
      ADDR_CNT_ECC_UNCORR: read_value = status_ecc_uncorrected;
      ADDR_CNT_DISCARD: read_value = status_discard;
      ADDR_INJ_TARGET: read_value = {13'd0, inj_way, 2'd0, inj_set, 5'd0, inj_unit};
      ADDR_INJ_BIT_A: read_value = {23'd0, inj_enable_a, 1'b0, inj_bit_a};
      ADDR_INJ_BIT_B: read_value = {23'd0, inj_enable_b, 1'b0, inj_bit_b};
      ADDR_INJ_GO: read_value = '0;
      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      default: unmapped = 1'b1;
    endcase
  end

  // read data and error are taken in every cycle of a transfer, so the access phase shows the
  // values of the cycle before it; they have no reset, since a read held through presetn
  // completes in the first cycle out of reset with the values of the last cycle in it
  always_ff @(posedge pclk) begin
    apb_prdata <= (apb_psel && !apb_pwrite) ? read_value : 32'd0;
    apb_pslverr <= apb_psel && unmapped;
  end

  // the request flags also follow the bus while the domain is in reset, so that a write held
  // through presetn completes after the release as the request it is
  always_ff @(posedge pclk) begin
    if (setup_phase || !apb_rst_n) begin
      access_ovf_clear <= apb_psel && apb_pwrite && word_address == ADDR_OVF_CLEAR;
      access_inj_go <= apb_psel && apb_pwrite && word_address == ADDR_INJ_GO && apb_pwdata[0];
    end
  end

  // register writes; fields of fewer than eight bits keep their enables
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ring_enable <= 1'b0;
      ring_size_log2 <= '0;
      irq_enable <= '0;
    end else if (write_commit) begin
      case (word_address)
        ADDR_RING_CTRL: begin
          ring_enable <= apb_pwdata[0];
          ring_size_log2 <= apb_pwdata[12:8];
        end
        ADDR_IRQ_ENABLE: irq_enable <= apb_pwdata[4:0];
        default: begin
        end
      endcase
    end
  end

  // wider fields behind gates, with the reset in the enable
  logic [5:0] field_enable;
  logic [5:0] field_clk;

  assign field_enable = {
    write_inj_bit_b, write_inj_bit_a, write_inj_target, write_rdptr, write_base_hi, write_base_lo
  } | {6{!apb_rst_n}};

  for (genvar k = 0; k < 6; k++) begin : g_field
    tme_clock_gate u_gate (
      .clk         (pclk),
      .enable      (field_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (field_clk[k])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    ring_base[31:6] <= apb_rst_n ? write_data[31:6] : '0;
  end

  always_ff @(posedge field_clk[1]) begin
    ring_base[63:32] <= apb_rst_n ? write_data : '0;
  end

  always_ff @(posedge field_clk[2]) begin
    ring_rdptr <= apb_rst_n ? write_data : '0;
  end

  always_ff @(posedge field_clk[3]) begin
    inj_unit <= apb_rst_n ? write_data[2:0] : '0;
    inj_set <= apb_rst_n ? write_data[13:8] : '0;
    inj_way <= apb_rst_n ? write_data[18:16] : '0;
  end

  always_ff @(posedge field_clk[4]) begin
    inj_bit_a <= apb_rst_n ? write_data[6:0] : '0;
    inj_enable_a <= apb_rst_n ? write_data[8] : 1'b0;
  end

  always_ff @(posedge field_clk[5]) begin
    inj_bit_b <= apb_rst_n ? write_data[6:0] : '0;
    inj_enable_b <= apb_rst_n ? write_data[8] : 1'b0;
  end

  // overflow clear and injection requests
  logic config_taken;

  always_ff @(posedge pclk) begin
    if (!apb_side_rst_n) begin
      ovf_pending <= 1'b0;
      inj_pending <= 1'b0;
    end else begin
      if (write_commit && access_ovf_clear) begin
        ovf_pending <= 1'b1;
      end else if (config_taken) begin
        ovf_pending <= 1'b0;
      end
      if (write_commit && access_inj_go) begin
        inj_pending <= 1'b1;
      end else if (config_taken) begin
        inj_pending <= 1'b0;
      end
    end
  end

  // the pending requests behind gates; a request completes in the cycle after its flag when
  // apb_pready, formed from registers, is 1
  logic ovf_request_clk;
  logic inj_request_clk;

  tme_clock_gate u_ovf_request_gate (
    .clk         (pclk),
    .enable      ((write_ovf_clear && apb_pready) || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ovf_request_clk)
  );

  tme_clock_gate u_inj_request_gate (
    .clk         (pclk),
    .enable      ((write_inj_go && apb_pready) || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (inj_request_clk)
  );

  always_ff @(posedge ovf_request_clk) begin
    ovf_pending_count <= apb_rst_n ? write_data[15:0] : '0;
  end

  always_ff @(posedge inj_request_clk) begin
    if (!apb_rst_n) begin
      inj_pending_unit <= '0;
      inj_pending_set <= '0;
      inj_pending_way <= '0;
      inj_pending_bit_a <= '0;
      inj_pending_enable_a <= 1'b0;
      inj_pending_bit_b <= '0;
      inj_pending_enable_b <= 1'b0;
    end else begin
      inj_pending_unit <= inj_unit;
      inj_pending_set <= inj_set;
      inj_pending_way <= inj_way;
      inj_pending_bit_a <= inj_bit_a;
      inj_pending_enable_a <= inj_enable_a;
      inj_pending_bit_b <= inj_bit_b;
      inj_pending_enable_b <= inj_enable_b;
    end
  end

  // configuration to the core, sent again as soon as the previous copy is acknowledged; a reset
  // of the apb domain alone clears cfg_valid but keeps the copy until the fresh one replaces it
  // whole, so messages already admitted finish with the configuration they started with
  logic [CONFIG_WIDTH-1:0] config_source;
  logic [CONFIG_WIDTH-1:0] config_copy;
  logic                    config_update;

  assign config_source = {
    inj_pending_enable_b, inj_pending_bit_b, inj_pending_enable_a, inj_pending_bit_a,
    inj_pending_way, inj_pending_set, inj_pending_unit, inj_pending,
    ovf_pending_count, ovf_pending,
    ring_rdptr, ring_size_log2, ring_base, ring_enable
  };

  tme_cdc_handshake #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_crossing (
    .source_clk         (pclk),
    .source_rst_n       (apb_side_rst_n),
    .source_data        (config_source),
    .source_taken       (config_taken),
    .destination_clk    (clk),
    .destination_rst_n  (core_side_rst_n),
    .destination_data_rst_n (core_rst_n),
    .destination_data   (config_copy),
    .destination_update (config_update)
  );

  // core copy
  logic       copy_ovf;
  logic       copy_inj;
  logic [6:0] copy_bit_a;
  logic       copy_enable_a;
  logic [6:0] copy_bit_b;
  logic       copy_enable_b;

  assign cfg_ring_enable = config_copy[0];
  assign cfg_ring_base = {config_copy[58:1], 6'd0};
  assign cfg_ring_size_log2 = config_copy[63:59];
  assign cfg_ring_rdptr = config_copy[95:64];
  assign copy_ovf = config_copy[96];
  assign ovf_clear_count = config_copy[112:97];
  assign copy_inj = config_copy[113];
  assign inject_unit = config_copy[116:114];
  assign inject_set = config_copy[122:117];
  assign inject_way = config_copy[125:123];
  assign copy_bit_a = config_copy[132:126];
  assign copy_enable_a = config_copy[133];
  assign copy_bit_b = config_copy[140:134];
  assign copy_enable_b = config_copy[141];

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      cfg_valid <= 1'b0;
      ovf_clear_valid <= 1'b0;
      inject_valid <= 1'b0;
    end else begin
      if (config_update) begin
        cfg_valid <= 1'b1;
      end
      ovf_clear_valid <= config_update && copy_ovf;
      inject_valid <= config_update && copy_inj;
    end
  end

  // injection mask behind a gate, with the reset in the enable
  logic mask_clk;

  tme_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      ((config_update && copy_inj) || !core_side_rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!core_side_rst_n) begin
      inject_mask <= '0;
    end else begin
      inject_mask <= (copy_enable_a ? 128'd1 << copy_bit_a : 128'd0)
                   | (copy_enable_b ? 128'd1 << copy_bit_b : 128'd0);
    end
  end

  // status to the apb domain, sent continuously
  logic [STATUS_WIDTH-1:0] status_source;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_taken;

  assign status_source = {
    sts_flushing, cnt_length_error, cnt_discard, cnt_ecc_uncorrected, cnt_ecc_corrected,
    cnt_postings, cnt_unexpected, cnt_matched, cnt_headers,
    sts_ring_wrptr, sts_returned,
    sts_ring_full, sts_clear_refused, sts_overflow, cfg_valid
  };

  tme_cdc_handshake #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_crossing (
    .source_clk         (clk),
    .source_rst_n       (core_side_rst_n),
    .source_data        (status_source),
    .source_taken       (status_taken),
    .destination_clk    (pclk),
    .destination_rst_n  (apb_side_rst_n),
    .destination_data_rst_n (apb_side_rst_n),
    .destination_data   (status_copy),
    .destination_update (status_update)
  );

  assign status_cfg_valid = status_copy[0];
  assign status_overflow = status_copy[1];
  assign status_clear_refused = status_copy[2];
  assign status_ring_full = status_copy[3];
  assign status_returned = status_copy[19:4];
  assign status_ring_wrptr = status_copy[51:20];
  assign status_headers = status_copy[83:52];
  assign status_matched = status_copy[115:84];
  assign status_unexpected = status_copy[147:116];
  assign status_postings = status_copy[179:148];
  assign status_ecc_corrected = status_copy[211:180];
  assign status_ecc_uncorrected = status_copy[243:212];
  assign status_discard = status_copy[275:244];
  assign status_length_error = status_copy[307:276];
  assign status_flushing = status_copy[308];

  // interrupt causes from changes between consecutive bundles
  logic        bundle_seen;
  logic        previous_overflow;
  logic [31:0] previous_ecc_corrected;
  logic [31:0] previous_ecc_uncorrected;
  logic [31:0] previous_discard;
  logic [31:0] previous_length_error;
  logic [4:0]  irq_set;

  assign irq_set = {5{status_update && bundle_seen}} & {
    status_length_error != previous_length_error,
    status_discard != previous_discard,
    status_ecc_uncorrected != previous_ecc_uncorrected,
    status_ecc_corrected != previous_ecc_corrected,
    status_overflow && !previous_overflow
  };

  always_ff @(posedge pclk) begin
    if (!apb_side_rst_n) begin
      bundle_seen <= 1'b0;
    end else if (status_update) begin
      bundle_seen <= 1'b1;
    end
  end

  logic previous_clk;

  tme_clock_gate u_previous_gate (
    .clk         (pclk),
    .enable      (status_update),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_overflow <= status_overflow;
    previous_ecc_corrected <= status_ecc_corrected;
    previous_ecc_uncorrected <= status_ecc_uncorrected;
    previous_discard <= status_discard;
    previous_length_error <= status_length_error;
  end

  // a cause set in the cycle of its clearing write stays set
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
    end else if (write_commit && word_address == ADDR_IRQ_STATUS) begin
      irq_status <= (irq_status & ~apb_pwdata[4:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  assign apb_irq = |(irq_status & irq_enable);

endmodule
