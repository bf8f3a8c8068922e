// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

    localparam real HALF_PERIOD = 0.6024;
    localparam int RESET_CYCLES = 16;
    localparam int CYCLES_AFTER_RESET = 700;
    localparam int CLEAR_LIMIT = 1000;
    localparam int HEADERS = 8;
    localparam int OUTPUTS = 16;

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

    // Clocks, axi_clk rising on every other clk rising edge
    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(HALF_PERIOD);
            clk = 1'b0;
        end
    end

    // Control outputs by name
    wire [OUTPUTS - 1:0] controls = {scan_out, axi_rvalid, axi_arready, axi_bvalid, axi_wready,
                                     axi_awready, cpl_valid, gnt_valid, hdr_ready};

    function automatic string control_name(int index);
        string names [8] = '{"hdr_ready", "gnt_valid", "cpl_valid", "axi_awready",
                             "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};
        return index < 8 ? names[index] : $sformatf("scan_out[%0d]", index - 8);
    endfunction

    // Count unknown control outputs at every falling edge once the resets have ended
    bit checking;
    int cycle;
    int samples;
    int unknown [OUTPUTS];
    int grants;
    int completions;
    int timeouts;

    always @(negedge clk) begin
        cycle++;
        if (checking) begin
            samples++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(controls[index])) begin
                    unknown[index]++;
                    if (unknown[index] <= 3) begin
                        $display("four_state: %s is %b at cycle %0d", control_name(index), controls[index], cycle);
                    end
                end
            end
            if (gnt_valid === 1'b1) begin
                grants++;
            end
            if (cpl_valid === 1'b1) begin
                completions++;
            end
        end
    end

    // Wait for the falling edge before an axi_clk rising edge
    task automatic axi_edge();
        do begin
            @(negedge clk);
        end while (axi_clk !== 1'b0);
    endtask

    // Read one register
    task automatic axi_read(logic [11:0] address, string name);
        int waited;

        axi_edge();
        axi_arvalid = 1'b1;
        axi_araddr = address;
        waited = 0;
        while (axi_arready !== 1'b1 && waited < 64) begin
            axi_edge();
            waited++;
        end
        axi_edge();
        axi_arvalid = 1'b0;
        while (axi_rvalid !== 1'b1 && waited < 64) begin
            axi_edge();
            waited++;
        end
        if (waited >= 64) begin
            $display("four_state: the read of %s was not answered in 64 cycles", name);
            timeouts++;
        end else begin
            $display("four_state: read %s = 0x%h, response %b", name, axi_rdata, axi_rresp);
        end
        axi_edge();
    endtask

    // Write one register
    task automatic axi_write(logic [11:0] address, logic [31:0] data, string name);
        int waited;

        axi_edge();
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hf;
        waited = 0;
        while ((axi_awvalid || axi_wvalid) && waited < 64) begin
            if (axi_awready === 1'b1 || axi_wready === 1'b1) begin
                bit address_taken;
                bit data_taken;

                address_taken = axi_awready === 1'b1;
                data_taken = axi_wready === 1'b1;
                axi_edge();
                if (address_taken) begin
                    axi_awvalid = 1'b0;
                end
                if (data_taken) begin
                    axi_wvalid = 1'b0;
                end
            end else begin
                axi_edge();
                waited++;
            end
        end
        while (axi_bvalid !== 1'b1 && waited < 64) begin
            axi_edge();
            waited++;
        end
        if (waited >= 64) begin
            $display("four_state: the write of %s was not answered in 64 cycles", name);
            timeouts++;
        end else begin
            $display("four_state: wrote %s = 0x%h, response %b", name, data, axi_bresp);
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_edge();
    endtask

    // Offer one header event and wait for its transfer
    task automatic send_header(int slot, int sender);
        int waited;

        @(negedge clk);
        hdr_valid = 1'b1;
        hdr_data = '0;
        hdr_data[10:0] = slot;
        hdr_data[20:11] = sender;
        hdr_data[44:21] = 24'd0;
        hdr_data[60:45] = 16'd128;
        hdr_data[84:61] = 24'd16384;
        waited = 0;
        while (hdr_ready !== 1'b1 && waited < 64) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= 64) begin
            $display("four_state: header of slot %0d was not taken in 64 cycles", slot);
            timeouts++;
        end
        @(negedge clk);
        hdr_valid = 1'b0;
    endtask

    initial begin
        int clear_cycles;
        int failed;

        // Hold every input at a known value and both resets asserted
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        hdr_valid = 1'b0;
        hdr_data = '0;
        gnt_ready = 1'b1;
        cpl_ready = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b1;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        checking = 1'b0;
        $display("four_state: both resets for %0d clk cycles, from unknown state", RESET_CYCLES);
        repeat (RESET_CYCLES) begin
            @(negedge clk);
        end

        // Release both resets and check from here on
        axi_edge();
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        checking = 1'b1;
        $display("four_state: resets released at cycle %0d", cycle);

        // Wait for the SRAM clear
        clear_cycles = 0;
        while (hdr_ready !== 1'b1 && clear_cycles < CLEAR_LIMIT) begin
            @(negedge clk);
            clear_cycles++;
        end
        if (hdr_ready !== 1'b1) begin
            $display("four_state: hdr_ready did not rise in %0d cycles, so no traffic was sent", CLEAR_LIMIT);
            timeouts++;
        end else begin
            $display("four_state: hdr_ready rose %0d cycles after the resets", clear_cycles);

            // Run a little traffic through the links and the registers
            for (int index = 0; index < HEADERS; index++) begin
                send_header(16 * index + 3, 40 + index);
            end
            $display("four_state: sent %0d header events", HEADERS);
            axi_read(12'h000, "ID");
            axi_read(12'h008, "STATUS");
            axi_write(12'h018, 32'd4000, "DELAY_LIMIT");
            axi_read(12'h040, "HEADERS");
        end

        // Run out the rest of the cycles
        while (cycle < RESET_CYCLES + CYCLES_AFTER_RESET) begin
            @(negedge clk);
        end
        $display("four_state: %0d cycles after the resets, %0d with gnt_valid and %0d with cpl_valid high",
                 samples, grants, completions);

        // Judge every control output
        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("four_state: %s unknown in %0d of %0d samples", control_name(index), unknown[index], samples);
            if (unknown[index] != 0) begin
                failed++;
            end
        end
        if (failed != 0 || timeouts != 0 || samples == 0) begin
            $display("four_state: FAIL, %0d outputs were unknown and %0d steps timed out", failed, timeouts);
            $fatal(1);
        end
        $display("four_state: PASS");
        $finish;
    end

endmodule
