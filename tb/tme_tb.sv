module tme_tb;

  import tme_pkg::*;
  import tme_tb_pkg::*;

  logic         clk;
  logic         pclk;
  logic         scan_en;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  tme_tb_if bus (.clk(clk), .pclk(pclk));

  tme_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (bus.rst_n),
    .presetn     (bus.presetn),
    .pay_valid   (bus.pay_valid),
    .pay_last    (bus.pay_last),
    .pay_data    (bus.pay_data),
    .pay_ready   (bus.pay_ready),
    .hdr_valid   (bus.hdr_valid),
    .hdr_data    (bus.hdr_data),
    .hdr_ready   (bus.hdr_ready),
    .unx_valid   (bus.unx_valid),
    .unx_data    (bus.unx_data),
    .unx_ready   (bus.unx_ready),
    .post_valid  (bus.post_valid),
    .post_data   (bus.post_data),
    .post_ready  (bus.post_ready),
    .cpl_valid   (bus.cpl_valid),
    .cpl_data    (bus.cpl_data),
    .cpl_ready   (bus.cpl_ready),
    .hwr_valid   (bus.hwr_valid),
    .hwr_last    (bus.hwr_last),
    .hwr_data    (bus.hwr_data),
    .hwr_addr    (bus.hwr_addr),
    .hwr_strb    (bus.hwr_strb),
    .hwr_ready   (bus.hwr_ready),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_paddr   (bus.apb_paddr),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.apb_pready),
    .apb_pslverr (bus.apb_pslverr),
    .apb_irq     (bus.apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // design outputs that the tests read (tme_tb_pkg)
  always_comb begin
    seen_pay_ready = bus.pay_ready;
    seen_hdr_ready = bus.hdr_ready;
    seen_unx_valid = bus.unx_valid;
    seen_post_ready = bus.post_ready;
    seen_cpl_valid = bus.cpl_valid;
    seen_hwr_valid = bus.hwr_valid;
    seen_apb_prdata = bus.apb_prdata;
    seen_apb_pready = bus.apb_pready;
    seen_apb_pslverr = bus.apb_pslverr;
    seen_apb_irq = bus.apb_irq;
  end

  // drivers
  tme_tb_source #(.WIDTH(256)) u_post (.clk(clk), .valid(bus.post_valid), .data(bus.post_data), .ready(bus.post_ready));
  tme_tb_source #(.WIDTH(128)) u_header (.clk(clk), .valid(bus.hdr_valid), .data(bus.hdr_data), .ready(bus.hdr_ready));
  tme_tb_source #(.WIDTH(513)) u_payload (.clk(clk), .valid(bus.pay_valid), .data(bus.pay_word), .ready(bus.pay_ready));
  tme_tb_sink u_cpl_sink (.clk(clk), .ready(bus.cpl_ready));
  tme_tb_sink u_unx_sink (.clk(clk), .ready(bus.unx_ready));
  tme_tb_sink u_hwr_sink (.clk(clk), .ready(bus.hwr_ready));

  tme_ref_model  model;
  tme_scoreboard sb;
  tme_tb_test    test;
  string         test_name;
  int unsigned   seed;
  real           period_ns;
  longint        cycle;
  longint        core_reset_cycles;
  longint        trace_from;
  longint        trace_to;

  // output protocol
  bit           cpl_held;
  bit           unx_held;
  bit           hwr_held;
  longint       cpl_since;
  longint       unx_since;
  bit           reset_seen;
  int           presetn_edges;
  logic [127:0] cpl_data_q;
  logic [127:0] unx_data_q;
  logic [640:0] hwr_word_q;

  // clocks
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(1.3ns);
    forever begin
      #(5ns);
      pclk = ~pclk;
    end
  end

  initial begin
    cycle = 0;
    core_reset_cycles = 0;
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    cpl_held = 1'b0;
    unx_held = 1'b0;
    hwr_held = 1'b0;
    reset_seen = 1'b0;
    presetn_edges = 0;
    cpl_since = 0;
    unx_since = 0;
    cpl_data_q = '0;
    unx_data_q = '0;
    hwr_word_q = '0;
  end

  function automatic bit cpl_is_return(logic [127:0] word);
    return word[83:80] >= CPL_RETURN_OVERFLOW;
  endfunction

  // monitor: every transfer at the ports goes to the scoreboard
  always @(posedge clk) begin
    bit cpl_take;
    bit unx_take;
    beat_t beat;
    if (sb != null) begin
      sb.cycle = cycle;
      if (cycle >= trace_from && cycle < trace_to) begin
        $display("trace %0d rst %0d%0d ready p%0d h%0d f%0d valid p%0d h%0d f%0d out c%0d/%0d u%0d/%0d w%0d/%0d apb s%0d e%0d r%0d",
                 cycle, bus.rst_n, bus.presetn, bus.post_ready, bus.hdr_ready, bus.pay_ready,
                 bus.post_valid, bus.hdr_valid, bus.pay_valid, bus.cpl_valid, bus.cpl_ready,
                 bus.unx_valid, bus.unx_ready, bus.hwr_valid, bus.hwr_ready, bus.apb_psel, bus.apb_penable, bus.apb_pready);
        if (bus.post_valid && bus.post_ready) begin
          $display("trace %0d   posting key %018h any %0d%0d cookie %08h", cycle, bus.post_data[71:0], bus.post_data[72],
                   bus.post_data[73], bus.post_data[255:224]);
        end
        if (bus.hdr_valid && bus.hdr_ready) begin
          $display("trace %0d   header key %018h length %0d id %0d", cycle, bus.hdr_data[71:0], bus.hdr_data[95:72],
                   bus.hdr_data[119:96]);
        end
      end

      // no port takes a transfer while the core is in reset; under presetn alone a port can still take one at
      // the first edges after presetn falls, which the core processes like any other, and none later
      if (!bus.rst_n && (bus.post_ready || bus.hdr_ready || bus.pay_ready)) begin
        sb.error($sformatf("ready during core reset: post %0d header %0d payload %0d (presetn %0d)",
                           bus.post_ready, bus.hdr_ready, bus.pay_ready, bus.presetn));
      end
      if (bus.presetn) begin
        presetn_edges = 0;
      end else begin
        presetn_edges++;
        if ((presetn_edges > PRESETN_LAST_POST_EDGE && bus.post_ready) ||
            (presetn_edges > PRESETN_LAST_HEADER_EDGE && bus.hdr_ready) ||
            (presetn_edges > PRESETN_LAST_PAYLOAD_EDGE && bus.pay_ready)) begin
          sb.error($sformatf("ready at edge %0d after presetn fell: post %0d header %0d payload %0d",
                             presetn_edges, bus.post_ready, bus.hdr_ready, bus.pay_ready));
        end
        if (bus.rst_n) begin
          sb.presetn_transfers += int'(bus.post_valid && bus.post_ready) + int'(bus.hdr_valid && bus.hdr_ready) +
                                  int'(bus.pay_valid && bus.pay_ready);
        end
      end

      if (!bus.rst_n) begin
        core_reset_cycles++;
        if (core_reset_cycles > 16 && (bus.cpl_valid || bus.unx_valid || bus.hwr_valid)) begin
          sb.error($sformatf("output valid %0d cycles into the core reset: completion %0d unexpected %0d host write %0d",
                             core_reset_cycles, bus.cpl_valid, bus.unx_valid, bus.hwr_valid));
        end
        if (core_reset_cycles > 16) begin
          reset_seen = 1'b1;
        end
        cpl_held = 1'b0;
        unx_held = 1'b0;
        hwr_held = 1'b0;
      end else begin
        core_reset_cycles = 0;

        // outputs hold valid and data until taken
        if (cpl_held && (!bus.cpl_valid || bus.cpl_data != cpl_data_q)) begin
          sb.error("completion dropped or changed before it was taken");
        end
        if (unx_held && (!bus.unx_valid || bus.unx_data != unx_data_q)) begin
          sb.error("unexpected notification dropped or changed before it was taken");
        end
        if (hwr_held && (!bus.hwr_valid || {bus.hwr_last, bus.hwr_strb, bus.hwr_addr, bus.hwr_data} != hwr_word_q)) begin
          sb.error("host write dropped or changed before it was taken");
        end
        if (bus.cpl_valid && !cpl_held) begin
          cpl_since = cycle;
        end
        if (bus.unx_valid && !unx_held) begin
          unx_since = cycle;
        end
        cpl_held = bus.cpl_valid && !bus.cpl_ready;
        unx_held = bus.unx_valid && !bus.unx_ready;
        hwr_held = bus.hwr_valid && !bus.hwr_ready;
        cpl_data_q = bus.cpl_data;
        unx_data_q = bus.unx_data;
        hwr_word_q = {bus.hwr_last, bus.hwr_strb, bus.hwr_addr, bus.hwr_data};

        if (bus.hwr_valid && sb.hwr_first_armed) begin
          sb.hwr_first_cycle = cycle;
          sb.hwr_first_armed = 1'b0;
        end

        // host writes come before the notifications that follow them
        if (bus.hwr_valid && bus.hwr_ready) begin
          beat.addr = bus.hwr_addr;
          beat.strb = bus.hwr_strb;
          beat.data = bus.hwr_data;
          beat.last = bus.hwr_last;
          sb.count_write++;
          sb.on_write(beat);
        end

        cpl_take = bus.cpl_valid && bus.cpl_ready;
        unx_take = bus.unx_valid && bus.unx_ready;
        if (cpl_take && !cpl_is_return(bus.cpl_data)) begin
          sb.count_notify++;
        end
        if (unx_take) begin
          sb.count_notify++;
        end
        if (cpl_take && unx_take && !cpl_is_return(bus.cpl_data) && sb.head_unexpected()) begin
          sb.on_unexpected(bus.unx_data, unx_since, 1'b1, cpl_since);
          sb.on_completion(bus.cpl_data, cpl_since, 1'b0, 0);
        end else begin
          if (cpl_take) begin
            sb.on_completion(bus.cpl_data, cpl_since, bus.unx_valid, unx_since);
          end
          if (unx_take) begin
            sb.on_unexpected(bus.unx_data, unx_since, bus.cpl_valid && !cpl_is_return(bus.cpl_data) && !cpl_take, cpl_since);
          end
        end

        // the stream: a posting before a header of the same cycle
        if (bus.post_valid && bus.post_ready) begin
          sb.last_post_cycle = cycle;
          sb.count_post++;
          sb.on_posting(bus.post_data);
        end
        if (bus.hdr_valid && bus.hdr_ready) begin
          sb.last_header_cycle = cycle;
          sb.count_header++;
          sb.on_header(bus.hdr_data);
        end
        if (bus.pay_valid && bus.pay_ready) begin
          sb.count_flit++;
        end
      end

      // no beat is presented: last and strobes are 0, once the reset has acted
      if (reset_seen && !bus.hwr_valid && (bus.hwr_last || bus.hwr_strb != '0)) begin
        sb.error($sformatf("hwr_last %0d and hwr_strb %016h while hwr_valid is 0", bus.hwr_last, bus.hwr_strb));
      end

      // a failed run stops once it has enough to diagnose
      if (sb.errors >= sb.max_errors) begin
        $display("%0d errors, run stopped", sb.errors);
        $display("BENCH FAIL");
        $finish;
      end
    end
    cycle++;
  end

  // the input readies fall as soon as rst_n is asserted, and apb_pready as soon as presetn is, between edges
  // too; the host starts its count of unexpected notifications again with the core reset
  always @(negedge bus.rst_n) begin
    if (sb != null) begin
      sb.host_unexpected = 0;
    end
    #(1ps);
    if (sb != null) begin
      if (bus.post_ready || bus.hdr_ready || bus.pay_ready) begin
        sb.error("ready still high after rst_n fell");
      end
    end
  end

  always @(negedge bus.presetn) begin
    if (sb != null) begin
      sb.apb_reset();
    end
    #(1ps);
    if (sb != null) begin
      if (bus.apb_pready) begin
        sb.error("apb_pready still high after presetn fell");
      end
    end
  end

  always @(posedge bus.rst_n) begin
    if (sb != null) begin
      sb.core_reset();
    end
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 150000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns * 1ns);
    $display("ERROR watchdog: run still going after %0.0f ns in cycle %0d", limit_ns, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // reset and apb inputs follow the tests' drive values
  always @(drive_change) begin
    bus.rst_n = drive_rst_n;
    bus.presetn = drive_presetn;
    bus.apb_psel = drive_psel;
    bus.apb_penable = drive_penable;
    bus.apb_pwrite = drive_pwrite;
    bus.apb_paddr = drive_paddr;
    bus.apb_pwdata = drive_pwdata;
  end

  initial begin
    bus.rst_n = 1'b1;
    bus.presetn = 1'b1;
    bus.apb_psel = 1'b0;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = 1'b0;
    bus.apb_paddr = '0;
    bus.apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    model = new();
    sb = new(model);
    void'($value$plusargs("max_errors=%d", sb.max_errors));
    test = new(bus, sb, period_ns);
    u_post.stream = test.post_q;
    u_header.stream = test.header_q;
    u_payload.stream = test.payload_q;
    u_cpl_sink.control = test.cpl_sink;
    u_unx_sink.control = test.unx_sink;
    u_hwr_sink.control = test.hwr_sink;
    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    test.run(test_name);
  end

endmodule
