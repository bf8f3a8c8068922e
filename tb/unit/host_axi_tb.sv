// Host unit testbench

`timescale 1ps/1ps

module host_axi_tb;

    localparam int HALF_PERIOD  = 602;
    localparam int CLEAR_CYCLES = 256;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axi_rst_n = 1'b0;

    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [11:0] axi_awaddr = '0;
    logic        axi_wvalid = 1'b0;
    logic        axi_wready;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
    logic        axi_bvalid;
    logic        axi_bready = 1'b0;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [11:0] axi_araddr = '0;
    logic        axi_rvalid;
    logic        axi_rready = 1'b0;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    logic        req;
    logic        req_write;
    logic [9:0]  req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic        ack;
    logic [31:0] ack_rdata;
    logic        core_busy;

    logic        cfg_grant_enable;
    logic [12:0] cfg_unsched_bytes;
    logic [12:0] cfg_grant_window;
    logic [23:0] cfg_sender_cap;
    logic [15:0] cfg_delay_limit;

    logic        core_ready = 1'b0;
    logic        cnt_header = 1'b0;
    int          clear_count = 0;

    int          errors = 0;
    logic        abort = 1'b0;
    int          max_delay = 3;
    longint      axi_edge_time = 0;
    longint      response_time = 0;
    longint      core_reset_time = 0;
    int          okay_answers = 0;
    int          error_answers = 0;
    int          writes_kept = 0;
    int          writes_lost = 0;
    logic        core_reset_seen = 1'b0;

    host_axi u_axi (
        .axi_clk     (axi_clk),
        .axi_rst_n   (axi_rst_n),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_wstrb   (req_wstrb),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .core_busy   (core_busy)
    );

    host_regs u_regs (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .req                (req),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .req_wstrb          (req_wstrb),
        .ack                (ack),
        .ack_rdata          (ack_rdata),
        .core_busy          (core_busy),
        .cfg_grant_enable   (cfg_grant_enable),
        .cfg_unsched_bytes  (cfg_unsched_bytes),
        .cfg_grant_window   (cfg_grant_window),
        .cfg_sender_cap     (cfg_sender_cap),
        .cfg_delay_limit    (cfg_delay_limit),
        .core_ready         (core_ready),
        .total_outstanding  (32'h0000_1000),
        .delay_estimate     (16'd41),
        .active_count       (4'd3),
        .cnt_header         (cnt_header),
        .cnt_grant          (1'b0),
        .cnt_completion     (1'b0),
        .cnt_duplicate      (1'b0),
        .cnt_window_drop    (1'b0),
        .cnt_protocol_error (1'b0),
        .cnt_stall          (1'b0),
        .cnt_internal       (1'b0)
    );

    // Raise both clocks in one step, axi_clk on every other edge of clk
    initial begin
        forever begin
            #(HALF_PERIOD);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(HALF_PERIOD);
            clk = 1'b0;
        end
    end

    // Core stand-in: SRAM clear after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_count <= 0;
            core_ready <= 1'b0;
        end else if (clear_count < CLEAR_CYCLES) begin
            clear_count <= clear_count + 1;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // Edge times
    always @(posedge axi_clk) begin
        axi_edge_time = $time;
    end

    always @(posedge clk) begin
        if (!rst_n && !core_reset_seen) begin
            core_reset_seen = 1'b1;
            core_reset_time = $time;
        end
    end

    // Watchdog
    initial begin
        #(2_000_000_000);
        $display("FAIL host_axi_tb watchdog");
        $fatal(1);
    end

    // Check the AXI rules in mid-cycle
    logic previous_bvalid = 1'b0;
    logic previous_bready = 1'b0;
    logic previous_rvalid = 1'b0;
    logic previous_rready = 1'b0;
    logic in_axi_reset = 1'b1;
    int   write_addresses = 0;
    int   write_data = 0;
    int   write_responses = 0;
    int   read_addresses = 0;
    int   read_responses = 0;

    always @(posedge axi_clk) begin
        in_axi_reset = !axi_rst_n;
    end

    always @(negedge axi_clk) begin
        if (in_axi_reset) begin
            if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
                $display("FAIL ready or valid high in AXI reset at %0t", $time);
                errors++;
            end
            write_addresses = 0;
            write_data = 0;
            write_responses = 0;
            read_addresses = 0;
            read_responses = 0;
        end else begin
            if (previous_bvalid && !previous_bready && !axi_bvalid) begin
                $display("FAIL bvalid fell without bready at %0t", $time);
                errors++;
            end
            if (previous_rvalid && !previous_rready && !axi_rvalid) begin
                $display("FAIL rvalid fell without rready at %0t", $time);
                errors++;
            end
            if (axi_bvalid && !previous_bvalid) begin
                response_time = axi_edge_time;
            end
            if (axi_rvalid && !previous_rvalid) begin
                response_time = axi_edge_time;
            end
            if (write_responses > write_addresses || write_responses > write_data ||
                read_responses > read_addresses) begin
                $display("FAIL response without request at %0t", $time);
                errors++;
            end
            write_addresses += int'(axi_awvalid && axi_awready);
            write_data += int'(axi_wvalid && axi_wready);
            write_responses += int'(axi_bvalid && axi_bready);
            read_addresses += int'(axi_arvalid && axi_arready);
            read_responses += int'(axi_rvalid && axi_rready);
        end
        previous_bvalid = axi_bvalid;
        previous_bready = axi_bready;
        previous_rvalid = axi_rvalid;
        previous_rready = axi_rready;
    end

    // Check the four-phase handshake in mid-cycle
    logic previous_req = 1'b0;
    logic previous_ack = 1'b0;

    always @(negedge clk) begin
        if (req && !previous_req && ack) begin
            $display("FAIL req rose while ack was high at %0t", $time);
            errors++;
        end
        if (ack && !previous_ack && !previous_req) begin
            $display("FAIL ack rose without req at %0t", $time);
            errors++;
        end
        if (core_busy && ack) begin
            $display("FAIL ack while the core is busy at %0t", $time);
            errors++;
        end
        previous_req = req;
        previous_ack = ack;
    end

    // Wait, or stop early for an AXI reset
    task automatic axi_delay(input int cycles);
        for (int index = 0; index < cycles && !abort; index++) begin
            axi_cycle();
        end
    endtask

    task automatic axi_cycle(input int cycles = 1);
        repeat (cycles) begin
            @(posedge axi_clk);
            #1;
        end
    endtask

    task automatic core_cycle(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic send_address(input logic write, input logic [11:0] address, input int delay);
        logic taken;

        axi_delay(delay);
        if (abort) begin
            return;
        end
        if (write) begin
            axi_awaddr = address;
            axi_awvalid = 1'b1;
        end else begin
            axi_araddr = address;
            axi_arvalid = 1'b1;
        end
        forever begin
            taken = write ? axi_awready : axi_arready;
            axi_cycle();
            if (taken || abort) begin
                break;
            end
        end
        if (write) begin
            axi_awvalid = 1'b0;
        end else begin
            axi_arvalid = 1'b0;
        end
    endtask

    task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
        logic taken;

        axi_delay(delay);
        if (abort) begin
            return;
        end
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1'b1;
        forever begin
            taken = axi_wready;
            axi_cycle();
            if (taken || abort) begin
                break;
            end
        end
        axi_wvalid = 1'b0;
    endtask

    task automatic take_response(input logic write, output logic [1:0] response,
                                 output logic [31:0] data, output logic done);
        logic taken;
        int   waited = 0;

        done = 1'b0;
        response = 2'bxx;
        data = 'x;
        forever begin
            if (write) begin
                axi_bready = ($urandom_range(max_delay) == 0);
                taken = axi_bvalid && axi_bready;
                response = axi_bresp;
            end else begin
                axi_rready = ($urandom_range(max_delay) == 0);
                taken = axi_rvalid && axi_rready;
                response = axi_rresp;
                data = axi_rdata;
            end
            axi_cycle();
            waited++;
            if (taken) begin
                done = 1'b1;
                break;
            end
            if (abort) begin
                break;
            end
            if (waited > 2000) begin
                $display("FAIL no response at %0t", $time);
                errors++;
                break;
            end
        end
        axi_bready = 1'b0;
        axi_rready = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [1:0] response,
                             output logic done);
        logic [31:0] ignored;

        fork
            send_address(1'b1, address, $urandom_range(max_delay));
            send_data(data, strobe, $urandom_range(max_delay));
        join
        take_response(1'b1, response, ignored, done);
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response, output logic done);
        send_address(1'b0, address, $urandom_range(max_delay));
        take_response(1'b0, response, data, done);
    endtask

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected) begin
            $display("FAIL %s: 0x%08h, expected 0x%08h", what, seen, expected);
            errors++;
        end
    endtask

    task automatic write_okay(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hf);
        logic [1:0] response;
        logic       done;

        axi_write(address, data, strobe, response, done);
        check($sformatf("write response at 0x%03h", address), {30'd0, response}, {30'd0, OKAY});
    endtask

    task automatic expect_read(input string what, input logic [11:0] address,
                               input logic [31:0] expected);
        logic [31:0] data;
        logic [1:0]  response;
        logic        done;

        axi_read(address, data, response, done);
        check({what, " response"}, {30'd0, response}, {30'd0, OKAY});
        check(what, data, expected);
    endtask

    task automatic wait_core_ready();
        while (core_busy) begin
            axi_cycle();
        end
    endtask

    task automatic core_reset_pulse(input int length);
        rst_n = 1'b0;
        core_cycle(length);
        rst_n = 1'b1;
    endtask

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                          input logic [3:0] strobe);
        logic [31:0] mask;

        mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        return (old_value & ~mask) | (data & mask);
    endfunction

    function automatic logic [31:0] clamp(input logic [31:0] value);
        if (value > 32'd4096) begin
            return 32'd4096;
        end
        if (value < 32'd128) begin
            return 32'd128;
        end
        return value;
    endfunction

    logic [31:0] model [0:8];

    task automatic reset_model();
        foreach (model[index]) begin
            model[index] = 32'd0;
        end
        model[0] = 32'h4D475301;
        model[1] = 32'd1;
        model[2] = 32'h0000_0301;
        model[3] = 32'd4096;
        model[4] = 32'd4096;
        model[5] = 32'd65536;
        model[6] = 32'd5000;
        model[7] = 32'h0000_1000;
        model[8] = 32'd41;
    endtask

    task automatic model_write(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe);
        logic [31:0] value;

        if (address[11:6] != 0 || address[5:2] > 8) begin
            return;
        end
        value = merge(model[address[5:2]], data, strobe);
        case (address[5:2])
            4'd1: model[1] = strobe[0] ? {31'd0, data[0]} : model[1];
            4'd3: model[3] = clamp(value);
            4'd4: model[4] = clamp(value);
            4'd5: model[5] = {8'd0, value[23:0]};
            4'd6: model[6] = {16'd0, value[15:0]};
            default: ;
        endcase
    endtask

    function automatic logic [31:0] model_read(input logic [11:0] address);
        if (address[11:6] == 0 && address[5:2] <= 8) begin
            return model[address[5:2]];
        end
        return 32'd0;
    endfunction

    function automatic logic [11:0] random_address();
        logic [11:0] addresses [0:11];

        addresses = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                      12'h018, 12'h01C, 12'h020, 12'h024, 12'h060, 12'hFFC};
        return addresses[$urandom_range(11)] | 12'($urandom_range(3));
    endfunction

    // Access with a core reset that starts a given number of core cycles later
    task automatic access_with_core_reset(input logic write, input int offset);
        logic [1:0]  response;
        logic [31:0] data;
        logic        done;
        logic [1:0]  expected;

        core_reset_seen = 1'b0;
        fork
            begin
                if (write) begin
                    axi_write(12'h010, 32'd640, 4'hf, response, done);
                end else begin
                    axi_read(12'h018, data, response, done);
                end
            end
            begin
                core_cycle(offset);
                core_reset_pulse(8);
            end
        join

        if (!done) begin
            $display("FAIL access with core reset at offset %0d did not complete", offset);
            errors++;
        end

        // Expect OKAY only when the answer was taken before the reset's first edge
        expected = (response_time <= core_reset_time) ? OKAY : SLVERR;
        okay_answers += int'(response == OKAY);
        error_answers += int'(response == SLVERR);
        check($sformatf("%s response with core reset at offset %0d", write ? "write" : "read", offset),
              {30'd0, response}, {30'd0, expected});
        if (!write && response == OKAY) begin
            check($sformatf("read data with core reset at offset %0d", offset), data, model_read(12'h018));
        end
        if (!write && response == SLVERR) begin
            check($sformatf("read data on SLVERR at offset %0d", offset), data, 32'd0);
        end

        wait_core_ready();
        reset_model();
        expect_read("GRANT_WINDOW after core reset", 12'h010, 32'd4096);
        write_okay(12'h018, 32'd1234);
        model_write(12'h018, 32'd1234, 4'hf);
        expect_read("DELAY_LIMIT after core reset", 12'h018, 32'd1234);
    endtask

    // Access with an AXI reset that starts a given number of AXI cycles later
    task automatic access_with_axi_reset(input logic write, input int offset);
        logic [1:0]  response;
        logic [31:0] data;
        logic        done;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] headers;

        old_value = model_read(12'h014);
        new_value = 32'($urandom_range(16777215));
        fork
            begin
                if (write) begin
                    axi_write(12'h014, new_value, 4'hf, response, done);
                end else begin
                    axi_read(12'h014, data, response, done);
                end
            end
            begin
                axi_cycle(offset);
                axi_rst_n = 1'b0;
                abort = 1'b1;
                axi_cycle();
                check($sformatf("req after AXI reset at offset %0d", offset), {31'd0, req}, 32'd0);

                // Keep the core counting through the reset
                cnt_header = 1'b1;
                axi_cycle(3);
                cnt_header = 1'b0;
                axi_rst_n = 1'b1;
            end
        join
        abort = 1'b0;

        // Access in the first cycle after the reset
        if (done && write) begin
            model_write(12'h014, new_value, 4'hf);
        end
        read_after_axi_reset(model_read(12'h014), new_value, offset);
        expect_read("SENDER_CAP after AXI reset", 12'h014, model_read(12'h014));
        axi_read(12'h040, headers, response, done);
        check("HEADERS counted through AXI reset", headers, 32'd6);
        write_okay(12'h040, 32'd0);
    endtask

    // Accept either value of a write that the AXI reset cut off
    task automatic read_after_axi_reset(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input int offset);
        logic [31:0] data;
        logic [1:0]  response;
        logic        done;

        max_delay = 0;
        axi_read(12'h014, data, response, done);
        max_delay = 3;
        check($sformatf("read right after AXI reset at offset %0d", offset), {30'd0, response}, {30'd0, OKAY});
        if (data == {8'd0, new_value[23:0]}) begin
            model[5] = data;
            writes_kept++;
        end else if (data == old_value) begin
            writes_lost++;
        end else if (data != old_value) begin
            $display("FAIL SENDER_CAP after AXI reset at offset %0d: 0x%08h, neither 0x%08h nor 0x%08h",
                     offset, data, old_value, new_value);
            errors++;
        end
    endtask

    initial begin
        logic [1:0]  response;
        logic [1:0]  read_response;
        logic [31:0] data;
        logic        done;
        logic        read_done;
        logic [11:0] address;
        logic [3:0]  strobe;
        longint      write_time;
        longint      read_time;

        reset_model();

        // Both resets from power-up
        $display("host_axi_tb: reset");
        core_cycle(8);
        axi_rst_n = 1'b1;
        rst_n = 1'b1;

        // Answer alone while the core clears
        $display("host_axi_tb: accesses while the core is busy");
        axi_write(12'h00C, 32'd1000, 4'hf, response, done);
        check("write while busy", {30'd0, response}, {30'd0, SLVERR});
        axi_read(12'h000, data, response, done);
        check("read while busy", {30'd0, response}, {30'd0, SLVERR});
        check("read data while busy", data, 32'd0);
        check("req never raised while busy", {31'd0, req}, 32'd0);
        wait_core_ready();
        expect_read("UNSCHED_BYTES after a write while busy", 12'h00C, 32'd4096);

        // Register map
        $display("host_axi_tb: register map");
        for (int index = 0; index <= 8; index++) begin
            expect_read($sformatf("register %0d", index), 12'(4 * index), model[index]);
        end
        write_okay(12'h00C, 32'd50);
        expect_read("UNSCHED_BYTES clamped low", 12'h00C, 32'd128);
        write_okay(12'h010, 32'h0001_0000);
        expect_read("GRANT_WINDOW clamped high", 12'h010, 32'd4096);
        write_okay(12'h010, 32'h0000_0020, 4'b0010);
        expect_read("GRANT_WINDOW byte 1 cleared", 12'h010, 32'd128);
        write_okay(12'h010, 32'h0000_2000, 4'b0010);
        expect_read("GRANT_WINDOW byte 1 above 4096", 12'h010, 32'd4096);
        write_okay(12'h010, 32'h0000_0700, 4'b0010);
        expect_read("GRANT_WINDOW byte 1 in range", 12'h010, 32'h0000_0700);
        model[3] = 32'd128;
        model[4] = 32'h0000_0700;

        // Random accesses against the model
        $display("host_axi_tb: random accesses");
        for (int trial = 0; trial < 300; trial++) begin
            address = random_address();
            if ($urandom_range(1) == 1) begin
                data = $urandom();
                if ($urandom_range(2) == 0) begin
                    data = data & 32'h0000_1FFF;
                end
                strobe = 4'($urandom());
                axi_write(address, data, strobe, response, done);
                check("random write response", {30'd0, response}, {30'd0, OKAY});
                model_write(address, data, strobe);
            end else begin
                expect_read($sformatf("random read of 0x%03h", address), address, model_read(address));
            end
        end

        // Offer a write and a read in one cycle
        $display("host_axi_tb: write before read");
        max_delay = 0;
        fork
            begin
                axi_write(12'h018, 32'd4321, 4'hf, response, done);
                write_time = response_time;
            end
            begin
                axi_read(12'h018, data, read_response, read_done);
                read_time = response_time;
            end
        join
        model_write(12'h018, 32'd4321, 4'hf);
        check("write response first", {31'd0, write_time < read_time}, 32'd1);
        check("read after the write", data, 32'd4321);
        check("read response", {30'd0, read_response}, {30'd0, OKAY});
        max_delay = 3;

        // Counters through AXI
        $display("host_axi_tb: counters");
        core_cycle(1);
        cnt_header = 1'b1;
        core_cycle(10);
        cnt_header = 1'b0;
        expect_read("HEADERS", 12'h040, 32'd10);
        write_okay(12'h040, 32'hFFFF_FFFF, 4'h0);
        expect_read("HEADERS after clear", 12'h040, 32'd0);

        // Core reset in each cycle of an access
        $display("host_axi_tb: core reset in mid-access");
        for (int offset = 0; offset < 24; offset++) begin
            access_with_core_reset(1'b1, offset);
            access_with_core_reset(1'b0, offset);
        end
        $display("host_axi_tb: %0d answered OKAY before the reset, %0d SLVERR", okay_answers, error_answers);

        // AXI reset in each cycle of an access
        $display("host_axi_tb: AXI reset in mid-access");
        for (int offset = 0; offset < 14; offset++) begin
            access_with_axi_reset(1'b1, offset);
            access_with_axi_reset(1'b0, offset);
        end
        $display("host_axi_tb: after an AXI reset %0d reads saw the new value and %0d the old", writes_kept, writes_lost);

        // Both resets together
        $display("host_axi_tb: both resets");
        for (int offset = 0; offset < 10; offset++) begin
            fork
                axi_write(12'h00C, 32'd256, 4'hf, response, done);
                begin
                    axi_cycle(offset);
                    abort = 1'b1;
                    rst_n = 1'b0;
                    axi_rst_n = 1'b0;
                    axi_cycle(4);
                    rst_n = 1'b1;
                    axi_rst_n = 1'b1;
                end
            join
            abort = 1'b0;

            // Access in the first cycle after both resets
            max_delay = 0;
            axi_read(12'h00C, data, response, done);
            max_delay = 3;
            check("read right after both resets", {30'd0, response}, {30'd0, SLVERR});
            wait_core_ready();
            reset_model();
            expect_read("UNSCHED_BYTES after both resets", 12'h00C, 32'd4096);
        end

        // Access in the first cycle after the core is ready
        $display("host_axi_tb: access as the core becomes ready");
        core_reset_pulse(8);
        while (!core_ready) begin
            core_cycle();
        end
        axi_write(12'h004, 32'd0, 4'h1, response, done);
        check("write as the core becomes ready", {30'd0, response}, {30'd0, OKAY});
        check("grant enable cleared", {31'd0, cfg_grant_enable}, 32'd0);

        if (errors == 0) begin
            $display("PASS host_axi_tb");
        end else begin
            $display("FAIL host_axi_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
