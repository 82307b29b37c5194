class tme_apb_driver;

  virtual tme_tb_if vif;
  int unsigned      timeout;
  bit               busy;

  function new(virtual tme_tb_if vif);
    this.vif = vif;
    timeout = 100;
    busy = 1'b0;
  endfunction

  // one access, signals change at the falling edge; ok is 0 when presetn cut it off or pready never came
  task access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
              output logic [31:0] read_data, output bit ok, output bit slverr, input bit now = 1'b0);
    int unsigned waited;
    ok = 1'b0;
    slverr = 1'b0;
    read_data = '0;
    while (busy) begin
      @(negedge vif.pclk);
    end
    busy = 1'b1;

    // now: the setup phase starts at once, for an access in the first cycle after presetn
    if (!now) begin
      @(negedge vif.pclk);
    end
    drive_psel = 1'b1;
    drive_penable = 1'b0;
    drive_pwrite = write;
    drive_paddr = address;
    drive_pwdata = write_data;
    -> drive_change;
    @(negedge vif.pclk);
    drive_penable = 1'b1;
    -> drive_change;
    waited = 0;
    forever begin
      @(posedge vif.pclk);
      if (!vif.presetn && !now) begin
        break;
      end
      if (seen_apb_pready && vif.presetn) begin
        ok = 1'b1;
        read_data = seen_apb_prdata;
        slverr = seen_apb_pslverr;
        break;
      end
      waited++;
      if (waited >= timeout) begin
        break;
      end
    end
    @(negedge vif.pclk);
    drive_psel = 1'b0;
    drive_penable = 1'b0;
    drive_pwrite = 1'b0;
    -> drive_change;
    busy = 1'b0;
  endtask

endclass
