interface tme_tb_if (
  input logic clk,
  input logic pclk
);

  logic         rst_n;
  logic         presetn;
  logic         pay_valid;
  logic         pay_last;
  logic [511:0] pay_data;
  logic [512:0] pay_word;
  logic         pay_ready;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         hdr_ready;
  logic         unx_valid;
  logic [127:0] unx_data;
  logic         unx_ready;
  logic         post_valid;
  logic [255:0] post_data;
  logic         post_ready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_ready;
  logic         hwr_valid;
  logic         hwr_last;
  logic [511:0] hwr_data;
  logic [63:0]  hwr_addr;
  logic [63:0]  hwr_strb;
  logic         hwr_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  assign pay_last = pay_word[512];
  assign pay_data = pay_word[511:0];

endinterface
