// List operation queue

module list_queue #(
    parameter MANTISSA_BITS = 1,
    parameter CLASS_BITS = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // Operations from E5
    input  wire [1:0]            lop_valid,
    input  wire [1:0]            lop_unlink,
    input  wire [21:0]           lop_slot,
    input  wire [19:0]           lop_sender,
    input  wire [47:0]           lop_key,
    output wire [5:0]            lop_free,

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
        .phase        (stage_slot[2:0]),
        .class_number (class_first)
    );

    class_of_key #(
        .MANTISSA_BITS (MANTISSA_BITS)
    ) u_class_second (
        .key          (stage_key[47:24]),
        .phase        (stage_slot[13:11]),
        .class_number (class_second)
    );

    // Pack the entries, operation 0 first
    wire [ENTRY_BITS-1:0] entry_zero;
    wire [ENTRY_BITS-1:0] entry_one;

    assign entry_zero = {stage_unlink[0], stage_slot[10:0], stage_sender[9:0], class_first};
    assign entry_one = {stage_unlink[1], stage_slot[21:11], stage_sender[19:10], class_second};

    // Move the pointers
    reg  [4:0] write_pointer;
    reg  [4:0] read_pointer;
    reg  [5:0] count;
    wire [4:0] first_pointer;
    wire [4:0] second_pointer;
    wire       pop_entry;
    wire [ENTRY_BITS-1:0] push_first;
    wire                  push_any;
    wire                  push_both;
    wire [5:0]            push_count;
    wire                  take_back;
    wire [5:0]            count_next;

    // Keep the slot of the newest entry while it is an insert
    reg        newest_insert;
    reg [10:0] newest_slot;

    // An unlink whose message's insert is the newest entry, and is not taken
    // in this cycle, takes that insert back, and neither reaches the engine.
    // Two messages that displace each other at rank 7 then cost the engine
    // one operation an event instead of two.
    assign take_back = stage_valid[0] & stage_unlink[0] & newest_insert & (newest_slot == stage_slot[10:0])
                     & (count != {5'b00000, pop_entry});

    assign first_pointer = take_back ? write_pointer - 5'd1 : write_pointer;
    assign second_pointer = write_pointer + 5'd1;
    assign pop_entry = pop & head_valid;
    assign push_first = (stage_valid[0] & ~take_back) ? entry_zero : entry_one;
    assign push_any = take_back ? stage_valid[1] : |stage_valid;
    assign push_both = &stage_valid & ~take_back;
    assign push_count = {5'b00000, push_any} + {5'b00000, push_both};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 6'd0;
        end else begin
            write_pointer <= first_pointer + push_count[4:0];
            read_pointer <= read_pointer + {4'b0000, pop_entry};
            count <= count_next;
        end
    end

    // Track the newest entry. After a take-back with nothing pushed, the
    // entry below is unknown here, so it is never taken back.
    always @(posedge clk) begin
        if (!rst_n) begin
            newest_insert <= 1'b0;
        end else if (push_any) begin
            newest_insert <= push_both ? ~stage_unlink[1] : ~push_first[ENTRY_BITS-1];
        end else if (take_back) begin
            newest_insert <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (push_any) begin
            newest_slot <= push_both ? stage_slot[21:11] : push_first[ENTRY_BITS-2 -: 11];
        end
    end

    // Store the entries
    wire [32*ENTRY_BITS-1:0] entries;
    wire [31:0]              read_hot;

    genvar index;

    generate
        for (index = 0; index < 32; index = index + 1) begin : slot_entry
            localparam [4:0] POSITION = index;

            wire                 first_here;
            wire                 second_here;
            wire                 entry_clk;
            reg [ENTRY_BITS-1:0] entry_q;

            assign first_here = push_any & (first_pointer == POSITION);
            assign second_here = push_both & (second_pointer == POSITION);

            // Gate each entry's clock, since an entry is written far less
            // often than once a cycle
            clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (first_here | second_here),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= first_here ? push_first : entry_one;
            end

            assign entries[index * ENTRY_BITS +: ENTRY_BITS] = entry_q;
            assign read_hot[index] = read_pointer == POSITION;
        end
    endgenerate

    // Read the oldest entry
    wire [ENTRY_BITS-1:0] head_entry;

    onehot_mux #(
        .WIDTH  (ENTRY_BITS),
        .COUNT  (32)
    ) u_head (
        .select (read_hot),
        .inputs (entries),
        .value  (head_entry)
    );

    assign head_valid = count != 6'd0;
    assign head_unlink = head_entry[ENTRY_BITS-1];
    assign head_slot = head_entry[ENTRY_BITS-2 -: 11];
    assign head_sender = head_entry[CLASS_BITS+9 -: 10];
    assign head_class = head_entry[CLASS_BITS-1:0];

    // Count the operations still staged as taken
    reg  [5:0] free_q;

    assign count_next = count + push_count - {5'b00000, take_back} - {5'b00000, pop_entry};

    always @(posedge clk) begin
        if (!rst_n) begin
            free_q <= 6'd32;
        end else begin
            free_q <= 6'd32 - count_next - {5'b00000, lop_valid[0]} - {5'b00000, lop_valid[1]};
        end
    end

    assign lop_free = free_q;

endmodule
