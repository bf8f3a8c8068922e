// List operation queue

module list_queue #(
    parameter MANTISSA_BITS = 1,
    parameter CLASS_BITS = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // Operations from E5
    input  wire [1:0]            lop_valid,
    input  wire [1:0]            lop_unlink,
    input  wire [21:0]           lop_slot,
    input  wire [19:0]           lop_sender,
    input  wire [47:0]           lop_key,
    output wire [4:0]            lop_free,

    // Oldest operation
    input  wire                  pop,
    output wire                  head_valid,
    output wire                  head_unlink,
    output wire [10:0]           head_slot,
    output wire [9:0]            head_sender,
    output wire [CLASS_BITS-1:0] head_class
);

    localparam ENTRY_BITS = 22 + CLASS_BITS;

    // Register the operations at the boundary
    reg [1:0]  stage_valid;
    reg [1:0]  stage_unlink;
    reg [21:0] stage_slot;
    reg [19:0] stage_sender;
    reg [47:0] stage_key;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 2'b00;
        end else begin
            stage_valid <= lop_valid;
        end
    end

    always @(posedge clk) begin
        if (|lop_valid) begin
            stage_unlink <= lop_unlink;
            stage_slot <= lop_slot;
            stage_sender <= lop_sender;
            stage_key <= lop_key;
        end
    end

    // Classify both operations
    wire [CLASS_BITS-1:0] class_first;
    wire [CLASS_BITS-1:0] class_second;

    class_of_key #(
        .MANTISSA_BITS (MANTISSA_BITS)
    ) u_class_first (
        .key          (stage_key[23:0]),
        .class_number (class_first)
    );

    class_of_key #(
        .MANTISSA_BITS (MANTISSA_BITS)
    ) u_class_second (
        .key          (stage_key[47:24]),
        .class_number (class_second)
    );

    // Pack the entries, operation 0 first
    wire [ENTRY_BITS-1:0] entry_zero;
    wire [ENTRY_BITS-1:0] entry_one;

    assign entry_zero = {stage_unlink[0], stage_slot[10:0], stage_sender[9:0], class_first};
    assign entry_one = {stage_unlink[1], stage_slot[21:11], stage_sender[19:10], class_second};

    // Move the pointers
    reg  [3:0]            write_pointer;
    reg  [3:0]            read_pointer;
    reg  [4:0]            count;
    wire [3:0]            newest_pointer;
    wire [3:0]            first_pointer;
    wire [3:0]            second_pointer;
    wire                  pop_entry;
    wire                  drop_entry;
    wire                  advance;
    wire [ENTRY_BITS-1:0] push_first;
    wire                  push_any;
    wire                  push_both;
    wire [4:0]            push_count;
    wire [4:0]            count_next;

    // Entries, each with a live bit that a take-back clears
    wire [16*ENTRY_BITS-1:0] entries;
    reg  [15:0]              live;
    wire [15:0]              read_hot;
    wire [15:0]              newest_hot;
    wire [15:0]              first_hot;
    wire [15:0]              second_hot;
    wire [15:0]              match;
    wire                     head_live;

    // An unlink whose slot has an insert queued that the engine has not
    // taken takes that insert back, and neither reaches the engine. So two
    // messages that displace each other at rank 7, also between the events
    // of other such pairs, cost the engine about one operation an event.
    // A slot has at most one insert queued, since its next insert follows
    // an unlink that took the last one back or that waits behind it.
    wire take_back;
    wire retract;

    assign take_back = stage_valid[0] & stage_unlink[0] & (|match);
    assign retract = take_back & (|(match & newest_hot));

    assign newest_pointer = write_pointer - 4'd1;
    assign first_pointer = retract ? newest_pointer : write_pointer;
    assign second_pointer = write_pointer + 4'd1;
    assign pop_entry = pop & head_valid;
    assign drop_entry = (count != 5'd0) & ~head_live;
    assign advance = pop_entry | drop_entry;
    assign push_first = (stage_valid[0] & ~take_back) ? entry_zero : entry_one;
    assign push_any = take_back ? stage_valid[1] : |stage_valid;
    assign push_both = &stage_valid & ~take_back;
    assign push_count = {4'b0000, push_any} + {4'b0000, push_both};
    assign count_next = count + push_count - {4'b0000, retract} - {4'b0000, advance};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            write_pointer <= first_pointer + push_count[3:0];
            read_pointer <= read_pointer + {3'b000, advance};
            count <= count_next;
        end
    end

    // Store the entries
    genvar index;

    generate
        for (index = 0; index < 16; index = index + 1) begin : slot_entry
            localparam [3:0] POSITION = index;

            reg [ENTRY_BITS-1:0] entry_q;

            assign read_hot[index] = read_pointer == POSITION;
            assign newest_hot[index] = newest_pointer == POSITION;
            assign first_hot[index] = push_any & (first_pointer == POSITION);
            assign second_hot[index] = push_both & (second_pointer == POSITION);

            // Match a queued insert of the unlinked slot that is not leaving
            assign match[index] = live[index] & ~entry_q[ENTRY_BITS-1] & (entry_q[ENTRY_BITS-2 -: 11] == stage_slot[10:0])
                                & ~(read_hot[index] & pop_entry);

            always @(posedge clk) begin
                if (first_hot[index]) begin
                    entry_q <= push_first;
                end else if (second_hot[index]) begin
                    entry_q <= entry_one;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    live[index] <= 1'b0;
                end else if (first_hot[index] | second_hot[index]) begin
                    live[index] <= 1'b1;
                end else if ((read_hot[index] & advance) | (take_back & match[index])) begin
                    live[index] <= 1'b0;
                end
            end

            assign entries[index * ENTRY_BITS +: ENTRY_BITS] = entry_q;
        end
    endgenerate

    assign head_live = |(live & read_hot);

    // Read the oldest entry
    wire [ENTRY_BITS-1:0] head_entry;

    onehot_mux #(
        .WIDTH  (ENTRY_BITS),
        .COUNT  (16)
    ) u_head (
        .select (read_hot),
        .inputs (entries),
        .value  (head_entry)
    );

    assign head_valid = (count != 5'd0) & head_live;
    assign head_unlink = head_entry[ENTRY_BITS-1];
    assign head_slot = head_entry[ENTRY_BITS-2 -: 11];
    assign head_sender = head_entry[CLASS_BITS+9 -: 10];
    assign head_class = head_entry[CLASS_BITS-1:0];

    // Count the operations still staged as taken
    reg  [4:0] free_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_q <= 5'd16;
        end else begin
            free_q <= 5'd16 - count_next - {4'b0000, lop_valid[0]} - {4'b0000, lop_valid[1]};
        end
    end

    assign lop_free = free_q;

endmodule
