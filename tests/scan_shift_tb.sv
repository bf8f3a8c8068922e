// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 32768;
    localparam real HALF_PERIOD = 5.0;

    // Chain figures from the plusargs
    int length [CHAINS];
    int invert [CHAINS];
    int domain [CHAINS];
    int pattern_bits;
    int failures;

    // Ports
    logic         clk;
    logic         axi_clk;
    logic         rst_n;
    logic         axi_rst_n;
    logic         hdr_valid;
    logic [127:0] hdr_data;
    logic         gnt_ready;
    logic         cpl_ready;
    logic         axi_awvalid;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bready;
    logic         axi_arvalid;
    logic [11:0]  axi_araddr;
    logic         axi_rready;
    logic         scan_en;
    logic [7:0]   scan_in;
    wire          hdr_ready;
    wire          gnt_valid;
    wire  [95:0]  gnt_data;
    wire          cpl_valid;
    wire  [63:0]  cpl_data;
    wire          axi_awready;
    wire          axi_wready;
    wire          axi_bvalid;
    wire  [1:0]   axi_bresp;
    wire          axi_arready;
    wire          axi_rvalid;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;
    wire  [7:0]   scan_out;

    malabor_gs dut (
        .clk(clk),
        .rst_n(rst_n),
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .hdr_valid(hdr_valid),
        .hdr_ready(hdr_ready),
        .hdr_data(hdr_data),
        .gnt_valid(gnt_valid),
        .gnt_ready(gnt_ready),
        .gnt_data(gnt_data),
        .cpl_valid(cpl_valid),
        .cpl_ready(cpl_ready),
        .cpl_data(cpl_data),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr(axi_awaddr),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_bresp(axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr(axi_araddr),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Bits driven into each chain, by cycle
    bit history [CHAINS][MAX_CYCLES];
    int unsigned lfsr [CHAINS];

    function automatic bit next_bit(int chain);
        lfsr[chain] ^= lfsr[chain] << 13;
        lfsr[chain] ^= lfsr[chain] >> 17;
        lfsr[chain] ^= lfsr[chain] << 5;
        return lfsr[chain][0];
    endfunction

    // Shift every chain of the running clocks and compare its output
    // Bit t enters at rising edge t and reaches scan_out after edge
    // t + length - 1, inverted once for each inversion on the chain.
    task automatic shift_phase(string name, bit run_clk, bit run_axi_clk, int seed);
        bit active [CHAINS];
        int checked [CHAINS];
        int mismatches [CHAINS];
        int cycles;
        int longest;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            active[chain] = domain[chain] == 0 ? run_clk : run_axi_clk;
            checked[chain] = 0;
            mismatches[chain] = 0;
            lfsr[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
            if (active[chain] && length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + pattern_bits;
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift: FAIL, %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
        $display("scan_shift: phase %s, %0d cycles", name, cycles);

        for (int cycle = 0; cycle < cycles; cycle++) begin

            // Drive the next bit while the clocks are low
            for (int chain = 0; chain < CHAINS; chain++) begin
                history[chain][cycle] = next_bit(chain);
                scan_in[chain] = history[chain][cycle];
            end

            // Pulse the running clocks
            #(HALF_PERIOD);
            clk = run_clk;
            axi_clk = run_axi_clk;
            #(HALF_PERIOD);
            clk = 1'b0;
            axi_clk = 1'b0;

            // Compare each output with the bit that entered a chain's length earlier
            for (int chain = 0; chain < CHAINS; chain++) begin
                int entered;
                bit expected;

                entered = cycle - length[chain] + 1;
                if (!active[chain] || entered < 0) begin
                    continue;
                end
                expected = history[chain][entered] ^ invert[chain][0];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 3) begin
                        $display("scan_shift: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end
                end
            end
        end

        // Report each chain of the phase
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!active[chain]) begin
                continue;
            end
            $display("scan_shift: phase %s, chain %0d on %0s, %0d flops, %0s: %0d bits checked, %0d mismatches",
                     name, chain, domain[chain] == 0 ? "clk" : "axi_clk", length[chain],
                     invert[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] < pattern_bits) begin
                failures++;
            end
        end
    endtask

    initial begin
        string clock_name;

        // Read the chain figures
        failures = 0;
        if (!$value$plusargs("pattern=%d", pattern_bits)) begin
            pattern_bits = 256;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
                !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
                $display("scan_shift: FAIL, no length, inversion or clock given for chain %0d", chain);
                $fatal(1);
            end
            if (clock_name != "clk" && clock_name != "axi_clk") begin
                $display("scan_shift: FAIL, chain %0d has the unknown clock %s", chain, clock_name);
                $fatal(1);
            end
            domain[chain] = clock_name == "clk" ? 0 : 1;
        end

        // Hold the functional inputs still and enable shift
        clk = 1'b0;
        axi_clk = 1'b0;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        hdr_valid = 1'b0;
        hdr_data = '0;
        gnt_ready = 1'b0;
        cpl_ready = 1'b0;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b0;
        scan_en = 1'b1;
        scan_in = '0;
        #(HALF_PERIOD);

        // Shift with both clocks, then with each clock alone
        shift_phase("both clocks", 1'b1, 1'b1, 1);
        shift_phase("clk alone", 1'b1, 1'b0, 2);
        shift_phase("axi_clk alone", 1'b0, 1'b1, 3);

        if (failures != 0) begin
            $display("scan_shift: shift FAIL, %0d chain runs failed", failures);
            $fatal(1);
        end
        $display("scan_shift: shift PASS");
        $finish;
    end

endmodule
