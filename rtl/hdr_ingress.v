// Header ingress and event arbiter

module hdr_ingress (
    input  wire         clk,
    input  wire         rst_n,

    // Header link
    input  wire         hdr_valid,
    output reg          hdr_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] hdr_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Room downstream
    input  wire         core_ready,
    input  wire [3:0]   gnt_free,
    input  wire [4:0]   cpl_free,
    input  wire [5:0]   lop_free,

    // Internal events
    input  wire         refill_valid,
    input  wire [10:0]  refill_slot,
    input  wire [9:0]   refill_sender,
    input  wire [6:0]   refill_class,
    output wire         refill_take,
    input  wire         regrant_valid,
    input  wire [10:0]  regrant_slot,
    input  wire [9:0]   regrant_sender,
    output wire         regrant_take,
    input  wire         abort_valid,
    input  wire [10:0]  abort_slot,
    input  wire [9:0]   abort_sender,
    output wire         abort_take,

    // Event in E1
    input  wire         flow_conflict,
    input  wire         slot_busy,
    input  wire         sender_conflict,
    output wire         e1_valid,
    output wire [1:0]   e1_kind,
    output wire [10:0]  e1_slot,
    output wire [9:0]   e1_sender,
    output wire [23:0]  e1_offset,
    output wire [15:0]  e1_length,
    output wire [23:0]  e1_message_length,
    output wire [6:0]   e1_class,
    output wire         e1_issue,

    // Count pulses
    output reg          cnt_header,
    output reg          cnt_unscheduled,
    output reg          cnt_stall,
    output reg          cnt_internal
);

    localparam [1:0] KIND_HEADER = 2'd0;
    localparam [1:0] KIND_REFILL = 2'd1;
    localparam [1:0] KIND_REGRANT = 2'd2;
    localparam [1:0] KIND_ABORT = 2'd3;
    localparam [4:0] WAIT_LIMIT = 5'd16;

    // Skid buffer of two headers, without the flags and reserved bits
    reg [84:0] slot_zero;
    reg [84:0] slot_one;
    reg        write_pointer;
    reg        read_pointer;
    reg [1:0]  count;

    wire push;
    wire pop;
    wire head_valid;

    assign push = hdr_valid & hdr_ready;
    assign head_valid = count != 2'd0;

    always @(posedge clk) begin
        if (push && !write_pointer) begin
            slot_zero <= hdr_data[84:0];
        end

        if (push && write_pointer) begin
            slot_one <= hdr_data[84:0];
        end
    end

    // Choose between the oldest header and an internal event
    reg  [4:0]  wait_count;
    wire [84:0] head;
    wire        internal_valid;
    wire        use_internal;
    wire [1:0]  internal_kind;
    wire [10:0] internal_slot;
    wire [9:0]  internal_sender;

    assign head = read_pointer ? slot_one : slot_zero;
    assign internal_valid = abort_valid | refill_valid | regrant_valid;
    assign use_internal = internal_valid & (~head_valid | (wait_count == WAIT_LIMIT));

    // Rank the internal events, an abort first
    assign internal_kind = abort_valid ? KIND_ABORT : (refill_valid ? KIND_REFILL : KIND_REGRANT);
    assign internal_slot = abort_valid ? abort_slot : (refill_valid ? refill_slot : regrant_slot);
    assign internal_sender = abort_valid ? abort_sender : (refill_valid ? refill_sender : regrant_sender);

    assign e1_valid = core_ready & (head_valid | internal_valid);
    assign e1_kind = use_internal ? internal_kind : KIND_HEADER;
    assign e1_slot = use_internal ? internal_slot : head[10:0];
    assign e1_sender = use_internal ? internal_sender : head[20:11];
    assign e1_offset = head[44:21];
    assign e1_length = head[60:45];
    assign e1_message_length = head[84:61];
    assign e1_class = refill_class;

    // Hold events back while a grant, completion or list operation could find no room
    wire room;
    wire conflict;
    wire abort_wait;

    assign room = (gnt_free >= 4'd6) & (cpl_free >= 5'd6) & (lop_free >= 6'd12);
    assign conflict = flow_conflict | sender_conflict;

    // An abort waits until no event of its slot is in E2 to E4, so that it
    // reads the slot's final word and stays off the forwarding paths.
    assign abort_wait = use_internal & abort_valid & slot_busy;
    assign e1_issue = e1_valid & room & ~conflict & ~abort_wait;

    assign pop = e1_issue & ~use_internal;
    assign abort_take = e1_issue & use_internal & abort_valid;
    assign refill_take = e1_issue & use_internal & ~abort_valid & refill_valid;
    assign regrant_take = e1_issue & use_internal & ~abort_valid & ~refill_valid;

    // Move the skid buffer pointers
    wire [1:0] count_next;

    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            hdr_ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end

            if (pop) begin
                read_pointer <= ~read_pointer;
            end

            count <= count_next;
            hdr_ready <= core_ready & (count_next != 2'd2);
        end
    end

    // Age a waiting internal event
    always @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= 5'd0;
        end else if (!internal_valid || (e1_issue && use_internal)) begin
            wait_count <= 5'd0;
        end else if (wait_count != WAIT_LIMIT) begin
            wait_count <= wait_count + 5'd1;
        end
    end

    // Register the count pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            cnt_header <= 1'b0;
            cnt_unscheduled <= 1'b0;
            cnt_stall <= 1'b0;
            cnt_internal <= 1'b0;
        end else begin
            cnt_header <= push;
            cnt_unscheduled <= push & hdr_data[85];
            cnt_stall <= e1_valid & room & (conflict | abort_wait);
            cnt_internal <= e1_issue & use_internal & ~abort_valid & head_valid;
        end
    end

endmodule
