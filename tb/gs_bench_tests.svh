// Testbench runs

    // Distinct slot in a bank
    function int pick_slot(int bank, ref bit used[int]);
      int slot;
      do begin
        slot = (random.below(SLOTS / 8) * 8) + bank;
      end while (used.exists(slot));
      used[slot] = 1;
      return slot;
    endfunction

    // Check that two headers were taken a given number of cycles apart
    function void check_distance(longint first_index, int distance);
      longint seen;
      if (accept_log.size() <= first_index + 1) begin
        fail("pair of headers not taken");
        return;
      end
      seen = accept_log[first_index + 1] - accept_log[first_index];
      if (seen != distance) begin
        fail($sformatf("headers taken %0d cycles apart, wanted %0d with hdr_ready high", seen, distance));
      end
    endfunction

    function void set_ready_patterns(int gnt_percent, int gnt_min, int gnt_max, int cpl_percent, int cpl_min,
                                     int cpl_max);
      gnt_high_percent = gnt_percent;
      gnt_stretch_min = gnt_min;
      gnt_stretch_max = gnt_max;
      cpl_high_percent = cpl_percent;
      cpl_stretch_min = cpl_min;
      cpl_stretch_max = cpl_max;
    endfunction

    // Sustained workload

    task test_workload();
      bit [31:0] stalls;
      bit [31:0] internal;
      longint start_cycle;
      longint start_headers;
      longint start_flagged;
      longint start_starved;
      longint start_backpressure;
      longint cycles;
      longint headers;
      int window;

      window = 12000;
      write_register(REG_DELAY_LIMIT, 20000);
      traffic.live_target = 320;
      traffic.short_percent = 60;
      traffic.short_max = 4096;
      traffic.long_min = 4097;
      traffic.long_max = 20000;
      traffic.reorder_percent = 10;
      set_ready_patterns(97, 1, 3, 97, 1, 3);
      generating = 1;

      // Warm up to the live message count
      wait_cycles(3000);
      progress($sformatf("%0d messages live, %0d open", traffic.live_count(), model.open_count()));
      if (model.open_count() < 256) begin
        fail($sformatf("only %0d messages open in the workload", model.open_count()));
      end

      // Measure the header rate
      write_register(REG_STALL_CYCLES, 0);
      write_register(REG_INTERNAL_EVENTS, 0);
      start_cycle = bus.cycle;
      start_headers = headers_accepted;
      start_flagged = flagged_accepted;
      start_starved = starved_cycles;
      start_backpressure = backpressure_cycles;
      for (int i = 0; i < window / 2000; i++) begin
        wait_cycles(2000);
        progress($sformatf("%0d headers, %0d grants, %0d completions, %0d open", headers_accepted, grants_seen,
                           completions_seen, model.open_count()));
      end
      cycles = bus.cycle - start_cycle;
      headers = headers_accepted - start_headers;
      read_register(REG_STALL_CYCLES, stalls);
      read_register(REG_INTERNAL_EVENTS, internal);
      print_rate("mpps", headers, cycles);
      $display("FIGURE stall_cycles %0d", stalls);
      $display("FIGURE internal_event_cycles %0d", internal);
      $display("FIGURE hdr_not_ready_cycles %0d", backpressure_cycles - start_backpressure);
      progress($sformatf("%0d cycles without a header to offer", starved_cycles - start_starved));
      if (starved_cycles != start_starved) begin
        fail($sformatf("the workload left %0d cycles without a header offered", starved_cycles - start_starved));
      end
      if (internal > (cycles + 100) / 17 + 1) begin
        fail($sformatf("%0d internal events took header cycles in %0d cycles", internal, cycles));
      end

      // Mix headers with and without flags bit 0
      progress($sformatf("%0d of the %0d measured headers have flags bit 0 set", flagged_accepted - start_flagged,
                         headers));
      if ((flagged_accepted - start_flagged) * 10 < headers * 4 || (flagged_accepted - start_flagged) * 10 > headers * 6)
      begin
        fail($sformatf("%0d of %0d measured headers have flags bit 0 set, not about half", flagged_accepted - start_flagged,
                       headers));
      end

      // Finish every message
      set_ready_patterns(100, 1, 1, 100, 1, 1);
      drain_traffic();
      check_counters();
      check_idle_state();
    endtask

    // Registers

    task test_registers();
      bit [31:0] data;
      bit [1:0] response;
      int unlisted[6] = '{'h028, 'h03C, 'h064, 'h100, 'h7FC, 'hFFC};
      int config_registers[6] = '{REG_ID, REG_CONTROL, REG_UNSCHED_BYTES, REG_GRANT_WINDOW, REG_SENDER_CAP,
                                   REG_DELAY_LIMIT};
      int status_registers[12] = '{REG_STATUS, REG_TOTAL_OUTSTANDING, REG_DELAY_ESTIMATE, REG_HEADERS, REG_GRANTS,
                                    REG_COMPLETIONS, REG_DUPLICATES, REG_WINDOW_DROPS, REG_PROTOCOL_ERRORS,
                                    REG_STALL_CYCLES, REG_INTERNAL_EVENTS, REG_UNSCHEDULED};

      // Read the reset values
      progress("register reset values");
      foreach (config_registers[i]) begin
        check_register(config_registers[i]);
      end
      foreach (status_registers[i]) begin
        read_register(status_registers[i], data);
        if (status_registers[i] == REG_STATUS) begin
          if (data !== 32'h1) begin
            fail($sformatf("STATUS reads %08h after reset", data));
          end
        end else if (data !== 0) begin
          fail($sformatf("register %03h reads %08h after reset", status_registers[i], data));
        end
      end

      // Ignore the low address bits
      read_register('h003, data);
      if (data !== ID_VALUE) begin
        fail($sformatf("address 003 reads %08h", data));
      end
      read_register('h006, data);
      if (data !== 1) begin
        fail($sformatf("address 006 reads %08h", data));
      end

      // Answer unlisted addresses
      progress("unlisted addresses");
      foreach (unlisted[i]) begin
        axi_read(unlisted[i], data, response);
        if (response != RESP_OKAY || data !== 0) begin
          fail($sformatf("unlisted address %03h reads %08h, response %0d", unlisted[i], data, response));
        end
        axi_write(unlisted[i], random.next(), 4'hF, response);
        if (response != RESP_OKAY) begin
          fail($sformatf("write to unlisted address %03h answered %0d", unlisted[i], response));
        end
      end
      foreach (config_registers[i]) begin
        check_register(config_registers[i]);
      end

      // Clamp the byte counts
      progress("clamps, widths and strobes");
      write_register(REG_UNSCHED_BYTES, 5000);
      check_register(REG_UNSCHED_BYTES);
      write_register(REG_UNSCHED_BYTES, 100);
      check_register(REG_UNSCHED_BYTES);
      write_register(REG_UNSCHED_BYTES, 1000);
      check_register(REG_UNSCHED_BYTES);
      write_register(REG_GRANT_WINDOW, 8191);
      check_register(REG_GRANT_WINDOW);
      write_register(REG_GRANT_WINDOW, 0);
      check_register(REG_GRANT_WINDOW);
      write_register(REG_GRANT_WINDOW, 640);
      check_register(REG_GRANT_WINDOW);

      // Cut the register widths
      write_register(REG_SENDER_CAP, 32'hFFFFFFFF);
      check_register(REG_SENDER_CAP);
      write_register(REG_DELAY_LIMIT, 32'hFFFFFFFF);
      check_register(REG_DELAY_LIMIT);
      write_register(REG_CONTROL, 32'hFFFFFFFE);
      check_register(REG_CONTROL);
      write_register(REG_CONTROL, 32'h3);
      check_register(REG_CONTROL);

      // Honour the byte strobes
      write_register(REG_SENDER_CAP, 32'h00123456);
      write_register(REG_SENDER_CAP, 32'hAABBCCDD, 4'b0010);
      check_register(REG_SENDER_CAP);
      write_register(REG_SENDER_CAP, 32'hAABBCCDD, 4'b0100);
      check_register(REG_SENDER_CAP);
      write_register(REG_SENDER_CAP, 32'hAABBCCDD, 4'b1000);
      check_register(REG_SENDER_CAP);
      write_register(REG_DELAY_LIMIT, 32'h00001234);
      write_register(REG_DELAY_LIMIT, 32'h000000FF, 4'b0001);
      check_register(REG_DELAY_LIMIT);
      write_register(REG_DELAY_LIMIT, 32'hFFFFFFFF, 4'b1100);
      check_register(REG_DELAY_LIMIT);
      write_register(REG_UNSCHED_BYTES, 32'h00000300, 4'b0010);
      check_register(REG_UNSCHED_BYTES);

      // Keep read-only registers
      write_register(REG_ID, 0);
      write_register(REG_STATUS, 32'hFFFFFFFF);
      write_register(REG_TOTAL_OUTSTANDING, 32'h12345678);
      write_register(REG_DELAY_ESTIMATE, 32'h12345678);
      check_register(REG_ID);
      check_counters();

      // Restore the defaults
      write_register(REG_CONTROL, 1);
      write_register(REG_UNSCHED_BYTES, 4096);
      write_register(REG_GRANT_WINDOW, 4096);
      write_register(REG_SENDER_CAP, 65536);
      write_register(REG_DELAY_LIMIT, 5000);
      foreach (config_registers[i]) begin
        check_register(config_registers[i]);
      end
    endtask

    // Clear every counter by a write and check it
    task check_counter_clears();
      int counters[7] = '{REG_HEADERS, REG_GRANTS, REG_COMPLETIONS, REG_DUPLICATES, REG_WINDOW_DROPS,
                           REG_PROTOCOL_ERRORS, REG_UNSCHEDULED};
      bit [31:0] data;
      check_counters();
      foreach (counters[i]) begin
        write_register(counters[i], random.next());
        read_register(counters[i], data);
        if (data !== 0) begin
          fail($sformatf("counter %03h reads %0d after its clearing write", counters[i], data));
        end
      end
      check_counters();
    endtask

    // Uncontended latency

    task test_latency();
      bit used[int];
      int slot[12];
      int sender[12];
      int length[12];
      int next[12];
      header_t h;

      model.strict = 1;
      test_registers();

      // Complete short messages
      progress("short messages");
      send(packet(pick_slot(3, used), 400, 0, 1, 1));
      quiesce(20);
      send(packet(pick_slot(4, used), 401, 0, 100, 100));
      quiesce(20);
      send(packet(pick_slot(5, used), 402, 0, SEGMENT, SEGMENT));
      quiesce(20);
      h = packet(pick_slot(6, used), 403, 0, 4096, 4097);
      send(h);
      quiesce(20);
      h.offset = 4096;
      h.length = 1;
      send(h);
      quiesce(20);

      // Open messages one at a time over every bank
      progress("messages opened one at a time");
      for (int i = 0; i < 12; i++) begin
        slot[i] = pick_slot(i % 8, used);
        sender[i] = 100 + 7 * i;
        length[i] = 20000 + 3000 * i + i;
        send(packet(slot[i], sender[i], 0, SEGMENT, length[i]));
        next[i] = SEGMENT;
        quiesce(20);
      end

      // Send packets one at a time
      progress("packets one at a time");
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 12; i++) begin
          if (next[i] + SEGMENT <= model.grant_of[slot[i]]) begin
            send(packet(slot[i], sender[i], next[i], SEGMENT, length[i]));
            next[i] += SEGMENT;
            quiesce(20);
          end
        end
        check_register(REG_STATUS);
        check_register(REG_TOTAL_OUTSTANDING);
        check_register(REG_DELAY_ESTIMATE);
      end

      $display("FIGURE idle_latency_cycles %0d", latency_max);
      progress($sformatf("%0d grants timed, longest %0d cycles, mean %0.2f", latency_count, latency_max,
                         (latency_count > 0) ? real'(latency_sum) / real'(latency_count) : 0.0));
      if (latency_count < 40) begin
        fail($sformatf("only %0d grants timed", latency_count));
      end
      check_counter_clears();
      drain();
      check_counters();
      check_idle_state();
    endtask

    // One sender at line rate

    task test_one_sender();
      bit [31:0] stalls;
      longint start_cycle;
      longint start_headers;

      traffic.sender_base = 77;
      traffic.sender_count = 1;
      traffic.short_percent = 100;
      traffic.short_max = 4096;
      traffic.bank_rotate = 1;
      traffic.live_target = 16;
      generating = 1;
      wait_cycles(500);
      start_cycle = bus.cycle;
      start_headers = headers_accepted;
      wait_cycles(6000);
      print_rate("one_sender_mpps", headers_accepted - start_headers, bus.cycle - start_cycle);
      drain_traffic();
      read_register(REG_STALL_CYCLES, stalls);
      progress($sformatf("%0d stall cycles", stalls));
      if (stalls != 0) begin
        fail($sformatf("%0d stall cycles with one sender and the banks taken in turn", stalls));
      end
      check_counters();
      short_messages();
      check_idle_state();
    endtask

    // Two-packet messages of 128-byte packets at one header per cycle, while
    // eight long messages fill the set. Messages within the unscheduled
    // allowance never enter a list. With an allowance of 128 bytes each
    // message takes its last grant at rank 0 and still displaces nobody.
    task short_messages();
      bit used[int];
      int slot_long[8];
      int length_long[8];

      model.strict = 1;
      for (int i = 0; i < 8; i++) begin
        slot_long[i] = pick_slot(i, used);
        length_long[i] = 4224 + 30000 + 1000 * i + i;
        send(packet(slot_long[i], 800 + i, 0, SEGMENT, length_long[i]));
      end
      quiesce();
      check_register(REG_STATUS);

      progress("two-packet messages within the unscheduled allowance at line rate");
      short_stream(used, "short_messages", 1);
      write_register(REG_UNSCHED_BYTES, SEGMENT);
      progress("two-packet messages just above an allowance of 128 bytes at line rate");
      short_stream(used, "short_above_allowance", 0);
      write_register(REG_UNSCHED_BYTES, 4096);
      drain();
      model.strict = 0;
      check_counters();
    endtask

    // Stream of 2 * 500 headers, the flow-state and sender banks taken in turn
    task short_stream(ref bit used[int], input string figure, input bit strict_rate);
      bit [31:0] stalls_old;
      bit [31:0] stalls_new;
      bit [31:0] internal_old;
      bit [31:0] internal_new;
      longint first;
      longint backpressure_old;
      longint cycles;
      longint not_ready;
      int messages;
      int slot;

      messages = 500;
      read_register(REG_STALL_CYCLES, stalls_old);
      read_register(REG_INTERNAL_EVENTS, internal_old);
      first = headers_accepted;
      backpressure_old = backpressure_cycles;
      for (int i = 0; i < messages; i++) begin
        slot = pick_slot(i % 8, used);
        send(packet(slot, 100 + i, 0, SEGMENT, 2 * SEGMENT));
        send(packet(slot, 100 + i, SEGMENT, SEGMENT, 2 * SEGMENT));
      end
      wait_offers();
      quiesce();
      read_register(REG_STALL_CYCLES, stalls_new);
      read_register(REG_INTERNAL_EVENTS, internal_new);
      cycles = accept_log[first + 2 * messages - 1] - accept_log[first] + 1;
      not_ready = backpressure_cycles - backpressure_old;
      print_rate({figure, "_mpps"}, 2 * messages, cycles);
      $display("FIGURE %s_not_ready_cycles %0d", figure, not_ready);
      progress($sformatf("hdr_ready low for %0d cycles, %0d stall cycles, %0d internal events", not_ready,
                         stalls_new - stalls_old, internal_new - internal_old));
      check_register(REG_STATUS);
      if (strict_rate && (not_ready != 0 || cycles != 2 * messages)) begin
        fail($sformatf("%0d headers of short messages took %0d cycles, hdr_ready low for %0d", 2 * messages, cycles,
                       not_ready));
      end
      if (stalls_new != stalls_old || internal_new != internal_old) begin
        fail($sformatf("%0d stall cycles and %0d internal events in a stream without bank conflicts or free entries",
                       stalls_new - stalls_old, internal_new - internal_old));
      end
    endtask

    // One message of the largest length at line rate

    task test_one_message();
      bit [31:0] stalls;
      longint test_cycle;
      longint test_completions;
      longint start_cycle;
      longint start_headers;
      int slot;

      test_cycle = bus.cycle;
      test_completions = completions_seen;
      model.strict = 1;
      slot = random.below(SLOTS);
      traffic.opening = 0;
      traffic.start_given(slot, 9, LENGTH_MAX);
      generating = 1;
      wait_cycles(100);
      start_cycle = bus.cycle;
      start_headers = headers_accepted;
      wait_cycles(6000);
      print_rate("one_message_mpps", headers_accepted - start_headers, bus.cycle - start_cycle);
      $display("FIGURE one_message_latency_cycles %0d", latency_max);

      // Finish the message with packets of the whole window
      progress($sformatf("finishing the message of %0d bytes", LENGTH_MAX));
      traffic.packet_bytes = 4096;
      while (traffic.live_count() > 0) begin
        wait_cycles(4000);
        progress($sformatf("receive offset %0d", model.recv_of[slot]));
        if (bus.cycle - test_cycle > 60000) begin
          fail("message of 16,777,215 bytes not finished");
          break;
        end
      end
      generating = 0;
      quiesce();
      read_register(REG_STALL_CYCLES, stalls);
      progress($sformatf("%0d stall cycles", stalls));
      if (stalls != 0) begin
        fail($sformatf("%0d stall cycles with one message", stalls));
      end
      if (model.open_count() != 0 || completions_seen - test_completions != 1) begin
        fail("message of 16,777,215 bytes did not complete");
      end
      check_counters();
      check_idle_state();
    endtask

    // Outstanding bytes of a sender, probed through its cap. The active message
    // is held by a disabled grant, then released once with the cap at the
    // model's figure (it must stay held) and once one byte above it.
    task probe_sender(int slot, ref int next_offset);
      longint outstanding;
      int sender;
      sender = model.sender_of[slot];
      write_register(REG_CONTROL, 0);
      send(packet(slot, sender, next_offset, SEGMENT, model.length_of[slot]));
      next_offset += SEGMENT;
      quiesce();
      outstanding = model.outstanding[sender];
      write_register(REG_SENDER_CAP, outstanding);
      write_register(REG_CONTROL, 1);
      quiesce(60);
      write_register(REG_CONTROL, 0);
      write_register(REG_SENDER_CAP, outstanding + 1);
      write_register(REG_CONTROL, 1);
      quiesce(60);
      write_register(REG_SENDER_CAP, 65536);
      check_register(REG_TOTAL_OUTSTANDING);
      check_register(REG_DELAY_ESTIMATE);
    endtask

    // Two events on one slot or one sender at distances of one to five cycles

    task test_forwarding();
      bit used[int];
      bit [31:0] stalls;
      int sender;
      int slot_a;
      int slot_b;
      int length_a;
      int length_b;
      int next_a;
      int next_b;
      int slot_c;
      int slot_d;
      longint base;
      longint index;

      model.strict = 1;
      sender = 300;
      slot_a = pick_slot(1, used);
      slot_b = pick_slot(2, used);
      length_a = 180001;
      length_b = 600002;
      send(packet(slot_a, sender, 0, SEGMENT, length_a));
      quiesce();
      send(packet(slot_b, sender, 0, SEGMENT, length_b));
      quiesce();
      next_a = SEGMENT;
      next_b = SEGMENT;

      for (int distance = 1; distance <= 5; distance++) begin
        progress($sformatf("pairs at distance %0d", distance));

        // Two packets of one message
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot_a, sender, next_a, SEGMENT, length_a), base);
        send_at(packet(slot_a, sender, next_a + SEGMENT, SEGMENT, length_a), base + distance);
        next_a += 2 * SEGMENT;
        quiesce();
        check_distance(index, distance);

        // A packet and its duplicate
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot_a, sender, next_a, SEGMENT, length_a), base);
        send_at(packet(slot_a, sender, next_a, SEGMENT, length_a), base + distance);
        next_a += SEGMENT;
        quiesce();
        check_distance(index, distance);

        // A packet out of order, then the one that closes the gap
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot_a, sender, next_a + SEGMENT, SEGMENT, length_a), base);
        send_at(packet(slot_a, sender, next_a, SEGMENT, length_a), base + distance);
        next_a += 2 * SEGMENT;
        quiesce();
        check_distance(index, distance);

        // One sender on two slots, in both orders
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot_a, sender, next_a, SEGMENT, length_a), base);
        send_at(packet(slot_b, sender, next_b, SEGMENT, length_b), base + distance);
        next_a += SEGMENT;
        next_b += SEGMENT;
        quiesce();
        check_distance(index, distance);
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot_b, sender, next_b, SEGMENT, length_b), base);
        send_at(packet(slot_a, sender, next_a, SEGMENT, length_a), base + distance);
        next_a += SEGMENT;
        next_b += SEGMENT;
        quiesce();
        check_distance(index, distance);

        // Open a message of the same sender right behind a packet
        slot_c = pick_slot(3, used);
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot_a, sender, next_a, SEGMENT, length_a), base);
        send_at(packet(slot_c, sender, 0, SEGMENT, 900000 + 3 * distance), base + distance);
        next_a += SEGMENT;
        quiesce();
        check_distance(index, distance);

        // Complete a message and open its slot again right behind
        slot_d = pick_slot(distance % 8, used);
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot_d, 400 + distance, 0, SEGMENT, SEGMENT), base);
        send_at(packet(slot_d, 500 + distance, 0, SEGMENT, 5000 + distance), base + distance);
        quiesce();
        check_distance(index, distance);

        // Check the sender's outstanding bytes exactly
        check_register(REG_TOTAL_OUTSTANDING);
        probe_sender(slot_a, next_a);
        check_register(REG_STATUS);
      end

      read_register(REG_STALL_CYCLES, stalls);
      if (stalls != 0) begin
        fail($sformatf("%0d stall cycles for pairs of events", stalls));
      end
      check_counters();
      drain();
      check_counters();
      model_cases();
      sender_addresses();
      check_idle_state();
    endtask

    // Sender of a bank whose address has one bit set or clear, the others
    // all clear or all set
    function int paired_sender(int address_bit, int half, int bank);
      int address;
      address = (address_bit % 2 == 0) ? 0 : 'hFF;
      address = half ? (address | (1 << address_bit)) : (address & ~(1 << address_bit));
      return bank + 4 * address;
    endfunction

    // Pairs of senders in one sender bank whose addresses differ in one bit.
    // Each sender holds 4,096 bytes after its first grant, and the cap lets
    // one sender's bytes through at the second grant but not the sum of two.
    task sender_addresses();
      bit used[int];
      int slot_of[int];
      int sender;
      int length;

      write_register(REG_SENDER_CAP, 6000);
      for (int address_bit = 0; address_bit < 8; address_bit++) begin
        progress($sformatf("senders apart in address bit %0d of every sender bank", address_bit));
        for (int half = 0; half < 2; half++) begin
          for (int bank = 0; bank < 4; bank++) begin
            sender = paired_sender(address_bit, half, bank);
            length = 4352 + 4 * half + bank;
            slot_of[sender] = pick_slot(bank + 4 * half, used);
            send(packet(slot_of[sender], sender, 0, SEGMENT, length));
          end

          // Let the first half reach the banks before its partners read them
          quiesce();
        end

        // Grant every message once more, each sender below the cap alone
        for (int half = 0; half < 2; half++) begin
          for (int bank = 0; bank < 4; bank++) begin
            sender = paired_sender(address_bit, half, bank);
            length = 4352 + 4 * half + bank;
            send(packet(slot_of[sender], sender, SEGMENT, SEGMENT, length));
          end
        end
        quiesce();
        check_register(REG_TOTAL_OUTSTANDING);
        drain();
      end
      write_register(REG_SENDER_CAP, 65536);
      check_counters();
    endtask

    // Cases of the pipeline and protocol models, each with 128 unscheduled bytes and a window of 128 bytes

    task small_window(bit on);
      write_register(REG_UNSCHED_BYTES, on ? 128 : 4096);
      write_register(REG_GRANT_WINDOW, on ? 128 : 4096);
    endtask

    // Two headers of one slot, the second read skipped behind the first's retiring write
    task case_skipped_read();
      longint base;
      longint index;
      int slot;
      for (int distance = 1; distance <= 6; distance++) begin
        slot = 8 * distance;
        index = headers_accepted;
        base = bus.cycle + 2;
        send_at(packet(slot, 0, 0, SEGMENT, 256), base);
        send_at(packet(slot, 0, 0, SEGMENT, 256), base + distance);
        quiesce();
        check_distance(index, distance);
        check_register(REG_TOTAL_OUTSTANDING);
        check_register(REG_DUPLICATES);
        send(packet(slot, 0, SEGMENT, SEGMENT, 256));
        quiesce();
      end
    endtask

    // A sender read that hits the write entry while E5 replaces it
    task case_entry_hit();
      longint base;
      int cycles[5] = '{0, 1, 5, 20, 21};
      header_t h[5];
      write_register(REG_SENDER_CAP, 256);
      h[0] = packet(0, 0, 0, SEGMENT, 256);
      h[1] = packet(1, 4, 0, SEGMENT, 384);
      h[2] = packet(0, 0, 0, SEGMENT, 256);
      h[3] = packet(0, 0, SEGMENT, SEGMENT, 256);
      h[4] = packet(16, 0, 0, SEGMENT, 384);
      base = bus.cycle + 2;
      foreach (h[i]) begin
        send_at(h[i], base + cycles[i]);
      end
      quiesce();
      check_counters();
      write_register(REG_SENDER_CAP, 65536);
    endtask

    // A pending write that meets a write to another address of its bank
    task case_pending_write();
      longint base;
      int cycles[5] = '{0, 1, 2, 5, 7};
      header_t h[5];
      h[0] = packet(8, 4, 0, SEGMENT, 384);
      h[1] = packet(0, 0, 0, SEGMENT, 256);
      h[2] = packet(16, 0, 0, SEGMENT, 256);
      h[3] = packet(8, 4, 0, SEGMENT, 384);
      h[4] = packet(0, 0, 0, SEGMENT, 256);
      base = bus.cycle + 2;
      foreach (h[i]) begin
        send_at(h[i], base + cycles[i]);
      end
      quiesce();
      check_counters();
    endtask

    // A held message granted by its own duplicate while its regrant waits behind
    task case_regrant_behind_header();
      write_register(REG_CONTROL, 0);
      send(packet(0, 0, 0, SEGMENT, 256));
      quiesce();
      race_ok = 1;
      for (int i = 0; i < 40; i++) begin
        send_at(packet(0, 0, 0, SEGMENT, 256), bus.cycle + i);
      end
      write_register(REG_CONTROL, 1);
      quiesce();
      race_ok = 0;
      check_counters();
    endtask

    // A refill and a header of the same message at E4 in either order
    task case_refill_against_header(int delay);
      longint base;
      for (int i = 1; i <= 8; i++) begin
        send(packet(i, i, 0, SEGMENT, 384));
      end
      send(packet(9, 9, 0, SEGMENT, 384));
      quiesce();
      race_ok = 1;
      base = bus.cycle + 2;
      send_at(packet(8, 8, SEGMENT, SEGMENT, 384), base);
      send_at(packet(9, 9, 0, SEGMENT, 384), base + 1 + delay);
      quiesce();
      race_ok = 0;
      check_counters();
    endtask

    // A message displaced from the full set, whose duplicate arrives after
    // another entry has left, so that its unlink queues behind its insert
    task case_eviction_against_packet();
      longint base;
      base = bus.cycle + 2;
      race_ok = 1;
      for (int i = 1; i <= 7; i++) begin
        send_at(packet(i, i, 0, SEGMENT, 384), base + i - 1);
      end
      send_at(packet(8, 8, 0, SEGMENT, 640), base + 7);
      send_at(packet(9, 9, 0, SEGMENT, 384), base + 30);
      send_at(packet(1, 1, SEGMENT, SEGMENT, 384), base + 31);
      send_at(packet(8, 8, 0, SEGMENT, 640), base + 32);
      quiesce();
      race_ok = 0;
      check_register(REG_STATUS);
      check_counters();
    endtask

    task model_cases();
      small_window(1);
      progress("case: skipped read behind a retiring write");
      case_skipped_read();
      drain(SEGMENT);
      progress("case: entry hit while E5 writes the bank elsewhere");
      case_entry_hit();
      drain(SEGMENT);
      progress("case: pending write meets a write to another address");
      case_pending_write();
      drain(SEGMENT);
      progress("case: regrant behind a header of its message");
      case_regrant_behind_header();
      drain(SEGMENT);
      for (int delay = 0; delay <= 4; delay++) begin
        progress($sformatf("case: refill against a header of the same message, header %0d cycles later", delay));
        case_refill_against_header(delay);
        drain(SEGMENT);
      end
      progress("case: eviction against the next packet of the evicted message");
      case_eviction_against_packet();
      drain(SEGMENT);
      small_window(0);
      check_counters();
    endtask

    // Eviction racing the next packet of the evicted message

    task eviction_race(bit reenter, int distance);
      bit used[int];
      int slot[8];
      int sender[8];
      int length[8];
      int slot_new;
      int length_new;
      longint base;
      longint index;

      // Fill the set
      for (int i = 0; i < 8; i++) begin
        slot[i] = pick_slot(random.below(8), used);
        sender[i] = 600 + i;
        length[i] = 4224 + 10000 + 1000 * i + 3 * i;
      end
      length[7] = length[6] + (reenter ? 64 : 1000) + 1;
      for (int i = 0; i < 8; i++) begin
        send(packet(slot[i], sender[i], 0, SEGMENT, length[i]));
      end
      quiesce();

      // Evict the last entry and send its next packet behind
      slot_new = pick_slot(random.below(8), used);
      length_new = length[5] + 500 + 5;
      index = headers_accepted;
      base = bus.cycle + 2;
      send_at(packet(slot_new, 700, 0, SEGMENT, length_new), base);
      send_at(packet(slot[7], sender[7], SEGMENT, SEGMENT, length[7]), base + distance);
      quiesce();
      check_distance(index, distance);
      check_register(REG_STATUS);
      drain();
      check_register(REG_STATUS);
    endtask

    // Several messages of one sender, and a refill past classes of active senders

    task sender_classes();
      bit used[int];
      int slot_a[5];
      int length_a[5];
      int slot_t[6];
      int length_t[6];
      int slot_v;
      int slot_u;
      int length_u;
      int next_a1;

      progress("several messages of one sender");
      for (int i = 0; i < 5; i++) begin
        slot_a[i] = pick_slot(i, used);
      end
      length_a[1] = 4224 + 9000 + 1;
      length_a[2] = 4224 + 14000 + 2;
      length_a[3] = 4224 + 16500 + 3;
      length_a[4] = 4224 + 5000 + 4;

      // Fill the set with eight senders
      send(packet(slot_a[1], 800, 0, SEGMENT, length_a[1]));
      for (int i = 0; i < 6; i++) begin
        slot_t[i] = pick_slot(random.below(8), used);
        length_t[i] = 4224 + 20000 + 2000 * i + 5 + i;
        send(packet(slot_t[i], 801 + i, 0, SEGMENT, length_t[i]));
      end
      slot_v = pick_slot(7, used);
      send(packet(slot_v, 807, 0, SEGMENT, 4096 + 512));
      quiesce();

      // Queue pending messages of an active sender and of a new sender
      send(packet(slot_a[2], 800, 0, SEGMENT, length_a[2]));
      send(packet(slot_a[3], 800, 0, SEGMENT, length_a[3]));
      send(packet(slot_a[2], 800, SEGMENT, SEGMENT, length_a[2]));
      slot_u = pick_slot(random.below(8), used);
      length_u = 4224 + 70000 + 9;
      send(packet(slot_u, 808, 0, SEGMENT, length_u));
      send(packet(slot_u, 808, SEGMENT, SEGMENT, length_u));
      quiesce();
      check_register(REG_STATUS);

      // Let one message leave; the refill must pass over the smaller classes
      send(packet(slot_v, 807, SEGMENT, SEGMENT, 4096 + 512));
      send(packet(slot_v, 807, 2 * SEGMENT, SEGMENT, 4096 + 512));
      send(packet(slot_v, 807, 3 * SEGMENT, SEGMENT, 4096 + 512));
      quiesce();
      check_register(REG_STATUS);

      // Grant every active message once, at its rank
      next_a1 = SEGMENT;
      send(packet(slot_a[1], 800, next_a1, SEGMENT, length_a[1]));
      next_a1 += SEGMENT;
      quiesce();
      for (int i = 0; i < 6; i++) begin
        send(packet(slot_t[i], 801 + i, SEGMENT, SEGMENT, length_t[i]));
        quiesce();
      end
      send(packet(slot_u, 808, 2 * SEGMENT, SEGMENT, length_u));
      quiesce();

      // Replace a sender's entry by its smaller message, then offer the larger one
      send(packet(slot_a[4], 800, 0, SEGMENT, length_a[4]));
      quiesce();
      send(packet(slot_a[1], 800, next_a1, SEGMENT, length_a[1]));
      quiesce();
      check_register(REG_STATUS);
      drain();
    endtask

    // Refill racing a header of the same message

    task refill_race(int offset);
      bit used[int];
      int slot_x;
      int slot_m;
      int length_x;
      int length_m;
      int sender;
      longint base;

      sender = 900 + offset;
      slot_x = pick_slot(random.below(8), used);
      slot_m = pick_slot(random.below(8), used);
      length_x = 4096 + 512;
      length_m = 30000 + offset;
      send(packet(slot_x, sender, 0, SEGMENT, length_x));
      quiesce();
      send(packet(slot_m, sender, 0, SEGMENT, length_m));
      quiesce();

      // Free the entry while packets of the waiting message arrive
      base = bus.cycle + 2;
      for (int i = 1; i <= 3; i++) begin
        send_at(packet(slot_x, sender, i * SEGMENT, SEGMENT, length_x), base + i - 1);
      end
      for (int i = 1; i <= 4; i++) begin
        send_at(packet(slot_m, sender, i * SEGMENT, SEGMENT, length_m), base + offset + i - 1);
      end
      quiesce();
      drain();
    endtask

    task test_races();
      model.strict = 1;
      for (int variant = 0; variant < 2; variant++) begin
        for (int distance = 1; distance <= 5; distance++) begin
          progress($sformatf("eviction race, %s, distance %0d", variant ? "evicted message enters again" :
                             "evicted message stays pending", distance));
          eviction_race(variant, distance);
        end
      end
      sender_classes();
      check_idle_state();

      // Refills at every offset from the packets of the same message
      model.strict = 0;
      for (int offset = 0; offset < 14; offset++) begin
        progress($sformatf("refill race at offset %0d", offset));
        refill_race(offset);
        check_register(REG_STATUS);
      end
      check_counters();
      check_idle_state();
    endtask

    // List queue full on one link bank

    task leapfrog(int group, int rounds);
      bit used[int];
      int slot_f[7];
      int slot_b[8];
      int length_b[8];
      int next_b[8];
      longint start_backpressure;

      // Fill seven entries with small keys
      for (int i = 0; i < 7; i++) begin
        slot_f[i] = pick_slot(1 + i, used);
        send(packet(slot_f[i], 200 + i, 0, SEGMENT, 4224 + 3000 + 200 * i + 7 + i));
      end

      // Open a group of messages in one link bank with keys 16 bytes apart
      for (int i = 0; i < group; i++) begin
        slot_b[i] = pick_slot(0, used);
        length_b[i] = 4224 + 60000 + 16 * (i + 1);
        next_b[i] = SEGMENT;
        send(packet(slot_b[i], 300 + i, 0, SEGMENT, length_b[i]));
      end
      quiesce();

      // Each packet beats the last entry, which goes back to its class
      start_backpressure = backpressure_cycles;
      for (int round = 0; round < rounds; round++) begin
        for (int i = group - 1; i >= 0; i--) begin
          send(packet(slot_b[i], 300 + i, next_b[i], SEGMENT, length_b[i]));
          next_b[i] += SEGMENT;
        end
      end
      quiesce();
      progress($sformatf("group of %0d, hdr_ready low for %0d cycles", group, backpressure_cycles - start_backpressure));
      if (group >= 8 && backpressure_cycles == start_backpressure) begin
        fail("hdr_ready never fell with the list queue fed faster than one link bank serves it");
      end
      check_register(REG_STATUS);
      drain();
    endtask

    task refill_under_stream();
      bit used[int];
      bit [31:0] internal_old;
      bit [31:0] internal_new;
      int slot_x;
      int slot_p;
      int length_x;
      int length_p;
      int grant_p;
      longint freed_at;
      longint granted_at;
      longint backpressure_old;
      longint backpressure_freed;
      longint backpressure_granted;
      bit [31:0] stalls_old;
      bit [31:0] stalls_new;
      header_t h;

      slot_x = pick_slot(1, used);
      slot_p = pick_slot(2, used);
      length_x = 4096 + 512;
      length_p = 40000;
      send(packet(slot_x, 101, 0, SEGMENT, length_x));
      send(packet(slot_x, 101, SEGMENT, SEGMENT, length_x));
      send(packet(slot_x, 101, 2 * SEGMENT, SEGMENT, length_x));
      send(packet(slot_p, 101, 0, SEGMENT, length_p));
      send(packet(slot_p, 101, SEGMENT, SEGMENT, length_p));
      quiesce();
      read_register(REG_INTERNAL_EVENTS, internal_old);
      read_register(REG_STALL_CYCLES, stalls_old);
      grant_p = model.grant_of[slot_p];
      backpressure_old = backpressure_cycles;

      // Offer single-packet messages in every cycle, flow-state and sender banks in turn
      for (int i = 0; i < 400; i++) begin
        h = packet((random.below(SLOTS / 8) * 8) + (i % 8), 500 + i, 0, SEGMENT, SEGMENT);
        if (h.slot == slot_p || h.slot == slot_x) begin
          h.slot = h.slot ^ 8;
        end

        // Put the last packet of X where its slot and sender fit the turn
        if (i == 97) begin
          h = packet(slot_x, 101, 3 * SEGMENT, SEGMENT, length_x);
        end
        send(h);
      end
      freed_at = -1;
      granted_at = -1;
      backpressure_freed = 0;
      backpressure_granted = 0;
      while (offers.size() > 0) begin
        @(posedge bus.clk);
        if (freed_at < 0 && model.grant_of[slot_x] == length_x) begin
          freed_at = bus.cycle;
          backpressure_freed = backpressure_cycles;
        end
        if (granted_at < 0 && model.grant_of[slot_p] != grant_p) begin
          granted_at = bus.cycle;
          backpressure_granted = backpressure_cycles;
        end
      end
      quiesce();
      read_register(REG_INTERNAL_EVENTS, internal_new);
      read_register(REG_STALL_CYCLES, stalls_new);
      progress($sformatf("refill under a header stream granted %0d cycles after the entry was freed", granted_at - freed_at));
      progress($sformatf("%0d internal events took header cycles, hdr_ready low for %0d cycles",
                         internal_new - internal_old, backpressure_cycles - backpressure_old));
      if (granted_at < 0) begin
        fail("refill never granted while headers arrived in every cycle");
      end

      // Without a gap or a stall, the refill waits 16 cycles and then takes one header
      // cycle, which is the one cycle that hdr_ready may be low
      if (granted_at >= 0 && stalls_new == stalls_old && backpressure_granted - backpressure_freed <= 1 &&
          granted_at - freed_at < 16) begin
        fail($sformatf("refill granted %0d cycles after the entry was freed, before waiting 16 cycles",
                       granted_at - freed_at));
      end
      if (stalls_new == stalls_old && backpressure_cycles - backpressure_old <= 1 && internal_new - internal_old != 1) begin
        fail($sformatf("%0d internal events took header cycles, where one refill had no gap to use",
                       internal_new - internal_old));
      end
      if (internal_new - internal_old > 400 / 17 + 1) begin
        fail($sformatf("%0d internal events took header cycles from 400 headers", internal_new - internal_old));
      end
      drain();
    endtask

    // Classes of the block under test: the linear classes below the split,
    // the count in use and the smallest biased key of each class
    function int class_mantissa_bits();
      return (model.classes == 128) ? 2 : (model.classes == 32) ? 0 : 1;
    endfunction

    function int linear_classes();
      return 1 << (3 + class_mantissa_bits());
    endfunction

    function int used_classes();
      return linear_classes() + ((11 - class_mantissa_bits()) << class_mantissa_bits());
    endfunction

    function int class_low(int number);
      int exponent;
      int mantissa;
      if (number < linear_classes()) begin
        return number << 10;
      end
      exponent = ((number - linear_classes()) >> class_mantissa_bits()) + 13 + class_mantissa_bits();
      mantissa = (number - linear_classes()) & ((1 << class_mantissa_bits()) - 1);
      return (1 << exponent) | (mantissa << (exponent - class_mantissa_bits()));
    endfunction

    // Key that puts a message on a slot into a class, quarter quarters of
    // the class in, kept within least and most and then raised by offset
    // The slot's bias of 128 bytes per step of its low three bits is taken
    // off, so one place in a class needs a different key in each link bank,
    // and a key of class 0 on a slot of bank 7 is below 128 bytes.
    function int key_in_class(int number, int slot, int quarter, int offset, int least = 16, int most = 'hF00000);
      int width;
      int key;
      width = ((number + 1 < used_classes()) ? class_low(number + 1) : (1 << 24)) - class_low(number);
      key = class_low(number) + quarter * (width / 4) - 128 * (slot % 8);
      key = (key < least) ? least : (key > most) ? most : key;
      key += offset;
      if (class_of(key, slot, model.classes) != number) begin
        fail($sformatf("key %0d on slot %0d is in class %0d, not in class %0d", key, slot,
                       class_of(key, slot, model.classes), number));
      end
      return key;
    endfunction

    // Send a member's packets from offset 0, one window at a time, until
    // its grants cover its key, so that it takes its last grant and leaves
    task grant_in_full(int slot, int sender, int key);
      int length;
      for (int offset = 0; offset < key; offset += 4096) begin
        length = (key - offset > 4096) ? 4096 : ((key - offset + SEGMENT - 1) / SEGMENT) * SEGMENT;
        send(packet(slot, sender, offset, length, 4096 + key));

        // Wait for the window's grant before the next packet
        if (offset + 4096 < key) begin
          quiesce(40, 40);
        end
      end
    endtask

    // Two senders, each held in the set by a message of one or two bytes,
    // own pending messages in every class, so the refill search must walk
    // past all of them to reach a message that it may take.
    task open_walkers(ref bit used[int]);
      int slot;
      write_register(REG_DELAY_LIMIT, 65535);
      for (int i = 0; i < 2; i++) begin
        send(packet(pick_slot(random.below(8), used), WALKERS[i], SEGMENT, SEGMENT, 4096 + 1 + i));
      end

      // List both walkers at the start and in the middle of every class
      for (int number = 0; number < used_classes(); number++) begin
        for (int quarter = 0; quarter < 4; quarter += 2) begin
          for (int member = 0; member < 2; member++) begin
            slot = pick_slot(random.below(8), used);
            send(packet(slot, WALKERS[member], SEGMENT, SEGMENT, 4096 + key_in_class(number, slot, quarter, member)));
          end
        end
      end
      quiesce();

      // Update the smallest class after the others are built
      send(packet(pick_slot(random.below(8), used), WALKERS[0], SEGMENT, SEGMENT, 4096 + 2));
      send(packet(pick_slot(random.below(8), used), WALKERS[0], SEGMENT, SEGMENT, 4096 + 3));
      quiesce();
      check_register(REG_STATUS);
      check_register(REG_TOTAL_OUTSTANDING);
      check_register(REG_DELAY_ESTIMATE);
    endtask

    // Cycles for two walks of the refill search over every listed slot
    // A walk that stepped past the target while its sender was still active
    // (the search sees the set a cycle late) goes on to the last tail when
    // the refill need rises, because a set change then no longer restarts
    // it, and only the next walk finds the target.
    function int two_walks();
      int listed;
      listed = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        listed += model.pending[slot];
      end
      for (int i = 0; i < model.entry_count; i++) begin
        listed += model.entry_listed[i];
      end
      return 2 * listed + 40;
    endfunction

    // Free one sender at a time; the search must walk the walkers' messages
    // of every class below its waiting message to reach it. Six probes are
    // spread over the linear classes and six over the classes above them.
    task class_walk();
      bit used[int];
      int holder_keys[6] = '{3, 4, 6, 7, 8, 10};
      int slot_holder[6];
      int slot_small[6];
      int small_class[6];
      int small_key[6];
      int slot_tiny;
      int slot_probe;
      int slot;
      int probe_class;
      int probe_key;
      int sender;

      open_walkers(used);

      // Queue probes in the linear classes behind held senders
      foreach (slot_holder[i]) begin
        slot_holder[i] = pick_slot(random.below(8), used);
        send(packet(slot_holder[i], 'h2E0 + i, SEGMENT, SEGMENT, 4096 + holder_keys[i]));
      end
      quiesce();
      foreach (slot_small[i]) begin
        slot_small[i] = pick_slot(random.below(8), used);
        small_class[i] = i * (linear_classes() - 1) / 5;
        small_key[i] = key_in_class(small_class[i], slot_small[i], 2, 0);
        send(packet(slot_small[i], 'h2E0 + i, SEGMENT, SEGMENT, 4096 + small_key[i]));
      end
      quiesce();

      // List more messages in every class behind the probes
      for (int number = 0; number < used_classes(); number++) begin
        for (int quarter = 1; quarter < 4; quarter += 2) begin
          slot = pick_slot(random.below(8), used);
          send(packet(slot, WALKERS[quarter / 2], SEGMENT, SEGMENT, 4096 + key_in_class(number, slot, quarter, 2)));
        end
      end
      quiesce();
      check_register(REG_STATUS);

      // Free each held sender; its probe must be refilled, then is granted in full and leaves
      foreach (slot_holder[i]) begin
        progress($sformatf("refill search to the probe of class %0d, key %0d", small_class[i], small_key[i]));
        send(packet(slot_holder[i], 'h2E0 + i, 0, SEGMENT, 4096 + holder_keys[i]));
        quiesce(40, two_walks());
        check_register(REG_STATUS);
        grant_in_full(slot_small[i], 'h2E0 + i, small_key[i]);
        quiesce();
      end

      // Probes in the classes above the split, each in the middle of its class
      for (int i = 0; i < 6; i++) begin
        probe_class = linear_classes() + i * (used_classes() - 1 - linear_classes()) / 5;
        sender = PROBE_SENDERS[i];
        slot_tiny = pick_slot(random.below(8), used);
        send(packet(slot_tiny, sender, SEGMENT, SEGMENT, 4096 + 3 + i));
        quiesce();
        slot_probe = pick_slot(random.below(8), used);
        probe_key = key_in_class(probe_class, slot_probe, 2, 0);
        progress($sformatf("refill search to the probe of class %0d, key %0d", probe_class, probe_key));
        send(packet(slot_probe, sender, SEGMENT, SEGMENT, 4096 + probe_key));
        slot = pick_slot(random.below(8), used);
        send(packet(slot, WALKERS[0], SEGMENT, SEGMENT, 4096 + key_in_class(probe_class, slot, 2, 1)));
        send(packet(slot_probe, sender, 0, SEGMENT, 4096 + probe_key));
        quiesce();
        send(packet(slot_tiny, sender, 0, SEGMENT, 4096 + 3 + i));
        quiesce();
        check_register(REG_STATUS);
        check_register(REG_DELAY_ESTIMATE);
      end

      // Clear the lists with a core reset
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // A message that joins a class below the walking search's position. The
    // set is full of small keys, so the newcomer waits; the search, restarted
    // by a change of the set, walks toward a message at the far end and must
    // start again when the newcomer arrives behind it.
    task walk_restart();
      bit used[int];
      int slot_small[6];
      int slot_far;
      int slot_near;
      int far_key;
      int near_key;

      open_walkers(used);
      for (int i = 0; i < 6; i++) begin
        slot_small[i] = pick_slot(random.below(8), used);
        send(packet(slot_small[i], 'h300 + i, SEGMENT, SEGMENT, 4096 + 20 + i));
      end
      slot_far = pick_slot(random.below(8), used);
      far_key = (1 << 23) + (3 << 21) + 7;
      send(packet(slot_far, 'h1E1, SEGMENT, SEGMENT, 4096 + far_key));
      quiesce(300);

      // Change the set, then let a newcomer join a small class during the walk
      send(packet(pick_slot(random.below(8), used), 'h305, SEGMENT, SEGMENT, 4096 + 19));
      wait_cycles(120);
      slot_near = pick_slot(random.below(8), used);
      near_key = 1024 + 512 + 11;
      send(packet(slot_near, 'h1E2, SEGMENT, SEGMENT, 4096 + near_key));
      quiesce(300);

      // Free an entry; the refill must take the newcomer
      send(packet(slot_small[0], 'h300, 0, SEGMENT, 4096 + 20));
      quiesce();
      check_register(REG_STATUS);
      send(packet(slot_near, 'h1E2, 0, SEGMENT, 4096 + near_key));
      quiesce();
      check_register(REG_STATUS);

      // Clear the lists with a core reset
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Refill search restarted by an insert below its position. The search
    // has found a pending message while the set is full; an eviction then
    // puts a message into a smaller class, and a departure some cycles later
    // frees an entry, which must go to the evicted message.
    task refill_restart(int distance);
      bit used[int];
      int slot_leaver;
      int slot_evicted;
      int slot_new;
      int slot_pending[2];
      int length_middle[6];
      int slot_middle[6];
      longint base;

      slot_leaver = pick_slot(random.below(8), used);
      send(packet(slot_leaver, 40, 0, SEGMENT, 4096 + 200));
      for (int i = 0; i < 6; i++) begin
        slot_middle[i] = pick_slot(random.below(8), used);
        length_middle[i] = 4224 + 4200 + 300 * i + i;
        send(packet(slot_middle[i], 41 + i, 0, SEGMENT, length_middle[i]));
      end
      slot_evicted = pick_slot(random.below(8), used);
      send(packet(slot_evicted, 47, 0, SEGMENT, 4224 + 9000));
      for (int i = 0; i < 2; i++) begin
        slot_pending[i] = pick_slot(random.below(8), used);
        send(packet(slot_pending[i], 48 + i, 0, SEGMENT, 4224 + 40000 + 1000 * i));
      end
      quiesce();

      // Evict the last entry, then free another entry right behind
      slot_new = pick_slot(random.below(8), used);
      base = bus.cycle + 2;
      send_at(packet(slot_new, 50, 0, SEGMENT, 4224 + 7000), base);
      send_at(packet(slot_leaver, 40, SEGMENT, SEGMENT, 4096 + 200), base + distance);
      quiesce();
      check_register(REG_STATUS);

      // Show where the evicted and the pending messages are
      send(packet(slot_evicted, 47, SEGMENT, SEGMENT, 4224 + 9000));
      quiesce();
      send(packet(slot_pending[0], 48, SEGMENT, SEGMENT, 4224 + 40000));
      quiesce();
      drain();
    endtask

    task test_list_queue();
      int groups[5] = '{2, 3, 4, 6, 8};
      model.strict = 1;
      foreach (groups[i]) begin
        progress($sformatf("list operations of a group of %0d in one link bank", groups[i]));
        leapfrog(groups[i], 6);
      end
      check_counters();
      for (int distance = 8; distance <= 16; distance += 4) begin
        progress($sformatf("refill search restarted by an eviction %0d cycles ahead of a departure", distance));
        refill_restart(distance);
      end
      progress("newcomer below the offer of the refill search");
      newcomer_below_offer();
      class_walk();
      progress("newcomer behind the walking refill search");
      walk_restart();
      for (int invert = 0; invert < 2; invert++) begin
        small_class_unlinks(invert);
      end
      for (int quarter = 0; quarter < 4; quarter += 2) begin
        for (int invert = 0; invert < 2; invert++) begin
          tail_unlinks(quarter, invert);
        end
      end
      model.strict = 0;
      refill_under_stream();
      check_counters();
      refill_walk();
      check_idle_state();
    endtask

    // A message that opens below the offer that the refill search holds.
    // The set is full, so the search holds a large message. A smaller
    // newcomer joins a lower class without a change of the set, and the
    // next departure must refill the newcomer.
    task newcomer_below_offer();
      bit used[int];
      int slot_holder[8];
      int slot_far;
      int slot_near;

      for (int i = 0; i < 8; i++) begin
        slot_holder[i] = pick_slot(i, used);
        send(packet(slot_holder[i], 60 + i, 0, SEGMENT, 4224 + 20 + i));
      end
      quiesce();
      slot_far = pick_slot(random.below(8), used);
      send(packet(slot_far, 70, 0, SEGMENT, 4096 + 20000));
      quiesce();
      slot_near = pick_slot(random.below(8), used);
      send(packet(slot_near, 71, 0, SEGMENT, 4096 + 1500));
      quiesce();
      check_register(REG_STATUS);

      // Free an entry; the refill must take the newcomer
      send(packet(slot_holder[0], 60, SEGMENT, SEGMENT, 4224 + 20));
      quiesce();
      check_register(REG_STATUS);
      drain();
    endtask

    // Holders of small keys for the unlinks, oldest first
    int holder_slot[$];
    int holder_sender[$];
    int holder_key[$];

    function void add_holder(ref bit used[int], input int sender, input int key);
      holder_slot.push_back(pick_slot(random.below(8), used));
      holder_sender.push_back(sender);
      holder_key.push_back(key);
      send(packet(holder_slot[$], sender, 0, SEGMENT, 4224 + key));
    endfunction

    // Let the oldest holder take its last grant and leave the set
    function int release_holder();
      int key;
      key = holder_key.pop_front();
      send(packet(holder_slot.pop_front(), holder_sender.pop_front(), SEGMENT, SEGMENT, 4224 + key));
      return key;
    endfunction

    // Slots of the listed messages, kept for the pass with inverted slots
    int unlink_slots[$];

    // Take the slots of a pass, or those of the last pass with every bit inverted
    function void take_unlink_slots(ref bit used[int], input int count, input bit invert);
      if (invert) begin
        foreach (unlink_slots[i]) begin
          unlink_slots[i] = unlink_slots[i] ^ 'h7FF;
          used[unlink_slots[i]] = 1;
        end
      end else begin
        unlink_slots.delete();
        for (int i = 0; i < count; i++) begin
          unlink_slots.push_back(pick_slot(random.below(8), used));
        end
      end
    endfunction

    // Fill the set with the blocker and seven holders
    function void open_holders(ref bit used[int], input int blocker, input int blocker_key, input int first_key,
                               input int last_key, inout int next_sender);
      holder_slot.delete();
      holder_sender.delete();
      holder_key.delete();
      send(packet(pick_slot(random.below(8), used), blocker, 0, SEGMENT, 4224 + blocker_key));
      for (int i = 0; i < 7; i++) begin
        add_holder(used, next_sender++, (first_key == last_key) ? first_key : first_key + i);
      end
    endfunction

    // Heads and tails unlinked in the linear classes, with keys in the
    // middle of each class. In each class a newcomer, a blocker's message
    // and a second newcomer are listed. The blocker's sender keeps an entry,
    // so its message stays listed. A departing holder lets a refill take the
    // head. The head then takes its last grant and leaves, which refills the
    // tail. A third newcomer joins behind the blocker's message and must be
    // found by the refill when the tail leaves. Every key in the set is at
    // most the newcomers' keys, so no newcomer enters at its opening.
    task small_class_unlinks(bit invert);
      bit used[int];
      int key[4];
      int sender[4];
      int next_sender;
      int index;

      progress($sformatf("heads and tails unlinked in the %0d linear classes", linear_classes()));
      if (invert) begin
        progress("the same lists with every bit of their slots inverted");
      end
      take_unlink_slots(used, 4 * linear_classes(), invert);
      write_register(REG_DELAY_LIMIT, 65535);
      next_sender = 100;
      open_holders(used, 1000, 1, 1, 1, next_sender);
      quiesce(40, 40);

      for (int number = 0; number < linear_classes(); number++) begin
        index = 4 * number;
        for (int role = 0; role < 4; role++) begin
          sender[role] = next_sender;
          next_sender++;
          key[role] = key_in_class(number, unlink_slots[index + role], 2, 0);
        end
        sender[1] = 1000;

        // List a newcomer, the blocker's message and a second newcomer
        for (int role = 0; role < 3; role++) begin
          send(packet(unlink_slots[index + role], sender[role], SEGMENT, SEGMENT, 4096 + key[role]));
        end
        quiesce(40, 40);

        // Refill the head, then let it leave, which refills the tail
        void'(release_holder());
        quiesce(40, 40);
        check_register(REG_STATUS);
        grant_in_full(unlink_slots[index], sender[0], key[0]);
        quiesce(40, 40);
        check_register(REG_STATUS);

        // Refill a third newcomer, found behind the blocker's message
        send(packet(unlink_slots[index + 3], sender[3], SEGMENT, SEGMENT, 4096 + key[3]));
        quiesce(40, 40);
        grant_in_full(unlink_slots[index + 2], sender[2], key[2]);
        quiesce(40, 40);
        check_register(REG_STATUS);

        // Let the third newcomer leave and fill its entry with a new holder
        grant_in_full(unlink_slots[index + 3], sender[3], key[3]);
        add_holder(used, next_sender++, 1);
        quiesce(40, 40);
      end
      check_counters();

      // Clear the lists with a core reset
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Heads and tails unlinked in every used class, from the largest down,
    // with keys quarter quarters into each class. The blocker's sender
    // holds an entry for the whole run, so its messages stay listed and are
    // never refilled. In each class a newcomer, a blocker's message and a
    // second newcomer are listed in that order. A departure refills the
    // head. Refilled members stay listed, so the head is aborted, which
    // unlinks it and refills the tail, and the tail is aborted in turn. Its
    // unlink reads the slot ahead of the tail from the class registers, which
    // the head's unlink must have left alone. A new holder takes the free
    // entry, a third newcomer joins behind the blocker's message and must be
    // found by the next refill. Another holder then pushes it back into its
    // class, above every class still to come.
    task tail_unlinks(int quarter, bit invert);
      bit used[int];
      int next_sender;
      int index;
      int head_sender;
      int tail_sender;
      int freed[2];

      progress($sformatf("heads and tails unlinked in the %0d classes, keys %0d/4 of the way into each", used_classes(),
                         quarter));
      if (invert) begin
        progress("the same lists with every bit of their slots inverted");
      end
      take_unlink_slots(used, 4 * used_classes(), invert);
      write_register(REG_DELAY_LIMIT, 65535);
      next_sender = 100;
      open_holders(used, 1000, 1, 2, 8, next_sender);
      quiesce(40, 40);

      for (int number = used_classes() - 1; number >= 0; number--) begin
        index = 4 * number;

        // List a newcomer, the blocker's message and a second newcomer
        head_sender = next_sender++;
        tail_sender = next_sender++;
        send(packet(unlink_slots[index], head_sender, SEGMENT, SEGMENT,
                    4096 + key_in_class(number, unlink_slots[index], quarter, 1)));
        send(packet(unlink_slots[index + 1], 1000, SEGMENT, SEGMENT,
                    4096 + key_in_class(number, unlink_slots[index + 1], quarter, 0)));
        send(packet(unlink_slots[index + 2], tail_sender, SEGMENT, SEGMENT,
                    4096 + key_in_class(number, unlink_slots[index + 2], quarter, 2)));
        quiesce(40, 40);

        // Refill the head and abort it, which refills the tail
        freed[0] = release_holder();
        quiesce(40, 40);
        check_register(REG_STATUS);
        abort_message(unlink_slots[index], head_sender);
        quiesce(40, 40);
        check_register(REG_STATUS);

        // Abort the tail and fill its entry with a new holder
        abort_message(unlink_slots[index + 2], tail_sender);
        quiesce(40, 40);
        check_register(REG_STATUS);
        add_holder(used, next_sender++, freed[0]);
        quiesce(40, 40);

        // Refill a third newcomer, found behind the blocker's message
        send(packet(unlink_slots[index + 3], next_sender++, SEGMENT, SEGMENT,
                    4096 + key_in_class(number, unlink_slots[index + 3], quarter, 3)));
        quiesce(40, 40);
        freed[1] = release_holder();
        quiesce(40, 40);
        check_register(REG_STATUS);

        // Push the newcomer back with a new holder
        add_holder(used, next_sender++, freed[1]);
        quiesce(40, 40);
      end
      check_counters();

      // Clear the lists with a core reset
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Refill search past hundreds of listed messages of an active sender.
    // Sender A holds one entry and lists 400 messages in one class, and
    // sender B's pending message is listed behind them. When B's own entry
    // leaves, the set has seven free entries, and the search must walk past
    // A's messages to B while single-packet messages arrive in every cycle.
    task refill_walk();
      bit used[int];
      bit [31:0] internal_old;
      bit [31:0] internal_new;
      int pending_count;
      int sender_a;
      int sender_b;
      int slot_b_active;
      int slot_b;
      int grant_b;
      longint release_index;
      longint released_at;
      longint granted_at;
      longint headers_at_grant;
      longint backpressure_old;
      longint backpressure_granted;
      longint bound;
      header_t h;

      progress("refill search past 400 messages of an active sender");
      write_register(REG_DELAY_LIMIT, 65535);
      pending_count = 400;
      sender_a = 901;
      sender_b = 902;
      send(packet(pick_slot(random.below(8), used), sender_a, 0, SEGMENT, 4224 + 1));
      slot_b_active = pick_slot(random.below(8), used);
      send(packet(slot_b_active, sender_b, 0, SEGMENT, 4224 + 1));
      quiesce();
      for (int i = 0; i < pending_count; i++) begin
        send(packet(pick_slot(i % 8, used), sender_a, SEGMENT, SEGMENT, 4096 + 256));
      end
      slot_b = pick_slot(random.below(8), used);
      send(packet(slot_b, sender_b, 0, SEGMENT, 4096 + 300));
      quiesce();
      check_register(REG_STATUS);
      read_register(REG_INTERNAL_EVENTS, internal_old);
      grant_b = model.grant_of[slot_b];
      backpressure_old = backpressure_cycles;

      // Release B's entry, then offer a header in every cycle
      release_index = headers_accepted;
      send(packet(slot_b_active, sender_b, SEGMENT, SEGMENT, 4224 + 1));
      for (int i = 0; i < 1000; i++) begin
        do begin
          h = packet((random.below(SLOTS / 8) * 8) + (i % 8), 100 + (i % 512), 0, SEGMENT, SEGMENT);
        end while (used.exists(h.slot));
        send(h);
      end
      granted_at = -1;
      while (offers.size() > 0) begin
        @(posedge bus.clk);
        if (granted_at < 0 && model.grant_of[slot_b] != grant_b) begin
          granted_at = bus.cycle;
          headers_at_grant = headers_accepted;
          backpressure_granted = backpressure_cycles;
        end
      end
      quiesce();
      read_register(REG_INTERNAL_EVENTS, internal_new);
      if (granted_at < 0) begin
        fail("the message behind 400 listed messages of an active sender was never granted");
        return;
      end

      // Bound the walk by the listed messages, the wait of an internal event
      // under a header stream and the header-to-grant latency
      released_at = accept_log[release_index];
      bound = pending_count + 1 + 17 + 8;
      $display("FIGURE refill_walk_cycles %0d", granted_at - released_at);
      print_rate("refill_walk_mpps", headers_at_grant - release_index - 1, granted_at - released_at);
      progress($sformatf("%0d internal events took header cycles, hdr_ready low for %0d cycles until the grant",
                         internal_new - internal_old, backpressure_granted - backpressure_old));
      if (granted_at - released_at > bound) begin
        fail($sformatf("refill past %0d listed messages granted after %0d cycles, over %0d", pending_count,
                       granted_at - released_at, bound));
      end
      if (backpressure_granted - backpressure_old > 1) begin
        fail($sformatf("hdr_ready low for %0d cycles during the walk", backpressure_granted - backpressure_old));
      end

      // Clear the lists with a core reset
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Grant and completion links held back

    task test_backpressure();
      model.strict = 1;
      traffic.live_target = 8;
      traffic.distinct = 1;
      traffic.short_percent = 20;
      traffic.long_min = 4097;
      traffic.long_max = 40000;
      traffic.reorder_percent = 15;
      traffic.duplicate_percent = 3;
      set_ready_patterns(55, 10, 200, 65, 10, 150);
      generating = 1;
      for (int i = 0; i < 8; i++) begin
        wait_cycles(2000);
        progress($sformatf("%0d headers, %0d grants, %0d completions, hdr_ready low for %0d cycles with a ready low",
                           headers_accepted, grants_seen, completions_seen, stalled_by_output));
      end
      set_ready_patterns(100, 1, 1, 100, 1, 1);
      if (stalled_by_output == 0) begin
        fail("hdr_ready never fell while gnt_ready or cpl_ready was held low");
      end
      drain_traffic();
      check_counters();
      check_idle_state();
    endtask

    // Reordering, duplicates, window drops and protocol errors

    task test_errors();
      bit used[int];
      int slot_a;
      int length_a;
      int slot_b;
      int slot_c;
      int slot_d;
      int slot_free;
      header_t h;

      model.strict = 1;

      // Packets out of order
      progress("packets out of order");
      slot_a = pick_slot(1, used);
      length_a = 20001;
      send(packet(slot_a, 10, 256, SEGMENT, length_a));
      send(packet(slot_a, 10, 512, SEGMENT, length_a));
      send(packet(slot_a, 10, 128, SEGMENT, length_a));
      quiesce();
      send(packet(slot_a, 10, 0, SEGMENT, length_a));
      quiesce();

      // Duplicates, whole and partial
      progress("duplicates");
      send(packet(slot_a, 10, 256, SEGMENT, length_a));
      send(packet(slot_a, 10, 0, 512, length_a));
      quiesce();
      send(packet(slot_a, 10, 384, 256, length_a));
      quiesce();

      // Packets beyond the grant
      progress("window drops");
      send(packet(slot_a, 10, model.recv_of[slot_a] + 4096, SEGMENT, length_a));
      send(packet(slot_a, 10, 19968, 33, length_a));
      quiesce();
      send(packet(slot_a, 10, model.recv_of[slot_a], SEGMENT, length_a));
      quiesce();

      // Drops with grants disabled, then the held grant
      write_register(REG_CONTROL, 0);
      slot_b = pick_slot(2, used);
      send(packet(slot_b, 11, 0, SEGMENT, 50002));
      quiesce();
      send(packet(slot_b, 11, 4096, SEGMENT, 50002));
      send(packet(slot_b, 11, 8192, 4096, 50002));
      quiesce();
      write_register(REG_CONTROL, 1);
      quiesce();

      // A smaller grant window
      progress("grant window of 1,024 bytes");
      write_register(REG_GRANT_WINDOW, 1024);
      slot_c = pick_slot(3, used);
      for (int offset = 0; offset < 4096; offset += 512) begin
        send(packet(slot_c, 12, offset, 512, 9003));
        quiesce();
      end
      send(packet(slot_c, 12, model.grant_of[slot_c], SEGMENT, 9003));
      quiesce();
      write_register(REG_GRANT_WINDOW, 4096);
      send(packet(slot_c, 12, 4096, SEGMENT, 9003));
      quiesce();

      // A smaller unscheduled allowance
      progress("unscheduled allowance of 1,024 bytes");
      write_register(REG_UNSCHED_BYTES, 1024);
      slot_d = pick_slot(4, used);
      send(packet(slot_d, 13, 0, SEGMENT, 3004));
      quiesce();
      write_register(REG_UNSCHED_BYTES, 4096);
      send(packet(slot_d, 13, SEGMENT, 3004 - SEGMENT, 3004));
      quiesce();

      // Delay estimate over many totals
      progress("delay estimate over many totals");
      for (int i = 0; i < 40; i++) begin
        send(packet(pick_slot(i % 8, used), 60 + i, 0, SEGMENT, 129 + 97 * i));
        quiesce(10);
        check_register(REG_TOTAL_OUTSTANDING);
        check_register(REG_DELAY_ESTIMATE);
      end

      // Protocol errors on a free slot, which stays free
      progress("protocol errors");
      slot_free = pick_slot(5, used);
      send(packet(slot_free, 20, 0, 0, 1000));
      send(packet(slot_free, 20, 0, SEGMENT, 0));
      send(packet(slot_free, 20, 64, SEGMENT, 1000));
      send(packet(slot_free, 20, 0, 256, 200));
      send(packet(slot_free, 20, 0, 100, 1000));
      send(packet(slot_free, 20, 896, 256, 1000));
      quiesce();
      send(packet(slot_free, 21, 0, SEGMENT, 1000));
      quiesce();

      // Protocol errors on an open slot
      send(packet(slot_a, 99, model.recv_of[slot_a], SEGMENT, length_a));
      send(packet(slot_a, 10, model.recv_of[slot_a], SEGMENT, length_a + 1));
      send(packet(slot_a, 10, model.recv_of[slot_a] + 1, SEGMENT, length_a));
      quiesce();
      check_counters();

      // Lengths at the edges
      progress("message lengths at the edges");
      h = packet(pick_slot(6, used), 30, 0, 1, 1);
      send(h);
      h = packet(pick_slot(7, used), 31, 0, 4096, 4096);
      send(h);
      quiesce();
      h = packet(pick_slot(0, used), 32, 0, SEGMENT, 4097);
      send(h);
      quiesce();
      h.offset = SEGMENT;
      h.length = 4097 - SEGMENT;
      send(h);
      quiesce();
      h = packet(pick_slot(1, used), 33, 0, 64 * SEGMENT, 33 * SEGMENT);
      send(h);
      quiesce();
      check_counters();
      drain();
      check_counters();
      check_idle_state();
      window_ends();
    endtask

    // Windows that end exactly 2^k bytes before the end of their message,
    // for every k of a 24-bit length. The messages are too long to finish,
    // so a core reset clears them.
    task window_ends();
      bit used[int];
      progress("windows ending a power of two before the message end");
      for (int k = 0; k < 24; k++) begin
        send(packet(pick_slot(k % 8, used), 40 + k, 0, SEGMENT, 4096 + (1 << k)));
        quiesce(20);
      end
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Resets

    // Start a core reset at a clk edge given from now
    task core_reset_at(int delay, int cycles);
      repeat (delay) @(posedge bus.clk);
      core_reset(cycles);
    endtask

    // After a core reset, check SLVERR in the clear and the reset values after it
    task after_core_reset(bit idle = 1);
      bit [31:0] data;
      bit [1:0] response;
      int slverr;
      slverr = 0;
      while (core_state != CORE_RUN) begin
        axi_read(REG_CONTROL, data, response);
        if (response == RESP_SLVERR && data == 0) begin
          slverr++;
        end else if (core_state != CORE_RUN) begin
          fail($sformatf("read during the SRAM clear answered %0d with %08h", response, data));
        end
      end
      if (slverr == 0) begin
        fail("no SLVERR seen during the SRAM clear");
      end
      traffic.unsched_bytes = 4096;
      check_register(REG_CONTROL);
      check_register(REG_UNSCHED_BYTES);
      check_register(REG_SENDER_CAP);
      if (idle) begin
        quiesce();
        check_counters();
      end
    endtask

    // Core reset at each clk cycle of a register read
    task reset_in_read(int delay);
      bit [31:0] data;
      bit [1:0] response;
      write_register(REG_SENDER_CAP, 32'h5A5A5);
      fork
        axi_read(REG_SENDER_CAP, data, response);
        core_reset_at(delay, CORE_RESET_CYCLES);
      join
      if (!((response == RESP_OKAY && data == 32'h5A5A5) || (response == RESP_SLVERR && data == 0))) begin
        fail($sformatf("read with a core reset %0d cycles in answered %0d with %08h", delay, response, data));
      end
      model.reset_core();
      model.strict = 0;
      after_core_reset();
    endtask

    // Core reset at each clk cycle of a register write
    task reset_in_write(int delay);
      bit [1:0] response;
      fork
        axi_write(REG_DELAY_LIMIT, 1234, 4'hF, response);
        core_reset_at(delay, CORE_RESET_CYCLES);
      join
      if (response != RESP_OKAY && response != RESP_SLVERR) begin
        fail($sformatf("write with a core reset %0d cycles in answered %0d", delay, response));
      end
      after_core_reset();
    endtask

    // AXI reset at each axi_clk cycle of an access
    task axi_reset_in_access(int delay, bit write);
      bit [31:0] data;
      bit [1:0] response;
      write_register(REG_SENDER_CAP, 32'h3C3C3 + delay);
      fork
        begin
          if (write) begin
            axi_write(REG_DELAY_LIMIT, 4321, 4'hF, response);
          end else begin
            axi_read(REG_SENDER_CAP, data, response);
          end
        end
        begin
          wait_axi_cycles(delay);
          axi_reset(AXI_RESET_CYCLES);
        end
      join

      // Access in the first cycle after the reset
      axi_read(REG_SENDER_CAP, data, response, 1);
      if (response != RESP_OKAY || data != 32'h3C3C3 + delay) begin
        fail($sformatf("first read after an AXI reset %0d cycles into an access answered %0d with %08h", delay,
                       response, data));
      end
      read_register(REG_DELAY_LIMIT, data);
      if (data != 4321 && data != model.delay_limit) begin
        fail($sformatf("DELAY_LIMIT reads %0d after a write cut by an AXI reset", data));
      end
      model.delay_limit = data;
    endtask

    task test_resets();
      int open_slot;
      bit [31:0] data;
      bit [1:0] response;
      bit [1:0] write_response;
      header_t h;

      // Core reset alone in mid-traffic
      progress("core reset alone in mid-traffic");
      traffic.live_target = 64;
      traffic.unsched_bytes = 2048;
      write_register(REG_UNSCHED_BYTES, 2048);
      write_register(REG_SENDER_CAP, 77777);
      generating = 1;
      wait_cycles(1500 + random.below(500));
      fork
        axi_read(REG_SENDER_CAP, data, response);
        begin
          core_reset_at(1, CORE_RESET_CYCLES);
          generating = 0;

          // Offer a header and a write in the first cycle after the reset
          open_slot = random.below(SLOTS);
          send(packet(open_slot, 5, 0, SEGMENT, 6000));
          traffic.keep_out(open_slot, 5);
          axi_write(REG_SENDER_CAP, 999, 4'hF, write_response, 1);
        end
      join
      if (!((response == RESP_OKAY && data == 77777) || (response == RESP_SLVERR && data == 0))) begin
        fail($sformatf("read in flight at a core reset answered %0d with %08h", response, data));
      end
      if (write_response != RESP_SLVERR) begin
        fail($sformatf("write in the first cycle after rst_n answered %0d", write_response));
      end
      after_core_reset(1);
      generating = 1;
      wait_cycles(2000);
      drain_traffic();
      check_counters();

      // AXI reset alone in mid-traffic
      progress("AXI reset alone in mid-traffic");
      write_register(REG_UNSCHED_BYTES, 3072);
      traffic.unsched_bytes = 3072;
      traffic.opening = 1;
      generating = 1;
      wait_cycles(1000);
      fork
        axi_read(REG_UNSCHED_BYTES, data, response);
        axi_reset(AXI_RESET_CYCLES);
      join
      axi_read(REG_UNSCHED_BYTES, data, response, 1);
      if (response != RESP_OKAY || data != 3072) begin
        fail($sformatf("first read after axi_rst_n answered %0d with %08h", response, data));
      end
      wait_cycles(1000);
      drain_traffic();
      check_counters();
      write_register(REG_UNSCHED_BYTES, 4096);
      traffic.unsched_bytes = 4096;

      // Both resets at their minimum lengths in mid-traffic
      progress("both resets together in mid-traffic");
      traffic.opening = 1;
      generating = 1;
      wait_cycles(1000);
      @(posedge bus.axi_clk);
      bus.axi_rst_n <= 0;
      bus.rst_n <= 0;
      repeat (2 * AXI_RESET_CYCLES) @(posedge bus.clk);
      bus.axi_rst_n <= 1;
      bus.rst_n <= 1;
      generating = 0;
      open_slot = random.below(SLOTS);
      send(packet(open_slot, 5, 0, SEGMENT, 6000));
      traffic.keep_out(open_slot, 5);
      axi_read(REG_ID, data, response, 1);
      if (response != RESP_SLVERR) begin
        fail($sformatf("read in the first cycle after both resets answered %0d", response));
      end
      after_core_reset(1);
      generating = 1;
      wait_cycles(1000);
      drain_traffic();
      check_counters();

      // Core reset in each clk cycle of a register access
      for (int delay = 0; delay < 16; delay++) begin
        progress($sformatf("core reset %0d cycles into a register read and a write", delay));
        reset_in_read(delay);
        reset_in_write(delay);
      end

      // AXI reset in each axi_clk cycle of a register access
      for (int delay = 0; delay < 8; delay++) begin
        progress($sformatf("AXI reset %0d cycles into a register read and a write", delay));
        axi_reset_in_access(delay, 0);
        axi_reset_in_access(delay, 1);
      end

      // Accesses during a long core reset
      progress("accesses during a long core reset");
      fork
        core_reset(60);
        begin
          wait_cycles(4);
          axi_read(REG_ID, data, response);
          if (response != RESP_SLVERR || data != 0) begin
            fail($sformatf("read during rst_n answered %0d with %08h", response, data));
          end
          axi_write(REG_GRANT_WINDOW, 512, 4'hF, response);
          if (response != RESP_SLVERR) begin
            fail($sformatf("write during rst_n answered %0d", response));
          end
        end
      join
      after_core_reset();
      check_register(REG_GRANT_WINDOW);

      // Traffic after everything
      progress("traffic after the resets");
      traffic.opening = 1;
      generating = 1;
      wait_cycles(1500);
      drain_traffic();
      check_counters();
      check_idle_state();
    endtask

    // Hold-back conditions

    task test_holds();
      bit used[int];
      int slot[4];
      int length[4];
      traffic.live_target = 40;
      traffic.sender_count = 16;
      traffic.short_percent = 20;
      traffic.long_max = 30000;
      traffic.reorder_percent = 10;
      generating = 1;
      wait_cycles(1500);

      // Grants disabled in mid-traffic
      progress("grants disabled");
      write_register(REG_CONTROL, 0);
      wait_cycles(40);
      model.settle_config();
      wait_cycles(1500);
      write_register(REG_CONTROL, 1);
      wait_cycles(1500);

      // A small sender cap with several messages per sender
      progress("sender cap of 6,000 bytes");
      traffic.sender_count = 4;
      write_register(REG_SENDER_CAP, 6000);
      wait_cycles(40);
      model.settle_config();
      wait_cycles(3000);
      write_register(REG_SENDER_CAP, 65536);

      // A small delay limit
      progress("delay limit of 300 ns");
      traffic.sender_count = 64;
      write_register(REG_DELAY_LIMIT, 300);
      wait_cycles(40);
      model.settle_config();
      wait_cycles(3000);
      write_register(REG_DELAY_LIMIT, 5000);
      drain_traffic();
      check_counters();

      // Regrants in rank order once grants are enabled again
      progress("regrants in rank order");
      model.strict = 1;
      for (int i = 0; i < 4; i++) begin
        slot[i] = pick_slot(random.below(8), used);
        length[i] = 30000 + 5000 * i + i;
        send(packet(slot[i], 50 + i, 0, SEGMENT, length[i]));
      end
      quiesce();
      write_register(REG_CONTROL, 0);
      for (int i = 3; i >= 0; i--) begin
        send(packet(slot[i], 50 + i, SEGMENT, SEGMENT, length[i]));
      end
      quiesce();
      write_register(REG_CONTROL, 1);
      quiesce();
      check_register(REG_STATUS);
      drain();
      check_counters();
      check_idle_state();
    endtask

    // Failed senders

    // Eight senders take every entry of the set, reach their cap and send
    // nothing more. Larger messages of four other senders send their
    // unscheduled bytes. The host finds the messages whose granted bytes
    // make no progress and aborts them, and the four must then be granted
    // within 20,000 cycles of sending their unscheduled bytes.
    task test_failed_senders();
      bit used[int];
      int slot_other[4];
      int length_other[4];
      int received[int];
      int failed[$];
      int limit;
      int waiting;
      longint start;
      longint granted_at;

      limit = 20000;
      model.strict = 1;
      progress("eight senders stop at their cap in the full set");
      write_register(REG_SENDER_CAP, 4096);
      for (int i = 0; i < 8; i++) begin
        send(packet(pick_slot(i, used), 200 + i, 0, SEGMENT, 100000 + 1000 * i + i));
      end
      quiesce();
      check_register(REG_STATUS);

      // Send the unscheduled bytes of larger messages of other senders
      progress("larger messages of other senders send their unscheduled bytes");
      for (int i = 0; i < 4; i++) begin
        slot_other[i] = pick_slot(i, used);
        length_other[i] = 200000 + 1000 * i + i;
        send(packet(slot_other[i], 300 + i, 0, SEGMENT, length_other[i]));
        send(packet(slot_other[i], 300 + i, SEGMENT, 4096 - SEGMENT, length_other[i]));
      end
      quiesce();
      start = bus.cycle;

      // Find the messages with granted bytes that make no progress
      foreach (model.open_slots[slot]) begin
        received[slot] = model.received_bytes(slot);
      end
      wait_cycles(2000);
      foreach (model.open_slots[slot]) begin
        if (model.grant_of[slot] > model.received_bytes(slot) && received[slot] == model.received_bytes(slot)) begin
          failed.push_back(slot);
        end
      end
      progress($sformatf("%0d messages make no progress, aborting them", failed.size()));
      if (failed.size() != 8) begin
        fail($sformatf("%0d messages without progress, 8 expected", failed.size()));
      end
      foreach (failed[i]) begin
        abort_message(failed[i], model.sender_of[failed[i]]);
      end

      // Wait for a grant beyond the unscheduled bytes
      granted_at = -1;
      while (granted_at < 0 && bus.cycle - start < limit) begin
        @(posedge bus.clk);
        waiting = 0;
        foreach (slot_other[i]) begin
          if (model.grant_of[slot_other[i]] <= 4096) begin
            waiting++;
          end
        end
        if (waiting == 0) begin
          granted_at = bus.cycle;
        end
      end
      foreach (slot_other[i]) begin
        if (model.grant_of[slot_other[i]] <= 4096) begin
          fail($sformatf("message of sender %0d has no grant after %0d cycles behind eight failed senders",
                         300 + i, limit));
        end
      end
      if (granted_at >= 0) begin
        $display("FIGURE failed_senders_grant_cycles %0d", granted_at - start);
        progress($sformatf("the four messages were granted within %0d cycles", granted_at - start));
      end
      quiesce();
      check_counters();
      write_register(REG_SENDER_CAP, 65536);
      drain();
      check_counters();
      check_idle_state();
    endtask

    `include "gs_bench_abort_tests.svh"

    `include "gs_bench_unscheduled_tests.svh"

    `include "gs_bench_schedule_tests.svh"
