// Class register group

module class_group #(
    parameter FIRST_CLASS = 0,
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

    // Eight classes, lowest first
    output wire [87:0]           head,
    output wire [79:0]           head_sender,
    output wire [87:0]           head_next,
    output wire [87:0]           tail,
    output wire [79:0]           tail_sender,
    output wire [87:0]           tail_prev
);

    localparam integer GROUP_INDEX = FIRST_CLASS / 8;
    localparam [CLASS_BITS-4:0] GROUP = GROUP_INDEX[CLASS_BITS-4:0];

    // Gate the clock of the whole group
    wire group_hit;
    wire group_enable;
    wire gated_clk;

    // The clock runs for every cycle of an operation on the group, not only
    // its updates, so that the enable comes straight from registers.
    assign group_hit = update_class[CLASS_BITS-1:3] == GROUP;
    assign group_enable = update_active & group_hit;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (group_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Hold each class
    genvar member;

    generate
        for (member = 0; member < 8; member = member + 1) begin : class_entry
            localparam [2:0] MEMBER = member;

            wire       selected;
            reg [10:0] head_q;
            reg [9:0]  head_sender_q;
            reg [10:0] head_next_q;
            reg [10:0] tail_q;
            reg [9:0]  tail_sender_q;
            reg [10:0] tail_prev_q;

            assign selected = group_hit & (update_class[2:0] == MEMBER);

            always @(posedge gated_clk) begin
                if (selected & update_head) begin
                    head_q <= new_head;
                    head_sender_q <= new_head_sender;
                    head_next_q <= new_head_next;
                end else if (selected & update_head_next) begin
                    head_next_q <= new_head_next;
                end
            end

            always @(posedge gated_clk) begin
                if (selected & update_tail) begin
                    tail_q <= new_tail;
                    tail_sender_q <= new_tail_sender;
                    tail_prev_q <= new_tail_prev;
                end else if (selected & update_tail_prev) begin
                    tail_prev_q <= new_tail_prev;
                end
            end

            assign head[member * 11 +: 11] = head_q;
            assign head_sender[member * 10 +: 10] = head_sender_q;
            assign head_next[member * 11 +: 11] = head_next_q;
            assign tail[member * 11 +: 11] = tail_q;
            assign tail_sender[member * 10 +: 10] = tail_sender_q;
            assign tail_prev[member * 11 +: 11] = tail_prev_q;
        end
    endgenerate

endmodule
