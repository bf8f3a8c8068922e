// Completion queue unit testbench

`timescale 1ps/1ps

module cpl_queue_tb;

    localparam int HALF_PERIOD = 602;
    localparam int DEPTH       = 16;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cpl_push = 1'b0;
    logic [63:0] cpl_push_data = '0;
    logic [4:0]  cpl_free;
    logic        cpl_valid;
    logic        cpl_ready = 1'b0;
    logic [63:0] cpl_data;

    int          errors = 0;
    int          pushed = 0;
    int          popped = 0;
    int          full_cycles = 0;
    logic [63:0] expected [$];

    cpl_queue dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cpl_push      (cpl_push),
        .cpl_push_data (cpl_push_data),
        .cpl_free      (cpl_free),
        .cpl_valid     (cpl_valid),
        .cpl_ready     (cpl_ready),
        .cpl_data      (cpl_data)
    );

    // Core clock
    always #(HALF_PERIOD) clk = ~clk;

    // Watchdog
    initial begin
        #(100_000_000);
        $display("FAIL cpl_queue_tb watchdog");
        $fatal(1);
    end

    task automatic cycle(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk);
            #1;
        end
    endtask

    function automatic logic [63:0] random_completion();
        logic [63:0] value;

        value = {$urandom(), $urandom()};
        value[63:49] = '0;
        return value;
    endfunction

    // Drive one cycle and score the transfers at its edge
    task automatic step(input logic push, input logic ready);
        logic [4:0] free_before;
        logic       popping;

        cpl_push = push;
        cpl_ready = ready;
        if (push) begin
            cpl_push_data = random_completion();
        end

        // Outputs must not follow cpl_ready within the cycle
        #100;
        if (cpl_valid !== (expected.size() != 0)) begin
            $display("FAIL cpl_valid %b with %0d entries at %0t", cpl_valid, expected.size(), $time);
            errors++;
        end
        if (cpl_free !== 5'(DEPTH - expected.size())) begin
            $display("FAIL cpl_free %0d with %0d entries at %0t", cpl_free, expected.size(), $time);
            errors++;
        end
        if (cpl_valid && cpl_data !== expected[0]) begin
            $display("FAIL cpl_data 0x%016h, expected 0x%016h at %0t", cpl_data, expected[0], $time);
            errors++;
        end
        free_before = cpl_free;
        popping = cpl_valid && ready;
        full_cycles += int'(cpl_free == 0);

        cycle();

        if (popping) begin
            void'(expected.pop_front());
            popped++;
        end
        if (push) begin
            if (free_before == 0 && !popping) begin
                $display("FAIL bench pushed into a full queue");
                errors++;
            end
            expected.push_back(cpl_push_data);
            pushed++;
        end
        cpl_push = 1'b0;
    endtask

    initial begin
        // Reset with pushes and ready offered
        $display("cpl_queue_tb: reset");
        cpl_push = 1'b1;
        cpl_ready = 1'b1;
        cycle(8);
        if (cpl_valid !== 1'b0 || cpl_free !== 5'd16) begin
            $display("FAIL after reset: cpl_valid %b cpl_free %0d", cpl_valid, cpl_free);
            errors++;
        end
        cpl_push = 1'b0;
        cpl_ready = 1'b0;
        rst_n = 1'b1;

        // Fill all sixteen entries, then drain
        $display("cpl_queue_tb: fill and drain");
        for (int index = 0; index < DEPTH; index++) begin
            step(1'b1, 1'b0);
        end
        step(1'b0, 1'b0);
        if (cpl_free !== 5'd0) begin
            $display("FAIL cpl_free %0d when full", cpl_free);
            errors++;
        end
        repeat (4) begin
            step(1'b0, 1'b0);
        end
        while (expected.size() != 0) begin
            step(1'b0, 1'b1);
        end

        // Push and pop in one cycle at every fill level
        $display("cpl_queue_tb: push and pop together");
        for (int level = 0; level < DEPTH; level++) begin
            while (expected.size() < level) begin
                step(1'b1, 1'b0);
            end
            repeat (20) begin
                step(1'b1, expected.size() != 0);
            end
            while (expected.size() != 0) begin
                step(1'b0, 1'b1);
            end
        end

        // Random traffic, never pushing into a full queue
        $display("cpl_queue_tb: random traffic");
        for (int trial = 0; trial < 20000; trial++) begin
            logic ready;
            logic push;

            ready = ($urandom_range(3) != 0) ^ (trial % 2000 > 1500);
            push = $urandom_range(1) == 1 && (cpl_free != 0 || (ready && cpl_valid));
            step(push, ready);
        end
        while (expected.size() != 0) begin
            step(1'b0, 1'b1);
        end

        // Reset with entries stored
        $display("cpl_queue_tb: reset with entries");
        repeat (10) begin
            step(1'b1, 1'b0);
        end
        rst_n = 1'b0;
        cycle(8);
        rst_n = 1'b1;
        expected.delete();
        step(1'b0, 1'b1);
        step(1'b1, 1'b1);
        step(1'b0, 1'b1);
        step(1'b0, 1'b1);

        $display("cpl_queue_tb: %0d pushed, %0d popped, %0d cycles full", pushed, popped, full_cycles);
        if (errors == 0) begin
            $display("PASS cpl_queue_tb");
        end else begin
            $display("FAIL cpl_queue_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
