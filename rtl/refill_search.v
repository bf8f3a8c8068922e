// Refill search

module refill_search #(
    parameter CLASS_BITS = 6,
    parameter USED_CLASSES = 36
) (
    input  wire                       clk,
    input  wire                       rst_n,

    // Class registers of the next occupied class
    input  wire [USED_CLASSES-1:0]    occupied,
    output wire [USED_CLASSES-1:0]    first_hot,
    input  wire [10:0]                first_head,
    input  wire [9:0]                 first_head_sender,
    input  wire [10:0]                first_head_next,
    input  wire [10:0]                first_tail,
    input  wire [9:0]                 first_tail_sender,

    // Link bank access
    input  wire                       engine_idle,
    output reg                        read_valid,
    output reg  [10:0]                read_slot,
    input  wire [9:0]                 read_sender,
    input  wire [10:0]                read_next,

    // List changes from the engine
    input  wire                       list_change,
    input  wire                       change_insert,
    input  wire [CLASS_BITS-1:0]      change_class,
    input  wire [10:0]                change_slot,
    input  wire                       next_update,
    input  wire [10:0]                next_update_slot,
    input  wire [10:0]                next_update_value,
    input  wire                       tail_update,
    input  wire [10:0]                tail_update_slot,
    input  wire [9:0]                 tail_update_sender,

    // Active set
    input  wire [7:0]                 active_valid,
    input  wire [79:0]                active_sender,
    input  wire                       set_changed,

    // Refill handshake
    input  wire                       refill_need,
    output wire                       refill_valid,
    output wire [10:0]                refill_slot,
    output wire [9:0]                 refill_sender,
    output wire [6:0]                 refill_class,
    input  wire                       refill_take,
    input  wire                       refill_restart
);

    localparam [1:0] SEARCH_WAIT = 2'd0;
    localparam [1:0] SEARCH_START = 2'd1;
    localparam [1:0] SEARCH_WALK = 2'd2;
    localparam [1:0] SEARCH_LOAD = 2'd3;

    reg [1:0]            state;
    reg [CLASS_BITS-1:0] position_class;
    reg [10:0]           position_slot;
    reg [9:0]            position_sender;
    reg [10:0]           position_next;
    reg                  offer;
    reg                  passed;
    reg                  dirty;

    // Register the active set at the boundary
    reg [7:0]  active_valid_q;
    reg [79:0] active_sender_q;
    reg        set_changed_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            active_valid_q <= 8'd0;
            set_changed_q <= 1'b0;
        end else begin
            active_valid_q <= active_valid;
            set_changed_q <= set_changed;
        end
    end

    always @(posedge clk) begin
        active_sender_q <= active_sender;
    end

    // Mark the classes above the position
    reg  [USED_CLASSES-1:0]            position_hot;
    wire [USED_CLASSES-1:0]            above_position;
    wire [USED_CLASSES*CLASS_BITS-1:0] class_numbers;

    genvar class_index;

    generate
        for (class_index = 0; class_index < USED_CLASSES; class_index = class_index + 1) begin : class_number
            localparam [CLASS_BITS-1:0] NUMBER = class_index;
            localparam [USED_CLASSES-1:0] BELOW = {USED_CLASSES{1'b1}} >> (USED_CLASSES - class_index);

            assign above_position[class_index] = |(position_hot & BELOW);
            assign class_numbers[class_index * CLASS_BITS +: CLASS_BITS] = NUMBER;
        end
    endgenerate

    // Find the next occupied class
    wire [USED_CLASSES-1:0] candidates;
    wire                    first_found;
    wire [CLASS_BITS-1:0]   first_class;

    assign candidates = (state == SEARCH_START) ? occupied : (occupied & above_position);
    assign first_found = |candidates;

    // Pick the lowest candidate in two levels of eight
    localparam GROUPS = (USED_CLASSES + 7) / 8;

    wire [GROUPS*8-1:0] candidates_padded;
    wire [GROUPS*8-1:0] first_hot_padded;

    assign candidates_padded = {{(GROUPS * 8 - USED_CLASSES){1'b0}}, candidates};
    assign first_hot = first_hot_padded[USED_CLASSES-1:0];

    wire [GROUPS-1:0] group_any;
    reg  [GROUPS-1:0] group_first;
    reg               group_seen;
    integer           group;

    genvar group_index;

    generate
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin : candidate_group
            wire [7:0] members;
            reg  [7:0] member_first;
            reg        member_seen;
            integer    member;

            assign members = candidates_padded[group_index * 8 +: 8];
            assign group_any[group_index] = |members;

            always @(*) begin
                member_seen = 1'b0;
                for (member = 0; member < 8; member = member + 1) begin
                    member_first[member] = members[member] & ~member_seen;
                    member_seen = member_seen | members[member];
                end
            end

            assign first_hot_padded[group_index * 8 +: 8] = member_first & {8{group_first[group_index]}};
        end
    endgenerate

    always @(*) begin
        group_seen = 1'b0;
        for (group = 0; group < GROUPS; group = group + 1) begin
            group_first[group] = group_any[group] & ~group_seen;
            group_seen = group_seen | group_any[group];
        end
    end

    onehot_mux #(
        .WIDTH  (CLASS_BITS),
        .COUNT  (USED_CLASSES)
    ) u_first_class (
        .select (first_hot),
        .inputs (class_numbers),
        .value  (first_class)
    );

    // Hold the tail of the position's class
    reg [10:0] class_tail;
    reg [9:0]  class_tail_sender;
    reg        class_move;

    // The search moves to another class only while the engine is idle, so
    // no tail update of that class can arrive in the same cycle.
    always @(posedge clk) begin
        if (class_move) begin
            class_tail <= first_tail;
            class_tail_sender <= first_tail_sender;
        end else if (tail_update & (change_class == position_class)) begin
            class_tail <= tail_update_slot;
            class_tail_sender <= tail_update_sender;
        end
    end

    // Take the word of the position
    wire        loading;
    wire [9:0]  current_sender;
    wire [10:0] current_next;
    wire        next_changed;

    assign loading = state == SEARCH_LOAD;
    assign current_sender = loading ? read_sender : position_sender;
    assign next_changed = next_update & (next_update_slot == position_slot);
    assign current_next = next_changed ? next_update_value : (loading ? read_next : position_next);

    // Check the sender against the active set
    reg     sender_active;
    integer entry;

    always @(*) begin
        sender_active = 1'b0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (active_valid_q[entry] & (active_sender_q[entry * 10 +: 10] == current_sender)) begin
                sender_active = 1'b1;
            end
        end
    end

    // Decide when to start again
    wire walking;
    wire holding;
    wire taken;
    wire restart;
    wire set_restart;
    wire insert_below;

    assign walking = (state == SEARCH_WALK) | loading;
    assign holding = offer | passed;
    assign taken = offer & refill_need & refill_take;

    // A set change or an insert below the position restarts a walk in
    // progress only while no refill is needed. Otherwise the walk goes on
    // and starts again at its end, so that frequent changes cannot keep
    // the search from ever offering.
    assign set_restart = set_changed_q & ((state == SEARCH_WAIT) | holding | (walking & ~refill_need));
    assign insert_below = list_change & walking & change_insert & (change_class < position_class);

    assign restart = refill_restart
                   | set_restart
                   | (list_change & (state == SEARCH_WAIT))
                   | (insert_below & ~refill_need)
                   | (list_change & walking & ~change_insert & (change_slot == position_slot));

    // Step the search
    reg [1:0]            next_state;
    reg [CLASS_BITS-1:0] next_class;
    reg [USED_CLASSES-1:0] next_hot;
    reg [10:0]           next_slot;
    reg [9:0]            next_sender;
    reg [10:0]           next_next;
    reg                  next_offer;
    reg                  next_passed;
    reg                  parked;
    reg                  advance;

    always @(*) begin
        next_state = state;
        next_class = position_class;
        next_hot = position_hot;
        next_slot = position_slot;
        next_sender = current_sender;
        next_next = current_next;
        next_offer = 1'b0;
        next_passed = passed;
        read_valid = 1'b0;
        read_slot = current_next;
        parked = (passed | taken) & ~sender_active;
        advance = 1'b0;
        class_move = 1'b0;

        if (restart) begin
            next_state = SEARCH_START;
            next_passed = 1'b0;
        end else if (state == SEARCH_START) begin
            if (engine_idle) begin
                next_passed = 1'b0;
                if (first_found) begin
                    next_state = SEARCH_WALK;
                    class_move = 1'b1;
                    next_class = first_class;
                    next_hot = first_hot;
                    next_slot = first_head;
                    next_sender = first_head_sender;
                    next_next = first_head_next;
                end else begin
                    next_state = SEARCH_WAIT;
                end
            end
        end else if (walking) begin
            next_state = SEARCH_WALK;
            if (~sender_active & ~passed & ~taken) begin
                next_offer = 1'b1;
            end else begin
                // A taken slot is stepped over only once a refill is needed
                // again, so that it is not offered twice.
                advance = engine_idle & (~parked | (refill_need & ~taken));
                next_passed = passed | taken;
            end
        end

        if (advance) begin
            next_passed = 1'b0;
            if (position_slot != class_tail) begin
                next_slot = current_next;
                if (current_next == class_tail) begin
                    next_sender = class_tail_sender;
                end else begin
                    read_valid = 1'b1;
                    next_state = SEARCH_LOAD;
                end
            end else if (first_found) begin
                class_move = 1'b1;
                next_class = first_class;
                next_hot = first_hot;
                next_slot = first_head;
                next_sender = first_head_sender;
                next_next = first_head_next;
            end else begin
                next_state = (dirty | set_changed_q | insert_below) ? SEARCH_START : SEARCH_WAIT;
            end
        end
    end

    // Register the position
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= SEARCH_WAIT;
            offer <= 1'b0;
            passed <= 1'b0;
            dirty <= 1'b0;
        end else begin
            state <= next_state;
            offer <= next_offer;
            passed <= next_passed;
            if ((state == SEARCH_START) & engine_idle) begin
                dirty <= 1'b0;
            end else if (set_changed_q | insert_below) begin
                dirty <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            position_class <= {CLASS_BITS{1'b0}};
            position_hot <= {{(USED_CLASSES-1){1'b0}}, 1'b1};
            position_slot <= 11'd0;
            position_sender <= 10'd0;
            position_next <= 11'd0;
        end else begin
            position_class <= next_class;
            position_hot <= next_hot;
            position_slot <= next_slot;
            position_sender <= next_sender;
            position_next <= next_next;
        end
    end

    // Offer while a refill is needed
    assign refill_valid = offer & refill_need;
    assign refill_slot = position_slot;
    assign refill_sender = position_sender;

    generate
        if (CLASS_BITS == 7) begin : full_class
            assign refill_class = position_class;
        end else begin : short_class
            assign refill_class = {{(7-CLASS_BITS){1'b0}}, position_class};
        end
    endgenerate

endmodule
