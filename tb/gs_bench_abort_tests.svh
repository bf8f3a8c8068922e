// Abort runs

    // Races between an abort and another event of its message. The order is
    // free, so the model is replayed in each order that the block may take,
    // from its state before the race, and the order that matches the ports is
    // kept. During the race the model checks grants by bounds only.

    typedef enum int {STEP_HEADER, STEP_WRITE, STEP_SETTLE} step_kind_t;

    typedef struct {
      step_kind_t kind;
      logic [127:0] data;
      int address;
      int value;
    } race_step_t;

    localparam int RACE_ORDERS = 6;

    gs_model race_start;
    bit race_watch;
    grant_t race_grants[$];
    completion_t race_completions[$];
    race_step_t race_order[RACE_ORDERS][$];
    int race_order_count;
    bit race_monitor_running;

    // Record grants and completions while a race runs
    task race_monitor();
      forever begin
        @(posedge bus.clk);
        if (race_watch && core_state == CORE_RUN) begin
          if (bus.gnt_valid && bus.gnt_ready) begin
            race_grants.push_back(grant_unpack(bus.gnt_data));
            race_grants[$].cycle = bus.cycle;
          end
          if (bus.cpl_valid && bus.cpl_ready) begin
            race_completions.push_back(completion_unpack(bus.cpl_data));
          end
        end
      end
    endtask

    function void start_race_monitor();
      if (!race_monitor_running) begin
        race_monitor_running = 1;
        fork
          race_monitor();
        join_none
      end
    endfunction

    function race_step_t header_step(header_t h);
      race_step_t step;
      step.kind = STEP_HEADER;
      step.data = header_pack(h);
      step.address = 0;
      step.value = 0;
      return step;
    endfunction

    function race_step_t write_step(int address, int value);
      race_step_t step;
      step.kind = STEP_WRITE;
      step.data = 0;
      step.address = address;
      step.value = value;
      return step;
    endfunction

    function race_step_t settle_step();
      race_step_t step;
      step.kind = STEP_SETTLE;
      step.data = 0;
      step.address = 0;
      step.value = 0;
      return step;
    endfunction

    function int abort_value(int slot, int sender);
      return (sender << 11) | slot;
    endfunction

    // Take a snapshot of the model once the block is quiet
    function void race_begin();
      race_start = new model;
      model.strict = 0;
      race_grants.delete();
      race_completions.delete();
      for (int i = 0; i < RACE_ORDERS; i++) begin
        race_order[i].delete();
      end
      race_order_count = 0;
      race_watch = 1;
    endfunction

    function void race_add(race_step_t steps[$]);
      race_order[race_order_count] = steps;
      race_order_count++;
    endfunction

    function void replay(gs_model target, race_step_t steps[$]);
      header_result_t result;
      foreach (steps[i]) begin
        case (steps[i].kind)
          STEP_HEADER: result = target.header(steps[i].data, 0);
          STEP_WRITE: target.write_register(steps[i].address, steps[i].value, 4'hF);
          STEP_SETTLE: target.settle(0);
        endcase
      end
      target.settle(0);
    endfunction

    function bit race_matches(gs_model trial, bit [31:0] total_seen, bit [31:0] status_seen);
      grant_t want;
      completion_t done;
      if (trial.grant_expect.size() != race_grants.size() ||
          trial.completion_expect.size() != race_completions.size()) begin
        return 0;
      end
      foreach (race_grants[i]) begin
        want = trial.grant_expect[i];
        if (want.slot != race_grants[i].slot || want.sender != race_grants[i].sender ||
            want.offset != race_grants[i].offset || want.level != race_grants[i].level ||
            want.message_length != race_grants[i].message_length) begin
          return 0;
        end
      end
      foreach (race_completions[i]) begin
        done = trial.completion_expect[i];
        if (done.slot != race_completions[i].slot || done.sender != race_completions[i].sender ||
            done.message_length != race_completions[i].message_length || done.status != race_completions[i].status) begin
          return 0;
        end
      end
      return trial.total[31:0] == total_seen && trial.entry_count == int'(status_seen[11:8]);
    endfunction

    // Keep the first order that matches the ports; returns its index, or -1
    task race_end(string what, output int chosen);
      gs_model live;
      gs_model trial;
      bit [31:0] total_seen;
      bit [31:0] status_seen;
      race_watch = 0;
      live = model;
      read_register(REG_TOTAL_OUTSTANDING, total_seen);
      read_register(REG_STATUS, status_seen);
      chosen = -1;
      for (int i = 0; i < race_order_count && chosen < 0; i++) begin
        trial = new race_start;
        replay(trial, race_order[i]);
        if (race_matches(trial, total_seen, status_seen)) begin
          chosen = i;
          trial.grant_expect.delete();
          trial.completion_expect.delete();
          trial.grants = live.grants;
          trial.completions = live.completions;
          model = trial;
        end
      end
      if (chosen >= 0) begin
        return;
      end

      // Report what the ports showed, then start again from a core reset
      fail($sformatf("%s: no order of the events matches the ports (TOTAL_OUTSTANDING %0d, %0d active entries)", what,
                     total_seen, status_seen[11:8]));
      foreach (race_grants[i]) begin
        progress($sformatf("grant seen: %s", grant_text(race_grants[i])));
      end
      foreach (race_completions[i]) begin
        progress($sformatf("completion seen: %s", completion_text(race_completions[i])));
      end
      for (int i = 0; i < race_order_count; i++) begin
        trial = new race_start;
        replay(trial, race_order[i]);
        progress($sformatf("order %0d predicts %0d grants, %0d completions, total %0d, %0d entries", i,
                           trial.grant_expect.size(), trial.completion_expect.size(), trial.total,
                           trial.entry_count));
      end
      model = race_start;
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Offer a header and start an ABORT write 18 cycles after the next
    // axi_clk edge, the header offset cycles from that edge
    task abort_with_header(header_t h, int offset, int slot, int sender);
      bit [1:0] response;
      longint start;
      model.abort_maybe(slot, sender);
      @(posedge bus.axi_clk);
      start = bus.cycle;
      send_at(h, start + offset);
      wait_axi_cycles(9);
      axi_write(REG_ABORT, abort_value(slot, sender), 4'hF, response, 1, 0);
      if (response != RESP_OKAY) begin
        fail($sformatf("ABORT write of slot %0d with a header %0d cycles from its start answered %0d", slot,
                       offset - 18, response));
      end
      quiesce();
    endtask

    // Checks

    task check_stalls(bit [31:0] stalls_old, int bound, string what);
      bit [31:0] stalls_new;
      read_register(REG_STALL_CYCLES, stalls_new);
      if (stalls_new - stalls_old > bound) begin
        fail($sformatf("%s: STALL_CYCLES rose by %0d, at most %0d allowed", what, stalls_new - stalls_old, bound));
      end
    endtask

    // Abort on a quiet pipeline, which may not stall
    task abort_quiet(int slot, int sender);
      bit [31:0] stalls;
      read_register(REG_STALL_CYCLES, stalls);
      abort_message(slot, sender);
      quiesce();
      check_stalls(stalls, 0, $sformatf("abort of slot %0d", slot));
      check_register(REG_TOTAL_OUTSTANDING);
      check_register(REG_STATUS);
    endtask

    // Abort every open message
    task abort_all();
      int slots[$];
      foreach (model.open_slots[slot]) begin
        slots.push_back(slot);
      end
      foreach (slots[i]) begin
        abort_message(slots[i], model.sender_of[slots[i]]);
      end
      quiesce();
    endtask

    // Every message is finished or aborted, so nothing may stay outstanding
    task check_released();
      longint sum;
      sum = 0;
      for (int sender = 0; sender < SENDERS; sender++) begin
        sum += (model.outstanding[sender] < 0) ? -model.outstanding[sender] : model.outstanding[sender];
      end
      if (model.open_count() != 0 || sum != 0 || model.total != 0) begin
        fail($sformatf("model keeps %0d open messages, %0d outstanding bytes by sender and a total of %0d",
                       model.open_count(), sum, model.total));
      end
      check_register(REG_TOTAL_OUTSTANDING);
      check_register(REG_DELAY_ESTIMATE);
      check_register(REG_STATUS);
    endtask

    // Register and refused aborts

    task abort_register();
      bit used[int];
      int slot;
      int other;

      progress("ABORT register, aborts of a free slot and of a slot of another sender");
      check_register(REG_ABORT);
      slot = pick_slot(3, used);
      abort_quiet(slot, 77);
      check_register(REG_ABORT);

      // Merge byte strobes into the named message
      write_register(REG_ABORT, abort_value(1234 % SLOTS, 1000), 4'b0001);
      quiesce();
      check_register(REG_ABORT);
      write_register(REG_ABORT, abort_value(2047, 1023), 4'b0110);
      quiesce();
      check_register(REG_ABORT);

      // Refuse a slot open under another sender, and keep its message
      other = pick_slot(5, used);
      send(packet(other, 500, 0, SEGMENT, 30001));
      quiesce();
      abort_quiet(other, 501);
      send(packet(other, 500, SEGMENT, SEGMENT, 30001));
      quiesce();
      check_register(REG_ABORT);
      abort_quiet(other, 500);
      check_counters();
    endtask

    // Aborts of active and pending messages

    // Fill the set with eight senders and list three more messages
    task open_full_set(ref bit used[int], output int slot_entry[8], output int slot_listed[3]);
      for (int i = 0; i < 8; i++) begin
        slot_entry[i] = pick_slot(i, used);
        send(packet(slot_entry[i], 20 + i, 0, SEGMENT, 4224 + 20000 + 1000 * i + i));
      end
      quiesce();
      for (int i = 0; i < 3; i++) begin
        slot_listed[i] = pick_slot(i + 2, used);
        send(packet(slot_listed[i], 40 + i, 0, SEGMENT, 4224 + 40000 + 5000 * i + i));
      end
      quiesce();
      check_register(REG_STATUS);
    endtask

    task abort_active_pending();
      bit used[int];
      int slot_entry[8];
      int slot_listed[3];
      int slot_class[4];

      // An active message in the middle of the set; the refill takes the first listed
      progress("abort of an active message, refill from the class lists");
      open_full_set(used, slot_entry, slot_listed);
      abort_quiet(slot_entry[3], 23);
      for (int i = 0; i < 8; i++) begin
        if (i != 3) begin
          send(packet(slot_entry[i], 20 + i, SEGMENT, SEGMENT, 4224 + 20000 + 1000 * i + i));
          quiesce();
        end
      end
      send(packet(slot_listed[0], 40, SEGMENT, SEGMENT, 4224 + 40000));
      quiesce();
      check_register(REG_STATUS);

      // A listed message; the next departure refills the one behind it
      progress("abort of a pending message in its class list");
      abort_quiet(slot_listed[1], 41);
      abort_quiet(slot_entry[0], 20);
      send(packet(slot_listed[2], 42, SEGMENT, SEGMENT, 4224 + 50000 + 2));
      quiesce();
      check_register(REG_STATUS);

      // The rank 0 and the rank 7 entries, with nothing left to refill
      progress("abort of the entries at rank 0 and rank 7");
      abort_quiet(slot_entry[1], 21);
      abort_quiet(slot_listed[2], 42);
      for (int i = 2; i < 8; i++) begin
        if (i != 3) begin
          send(packet(slot_entry[i], 20 + i, 2 * SEGMENT, SEGMENT, 4224 + 20000 + 1000 * i + i));
          quiesce();
        end
      end
      abort_all();
      check_released();
      check_counters();

      // The middle of one class list, then its head and its tail. Eight
      // entries of 128 ungranted bytes leave with one packet each.
      progress("abort in the middle, at the head and at the tail of one class list");
      for (int i = 0; i < 8; i++) begin
        slot_entry[i] = pick_slot(i, used);
        send(packet(slot_entry[i], 60 + i, 0, SEGMENT, 4352 - i));
      end
      quiesce();
      for (int i = 0; i < 4; i++) begin
        slot_class[i] = pick_slot(i, used);
        send(packet(slot_class[i], 70 + i, 0, SEGMENT, 4224 + 9000 + i));
      end
      quiesce();
      abort_quiet(slot_class[1], 71);
      abort_quiet(slot_class[0], 70);
      abort_quiet(slot_class[3], 73);
      send(packet(slot_entry[0], 60, SEGMENT, SEGMENT, 4352));
      quiesce();
      check_register(REG_STATUS);
      send(packet(slot_entry[1], 61, SEGMENT, SEGMENT, 4351));
      quiesce();
      check_register(REG_STATUS);
      abort_all();
      check_released();
      check_counters();
    endtask

    // Aborts of messages whose bytes sit in the reorder bitmap

    task abort_bitmaps();
      bit used[int];
      int slot;

      // Never needed a grant, with its short last segment in the bitmap
      progress("abort of a message within the allowance, short last segment received");
      write_register(REG_UNSCHED_BYTES, 1000);
      slot = pick_slot(1, used);
      send(packet(slot, 80, 896, 4, 900));
      send(packet(slot, 80, 256, SEGMENT, 900));
      quiesce();
      abort_quiet(slot, 80);

      // Grant offset of 1,000 bytes with segments in the bitmap
      progress("abort with grant offsets that are not a multiple of 128");
      write_register(REG_GRANT_WINDOW, 1000);
      slot = pick_slot(2, used);
      send(packet(slot, 81, 256, SEGMENT, 10000));
      send(packet(slot, 81, 640, 2 * SEGMENT, 10000));
      quiesce();
      abort_quiet(slot, 81);

      // Grant offset of 1,128 bytes after the first segment
      slot = pick_slot(3, used);
      send(packet(slot, 82, 384, SEGMENT, 10000));
      send(packet(slot, 82, 0, SEGMENT, 10000));
      quiesce();
      abort_quiet(slot, 82);

      // Granted to a message end of 1,100 bytes, short last segment received
      slot = pick_slot(4, used);
      send(packet(slot, 83, 0, SEGMENT, 1100));
      quiesce();
      send(packet(slot, 83, 1024, 76, 1100));
      send(packet(slot, 83, 512, SEGMENT, 1100));
      quiesce();
      abort_quiet(slot, 83);
      write_register(REG_UNSCHED_BYTES, 4096);
      write_register(REG_GRANT_WINDOW, 4096);

      // Every bitmap segment below the grant offset, the first segment missing
      progress("abort with 31 segments in the bitmap");
      slot = pick_slot(5, used);
      for (int segment = 1; segment < 32; segment++) begin
        send(packet(slot, 84, segment * SEGMENT, SEGMENT, 4096));
      end
      quiesce();
      abort_quiet(slot, 84);
      check_released();
      check_counters();
    endtask

    // Aborts of a message whose grant offset is its message length, not a
    // multiple of 128, with the short last segment received out of order.
    // The segment that holds the grant offset lies an odd or an even number
    // of segments above the receive segment, and the released bytes must
    // count it whole. One case leaves it as the receive segment itself.
    // Another message of the same sender stays in the set, and its next
    // grants probe the sender's outstanding bytes after the abort.

    typedef struct {
      int length;
      int receive_segments;
      int extra_segment;
    } short_last_case_t;

    task abort_short_last_segment();
      short_last_case_t cases[12];
      bit used[int];
      int slot;
      int slot_probe;
      int sender;
      int last_segment;
      int last_bytes;
      int next_offset;
      int released_want;
      longint released_before;

      // Message length, receive segment, one more bitmap segment or -1
      cases = '{
        '{300, 0, -1},
        '{129, 0, -1},
        '{511, 0, -1},
        '{556, 0, 2},
        '{556, 2, -1},
        '{684, 2, -1},
        '{812, 2, 4},
        '{300, 2, -1},
        '{4012, 1, -1},
        '{4012, 2, -1},
        '{5000, 9, -1},
        '{5000, 8, -1}
      };

      progress("abort of messages granted to a short last segment in the bitmap");
      foreach (cases[index]) begin
        sender = 210 + index;
        slot = pick_slot(index % 8, used);
        slot_probe = pick_slot((index + 3) % 8, used);
        last_segment = (cases[index].length - 1) / SEGMENT;
        last_bytes = cases[index].length - last_segment * SEGMENT;

        // Receive the first segments; a message above the allowance is granted to its end
        if (cases[index].receive_segments > 0) begin
          send(packet(slot, sender, 0, cases[index].receive_segments * SEGMENT, cases[index].length));
          quiesce();
        end

        // Open the probe message, which takes an entry
        send(packet(slot_probe, sender, 0, SEGMENT, 30000 + index));
        quiesce();

        // Receive the last segment behind a gap
        if (cases[index].extra_segment >= 0) begin
          send(packet(slot, sender, cases[index].extra_segment * SEGMENT, SEGMENT, cases[index].length));
        end
        if (last_segment > cases[index].receive_segments) begin
          send(packet(slot, sender, last_segment * SEGMENT, last_bytes, cases[index].length));
        end
        quiesce();
        if (model.grant_of[slot] != cases[index].length) begin
          fail($sformatf("message of %0d bytes has a grant offset of %0d in the model", cases[index].length,
                         model.grant_of[slot]));
        end
        check_register(REG_TOTAL_OUTSTANDING);

        // Release the grant offset less the bytes received
        released_want = cases[index].length - cases[index].receive_segments * SEGMENT;
        if (cases[index].extra_segment >= 0) begin
          released_want -= SEGMENT;
        end
        if (last_segment > cases[index].receive_segments) begin
          released_want -= last_bytes;
        end
        released_before = model.released_bytes;
        abort_quiet(slot, sender);
        progress($sformatf("message of %0d bytes, receive segment %0d, last segment %0d: %0d bytes released",
                           cases[index].length, cases[index].receive_segments, last_segment,
                           model.released_bytes - released_before));
        if (model.released_bytes - released_before != released_want) begin
          fail($sformatf("model released %0d bytes, %0d wanted", model.released_bytes - released_before,
                         released_want));
        end

        // Probe the sender through the next grants of its other message
        next_offset = SEGMENT;
        probe_sender(slot_probe, next_offset);
        abort_quiet(slot_probe, sender);
      end
      check_released();
      check_counters();
    endtask

    // Back-to-back aborts and slots opened again

    task abort_pairs();
      bit used[int];
      int slot_a;
      int slot_b;
      bit [31:0] stalls;

      progress("two aborts back to back, on one slot and on two slots of one sender");
      slot_a = pick_slot(6, used);
      slot_b = pick_slot(7, used);
      send(packet(slot_a, 90, 0, SEGMENT, 20003));
      send(packet(slot_b, 90, 0, SEGMENT, 30007));
      quiesce();
      read_register(REG_STALL_CYCLES, stalls);
      abort_message(slot_a, 90);
      abort_message(slot_a, 90);
      quiesce();
      check_stalls(stalls, 3, "two aborts of one slot");
      check_counters();
      send(packet(slot_a, 90, 0, SEGMENT, 20003));
      quiesce();
      read_register(REG_STALL_CYCLES, stalls);
      abort_message(slot_a, 90);
      abort_message(slot_b, 90);
      quiesce();
      check_stalls(stalls, 0, "aborts of two slots of one sender");
      check_released();
      check_counters();

      // A late packet opens the slot again, under a new sender or the old one
      progress("headers after an abort open a new message");
      send(packet(slot_a, 91, 0, SEGMENT, 40009));
      quiesce();
      send(packet(slot_a, 91, SEGMENT, SEGMENT, 40009));
      quiesce();
      abort_quiet(slot_a, 91);
      send(packet(slot_a, 92, 0, SEGMENT, 5555));
      quiesce();
      check_register(REG_STATUS);
      abort_quiet(slot_a, 91);
      send(packet(slot_a, 92, SEGMENT, SEGMENT, 5555));
      quiesce();
      abort_quiet(slot_a, 92);
      send(packet(slot_a, 92, 3 * SEGMENT, SEGMENT, 5555));
      quiesce();
      check_register(REG_TOTAL_OUTSTANDING);
      abort_quiet(slot_a, 92);
      check_released();
      check_counters();
    endtask

    // Abort right behind a header of its slot. The header is offered from 18
    // cycles before the ABORT write starts to 13 cycles after it, so that it
    // is ahead of the abort in each stage from E5 to E1, or follows it. The
    // abort waits in E1 while the header is in E2 to E4, so STALL_CYCLES tells
    // the stage: 3 for a header in E1 when the abort enters, 2 for E2, 1 for
    // E3, and 0 for E4, E5 or a header that has left.
    task abort_behind_header();
      header_t h;
      int slot;
      int sender;
      int length;
      int chosen;
      int stall;
      int first_e3;
      int last_header_first;
      int first_abort_first;
      int previous_stall;
      bit seen[4];
      bit [31:0] stalls;
      bit [31:0] stalls_now;
      string outcome;

      progress("aborts right behind a header of the same slot");
      first_e3 = -1;
      last_header_first = -1;
      first_abort_first = -1;
      previous_stall = 0;
      for (int lead = 0; lead < 32; lead++) begin
        slot = 8 * (100 + lead) + lead % 8;
        sender = 400 + lead;
        length = 50000 + 3 * lead;
        send(packet(slot, sender, 0, SEGMENT, length));
        quiesce();
        h = packet(slot, sender, SEGMENT, SEGMENT, length);
        read_register(REG_STALL_CYCLES, stalls);

        // Header first, then abort first
        race_begin();
        race_add('{header_step(h), write_step(REG_ABORT, abort_value(slot, sender))});
        race_add('{write_step(REG_ABORT, abort_value(slot, sender)), header_step(h)});
        abort_with_header(h, lead, slot, sender);
        race_end($sformatf("abort behind a header offered %0d cycles after the write's start", lead - 18), chosen);
        read_register(REG_STALL_CYCLES, stalls_now);
        stall = stalls_now - stalls;
        outcome = (chosen == 0) ? "header first" : (chosen == 1) ? "abort first" : "no match";
        progress($sformatf("header offered %0d cycles from the write's start: %s, %0d stall cycles", lead - 18, outcome,
                           stall));
        if (stall > 3) begin
          fail($sformatf("abort behind a header stalled %0d cycles, at most 3", stall));
        end

        // Stages only move on as the header comes later
        if (chosen == 0) begin
          if (first_abort_first >= 0) begin
            fail($sformatf("header offered %0d cycles from the write's start acted first, after a header offered earlier did not",
                           lead - 18));
          end
          if (stall < previous_stall) begin
            fail($sformatf("header offered %0d cycles later caused %0d stall cycles after %0d", lead - 18, stall,
                           previous_stall));
          end
          previous_stall = stall;
          if (stall <= 3) begin
            seen[stall] = 1;
          end
          if (stall == 1 && first_e3 < 0) begin
            first_e3 = lead;
          end
          last_header_first = lead;
        end else if (chosen == 1) begin
          if (first_abort_first < 0) begin
            first_abort_first = lead;
          end
          if (stall != 0) begin
            fail($sformatf("abort ahead of a header of its slot counted %0d stall cycles", stall));
          end

          // Abort the message that the header opened
          abort_quiet(slot, sender);
        end
      end

      // Each stage from E1 to E5 must have been met
      if (!seen[1] || !seen[2] || !seen[3] || first_e3 < 2) begin
        fail($sformatf("headers ahead of an abort were not seen in every stage (stalls 1 %0d, 2 %0d, 3 %0d, first E3 at %0d)",
                       seen[1], seen[2], seen[3], first_e3));
      end
      progress($sformatf("header first up to an offer %0d cycles from the write's start, abort first from %0d",
                         last_header_first - 18, (first_abort_first < 0) ? 99 : first_abort_first - 18));
      check_released();
      check_counters();
    endtask

    // Abort of the message that the next refill takes. Seven holders and a
    // message of 128 ungranted bytes fill the set, and a larger message is
    // listed. The last packet of the small message frees its entry, and the
    // ABORT write of the listed message starts from 13 cycles before that
    // packet is offered to 18 cycles after it. If the refill reaches E4 first,
    // the listed message is granted and then aborted out of the set;
    // otherwise the abort unlinks it and the refill finds its slot free.
    task abort_against_refill();
      bit used[int];
      header_t h;
      int slot_small;
      int slot_listed;
      int chosen;
      int refill_first;
      int abort_first;
      string outcome;

      progress("aborts against a refill in flight");
      refill_first = 0;
      abort_first = 0;
      for (int lead = 0; lead < 32; lead++) begin
        used.delete();
        for (int i = 0; i < 7; i++) begin
          send(packet(pick_slot(i, used), 100 + i, 0, SEGMENT, 4224 + 20000 + 1000 * i + i));
        end
        slot_small = pick_slot(7, used);
        send(packet(slot_small, 110, 0, SEGMENT, 4352));
        quiesce();
        slot_listed = pick_slot(lead % 8, used);
        send(packet(slot_listed, 111, 0, SEGMENT, 4224 + 60000 + lead));
        quiesce();
        h = packet(slot_small, 110, SEGMENT, SEGMENT, 4352);

        // Refill first, abort between the header and the refill, abort first
        race_begin();
        race_add('{header_step(h), settle_step(), write_step(REG_ABORT, abort_value(slot_listed, 111))});
        race_add('{header_step(h), write_step(REG_ABORT, abort_value(slot_listed, 111))});
        race_add('{write_step(REG_ABORT, abort_value(slot_listed, 111)), header_step(h)});
        abort_with_header(h, 31 - lead, slot_listed, 111);
        race_end($sformatf("abort against a refill, header offered %0d cycles from the write's start", 13 - lead),
                 chosen);
        outcome = (chosen == 0) ? "refill first" : (chosen > 0) ? "abort first" : "no match";
        progress($sformatf("header offered %0d cycles from the write's start: %s", 13 - lead, outcome));
        if (chosen == 0) begin
          refill_first++;
        end else if (chosen > 0) begin
          abort_first++;
        end
        abort_all();
        check_released();
      end
      if (refill_first == 0 || abort_first == 0) begin
        fail($sformatf("the refill came first in %0d races and the abort in %0d, both orders wanted", refill_first,
                       abort_first));
      end
      check_counters();
    endtask

    // Abort against an eviction or an admission of the same message. Eight
    // entries fill the set, and a message of a larger key is listed. For an
    // eviction, a newcomer's header displaces the entry at rank 7 and the
    // ABORT write names that entry. For an admission, a listed message's
    // packet takes it into the set in place of that entry, and the write
    // names the listed message. The header comes at the offsets of the
    // header race. An entry then leaves, and its refill must take a message
    // that is still listed, never the aborted one.
    task abort_against_list_change(bit admission);
      bit used[int];
      header_t h;
      int slot_entry[8];
      int slot_large;
      int slot_moved;
      int sender_moved;
      int length_moved;
      int chosen;
      int counts[2];
      string outcome;

      progress(admission ? "aborts against an admission" : "aborts against an eviction");
      counts = '{0, 0};
      for (int lead = 0; lead < 32; lead++) begin
        used.delete();
        for (int i = 0; i < 8; i++) begin
          slot_entry[i] = pick_slot(i, used);
          send(packet(slot_entry[i], 180 + i, 0, SEGMENT, 4224 + 10000 + 1000 * i + i));
        end
        quiesce();
        slot_large = pick_slot((lead + 3) % 8, used);
        send(packet(slot_large, 190, 0, SEGMENT, 4224 + 60000 + lead));
        if (admission) begin
          slot_moved = pick_slot(lead % 8, used);
          sender_moved = 191;
          length_moved = 4224 + 17007 + 1000 + lead;
          send(packet(slot_moved, sender_moved, 0, SEGMENT, length_moved));
          h = packet(slot_moved, sender_moved, SEGMENT, 4096 - SEGMENT, length_moved);
        end else begin
          slot_moved = slot_entry[7];
          sender_moved = 187;
          h = packet(pick_slot(lead % 8, used), 192, 0, SEGMENT, 4224 + 5000 + lead);
        end
        quiesce();
        check_register(REG_STATUS);

        // Header first, then abort first
        race_begin();
        race_add('{header_step(h), write_step(REG_ABORT, abort_value(slot_moved, sender_moved))});
        race_add('{write_step(REG_ABORT, abort_value(slot_moved, sender_moved)), header_step(h)});
        abort_with_header(h, lead, slot_moved, sender_moved);
        race_end($sformatf("abort against %s, header offered %0d cycles from the write's start",
                           admission ? "an admission" : "an eviction", lead - 18), chosen);
        outcome = (chosen == 0) ? "header first" : (chosen == 1) ? "abort first" : "no match";
        progress($sformatf("header offered %0d cycles from the write's start: %s", lead - 18, outcome));
        if (chosen >= 0) begin
          counts[chosen]++;
        end

        // Free an entry; the refill takes a listed message
        abort_quiet(slot_entry[0], 180);
        abort_all();
        check_released();
      end
      if (admission && (counts[0] == 0 || counts[1] == 0)) begin
        fail($sformatf("the admission came first in %0d races and the abort in %0d, both orders wanted", counts[0],
                       counts[1]));
      end
      check_counters();
    endtask

    // Aborts of held messages. A held message aborted while grants are
    // disabled gets no regrant when they are enabled. Then the enable and the
    // ABORT write follow each other, and the regrant and the abort may come
    // in either order.
    task abort_held();
      bit used[int];
      int slot_a;
      int slot_b;
      int chosen;
      bit [1:0] response;
      string outcome;

      progress("abort of a held message, then grants enabled");
      write_register(REG_CONTROL, 0);
      slot_a = pick_slot(1, used);
      slot_b = pick_slot(2, used);
      send(packet(slot_a, 120, 0, SEGMENT, 30001));
      send(packet(slot_b, 121, 0, SEGMENT, 35002));
      quiesce();
      check_register(REG_STATUS);
      abort_quiet(slot_a, 120);
      write_register(REG_CONTROL, 1);
      quiesce();
      check_register(REG_STATUS);

      progress("abort right behind the write that enables a regrant");
      write_register(REG_CONTROL, 0);
      send(packet(slot_b, 121, SEGMENT, SEGMENT, 35002));
      quiesce();
      race_begin();
      race_add('{write_step(REG_CONTROL, 1), settle_step(), write_step(REG_ABORT, abort_value(slot_b, 121))});
      race_add('{write_step(REG_CONTROL, 1), write_step(REG_ABORT, abort_value(slot_b, 121))});
      model.abort_maybe(slot_b, 121);
      write_register(REG_CONTROL, 1);
      axi_write(REG_ABORT, abort_value(slot_b, 121), 4'hF, response, 0, 0);
      if (response != RESP_OKAY) begin
        fail($sformatf("ABORT write behind the enable answered %0d", response));
      end
      quiesce();
      race_end("abort against a regrant", chosen);
      outcome = (chosen == 0) ? "regrant first" : (chosen == 1) ? "abort first" : "no match";
      progress(outcome);
      check_released();
      check_counters();
    endtask

    // Abort while hdr_ready is held low for a full grant skid buffer or a
    // full completion queue. The write's response must wait with the abort.
    // Once the outputs move again, the abort has waited longer than 16
    // cycles and may enter ahead of accepted headers that still wait in the
    // ingress skid buffer, so the model is replayed with none, one or two of
    // them behind it.
    task abort_backpressure(bit grant_link);
      bit used[int];
      header_t sent[$];
      race_step_t steps[$];
      header_t h;
      int slot_target;
      int sender_target;
      int chosen;
      bit done;
      bit [1:0] response;
      longint start;
      longint completions_before;

      progress(grant_link ? "abort while the grant link is stalled" : "abort while the completion queue is full");
      if (!grant_link) begin
        slot_target = pick_slot(0, used);
        sender_target = 159;
        send(packet(slot_target, sender_target, 0, SEGMENT, 30011));
        quiesce();
      end
      race_begin();
      if (grant_link) begin
        set_ready_patterns(0, 1, 1, 100, 1, 1);
      end else begin
        set_ready_patterns(100, 1, 1, 0, 1, 1);
      end
      wait_cycles(4);

      // Fill the buffer until hdr_ready stays low
      while (bus.hdr_ready && sent.size() < 20) begin
        if (grant_link) begin
          h = packet(pick_slot(sent.size() % 8, used), 140 + sent.size(), 0, SEGMENT, 30000 - 1000 * sent.size());
          if (sent.size() == 0) begin
            slot_target = h.slot;
            sender_target = h.sender;
          end
        end else begin
          h = packet(pick_slot(sent.size() % 8, used), 140 + sent.size(), 0, SEGMENT, SEGMENT);
        end
        send(h);
        sent.push_back(h);
        wait_offers(100);
        wait_cycles(12);
      end
      progress($sformatf("hdr_ready low after %0d headers", sent.size()));
      if (bus.hdr_ready) begin
        fail("hdr_ready stayed high with the outputs held back");
      end

      // The write may not complete until the outputs move again
      completions_before = completions_seen;
      model.abort_maybe(slot_target, sender_target);
      done = 0;
      fork
        begin
          axi_write(REG_ABORT, abort_value(slot_target, sender_target), 4'hF, response, 0, 0);
          done = 1;
        end
      join_none
      wait_cycles(300);
      if (done) begin
        fail("ABORT write answered while hdr_ready was held low");
      end
      if (grant_link && completions_seen != completions_before) begin
        fail("abort completed while hdr_ready was held low");
      end
      set_ready_patterns(100, 1, 1, 100, 1, 1);
      start = bus.cycle;
      while (!done && bus.cycle - start < 4000) begin
        @(posedge bus.clk);
      end
      if (!done) begin
        fail("ABORT write not answered after the outputs moved again");
      end else if (response != RESP_OKAY) begin
        fail($sformatf("ABORT write under backpressure answered %0d", response));
      end
      quiesce();

      // Replay with the abort behind every header, or ahead of the last one or two
      for (int behind = 0; behind <= 2 && behind <= sent.size(); behind++) begin
        steps.delete();
        for (int i = 0; i < sent.size() - behind; i++) begin
          steps.push_back(header_step(sent[i]));
        end
        steps.push_back(write_step(REG_ABORT, abort_value(slot_target, sender_target)));
        for (int i = sent.size() - behind; i < sent.size(); i++) begin
          steps.push_back(header_step(sent[i]));
        end
        race_add(steps);
      end
      race_end(grant_link ? "abort while the grant link is stalled" : "abort while the completion queue is full",
               chosen);
      if (chosen >= 0) begin
        progress($sformatf("the abort entered ahead of %0d accepted headers", chosen));
      end
      check_counters();
      abort_all();
      check_released();
    endtask

    // Abort right behind a header that grants, the case of that title. A
    // duplicate stream on slot 2 holds the ABORT write's event back until
    // the header of slot 1 is taken n cycles after the write's data
    // handshake. The header always enters first, so the run is replayed in
    // that one order and its grants, completions, TOTAL_OUTSTANDING and
    // active entries must match exactly. The cycle from which the abort can
    // enter E1 is not specified, so each run's stall count is bounded, and
    // the counts over n must fit 3, 2, 1 and 0 at distances 1, 2, 3 and
    // beyond for one such cycle.

    localparam int GRANTING_FIRST_N = 2;
    localparam int GRANTING_LAST_N = 12;

    // Stall cycles when the abort can enter from a cycle after the handshake
    function int granting_stall(int ready, int n);
      return max_int(0, 4 - max_int(1, ready - n));
    endfunction

    // Drop the replay's notes of slot 2 moving among an equal key. In the
    // second-packet runs the duplicates move slot 2 behind slot 1, as the
    // specification's "Active set and re-rank" states for a candidate that
    // is already in the set, and the model places it so, but notes every
    // such move as open. No grant of the case depends on it, because slot
    // 1's next grant brings its key to zero and is taken at rank 0.
    function void drop_equal_key_notes();
      string kept[$];
      foreach (model.ambiguity[i]) begin
        if (model.ambiguity[i] != "equal keys 128 in the active set") begin
          kept.push_back(model.ambiguity[i]);
        end
      end
      model.ambiguity = kept;
    endfunction

    task granting_header_run(bit second_packet, int n, output int stall);
      header_t stream;
      header_t opening;
      header_t target;
      race_step_t steps[$];
      longint base;
      longint handshake;
      longint accepted;
      longint answered;
      longint index;
      int length;
      int errors;
      int chosen;
      int slot_grants;
      int last_offset;
      bit done;
      bit [1:0] response;
      bit [31:0] stalls_old;
      bit [31:0] stalls_new;
      bit [31:0] total;
      string name;

      errors = error_count;
      name = second_packet ? "second packet" : "first packet";
      name = $sformatf("%s, n %0d", name, n);
      length = second_packet ? 384 : 256;
      stream = packet(2, 2, 0, SEGMENT, 384);
      opening = packet(1, 1, 0, SEGMENT, 384);
      target = second_packet ? packet(1, 1, SEGMENT, SEGMENT, 384) : packet(1, 1, 0, SEGMENT, 256);
      read_register(REG_STALL_CYCLES, stalls_old);
      race_begin();
      model.abort_maybe(1, 1);

      // Queue the opening headers and more duplicates than needed
      @(posedge bus.axi_clk);
      base = bus.cycle + 2;
      index = headers_accepted;
      send_at(stream, base - 1);
      steps.push_back(header_step(stream));
      if (second_packet) begin
        send_at(opening, base);
        steps.push_back(header_step(opening));
      end
      for (int cycle = 20; cycle < 80; cycle++) begin
        send_at(stream, base + cycle - 1);
        steps.push_back(header_step(stream));
      end

      // Start the write at cycle 24, an axi_clk edge
      done = 0;
      fork
        begin
          while (bus.cycle < base + 24) begin
            @(posedge bus.axi_clk);
          end
          axi_write(REG_ABORT, abort_value(1, 1), 4'hF, response, 1, 0);
          answered = bus.cycle;
          done = 1;
        end
      join_none

      // Find the data handshake
      handshake = 0;
      while (handshake == 0 && bus.cycle < base + 60) begin
        @(posedge bus.axi_clk);
        if (bus.axi_wvalid && bus.axi_wready) begin
          handshake = bus.cycle;
        end
      end
      if (handshake == 0) begin
        fail($sformatf("%s: ABORT write data not taken", name));
        handshake = base + 40;
      end

      // End the duplicates at n - 1 and offer slot 1's header at n
      while (offers.size() > 0 && offers[$].earliest >= handshake + n - 1) begin
        void'(offers.pop_back());
        void'(steps.pop_back());
      end
      if (offers.size() == 0 || offers[$].earliest != handshake + n - 2) begin
        fail($sformatf("%s: duplicate stream does not reach the cycle before n", name));
      end
      send_at(target, handshake + n - 1);
      steps.push_back(header_step(target));
      steps.push_back(write_step(REG_ABORT, abort_value(1, 1)));
      race_add(steps);

      // Check the cycle of the header and that no free cycle came before it
      while (headers_accepted < index + steps.size() - 1 && bus.cycle < handshake + 200) begin
        @(posedge bus.clk);
      end
      if (headers_accepted < index + steps.size() - 1) begin
        fail($sformatf("%s: %0d of %0d headers taken", name, headers_accepted - index, steps.size() - 1));
        accepted = handshake + n;
      end else begin
        accepted = accept_log[index + steps.size() - 2];
        if (accepted - handshake != n || accept_log[index + steps.size() - 3] != accepted - 1) begin
          fail($sformatf("%s: slot 1's header taken %0d cycles after the handshake, %0d after the last duplicate",
                         name, accepted - handshake, accepted - accept_log[index + steps.size() - 3]));
        end
      end

      // The write completes only once the abort has entered, behind the header
      while (!done && bus.cycle < accepted + 4000) begin
        @(posedge bus.clk);
      end
      if (!done) begin
        fail($sformatf("%s: ABORT write got no response", name));
      end else if (response != RESP_OKAY) begin
        fail($sformatf("%s: ABORT write answered %0d", name, response));
      end else if (answered <= accepted) begin
        fail($sformatf("%s: ABORT write answered %0d cycles before slot 1's header was taken", name,
                       accepted - answered));
      end
      quiesce();
      read_register(REG_STALL_CYCLES, stalls_new);
      stall = stalls_new - stalls_old;
      if (stall > 3) begin
        fail($sformatf("%s: STALL_CYCLES rose by %0d, at most 3", name, stall));
      end

      // Slot 1 granted to its end, aborted with status 1, slot 2's 128 bytes left
      slot_grants = 0;
      last_offset = 0;
      foreach (race_grants[i]) begin
        if (race_grants[i].slot == 1) begin
          slot_grants++;
          last_offset = race_grants[i].offset;
        end
      end
      if (slot_grants != 1 + second_packet || last_offset != length) begin
        fail($sformatf("%s: slot 1 got %0d grants, the last to %0d", name, slot_grants, last_offset));
      end
      if (race_completions.size() != 1 || race_completions[0].slot != 1 || race_completions[0].sender != 1 ||
          race_completions[0].status != STATUS_ABORTED || race_completions[0].message_length != length) begin
        fail($sformatf("%s: %0d completions, the first %s", name, race_completions.size(),
                       (race_completions.size() > 0) ? completion_text(race_completions[0]) : "missing"));
      end
      read_register(REG_TOTAL_OUTSTANDING, total);
      if (total != 128) begin
        fail($sformatf("%s: TOTAL_OUTSTANDING %0d after the abort, 128 wanted", name, total));
      end

      // Replay the one order
      race_end($sformatf("abort behind a granting header, %s", name), chosen);
      drop_equal_key_notes();
      if (chosen < 0) begin
        small_window(1);
        return;
      end
      progress($sformatf("case: abort behind a granting header, %s: slot 1 granted to %0d, %0d stall cycles", name,
                         last_offset, stall));

      // Refuse a second abort
      race_completions.delete();
      race_watch = 1;
      abort_message(1, 1);
      quiesce();
      race_watch = 0;
      read_register(REG_TOTAL_OUTSTANDING, total);
      if (race_completions.size() != 1 || race_completions[0].status != STATUS_REFUSED || total != 128) begin
        fail($sformatf("%s: second abort gave %0d completions and left TOTAL_OUTSTANDING at %0d", name,
                       race_completions.size(), total));
      end

      // Start again from a core reset after a failed run
      if (error_count != errors) begin
        core_reset(CORE_RESET_CYCLES);
        after_core_reset(1);
        small_window(1);
        return;
      end
      drain(SEGMENT);
      check_counters();
    endtask

    // Fit the stall counts over n to one cycle from which the abort can enter
    function void granting_stalls(bit second_packet, int stalls[GRANTING_LAST_N + 1]);
      string name;
      string counts;
      int ready;
      bit fits;

      name = second_packet ? "second packet" : "first packet";
      counts = "";
      for (int n = GRANTING_FIRST_N; n <= GRANTING_LAST_N; n++) begin
        counts = {counts, $sformatf(" %0d", stalls[n])};
      end
      ready = -1;
      for (int candidate = 1; candidate <= 40 && ready < 0; candidate++) begin
        fits = 1;
        for (int n = GRANTING_FIRST_N; n <= GRANTING_LAST_N; n++) begin
          if (stalls[n] != granting_stall(candidate, n)) begin
            fits = 0;
          end
        end
        if (fits) begin
          ready = candidate;
        end
      end
      if (ready < 0) begin
        fail($sformatf("abort behind a granting header, %s: stall cycles%s for n %0d to %0d fit no entry cycle", name,
                       counts, GRANTING_FIRST_N, GRANTING_LAST_N));
      end else if (stalls[GRANTING_LAST_N] != 3) begin
        fail($sformatf("abort behind a granting header, %s: never right behind the header (stall cycles%s)", name,
                       counts));
      end else begin
        progress($sformatf("case: abort behind a granting header, %s: stall cycles%s for n %0d to %0d, abort enters E1 from %0d cycles after the handshake",
                           name, counts, GRANTING_FIRST_N, GRANTING_LAST_N, ready));
      end
    endfunction

    task abort_behind_granting_header();
      int stalls[GRANTING_LAST_N + 1];

      progress("case: abort right behind a header that grants");
      start_race_monitor();
      small_window(1);
      for (int second_packet = 0; second_packet < 2; second_packet++) begin
        stalls = '{default: 0};
        for (int n = GRANTING_FIRST_N; n <= GRANTING_LAST_N; n++) begin
          granting_header_run(second_packet, n, stalls[n]);
        end
        granting_stalls(second_packet, stalls);
      end
      small_window(0);
      check_counters();
    endtask

    task test_aborts();
      model.strict = 1;
      start_race_monitor();
      abort_behind_granting_header();
      abort_register();
      abort_active_pending();
      abort_bitmaps();
      abort_short_last_segment();
      abort_pairs();
      abort_held();
      abort_backpressure(1);
      abort_backpressure(0);
      abort_behind_header();
      abort_against_refill();
      abort_against_list_change(0);
      abort_against_list_change(1);
      check_counters();
      check_idle_state();
    endtask

    // Resets

    // ABORT writes during rst_n and in the first cycle after it answer
    // SLVERR and do nothing
    task abort_in_core_reset();
      bit used[int];
      bit [1:0] response;
      int slot;

      progress("ABORT writes during rst_n and in the first cycle after it");
      slot = pick_slot(2, used);
      send(packet(slot, 150, 0, SEGMENT, 30000));
      quiesce();
      fork
        core_reset(60);
        begin
          wait_cycles(4);
          axi_write(REG_ABORT, abort_value(slot, 150), 4'hF, response);
          if (response != RESP_SLVERR) begin
            fail($sformatf("ABORT write during rst_n answered %0d", response));
          end
        end
      join
      axi_write(REG_ABORT, abort_value(slot, 151), 4'hF, response, 1);
      if (response != RESP_SLVERR) begin
        fail($sformatf("ABORT write in the first cycle after rst_n answered %0d", response));
      end
      after_core_reset(1);
      check_register(REG_ABORT);
    endtask

    // AXI reset in each axi_clk cycle of an ABORT write. The abort may or
    // may not act, but its completion, the released bytes and the register
    // must agree. The first access after the reset reads ABORT or writes it.
    task abort_in_axi_reset(int delay, bit read_first);
      bit used[int];
      bit [31:0] data;
      bit [31:0] value_old;
      bit [1:0] response;
      bit [1:0] first_response;
      int slot;
      int slot_next;
      int sender;
      bit acted;
      string outcome;
      string answer;

      sender = 160 + delay;
      slot = pick_slot(delay % 8, used);
      slot_next = pick_slot((delay + 1) % 8, used);
      send(packet(slot, sender, 0, SEGMENT, 20000 + delay));
      send(packet(slot_next, sender + 8, 0, SEGMENT, 25000 + delay));
      quiesce();
      value_old = model.read_config(REG_ABORT);
      model.abort_maybe(slot, sender);
      fork
        axi_write(REG_ABORT, abort_value(slot, sender), 4'hF, response);
        begin
          wait_axi_cycles(delay);
          axi_reset(AXI_RESET_CYCLES);
        end
      join

      // Access in the first cycle after the reset
      if (read_first) begin
        axi_read(REG_ABORT, data, first_response, 1);
      end else begin
        axi_write(REG_ABORT, abort_value(slot_next, sender + 8), 4'hF, first_response, 1, 1);
      end
      if (first_response != RESP_OKAY) begin
        fail($sformatf("first access after an AXI reset %0d cycles into an ABORT write answered %0d", delay,
                       first_response));
      end
      quiesce();
      acted = !model.open[slot];
      model.abort_maybe_clear();
      outcome = acted ? "aborted" : "no effect";
      answer = (response == RESP_ABORTED) ? "no response" : $sformatf("response %0d", response);
      progress($sformatf("AXI reset %0d cycles into an ABORT write: %s, %s", delay, outcome, answer));
      if (response == RESP_OKAY && !acted) begin
        fail("ABORT write answered OKAY without its completion");
      end
      if (read_first && data != (acted ? abort_value(slot, sender) : value_old)) begin
        fail($sformatf("ABORT reads %08h after a write cut by an AXI reset, which %s", data,
                       acted ? "aborted" : "had no effect"));
      end
      check_counters();
      check_register(REG_ABORT);
      abort_all();
      check_released();
    endtask

    // Core reset in each clk cycle of an ABORT write. A completion may come
    // only before the reset, and then the write must answer OKAY.
    task abort_at_core_reset(int delay);
      bit used[int];
      bit [1:0] response;
      int slot;
      int sender;
      longint completions_before;

      sender = 170 + delay;
      slot = pick_slot(delay % 8, used);
      send(packet(slot, sender, 0, SEGMENT, 40000 + delay));
      quiesce();
      model.abort_maybe(slot, sender);
      completions_before = completions_seen;
      fork
        axi_write(REG_ABORT, abort_value(slot, sender), 4'hF, response);
        core_reset_at(delay, CORE_RESET_CYCLES);
      join
      progress($sformatf("core reset %0d cycles into an ABORT write: response %0d, %0d completions", delay, response,
                         completions_seen - completions_before));
      if (response != RESP_OKAY && response != RESP_SLVERR) begin
        fail($sformatf("ABORT write with a core reset %0d cycles in answered %0d", delay, response));
      end
      if (completions_seen != completions_before && response != RESP_OKAY) begin
        fail("abort completed although its write answered SLVERR");
      end
      after_core_reset(1);
      check_register(REG_ABORT);
    endtask

    task test_abort_resets();
      model.strict = 1;
      abort_in_core_reset();
      for (int delay = 0; delay < 12; delay++) begin
        progress($sformatf("AXI reset %0d cycles into an ABORT write", delay));
        abort_in_axi_reset(delay, 0);
        abort_in_axi_reset(delay, 1);
      end
      for (int delay = 0; delay < 24; delay++) begin
        abort_at_core_reset(delay);
      end
      check_counters();
      check_idle_state();
    endtask
