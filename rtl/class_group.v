// Class register group

module class_group #(
    parameter FIRST_CLASS = 0,
    parameter MEMBERS = 8,
    parameter CLASS_BITS = 6
) (
    input  wire                  clk,
    input  wire                  scan_en,

    // Update from the list engine
    input  wire                  update_active,
    input  wire [CLASS_BITS-1:0] update_class,
    input  wire                  update_head,
    input  wire                  update_head_next,
    input  wire                  update_tail,
    input  wire                  update_tail_prev,
    input  wire [10:0]           new_head,
    input  wire [9:0]            new_head_sender,
    input  wire [10:0]           new_head_next,
    input  wire [10:0]           new_tail,
    input  wire [9:0]            new_tail_sender,
    input  wire [10:0]           new_tail_prev,

    // Up to eight classes, lowest first
    output wire [87:0]           head,
    output wire [79:0]           head_sender,
    output wire [87:0]           head_next,
    output wire [87:0]           tail,
    output wire [79:0]           tail_sender,
    output wire [87:0]           tail_prev
);

    localparam integer GROUP_INDEX = FIRST_CLASS / 8;
    localparam [CLASS_BITS-4:0] GROUP = GROUP_INDEX[CLASS_BITS-4:0];

    wire group_hit;

    assign group_hit = update_active & (update_class[CLASS_BITS-1:3] == GROUP);

    // Hold each class behind its own clock gates
    genvar member;

    generate
        for (member = 0; member < MEMBERS; member = member + 1) begin : class_entry
            localparam [2:0] MEMBER = member;

            wire       selected;
            wire       head_clk;
            wire       head_next_clk;
            wire       tail_clk;
            wire       tail_prev_clk;
            reg [10:0] head_q;
            reg [9:0]  head_sender_q;
            reg [10:0] head_next_q;
            reg [10:0] tail_q;
            reg [9:0]  tail_sender_q;
            reg [10:0] tail_prev_q;

            assign selected = group_hit & (update_class[2:0] == MEMBER);

            // Gate the head, the head's next field, the tail and the tail's
            // previous field apart, so that no register needs a hold mux.
            clock_gate u_head_gate (
                .clk       (clk),
                .enable    (selected & update_head),
                .scan_en   (scan_en),
                .gated_clk (head_clk)
            );

            clock_gate u_head_next_gate (
                .clk       (clk),
                .enable    (selected & (update_head | update_head_next)),
                .scan_en   (scan_en),
                .gated_clk (head_next_clk)
            );

            clock_gate u_tail_gate (
                .clk       (clk),
                .enable    (selected & update_tail),
                .scan_en   (scan_en),
                .gated_clk (tail_clk)
            );

            clock_gate u_tail_prev_gate (
                .clk       (clk),
                .enable    (selected & (update_tail | update_tail_prev)),
                .scan_en   (scan_en),
                .gated_clk (tail_prev_clk)
            );

            // Load the registers
            always @(posedge head_clk) begin
                head_q <= new_head;
                head_sender_q <= new_head_sender;
            end

            always @(posedge head_next_clk) begin
                head_next_q <= new_head_next;
            end

            always @(posedge tail_clk) begin
                tail_q <= new_tail;
                tail_sender_q <= new_tail_sender;
            end

            always @(posedge tail_prev_clk) begin
                tail_prev_q <= new_tail_prev;
            end

            assign head[member * 11 +: 11] = head_q;
            assign head_sender[member * 10 +: 10] = head_sender_q;
            assign head_next[member * 11 +: 11] = head_next_q;
            assign tail[member * 11 +: 11] = tail_q;
            assign tail_sender[member * 10 +: 10] = tail_sender_q;
            assign tail_prev[member * 11 +: 11] = tail_prev_q;
        end

        // Tie off the places past the last used class
        for (member = MEMBERS; member < 8; member = member + 1) begin : unused_entry
            assign head[member * 11 +: 11] = 11'd0;
            assign head_sender[member * 10 +: 10] = 10'd0;
            assign head_next[member * 11 +: 11] = 11'd0;
            assign tail[member * 11 +: 11] = 11'd0;
            assign tail_sender[member * 10 +: 10] = 10'd0;
            assign tail_prev[member * 11 +: 11] = 11'd0;
        end
    endgenerate

endmodule
