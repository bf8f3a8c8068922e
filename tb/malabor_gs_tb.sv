// Malabor-GS testbench

module malabor_gs_tb;

  import gs_bench_pkg::*;

  gs_bench_if bus ();
  gs_bench bench;
  real period_ns;

  // Inputs of the design
  logic rst_n;
  logic axi_rst_n;
  logic hdr_valid;
  logic [127:0] hdr_data;
  logic gnt_ready;
  logic cpl_ready;
  logic axi_awvalid;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bready;
  logic axi_arvalid;
  logic [11:0] axi_araddr;
  logic axi_rready;
  logic scan_en;
  logic [7:0] scan_in;

  malabor_gs dut (
    .clk         (bus.clk),
    .rst_n       (rst_n),
    .axi_clk     (bus.axi_clk),
    .axi_rst_n   (axi_rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (bus.hdr_ready),
    .hdr_data    (hdr_data),
    .gnt_valid   (bus.gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_data    (bus.gnt_data),
    .cpl_valid   (bus.cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (bus.cpl_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (bus.axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (bus.axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (bus.axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (bus.axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (bus.axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (bus.axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (bus.axi_rdata),
    .axi_rresp   (bus.axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (bus.scan_out)
  );

  // Copy the interface's inputs to the design
  task automatic drive_inputs();
    rst_n = bus.rst_n;
    axi_rst_n = bus.axi_rst_n;
    hdr_valid = bus.hdr_valid;
    hdr_data = bus.hdr_data;
    gnt_ready = bus.gnt_ready;
    cpl_ready = bus.cpl_ready;
    axi_awvalid = bus.axi_awvalid;
    axi_awaddr = bus.axi_awaddr;
    axi_wvalid = bus.axi_wvalid;
    axi_wdata = bus.axi_wdata;
    axi_wstrb = bus.axi_wstrb;
    axi_bready = bus.axi_bready;
    axi_arvalid = bus.axi_arvalid;
    axi_araddr = bus.axi_araddr;
    axi_rready = bus.axi_rready;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
  endtask

  // The classes write the interface just after rising edges, and the
  // simulator does not wake gates outside a process for such writes. Copy
  // the inputs here instead, at each falling edge of clk, half a cycle
  // before either clock rises again.
  always @(negedge bus.clk) begin
    drive_inputs();
  end

  // Clocks, axi_clk rising on every other clk rising edge
  initial begin
    string text;
    bit axi_phase;
    period_ns = 1.2048;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    bus.clk = 0;
    bus.axi_clk = 0;
    bus.cycle = 0;
    bus.axi_cycle = 0;
    axi_phase = 0;
    forever begin
      #(period_ns / 2.0);
      bus.cycle = bus.cycle + 1;
      if (!axi_phase) begin
        bus.axi_cycle = bus.axi_cycle + 1;
      end
      bus.clk = 1;
      bus.axi_clk = !axi_phase;
      axi_phase = !axi_phase;
      #(period_ns / 2.0);
      bus.clk = 0;
    end
  end

  // Hold the inputs idle, then run
  initial begin
    bus.rst_n = 0;
    bus.axi_rst_n = 0;
    bus.hdr_valid = 0;
    bus.hdr_data = 0;
    bus.gnt_ready = 1;
    bus.cpl_ready = 1;
    bus.axi_awvalid = 0;
    bus.axi_awaddr = 0;
    bus.axi_wvalid = 0;
    bus.axi_wdata = 0;
    bus.axi_wstrb = 0;
    bus.axi_bready = 0;
    bus.axi_arvalid = 0;
    bus.axi_araddr = 0;
    bus.axi_rready = 0;
    bus.scan_en = 0;
    bus.scan_in = 0;
    drive_inputs();
    bench = new(bus);
    bench.run();
  end

endmodule
