// Size-class lists

module size_class #(
    parameter NUM_CLASSES = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // List operations from E5
    input  wire [1:0]   lop_valid,
    input  wire [1:0]   lop_unlink,
    input  wire [21:0]  lop_slot,
    input  wire [19:0]  lop_sender,
    input  wire [47:0]  lop_key,
    output wire [5:0]   lop_free,

    // Refill
    input  wire         refill_need,
    output wire         refill_valid,
    output wire [10:0]  refill_slot,
    output wire [9:0]   refill_sender,
    output wire [6:0]   refill_class,
    input  wire         refill_take,
    input  wire         refill_restart,

    // Active set
    input  wire [7:0]   active_valid,
    input  wire [79:0]  active_sender,
    input  wire         set_changed
);

    // Keys stop at bit 23, so 19, 36 or 68 class numbers are used
    localparam MANTISSA_BITS = (NUM_CLASSES >= 128) ? 2 : ((NUM_CLASSES >= 64) ? 1 : 0);
    localparam CLASS_BITS = 5 + MANTISSA_BITS;
    localparam USED_CLASSES = (1 << (3 + MANTISSA_BITS)) + ((11 - MANTISSA_BITS) << MANTISSA_BITS);
    localparam GROUPS = (USED_CLASSES + 7) / 8;
    localparam LAST_MEMBERS = USED_CLASSES - 8 * (GROUPS - 1);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_NEW_HEAD = 3'd1;
    localparam [2:0] STATE_NEW_TAIL = 3'd2;
    localparam [2:0] STATE_SPLICE = 3'd3;
    localparam [2:0] STATE_REWRITE = 3'd4;
    localparam [2:0] STATE_REWRITE_PREVIOUS = 3'd5;
    localparam [2:0] STATE_REWRITE_NEXT = 3'd6;

    // Queue the operations
    wire                  queue_valid;
    wire                  queue_unlink;
    wire [10:0]           queue_slot;
    wire [9:0]            queue_sender;
    wire [CLASS_BITS-1:0] queue_class;
    wire                  queue_pop;

    list_queue #(
        .MANTISSA_BITS (MANTISSA_BITS),
        .CLASS_BITS    (CLASS_BITS)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .lop_valid   (lop_valid),
        .lop_unlink  (lop_unlink),
        .lop_slot    (lop_slot),
        .lop_sender  (lop_sender),
        .lop_key     (lop_key),
        .lop_free    (lop_free),
        .pop         (queue_pop),
        .head_valid  (queue_valid),
        .head_unlink (queue_unlink),
        .head_slot   (queue_slot),
        .head_sender (queue_sender),
        .head_class  (queue_class)
    );

    // Hold the operation in progress
    reg                  op_valid;
    reg                  op_unlink;
    reg [10:0]           op_slot;
    reg [9:0]            op_sender;
    reg [CLASS_BITS-1:0] op_class;
    reg                  op_done;
    wire                 op_load;

    assign op_load = ~op_valid | op_done;
    assign queue_pop = op_load & queue_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else if (op_load) begin
            op_valid <= queue_valid;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            op_unlink <= queue_unlink;
            op_slot <= queue_slot;
            op_sender <= queue_sender;
            op_class <= queue_class;
        end
    end

    // Class registers
    wire [GROUPS*88-1:0]       head_all;
    wire [GROUPS*80-1:0]       head_sender_all;
    wire [GROUPS*88-1:0]       head_next_all;
    wire [GROUPS*88-1:0]       tail_all;
    wire [GROUPS*80-1:0]       tail_sender_all;
    wire [GROUPS*88-1:0]       tail_prev_all;
    reg  [USED_CLASSES-1:0]    occupied;

    reg        update_head;
    reg        update_head_next;
    reg        update_tail;
    reg        update_tail_prev;
    reg [10:0] new_head;
    reg [9:0]  new_head_sender;
    reg [10:0] new_head_next;
    reg [10:0] new_tail;
    reg [9:0]  new_tail_sender;
    reg [10:0] new_tail_prev;
    reg        occupy;
    reg        vacate;

    genvar group;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : class_groups
            class_group #(
                .FIRST_CLASS (group * 8),
                .MEMBERS     ((group == GROUPS - 1) ? LAST_MEMBERS : 8),
                .CLASS_BITS  (CLASS_BITS)
            ) u_group (
                .clk              (clk),
                .scan_en          (scan_en),
                .update_active    (op_valid),
                .update_class     (op_class),
                .update_head      (update_head),
                .update_head_next (update_head_next),
                .update_tail      (update_tail),
                .update_tail_prev (update_tail_prev),
                .new_head         (new_head),
                .new_head_sender  (new_head_sender),
                .new_head_next    (new_head_next),
                .new_tail         (new_tail),
                .new_tail_sender  (new_tail_sender),
                .new_tail_prev    (new_tail_prev),
                .head             (head_all[group * 88 +: 88]),
                .head_sender      (head_sender_all[group * 80 +: 80]),
                .head_next        (head_next_all[group * 88 +: 88]),
                .tail             (tail_all[group * 88 +: 88]),
                .tail_sender      (tail_sender_all[group * 80 +: 80]),
                .tail_prev        (tail_prev_all[group * 88 +: 88])
            );
        end
    endgenerate

    // Decode the operation's class
    wire [USED_CLASSES-1:0] op_class_hot;

    genvar class_index;

    generate
        for (class_index = 0; class_index < USED_CLASSES; class_index = class_index + 1) begin : class_decode
            localparam [CLASS_BITS-1:0] NUMBER = class_index;

            assign op_class_hot[class_index] = op_class == NUMBER;
        end
    endgenerate

    // Set and clear the occupancy bitmap
    always @(posedge clk) begin
        if (!rst_n) begin
            occupied <= {USED_CLASSES{1'b0}};
        end else if (occupy) begin
            occupied <= occupied | op_class_hot;
        end else if (vacate) begin
            occupied <= occupied & ~op_class_hot;
        end
    end

    // Fetch the class of the next operation
    wire [USED_CLASSES-1:0] queue_class_hot;

    generate
        for (class_index = 0; class_index < USED_CLASSES; class_index = class_index + 1) begin : queue_decode
            localparam [CLASS_BITS-1:0] NUMBER = class_index;

            assign queue_class_hot[class_index] = queue_class == NUMBER;
        end
    endgenerate

    // Lend the fetch to the search while no operation waits
    wire [USED_CLASSES-1:0] search_first_hot;
    wire [USED_CLASSES-1:0] fetch_select;

    assign fetch_select = queue_valid ? queue_class_hot : search_first_hot;

    wire        fetch_occupied;
    wire [10:0] fetch_head;
    wire [9:0]  fetch_head_sender;
    wire [10:0] fetch_head_next;
    wire [10:0] fetch_tail;
    wire [9:0]  fetch_tail_sender;
    wire [10:0] fetch_tail_prev;

    assign fetch_occupied = |(occupied & queue_class_hot);

    onehot_mux #(
        .WIDTH  (11),
        .COUNT  (USED_CLASSES)
    ) u_fetch_head (
        .select (fetch_select),
        .inputs (head_all[USED_CLASSES*11-1:0]),
        .value  (fetch_head)
    );

    onehot_mux #(
        .WIDTH  (10),
        .COUNT  (USED_CLASSES)
    ) u_fetch_head_sender (
        .select (fetch_select),
        .inputs (head_sender_all[USED_CLASSES*10-1:0]),
        .value  (fetch_head_sender)
    );

    onehot_mux #(
        .WIDTH  (11),
        .COUNT  (USED_CLASSES)
    ) u_fetch_head_next (
        .select (fetch_select),
        .inputs (head_next_all[USED_CLASSES*11-1:0]),
        .value  (fetch_head_next)
    );

    onehot_mux #(
        .WIDTH  (11),
        .COUNT  (USED_CLASSES)
    ) u_fetch_tail (
        .select (fetch_select),
        .inputs (tail_all[USED_CLASSES*11-1:0]),
        .value  (fetch_tail)
    );

    onehot_mux #(
        .WIDTH  (10),
        .COUNT  (USED_CLASSES)
    ) u_fetch_tail_sender (
        .select (fetch_select),
        .inputs (tail_sender_all[USED_CLASSES*10-1:0]),
        .value  (fetch_tail_sender)
    );

    onehot_mux #(
        .WIDTH  (11),
        .COUNT  (USED_CLASSES)
    ) u_fetch_tail_prev (
        .select (fetch_select),
        .inputs (tail_prev_all[USED_CLASSES*11-1:0]),
        .value  (fetch_tail_prev)
    );

    // Hold the operation's class beside it
    reg        class_occupied;
    reg [10:0] class_head;
    reg [9:0]  class_head_sender;
    reg [10:0] class_head_next;
    reg [10:0] class_tail;
    reg [9:0]  class_tail_sender;
    reg [10:0] class_tail_prev;
    wire       fetch_new;

    // The class registers of the operation's own class take this cycle's
    // update only at the edge, so a next operation of that class keeps the
    // copy here and updates it, instead of fetching.
    assign fetch_new = queue_pop & ~(op_valid & (queue_class == op_class));

    always @(posedge clk) begin
        if (!rst_n) begin
            class_occupied <= 1'b0;
        end else if (fetch_new) begin
            class_occupied <= fetch_occupied;
        end else if (occupy) begin
            class_occupied <= 1'b1;
        end else if (vacate) begin
            class_occupied <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fetch_new) begin
            class_head <= fetch_head;
            class_head_sender <= fetch_head_sender;
            class_head_next <= fetch_head_next;
        end else if (update_head) begin
            class_head <= new_head;
            class_head_sender <= new_head_sender;
            class_head_next <= new_head_next;
        end else if (update_head_next) begin
            class_head_next <= new_head_next;
        end
    end

    always @(posedge clk) begin
        if (fetch_new) begin
            class_tail <= fetch_tail;
            class_tail_sender <= fetch_tail_sender;
            class_tail_prev <= fetch_tail_prev;
        end else if (update_tail) begin
            class_tail <= new_tail;
            class_tail_sender <= new_tail_sender;
            class_tail_prev <= new_tail_prev;
        end else if (update_tail_prev) begin
            class_tail_prev <= new_tail_prev;
        end
    end

    // Link banks on two access channels
    reg         engine_a_valid;
    reg         engine_a_write;
    reg  [10:0] engine_a_slot;
    reg  [31:0] engine_a_data;
    reg         engine_b_valid;
    reg         engine_b_write;
    reg  [10:0] engine_b_slot;
    reg  [31:0] engine_b_data;
    wire        search_read_valid;
    wire [10:0] search_read_slot;

    wire        channel_a_valid;
    wire        channel_a_write;
    wire [10:0] channel_a_slot;
    wire [255:0] bank_rdata;

    assign channel_a_valid = engine_a_valid | search_read_valid;
    assign channel_a_write = engine_a_valid & engine_a_write;
    assign channel_a_slot = engine_a_valid ? engine_a_slot : search_read_slot;

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : link_bank
            localparam [2:0] BANK = bank;

            wire a_hit;
            wire b_hit;

            // The engine never puts both channels on one bank in a cycle
            assign a_hit = channel_a_valid & (channel_a_slot[2:0] == BANK);
            assign b_hit = engine_b_valid & (engine_b_slot[2:0] == BANK);

            sram_256x32 u_sram (
                .clk   (clk),
                .ce    (a_hit | b_hit),
                .we    (a_hit ? channel_a_write : engine_b_write),
                .addr  (a_hit ? channel_a_slot[10:3] : engine_b_slot[10:3]),
                .wdata (a_hit ? engine_a_data : engine_b_data),
                .rdata (bank_rdata[bank * 32 +: 32])
            );
        end
    endgenerate

    // Select the read data of each channel
    reg  [10:0] a_slot_q;
    reg  [7:0]  a_bank_q;
    reg  [7:0]  b_bank_q;
    wire [7:0]  a_bank_hot;
    wire [7:0]  b_bank_hot;
    wire [31:0] word_a;
    wire [31:0] word_b;

    assign a_bank_hot = 8'd1 << channel_a_slot[2:0];
    assign b_bank_hot = 8'd1 << engine_b_slot[2:0];

    always @(posedge clk) begin
        if (channel_a_valid) begin
            a_slot_q <= channel_a_slot;
            a_bank_q <= a_bank_hot;
        end
    end

    always @(posedge clk) begin
        if (engine_b_valid) begin
            b_bank_q <= b_bank_hot;
        end
    end

    onehot_mux #(
        .WIDTH  (32),
        .COUNT  (8)
    ) u_word_a (
        .select (a_bank_q),
        .inputs (bank_rdata),
        .value  (word_a)
    );

    onehot_mux #(
        .WIDTH  (32),
        .COUNT  (8)
    ) u_word_b (
        .select (b_bank_q),
        .inputs (bank_rdata),
        .value  (word_b)
    );

    // Split the link words
    wire [9:0]  word_a_sender;
    wire [10:0] word_a_next;
    wire [10:0] word_a_prev;
    wire [9:0]  word_b_sender;
    wire [10:0] word_b_next;

    assign word_a_sender = word_a[31:22];
    assign word_a_next = word_a[21:11];
    assign word_a_prev = word_a[10:0];
    assign word_b_sender = word_b[31:22];
    assign word_b_next = word_b[21:11];

    // Engine state
    reg  [2:0]  state;
    reg  [2:0]  next_state;
    reg  [10:0] splice_prev;
    reg  [10:0] splice_next;
    reg         need_prev;
    reg         need_next;
    reg         same_bank;
    reg  [31:0] held_word;
    reg         splice_load;
    reg         hold_a;
    reg         hold_b;
    reg         list_change;
    reg         next_update;
    reg  [10:0] next_update_slot;
    reg  [10:0] next_update_value;
    wire        is_head;
    wire        is_tail;
    wire        word_prev_is_head;
    wire        word_next_is_tail;
    wire        word_same_bank;

    assign is_head = class_head == op_slot;
    assign is_tail = class_tail == op_slot;
    assign word_prev_is_head = word_a_prev == class_head;
    assign word_next_is_tail = word_a_next == class_tail;
    assign word_same_bank = word_a_prev[2:0] == word_a_next[2:0];

    // Run the operation
    always @(*) begin
        next_state = state;
        op_done = 1'b0;
        engine_a_valid = 1'b0;
        engine_a_write = 1'b0;
        engine_a_slot = op_slot;
        engine_a_data = 32'd0;
        engine_b_valid = 1'b0;
        engine_b_write = 1'b0;
        engine_b_slot = splice_next;
        engine_b_data = 32'd0;
        update_head = 1'b0;
        update_head_next = 1'b0;
        update_tail = 1'b0;
        update_tail_prev = 1'b0;
        new_head = op_slot;
        new_head_sender = op_sender;
        new_head_next = op_slot;
        new_tail = op_slot;
        new_tail_sender = op_sender;
        new_tail_prev = class_tail;
        occupy = 1'b0;
        vacate = 1'b0;
        splice_load = 1'b0;
        hold_a = 1'b0;
        hold_b = 1'b0;
        list_change = 1'b0;
        next_update = 1'b0;
        next_update_slot = class_tail;
        next_update_value = op_slot;

        case (state)
            STATE_IDLE: begin
                if (op_valid) begin
                    list_change = 1'b1;
                    if (!op_unlink) begin
                        // Append at the tail
                        op_done = 1'b1;
                        update_tail = 1'b1;
                        if (!class_occupied) begin
                            occupy = 1'b1;
                            update_head = 1'b1;
                        end else begin
                            next_update = 1'b1;
                            if (class_head == class_tail) begin
                                update_head_next = 1'b1;
                            end else begin
                                engine_a_valid = 1'b1;
                                engine_a_write = 1'b1;
                                engine_a_slot = class_tail;
                                engine_a_data = {class_tail_sender, op_slot, class_tail_prev};
                            end
                        end
                    end else if (is_head & is_tail) begin
                        // Empty the class
                        op_done = 1'b1;
                        vacate = 1'b1;
                    end else if (is_head) begin
                        // Advance the head
                        if (class_head_next == class_tail) begin
                            op_done = 1'b1;
                            update_head = 1'b1;
                            new_head = class_tail;
                            new_head_sender = class_tail_sender;
                        end else begin
                            engine_a_valid = 1'b1;
                            engine_a_slot = class_head_next;
                            next_state = STATE_NEW_HEAD;
                        end
                    end else if (is_tail) begin
                        // Pull the tail back
                        if (class_tail_prev == class_head) begin
                            op_done = 1'b1;
                            update_tail = 1'b1;
                            new_tail = class_head;
                            new_tail_sender = class_head_sender;
                        end else begin
                            engine_a_valid = 1'b1;
                            engine_a_slot = class_tail_prev;
                            next_state = STATE_NEW_TAIL;
                        end
                    end else begin
                        // Read the middle slot
                        engine_a_valid = 1'b1;
                        next_state = STATE_SPLICE;
                    end
                end
            end

            STATE_NEW_HEAD: begin
                op_done = 1'b1;
                update_head = 1'b1;
                new_head = a_slot_q;
                new_head_sender = word_a_sender;
                new_head_next = word_a_next;
                next_state = STATE_IDLE;
            end

            STATE_NEW_TAIL: begin
                op_done = 1'b1;
                update_tail = 1'b1;
                new_tail = a_slot_q;
                new_tail_sender = word_a_sender;
                new_tail_prev = word_a_prev;
                next_state = STATE_IDLE;
            end

            STATE_SPLICE: begin
                // Join the neighbours, in flops where they are the ends
                splice_load = 1'b1;
                next_update = 1'b1;
                next_update_slot = word_a_prev;
                next_update_value = word_a_next;
                new_head_next = word_a_next;
                new_tail_prev = word_a_prev;
                update_head_next = word_prev_is_head;
                update_tail_prev = word_next_is_tail;
                engine_a_valid = ~word_prev_is_head;
                engine_a_slot = word_a_prev;
                engine_b_valid = ~word_next_is_tail & (word_prev_is_head | ~word_same_bank);
                engine_b_slot = word_a_next;
                if (word_prev_is_head & word_next_is_tail) begin
                    op_done = 1'b1;
                    next_state = STATE_IDLE;
                end else begin
                    next_state = STATE_REWRITE;
                end
            end

            STATE_REWRITE: begin
                if (same_bank) begin
                    // Both neighbours share a bank, so read the next one now
                    hold_a = 1'b1;
                    engine_b_valid = 1'b1;
                    next_state = STATE_REWRITE_PREVIOUS;
                end else begin
                    op_done = 1'b1;
                    engine_a_valid = need_prev;
                    engine_a_write = 1'b1;
                    engine_a_slot = splice_prev;
                    engine_a_data = {word_a_sender, splice_next, word_a_prev};
                    engine_b_valid = need_next;
                    engine_b_write = 1'b1;
                    engine_b_data = {word_b_sender, word_b_next, splice_prev};
                    next_state = STATE_IDLE;
                end
            end

            STATE_REWRITE_PREVIOUS: begin
                hold_b = 1'b1;
                engine_a_valid = 1'b1;
                engine_a_write = 1'b1;
                engine_a_slot = splice_prev;
                engine_a_data = {held_word[31:22], splice_next, held_word[10:0]};
                next_state = STATE_REWRITE_NEXT;
            end

            STATE_REWRITE_NEXT: begin
                op_done = 1'b1;
                engine_b_valid = 1'b1;
                engine_b_write = 1'b1;
                engine_b_data = {held_word[31:11], splice_prev};
                next_state = STATE_IDLE;
            end

            default: begin
                next_state = STATE_IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            state <= next_state;
        end
    end

    always @(posedge clk) begin
        if (splice_load) begin
            splice_prev <= word_a_prev;
            splice_next <= word_a_next;
            need_prev <= ~word_prev_is_head;
            need_next <= ~word_next_is_tail;
            same_bank <= ~word_prev_is_head & ~word_next_is_tail & word_same_bank;
        end
    end

    always @(posedge clk) begin
        if (hold_a) begin
            held_word <= word_a;
        end else if (hold_b) begin
            held_word <= word_b;
        end
    end

    // Search in the cycles without an operation
    wire engine_idle;

    assign engine_idle = (state == STATE_IDLE) & ~op_valid & ~queue_valid;

    refill_search #(
        .CLASS_BITS   (CLASS_BITS),
        .USED_CLASSES (USED_CLASSES)
    ) u_search (
        .clk                (clk),
        .rst_n              (rst_n),
        .occupied           (occupied),
        .first_hot          (search_first_hot),
        .first_head         (fetch_head),
        .first_head_sender  (fetch_head_sender),
        .first_head_next    (fetch_head_next),
        .first_tail         (fetch_tail),
        .first_tail_sender  (fetch_tail_sender),
        .engine_idle        (engine_idle),
        .read_valid         (search_read_valid),
        .read_slot          (search_read_slot),
        .read_sender        (word_a_sender),
        .read_next          (word_a_next),
        .list_change        (list_change),
        .change_insert      (~op_unlink),
        .change_class       (op_class),
        .change_slot        (op_slot),
        .next_update        (next_update),
        .next_update_slot   (next_update_slot),
        .next_update_value  (next_update_value),
        .tail_update        (update_tail),
        .tail_update_slot   (new_tail),
        .tail_update_sender (new_tail_sender),
        .active_valid       (active_valid),
        .active_sender      (active_sender),
        .set_changed        (set_changed),
        .refill_need        (refill_need),
        .refill_valid       (refill_valid),
        .refill_slot        (refill_slot),
        .refill_sender      (refill_sender),
        .refill_class       (refill_class),
        .refill_take        (refill_take),
        .refill_restart     (refill_restart)
    );

endmodule
