// Grant unit testbench

`timescale 1ps/1ps

module grant_unit_tb;

    parameter int MANTISSA_BITS = 1;

    localparam int HALF_PERIOD = 602;
    localparam int SLOTS = 40;
    localparam int SENDERS = 12;

    logic        clk;
    logic        rst_n = 1'b0;

    // E4 candidate
    logic        e4_valid = 1'b0;
    logic [1:0]  e4_kind = '0;
    logic [10:0] e4_slot = '0;
    logic [9:0]  e4_sender = '0;
    logic        e4_open = 1'b0;
    logic        e4_opened = 1'b0;
    logic [23:0] e4_key_now = '0;
    logic [23:0] e4_key_granted = '0;
    logic        e4_can_grant = 1'b0;
    logic        e4_refill_ok = 1'b0;

    // E4 answer
    logic        e4_refill_stale;
    logic        e4_in_set;
    logic        e4_grant;
    logic [2:0]  e4_rank;
    logic        e4_op_unlink;
    logic        e4_op_insert;
    logic        e4_evict_valid;
    logic [10:0] e4_evict_slot;
    logic [9:0]  e4_evict_sender;
    logic [23:0] e4_evict_key;

    // E5 grant, requests and status
    logic        e5_grant_valid = 1'b0;
    logic [95:0] e5_grant_data = '0;
    logic [3:0]  gnt_free;
    logic        refill_need;
    logic        refill_done = 1'b0;
    logic        refill_take = 1'b0;
    logic        regrant_valid;
    logic [10:0] regrant_slot;
    logic [9:0]  regrant_sender;
    logic        regrant_take = 1'b0;
    logic        hold_clear = 1'b0;
    logic [7:0]  active_valid;
    logic [79:0] active_sender;
    logic        set_changed;
    logic [3:0]  active_count;

    // Grant link
    logic        gnt_valid;
    logic        gnt_ready = 1'b0;
    logic [95:0] gnt_data;

    grant_unit #(
        .MANTISSA_BITS (MANTISSA_BITS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .e4_valid        (e4_valid),
        .e4_kind         (e4_kind),
        .e4_slot         (e4_slot),
        .e4_sender       (e4_sender),
        .e4_open         (e4_open),
        .e4_opened       (e4_opened),
        .e4_key_now      (e4_key_now),
        .e4_key_granted  (e4_key_granted),
        .e4_can_grant    (e4_can_grant),
        .e4_refill_ok    (e4_refill_ok),
        .e4_refill_stale (e4_refill_stale),
        .e4_in_set       (e4_in_set),
        .e4_grant        (e4_grant),
        .e4_rank         (e4_rank),
        .e4_op_unlink    (e4_op_unlink),
        .e4_op_insert    (e4_op_insert),
        .e4_evict_valid  (e4_evict_valid),
        .e4_evict_slot   (e4_evict_slot),
        .e4_evict_sender (e4_evict_sender),
        .e4_evict_key    (e4_evict_key),
        .e5_grant_valid  (e5_grant_valid),
        .e5_grant_data   (e5_grant_data),
        .gnt_free        (gnt_free),
        .refill_need     (refill_need),
        .refill_done     (refill_done),
        .refill_take     (refill_take),
        .regrant_valid   (regrant_valid),
        .regrant_slot    (regrant_slot),
        .regrant_sender  (regrant_sender),
        .regrant_take    (regrant_take),
        .hold_clear      (hold_clear),
        .active_valid    (active_valid),
        .active_sender   (active_sender),
        .set_changed     (set_changed),
        .active_count    (active_count),
        .gnt_valid       (gnt_valid),
        .gnt_ready       (gnt_ready),
        .gnt_data        (gnt_data)
    );

    // Core clock
    initial clk = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    // Watchdog
    initial begin
        #(64'd2_000_000_000_000);
        $display("FAIL grant_unit_tb watchdog");
        $fatal(1);
    end

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("FAIL %0t %s", $time, what);
        end
    endtask

    // Messages, and the class list that each one is in, or -1
    bit          msg_open [SLOTS];
    int unsigned msg_sender [SLOTS];
    int unsigned msg_key [SLOTS];
    int          msg_list [SLOTS];

    // Size class of a key on a slot, written from the rule and not from the RTL
    // The key is biased by 128 bytes for each step of the slot's low three
    // bits. Below 2^(13 + MANTISSA_BITS) bytes the classes are 1,024 bytes wide.
    function automatic int class_of(input int unsigned key, input int slot);
        int biased;
        int exponent;
        int mantissa;

        biased = int'(key) + 128 * (slot % 8);
        if (biased > 'hFFFFFF) begin
            biased = 'hFFFFFF;
        end
        if (biased < (1 << (13 + MANTISSA_BITS))) begin
            return biased >> 10;
        end
        exponent = 0;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            if (biased[bit_index]) begin
                exponent = bit_index;
            end
        end
        mantissa = (biased >> (exponent - MANTISSA_BITS)) & ((1 << MANTISSA_BITS) - 1);
        return (1 << (3 + MANTISSA_BITS)) + (((exponent - 13 - MANTISSA_BITS) << MANTISSA_BITS) | mantissa);
    endfunction

    // Set model
    bit          m_valid [8];
    int unsigned m_key [8];
    int unsigned m_slot [8];
    int unsigned m_sender [8];
    bit          m_held [8];
    bit          m_served [8];
    bit          m_listed [8];
    bit          m_changed;
    bit          m_in_flight;

    task automatic model_clear();
        for (int i = 0; i < 8; i++) begin
            m_valid[i] = 1'b0;
            m_held[i] = 1'b0;
            m_served[i] = 1'b0;
            m_listed[i] = 1'b0;
        end
        m_changed = 1'b0;
        m_in_flight = 1'b0;
    endtask

    task automatic model_remove(input int at);
        for (int i = at; i < 7; i++) begin
            m_valid[i] = m_valid[i + 1];
            m_key[i] = m_key[i + 1];
            m_slot[i] = m_slot[i + 1];
            m_sender[i] = m_sender[i + 1];
            m_held[i] = m_held[i + 1];
            m_served[i] = m_served[i + 1];
            m_listed[i] = m_listed[i + 1];
        end
        m_valid[7] = 1'b0;
        m_held[7] = 1'b0;
        m_served[7] = 1'b0;
        m_listed[7] = 1'b0;
    endtask

    task automatic model_insert(input int unsigned key, input int unsigned slot, input int unsigned sender, input bit held, output int place,
                                input bit served = 1'b0, input bit listed = 1'b0);
        place = 0;
        while (place < 8 && m_valid[place] && m_key[place] <= key) begin
            place++;
        end
        for (int i = 7; i > place; i--) begin
            m_valid[i] = m_valid[i - 1];
            m_key[i] = m_key[i - 1];
            m_slot[i] = m_slot[i - 1];
            m_sender[i] = m_sender[i - 1];
            m_held[i] = m_held[i - 1];
            m_served[i] = m_served[i - 1];
            m_listed[i] = m_listed[i - 1];
        end
        m_valid[place] = 1'b1;
        m_key[place] = key;
        m_slot[place] = slot;
        m_sender[place] = sender;
        m_held[place] = held;
        m_served[place] = served;
        m_listed[place] = listed;
    endtask

    function automatic int model_find_slot(input int unsigned slot);
        for (int i = 0; i < 8; i++) begin
            if (m_valid[i] && m_slot[i] == slot) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic int model_find_sender(input int unsigned sender);
        for (int i = 0; i < 8; i++) begin
            if (m_valid[i] && m_sender[i] == sender) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic int model_count();
        int count = 0;
        for (int i = 0; i < 8; i++) begin
            count += int'(m_valid[i]);
        end
        return count;
    endfunction

    // Held entries take their regrants in rounds, nearest rank 0 first
    function automatic bit model_round_over();
        for (int i = 0; i < 8; i++) begin
            if (m_valid[i] && m_held[i] && !m_served[i]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic int model_regrant_at();
        bit over = model_round_over();

        for (int i = 0; i < 8; i++) begin
            if (m_valid[i] && m_held[i] && (over || !m_served[i])) begin
                return i;
            end
        end
        return -1;
    endfunction

    // Mark a taken regrant, starting a new round when the last one is over
    task automatic model_regrant_taken(input int at);
        if (model_round_over()) begin
            for (int i = 0; i < 8; i++) begin
                m_served[i] = 1'b0;
            end
        end
        m_served[at] = 1'b1;
        m_held[at] = 1'b0;
    endtask

    // Expected answer
    bit          x_stale;
    bit          x_in_set;
    bit          x_grant;
    int          x_rank;
    bit          x_unlink;
    bit          x_insert;
    bit          x_evict;
    int unsigned x_evict_slot;
    int unsigned x_evict_sender;
    int unsigned x_evict_key;

    // Coverage counts
    int n_events = 0;
    int n_enter_free = 0;
    int n_evict_last = 0;
    int n_replace_sender = 0;
    int n_sender_kept = 0;
    int n_stay_out = 0;
    int n_rerank = 0;
    int n_leave_zero = 0;
    int n_leave_freed = 0;
    int n_last_grant_pending = 0;
    int n_ties = 0;
    int n_refills = 0;
    int n_refills_dropped = 0;
    int n_refills_stale = 0;
    int n_aborts = 0;
    int n_regrants = 0;
    int n_grants_out = 0;
    int n_buffer_full = 0;
    int n_resets = 0;
    int n_foreign = 0;
    int n_served_moved = 0;
    int n_enter_listed = 0;
    int n_enter_unlinked = 0;
    int n_listed_class_change = 0;
    int n_listed_leave = 0;
    int n_evict_listed = 0;
    int n_evict_unlisted = 0;
    int n_listed_compared = 0;

    // Apply the rules of the specification to the model
    task automatic model_step();
        int unsigned key;
        int          member;
        int          holder;
        int          place;
        bit          candidate;
        bit          held;
        bit          served;
        bit          listed;
        bit          same_class;

        x_stale = 1'b0;
        x_in_set = 1'b0;
        x_grant = 1'b0;
        x_rank = 0;
        x_unlink = 1'b0;
        x_insert = 1'b0;
        x_evict = 1'b0;
        m_changed = 1'b0;

        key = e4_can_grant ? int'(e4_key_granted) : int'(e4_key_now);
        candidate = e4_valid && (e4_kind != 2'd1 || e4_refill_ok);
        held = !e4_can_grant && e4_key_granted < e4_key_now;
        member = model_find_slot(32'(e4_slot));
        same_class = class_of(key, int'(e4_slot)) == class_of(32'(e4_key_now), int'(e4_slot));

        // A refill of a message already in the set changes nothing
        if (candidate && e4_kind == 2'd1 && member >= 0) begin
            candidate = 1'b0;
            x_stale = 1'b1;
            n_refills_stale++;
        end
        if (e4_valid && e4_kind == 2'd3) begin
            n_aborts++;
        end
        if (member >= 0 && m_sender[member] != 32'(e4_sender)) begin
            candidate = 1'b0;
            n_foreign++;
        end

        for (int i = 0; i < 8; i++) begin
            if (m_valid[i] && m_key[i] == key && candidate) begin
                n_ties++;
                break;
            end
        end

        // A listed member is unlinked when it leaves the set or its key
        // moves to another class, and stays listed otherwise
        if (candidate && member >= 0) begin
            served = m_served[member];
            listed = m_listed[member];
            model_remove(member);
            if (!e4_open || key == 0) begin
                m_changed = 1'b1;
                x_unlink = listed;
                if (listed) n_listed_leave++;
                if (e4_open && e4_can_grant) begin
                    x_in_set = 1'b1;
                    n_leave_zero++;
                end else begin
                    n_leave_freed++;
                end
            end else begin
                // Carry the served mark, held or not
                if (served && !held) n_served_moved++;
                if (listed && !same_class) begin
                    x_unlink = 1'b1;
                    listed = 1'b0;
                    n_listed_class_change++;
                end
                model_insert(key, 32'(e4_slot), 32'(e4_sender), held, place, served, listed);
                x_in_set = 1'b1;
                x_rank = place;
                n_rerank++;
            end
        end else if (candidate && e4_kind == 2'd3) begin
            x_unlink = e4_key_now != 0;
        end else if (candidate && e4_kind != 2'd2 && e4_open && e4_key_now != 0) begin
            holder = model_find_sender(32'(e4_sender));
            if (key == 0) begin
                x_in_set = 1'b1;
                x_unlink = !e4_opened;
                n_last_grant_pending++;
            end else if (holder >= 0 && key >= m_key[holder]) begin
                x_insert = e4_opened;
                n_sender_kept++;
            end else if (holder < 0 && model_count() == 8 && key >= m_key[7]) begin
                x_insert = e4_opened;
                n_stay_out++;
            end else begin
                if (holder >= 0) begin
                    n_replace_sender++;
                end else if (model_count() == 8) begin
                    holder = 7;
                    n_evict_last++;
                end else begin
                    n_enter_free++;
                end

                // Insert a displaced member only when it is not listed
                if (holder >= 0) begin
                    x_evict = !m_listed[holder];
                    x_evict_slot = m_slot[holder];
                    x_evict_sender = m_sender[holder];
                    x_evict_key = m_key[holder];
                    if (m_listed[holder]) n_evict_listed++;
                    else n_evict_unlisted++;
                    model_remove(holder);
                end

                // Keep a pending message listed unless its class changes
                listed = !e4_opened && same_class;
                if (listed) n_enter_listed++;
                else if (!e4_opened) n_enter_unlinked++;
                model_insert(key, 32'(e4_slot), 32'(e4_sender), held, place, 1'b0, listed);
                x_in_set = 1'b1;
                x_rank = place;
                x_unlink = !e4_opened && !same_class;
                m_changed = 1'b1;
            end
        end

        x_grant = x_in_set && e4_can_grant;
    endtask

    // Compare the answer
    task automatic check_answer();
        if (e4_refill_stale !== x_stale) fail($sformatf("e4_refill_stale %0b, expected %0b", e4_refill_stale, x_stale));
        if (e4_in_set !== x_in_set) fail($sformatf("e4_in_set %0b, expected %0b", e4_in_set, x_in_set));
        if (e4_grant !== x_grant) fail($sformatf("e4_grant %0b, expected %0b", e4_grant, x_grant));
        if (x_in_set && e4_rank !== 3'(x_rank)) fail($sformatf("e4_rank %0d, expected %0d", e4_rank, x_rank));
        if (e4_op_unlink !== x_unlink) fail($sformatf("e4_op_unlink %0b, expected %0b", e4_op_unlink, x_unlink));
        if (e4_op_insert !== x_insert) fail($sformatf("e4_op_insert %0b, expected %0b", e4_op_insert, x_insert));
        if (e4_evict_valid !== x_evict) fail($sformatf("e4_evict_valid %0b, expected %0b", e4_evict_valid, x_evict));

        if (x_evict) begin
            if (e4_evict_slot !== 11'(x_evict_slot)) fail($sformatf("e4_evict_slot %0d, expected %0d", e4_evict_slot, x_evict_slot));
            if (e4_evict_sender !== 10'(x_evict_sender)) fail($sformatf("e4_evict_sender %0d, expected %0d", e4_evict_sender, x_evict_sender));
            if (e4_evict_key !== 24'(x_evict_key)) fail($sformatf("e4_evict_key %0d, expected %0d", e4_evict_key, x_evict_key));
        end

    endtask

    // Compare the requests
    task automatic check_requests(input int regrant_at, input bit full);
        if (regrant_valid !== (hold_clear && regrant_at >= 0)) fail($sformatf("regrant_valid %0b", regrant_valid));

        if (regrant_valid && regrant_at >= 0) begin
            if (regrant_slot !== 11'(m_slot[regrant_at])) fail($sformatf("regrant_slot %0d, expected %0d", regrant_slot, m_slot[regrant_at]));
            if (regrant_sender !== 10'(m_sender[regrant_at])) fail($sformatf("regrant_sender %0d, expected %0d", regrant_sender, m_sender[regrant_at]));
        end

        if (refill_need !== (!full && !m_in_flight)) fail($sformatf("refill_need %0b", refill_need));
    endtask

    // Compare the array after each edge
    task automatic check_state();
        int count = 0;

        for (int i = 0; i < 8; i++) begin
            if (dut.valid_q[i] !== m_valid[i]) fail($sformatf("entry %0d valid %0b, expected %0b", i, dut.valid_q[i], m_valid[i]));
            if (m_valid[i]) begin
                count++;
                if (dut.key_q[i * 24 +: 24] !== 24'(m_key[i])) fail($sformatf("entry %0d key %0d, expected %0d", i, dut.key_q[i * 24 +: 24], m_key[i]));
                if (dut.slot_q[i * 11 +: 11] !== 11'(m_slot[i])) fail($sformatf("entry %0d slot %0d, expected %0d", i, dut.slot_q[i * 11 +: 11], m_slot[i]));
                if (dut.sender_q[i * 10 +: 10] !== 10'(m_sender[i])) fail($sformatf("entry %0d sender %0d, expected %0d", i, dut.sender_q[i * 10 +: 10], m_sender[i]));
                if (dut.held_q[i] !== m_held[i]) fail($sformatf("entry %0d held %0b, expected %0b", i, dut.held_q[i], m_held[i]));
                if (dut.served_q[i] !== m_served[i]) fail($sformatf("entry %0d served %0b, expected %0b", i, dut.served_q[i], m_served[i]));
                if (dut.listed_q[i] !== m_listed[i]) fail($sformatf("entry %0d listed %0b, expected %0b", i, dut.listed_q[i], m_listed[i]));
                if (m_listed[i]) n_listed_compared++;
                if (active_sender[i * 10 +: 10] !== dut.sender_q[i * 10 +: 10]) fail("active_sender differs from the array");
            end
        end

        // Check the invariants on the hardware array itself
        for (int i = 0; i < 8; i++) begin
            if (dut.valid_q[i]) begin
                if (i > 0 && !dut.valid_q[i - 1]) fail($sformatf("entry %0d valid behind a free entry", i));
                if (i > 0 && dut.key_q[i * 24 +: 24] < dut.key_q[(i - 1) * 24 +: 24]) fail($sformatf("entry %0d out of order", i));
                if (dut.key_q[i * 24 +: 24] == 0) fail($sformatf("entry %0d holds key zero", i));
                for (int j = 0; j < i; j++) begin
                    if (dut.valid_q[j] && dut.sender_q[j * 10 +: 10] == dut.sender_q[i * 10 +: 10]) fail($sformatf("entries %0d and %0d share a sender", j, i));
                end
            end
        end

        if (active_valid !== dut.valid_q) fail("active_valid differs from the array");
        if (active_count !== 4'(count)) fail($sformatf("active_count %0d, expected %0d", active_count, count));
        if (set_changed !== m_changed) fail($sformatf("set_changed %0b, expected %0b", set_changed, m_changed));
    endtask

    // Check that every open message with bytes to grant is in the set or
    // its class list, and in both only while listed in the class of its key
    task automatic check_places();
        for (int s = 0; s < SLOTS; s++) begin
            int  at = model_find_slot(s);
            bit  active = at >= 0;
            bit  linked = msg_list[s] >= 0;

            if (msg_open[s] && msg_key[s] > 0) begin
                if (active && linked != m_listed[at]) fail($sformatf("slot %0d in a class list %0b, listed %0b", s, linked, m_listed[at]));
                if (!active && !linked) fail($sformatf("slot %0d neither active nor in a class list", s));
                if (linked && msg_list[s] != class_of(msg_key[s], s)) fail($sformatf("slot %0d of class %0d in the list of class %0d", s, class_of(msg_key[s], s), msg_list[s]));
            end else begin
                if (active || linked) fail($sformatf("slot %0d held without bytes to grant", s));
            end

            if (active && m_key[at] != msg_key[s]) fail($sformatf("slot %0d entry key differs from the message", s));
        end
    endtask

    // Grant link model
    logic [95:0] link_queue [$];

    // Internal events in flight
    int          regrant_due [$];
    int unsigned regrant_queue [$];
    int unsigned regrant_sender_queue [$];
    int          refill_due;
    int unsigned refill_slot;
    int          refill_state;

    // Random knobs
    int          seed = 1;
    int          cycles = 200000;
    int          reset_at = 100000;
    int unsigned grant_serial = 0;

    function automatic int unsigned random_key();
        int unsigned pick = $urandom_range(99);

        if (pick < 70) begin
            return $urandom_range(40, 1);
        end else if (pick < 85) begin
            return $urandom_range(4096, 1);
        end else if (pick < 93) begin
            return $urandom_range(2 << (13 + MANTISSA_BITS), 1);
        end
        return $urandom_range(32'hff_ffff, 1);
    endfunction

    // Drive one event for a slot
    task automatic drive_event(input int unsigned slot, input logic [1:0] kind);
        int unsigned pick;

        e4_valid = 1'b1;
        e4_kind = kind;
        e4_slot = 11'(slot);
        e4_opened = 1'b0;
        e4_refill_ok = 1'b0;

        if (msg_open[slot]) begin
            e4_sender = 10'(msg_sender[slot]);
            e4_key_now = 24'(msg_key[slot]);
            e4_open = 1'b1;

            // An abort that takes effect comes with the message closed
            if (kind == 2'd3) begin
                e4_open = 1'b0;
                e4_can_grant = 1'b0;
                e4_key_granted = e4_key_now;
                return;
            end

            // Give an active slot a foreign sender now and then, as a
            // stale regrant or a protocol error does
            if (kind != 2'd1 && model_find_slot(slot) >= 0 && $urandom_range(49) == 0) begin
                e4_sender = 10'((msg_sender[slot] + 1) % SENDERS);
                e4_can_grant = 1'b0;
                e4_key_granted = e4_key_now;
                return;
            end

            // Free a finished message, and rarely an active one
            if (kind == 2'd0 && msg_key[slot] == 0 && $urandom_range(2) == 0) begin
                e4_open = 1'b0;
            end else if (kind == 2'd0 && model_find_slot(slot) >= 0 && $urandom_range(199) == 0) begin
                e4_open = 1'b0;
            end
        end else begin
            e4_sender = 10'($urandom_range(SENDERS - 1));

            // A refused abort reaches the grant unit with e4_valid low
            if (kind == 2'd3) begin
                e4_valid = 1'b0;
                e4_open = 1'b0;
                e4_can_grant = 1'b0;
                return;
            end
            e4_open = $urandom_range(9) != 0 && kind == 2'd0;
            e4_opened = e4_open;
            e4_key_now = $urandom_range(9) == 0 ? 24'd0 : 24'(random_key());
        end

        // Choose between a grant, a held grant and no advance
        pick = $urandom_range(99);
        if (e4_key_now == 0) begin
            e4_can_grant = 1'b0;
            e4_key_granted = 24'd0;
        end else if (pick < 45) begin
            e4_can_grant = 1'b1;
            e4_key_granted = $urandom_range(3) == 0 ? 24'd0 : 24'($urandom_range(int'(e4_key_now) - 1));
        end else if (pick < 70) begin
            e4_can_grant = 1'b0;
            e4_key_granted = 24'($urandom_range(int'(e4_key_now) - 1));
        end else begin
            e4_can_grant = 1'b0;
            e4_key_granted = e4_key_now;
        end
    endtask

    // Pick a pending message whose sender is not active
    function automatic int refill_pick();
        int unsigned start = $urandom_range(SLOTS - 1);

        for (int n = 0; n < SLOTS; n++) begin
            int unsigned s = (start + n) % SLOTS;

            if (msg_list[s] >= 0 && model_find_sender(msg_sender[s]) < 0) begin
                return s;
            end
        end
        return -1;
    endfunction

    // Update the message table after the edge
    task automatic apply_answer();
        int unsigned slot = 32'(e4_slot);

        if (!e4_valid) begin
            return;
        end

        if (e4_opened) begin
            msg_open[slot] = 1'b1;
            msg_sender[slot] = 32'(e4_sender);
            msg_key[slot] = 32'(e4_key_now);
        end else if (!e4_open && msg_open[slot]) begin
            msg_open[slot] = 1'b0;
            msg_key[slot] = 0;
        end

        if (e4_grant) begin
            msg_key[slot] = 32'(e4_key_granted);
        end

        // Unlink from the class of the key before this event
        if (e4_op_unlink) begin
            if (msg_list[slot] < 0) fail($sformatf("unlink of slot %0d, which is in no class list", slot));
            else if (msg_list[slot] != class_of(32'(e4_key_now), slot)) fail($sformatf("unlink of slot %0d from class %0d, listed in class %0d", slot, class_of(32'(e4_key_now), slot), msg_list[slot]));
            msg_list[slot] = -1;
        end

        if (e4_op_insert) begin
            if (msg_list[slot] >= 0) fail($sformatf("insert of slot %0d, which is in a class list", slot));
            msg_list[slot] = class_of(32'(e4_key_now), slot);
        end

        if (e4_evict_valid) begin
            int unsigned evicted = 32'(e4_evict_slot);

            if (msg_list[evicted] >= 0) fail($sformatf("insert of displaced slot %0d, which is in a class list", evicted));
            msg_list[evicted] = class_of(32'(e4_evict_key), evicted);
        end
    endtask

    task automatic clear_tables();
        for (int s = 0; s < SLOTS; s++) begin
            msg_open[s] = 1'b0;
            msg_key[s] = 0;
            msg_list[s] = -1;
        end
        model_clear();
        link_queue.delete();
        regrant_due.delete();
        regrant_queue.delete();
        regrant_sender_queue.delete();
        refill_state = 0;
    endtask

    // Hold reset for the specification's minimum length
    task automatic reset_unit();
        rst_n = 1'b0;
        e4_valid = 1'b0;
        e5_grant_valid = 1'b0;
        regrant_take = 1'b0;
        refill_done = 1'b0;
        refill_take = 1'b0;
        repeat (8) begin
            @(posedge clk);
            #1;
            if (gnt_valid !== 1'b0) fail("gnt_valid high in reset");
        end
        rst_n = 1'b1;
        clear_tables();
        n_resets++;
    endtask

    task automatic report();
        $display("cycle counts: events %0d, enter free %0d, evict last %0d, replace sender %0d, sender kept %0d, stay out %0d",
                 n_events, n_enter_free, n_evict_last, n_replace_sender, n_sender_kept, n_stay_out);
        $display("              re-rank %0d, ties %0d, leave at zero %0d, leave freed %0d, last grant of pending %0d",
                 n_rerank, n_ties, n_leave_zero, n_leave_freed, n_last_grant_pending);
        $display("              refills %0d (dropped %0d), regrants %0d, grants out %0d, buffer full %0d, resets %0d",
                 n_refills, n_refills_dropped, n_regrants, n_grants_out, n_buffer_full, n_resets);
        $display("              foreign senders on an active slot %0d", n_foreign);
        $display("              refills of a message in the set %0d, aborts %0d", n_refills_stale, n_aborts);
        $display("              served marks moved with an entry that is not held %0d", n_served_moved);
        $display("              entries listed %0d, unlinked %0d, listed members unlinked at a class change %0d, on leaving %0d",
                 n_enter_listed, n_enter_unlinked, n_listed_class_change, n_listed_leave);
        $display("              displaced members listed %0d, inserted %0d", n_evict_listed, n_evict_unlisted);
        $display("              listed marks compared on an entry %0d", n_listed_compared);
    endtask

    initial begin
        int          cycle;
        bit          e5_next;
        logic [95:0] e5_next_data;
        int          regrant_at;
        bit          full;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("reset_at=%d", reset_at));
        void'($urandom(seed));
        $display("grant_unit_tb: seed %0d, %0d cycles, reset at cycle %0d, %0d classes", seed, cycles, reset_at, 32 << MANTISSA_BITS);

        reset_unit();
        e5_next = 1'b0;
        e5_next_data = '0;

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #1;

            // Reset once in mid-traffic
            if (cycle == reset_at) begin
                $display("cycle %0d: reset in mid-traffic", cycle);
                reset_unit();
                e5_next = 1'b0;
                @(posedge clk);
                #1;
            end

            if (refill_take) begin
                m_in_flight = 1'b1;
            end else if (refill_done) begin
                m_in_flight = 1'b0;
            end
            check_state();

            // Pass the last grant to E5
            e5_grant_valid = e5_next;
            e5_grant_data = e5_next_data;

            // Vary the link and the hold-back in stretches
            if ($urandom_range(15) == 0) gnt_ready = ~gnt_ready;
            if ($urandom_range(31) == 0) hold_clear = ~hold_clear;

            // Offer an event when the buffer has room
            e4_valid = 1'b0;
            refill_done = 1'b0;
            refill_take = 1'b0;
            if (gnt_free >= 4'd2) begin
                if (refill_state == 1 && refill_due <= cycle) begin
                    drive_event(refill_slot, 2'd1);
                    e4_refill_ok = msg_open[refill_slot] && msg_key[refill_slot] != 0 && $urandom_range(9) != 0;
                    refill_done = 1'b1;
                    refill_state = 2;
                    n_refills++;
                    if (!e4_refill_ok) n_refills_dropped++;
                end else if (regrant_due.size() > 0 && regrant_due[0] <= cycle) begin
                    void'(regrant_due.pop_front());
                    drive_event(regrant_queue.pop_front(), 2'd2);
                    e4_sender = 10'(regrant_sender_queue.pop_front());
                    n_regrants++;
                end else if ($urandom_range(9) < 8) begin
                    drive_event($urandom_range(SLOTS - 1), $urandom_range(49) == 0 ? 2'd3 : 2'd0);
                end
            end

            if (e4_valid) n_events++;

            // Act as the list engine for refills
            if (refill_state == 0 && refill_need) begin
                int pick;

                pick = refill_pick();
                if (pick >= 0) begin
                    refill_slot = pick;
                    refill_due = cycle + $urandom_range(6, 3);
                    refill_state = 1;
                    refill_take = 1'b1;
                end
            end else if (refill_state == 2) begin
                refill_state = 0;
            end

            // Take a regrant now and then
            #1;
            regrant_at = model_regrant_at();
            regrant_take = regrant_valid && $urandom_range(1) == 0;
            if (regrant_take) begin
                regrant_queue.push_back(32'(regrant_slot));
                regrant_sender_queue.push_back(32'(regrant_sender));
                regrant_due.push_back(cycle + $urandom_range(6, 3));
            end

            #1;
            full = model_count() == 8;

            // Check the grant link
            if (gnt_free !== 4'(8 - link_queue.size())) fail($sformatf("gnt_free %0d, expected %0d", gnt_free, 8 - link_queue.size()));
            if (gnt_valid !== (link_queue.size() != 0)) fail($sformatf("gnt_valid %0b with %0d grants queued", gnt_valid, link_queue.size()));
            if (gnt_valid && gnt_data !== link_queue[0]) fail($sformatf("gnt_data %h, expected %h", gnt_data, link_queue[0]));
            if (gnt_free == 4'd0) n_buffer_full++;

            if (gnt_valid && gnt_ready) begin
                void'(link_queue.pop_front());
                n_grants_out++;
            end

            if (e5_grant_valid) begin
                link_queue.push_back(e5_grant_data);
            end

            // Check the requests, clear the taken mark, then re-rank
            check_requests(regrant_at, full);
            if (regrant_take && regrant_at >= 0) begin
                model_regrant_taken(regrant_at);
            end

            model_step();
            check_answer();

            // Form the grant for E5
            e5_next = e4_grant;
            grant_serial++;
            e5_next_data = {24'd0, 24'(grant_serial), e4_rank, e4_key_granted, e4_sender, e4_slot};

            apply_answer();
            check_places();

            if (cycle % 20000 == 0) begin
                $display("cycle %0d: %0d errors, %0d entries, %0d grants out", cycle, errors, model_count(), n_grants_out);
            end
        end

        report();

        if (errors != 0) begin
            $display("FAIL grant_unit_tb: %0d errors", errors);
            $fatal(1);
        end

        $display("PASS grant_unit_tb");
        $finish;
    end

endmodule
