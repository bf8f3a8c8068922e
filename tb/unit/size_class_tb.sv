// Size-class unit testbench

`timescale 1ps/1ps

module size_class_tb;

    parameter int NUM_CLASSES = 64;

    localparam int HALF_PERIOD = 602;
    localparam int MANTISSA = (NUM_CLASSES >= 128) ? 2 : ((NUM_CLASSES >= 64) ? 1 : 0);
    localparam int SPLIT_BIT = 13 + MANTISSA;
    localparam int LINEAR = 1 << (3 + MANTISSA);
    localparam int USED = LINEAR + ((11 - MANTISSA) << MANTISSA);
    localparam int SLOTS = 2048;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [1:0]  lop_valid = '0;
    logic [1:0]  lop_unlink = '0;
    logic [21:0] lop_slot = '0;
    logic [19:0] lop_sender = '0;
    logic [47:0] lop_key = '0;
    logic [5:0]  lop_free;
    logic        refill_need = 1'b0;
    logic        refill_valid;
    logic [10:0] refill_slot;
    logic [9:0]  refill_sender;
    logic [6:0]  refill_class;
    logic        refill_take = 1'b0;
    logic        refill_restart = 1'b0;
    logic [7:0]  active_valid = '0;
    logic [79:0] active_sender = '0;
    logic        set_changed = 1'b0;

    size_class #(
        .NUM_CLASSES (NUM_CLASSES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lop_valid      (lop_valid),
        .lop_unlink     (lop_unlink),
        .lop_slot       (lop_slot),
        .lop_sender     (lop_sender),
        .lop_key        (lop_key),
        .lop_free       (lop_free),
        .refill_need    (refill_need),
        .refill_valid   (refill_valid),
        .refill_slot    (refill_slot),
        .refill_sender  (refill_sender),
        .refill_class   (refill_class),
        .refill_take    (refill_take),
        .refill_restart (refill_restart),
        .active_valid   (active_valid),
        .active_sender  (active_sender),
        .set_changed    (set_changed)
    );

    // Core clock
    always #(HALF_PERIOD) clk = ~clk;

    // Watchdog
    initial begin
        #(2_000_000_000);
        $display("FAIL size_class_tb watchdog");
        $fatal(1);
    end

    // Reference lists, kept as each slot's class and insertion order
    int slot_class [SLOTS];
    int slot_order [SLOTS];
    int next_order = 0;
    int slot_key [SLOTS];
    int slot_sender [SLOTS];
    int linked [$];
    int errors = 0;
    int checks = 0;

    // Operations issued and not yet started, and the lists as executed
    bit issued_unlink [$];
    int issued_slot [$];
    int issued_class [$];
    int issued_sender [$];
    bit issued_take_back [$];

    // The queue may take back an insert that is its newest entry when an
    // unlink of the same slot arrives on lane 0 in a later cycle
    bit last_insert = 1'b0;
    int last_slot = 0;
    int last_stamp = 0;
    int stamp = 0;
    int take_backs = 0;
    int driven_now = 0;

    int executed_class [SLOTS];
    int executed_sender [SLOTS];

    // Phase settings
    int slot_limit;
    int bank_mask;
    int exponent_low;
    int exponent_high;
    int target_linked;
    int op_rate;
    int sender_limit = 1024;

    // Refill emulation
    bit refill_in_flight = 1'b0;
    int refill_wait = 0;
    int refill_named_slot = 0;
    int refill_named_class = 0;
    int takes = 0;
    int restarts = 0;

    // Reference class of a key on a slot, written from the rule and not from the RTL
    // The key is biased by 128 bytes for each step of the slot's low three
    // bits. Below 2^SPLIT_BIT bytes the classes are 1,024 bytes wide.
    function automatic int class_of(int key, int slot);
        int biased;
        int exponent;
        int mantissa;

        biased = key + 128 * (slot % 8);
        if (biased > 'hFFFFFF) begin
            biased = 'hFFFFFF;
        end
        if (biased < (1 << SPLIT_BIT)) begin
            return biased >> 10;
        end
        exponent = 0;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            if (biased[bit_index]) begin
                exponent = bit_index;
            end
        end
        mantissa = (biased >> (exponent - MANTISSA)) & ((1 << MANTISSA) - 1);
        return LINEAR + (((exponent - SPLIT_BIT) << MANTISSA) | mantissa);
    endfunction

    // Smallest biased key of a class
    function automatic int class_low(int number);
        int exponent;
        int mantissa;

        if (number < LINEAR) begin
            return number << 10;
        end
        exponent = ((number - LINEAR) >> MANTISSA) + SPLIT_BIT;
        mantissa = (number - LINEAR) & ((1 << MANTISSA) - 1);
        return (1 << exponent) | (mantissa << (exponent - MANTISSA));
    endfunction

    // List of a class in insertion order
    function automatic void class_list(int number, ref int list [$]);
        int slot;

        list.delete();
        foreach (linked[index]) begin
            slot = linked[index];
            if (slot_class[slot] == number) begin
                list.push_back(slot);
            end
        end
        for (int outer = 1; outer < list.size(); outer++) begin
            slot = list[outer];
            for (int inner = outer; inner > 0; inner--) begin
                if (slot_order[list[inner - 1]] < slot_order[slot]) begin
                    break;
                end
                list[inner] = list[inner - 1];
                list[inner - 1] = slot;
            end
        end
    endfunction

    task automatic cycle(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk);
            driven_now = 0;
            #1;
        end
    endtask

    // Read a link word from the macro models
    function automatic logic [31:0] bank_word(int slot);
        int index;

        index = slot >> 3;
        case (slot & 7)
            0: return dut.link_bank[0].u_sram.u_macro.mem[index];
            1: return dut.link_bank[1].u_sram.u_macro.mem[index];
            2: return dut.link_bank[2].u_sram.u_macro.mem[index];
            3: return dut.link_bank[3].u_sram.u_macro.mem[index];
            4: return dut.link_bank[4].u_sram.u_macro.mem[index];
            5: return dut.link_bank[5].u_sram.u_macro.mem[index];
            6: return dut.link_bank[6].u_sram.u_macro.mem[index];
            default: return dut.link_bank[7].u_sram.u_macro.mem[index];
        endcase
    endfunction

    function automatic bit sender_active(int sender);
        for (int entry = 0; entry < 8; entry++) begin
            if (active_valid[entry] && active_sender[entry * 10 +: 10] == 10'(sender)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Pick a slot that the phase allows and that is in no list
    function automatic int free_slot();
        int slot;

        for (int attempt = 0; attempt < 40; attempt++) begin
            slot = $urandom_range(slot_limit - 1);
            if (((bank_mask >> (slot & 7)) & 1) == 0) begin
                continue;
            end
            if (slot_class[slot] < 0 && !(refill_in_flight && slot == refill_named_slot)) begin
                return slot;
            end
        end
        return -1;
    endfunction

    function automatic int random_key();
        int exponent;

        exponent = $urandom_range(exponent_high, exponent_low);
        return (1 << exponent) | ($urandom() & ((1 << exponent) - 1));
    endfunction

    // Apply an operation to the reference
    task automatic reference_insert(int slot, int key, int sender);
        int number;

        number = class_of(key, slot);
        slot_class[slot] = number;
        slot_order[slot] = next_order;
        next_order++;
        slot_key[slot] = key;
        slot_sender[slot] = sender;
        linked.push_back(slot);
    endtask

    task automatic reference_unlink(int slot);
        foreach (linked[position]) begin
            if (linked[position] == slot) begin
                linked.delete(position);
                break;
            end
        end
        slot_class[slot] = -1;
    endtask

    // Drive one operation on a lane
    task automatic drive_op(int lane, bit unlink, int slot, int key, int sender);
        issued_take_back.push_back(unlink && lane == 0 && last_insert && last_slot == slot && last_stamp != stamp);
        last_insert = !unlink;
        last_slot = slot;
        last_stamp = stamp;
        driven_now++;
        issued_unlink.push_back(unlink);
        issued_slot.push_back(slot);
        issued_class.push_back(class_of(key, slot));
        issued_sender.push_back(sender);
        lop_valid[lane] = 1'b1;
        lop_unlink[lane] = unlink;
        lop_slot[lane * 11 +: 11] = 11'(slot);
        lop_sender[lane * 10 +: 10] = 10'(sender);
        lop_key[lane * 24 +: 24] = 24'(key);
    endtask

    // Choose a random operation that keeps the invariants
    task automatic random_op(int lane);
        int  slot;
        int  key;
        int  sender;
        bit  insert;

        insert = linked.size() == 0 || ($urandom_range(99) < ((linked.size() < target_linked) ? 70 : 30));
        slot = insert ? free_slot() : -1;
        if (slot >= 0) begin
            key = random_key();
            sender = $urandom_range(sender_limit - 1);
            drive_op(lane, 1'b0, slot, key, sender);
            reference_insert(slot, key, sender);
        end else if (linked.size() != 0) begin
            slot = linked[$urandom_range(linked.size() - 1)];
            if (refill_in_flight && slot == refill_named_slot) begin
                return;
            end
            drive_op(lane, 1'b1, slot, slot_key[slot], slot_sender[slot]);
            reference_unlink(slot);
        end
    endtask

    // Change the active set to senders that are often in the lists
    task automatic random_active_set();
        int slot;

        for (int entry = 0; entry < 8; entry++) begin
            active_valid[entry] = $urandom_range(3) != 0;
            if (linked.size() != 0 && $urandom_range(3) != 0) begin
                slot = linked[$urandom_range(linked.size() - 1)];
                active_sender[entry * 10 +: 10] = 10'(slot_sender[slot]);
            end else begin
                active_sender[entry * 10 +: 10] = 10'($urandom_range(1023));
            end
        end
        set_changed = 1'b1;
    endtask

    // Drive one cycle of traffic
    task automatic traffic_cycle(bit issue);
        int lanes;
        int lane;

        lop_valid = '0;
        refill_take = 1'b0;
        refill_restart = 1'b0;
        set_changed = 1'b0;
        lane = 0;
        stamp++;

        // Finish a refill in flight as the pipeline would
        if (refill_in_flight) begin
            if (refill_wait > 1 || lop_free >= 6'd2) begin
                refill_wait--;
            end
            if (refill_wait == 0) begin
                refill_in_flight = 1'b0;
                if (slot_class[refill_named_slot] == refill_named_class && !sender_active(slot_sender[refill_named_slot])) begin
                    drive_op(0, 1'b1, refill_named_slot, slot_key[refill_named_slot], slot_sender[refill_named_slot]);
                    reference_unlink(refill_named_slot);
                    lane = 1;
                end else begin
                    refill_restart = 1'b1;
                    restarts++;
                end
            end
        end

        // Take an offered refill now and then
        if (issue && refill_valid && !refill_in_flight && $urandom_range(3) == 0) begin
            refill_take = 1'b1;
            refill_in_flight = 1'b1;
            refill_wait = $urandom_range(6, 3);
            refill_named_slot = refill_slot;
            refill_named_class = refill_class;
            takes++;
        end

        if (issue && !refill_take && $urandom_range(7) == 0) begin
            refill_need = !refill_need;
        end
        if (issue && $urandom_range(60) == 0) begin
            random_active_set();
        end

        // Issue list operations while the queue has room for two
        if (issue && lop_free >= 6'd2 && $urandom_range(99) < op_rate) begin
            lanes = $urandom_range(2, 1);
            while (lane < lanes) begin
                random_op(lane);
                lane++;
            end
        end

        cycle();
    endtask

    // Measure the engine
    longint busy_cycles = 0;
    longint started = 0;
    longint accesses = 0;
    longint insert_started = 0;
    longint insert_cycles = 0;
    longint insert_accesses = 0;
    longint unlink_started = 0;
    longint unlink_cycles = 0;
    longint unlink_accesses = 0;
    longint search_reads = 0;
    longint full_cycles = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (dut.state != 3'd0 || dut.op_valid) begin
                busy_cycles++;
                accesses += int'(dut.engine_a_valid) + int'(dut.engine_b_valid);
                if (dut.op_unlink) begin
                    unlink_cycles++;
                    unlink_accesses += int'(dut.engine_a_valid) + int'(dut.engine_b_valid);
                end else begin
                    insert_cycles++;
                    insert_accesses += int'(dut.engine_a_valid) + int'(dut.engine_b_valid);
                end
            end
            if (dut.state == 3'd0 && dut.op_valid) begin
                started++;
                if (dut.op_unlink) begin
                    unlink_started++;
                end else begin
                    insert_started++;
                end
            end
            search_reads += int'(dut.search_read_valid);
            full_cycles += int'(lop_free < 6'd2);
        end
    end

    // Follow the operations as the engine starts them, and check every refill taken
    always @(negedge clk) begin
        if (rst_n) begin
            if (refill_valid && refill_take) begin
                if (executed_class[refill_slot] != int'(refill_class) || executed_sender[refill_slot] != int'(refill_sender)) begin
                    $display("FAIL refill of slot %0d class %0d sender %0d taken, which is not in that class at %0t",
                             refill_slot, refill_class, refill_sender, $time);
                    errors++;
                end
            end
            if (dut.state == 3'd0 && dut.op_valid) begin

                if (issued_slot.size() == 0 || dut.op_slot != 11'(issued_slot[0]) || dut.op_unlink != issued_unlink[0]) begin
                    $display("FAIL engine starts slot %0d unlink %b out of order at %0t", dut.op_slot, dut.op_unlink, $time);
                    errors++;
                end else begin
                    executed_class[issued_slot[0]] = issued_unlink[0] ? -1 : issued_class[0];
                    executed_sender[issued_slot[0]] = issued_sender[0];
                    void'(issued_unlink.pop_front());
                    void'(issued_slot.pop_front());
                    void'(issued_class.pop_front());
                    void'(issued_sender.pop_front());
                    void'(issued_take_back.pop_front());
                end
            end
        end
    end

    // Follow each insert that the queue takes back. The unlink is the first
    // staged operation, and the insert the operation issued just before it.
    always @(negedge clk) begin
        int unlink_at;

        if (rst_n && dut.u_queue.take_back) begin
            unlink_at = issued_slot.size() - driven_now - int'(dut.u_queue.stage_valid[0]) - int'(dut.u_queue.stage_valid[1]);
            if (unlink_at < 1 || !issued_unlink[unlink_at] || !issued_take_back[unlink_at] ||
                issued_unlink[unlink_at - 1] || issued_slot[unlink_at - 1] != issued_slot[unlink_at]) begin
                $display("FAIL queue takes back an operation for the unlink of slot %0d, which does not follow its insert at %0t",
                         dut.u_queue.stage_slot[10:0], $time);
                errors++;
            end else begin
                repeat (2) begin
                    issued_unlink.delete(unlink_at - 1);
                    issued_slot.delete(unlink_at - 1);
                    issued_class.delete(unlink_at - 1);
                    issued_sender.delete(unlink_at - 1);
                    issued_take_back.delete(unlink_at - 1);
                end
                take_backs++;
            end
        end
    end

    // Check the engine never puts both channels on one bank
    always @(negedge clk) begin
        if (rst_n && dut.channel_a_valid && dut.engine_b_valid && dut.channel_a_slot[2:0] == dut.engine_b_slot[2:0]) begin
            $display("FAIL both channels on bank %0d at %0t", dut.engine_b_slot[2:0], $time);
            errors++;
        end
    end

    // Wait until the queue and the engine are empty
    task automatic drain();
        int waited;

        waited = 0;
        while (refill_in_flight) begin
            traffic_cycle(1'b0);
        end
        lop_valid = '0;
        refill_take = 1'b0;
        refill_restart = 1'b0;
        set_changed = 1'b0;
        while (lop_free != 6'd32 || dut.op_valid || dut.state != 3'd0) begin
            cycle();
            waited++;
            if (waited > 1000) begin
                $display("FAIL queue does not drain");
                errors++;
                break;
            end
        end
    endtask

    // Walk every list through the flops and the macro models
    task automatic check_lists(string phase);
        int   size;
        int   slot;
        logic [31:0] word;
        int   link;
        int   bad;
        int   list [$];

        bad = 0;
        for (int number = 0; number < USED; number++) begin
            class_list(number, list);
            size = list.size();
            if (dut.occupied[number] !== (size != 0)) begin
                $display("FAIL %s class %0d occupied %b with %0d slots", phase, number, dut.occupied[number], size);
                bad++;
                continue;
            end
            if (size == 0) begin
                continue;
            end
            if (dut.head_all[number * 11 +: 11] !== 11'(list[0]) || dut.tail_all[number * 11 +: 11] !== 11'(list[size - 1])) begin
                $display("FAIL %s class %0d head %0d tail %0d, expected %0d and %0d", phase, number,
                         dut.head_all[number * 11 +: 11], dut.tail_all[number * 11 +: 11], list[0], list[size - 1]);
                bad++;
                continue;
            end
            if (dut.head_sender_all[number * 10 +: 10] !== 10'(slot_sender[list[0]]) ||
                dut.tail_sender_all[number * 10 +: 10] !== 10'(slot_sender[list[size - 1]])) begin
                $display("FAIL %s class %0d end senders", phase, number);
                bad++;
            end
            for (int position = 0; position < size; position++) begin
                slot = list[position];
                word = bank_word(slot);

                // Forward link
                if (position < size - 1) begin
                    link = (position == 0) ? int'(dut.head_next_all[number * 11 +: 11]) : int'(word[21:11]);
                    if (link != list[position + 1]) begin
                        $display("FAIL %s class %0d slot %0d next %0d, expected %0d", phase, number, slot, link, list[position + 1]);
                        bad++;
                    end
                end

                // Backward link
                if (position > 0) begin
                    link = (position == size - 1) ? int'(dut.tail_prev_all[number * 11 +: 11]) : int'(word[10:0]);
                    if (link != list[position - 1]) begin
                        $display("FAIL %s class %0d slot %0d prev %0d, expected %0d", phase, number, slot, link, list[position - 1]);
                        bad++;
                    end
                end

                // Sender of a middle slot
                if (position > 0 && position < size - 1 && int'(word[31:22]) != slot_sender[slot]) begin
                    $display("FAIL %s class %0d slot %0d sender %0d, expected %0d", phase, number, slot, word[31:22], slot_sender[slot]);
                    bad++;
                end
            end
        end
        checks++;
        errors += bad;
        $display("size_class_tb: %s lists %s, %0d slots linked", phase, (bad == 0) ? "match" : "differ", linked.size());
    endtask

    // Find the first eligible slot in walk order from a place
    function automatic int expected_find(int from_class, int from_position, output int found_class);
        int first;
        int list [$];

        found_class = -1;
        for (int number = from_class; number < USED; number++) begin
            class_list(number, list);
            first = (number == from_class) ? from_position : 0;
            for (int position = first; position < list.size(); position++) begin
                if (!sender_active(slot_sender[list[position]])) begin
                    found_class = number;
                    return list[position];
                end
            end
        end
        return -1;
    endfunction

    function automatic int position_of(int slot);
        int list [$];

        class_list(slot_class[slot], list);
        foreach (list[position]) begin
            if (list[position] == slot) begin
                return position;
            end
        end
        return -1;
    endfunction

    task automatic expect_offer(string phase, int slot, int number);
        bit bad;

        bad = 1'b0;
        if (slot < 0) begin
            repeat (8) begin
                if (refill_valid !== 1'b0) begin
                    bad = 1'b1;
                end
                cycle();
            end
            if (bad) begin
                $display("FAIL %s offers slot %0d where nothing is eligible", phase, refill_slot);
            end
        end else if (refill_valid !== 1'b1) begin
            $display("FAIL %s offers nothing, expected slot %0d of class %0d", phase, slot, number);
            bad = 1'b1;
        end else if (refill_slot !== 11'(slot) || refill_class !== 7'(number) || refill_sender !== 10'(slot_sender[slot])) begin
            $display("FAIL %s offers slot %0d class %0d sender %0d, expected slot %0d class %0d sender %0d", phase,
                     refill_slot, refill_class, refill_sender, slot, number, slot_sender[slot]);
            bad = 1'b1;
        end
        checks++;
        errors += int'(bad);
    endtask

    // Insert a slot of an inactive sender into a smaller class
    // The slot is taken first, since its bias decides the keys that fall
    // below the class.
    task automatic insert_below(int limit_class);
        int key;
        int slot;
        int sender;
        int highest;
        int exponent;

        slot = -1;
        for (int candidate = 0; candidate < SLOTS; candidate++) begin
            if (slot_class[candidate] < 0) begin
                slot = candidate;
                break;
            end
        end
        if (slot < 0) begin
            $display("FAIL no free slot to insert below class %0d", limit_class);
            errors++;
            return;
        end
        highest = class_low(limit_class) - 128 * (slot % 8) - 1;
        key = 0;
        for (int attempt = 0; attempt < 100 && key == 0; attempt++) begin
            exponent = $urandom_range($clog2(highest + 1) - 1);
            key = (1 << exponent) | ($urandom() & ((1 << exponent) - 1));
            sender = $urandom_range(1023);
            if (key > highest || class_of(key, slot) >= limit_class || sender_active(sender)) begin
                key = 0;
            end
        end
        if (key == 0) begin
            $display("FAIL no key found below class %0d on slot %0d", limit_class, slot);
            errors++;
            return;
        end
        drive_op(0, 1'b0, slot, key, sender);
        reference_insert(slot, key, sender);
        cycle();
        lop_valid = '0;
        drain();
    endtask

    // Check the search on quiet lists
    task automatic check_search(string phase);
        int first;
        int first_class;
        int second;
        int second_class;
        int settle;

        settle = 2 * linked.size() + 2 * USED + 40;

        // Change the set while no refill is needed
        refill_need = 1'b0;
        random_active_set();
        cycle();
        set_changed = 1'b0;
        cycle(settle);
        refill_need = 1'b1;
        cycle(2);
        first = expected_find(0, 0, first_class);
        expect_offer({phase, " first find"}, first, first_class);
        if (first < 0) begin
            refill_need = 1'b0;
            $display("size_class_tb: %s search finds nothing eligible, as expected", phase);
            return;
        end

        // Take it, and expect the next eligible slot
        refill_take = 1'b1;
        cycle();
        refill_take = 1'b0;
        cycle(settle);
        second = expected_find(first_class, position_of(first) + 1, second_class);
        expect_offer({phase, " find after a take"}, second, second_class);

        // Drop the refill, and expect the first slot again
        refill_restart = 1'b1;
        cycle();
        refill_restart = 1'b0;
        cycle(settle);
        expect_offer({phase, " find after a restart"}, first, first_class);

        // Insert an eligible slot below the find while a refill is needed,
        // and expect the offer to stay
        if (first_class > 0) begin
            insert_below(first_class);
            cycle(settle);
            expect_offer({phase, " find after an insert below during a needed walk"}, first, first_class);

            // With no refill needed, another insert below starts the search again
            refill_need = 1'b0;
            cycle(2);
            insert_below(first_class);
            cycle(settle);
            refill_need = 1'b1;
            cycle(2);
            first = expected_find(0, 0, first_class);
            expect_offer({phase, " find after an insert below"}, first, first_class);
        end
        refill_need = 1'b0;
        $display("size_class_tb: %s search names slot %0d of class %0d, then slot %0d", phase, first, first_class, second);
    endtask

    // Run one phase of random traffic
    task automatic run_phase(string phase, int cycles);
        for (int index = 0; index < cycles; index++) begin
            traffic_cycle(1'b1);
        end
        drain();
        check_lists(phase);
        check_search(phase);
    endtask

    function automatic real ratio(longint numerator, longint denominator);
        return (denominator == 0) ? 0.0 : real'(numerator) / real'(denominator);
    endfunction

    int seed;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        foreach (slot_class[slot]) begin
            slot_class[slot] = -1;
            executed_class[slot] = -1;
        end

        // Reset
        $display("size_class_tb: reset, %0d classes", NUM_CLASSES);
        cycle(8);
        if (lop_free !== 6'd32 || refill_valid !== 1'b0) begin
            $display("FAIL after reset: lop_free %0d refill_valid %b", lop_free, refill_valid);
            errors++;
        end
        rst_n = 1'b1;
        cycle(2);
        check_search("empty");

        // Short lists on few slots, so that neighbours meet often
        // Keys below 1,024 bytes share class 0, so the small-key phases draw
        // from the linear classes to spread over several lists.
        slot_limit = 64;
        bank_mask = 8'hff;
        exponent_low = 10;
        exponent_high = 12;
        target_linked = 40;
        op_rate = 80;
        $display("size_class_tb: short lists");
        run_phase("short lists", 20000);

        // All slots and all classes
        slot_limit = SLOTS;
        exponent_low = 0;
        exponent_high = 23;
        target_linked = 1500;
        op_rate = 90;
        $display("size_class_tb: all classes");
        run_phase("all classes", 30000);

        // Few classes and long lists
        exponent_low = SPLIT_BIT + 1;
        exponent_high = SPLIT_BIT + 2;
        target_linked = 600;
        $display("size_class_tb: long lists");
        run_phase("long lists", 20000);

        // Sparse operations on few senders, so that the search walks beside them
        exponent_low = 9;
        exponent_high = 13;
        target_linked = 300;
        op_rate = 15;
        sender_limit = 12;
        $display("size_class_tb: search beside operations");
        run_phase("search beside operations", 40000);
        slot_limit = 96;
        target_linked = 60;
        op_rate = 5;
        $display("size_class_tb: search on short lists");
        run_phase("search on short lists", 40000);
        slot_limit = SLOTS;
        sender_limit = 1024;
        op_rate = 90;

        // Empty most lists again
        target_linked = 0;
        $display("size_class_tb: emptying");
        run_phase("emptying", 10000);

        // One bank, so that both neighbours share it
        slot_limit = SLOTS;
        bank_mask = 8'h20;
        exponent_low = 10;
        exponent_high = 11;
        target_linked = 150;
        op_rate = 100;
        $display("size_class_tb: one bank");
        run_phase("one bank", 20000);

        // Two banks
        bank_mask = 8'h81;
        $display("size_class_tb: two banks");
        run_phase("two banks", 20000);

        // Report the engine's figures
        $display("size_class_tb: %0d operations (%0d inserts, %0d unlinks), %0d refills taken, %0d dropped",
                 started, insert_started, unlink_started, takes, restarts);
        $display("size_class_tb: mean accesses per operation %0.3f (insert %0.3f, unlink %0.3f)",
                 ratio(accesses, started), ratio(insert_accesses, insert_started), ratio(unlink_accesses, unlink_started));
        $display("size_class_tb: mean cycles per operation %0.3f (insert %0.3f, unlink %0.3f)",
                 ratio(busy_cycles, started), ratio(insert_cycles, insert_started), ratio(unlink_cycles, unlink_started));
        $display("size_class_tb: %0d search reads, %0d cycles with room for fewer than two operations", search_reads, full_cycles);
        $display("size_class_tb: %0d inserts taken back by an unlink of the same slot", take_backs);

        if (errors == 0) begin
            $display("PASS size_class_tb, %0d checks", checks);
        end else begin
            $display("FAIL size_class_tb, %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
        $finish;
    end

endmodule
