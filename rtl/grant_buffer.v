// Grant skid buffer

module grant_buffer (
    input  wire        clk,
    input  wire        rst_n,

    // Grant from E5
    input  wire        push,
    input  wire [95:0] push_data,
    output wire [3:0]  free,

    // Grant link
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [95:0] out_data
);

    // The output register counts as one of the eight entries, and seven
    // more wait behind it in a circular queue.
    reg [671:0] store_q;
    reg [2:0]   head_q;
    reg [2:0]   tail_q;
    reg [2:0]   queued_q;
    reg [3:0]   free_q;

    // Load the output register when it empties this cycle
    wire load;
    wire queue_empty;
    wire pop;
    wire from_queue;
    wire to_queue;

    assign load = ~out_valid | out_ready;
    assign queue_empty = queued_q == 3'd0;
    assign pop = out_valid & out_ready;
    assign from_queue = load & ~queue_empty;
    assign to_queue = push & ~(load & queue_empty);

    // Step the queue pointers
    wire [2:0] head_step;
    wire [2:0] tail_step;

    assign head_step = (head_q == 3'd6) ? 3'd0 : head_q + 3'd1;
    assign tail_step = (tail_q == 3'd6) ? 3'd0 : tail_q + 3'd1;

    // Read the queue head
    reg [95:0] head_data;

    always @(*) begin : head_select
        integer index;

        head_data = 96'd0;
        for (index = 0; index < 7; index = index + 1) begin
            head_data = head_data | ({96{head_q == index[2:0]}} & store_q[index * 96 +: 96]);
        end
    end

    // Write the queue tail
    always @(posedge clk) begin : tail_write
        integer index;

        for (index = 0; index < 7; index = index + 1) begin
            if (to_queue && tail_q == index[2:0]) begin
                store_q[index * 96 +: 96] <= push_data;
            end
        end
    end

    // Move the pointers and counts
    always @(posedge clk) begin
        if (!rst_n) begin
            head_q <= 3'd0;
            tail_q <= 3'd0;
            queued_q <= 3'd0;
            free_q <= 4'd8;
        end else begin
            if (from_queue) begin
                head_q <= head_step;
            end

            if (to_queue) begin
                tail_q <= tail_step;
            end

            queued_q <= queued_q + {2'd0, to_queue} - {2'd0, from_queue};
            free_q <= free_q + {3'd0, pop} - {3'd0, push};
        end
    end

    // Fill the output register
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= push | ~queue_empty;
        end
    end

    always @(posedge clk) begin
        if (from_queue) begin
            out_data <= head_data;
        end else if (load && push) begin
            out_data <= push_data;
        end
    end

    assign free = free_q;

endmodule
