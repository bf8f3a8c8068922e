// Testbench signals of Malabor-GS

interface gs_bench_if;

  // Clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  longint cycle;
  longint axi_cycle;

  // Header link
  logic hdr_valid;
  logic hdr_ready;
  logic [127:0] hdr_data;

  // Grant link
  logic gnt_valid;
  logic gnt_ready;
  logic [95:0] gnt_data;

  // Completion link
  logic cpl_valid;
  logic cpl_ready;
  logic [63:0] cpl_data;

  // AXI4-Lite
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Scan
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

endinterface
