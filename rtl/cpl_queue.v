// Completion queue

module cpl_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cpl_push,
    // Bits 63:49 of a completion are always 0 and are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] cpl_push_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [4:0]  cpl_free,

    output reg         cpl_valid,
    input  wire        cpl_ready,
    output wire [63:0] cpl_data
);

    // The output register is the sixteenth entry, so at most fifteen of the
    // sixteen store words are used at a time. The store keeps all sixteen, so
    // that the pointers wrap by themselves and never index past its end.
    localparam DEPTH = 16;
    localparam WIDTH = 49;

    reg  [WIDTH-1:0] store [0:DEPTH-1];
    reg  [WIDTH-1:0] head_data;
    reg  [3:0]       read_pointer;
    reg  [3:0]       write_pointer;
    reg  [3:0]       stored;

    wire             pop;
    wire             load;
    wire             bypass;
    wire             store_push;
    wire             store_pop;

    assign pop = cpl_valid && cpl_ready;
    assign load = !cpl_valid || cpl_ready;
    assign bypass = load && stored == 4'd0;
    assign store_push = cpl_push && !bypass;
    assign store_pop = load && stored != 4'd0;

    // Write every push into the free entry at the write pointer, to keep
    // cpl_ready off the store's write enables. A bypassed push leaves the
    // pointer where it is.
    always @(posedge clk) begin
        if (cpl_push) begin
            store[write_pointer] <= cpl_push_data[WIDTH-1:0];
        end
    end

    // Advance the pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            if (store_push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (store_pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // Count stored entries
    always @(posedge clk) begin
        if (!rst_n) begin
            stored <= 4'd0;
        end else if (store_push && !store_pop) begin
            stored <= stored + 4'd1;
        end else if (store_pop && !store_push) begin
            stored <= stored - 4'd1;
        end
    end

    // Count free entries
    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_free <= 5'd16;
        end else if (cpl_push && !pop) begin
            cpl_free <= cpl_free - 5'd1;
        end else if (pop && !cpl_push) begin
            cpl_free <= cpl_free + 5'd1;
        end
    end

    // Load the output register
    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
        end else if (load) begin
            cpl_valid <= cpl_push || stored != 4'd0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            if (stored != 4'd0) begin
                head_data <= store[read_pointer];
            end else begin
                head_data <= cpl_push_data[WIDTH-1:0];
            end
        end
    end

    assign cpl_data = {{(64 - WIDTH){1'b0}}, head_data};

endmodule
