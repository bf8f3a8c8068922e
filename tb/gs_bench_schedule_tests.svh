// Scheduling runs

    // Grant watch on the link, for waits that run beside a header stream
    int watch_slot;
    longint watch_at;
    bit watch_running;

    task watch_grant();
      forever begin
        @(posedge bus.clk);
        if (watch_slot >= 0 && watch_at < 0 && bus.gnt_valid && bus.gnt_ready && int'(bus.gnt_data[10:0]) == watch_slot)
        begin
          watch_at = bus.cycle;
        end
      end
    endtask

    function void start_watch(int slot);
      watch_slot = slot;
      watch_at = -1;
      if (!watch_running) begin
        watch_running = 1;
        fork
          watch_grant();
        join_none
      end
    endfunction

    // Refill of a message already in the set

    localparam int MEMBER_X_SLOT = 32;
    localparam int MEMBER_Y_SLOT = 622;
    localparam int MEMBER_Z_SLOT = 1222;
    localparam int MEMBER_SENDER = 72;
    localparam int MEMBER_Z_SENDER = 522;
    localparam int MEMBER_X_LENGTH = 4608;
    localparam int MEMBER_Y_LENGTH = 60000;
    localparam int MEMBER_Z_LENGTH = 50000;

    // AXI cycles from the aligned edge to the start of the window write
    localparam int MEMBER_LEAD = 40;

    // Core cycles from the start of a write to its handshake
    int write_latency;

    // Measure the handshake of a register write on an idle bus
    task measure_write_latency(int address, bit [31:0] data);
      bit [1:0] response;
      longint start;
      @(posedge bus.axi_clk);
      start = bus.cycle;
      axi_write(address, data, 4'hF, response, 1, 1);
      if (response != RESP_OKAY) begin
        fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
      end
      write_latency = int'(last_write_taken - start);
    endtask

    // X leaves the set with its last grant, and the search offers Y, the
    // pending message of X's sender. Z enters z_gap + 1 cycles after X's
    // packet, which changes the set while the search holds Y as taken, and
    // GRANT_WINDOW grows write_gap cycles after it. Y must get exactly one
    // grant, at the window of its refill, and no second refill.
    task refill_member_case(int z_gap, int write_gap, output int y_grants);
      race_step_t prefix[$];
      race_step_t tail[3];
      race_step_t order[$];
      header_t x_open;
      header_t y_open;
      header_t x_packet;
      header_t z_open;
      header_t y_next;
      bit [1:0] response;
      longint start;
      longint taken;
      longint n;
      longint first_index;
      int chosen;
      int permutations[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

      write_register(REG_GRANT_WINDOW, 1024);
      quiesce();
      x_open = packet(MEMBER_X_SLOT, MEMBER_SENDER, 0, SEGMENT, MEMBER_X_LENGTH);
      y_open = packet(MEMBER_Y_SLOT, MEMBER_SENDER, 0, 4096, MEMBER_Y_LENGTH);
      x_packet = packet(MEMBER_X_SLOT, MEMBER_SENDER, SEGMENT, 4096 - SEGMENT, MEMBER_X_LENGTH);
      z_open = packet(MEMBER_Z_SLOT, MEMBER_Z_SENDER, 0, SEGMENT, MEMBER_Z_LENGTH);

      // Keep every order of Z, the refills and the write that the block may take
      race_begin();
      prefix.push_back(header_step(x_open));
      prefix.push_back(header_step(y_open));
      prefix.push_back(header_step(x_packet));
      tail[0] = header_step(z_open);
      tail[1] = settle_step();
      tail[2] = write_step(REG_GRANT_WINDOW, 4096);
      foreach (permutations[i]) begin
        order = prefix;
        foreach (permutations[i][j]) begin
          order.push_back(tail[permutations[i][j]]);
        end
        race_add(order);
      end

      // Place the headers around the write's handshake, an offer being taken one edge after its earliest cycle
      @(posedge bus.axi_clk);
      start = bus.cycle;
      taken = start + 2 * MEMBER_LEAD + write_latency;
      n = taken - write_gap;
      first_index = headers_accepted;
      send_at(x_open, n - 44);
      send_at(y_open, n - 43);
      send_at(x_packet, n - 1);
      send_at(z_open, n + z_gap);
      wait_axi_cycles(MEMBER_LEAD);
      axi_write(REG_GRANT_WINDOW, 4096, 4'hF, response, 1, 1);
      if (response != RESP_OKAY) begin
        fail($sformatf("GRANT_WINDOW write answered %0d", response));
      end
      quiesce(200);

      // Check the placement of the case
      if (headers_accepted - first_index != 4 || accept_log[first_index + 2] != n ||
          accept_log[first_index + 3] != n + 1 + z_gap || last_write_taken != taken) begin
        fail($sformatf("refill of a member, Z gap %0d, write gap %0d: headers taken at %0d, %0d, %0d, %0d and the write at %0d, wanted X's packet at %0d and the write at %0d",
                       z_gap, write_gap, accept_log[first_index], accept_log[first_index + 1],
                       accept_log[first_index + 2], accept_log[first_index + 3], last_write_taken, n, taken));
      end

      // Count Y's grants on the link
      y_grants = 0;
      foreach (race_grants[i]) begin
        if (race_grants[i].slot == MEMBER_Y_SLOT) begin
          y_grants++;
          if (race_grants[i].offset != 5120 && race_grants[i].offset != 8192) begin
            fail($sformatf("Z gap %0d, write gap %0d: grant of Y to %0d at cycle %0d, neither 5120 nor 8192", z_gap,
                           write_gap, race_grants[i].offset, race_grants[i].cycle));
          end
        end
      end
      if (y_grants != 1) begin
        fail($sformatf("Z gap %0d, write gap %0d: %0d grants of Y before its next packet, one expected", z_gap,
                       write_gap, y_grants));
        foreach (race_grants[i]) begin
          progress($sformatf("grant at cycle %0d (X's packet at %0d): %s", race_grants[i].cycle, n,
                             grant_text(race_grants[i])));
        end
      end
      race_end($sformatf("refill of a member, Z gap %0d, write gap %0d", z_gap, write_gap), chosen);

      // Y's next packet takes the next grant
      if (chosen >= 0) begin
        y_next = packet(MEMBER_Y_SLOT, MEMBER_SENDER, 4096, SEGMENT, MEMBER_Y_LENGTH);
        send(y_next);
        quiesce();
        check_register(REG_STATUS);
        check_register(REG_TOTAL_OUTSTANDING);
      end
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Equal keys show the order of two entries. W enters with Y's key
    // around Y's refill, with no window change, and a second refill of Y
    // would put Y behind W. Five more entries fill the set with W and Y at
    // ranks 6 and 7, a newcomer evicts the younger of them, and a grown
    // window lets the refill that follows the next departure show which.
    task refill_member_order(int w_gap, int z_gap);
      header_t x_open;
      header_t y_open;
      header_t x_packet;
      header_t z_open;
      header_t w_open;
      longint n;
      longint first_index;
      int holder_slots[5];
      int w_slot;
      int newcomer_slot;
      int y_first;
      int w_first;
      int y_seen;
      int w_seen;
      int y_refill;
      int w_refill;
      int younger;

      write_register(REG_GRANT_WINDOW, 1024);
      quiesce();
      model.strict = 0;
      start_race_monitor();
      race_grants.delete();
      race_watch = 1;
      x_open = packet(MEMBER_X_SLOT, MEMBER_SENDER, 0, SEGMENT, MEMBER_X_LENGTH);
      y_open = packet(MEMBER_Y_SLOT, MEMBER_SENDER, 0, 4096, MEMBER_Y_LENGTH);
      x_packet = packet(MEMBER_X_SLOT, MEMBER_SENDER, SEGMENT, 4096 - SEGMENT, MEMBER_X_LENGTH);
      z_open = packet(MEMBER_Z_SLOT, MEMBER_Z_SENDER, 0, SEGMENT, MEMBER_Z_LENGTH);
      w_slot = 1015;
      w_open = packet(w_slot, 301, 0, 4096, MEMBER_Y_LENGTH);
      n = bus.cycle + 60;
      first_index = headers_accepted;
      send_at(x_open, n - 44);
      send_at(y_open, n - 43);
      send_at(x_packet, n - 1);
      if (z_gap < w_gap) begin
        send_at(z_open, n + z_gap);
        send_at(w_open, n + w_gap);
      end else begin
        send_at(w_open, n + w_gap);
        send_at(z_open, n + z_gap);
      end
      quiesce(200);

      // Find which of Y and W took its grant first
      y_first = -1;
      w_first = -1;
      y_seen = 0;
      w_seen = 0;
      foreach (race_grants[i]) begin
        if (race_grants[i].slot == MEMBER_Y_SLOT) begin
          y_seen++;
          if (y_first < 0) begin
            y_first = i;
          end
        end
        if (race_grants[i].slot == w_slot) begin
          w_seen++;
          if (w_first < 0) begin
            w_first = i;
          end
        end
      end
      if (y_seen != 1 || w_seen != 1) begin
        fail($sformatf("W gap %0d, Z gap %0d: %0d grants of Y and %0d of W, one each expected", w_gap, z_gap,
                       y_seen, w_seen));
      end

      // Fill the set, then evict the younger of the two equal keys
      for (int i = 0; i < 5; i++) begin
        holder_slots[i] = 40 + 8 * i;
        send(packet(holder_slots[i], 400 + i, 0, SEGMENT, 4224 + 100 + 100 * i));
      end
      quiesce();
      newcomer_slot = 48 + 8 * 5;
      send(packet(newcomer_slot, 410, 0, SEGMENT, 40000));
      quiesce();

      // Grow the window and let a holder leave, which refills the evicted one
      write_register(REG_GRANT_WINDOW, 4096);
      quiesce();
      race_grants.delete();
      send(packet(holder_slots[0], 400, SEGMENT, SEGMENT, 4224 + 100));
      quiesce(200);
      race_watch = 0;
      y_refill = 0;
      w_refill = 0;
      foreach (race_grants[i]) begin
        if (race_grants[i].slot == MEMBER_Y_SLOT && race_grants[i].offset == 8192) begin
          y_refill++;
        end
        if (race_grants[i].slot == w_slot && race_grants[i].offset == 8192) begin
          w_refill++;
        end
      end
      if (y_first >= 0 && w_first >= 0 && y_refill + w_refill == 1) begin
        younger = (y_first < w_first) ? w_slot : MEMBER_Y_SLOT;
        progress($sformatf("W gap %0d, Z gap %0d: %s granted first, %s evicted", w_gap, z_gap,
                           (y_first < w_first) ? "Y" : "W", y_refill ? "Y" : "W"));
        if ((younger == MEMBER_Y_SLOT) != (y_refill == 1)) begin
          fail($sformatf("W gap %0d, Z gap %0d: %s entered first with the same key, but %s was evicted as the younger",
                         w_gap, z_gap, (y_first < w_first) ? "Y" : "W", y_refill ? "Y" : "W"));
        end
      end else begin
        fail($sformatf("W gap %0d, Z gap %0d: %0d refills of Y and %0d of W after the departure, one expected",
                       w_gap, z_gap, y_refill, w_refill));
      end
      model.strict = 1;
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    task test_refill_member();
      int y_grants;
      int doubled;
      model.strict = 1;
      start_race_monitor();
      measure_write_latency(REG_GRANT_WINDOW, 4096);
      progress($sformatf("register write taken %0d cycles after its start", write_latency));
      doubled = 0;
      for (int z_gap = 0; z_gap <= 6; z_gap++) begin
        for (int write_gap = 0; write_gap <= 10; write_gap++) begin
          refill_member_case(z_gap, write_gap, y_grants);
          if (y_grants != 1) begin
            doubled++;
          end
        end
        progress($sformatf("Z %0d cycles after X's packet: %0d of the cases so far gave Y other than one grant",
                           z_gap + 1, doubled));
      end
      $display("FIGURE refill_member_doubled_cases %0d", doubled);

      // Order of equal keys around the refill
      for (int z_gap = 0; z_gap <= 6; z_gap++) begin
        for (int w_gap = 4; w_gap <= 14; w_gap++) begin
          if (w_gap != z_gap) begin
            refill_member_order(w_gap, z_gap);
          end
        end
      end
      check_idle_state();
    endtask

    // Rank-7 churn

    // X and Y displace each other at rank 7 with every header. With tail
    // set, three more messages of their class are listed ahead of them, so
    // that X and Y come and go at the list's tail.
    task rank7_churn(bit tail);
      bit [31:0] stalls;
      bit [31:0] internal;
      longint first_header;
      longint first_low;
      longint first_cycle;
      longint headers;
      longint low;
      longint cycles;
      int x_length;
      int y_length;
      real rate;
      string name;

      name = tail ? "rank7_churn_tail" : "rank7_churn";
      x_length = tail ? 1001000 : 1000000;
      y_length = x_length + 64;
      progress($sformatf("two messages displace each other at rank 7%s", tail ? ", three more listed ahead" : ""));
      for (int i = 0; i < 7; i++) begin
        send(packet(10 + i, 100 + i, 0, SEGMENT, 4324 + 100 * i));
      end
      quiesce();
      send(packet(24, 200, 0, SEGMENT, x_length));
      quiesce();
      send(packet(25, 201, 0, SEGMENT, y_length));
      if (tail) begin
        for (int i = 0; i < 3; i++) begin
          send(packet(40 + i, 300 + i, 0, SEGMENT, 1006000 + 100 * i));
        end
      end
      quiesce();
      check_register(REG_STATUS);

      // Offer one header in every cycle, Y's and X's segments in turn
      write_register(REG_STALL_CYCLES, 0);
      write_register(REG_INTERNAL_EVENTS, 0);
      first_header = headers_accepted;
      first_low = backpressure_cycles;
      first_cycle = bus.cycle;
      for (int segment = 1; segment <= 1200; segment++) begin
        send(packet(25, 201, segment * SEGMENT, SEGMENT, y_length));
        send(packet(24, 200, segment * SEGMENT, SEGMENT, x_length));
      end
      wait_offers(100000);
      headers = headers_accepted - first_header;
      low = backpressure_cycles - first_low;
      cycles = bus.cycle - first_cycle;
      read_register(REG_STALL_CYCLES, stalls);
      read_register(REG_INTERNAL_EVENTS, internal);
      quiesce();

      // Judge the rate over the cycles in which a header was offered
      rate = real'(headers) / real'(headers + low);
      $display("FIGURE %s_events_per_cycle %0.3f", name, rate);
      print_rate({name, "_mpps"}, headers, headers + low);
      progress($sformatf("hdr_ready low in %0d of %0d cycles with a header offered, STALL_CYCLES %0d, INTERNAL_EVENTS %0d",
                         low, headers + low, stalls, internal));
      if (headers != 2400) begin
        fail($sformatf("%0d of the 2400 headers of the churn taken", headers));
      end
      if (rate < 0.815) begin
        fail($sformatf("%0.3f events per cycle while two messages displace each other at rank 7, below 0.815", rate));
      end
      if (low > stalls) begin
        fail($sformatf("hdr_ready low in %0d cycles with a header offered, %0d of them without a bank conflict", low,
                       low - stalls));
      end
      if (internal > cycles / 17 + 1) begin
        fail($sformatf("%0d internal events took header cycles in %0d cycles", internal, cycles));
      end
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    task test_rank7_churn();
      model.strict = 1;
      rank7_churn(0);
      rank7_churn(1);
      check_idle_state();
    endtask

    // Offer a stream of headers at one per cycle, or in per_thousand of
    // every 1,000 cycles, and measure the rate over the cycles in which a
    // header was offered
    longint stream_headers;
    longint stream_low;
    longint stream_longest;
    longint stream_cycles;
    bit [31:0] stream_stalls;
    bit [31:0] stream_internal;

    task offer_stream(header_t stream[$], bit turns = 0, int per_thousand = 1000);
      longint first_header;
      longint first_low;
      longint first_cycle;

      write_register(REG_STALL_CYCLES, 0);
      write_register(REG_INTERNAL_EVENTS, 0);
      first_header = headers_accepted;
      first_low = backpressure_cycles;
      first_cycle = bus.cycle;
      turn_evictions = 0;
      turn_misses = 0;
      turn_unlinks = 0;
      turn_inserts = 0;
      turn_crossings.delete();
      turn_watch = turns;
      backpressure_longest = 0;

      // Spread a paced stream evenly, header n no earlier than n * 1000 / per_thousand cycles in
      foreach (stream[i]) begin
        if (per_thousand >= 1000) begin
          send(stream[i]);
        end else begin
          send_at(stream[i], first_cycle + (longint'(i) * 1000 + per_thousand - 1) / per_thousand);
        end
      end
      wait_offers(100000);
      turn_watch = 0;
      stream_headers = headers_accepted - first_header;
      stream_low = backpressure_cycles - first_low;
      stream_longest = backpressure_longest;
      stream_cycles = bus.cycle - first_cycle;
      read_register(REG_STALL_CYCLES, stream_stalls);
      read_register(REG_INTERNAL_EVENTS, stream_internal);
      quiesce();
      if (stream_headers != stream.size()) begin
        fail($sformatf("%0d of the %0d headers of the stream taken", stream_headers, stream.size()));
      end
      progress($sformatf("hdr_ready low in %0d of %0d cycles with a header offered, STALL_CYCLES %0d, INTERNAL_EVENTS %0d",
                         stream_low, stream_headers + stream_low, stream_stalls, stream_internal));
    endtask

    function real stream_rate(string name);
      real rate;
      rate = real'(stream_headers) / real'(stream_headers + stream_low);
      $display("FIGURE %s_events_per_cycle %0.3f", name, rate);
      print_rate({name, "_mpps"}, stream_headers, stream_headers + stream_low);
      return rate;
    endfunction

    // Require every packet of the stream to turn the entry at rank 7
    function void check_turns(string what);
      progress($sformatf("%0d of %0d packets entered at rank 7 and evicted the entry there", turn_evictions,
                         stream_headers));
      if (turn_evictions != stream_headers) begin
        fail($sformatf("%s: %0d of %0d packets evicted the entry at rank 7, first other %s", what,
                       turn_evictions, stream_headers, turn_first_miss));
      end
    endfunction

    // Require the line rate, with hdr_ready low only for stalls and internal events
    function void check_stream_rate(string what, real rate);
      if (rate < 0.815) begin
        fail($sformatf("%0.3f events per cycle %s, below 0.815", rate, what));
      end
      if (stream_low > stream_stalls + stream_internal) begin
        fail($sformatf("hdr_ready low in %0d cycles with a header offered %s, %0d of them beyond %0d stall and %0d internal-event cycles",
                       stream_low, what, stream_low - stream_stalls - stream_internal, stream_stalls,
                       stream_internal));
      end
      if (stream_internal > stream_cycles / 17 + 1) begin
        fail($sformatf("%0d internal events took header cycles in %0d cycles %s", stream_internal, stream_cycles,
                       what));
      end
    endfunction

    // Two interleaved pairs

    // Pair one displaces itself at rank 7 as in rank7_churn, A pending 64
    // bytes above B. Pair two belongs to one sender at rank 6, C pending
    // 64 bytes above D, its sender's entry. Each packet of a pending
    // message takes it 64 bytes below its partner, so every event evicts.
    // In the order A, C, B, D each unlink finds its partner's insert
    // behind the other pair's.
    task test_rank7_pairs();
      int SEGMENTS = 1200;
      int A_SLOT = 25;
      int B_SLOT = 24;
      int C_SLOT = 27;
      int D_SLOT = 26;
      int A_SENDER = 201;
      int B_SENDER = 200;
      int PAIR_SENDER = 202;
      int A_LENGTH = 1000064;
      int B_LENGTH = 1000000;
      int C_LENGTH = 500064;
      int D_LENGTH = 500000;
      header_t stream[$];
      real rate;

      model.strict = 1;
      progress("two pairs displace each other with their events interleaved");

      // Six members, then D and B enter and A and C stay pending
      for (int i = 0; i < 6; i++) begin
        send(packet(10 + i, 100 + i, 0, SEGMENT, 4324 + 100 * i));
      end
      quiesce();
      send(packet(D_SLOT, PAIR_SENDER, 0, SEGMENT, D_LENGTH));
      quiesce();
      send(packet(B_SLOT, B_SENDER, 0, SEGMENT, B_LENGTH));
      quiesce();
      send(packet(A_SLOT, A_SENDER, 0, SEGMENT, A_LENGTH));
      send(packet(C_SLOT, PAIR_SENDER, 0, SEGMENT, C_LENGTH));
      quiesce();
      check_register(REG_STATUS);

      // Offer the segments in the order A, C, B, D
      for (int segment = 1; segment <= SEGMENTS; segment++) begin
        stream.push_back(packet(A_SLOT, A_SENDER, segment * SEGMENT, SEGMENT, A_LENGTH));
        stream.push_back(packet(C_SLOT, PAIR_SENDER, segment * SEGMENT, SEGMENT, C_LENGTH));
        stream.push_back(packet(B_SLOT, B_SENDER, segment * SEGMENT, SEGMENT, B_LENGTH));
        stream.push_back(packet(D_SLOT, PAIR_SENDER, segment * SEGMENT, SEGMENT, D_LENGTH));
      end
      offer_stream(stream);
      rate = stream_rate("rank7_pairs");

      if (rate < 0.815) begin
        fail($sformatf("%0.3f events per cycle while two pairs displace each other, below 0.815", rate));
      end
      if (stream_low > stream_stalls) begin
        fail($sformatf("hdr_ready low in %0d cycles with a header offered, %0d of them without a bank conflict",
                       stream_low, stream_low - stream_stalls));
      end
      if (stream_internal > stream_cycles / 17 + 1) begin
        fail($sformatf("%0d internal events took header cycles in %0d cycles", stream_internal, stream_cycles));
      end
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
      check_idle_state();
    endtask

    // Messages in turn at rank 7

    // Each of count messages of its own sender enters at rank 7 with its
    // packet and evicts the one that entered before it. The first is the
    // longest and each next one is shorter by less than a segment over
    // count, so a round of packets keeps the order.
    task rank7_rotation(int count, int segments);
      int step;
      int lengths[];
      // Sender 204 would share a bank with sender 200, whose event follows
      int senders[5] = '{200, 201, 202, 203, 205};
      header_t stream[$];
      string name;
      real rate;

      name = (count == 3) ? "rank7_rotation" : $sformatf("rank7_rotation_%0d", count);
      step = (SEGMENT - 1) / count;
      lengths = new[count];
      foreach (lengths[i]) begin
        lengths[i] = 1000000 - step * i;
      end
      progress($sformatf("%0d messages displace each other in turn at rank 7", count));

      // Seven members, then the shortest enters at rank 7 and the rest stay pending
      for (int i = 0; i < 7; i++) begin
        send(packet(10 + i, 100 + i, 0, SEGMENT, 4324 + 100 * i));
      end
      quiesce();
      send(packet(24 + count - 1, senders[count - 1], 0, SEGMENT, lengths[count - 1]));
      quiesce();
      for (int i = 0; i < count - 1; i++) begin
        send(packet(24 + i, senders[i], 0, SEGMENT, lengths[i]));
      end
      quiesce();
      check_register(REG_STATUS);

      // Offer one segment of each message in turn
      for (int segment = 1; segment <= segments; segment++) begin
        for (int i = 0; i < count; i++) begin
          stream.push_back(packet(24 + i, senders[i], segment * SEGMENT, SEGMENT, lengths[i]));
        end
      end
      offer_stream(stream, 1);
      rate = stream_rate(name);
      check_turns(name);
      check_stream_rate($sformatf("with %0d messages in turn at rank 7", count), rate);
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    task test_rank7_rotation();
      model.strict = 1;
      rank7_rotation(3, 800);
      rank7_rotation(4, 600);
      rank7_rotation(5, 480);
      check_idle_state();
    endtask

    // Messages in turn, shortest entered first

    // The shortest of count messages enters at rank 7, the others stay
    // pending at their allowance, each 32 bytes longer than the last, and
    // the longest sends first. A packet takes its message 32 bytes below
    // the entry at rank 7, which is the one that sent just before. With
    // tail set, three more messages of the class are listed ahead of the
    // pending ones.
    task rank7_turns(string name, int count, int shortest, bit tail);
      int SEGMENTS = 900;
      int lengths[];
      header_t stream[$];
      longint drops;
      string what;
      real rate;

      lengths = new[count];
      foreach (lengths[i]) begin
        lengths[i] = shortest + 32 * i;
      end
      what = $sformatf("with %0d messages in turn at rank 7", count);
      if (tail) begin
        what = {what, " at their class's tail"};
      end
      progress($sformatf("%0d messages of %0d to %0d bytes displace each other in turn at rank 7", count, lengths[0],
                         lengths[count - 1]));

      // Seven members, then the shortest enters at rank 7
      for (int i = 0; i < 7; i++) begin
        send(packet(10 + i, 100 + i, 0, SEGMENT, 4324 + 100 * i));
      end
      quiesce();
      send(packet(24, 200, 0, SEGMENT, lengths[0]));
      quiesce();

      // List the others behind three more messages of the class for the tail case
      if (tail) begin
        progress("three more messages listed ahead in the same class");
        for (int i = 0; i < 3; i++) begin
          send(packet(40 + i, 300 + i, 0, SEGMENT, 1007000 + 100 * i));
        end
        quiesce();
        if (class_of(1007000 - 4096, 40, model.classes) != class_of(lengths[0] - 4096 - SEGMENT, 24, model.classes) ||
            class_of(1007200 - 4096, 42, model.classes) != class_of(lengths[0] - 4096 - SEGMENT, 24, model.classes)) begin
          fail("the three listed ahead are not in the class of the messages in turn");
        end
      end
      for (int i = 1; i < count; i++) begin
        send(packet(24 + i, 200 + i, 0, SEGMENT, lengths[i]));
      end
      quiesce();
      check_register(REG_STATUS);

      // Offer segment r of each message in turn, longest first
      for (int segment = 1; segment <= SEGMENTS; segment++) begin
        for (int i = count - 1; i >= 0; i--) begin
          stream.push_back(packet(24 + i, 200 + i, segment * SEGMENT, SEGMENT, lengths[i]));
        end
      end
      drops = model.window_drops;
      offer_stream(stream, 1);
      rate = stream_rate(name);
      $display("FIGURE %s_not_ready_cycles %0d", name, stream_low);
      $display("FIGURE %s_stall_cycles %0d", name, stream_stalls);
      $display("FIGURE %s_internal_events %0d", name, stream_internal);
      $display("FIGURE %s_evictions %0d", name, turn_evictions);
      if (model.window_drops != drops) begin
        fail($sformatf("%s: %0d packets beyond the grant offset", name, model.window_drops - drops));
      end
      check_turns(name);
      check_stream_rate(what, rate);
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    task test_rank7_turns();
      model.strict = 1;
      rank7_turns("rank7_turns", 3, 1000000, 0);
      rank7_turns("rank7_turns_4", 4, 1001000, 0);
      rank7_turns("rank7_turns_tail", 3, 1002000, 1);
      check_idle_state();
    endtask

    // Refill walk under inserts into a smaller class

    // Seven entries are free and B is the one message of an inactive
    // sender, listed behind 1,500 messages of an active sender. That sender
    // opens a message every 90 cycles, each listed in a smaller class. The
    // walk must reach B within the longest walk plus the cycles that the
    // inserts take.
    task test_refill_walk_inserts();
      int LISTED = 1500;
      int OPENINGS = 250;
      int SPACING = 90;
      int B_SLOT = 1600;
      int B_LENGTH = 40628;
      longint base;
      longint abort_start;
      longint last_opening;
      longint opened_before;
      longint opened_during;
      longint bound;
      longint waited;

      model.strict = 1;
      write_register(REG_UNSCHED_BYTES, 128);
      traffic.unsched_bytes = 128;
      write_register(REG_SENDER_CAP, 16777215);
      write_register(REG_DELAY_LIMIT, 65535);

      // Eight members, then the listed messages and B
      for (int i = 0; i < 8; i++) begin
        send(packet(10 + i, 100 + i, 0, SEGMENT, 4324 + 10 * i));
      end
      quiesce();
      progress($sformatf("%0d messages of sender 100 listed in one class, B behind them", LISTED));
      for (int i = 0; i < LISTED; i++) begin
        send(packet(20 + i, 100, 0, SEGMENT, 40128 + (i * 899) / (LISTED - 1)));
      end
      send(packet(B_SLOT, 107, 0, SEGMENT, B_LENGTH));
      quiesce();
      check_register(REG_STATUS);

      // Free six entries; the search walks every class and waits
      for (int i = 1; i <= 6; i++) begin
        abort_message(10 + i, 100 + i);
      end
      quiesce();
      wait_cycles(3000);
      check_register(REG_STATUS);

      // Open a message of sender 100 every 90 cycles, then free B's sender after the fifth
      progress($sformatf("sender 100 opens a message every %0d cycles in a smaller class", SPACING));
      race_ok = 1;
      start_watch(B_SLOT);
      opened_before = headers_accepted;
      base = bus.cycle + 10;
      for (int i = 0; i < OPENINGS; i++) begin
        send_at(packet(1700 + i, 100, 0, SEGMENT, 5128 + (i % 100)), base + SPACING * i);
      end
      while (headers_accepted - opened_before < 5) begin
        @(posedge bus.clk);
      end
      wait_cycles(20);
      abort_start = bus.cycle;
      progress("abort of B's sender's entry, slot 17");
      abort_message(17, 107);
      opened_before = headers_accepted;

      // Wait for B's refill while the openings go on
      while (watch_at < 0 && (offers.size() > 0 || bus.hdr_valid)) begin
        @(posedge bus.clk);
      end
      last_opening = bus.cycle;
      opened_during = headers_accepted - opened_before;
      waited = 0;
      while (watch_at < 0 && waited < 10000) begin
        @(posedge bus.clk);
        waited++;
      end
      race_ok = 0;

      // Bound the walk by 2,047 idle steps, one engine cycle for each insert
      // after the abort, and 32 cycles for the abort's write to reach E4 and
      // for the refill's own path to the grant link
      if (watch_at < 0) begin
        fail($sformatf("B never refilled, %0d cycles after the abort of slot 17", bus.cycle - abort_start));
      end else begin
        opened_during = 0;
        foreach (accept_log[i]) begin
          if (accept_log[i] > abort_start && accept_log[i] <= watch_at) begin
            opened_during++;
          end
        end
        bound = 2047 + opened_during + 32;
        $display("FIGURE refill_walk_inserts_cycles %0d", watch_at - abort_start);
        progress($sformatf("B refilled %0d cycles after the abort of slot 17, %0d openings in between, bound %0d",
                           watch_at - abort_start, opened_during, bound));
        if (watch_at > last_opening) begin
          progress($sformatf("B refilled %0d cycles after the openings stopped", watch_at - last_opening));
        end
        if (watch_at - abort_start > bound) begin
          fail($sformatf("B refilled %0d cycles after the abort of slot 17 with %0d inserts in a smaller class, over %0d",
                         watch_at - abort_start, opened_during, bound));
        end
      end
      watch_slot = -1;
      wait_offers(OPENINGS * SPACING + 1000);
      quiesce();
      check_register(REG_STATUS);
      check_register(REG_TOTAL_OUTSTANDING);

      // Clear the lists with a core reset
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
      check_idle_state();
    endtask

    // Regrants behind an entry at its sender's cap

    // A and B are held with grants disabled. Sender 500 also holds F's
    // bytes and stays at the cap, so A's regrants find the cap. Once grants
    // are enabled under a header stream, B's regrant must come within two
    // waits of an internal event and the header-to-grant latency.
    task test_regrant_cap();
      int STREAM = 3100;
      bit [31:0] internal_old;
      bit [31:0] internal_new;
      bit [31:0] stalls_old;
      bit [31:0] stalls_new;
      longint enable_start;
      longint enable_done;
      longint stream_end;
      longint bound;
      header_t h;

      model.strict = 1;
      send(packet(50, 500, 0, SEGMENT, 5224));
      send(packet(51, 501, 0, SEGMENT, 6224));
      send(packet(52, 500, 0, SEGMENT, 1000));
      quiesce();
      write_register(REG_CONTROL, 0);
      send(packet(50, 500, SEGMENT, SEGMENT, 5224));
      send(packet(51, 501, SEGMENT, SEGMENT, 6224));
      quiesce();
      write_register(REG_SENDER_CAP, 4500);
      quiesce();
      check_register(REG_TOTAL_OUTSTANDING);
      read_register(REG_INTERNAL_EVENTS, internal_old);
      read_register(REG_STALL_CYCLES, stalls_old);

      // Offer single-packet messages of other senders in every cycle
      progress("single-packet messages in every cycle, grants enabled after 100 cycles");
      race_ok = 1;
      start_watch(51);
      for (int i = 0; i < STREAM; i++) begin
        h = packet(100 + (i % 1900), 600 + (i % 400), 0, SEGMENT, SEGMENT);
        send(h);
      end
      wait_cycles(100);
      enable_start = bus.cycle;
      write_register(REG_CONTROL, 1);
      enable_done = bus.cycle;
      while (offers.size() > 0 || bus.hdr_valid) begin
        @(posedge bus.clk);
      end
      stream_end = bus.cycle;
      read_register(REG_INTERNAL_EVENTS, internal_new);
      read_register(REG_STALL_CYCLES, stalls_new);
      quiesce();
      race_ok = 0;

      // Count from the write's response, by which grants are enabled. A's
      // regrant and then B's each wait at most 16 cycles and take the next
      // header cycle, one more for each stall, and the grant follows within
      // the latency limit of eight cycles.
      bound = 2 * 17 + (stalls_new - stalls_old) + 8;
      progress($sformatf("%0d internal events took header cycles in %0d cycles of the stream, %0d stall cycles",
                         internal_new - internal_old, stream_end - enable_start, stalls_new - stalls_old));
      progress($sformatf("CONTROL write answered %0d cycles after its start, its handshake %0d cycles after",
                         enable_done - enable_start, last_write_taken - enable_start));
      if (watch_at < 0) begin
        fail("B was never regranted");
      end else begin
        $display("FIGURE regrant_cap_cycles %0d", watch_at - enable_done);
        progress($sformatf("B regranted %0d cycles after the response of the CONTROL write, bound %0d%s",
                           watch_at - enable_done, bound, (watch_at > stream_end) ? ", after the stream ended" : ""));
        if (watch_at > stream_end) begin
          fail($sformatf("B regranted only after the header stream ended, %0d cycles after grants were enabled",
                         watch_at - enable_done));
        end else if (watch_at - enable_done > bound) begin
          fail($sformatf("B regranted %0d cycles after grants were enabled, over %0d", watch_at - enable_done, bound));
        end
      end
      if (internal_new - internal_old > (stream_end - enable_start) / 17 + 2) begin
        fail($sformatf("%0d internal events took header cycles in %0d cycles", internal_new - internal_old,
                       stream_end - enable_start));
      end
      watch_slot = -1;
      check_register(REG_STATUS);
      check_register(REG_TOTAL_OUTSTANDING);
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
      check_idle_state();
    endtask

    // Last grant of a pending message of the smallest class

    // With grants disabled, sender 300 opens P and then Q, each one byte
    // above the allowance, so that P enters at rank 0 with a key of 1,
    // unlisted and held, and Q is pending in the class of key 1. R is
    // pending in a larger class behind its sender's member M, which is held
    // with its last grant to come. Once grants are enabled, Q's next packet
    // takes Q's last grant at rank 0 and must unlink Q. P's regrant then
    // takes P's last grant, and the search, started again by the set change
    // with sender 300 inactive, must not stop at Q. M's regrant takes M's
    // last grant, and R must be refilled.
    task test_listed_last_grant();
      int P_SLOT = 1;
      int Q_SLOT = 2;
      int R_SLOT = 40;
      int N_SLOT = 2;
      int S_SENDER = 300;
      int MEMBER_SLOT = 10;
      int MEMBER_SENDER = 100;
      int LENGTH = 4097;
      int M_LENGTH = 4324;
      int R_LENGTH = 100000;
      int N_LENGTH = 4624;
      int FILLER_SLOT = 100;
      int FILLER_SENDER = 600;
      int FILLERS_AFTER_WRITE = 3;
      int LISTED_AHEAD = 1;
      longint write_before;
      longint p_at;
      longint q_at;
      longint m_at;
      longint r_at;
      longint n_at;
      longint bound;
      int index;
      int fillers;
      int q_level;
      int p_level;
      header_t q_next;

      model.strict = 1;
      write_register(REG_UNSCHED_BYTES, 4096);
      traffic.unsched_bytes = 4096;
      write_register(REG_GRANT_WINDOW, 4096);
      quiesce();

      // Seven members with keys of 100 to 700 bytes
      for (int i = 0; i < 7; i++) begin
        send(packet(MEMBER_SLOT + i, MEMBER_SENDER + i, 0, SEGMENT, M_LENGTH + 100 * i));
      end
      quiesce();

      // Open P, Q and R with grants disabled, and hold M's last grant
      write_register(REG_CONTROL, 0);
      quiesce();
      send(packet(P_SLOT, S_SENDER, 0, SEGMENT, LENGTH));
      quiesce();
      send(packet(Q_SLOT, S_SENDER, 0, SEGMENT, LENGTH));
      quiesce();
      send(packet(R_SLOT, MEMBER_SENDER, 0, SEGMENT, R_LENGTH));
      quiesce();
      send(packet(MEMBER_SLOT, MEMBER_SENDER, SEGMENT, SEGMENT, M_LENGTH));
      quiesce();
      check_register(REG_STATUS);

      // Check that the case is set up
      index = model.find_entry(P_SLOT);
      if (index != 0 || model.entry_key[0] != 1 || !model.entry_held[0] || model.entry_listed[0]) begin
        fail($sformatf("P is not at rank 0 with key 1, held and unlisted:%s", model.set_text()));
      end
      index = model.find_entry(MEMBER_SLOT);
      if (index != 1 || !model.entry_held[1]) begin
        fail($sformatf("M is not held at rank 1:%s", model.set_text()));
      end
      if (!model.pending[Q_SLOT] || model.length_of[Q_SLOT] - model.grant_of[Q_SLOT] != 1) begin
        fail("Q is not pending with a key of 1");
      end
      if (!model.pending[R_SLOT] ||
          class_of(R_LENGTH - 4096, R_SLOT, model.classes) <= class_of(1, Q_SLOT, model.classes)) begin
        fail("R is not pending in a larger class than Q");
      end
      progress($sformatf("P at rank 0, key 1, held, unlisted; M held at rank 1; Q pending in class %0d; R pending in class %0d",
                         class_of(1, Q_SLOT, model.classes), class_of(R_LENGTH - 4096, R_SLOT, model.classes)));

      // Enable grants under a stream of single-packet messages, Q's next
      // packet a few cycles behind the write. The stream keeps the regrants
      // waiting until Q's packet has been taken.
      progress("grants enabled under a header stream, Q's next packet behind the write");
      start_race_monitor();
      race_grants.delete();
      race_watch = 1;
      race_ok = 1;
      write_before = last_write_taken;
      q_next = packet(Q_SLOT, S_SENDER, SEGMENT, SEGMENT, LENGTH);
      fillers = 0;
      fork
        write_register(REG_CONTROL, 1);
        begin
          while (last_write_taken == write_before) begin
            if (offers.size() < 2) begin
              send(packet(FILLER_SLOT + fillers, FILLER_SENDER + fillers, 0, SEGMENT, SEGMENT));
              fillers++;
            end
            @(posedge bus.clk);
          end
          for (int i = 0; i < FILLERS_AFTER_WRITE; i++) begin
            send(packet(FILLER_SLOT + fillers, FILLER_SENDER + fillers, 0, SEGMENT, SEGMENT));
            fillers++;
          end
          send(q_next);
          for (int i = 0; i < 2; i++) begin
            send(packet(FILLER_SLOT + fillers, FILLER_SENDER + fillers, 0, SEGMENT, SEGMENT));
            fillers++;
          end
        end
      join
      quiesce();
      race_ok = 0;
      race_watch = 0;
      progress($sformatf("%0d single-packet messages around the write", fillers));

      // Find the last grants of Q, P and M, then R's refill
      q_at = -1;
      p_at = -1;
      m_at = -1;
      r_at = -1;
      foreach (race_grants[i]) begin
        progress($sformatf("grant at cycle %0d: %s", race_grants[i].cycle, grant_text(race_grants[i])));
        if (race_grants[i].slot == Q_SLOT && race_grants[i].offset == LENGTH && q_at < 0) begin
          q_at = race_grants[i].cycle;
          q_level = race_grants[i].level;
        end
        if (race_grants[i].slot == P_SLOT && race_grants[i].offset == LENGTH && p_at < 0) begin
          p_at = race_grants[i].cycle;
          p_level = race_grants[i].level;
        end
        if (race_grants[i].slot == MEMBER_SLOT && race_grants[i].offset == M_LENGTH && m_at < 0) begin
          m_at = race_grants[i].cycle;
        end
        if (race_grants[i].slot == R_SLOT && r_at < 0) begin
          r_at = race_grants[i].cycle;
        end
      end
      if (q_at < 0 || q_level != 0) begin
        fail($sformatf("Q took no last grant at rank 0 (cycle %0d, level %0d)", q_at, q_level));
      end
      if (p_at < 0 || p_level != 0 || (q_at >= 0 && p_at < q_at)) begin
        fail($sformatf("P's regrant took no last grant at rank 0 after Q's (P at cycle %0d, level %0d, Q at %0d)",
                       p_at, p_level, q_at));
      end
      if (m_at < 0 || (p_at >= 0 && m_at < p_at)) begin
        fail($sformatf("M's regrant took no last grant after P's (M at cycle %0d, P at %0d)", m_at, p_at));
      end
      if (model.pending[Q_SLOT] || model.find_entry(P_SLOT) >= 0 || model.find_entry(R_SLOT) < 0) begin
        fail($sformatf("Q still pending, P still in the set or R not in the set:%s", model.set_text()));
      end

      // Bound R's grant from M's, which frees R's sender. The set change
      // reaches the search in two cycles (set_changed and the search's own
      // register), the search starts at the smallest occupied class in one
      // and walks the listed slots one a cycle, R alone here. The offer is
      // taken in one more cycle, and the refill's event reaches the grant
      // link within the latency limit of eight cycles. Q's unlink may still
      // be queued, and costs the engine at most five cycles.
      bound = 2 + 1 + LISTED_AHEAD + 1 + 8 + 5;
      if (r_at < 0 || m_at < 0) begin
        fail($sformatf("R was never refilled after M left the set at cycle %0d", m_at));
      end else begin
        $display("FIGURE listed_last_grant_refill_cycles %0d", r_at - m_at);
        progress($sformatf("last grants of Q at cycle %0d, P at %0d and M at %0d, R refilled and granted at %0d, %0d cycles after M's, bound %0d",
                           q_at, p_at, m_at, r_at, r_at - m_at, bound));
        if (r_at - m_at > bound) begin
          fail($sformatf("R granted %0d cycles after M's last grant, over %0d", r_at - m_at, bound));
        end
      end
      check_register(REG_STATUS);

      // Complete Q and open slot 2 again, pending behind its sender's entry
      progress("Q completes and slot 2 opens again for a message of sender 101, pending");
      send(packet(Q_SLOT, S_SENDER, 2 * SEGMENT, LENGTH - 2 * SEGMENT, LENGTH));
      quiesce();
      send(packet(N_SLOT, MEMBER_SENDER + 1, 0, SEGMENT, N_LENGTH));
      quiesce();
      if (!model.pending[N_SLOT] || model.find_entry(N_SLOT) >= 0) begin
        fail($sformatf("the new message of slot 2 is not pending:%s", model.set_text()));
      end
      check_register(REG_STATUS);

      // Let sender 101's member take its last grant, so that the new message is refilled
      progress("sender 101's member leaves, the new message of slot 2 must be refilled");
      race_grants.delete();
      race_watch = 1;
      send(packet(MEMBER_SLOT + 1, MEMBER_SENDER + 1, SEGMENT, 4096, M_LENGTH + 100));
      quiesce();
      race_watch = 0;
      n_at = -1;
      foreach (race_grants[i]) begin
        progress($sformatf("grant at cycle %0d: %s", race_grants[i].cycle, grant_text(race_grants[i])));
        if (race_grants[i].slot == N_SLOT && race_grants[i].offset == 4224) begin
          n_at = race_grants[i].cycle;
        end
      end
      if (n_at < 0 || model.find_entry(N_SLOT) < 0) begin
        fail("the new message of slot 2 was not refilled and granted to 4224");
      end

      // Its next packet takes the next grant in the set
      send(packet(N_SLOT, MEMBER_SENDER + 1, SEGMENT, SEGMENT, N_LENGTH));
      quiesce();
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
      check_idle_state();
    endtask

    // Messages in turn at rank 7 with small keys

    // The keys are those at which a message changed class at most events
    // while classes were narrower than 1,024 bytes. With the class rule a
    // message of 128-byte packets changes class at most once in eight.

    // Seven members with keys of 8 to 56 bytes stay ahead of the messages
    // in turn
    task open_small_members();
      for (int i = 0; i < 7; i++) begin
        send(packet(10 + i, 100 + i, 0, SEGMENT, 4224 + 8 * (i + 1)));
      end
      quiesce();
    endtask

    // Print the counts of a stream, with the evictions counted in it
    function void print_stream_figures(string name, longint evictions);
      $display("FIGURE %s_offered_cycles %0d", name, stream_headers + stream_low);
      $display("FIGURE %s_not_ready_cycles %0d", name, stream_low);
      $display("FIGURE %s_stall_cycles %0d", name, stream_stalls);
      $display("FIGURE %s_internal_events %0d", name, stream_internal);
      $display("FIGURE %s_evictions %0d", name, evictions);
    endfunction

    // Require that no packet of the stream passed its grant offset
    function void check_window_drops(string name, longint drops);
      if (model.window_drops != drops) begin
        fail($sformatf("%s: %0d packets beyond the grant offset", name, model.window_drops - drops));
      end
    endfunction

    // Print the figures of a run and check its rate, its evictions and its grant offsets
    function void judge_small_keys(string name, real rate, longint evictions_wanted, longint drops);
      print_stream_figures(name, turn_evictions);
      progress($sformatf("%0d of %0d packets entered at rank 7 and evicted the entry there, %0d wanted",
                         turn_evictions, stream_headers, evictions_wanted));
      if (turn_evictions != evictions_wanted) begin
        fail($sformatf("%s: %0d of %0d packets evicted the entry at rank 7, %0d wanted, first other %s", name,
                       turn_evictions, stream_headers, evictions_wanted, turn_first_miss));
      end
      check_window_drops(name, drops);
      check_stream_rate($sformatf("with three messages in turn at rank 7 in %s", name), rate);
    endfunction

    // Three messages in turn as in rank7_turns. The shortest enters with a
    // key of top_key, the others wait at their allowance 32 and 64 bytes
    // longer, and each round of packets lowers every key by 128.
    task rank7_small_keys_case(string name, int top_key, int rounds);
      int lengths[3];
      header_t stream[$];
      real rate;
      longint key_sum;
      longint drops;

      foreach (lengths[i]) begin
        lengths[i] = top_key + 4224 + 32 * i;
      end
      key_sum = 0;
      for (int segment = 1; segment <= rounds; segment++) begin
        for (int i = 2; i >= 0; i--) begin
          key_sum += lengths[i] - 4096 - (segment + 1) * SEGMENT;
        end
      end
      progress($sformatf("%s: three messages in turn at rank 7, keys from %0d down to %0d, mean %0d", name,
                         top_key + 64 - SEGMENT, top_key - rounds * SEGMENT, key_sum / (3 * rounds)));
      open_small_members();
      send(packet(24, 200, 0, SEGMENT, lengths[0]));
      quiesce();
      for (int i = 1; i < 3; i++) begin
        send(packet(24 + i, 200 + i, 0, SEGMENT, lengths[i]));
      end
      quiesce();
      check_register(REG_STATUS);

      // Offer segment r of each message in turn, longest first
      for (int segment = 1; segment <= rounds; segment++) begin
        for (int i = 2; i >= 0; i--) begin
          stream.push_back(packet(24 + i, 200 + i, segment * SEGMENT, SEGMENT, lengths[i]));
        end
      end
      drops = model.window_drops;
      offer_stream(stream, 1);
      rate = stream_rate(name);
      judge_small_keys(name, rate, stream_headers, drops);
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Groups of three fresh messages, one group after another. Every group
    // waits pending at its allowance, and its shortest message is refilled
    // when the last one leaves. Its keys then fall from 1,472 bytes by 128
    // a round, and in the last round all three take their last grants, the
    // entry at rank 7 leaving the set. The next group's refill comes in the
    // pause that follows, which has no header offered and is left out of
    // the rate.
    task rank7_small_keys_supply(int groups);
      int ROUNDS = 12;
      int LENGTH = 4224 + 1472;
      header_t stream[$];
      longint first_header;
      longint first_low;
      longint first_cycle;
      longint evictions;
      longint drops;
      int slot;
      int sender;
      real rate;

      progress($sformatf("rank7_small_keys_supply: %0d groups of three fresh messages, keys from 1,472 bytes down to their last grants",
                         groups));
      open_small_members();

      // The first group's shortest enters, every other message waits
      send(packet(200, 300, 0, SEGMENT, LENGTH));
      quiesce();
      for (int group = 0; group < groups; group++) begin
        for (int i = (group == 0) ? 1 : 0; i < 3; i++) begin
          send(packet(200 + 8 * group + i, 300 + 4 * group + i, 0, SEGMENT, LENGTH + 32 * i));
        end
      end
      quiesce();
      check_register(REG_STATUS);

      write_register(REG_STALL_CYCLES, 0);
      write_register(REG_INTERNAL_EVENTS, 0);
      first_header = headers_accepted;
      first_low = backpressure_cycles;
      first_cycle = bus.cycle;
      turn_evictions = 0;
      turn_misses = 0;
      evictions = 0;
      drops = model.window_drops;
      for (int group = 0; group < groups; group++) begin

        // Offer the group's rounds at one header a cycle, longest first
        stream.delete();
        for (int segment = 1; segment <= ROUNDS; segment++) begin
          for (int i = 2; i >= 0; i--) begin
            slot = 200 + 8 * group + i;
            sender = 300 + 4 * group + i;
            stream.push_back(packet(slot, sender, segment * SEGMENT, SEGMENT, LENGTH + 32 * i));
          end
        end
        turn_watch = 1;
        foreach (stream[i]) begin
          send(stream[i]);
        end
        wait_offers(100000);
        turn_watch = 0;
        evictions += 3 * (ROUNDS - 1);

        // Let the next group's refill settle
        quiesce();
        if (group % 7 == 6) begin
          progress($sformatf("%0d groups done, %0d headers, %0d evictions", group + 1,
                             headers_accepted - first_header, turn_evictions));
        end
        if (group + 1 < groups && model.find_entry(200 + 8 * (group + 1)) != SET_SIZE - 1) begin
          fail($sformatf("the shortest message of group %0d was not refilled at rank 7:%s", group + 1,
                         model.set_text()));
        end
      end
      stream_headers = headers_accepted - first_header;
      stream_low = backpressure_cycles - first_low;
      stream_cycles = bus.cycle - first_cycle;
      read_register(REG_STALL_CYCLES, stream_stalls);
      read_register(REG_INTERNAL_EVENTS, stream_internal);
      progress($sformatf("hdr_ready low in %0d of %0d cycles with a header offered, STALL_CYCLES %0d, INTERNAL_EVENTS %0d",
                         stream_low, stream_headers + stream_low, stream_stalls, stream_internal));
      if (stream_headers != groups * ROUNDS * 3) begin
        fail($sformatf("%0d of the %0d headers of the supply taken", stream_headers, groups * ROUNDS * 3));
      end
      rate = stream_rate("rank7_small_keys_supply");
      judge_small_keys("rank7_small_keys_supply", rate, evictions, drops);
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    task test_rank7_small_keys();
      model.strict = 1;
      rank7_small_keys_case("rank7_small_keys_1500", 2000, 8);
      rank7_small_keys_case("rank7_small_keys_450", 680, 3);
      rank7_small_keys_supply(28);
      check_idle_state();
    endtask

    // Groups of three opened within the stream

    // As rank7_small_keys_supply, but each group opens with segment 0 of
    // its three messages in the cycle after the last header of the group
    // before, so that no pause lets the list queue drain. Message 0 enters
    // the entry that the last group's message 0 left with its last grant,
    // and 1 and 2 stay pending. Each packet of rounds 1 to 11 evicts the
    // entry at rank 7, and round 12 takes the last grants.
    task test_rank7_small_turns();
      int GROUPS = 28;
      int ROUNDS = 12;
      int lengths[3] = '{5696, 5728, 5760};
      header_t stream[$];
      longint drops;
      real rate;
      int slot;
      int sender;

      model.strict = 1;
      progress($sformatf("rank7_small_turns: %0d groups of three messages opened in the stream, keys from 1,472 bytes down to their last grants",
                         GROUPS));

      // Raise DELAY_LIMIT so that the unsent tails of the messages never hold a grant back
      write_register(REG_DELAY_LIMIT, 65535);
      quiesce();
      open_small_members();
      check_register(REG_STATUS);

      // Build every group's opening and rounds, longest first
      for (int group = 0; group < GROUPS; group++) begin
        for (int i = 0; i < 3; i++) begin
          stream.push_back(packet(24 + 3 * group + i, 200 + 3 * group + i, 0, SEGMENT, lengths[i]));
        end
        for (int segment = 1; segment <= ROUNDS; segment++) begin
          for (int i = 2; i >= 0; i--) begin
            slot = 24 + 3 * group + i;
            sender = 200 + 3 * group + i;
            stream.push_back(packet(slot, sender, segment * SEGMENT, SEGMENT, lengths[i]));
          end
        end
      end

      // Offer the stream at one header a cycle
      drops = model.window_drops;
      offer_stream(stream, 1);
      rate = stream_rate("rank7_small_turns");
      judge_small_keys("rank7_small_turns", rate, GROUPS * 3 * (ROUNDS - 1), drops);
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
      check_idle_state();
    endtask

    // Incast of near-equal messages

    // Each sender sends two messages, one after the other, one segment each
    // in turn. A sender whose next segment lies beyond the grant offset
    // that it has seen is passed over, and no header is offered in a cycle
    // in which every sender is passed over. The keys stay within 96 bytes
    // of each other, so members and pending messages evict each other at
    // rank 7 and cross class boundaries close together. Sender i sends on
    // slot 24 + i and then on slot 24 + count + i.
    task rank7_incast(string name, int first_lengths[], int second_lengths[]);
      int limit;
      int count;
      longint first_header;
      longint first_low;
      longint first_cycle;
      longint drops;
      longint headers_wanted;
      longint next_report;
      int pauses;
      real rate;

      model.strict = 1;
      count = first_lengths.size();
      limit = 200000 * count / 12;
      progress($sformatf("%s: %0d senders send two near-equal messages each, a segment each in turn", name, count));

      // Messages of one length meet at equal keys. Take their order from the
      // specification, which the model's placement follows, instead of
      // leaving it open as the other runs do.
      equal_keys_ordered = 1;

      // Raise DELAY_LIMIT as for rank7_small_turns
      write_register(REG_DELAY_LIMIT, 65535);
      quiesce();

      // Queue each sender's two messages
      headers_wanted = 0;
      for (int i = 0; i < count; i++) begin
        traffic.add_in_turn(200 + i, 24 + i, first_lengths[i]);
        headers_wanted += (first_lengths[i] + SEGMENT - 1) / SEGMENT;
      end
      for (int i = 0; i < count; i++) begin
        traffic.add_in_turn(200 + i, 24 + count + i, second_lengths[i]);
        headers_wanted += (second_lengths[i] + SEGMENT - 1) / SEGMENT;
      end

      // Let the senders run. Where an entry frees while messages are
      // pending, a refill may come, and the model cannot place it among
      // headers, so the senders pause until it is granted. The pauses
      // offer no header and stay out of the rate.
      write_register(REG_STALL_CYCLES, 0);
      write_register(REG_INTERNAL_EVENTS, 0);
      first_header = headers_accepted;
      first_low = backpressure_cycles;
      first_cycle = bus.cycle;
      drops = model.window_drops;
      turn_evictions = 0;
      turn_displacements = 0;
      turn_misses = 0;
      turn_watch = 1;
      pauses = 0;
      next_report = 1000;
      generating = 1;
      while (traffic.in_turn_left() > 0) begin
        @(posedge bus.clk);
        if (generation_paused) begin
          quiesce();
          pauses++;
          generation_paused = 0;
        end
        if (bus.cycle - first_cycle > limit) begin
          fail($sformatf("%0d messages of %s unsent after %0d cycles", traffic.in_turn_left(), name, limit));
          break;
        end
        if (headers_accepted - first_header >= next_report) begin
          progress($sformatf("%0d headers taken, %0d pauses for refills", headers_accepted - first_header, pauses));
          next_report += 1000;
        end
      end
      generating = 0;
      wait_offers();
      turn_watch = 0;
      stream_headers = headers_accepted - first_header;
      stream_low = backpressure_cycles - first_low;
      stream_cycles = bus.cycle - first_cycle;
      read_register(REG_STALL_CYCLES, stream_stalls);
      read_register(REG_INTERNAL_EVENTS, stream_internal);
      quiesce();
      progress($sformatf("hdr_ready low in %0d of %0d cycles with a header offered, STALL_CYCLES %0d, INTERNAL_EVENTS %0d, %0d pauses for refills",
                         stream_low, stream_headers + stream_low, stream_stalls, stream_internal, pauses));

      // Judge the rate over the cycles in which a header was offered
      if (stream_headers != headers_wanted) begin
        fail($sformatf("%0d of the %0d headers of %s taken", stream_headers, headers_wanted, name));
      end
      rate = stream_rate(name);
      print_stream_figures(name, turn_displacements);
      $display("FIGURE %s_refill_pauses %0d", name, pauses);
      progress($sformatf("%0d of %0d packets evicted the entry at rank 7, %0d of them entering there",
                         turn_displacements, stream_headers, turn_evictions));
      check_window_drops(name, drops);
      check_stream_rate($sformatf("in %s, an incast of near-equal messages", name), rate);
      if (model.open_count() != 0) begin
        fail($sformatf("%0d messages of %s still open", model.open_count(), name));
      end
      equal_keys_ordered = 0;
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
      check_idle_state();
    endtask

    // Twelve senders on slots 24 to 47
    task test_rank7_incast();
      int first_lengths[] = '{20000, 20096, 20000, 20064, 20032, 20096, 20032, 20096, 20032, 20064, 20064, 20000};
      int second_lengths[] = '{20096, 20032, 20064, 20096, 20032, 20032, 20096, 20000, 20000, 20096, 20096, 20000};
      rank7_incast("rank7_incast", first_lengths, second_lengths);
    endtask

    // Twenty-four senders on slots 24 to 71, three in each link bank, so
    // that the slot bias spreads their class crossings over eight rounds
    task test_rank7_incast_wide();
      int first_lengths[] = '{20032, 20096, 20000, 20064, 20064, 20000, 20096, 20032, 20000, 20064, 20032, 20096,
                              20096, 20032, 20064, 20000, 20032, 20064, 20000, 20096, 20064, 20096, 20000, 20032};
      int second_lengths[] = '{20064, 20000, 20096, 20032, 20000, 20096, 20032, 20064, 20096, 20032, 20064, 20000,
                               20000, 20064, 20032, 20096, 20096, 20000, 20064, 20032, 20032, 20000, 20096, 20064};
      rank7_incast("rank7_incast_wide", first_lengths, second_lengths);
    endtask

    // Last grants taken together

    // One segment of a message at offset 128 * segment, flags clear
    function header_t segment_packet(int slot, int sender, int segment, int message_length);
      header_t h;
      h = packet(slot, sender, segment * SEGMENT, min_int(SEGMENT, message_length - segment * SEGMENT), message_length);
      h.flags = 0;
      return h;
    endfunction

    // Eight members on slots 1,800 to 1,807 whose keys after their opening
    // grants are 8 to 64 bytes
    task open_last_grant_members();
      write_register(REG_DELAY_LIMIT, 65535);
      quiesce();
      for (int i = 0; i < SET_SIZE; i++) begin
        send(segment_packet(1800 + i, 100 + i, 0, 4232 + 8 * i));
      end
      quiesce();
      check_register(REG_STATUS);
    endtask

    // Print the figures of a stream and judge it. Every offered cycle with
    // hdr_ready low must be owed to a counted stall or internal event.
    function void judge_last_grants(string name, string what, longint drops);
      real rate;
      rate = stream_rate(name);
      $display("FIGURE %s_offered_cycles %0d", name, stream_headers + stream_low);
      $display("FIGURE %s_low %0d", name, stream_low);
      $display("FIGURE %s_longest_low %0d", name, stream_longest);
      $display("FIGURE %s_stall_cycles %0d", name, stream_stalls);
      $display("FIGURE %s_internal_events %0d", name, stream_internal);
      progress($sformatf("%s: longest run of hdr_ready low %0d cycles", name, stream_longest));
      check_window_drops(name, drops);
      check_stream_rate(what, rate);
    endfunction

    // A hundred messages on slots 24 to 123 open in round 0 and send one
    // segment each per round, a header offered in every cycle or in
    // per_thousand of 1,000. Messages of at most 8,064 bytes take their
    // last grants at rank 0 in round 30, each queuing an unlink of its
    // class head, while the rounds before change no list.
    task last_grants_rounds(string name, int lengths[], int per_thousand);
      header_t stream[$];
      longint drops;
      int segments;

      progress($sformatf("%s: %0d messages take their last grants in one round, %0d headers in 1,000 cycles", name,
                         lengths.size(), per_thousand));
      open_last_grant_members();

      // Build segment r of every message that has it, message by message
      segments = 0;
      foreach (lengths[i]) begin
        segments = max_int(segments, (lengths[i] + SEGMENT - 1) / SEGMENT);
      end
      for (int segment = 0; segment < segments; segment++) begin
        foreach (lengths[i]) begin
          if (segment * SEGMENT < lengths[i]) begin
            stream.push_back(segment_packet(24 + i, 200 + i, segment, lengths[i]));
          end
        end
      end

      // A message above 8,064 bytes enters at round 30 and evicts a member.
      // Let the refills of the members come anywhere after round 31, where
      // they change no grant.
      drops = model.window_drops;
      foreach (lengths[i]) begin
        if (lengths[i] > 8064) begin
          race_ok = 1;
        end
      end
      offer_stream(stream, 0, per_thousand);
      race_ok = 0;
      judge_last_grants(name, $sformatf("while %0d messages take their last grants in %s", lengths.size(), name),
                        drops);
      if (model.open_count() != SET_SIZE) begin
        fail($sformatf("%s: %0d messages open after the stream, the eight members wanted", name, model.open_count()));
      end
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    // Middle unlinks whose neighbours share link bank 0. Class 0 lists
    // P_0, X_0, P_1, ..., X_(m-1), P_m, with every P slot in link bank 0
    // and X_i in link bank 1 + (i mod 6). The last grant of each X is an
    // unlink from the middle whose two neighbours are read and written one
    // after the other. In the judged stream of X headers, neighbouring
    // events use flow-state banks 1 to 6 in turn and sender banks 0 to 2 in
    // turn, so no read in E1 meets an E5 write to its bank four events
    // back. The P messages use sender bank 3 and flow-state bank 0.
    task last_grants_middle(int middles);
      int LENGTH = 4320;
      int p_slot[];
      int p_sender[];
      int x_slot[];
      int x_sender[];
      header_t stream[$];
      longint drops;
      int segments;

      progress($sformatf("last_grants_middle: %0d last grants in the middle of class 0, neighbours in link bank 0",
                         middles));
      p_slot = new[middles + 1];
      p_sender = new[middles + 1];
      x_slot = new[middles];
      x_sender = new[middles];
      foreach (p_slot[i]) begin
        p_slot[i] = 8 * (10 + i);
        p_sender[i] = 400 + 4 * i + 3;
      end
      foreach (x_slot[i]) begin
        x_slot[i] = 8 * (10 + i) + 1 + (i % 6);
        x_sender[i] = 400 + 4 * i + (i % 3);
      end

      // Check the banks and the class of every message against the specification
      // A key of 224 bytes with a bias of up to 768 stays below 1,024 at every class count.
      foreach (p_slot[i]) begin
        if (p_slot[i] % 8 != 0 || p_sender[i] % 4 != 3) begin
          fail($sformatf("P_%0d on slot %0d and sender %0d is not in flow-state bank 0 and sender bank 3", i,
                         p_slot[i], p_sender[i]));
        end
        if (class_of(LENGTH - 4096, p_slot[i], 32) != 0 || class_of(LENGTH - 4096, p_slot[i], 64) != 0 ||
            class_of(LENGTH - 4096, p_slot[i], 128) != 0) begin
          fail($sformatf("P_%0d on slot %0d is not in class 0", i, p_slot[i]));
        end
      end
      foreach (x_slot[i]) begin
        if (x_slot[i] % 8 != 1 + i % 6 || x_sender[i] % 4 != i % 3) begin
          fail($sformatf("X_%0d on slot %0d and sender %0d is not in flow-state bank %0d and sender bank %0d", i,
                         x_slot[i], x_sender[i], 1 + i % 6, i % 3));
        end
        if (class_of(LENGTH - 4096, x_slot[i], 32) != 0 || class_of(LENGTH - 4096, x_slot[i], 64) != 0 ||
            class_of(LENGTH - 4096, x_slot[i], 128) != 0) begin
          fail($sformatf("X_%0d on slot %0d is not in class 0", i, x_slot[i]));
        end
      end
      open_last_grant_members();

      // Open the messages in alternation, each pending and inserted at the tail of class 0
      for (int i = 0; i < middles; i++) begin
        send(segment_packet(p_slot[i], p_sender[i], 0, LENGTH));
        send(segment_packet(x_slot[i], x_sender[i], 0, LENGTH));
      end
      send(segment_packet(p_slot[middles], p_sender[middles], 0, LENGTH));
      quiesce();
      check_register(REG_STATUS);

      // Offer the last grants of X_0 to X_(m-1) in consecutive cycles
      for (int i = 0; i < middles; i++) begin
        stream.push_back(segment_packet(x_slot[i], x_sender[i], 1, LENGTH));
      end
      drops = model.window_drops;
      offer_stream(stream);
      judge_last_grants("last_grants_middle", "while pending messages take their last grants in the middle of class 0",
                        drops);

      // Let the P messages take their last grants, four cycles apart because they share flow-state bank 0
      progress("last grants of the P messages, then the rest of every message");
      foreach (p_slot[i]) begin
        send_at(segment_packet(p_slot[i], p_sender[i], 1, LENGTH), bus.cycle + 4 * i);
      end
      quiesce();

      // Send the rest of every message, the members last so that no refill is needed while messages are pending
      segments = (LENGTH + SEGMENT - 1) / SEGMENT;
      for (int segment = 2; segment < segments; segment++) begin
        for (int i = 0; i < middles; i++) begin
          send(segment_packet(p_slot[i], p_sender[i], segment, LENGTH));
          send(segment_packet(x_slot[i], x_sender[i], segment, LENGTH));
        end
        send(segment_packet(p_slot[middles], p_sender[middles], segment, LENGTH));
      end
      quiesce();
      for (int segment = 1; segment * SEGMENT < 4288; segment++) begin
        for (int i = 0; i < SET_SIZE; i++) begin
          if (segment * SEGMENT < 4232 + 8 * i) begin
            send(segment_packet(1800 + i, 100 + i, segment, 4232 + 8 * i));
          end
        end
      end
      quiesce();
      if (model.open_count() != 0) begin
        fail($sformatf("last_grants_middle: %0d messages still open", model.open_count()));
      end
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    task test_last_grants();
      int equal_lengths[] = new[100];
      int mixed_lengths[] = new[100];
      int draw;
      string text;

      model.strict = 1;
      foreach (equal_lengths[i]) begin
        equal_lengths[i] = 8000;
      end
      last_grants_rounds("last_grants_round", equal_lengths, 1000);
      last_grants_rounds("last_grants_round_paced", equal_lengths, 815);

      // Draw lengths of 8,000 + 32 u bytes, u from 0 to 3
      text = "";
      foreach (mixed_lengths[i]) begin
        draw = random.below(4);
        mixed_lengths[i] = 8000 + 32 * draw;
        text = {text, $sformatf("%0d", draw)};
      end
      progress($sformatf("seed %0d draws u for messages 0 to 99: %s", seed, text));
      last_grants_rounds("last_grants_mixed", mixed_lengths, 1000);
      last_grants_rounds("last_grants_mixed_paced", mixed_lengths, 815);

      last_grants_middle(100);
      check_idle_state();
    endtask

    // Class crossings in one link bank

    // Messages C_0 to C_(count-1) on slots 8 (3 + i) + 5 take turns at
    // rank 7 as in rank7_turns. They share a slot bias of 640 bytes, and
    // their keys, within 128 bytes of each other, cross the class boundary
    // at a biased 6,144 bytes together in round 3. Each crossing queues an
    // unlink from class 6 at its own packet and an insert into class 5 at
    // the next. H ahead of them and T behind them stay pending in class 6
    // on the same link bank, so both neighbours of every unlink but the
    // last two are read and written in that bank. The lengths differ, so
    // no two keys meet and the model places every entry exactly.
    //
    // The C messages share flow-state bank 5 and sender bank 0, so a
    // filler goes behind each C packet: a message of one 128-byte segment,
    // which its allowance covers at its opening and which queues no list
    // work. Filler j is on flow-state bank 0, 1, 2, 3, 4, 6, 7 in turn and
    // on sender bank 1, 2, 3 in turn. Neighbouring events therefore differ
    // in both banks, and each bank is read and written only in every other
    // cycle, so a pending write retires in the cycle between.
    localparam int CROSSING_BANK = 5;
    localparam int CROSSING_ROUND = 3;
    localparam int CROSSING_ROUNDS = 4;
    localparam int CROSSING_SHORTEST = 9984;

    function int crossing_slot(int i);
      return 8 * (3 + i) + CROSSING_BANK;
    endfunction

    function int filler_slot(int j);
      int banks[7] = '{0, 1, 2, 3, 4, 6, 7};
      return 8 * (64 + j / 7) + banks[j % 7];
    endfunction

    function int filler_sender(int j);
      return 4 * (100 + j % 150) + 1 + j % 3;
    endfunction

    // Key of a C message after its grant at segment r, or at its allowance for r = -1
    function int crossing_key(int length, int segment);
      return length - 4096 - SEGMENT * (segment + 1);
    endfunction

    task rank7_crossings(string name, int count);
      int counts[3] = '{32, 64, 128};
      int step;
      int lengths[];
      int slots[];
      int senders[];
      int sentinel_length;
      int h_slot;
      int t_slot;
      int class_before;
      int class_after;
      int wanted;
      int first_index;
      header_t stream[$];
      longint drops;
      longint position;

      model.strict = 1;
      step = (SEGMENT - 1) / (count - 1);
      lengths = new[count];
      slots = new[count];
      senders = new[count];
      foreach (lengths[i]) begin
        lengths[i] = CROSSING_SHORTEST + step * i;
        slots[i] = crossing_slot(i);
        senders[i] = 200 + 4 * i;
      end
      sentinel_length = lengths[count - 1] + 64;
      h_slot = crossing_slot(-1);
      t_slot = crossing_slot(count + 8);
      progress($sformatf("%s: %0d messages of %0d to %0d bytes on link bank %0d in turn at rank 7, crossing in round %0d",
                         name, count, lengths[0], lengths[count - 1], CROSSING_BANK, CROSSING_ROUND));

      // Check every class of the run at each class count
      class_before = class_of(crossing_key(lengths[0], CROSSING_ROUND - 1), slots[0], 64);
      class_after = class_before - 1;
      foreach (counts[k]) begin
        foreach (lengths[i]) begin
          for (int segment = -1; segment <= CROSSING_ROUNDS; segment++) begin
            wanted = (segment < CROSSING_ROUND) ? class_before : class_after;
            if (class_of(crossing_key(lengths[i], segment), slots[i], counts[k]) != wanted) begin
              fail($sformatf("%s: C_%0d at segment %0d is in class %0d at %0d classes, %0d wanted", name, i, segment,
                             class_of(crossing_key(lengths[i], segment), slots[i], counts[k]), counts[k], wanted));
            end
          end
        end
        if (class_of(crossing_key(sentinel_length, -1), h_slot, counts[k]) != class_before ||
            class_of(crossing_key(sentinel_length, -1), t_slot, counts[k]) != class_before) begin
          fail($sformatf("%s: H or T is not in class %0d at %0d classes", name, class_before, counts[k]));
        end
      end

      // Seven members, then C_0 enters at rank 7
      for (int i = 0; i < 7; i++) begin
        send(packet(10 + i, 100 + i, 0, SEGMENT, 4324 + 100 * i));
      end
      quiesce();
      send(packet(slots[0], senders[0], 0, SEGMENT, lengths[0]));
      quiesce();
      if (model.find_entry(slots[0]) != SET_SIZE - 1) begin
        fail($sformatf("%s: C_0 did not enter at rank 7:%s", name, model.set_text()));
      end

      // List H, C_1 to C_(count-1) and T in class 6 in that order
      send(packet(h_slot, 196, 0, SEGMENT, sentinel_length));
      quiesce();
      for (int i = 1; i < count; i++) begin
        send(packet(slots[i], senders[i], 0, SEGMENT, lengths[i]));
        quiesce();
      end
      send(packet(t_slot, 200 + 4 * (count + 8), 0, SEGMENT, sentinel_length));
      quiesce();
      check_register(REG_STATUS);

      // Build the rounds, longest first, a filler behind each C packet
      for (int segment = 1; segment <= CROSSING_ROUNDS; segment++) begin
        for (int i = count - 1; i >= 0; i--) begin
          stream.push_back(packet(slots[i], senders[i], segment * SEGMENT, SEGMENT, lengths[i]));
          stream.push_back(packet(filler_slot(stream.size() / 2), filler_sender(stream.size() / 2), 0, SEGMENT,
                                  SEGMENT));
        end
      end

      // Check the banks of neighbouring events
      for (int k = 1; k < stream.size(); k++) begin
        if (stream[k].slot % 8 == stream[k - 1].slot % 8 || stream[k].sender % 4 == stream[k - 1].sender % 4) begin
          fail($sformatf("%s: headers %0d and %0d share a flow-state or sender bank", name, k - 1, k));
        end
      end

      // Offer the stream at one header a cycle
      drops = model.window_drops;
      first_index = int'(headers_accepted);
      offer_stream(stream, 1);
      judge_last_grants(name, $sformatf("while %0d messages on link bank %0d cross a class boundary in one round", count,
                                        CROSSING_BANK), drops);
      $display("FIGURE %s_evictions %0d", name, turn_evictions);
      $display("FIGURE %s_crossings %0d", name, turn_crossings.size());
      $display("FIGURE %s_list_operations %0d", name, turn_unlinks + turn_inserts);
      progress($sformatf("%s: %0d evictions at rank 7, %0d class crossings (first %s), %0d unlinks and %0d inserts queued",
                         name, turn_evictions, turn_crossings.size(), turn_crossing_text, turn_unlinks, turn_inserts));

      // Require every C packet to evict at rank 7 and to cross in round 3 only
      if (turn_evictions != count * CROSSING_ROUNDS) begin
        fail($sformatf("%s: %0d of %0d C packets evicted the entry at rank 7, first other %s", name, turn_evictions,
                       count * CROSSING_ROUNDS, turn_first_miss));
      end
      if (turn_crossings.size() != count) begin
        fail($sformatf("%s: %0d class crossings, %0d wanted", name, turn_crossings.size(), count));
      end
      foreach (turn_crossings[k]) begin
        position = turn_crossings[k] - first_index;
        if (position != 2 * (count * (CROSSING_ROUND - 1) + k)) begin
          fail($sformatf("%s: crossing %0d at header %0d of the stream, %0d wanted", name, k, position,
                         2 * (count * (CROSSING_ROUND - 1) + k)));
        end
      end
      if (turn_unlinks != count || turn_inserts != count + 1) begin
        fail($sformatf("%s: %0d unlinks and %0d inserts queued, %0d and %0d wanted", name, turn_unlinks, turn_inserts,
                       count, count + 1));
      end
      check_counters();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset(1);
    endtask

    task test_rank7_crossings();
      rank7_crossings("rank7_crossings_16", 16);
      rank7_crossings("rank7_crossings_24", 24);
      rank7_crossings("rank7_crossings_32", 32);
      check_idle_state();
    endtask
