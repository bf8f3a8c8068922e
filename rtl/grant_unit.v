// Grant unit

module grant_unit #(
    parameter MANTISSA_BITS = 1
) (
    input  wire         clk,
    input  wire         rst_n,

    // E4 candidate
    input  wire         e4_valid,
    input  wire [1:0]   e4_kind,
    input  wire [10:0]  e4_slot,
    input  wire [9:0]   e4_sender,
    input  wire         e4_open,
    input  wire         e4_opened,
    input  wire [23:0]  e4_key_now,
    input  wire [23:0]  e4_key_granted,
    input  wire         e4_can_grant,
    input  wire         e4_refill_ok,

    // E4 answer
    output wire         e4_refill_stale,
    output wire         e4_in_set,
    output wire         e4_grant,
    output wire [2:0]   e4_rank,
    output wire         e4_op_unlink,
    output wire         e4_op_insert,
    output wire         e4_evict_valid,
    output wire [10:0]  e4_evict_slot,
    output wire [9:0]   e4_evict_sender,
    output wire [23:0]  e4_evict_key,

    // E5 grant
    input  wire         e5_grant_valid,
    input  wire [95:0]  e5_grant_data,
    output wire [3:0]   gnt_free,

    // Refill and regrant
    output wire         refill_need,
    input  wire         refill_done,
    input  wire         refill_take,
    output wire         regrant_valid,
    output wire [10:0]  regrant_slot,
    output wire [9:0]   regrant_sender,
    input  wire         regrant_take,
    input  wire         hold_clear,

    // Set status
    output wire [7:0]   active_valid,
    output wire [79:0]  active_sender,
    output wire         set_changed,
    output wire [3:0]   active_count,

    // Grant link
    output wire         gnt_valid,
    input  wire         gnt_ready,
    output wire [95:0]  gnt_data
);

    // Active set, rank 0 first
    reg  [7:0]   valid_q;
    reg  [191:0] key_q;
    reg  [87:0]  slot_q;
    reg  [79:0]  sender_q;
    reg  [7:0]   held_q;
    reg  [7:0]   served_q;
    reg  [7:0]   listed_q;
    reg          set_changed_q;
    reg          refill_in_flight_q;

    // Pick the ranking key
    wire [23:0] rank_key;
    wire        key_zero;

    assign rank_key = e4_can_grant ? e4_key_granted : e4_key_now;
    assign key_zero = rank_key == 24'd0;

    // Compare the classes of the key before the event and the ranking key,
    // both biased by the slot's phase as the class lists are. They share a
    // class when they agree on every bit from bit 10 upward below the split,
    // and from MANTISSA_BITS below the leading one of the key before upward
    // above it. The ranking key is never above the key before, and a ranking
    // key of zero never keeps the class.
    localparam SPLIT_BIT = 13 + MANTISSA_BITS;

    wire [24:0] now_sum;
    wire [24:0] rank_sum;
    wire [23:0] biased_now;
    wire [23:0] biased_rank;
    wire [23:0] above_mantissa;
    wire [23:0] compared;
    wire        below_split;
    wire        class_kept;

    assign now_sum = {1'b0, e4_key_now} + {15'd0, e4_slot[2:0], 7'd0};
    assign rank_sum = {1'b0, rank_key} + {15'd0, e4_slot[2:0], 7'd0};
    assign biased_now = now_sum[24] ? 24'hFFFFFF : now_sum[23:0];
    assign biased_rank = rank_sum[24] ? 24'hFFFFFF : rank_sum[23:0];

    genvar i;

    generate
        for (i = 0; i < 24; i = i + 1) begin : class_span
            if (i + MANTISSA_BITS + 1 <= 23) begin : below
                assign above_mantissa[i] = ~|biased_now[23:i + MANTISSA_BITS + 1];
            end else begin : top
                assign above_mantissa[i] = 1'b1;
            end
        end
    endgenerate

    assign below_split = ~|biased_now[23:SPLIT_BIT];
    assign compared = below_split ? 24'hFFFC00 : above_mantissa;
    assign class_kept = ~key_zero & ~|((biased_now ^ biased_rank) & compared);

    // Compare with every entry
    wire [7:0] slot_hit;
    wire [7:0] sender_hit;
    wire [7:0] key_ahead;

    generate
        for (i = 0; i < 8; i = i + 1) begin : compare
            assign slot_hit[i] = valid_q[i] & (slot_q[i * 11 +: 11] == e4_slot);
            assign sender_hit[i] = valid_q[i] & (sender_q[i * 10 +: 10] == e4_sender);
            assign key_ahead[i] = valid_q[i] & (key_q[i * 24 +: 24] <= rank_key);
        end
    endgenerate

    // Classify the event
    wire header_event;
    wire refill_event;
    wire regrant_event;
    wire abort_event;
    wire [7:0] pair_hit;
    wire slot_found;
    wire member;
    wire sender_found;

    assign slot_found = |slot_hit;
    assign header_event = e4_valid & (e4_kind == 2'd0);
    assign regrant_event = e4_valid & (e4_kind == 2'd2);
    assign abort_event = e4_valid & (e4_kind == 2'd3);
    assign pair_hit = slot_hit & sender_hit;

    // A refill can reach E4 for a message that an earlier refill has just
    // put in the set, because the search sees the set a cycle late. It then
    // changes nothing and ends as a dropped refill, so that the search
    // starts again.
    assign refill_event = e4_valid & (e4_kind == 2'd1) & e4_refill_ok & ~slot_found;
    assign e4_refill_stale = e4_valid & (e4_kind == 2'd1) & e4_refill_ok & slot_found;
    assign member = |pair_hit;
    assign sender_found = |sender_hit;

    // Decide for a member. An aborted message comes with e4_open low, so a
    // member leaves as any closed message does.
    wire member_event;
    wire leave;
    wire stay;

    assign member_event = member & (header_event | regrant_event | abort_event);
    assign leave = member_event & (~e4_open | key_zero);
    assign stay = member_event & ~leave;

    // Decide for a pending or new message
    wire newcomer;
    wire ranked_newcomer;
    wire beats_sender;
    wire enter;
    wire evict;

    // An event whose slot is in the set under another sender changes
    // nothing, because it is a stale regrant or a protocol error.
    assign newcomer = ~slot_found & e4_open & (header_event | refill_event) & (e4_key_now != 24'd0);
    assign ranked_newcomer = newcomer & ~key_zero;
    assign beats_sender = |(sender_hit & ~key_ahead);
    assign enter = ranked_newcomer & (sender_found ? beats_sender : ~key_ahead[7]);
    assign evict = enter & (sender_found | valid_q[7]);

    // Unlink an aborted message that was pending
    wire abort_unlink;

    assign abort_unlink = abort_event & ~member & (e4_key_now != 24'd0);

    // A candidate whose ranking key is zero takes its last grant at rank 0
    // and holds no entry afterwards, so it displaces nobody.
    wire last_grant;

    assign last_grant = e4_can_grant & key_zero & e4_open & (member_event | newcomer);

    // Mark a grant that was held back
    wire held_back;

    assign held_back = ~e4_can_grant & (e4_key_granted < e4_key_now);

    // Locate the entry that goes. A member's own entry is the one entry of
    // its sender, so the slot compare stays off this path.
    wire [7:0] remove_at;
    wire [7:0] after_remove;

    assign remove_at = sender_found ? sender_hit : 8'h80;
    assign after_remove[0] = remove_at[0];

    generate
        for (i = 1; i < 8; i = i + 1) begin : prefix
            assign after_remove[i] = after_remove[i - 1] | remove_at[i];
        end
    endgenerate

    // A message that enters from its class list stays listed there while its
    // key keeps that class, so an eviction between such messages queues no
    // list operation. A listed member is unlinked when its own event changes
    // its class or takes it out of the set, and a displaced listed member is
    // pending again at its old place.
    wire member_listed;
    wire evict_listed;
    wire listed_cand;
    wire listed_unlink;

    assign member_listed = |(sender_hit & listed_q);
    assign evict_listed = |(remove_at & listed_q);
    assign listed_cand = class_kept & (member_event ? member_listed : ~e4_opened);
    assign listed_unlink = member_event & member_listed & (leave | ~class_kept);

    // Rank a leaving member behind every valid entry
    wire [7:0] ahead;
    wire [9:0] ahead_ext;
    wire [7:0] after_ext;

    assign ahead = key_ahead | ({8{leave}} & valid_q);
    assign ahead_ext = {1'b0, ahead, 1'b1};
    assign after_ext = {after_remove[6:0], 1'b0};

    // Choose the source of each place
    wire [7:0] take_next;
    wire [7:0] take_cand;
    wire [7:0] take_prev;

    generate
        for (i = 0; i < 8; i = i + 1) begin : choose
            assign take_next[i] = after_remove[i] & ahead_ext[i + 2];
            assign take_cand[i] = (after_remove[i] & ahead_ext[i + 1] & ~ahead_ext[i + 2]) | (~after_ext[i] & ~ahead_ext[i + 1] & ahead_ext[i]);
            assign take_prev[i] = ~after_ext[i] & ~ahead_ext[i];
        end
    endgenerate

    // Serve the held entries in turn, nearest rank 0 first. An entry whose
    // regrant finds its sender still at the cap is marked held again, so
    // the entries behind it must get their turn before it comes round.
    wire [7:0] held_live;
    wire [7:0] round_open;
    wire       round_over;
    wire [7:0] round_choice;

    assign held_live = held_q & valid_q;
    assign round_open = held_live & ~served_q;
    assign round_over = ~|round_open;
    assign round_choice = round_over ? held_live : round_open;

    reg [7:0]  regrant_at;
    reg        held_seen;
    reg [10:0] regrant_slot_sel;
    reg [9:0]  regrant_sender_sel;

    always @(*) begin : regrant_select
        integer index;

        held_seen = 1'b0;
        regrant_slot_sel = 11'd0;
        regrant_sender_sel = 10'd0;
        for (index = 0; index < 8; index = index + 1) begin
            regrant_at[index] = round_choice[index] & ~held_seen;
            held_seen = held_seen | round_choice[index];
            regrant_slot_sel = regrant_slot_sel | ({11{regrant_at[index]}} & slot_q[index * 11 +: 11]);
            regrant_sender_sel = regrant_sender_sel | ({10{regrant_at[index]}} & sender_q[index * 10 +: 10]);
        end
    end

    assign regrant_valid = hold_clear & held_seen;
    assign regrant_slot = regrant_slot_sel;
    assign regrant_sender = regrant_sender_sel;

    // Pad the array for its neighbours
    wire [9:0]   valid_ext;
    wire [239:0] key_ext;
    wire [109:0] slot_ext;
    wire [99:0]  sender_ext;
    wire [9:0]   held_ext;
    wire [7:0]   held_kept;
    wire [9:0]   listed_ext;

    assign held_kept = held_q & ~({8{regrant_take}} & regrant_at);
    assign valid_ext = {1'b0, valid_q, 1'b0};
    assign key_ext = {24'd0, key_q, 24'd0};
    assign slot_ext = {11'd0, slot_q, 11'd0};
    assign sender_ext = {10'd0, sender_q, 10'd0};
    assign held_ext = {1'b0, held_kept, 1'b0};
    assign listed_ext = {1'b0, listed_q, 1'b0};

    // Mark the entry whose regrant is taken, and start a new round once
    // every held entry has had one. A member keeps its mark when it moves.
    wire [7:0] served_marked;
    wire [9:0] served_ext;
    wire       served_cand;

    assign served_marked = ({8{regrant_take}} & regrant_at) | (served_q & ~({8{regrant_take & round_over}}));
    assign served_ext = {1'b0, served_marked, 1'b0};
    assign served_cand = member_event & |(sender_hit & served_marked);

    // Shift the array
    wire [7:0]   valid_next;
    wire [191:0] key_next;
    wire [87:0]  slot_next;
    wire [79:0]  sender_next;
    wire [7:0]   held_next;
    wire [7:0]   served_next;
    wire [7:0]   listed_next;

    generate
        for (i = 0; i < 8; i = i + 1) begin : shift
            assign valid_next[i] = take_cand[i] ? ~leave : take_next[i] ? valid_ext[i + 2] : take_prev[i] ? valid_ext[i] : valid_ext[i + 1];
            assign key_next[i * 24 +: 24] = take_cand[i] ? rank_key : take_next[i] ? key_ext[(i + 2) * 24 +: 24] : take_prev[i] ? key_ext[i * 24 +: 24] : key_ext[(i + 1) * 24 +: 24];
            assign slot_next[i * 11 +: 11] = take_cand[i] ? e4_slot : take_next[i] ? slot_ext[(i + 2) * 11 +: 11] : take_prev[i] ? slot_ext[i * 11 +: 11] : slot_ext[(i + 1) * 11 +: 11];
            assign sender_next[i * 10 +: 10] = take_cand[i] ? e4_sender : take_next[i] ? sender_ext[(i + 2) * 10 +: 10] : take_prev[i] ? sender_ext[i * 10 +: 10] : sender_ext[(i + 1) * 10 +: 10];
            assign held_next[i] = take_cand[i] ? held_back & ~leave : take_next[i] ? held_ext[i + 2] : take_prev[i] ? held_ext[i] : held_ext[i + 1];
            assign served_next[i] = take_cand[i] ? served_cand & ~leave : take_next[i] ? served_ext[i + 2] : take_prev[i] ? served_ext[i] : served_ext[i + 1];
            assign listed_next[i] = take_cand[i] ? listed_cand & ~leave : take_next[i] ? listed_ext[i + 2] : take_prev[i] ? listed_ext[i] : listed_ext[i + 1];
        end
    endgenerate

    // Update the array
    wire update;

    assign update = stay | leave | enter;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 8'd0;
            held_q <= 8'd0;
            served_q <= 8'd0;
            listed_q <= 8'd0;
        end else if (update) begin
            valid_q <= valid_next;
            held_q <= held_next;
            served_q <= served_next & valid_next;
            listed_q <= listed_next & valid_next;
        end else begin
            held_q <= held_kept;
            served_q <= served_marked;
        end
    end

    always @(posedge clk) begin
        if (update) begin
            key_q <= key_next;
            slot_q <= slot_next;
            sender_q <= sender_next;
        end
    end

    // Encode the place
    wire [2:0] place;

    assign place[0] = |(take_cand & 8'b1010_1010);
    assign place[1] = |(take_cand & 8'b1100_1100);
    assign place[2] = |(take_cand & 8'b1111_0000);

    // Answer the pipeline
    assign e4_in_set = stay | enter | last_grant;
    assign e4_grant = e4_can_grant & e4_in_set;
    assign e4_rank = key_zero ? 3'd0 : place;
    assign e4_op_unlink = (~e4_opened & ((enter & ~class_kept) | (newcomer & last_grant))) | abort_unlink | listed_unlink;
    assign e4_op_insert = e4_opened & ranked_newcomer & ~enter;
    assign e4_evict_valid = evict & ~evict_listed;

    // Select the evicted entry
    reg [10:0] evict_slot;
    reg [9:0]  evict_sender;
    reg [23:0] evict_key;

    always @(*) begin : evict_select
        integer index;

        evict_slot = 11'd0;
        evict_sender = 10'd0;
        evict_key = 24'd0;
        for (index = 0; index < 8; index = index + 1) begin
            evict_slot = evict_slot | ({11{remove_at[index]}} & slot_q[index * 11 +: 11]);
            evict_sender = evict_sender | ({10{remove_at[index]}} & sender_q[index * 10 +: 10]);
            evict_key = evict_key | ({24{remove_at[index]}} & key_q[index * 24 +: 24]);
        end
    end

    assign e4_evict_slot = evict_slot;
    assign e4_evict_sender = evict_sender;
    assign e4_evict_key = evict_key;

    // Track membership changes and refills
    always @(posedge clk) begin
        if (!rst_n) begin
            set_changed_q <= 1'b0;
            refill_in_flight_q <= 1'b0;
        end else begin
            set_changed_q <= leave | enter;

            if (refill_take) begin
                refill_in_flight_q <= 1'b1;
            end else if (refill_done) begin
                refill_in_flight_q <= 1'b0;
            end
        end
    end

    // Keep one refill in flight
    assign refill_need = ~valid_q[7] & ~refill_in_flight_q;

    // Report the set
    reg [3:0] count;

    always @(*) begin : count_entries
        integer index;

        count = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            count = count + {3'd0, valid_q[index]};
        end
    end

    assign active_valid = valid_q;
    assign active_sender = sender_q;
    assign active_count = count;
    assign set_changed = set_changed_q;

    // Buffer the grants
    grant_buffer u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (e5_grant_valid),
        .push_data (e5_grant_data),
        .free      (gnt_free),
        .out_valid (gnt_valid),
        .out_ready (gnt_ready),
        .out_data  (gnt_data)
    );

endmodule
