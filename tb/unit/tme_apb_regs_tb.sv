`timescale 1ns/1ps

module tme_apb_regs_tb;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         core_rst_n_apb;
  logic         apb_rst_n_core;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         cfg_valid;
  logic         cfg_ring_enable;
  logic [63:0]  cfg_ring_base;
  logic [4:0]   cfg_ring_size_log2;
  logic [31:0]  cfg_ring_rdptr;
  logic         ovf_clear_valid;
  logic [15:0]  ovf_clear_count;
  logic         inject_valid;
  logic [2:0]   inject_unit;
  logic [5:0]   inject_set;
  logic [2:0]   inject_way;
  logic [127:0] inject_mask;
  logic         sts_overflow;
  logic         sts_clear_refused;
  logic         sts_flushing;
  logic [15:0]  sts_returned;
  logic [31:0]  sts_ring_wrptr;
  logic         sts_ring_full;
  logic [31:0]  counters [8];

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

  tme_apb_regs dut (
    .clk                 (clk),
    .pclk                (pclk),
    .scan_en             (1'b0),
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
    .sts_flushing        (sts_flushing),
    .sts_returned        (sts_returned),
    .sts_ring_wrptr      (sts_ring_wrptr),
    .sts_ring_full       (sts_ring_full),
    .cnt_headers         (counters[0]),
    .cnt_matched         (counters[1]),
    .cnt_unexpected      (counters[2]),
    .cnt_postings        (counters[3]),
    .cnt_ecc_corrected   (counters[4]),
    .cnt_ecc_uncorrected (counters[5]),
    .cnt_discard         (counters[6]),
    .cnt_length_error    (counters[7])
  );

  // clocks: 1 ns core, about 10 ns apb with a drifting phase
  real apb_half_period;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    apb_half_period = 5.013;
    #0.31;
    forever #(apb_half_period) pclk = !pclk;
  end

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $display("BENCH FAIL %0t: %s", $time, message);
    end
  endtask

  // reference copy of the configuration registers
  logic        model_enable;
  logic [63:0] model_base;
  logic [4:0]  model_size_log2;
  logic [31:0] model_rdptr;
  bit          config_check;

  task automatic model_defaults();
    model_enable = 1'b0;
    model_base = '0;
    model_size_log2 = '0;
    model_rdptr = '0;
  endtask

  // the core copy always equals the registers once settled, and cfg_valid is low in either reset
  int valid_while_reset;
  int mismatches;

  always @(posedge clk) begin
    if (config_check && cfg_valid
        && (cfg_ring_enable !== model_enable || cfg_ring_base !== model_base
            || cfg_ring_size_log2 !== model_size_log2 || cfg_ring_rdptr !== model_rdptr)) begin
      mismatches++;
      if (mismatches < 5) begin
        fail($sformatf("core copy base %h rdptr %h enable %b size %0d, registers base %h rdptr %h enable %b size %0d",
                       cfg_ring_base, cfg_ring_rdptr, cfg_ring_enable, cfg_ring_size_log2, model_base, model_rdptr,
                       model_enable, model_size_log2));
      end
    end
  end

  // raw resets seen for three core cycles must have cleared cfg_valid
  logic [2:0] reset_history;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], !(rst_n && presetn)};
    if (&reset_history && cfg_valid) begin
      valid_while_reset++;
      if (valid_while_reset < 5) begin
        fail("cfg_valid high during a reset");
      end
    end
  end

  // no transfer is accepted while presetn is low
  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_pready !== 1'b0) begin
      fail("pready high during presetn");
    end
  end

  // requests seen in the core domain
  int          ovf_pulses;
  logic [15:0] ovf_counts [$];
  int          inject_pulses;

  always @(posedge clk) begin
    if (ovf_clear_valid === 1'b1) begin
      ovf_pulses++;
      ovf_counts.push_back(ovf_clear_count);
    end
    if (inject_valid === 1'b1) begin
      inject_pulses++;
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no pready for address %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h: pslverr %b", address, error));
    end
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] expected, bit expect_error = 1'b0);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error !== expect_error || value !== expected) begin
      fail($sformatf("read %h: %h pslverr %b, expected %h pslverr %b", address, value, error, expected,
                     expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, '0, value, error);
  endtask

  // configuration writes, kept in the model
  task automatic write_config(logic [63:0] base, logic [31:0] rdptr, logic enable, logic [4:0] size_log2);
    config_check = 1'b0;
    apb_write(12'h010, base[31:0]);
    apb_write(12'h014, base[63:32]);
    apb_write(12'h01C, rdptr);
    apb_write(12'h018, {19'd0, size_log2, 7'd0, enable});
    model_base = {base[63:6], 6'd0};
    model_rdptr = rdptr;
    model_enable = enable;
    model_size_log2 = size_log2;
    #300;
    config_check = 1'b1;
  endtask

  task automatic settle();
    #400;
  endtask

  task automatic set_status(int salt);
    sts_overflow = salt[0];
    sts_clear_refused = salt[1];
    sts_ring_full = salt[2];
    sts_flushing = salt[3];
    sts_returned = 16'(salt * 7 + 3);
    sts_ring_wrptr = 32'(salt) * 32'h0101_0101;
    for (int index = 0; index < 8; index++) begin
      counters[index] = 32'(salt) * 32'h0001_0003 + 32'(index);
    end
  endtask

  task automatic check_status();
    apb_read_check(12'h004, {27'd0, sts_flushing, sts_ring_full, cfg_valid, sts_clear_refused, sts_overflow});
    apb_read_check(12'h00C, {16'd0, sts_returned});
    apb_read_check(12'h020, sts_ring_wrptr);
    for (int index = 0; index < 7; index++) begin
      apb_read_check(12'h030 + 12'(4 * index), counters[index]);
    end
  endtask

  // every register: reset value, write and read back
  task automatic run_registers();
    logic [31:0] value;
    config_check = 1'b0;
    apb_read_check(12'h000, 32'h544D_4501);
    apb_read_check(12'h008, 32'd0);
    apb_read_check(12'h010, 32'd0);
    apb_read_check(12'h014, 32'd0);
    apb_read_check(12'h018, 32'd0);
    apb_read_check(12'h01C, 32'd0);
    apb_read_check(12'h050, 32'd0);
    apb_read_check(12'h054, 32'd0);
    apb_read_check(12'h058, 32'd0);
    apb_read_check(12'h05C, 32'd0);
    apb_read_check(12'h060, 32'd0);
    apb_read_check(12'h064, 32'd0);

    // read-write registers keep their own fields
    apb_write(12'h010, 32'hFFFF_FFFF);
    apb_read_check(12'h010, 32'hFFFF_FFC0);
    apb_write(12'h014, 32'hA5A5_5A5A);
    apb_read_check(12'h014, 32'hA5A5_5A5A);
    apb_write(12'h018, 32'hFFFF_FFFF);
    apb_read_check(12'h018, 32'h0000_1F01);
    apb_write(12'h01C, 32'h1234_5678);
    apb_read_check(12'h01C, 32'h1234_5678);
    apb_write(12'h050, 32'hFFFF_FFFF);
    apb_read_check(12'h050, 32'h0007_3F07);
    apb_write(12'h054, 32'hFFFF_FFFF);
    apb_read_check(12'h054, 32'h0000_017F);
    apb_write(12'h058, 32'hFFFF_FFFF);
    apb_read_check(12'h058, 32'h0000_017F);
    apb_write(12'h064, 32'hFFFF_FFFF);
    apb_read_check(12'h064, 32'h0000_001F);
    apb_write(12'h064, 32'h0000_0000);
    apb_write(12'h050, 32'h0000_0000);
    apb_write(12'h054, 32'h0000_0000);
    apb_write(12'h058, 32'h0000_0000);
    model_base = 64'hA5A5_5A5A_FFFF_FFC0;
    model_rdptr = 32'h1234_5678;
    model_enable = 1'b1;
    model_size_log2 = 5'd31;
    settle();
    config_check = 1'b1;

    // read-only registers ignore writes, unmapped addresses answer with an error
    apb_write(12'h000, 32'h0);
    apb_read_check(12'h000, 32'h544D_4501);
    apb_write(12'h030, 32'h0);
    apb_write(12'h024, 32'h1, 1'b1);
    apb_read_check(12'h024, 32'h0, 1'b1);
    apb_read_check(12'h04C, 32'h0, 1'b1);
    apb_read_check(12'h068, 32'h0, 1'b1);
    apb_read_check(12'hFFC, 32'h0, 1'b1);

    // status bundle
    set_status(5);
    settle();
    check_status();
    set_status(6);
    settle();
    check_status();
    apb_read(12'h004, value);
    if (value[2] !== 1'b1) begin
      fail("STATUS.cfg_valid not set");
    end
  endtask

  // configuration, overflow clear and injection crossings
  task automatic run_crossings();
    int pulses_before;
    write_config(64'h0000_1234_5678_9AC0, 32'h0000_0010, 1'b1, 5'd12);
    settle();
    if (cfg_valid !== 1'b1) begin
      fail("cfg_valid low after a configuration write");
    end

    // each overflow-clear write gives exactly one request with its count, in order
    pulses_before = ovf_pulses;
    ovf_counts.delete();
    apb_write(12'h008, 32'h0000_BEEF);
    apb_write(12'h008, 32'h0000_0001);
    apb_write(12'h008, 32'hFFFF_0002);
    settle();
    if (ovf_pulses - pulses_before != 3) begin
      fail($sformatf("%0d overflow-clear requests for 3 writes", ovf_pulses - pulses_before));
    end else if (ovf_counts[0] != 16'hBEEF || ovf_counts[1] != 16'h0001 || ovf_counts[2] != 16'h0002) begin
      fail($sformatf("overflow-clear counts %h %h %h", ovf_counts[0], ovf_counts[1], ovf_counts[2]));
    end

    // injection takes the target and bits of the moment of the write
    pulses_before = inject_pulses;
    apb_write(12'h050, {13'd0, 3'd5, 2'd0, 6'd33, 5'd0, 3'd4});
    apb_write(12'h054, {23'd0, 1'b1, 1'b0, 7'd3});
    apb_write(12'h058, {23'd0, 1'b1, 1'b0, 7'd127});
    apb_write(12'h05C, 32'h0000_0001);
    apb_write(12'h050, 32'h0);
    apb_write(12'h05C, 32'h0000_0000);
    settle();
    if (inject_pulses - pulses_before != 1) begin
      fail($sformatf("%0d injection requests for one write", inject_pulses - pulses_before));
    end
    if (inject_unit !== 3'd4 || inject_set !== 6'd33 || inject_way !== 3'd5
        || inject_mask !== ((128'd1 << 3) | (128'd1 << 127))) begin
      fail($sformatf("injection unit %0d set %0d way %0d mask %h", inject_unit, inject_set, inject_way, inject_mask));
    end
    apb_write(12'h058, {23'd0, 1'b0, 1'b0, 7'd9});
    apb_write(12'h05C, 32'h0000_0001);
    settle();
    if (inject_mask !== (128'd1 << 3)) begin
      fail($sformatf("single-bit injection mask %h", inject_mask));
    end
  endtask

  // interrupt causes from bundle changes
  task automatic run_interrupts();
    set_status(8);
    sts_overflow = 1'b0;
    settle();
    apb_write(12'h060, 32'h1F);
    apb_read_check(12'h060, 32'h0);
    apb_write(12'h064, 32'h04);
    counters[4] = counters[4] + 1;
    counters[6] = counters[6] + 1;
    settle();
    apb_read_check(12'h060, 32'h0000_000A);
    if (apb_irq !== 1'b0) begin
      fail("interrupt without an enabled cause");
    end
    counters[5] = counters[5] + 1;
    counters[7] = counters[7] + 1;
    sts_overflow = 1'b1;
    settle();
    apb_read_check(12'h060, 32'h0000_001F);
    if (apb_irq !== 1'b1) begin
      fail("enabled cause gives no interrupt");
    end
    apb_write(12'h060, 32'h0000_0004);
    apb_read_check(12'h060, 32'h0000_001B);
    if (apb_irq !== 1'b0) begin
      fail("interrupt stays after its cause was cleared");
    end
    apb_write(12'h060, 32'h1F);
    apb_write(12'h064, 32'h0);
  endtask

  // one reset alone, asserted at a given offset, held for its minimum length
  task automatic pulse_reset(bit core, bit apb, real offset);
    #(offset);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
      config_check = 1'b0;
      model_defaults();
    end
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    #3;
    config_check = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int pulses_before;

    // each reset alone at every nanosecond of a configuration transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 60; offset++) begin
        write_config(64'h0000_00AB_0000_1000 + 64'(offset) * 64'h40, 32'(offset), 1'b1, 5'(offset % 21));
        pulse_reset(kind != 1, kind != 0, real'(offset) + 0.37);
        settle();
        if (cfg_valid !== 1'b1) begin
          fail($sformatf("no fresh configuration copy after reset kind %0d at offset %0d", kind, offset));
        end
      end
    end

    // presetn alone: the core keeps its whole copy while cfg_valid is low and then takes the
    // default copy in one step, one cycle before cfg_valid rises
    for (int offset = 0; offset < 12; offset++) begin
      logic [63:0] old_base;
      logic [31:0] old_rdptr;
      bit          is_old;
      bit          is_default;
      int          default_cycles;
      bit          mixed;
      old_base = 64'h0000_0080_0000_0000 + 64'(offset) * 64'h1_0000_0040;
      old_rdptr = 32'h1234_0000 + 32'(offset);
      write_config(old_base, old_rdptr, 1'b1, 5'd16);
      settle();
      default_cycles = 0;
      mixed = 1'b0;
      config_check = 1'b0;
      #(real'(offset) * 3.1 + 0.29);
      presetn = 1'b0;
      fork
        begin
          #200;
          presetn = 1'b1;
        end
        begin
          repeat (2) @(posedge clk);
          #0.1;
          if (cfg_valid !== 1'b0) begin
            fail("cfg_valid still high two core cycles into presetn");
          end
          while (cfg_valid !== 1'b1) begin
            is_old = cfg_ring_enable === 1'b1 && cfg_ring_base === old_base && cfg_ring_size_log2 === 5'd16
                     && cfg_ring_rdptr === old_rdptr;
            is_default = cfg_ring_enable === 1'b0 && cfg_ring_base === '0 && cfg_ring_size_log2 === '0
                         && cfg_ring_rdptr === '0;
            if (is_default) begin
              default_cycles++;
            end else if (!is_old || default_cycles != 0) begin
              mixed = 1'b1;
            end
            @(posedge clk);
            #0.1;
          end
        end
      join
      if (mixed || default_cycles > 1) begin
        fail($sformatf("presetn alone at offset %0d: copy not held whole until the default one (%0d cycles of default)",
                       offset, default_cycles));
      end
      if (cfg_ring_enable !== 1'b0 || cfg_ring_base !== '0 || cfg_ring_size_log2 !== '0 || cfg_ring_rdptr !== '0) begin
        fail($sformatf("presetn alone at offset %0d: copy not the default one when cfg_valid rose", offset));
      end
      model_defaults();
      settle();
      config_check = 1'b1;
    end

    // a reset in the middle of an apb write: presetn drops pready, the register stays at its default
    config_check = 1'b0;
    fork
      begin
        apb_write(12'h01C, 32'hCAFE_0001);
      end
      begin
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        model_defaults();
        #200;
        presetn = 1'b1;
      end
    join
    settle();
    apb_read(12'h01C, value);
    if (value !== 32'h0 && value !== 32'hCAFE_0001) begin
      fail($sformatf("RING_RDPTR %h after a write cut by presetn", value));
    end
    model_rdptr = value;
    settle();
    config_check = 1'b1;

    // rst_n alone keeps the registers and drops a request written while the core is in reset
    write_config(64'h0000_0000_0BAD_0000, 32'h77, 1'b1, 5'd4);
    pulses_before = ovf_pulses;
    fork
      begin
        apb_write(12'h008, 32'h0000_0042);
      end
      begin
        #2;
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
      end
    join
    settle();
    if (ovf_pulses != pulses_before) begin
      fail("overflow-clear request written during a core reset reached the core");
    end
    apb_read_check(12'h01C, 32'h77);
    apb_read_check(12'h018, 32'h0000_0401);

    // an access in the first apb cycle after each reset ends
    rst_n = 1'b0;
    #200;
    @(negedge pclk);
    rst_n = 1'b1;
    apb_read_check(12'h01C, 32'h77);
    presetn = 1'b0;
    config_check = 1'b0;
    model_defaults();
    #200;
    @(negedge pclk);
    presetn = 1'b1;
    apb_write(12'h01C, 32'h0000_0099);
    model_rdptr = 32'h99;
    settle();
    config_check = 1'b1;
    apb_read_check(12'h01C, 32'h0000_0099);
    apb_read_check(12'h018, 32'h0);

    // both resets together
    write_config(64'h0000_0001_0000_0040, 32'h5, 1'b1, 5'd2);
    pulse_reset(1'b1, 1'b1, 0.5);
    settle();
    apb_read_check(12'h010, 32'h0);
    set_status(9);
    settle();
    check_status();
  endtask

  // one access presented through presetn alone: its setup phase lies in the reset, or in the apb
  // cycle before presetn falls (early); the access completes after the release
  task automatic held_access(bit write, logic [11:0] address, logic [31:0] data, bit early,
                             output logic [31:0] read_data, output logic error);
    config_check = 1'b0;
    model_defaults();
    if (!early) begin
      presetn = 1'b0;
      #23;
    end
    fork
      apb_access(write, address, data, read_data, error);
      begin
        if (early) begin
          wait (apb_psel === 1'b1);
          @(posedge pclk);
          #1.3;
          presetn = 1'b0;
        end
        #227;
        presetn = 1'b1;
      end
    join
    settle();
    config_check = 1'b1;
  endtask

  task automatic run_held();
    logic [31:0] value;
    logic        error;
    int          pulses_before;
    for (int early = 0; early < 2; early++) begin
      string name;
      name = early ? "setup phase before presetn" : "setup phase during presetn";

      // an overflow clear and an injection reach the core once each, the injection with the
      // target registers at their defaults
      pulses_before = ovf_pulses;
      ovf_counts.delete();
      held_access(1'b1, 12'h008, 32'h0000_5A3C + 32'(early), early[0], value, error);
      if (ovf_pulses - pulses_before != 1) begin
        fail($sformatf("%s: %0d overflow-clear requests for one held write", name, ovf_pulses - pulses_before));
      end else if (ovf_counts[0] != 16'h5A3C + 16'(early)) begin
        fail($sformatf("%s: overflow-clear count %h", name, ovf_counts[0]));
      end
      apb_write(12'h050, {13'd0, 3'd1, 2'd0, 6'd17, 5'd0, 3'd2});
      apb_write(12'h054, {23'd0, 1'b1, 1'b0, 7'd11});
      apb_write(12'h05C, 32'h0000_0001);
      settle();
      pulses_before = inject_pulses;
      held_access(1'b1, 12'h05C, 32'h0000_0001, early[0], value, error);
      if (inject_pulses - pulses_before != 1) begin
        fail($sformatf("%s: %0d injection requests for one held write", name, inject_pulses - pulses_before));
      end else if (inject_unit !== 3'd0 || inject_set !== 6'd0 || inject_way !== 3'd0 || inject_mask !== '0) begin
        fail($sformatf("%s: injection unit %0d set %0d way %0d mask %h, expected the defaults", name, inject_unit,
                       inject_set, inject_way, inject_mask));
      end

      // a read returns the register's value, and an unmapped address its error
      held_access(1'b0, 12'h000, 32'd0, early[0], value, error);
      if (value !== 32'h544D_4501 || error !== 1'b0) begin
        fail($sformatf("%s: held read of ID gives %h pslverr %b", name, value, error));
      end
      held_access(1'b0, 12'h024, 32'd0, early[0], value, error);
      if (error !== 1'b1) begin
        fail($sformatf("%s: held read of an unmapped address gives pslverr %b", name, error));
      end
    end
  endtask

  string test;

  initial begin
    errors = 0;
    mismatches = 0;
    valid_while_reset = 0;
    ovf_pulses = 0;
    inject_pulses = 0;
    config_check = 1'b0;
    reset_history = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    set_status(1);
    model_defaults();
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #250;
    rst_n = 1'b1;
    presetn = 1'b1;
    settle();
    config_check = 1'b1;
    if (cfg_valid !== 1'b1) begin
      fail("no configuration copy after the first reset");
    end

    if (test == "all" || test == "registers") begin
      run_registers();
    end
    if (test == "all" || test == "crossings") begin
      run_crossings();
      run_interrupts();
    end
    if (test == "all" || test == "resets") begin
      run_resets();
    end
    if (test == "all" || test == "held") begin
      run_held();
    end

    settle();
    $display("%s: %0d overflow-clear requests, %0d injections, %0d copy mismatches", test, ovf_pulses, inject_pulses,
             mismatches);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
