// Host register unit testbench

`timescale 1ps/1ps

module host_regs_tb;

    localparam int HALF_PERIOD = 602;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;

    logic        req = 1'b0;
    logic        req_write = 1'b0;
    logic [9:0]  req_addr = '0;
    logic [31:0] req_wdata = '0;
    logic [3:0]  req_wstrb = '0;
    logic        ack;
    logic [31:0] ack_rdata;
    logic        core_busy;

    logic        cfg_grant_enable;
    logic [12:0] cfg_unsched_bytes;
    logic [12:0] cfg_grant_window;
    logic [23:0] cfg_sender_cap;
    logic [15:0] cfg_delay_limit;

    logic        core_ready = 1'b0;
    logic [31:0] total_outstanding = 32'h1234_5678;
    logic [15:0] delay_estimate = 16'h0bcd;
    logic [3:0]  active_count = 4'd5;
    logic [7:0]  count = '0;

    int errors = 0;

    host_regs dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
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
        .total_outstanding  (total_outstanding),
        .delay_estimate     (delay_estimate),
        .active_count       (active_count),
        .cnt_header         (count[0]),
        .cnt_grant          (count[1]),
        .cnt_completion     (count[2]),
        .cnt_duplicate      (count[3]),
        .cnt_window_drop    (count[4]),
        .cnt_protocol_error (count[5]),
        .cnt_stall          (count[6]),
        .cnt_internal       (count[7])
    );

    // Core clock
    always #(HALF_PERIOD) clk = ~clk;

    // Watchdog
    initial begin
        #(200_000_000);
        $display("FAIL host_regs_tb watchdog");
        $fatal(1);
    end

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected) begin
            $display("FAIL %s: read 0x%08h, expected 0x%08h", what, seen, expected);
            errors++;
        end
    endtask

    // Step to just after the next edge
    task automatic cycle(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic access(input logic write, input logic [11:0] byte_address,
                          input logic [31:0] data, input logic [3:0] strobe,
                          output logic [31:0] read_data);
        int waited = 0;

        while (ack) begin
            cycle();
        end

        req = 1'b1;
        req_write = write;
        req_addr = byte_address[11:2];
        req_wdata = data;
        req_wstrb = strobe;

        while (!ack) begin
            cycle();
            waited++;
            if (waited > 100) begin
                $display("FAIL no ack for address 0x%03h", byte_address);
                errors++;
                break;
            end
        end

        read_data = ack_rdata;
        req = 1'b0;
        cycle();
    endtask

    task automatic write_word(input logic [11:0] byte_address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hf);
        logic [31:0] ignored;

        access(1'b1, byte_address, data, strobe, ignored);
    endtask

    task automatic read_word(input logic [11:0] byte_address, output logic [31:0] data);
        access(1'b0, byte_address, 32'd0, 4'h0, data);
    endtask

    task automatic expect_word(input string what, input logic [11:0] byte_address,
                               input logic [31:0] expected);
        logic [31:0] data;

        read_word(byte_address, data);
        check(what, data, expected);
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

    task automatic reset_core();
        rst_n = 1'b0;
        core_ready = 1'b0;
        cycle(8);
        rst_n = 1'b1;
        cycle(4);
        core_ready = 1'b1;
        cycle();
    endtask

    task automatic pulse_counts(input logic [7:0] which, input int cycles);
        repeat (cycles) begin
            count = which;
            cycle();
        end
        count = '0;
    endtask

    initial begin
        logic [31:0] model [0:8];
        logic [31:0] data;
        logic [31:0] value;
        logic [3:0]  strobe;
        logic [11:0] address;
        int          counted;

        // Reset
        $display("host_regs_tb: reset");
        cycle(3);
        check("core_busy in reset", {31'd0, core_busy}, 32'd1);
        check("ack in reset", {31'd0, ack}, 32'd0);
        rst_n = 1'b1;
        cycle(3);
        check("core_busy while clearing", {31'd0, core_busy}, 32'd1);

        // Hold a request while busy
        $display("host_regs_tb: request while busy");
        req = 1'b1;
        req_write = 1'b1;
        req_addr = 10'h003;
        req_wdata = 32'd1000;
        req_wstrb = 4'hf;
        cycle(10);
        check("ack while busy", {31'd0, ack}, 32'd0);
        check("no write while busy", {19'd0, cfg_unsched_bytes}, 32'd4096);
        req = 1'b0;
        core_ready = 1'b1;
        cycle();
        check("core_busy after clear", {31'd0, core_busy}, 32'd0);
        core_ready = 1'b0;
        cycle(3);
        check("core_busy stays low", {31'd0, core_busy}, 32'd0);

        // Reset values
        $display("host_regs_tb: reset values");
        expect_word("ID", 12'h000, 32'h4D475301);
        expect_word("CONTROL", 12'h004, 32'd1);
        expect_word("STATUS", 12'h008, 32'h0000_0501);
        expect_word("UNSCHED_BYTES", 12'h00C, 32'd4096);
        expect_word("GRANT_WINDOW", 12'h010, 32'd4096);
        expect_word("SENDER_CAP", 12'h014, 32'd65536);
        expect_word("DELAY_LIMIT", 12'h018, 32'd5000);
        expect_word("TOTAL_OUTSTANDING", 12'h01C, 32'h1234_5678);
        expect_word("DELAY_ESTIMATE", 12'h020, 32'h0000_0bcd);
        for (int index = 0; index < 8; index++) begin
            expect_word($sformatf("counter %0d", index), 12'h040 + 12'(4 * index), 32'd0);
        end
        expect_word("unlisted 0x024", 12'h024, 32'd0);
        expect_word("unlisted 0xFFC", 12'hFFC, 32'd0);
        expect_word("ID with low bits", 12'h003, 32'h4D475301);
        check("cfg_grant_enable", {31'd0, cfg_grant_enable}, 32'd1);
        check("cfg_unsched_bytes", {19'd0, cfg_unsched_bytes}, 32'd4096);
        check("cfg_grant_window", {19'd0, cfg_grant_window}, 32'd4096);
        check("cfg_sender_cap", {8'd0, cfg_sender_cap}, 32'd65536);
        check("cfg_delay_limit", {16'd0, cfg_delay_limit}, 32'd5000);

        // Clamps
        $display("host_regs_tb: clamps");
        foreach (model[index]) begin
            model[index] = 32'd0;
        end
        model[1] = 32'd1;
        model[3] = 32'd4096;
        model[4] = 32'd4096;
        model[5] = 32'd65536;
        model[6] = 32'd5000;
        for (int index = 0; index < 9; index++) begin
            logic [31:0] values [0:8];

            values = '{32'd0, 32'd127, 32'd128, 32'd129, 32'd2000, 32'd4095, 32'd4096, 32'd4097, 32'hFFFF_FFFF};
            write_word(12'h00C, values[index]);
            expect_word($sformatf("UNSCHED_BYTES after %0d", values[index]), 12'h00C, clamp(values[index]));
            check("cfg_unsched_bytes", {19'd0, cfg_unsched_bytes}, clamp(values[index]));
            write_word(12'h010, values[index]);
            expect_word($sformatf("GRANT_WINDOW after %0d", values[index]), 12'h010, clamp(values[index]));
            check("cfg_grant_window", {19'd0, cfg_grant_window}, clamp(values[index]));
        end
        model[3] = 32'd4096;
        model[4] = 32'd4096;

        // Byte strobes on every writable register
        $display("host_regs_tb: byte strobes");
        for (int trial = 0; trial < 400; trial++) begin
            int          which;
            logic [11:0] addresses [0:4];

            addresses = '{12'h004, 12'h00C, 12'h010, 12'h014, 12'h018};
            which = $urandom_range(4);
            address = addresses[which];
            data = $urandom();
            if (trial % 4 == 0) begin
                data = data & 32'h0000_1FFF;
            end
            strobe = 4'($urandom());
            write_word(address, data, strobe);
            value = merge(model[address[5:2]], data, strobe);
            case (address)
                12'h004: model[1] = strobe[0] ? {31'd0, data[0]} : model[1];
                12'h00C: model[3] = clamp(value);
                12'h010: model[4] = clamp(value);
                12'h014: model[5] = {8'd0, value[23:0]};
                default: model[6] = {16'd0, value[15:0]};
            endcase
            expect_word($sformatf("register 0x%03h after strobe %b", address, strobe), address, model[address[5:2]]);
        end
        check("cfg_grant_enable", {31'd0, cfg_grant_enable}, model[1]);
        check("cfg_unsched_bytes", {19'd0, cfg_unsched_bytes}, model[3]);
        check("cfg_grant_window", {19'd0, cfg_grant_window}, model[4]);
        check("cfg_sender_cap", {8'd0, cfg_sender_cap}, model[5]);
        check("cfg_delay_limit", {16'd0, cfg_delay_limit}, model[6]);

        // Read-only and unlisted writes
        $display("host_regs_tb: read-only writes");
        write_word(12'h000, 32'hFFFF_FFFF);
        write_word(12'h008, 32'hFFFF_FFFF);
        write_word(12'h01C, 32'h0);
        write_word(12'h020, 32'h0);
        write_word(12'h024, 32'hFFFF_FFFF);
        write_word(12'h3FC, 32'hFFFF_FFFF);
        expect_word("ID after write", 12'h000, 32'h4D475301);
        expect_word("STATUS after write", 12'h008, 32'h0000_0501);
        expect_word("TOTAL_OUTSTANDING after write", 12'h01C, 32'h1234_5678);
        expect_word("DELAY_ESTIMATE after write", 12'h020, 32'h0000_0bcd);
        for (int index = 1; index < 7; index++) begin
            if (index != 2) begin
                expect_word($sformatf("register %0d after unlisted writes", index), 12'(4 * index), model[index]);
            end
        end

        // Status inputs
        active_count = 4'd8;
        total_outstanding = 32'hFEDC_BA98;
        delay_estimate = 16'hFFFF;
        expect_word("STATUS with 8 active", 12'h008, 32'h0000_0801);
        expect_word("TOTAL_OUTSTANDING", 12'h01C, 32'hFEDC_BA98);
        expect_word("DELAY_ESTIMATE", 12'h020, 32'h0000_FFFF);

        // Count each counter separately
        $display("host_regs_tb: counters");
        for (int index = 0; index < 8; index++) begin
            pulse_counts(8'(1 << index), 3 + index);
        end
        for (int index = 0; index < 8; index++) begin
            expect_word($sformatf("counter %0d", index), 12'h040 + 12'(4 * index), 32'(3 + index));
        end

        // Clear by a write of any value
        write_word(12'h044, 32'hDEAD_BEEF, 4'h0);
        expect_word("GRANTS after clear", 12'h044, 32'd0);
        expect_word("HEADERS kept", 12'h040, 32'd3);

        // Count in the clearing cycle
        $display("host_regs_tb: count in the clearing cycle");
        while (ack) begin
            cycle();
        end
        req = 1'b1;
        req_write = 1'b1;
        req_addr = 10'h012;
        req_wdata = 32'd0;
        req_wstrb = 4'hf;
        count = 8'h04;
        cycle();
        check("ack after one cycle", {31'd0, ack}, 32'd1);
        count = 8'h00;
        req = 1'b0;
        cycle(2);
        expect_word("COMPLETIONS counted in clearing cycle", 12'h048, 32'd1);

        // Execute once while the request stays high
        $display("host_regs_tb: one execution per request");
        req = 1'b1;
        req_write = 1'b1;
        req_addr = 10'h013;
        req_wstrb = 4'hf;
        counted = 0;
        count = 8'h08;
        repeat (20) begin
            cycle();
            counted++;
        end
        count = 8'h00;
        req = 1'b0;
        cycle(2);
        expect_word("DUPLICATES after a long request", 12'h04C, 32'(counted));

        // Saturate
        $display("host_regs_tb: saturation");
        for (int index = 0; index < 8; index++) begin
            dut.counters[32 * index +: 32] = 32'hFFFF_FFFD;
        end
        pulse_counts(8'hFF, 5);
        for (int index = 0; index < 8; index++) begin
            expect_word($sformatf("counter %0d saturated", index), 12'h040 + 12'(4 * index), 32'hFFFF_FFFF);
        end
        pulse_counts(8'h01, 2);
        expect_word("HEADERS stays saturated", 12'h040, 32'hFFFF_FFFF);
        write_word(12'h040, 32'd0);
        expect_word("HEADERS cleared from saturation", 12'h040, 32'd0);
        pulse_counts(8'h01, 1);
        expect_word("HEADERS counts again", 12'h040, 32'd1);

        // Reset in mid-request
        $display("host_regs_tb: reset in mid-request");
        write_word(12'h018, 32'd77);
        req = 1'b1;
        req_write = 1'b1;
        req_addr = 10'h004;
        req_wdata = 32'd300;
        req_wstrb = 4'hf;
        rst_n = 1'b0;
        cycle();
        check("ack cleared by reset", {31'd0, ack}, 32'd0);
        check("core_busy set by reset", {31'd0, core_busy}, 32'd1);
        cycle(7);
        req = 1'b0;
        rst_n = 1'b1;
        cycle(2);
        check("cfg_grant_window after reset", {19'd0, cfg_grant_window}, 32'd4096);
        check("cfg_delay_limit after reset", {16'd0, cfg_delay_limit}, 32'd5000);
        check("cfg_grant_enable after reset", {31'd0, cfg_grant_enable}, 32'd1);
        core_ready = 1'b1;
        cycle();
        expect_word("GRANT_WINDOW after reset", 12'h010, 32'd4096);
        expect_word("HEADERS after reset", 12'h040, 32'd0);

        // Access in the first cycle after reset
        $display("host_regs_tb: access right after reset");
        reset_core();
        write_word(12'h014, 32'd4000);
        expect_word("SENDER_CAP right after reset", 12'h014, 32'd4000);

        if (errors == 0) begin
            $display("PASS host_regs_tb");
        end else begin
            $display("FAIL host_regs_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
