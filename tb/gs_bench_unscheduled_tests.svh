// UNSCHEDULED counter runs

    localparam bit [31:0] UNSCHEDULED_ID = 32'h4D475302;
    localparam int CLEAR_STREAM = 48;
    localparam int CLEAR_SENDER = 900;

    // Flags bit 0 along a clearing stream, in runs of one and two, so that
    // the clearing cycle meets flagged and unflagged headers within a few shifts
    localparam bit CLEAR_PATTERN[6] = '{1, 1, 0, 1, 0, 0};

    // Headers that a part sent, and those with flags bit 0 set
    longint part_headers;
    longint part_flagged;

    // Send a header with given flags and count it for the part
    function void send_counted(header_t h, int flags);
      h.flags = flags;
      send(h);
      part_headers++;
      part_flagged += flags & 1;
    endfunction

    // Clear both counters and start the part's own count
    task start_part();
      write_register(REG_HEADERS, random.next());
      write_register(REG_UNSCHEDULED, random.next());
      part_headers = 0;
      part_flagged = 0;
    endtask

    // Compare HEADERS and UNSCHEDULED with the part's count and the model
    task check_part(string what);
      bit [31:0] headers;
      bit [31:0] flagged;
      read_register(REG_HEADERS, headers);
      read_register(REG_UNSCHEDULED, flagged);
      progress($sformatf("%s: HEADERS %0d, UNSCHEDULED %0d", what, headers, flagged));
      if (headers != part_headers || flagged != part_flagged) begin
        fail($sformatf("%s: HEADERS %0d and UNSCHEDULED %0d, sent %0d headers with %0d flagged", what, headers, flagged,
                       part_headers, part_flagged));
      end
      check_register(REG_HEADERS);
      check_register(REG_UNSCHEDULED);
    endtask

    // Protocol errors on a free slot, back to back, with flags bit 0 in a
    // given pattern and the other flag bits at random
    task flagged_burst(bit [7:0] pattern);
      header_t h;
      int slot;
      slot = random.below(SLOTS);
      while (model.open[slot]) begin
        slot = random.below(SLOTS);
      end
      for (int i = 0; i < 8; i++) begin
        h = packet(slot, 700 + i, 64, SEGMENT, 1000);
        h.flags = (h.flags & 'hFE) | pattern[i];
        send(h);
      end
      quiesce();
    endtask

    // ID and reset value

    task unscheduled_id();
      bit [31:0] data;
      progress("ID and UNSCHEDULED after reset");
      read_register(REG_ID, data);
      if (data !== UNSCHEDULED_ID) begin
        fail($sformatf("ID reads %08h, expected %08h", data, UNSCHEDULED_ID));
      end
      read_register(REG_UNSCHEDULED, data);
      if (data !== 0) begin
        fail($sformatf("UNSCHEDULED reads %08h after the core reset", data));
      end
      check_register(REG_ID);
    endtask

    // Flags over every header outcome

    task unscheduled_flags();
      bit used[int];
      int flag_values[8] = '{'h01, 'h00, 'hFE, 'hFF, 'h80, 'h81, 'h7E, 'h03};
      int slot[8];
      int length[8];
      int slot_free;

      progress("flags bit 0 over every header outcome");
      start_part();

      // Open messages
      for (int i = 0; i < 8; i++) begin
        slot[i] = pick_slot(i, used);
        length[i] = 30000 + 1000 * i + i;
        send_counted(packet(slot[i], 500 + i, 0, SEGMENT, length[i]), flag_values[i]);
        quiesce(20);
      end
      check_part("openings");

      // Second packets with bit 0 inverted, duplicates and window drops
      for (int i = 0; i < 8; i++) begin
        send_counted(packet(slot[i], 500 + i, SEGMENT, SEGMENT, length[i]), flag_values[i] ^ 1);
        quiesce(20);
      end
      for (int i = 0; i < 4; i++) begin
        send_counted(packet(slot[i], 500 + i, 0, SEGMENT, length[i]), flag_values[i]);
        quiesce(20);
      end
      for (int i = 4; i < 8; i++) begin
        send_counted(packet(slot[i], 500 + i, model.recv_of[slot[i]] + 4096, SEGMENT, length[i]), flag_values[i]);
        quiesce(20);
      end
      check_part("packets, duplicates and window drops");

      // Protocol errors on a free slot and on open slots, back to back
      slot_free = pick_slot(5, used);
      for (int i = 0; i < 8; i++) begin
        send_counted(packet(slot_free, 520, 64, SEGMENT, 1000), flag_values[i]);
      end
      send_counted(packet(slot[0], 599, model.recv_of[slot[0]], SEGMENT, length[0]), 'h01);
      send_counted(packet(slot[1], 599, model.recv_of[slot[1]], SEGMENT, length[1]), 'h00);
      quiesce();

      // Single-packet messages back to back
      for (int i = 0; i < 8; i++) begin
        send_counted(packet(pick_slot(i, used), 530 + i, 0, 100, 100), flag_values[7 - i]);
      end
      quiesce();
      check_part("protocol errors and single-packet messages");
      drain();
      check_counters();
    endtask

    // Clearing writes

    task unscheduled_clears();
      int strobes[6] = '{'h0, 'h1, 'h2, 'h4, 'h8, 'hF};
      bit [31:0] values[3] = '{32'h0, 32'hFFFFFFFF, 32'h1};
      bit [31:0] data;
      bit [1:0] response;

      // Any value and any strobes
      progress("clearing writes of any value and strobes");
      foreach (strobes[i]) begin
        flagged_burst(8'b1011_0101);
        read_register(REG_UNSCHEDULED, data);
        if (data == 0) begin
          fail("UNSCHEDULED reads 0 after flagged headers");
        end
        check_register(REG_UNSCHEDULED);
        write_register(REG_UNSCHEDULED, values[i % 3], strobes[i]);
        read_register(REG_UNSCHEDULED, data);
        if (data !== 0) begin
          fail($sformatf("UNSCHEDULED reads %0d after a write of %08h with strobes %h", data, values[i % 3], strobes[i]));
        end
        check_register(REG_HEADERS);
      end

      // Address bits 1:0 ignored
      progress("UNSCHEDULED beside HEADERS and the unlisted address after it");
      flagged_burst(8'b0110_1110);
      check_register('h061);
      check_register('h062);
      check_register('h063);
      write_register('h063, random.next(), 4'h2);
      check_register(REG_UNSCHEDULED);

      // A clear of HEADERS keeps UNSCHEDULED, and the reverse
      flagged_burst(8'b1100_1001);
      write_register(REG_HEADERS, random.next());
      check_register(REG_HEADERS);
      check_register(REG_UNSCHEDULED);
      flagged_burst(8'b0011_0111);
      write_register(REG_UNSCHEDULED, random.next());
      check_register(REG_HEADERS);
      check_register(REG_UNSCHEDULED);

      // The next address stays unlisted
      flagged_burst(8'b1111_0001);
      axi_read('h064, data, response);
      if (response != RESP_OKAY || data !== 0) begin
        fail($sformatf("unlisted address 064 reads %08h, response %0d", data, response));
      end
      write_register('h064, 32'hFFFFFFFF);
      check_counters();
    endtask

    // Clearing write in the cycle of a count

    // Stream of single-packet messages, one header per cycle from a delay
    // after an axi_clk edge, with a clearing write of one counter started 8
    // axi_clk cycles after that edge. The model does not take the write, so
    // the caller sets the cleared counter.
    task clear_in_stream(int address, int delay, int slot[CLEAR_STREAM], int length[CLEAR_STREAM],
                         output longint accepted[CLEAR_STREAM], output bit [31:0] value);
      header_t h;
      longint start;
      longint first;
      bit [1:0] response;
      quiesce();
      @(posedge bus.axi_clk);
      start = bus.cycle;
      first = headers_accepted;
      for (int i = 0; i < CLEAR_STREAM; i++) begin
        h = packet(slot[i], CLEAR_SENDER, 0, length[i], length[i]);
        h.flags = (h.flags & 'hFE) | CLEAR_PATTERN[i % 6];
        send_at(h, start + delay);
      end
      wait_axi_cycles(8);
      axi_write(address, random.next(), random.below(16), response, 1, 0);
      if (response != RESP_OKAY) begin
        fail($sformatf("clearing write to %03h answered %0d", address, response));
      end
      quiesce();
      for (int i = 0; i < CLEAR_STREAM; i++) begin
        accepted[i] = (first + i < accept_log.size()) ? accept_log[first + i] - start : -1;
      end
      read_register(address, value);
    endtask

    // HEADERS counts every header of the stream and UNSCHEDULED those with
    // flags bit 0, in the same cycle. With the same timing, a clear of
    // HEADERS shows how many headers counted from the clearing cycle on, and
    // UNSCHEDULED must then hold the flagged ones among those. Each shift of
    // the stream moves the clearing cycle by one header.
    task unscheduled_clear_race();
      bit used[int];
      int slot[CLEAR_STREAM];
      int length[CLEAR_STREAM];
      longint accepted_headers[CLEAR_STREAM];
      longint accepted_flagged[CLEAR_STREAM];
      bit [31:0] counted;
      bit [31:0] last_counted;
      bit [31:0] flagged;
      int want;
      bit clear_flagged;
      bit clear_unflagged;

      progress("clearing writes in the cycle of a count");
      for (int i = 0; i < CLEAR_STREAM; i++) begin
        slot[i] = pick_slot(i % 8, used);
        length[i] = random.range(1, SEGMENT);
      end
      clear_flagged = 0;
      clear_unflagged = 0;
      last_counted = 0;
      for (int delay = 1; delay <= 8; delay++) begin

        // Clear HEADERS
        clear_in_stream(REG_HEADERS, delay, slot, length, accepted_headers, counted);
        if (counted == 0 || counted >= CLEAR_STREAM) begin
          fail($sformatf("HEADERS reads %0d after a clearing write inside a stream of %0d headers", counted,
                         CLEAR_STREAM));
          model.headers = counted;
          continue;
        end
        if (delay > 1 && counted != last_counted + 1) begin
          fail($sformatf("HEADERS counted %0d headers from its clearing cycle with the stream %0d cycles in, %0d one cycle earlier",
                         counted, delay, last_counted));
        end
        last_counted = counted;
        model.headers = counted;
        check_register(REG_UNSCHEDULED);

        // Clear UNSCHEDULED with the same timing
        clear_in_stream(REG_UNSCHEDULED, delay, slot, length, accepted_flagged, flagged);
        foreach (accepted_headers[i]) begin
          if (accepted_flagged[i] != accepted_headers[i]) begin
            fail($sformatf("stream header %0d taken %0d cycles after the edge, %0d in the run that cleared HEADERS", i,
                           accepted_flagged[i], accepted_headers[i]));
            break;
          end
        end
        want = 0;
        for (int i = CLEAR_STREAM - counted; i < CLEAR_STREAM; i++) begin
          want += CLEAR_PATTERN[i % 6];
        end
        if (flagged != want) begin
          fail($sformatf("UNSCHEDULED reads %0d after its clearing write with the stream %0d cycles in, expected %0d from the last %0d headers",
                         flagged, delay, want, counted));
        end
        progress($sformatf("stream %0d cycles in: %0d headers and %0d flagged counted from the clearing cycle", delay,
                           counted, flagged));
        model.unscheduled = flagged;
        check_register(REG_HEADERS);
        if (CLEAR_PATTERN[(CLEAR_STREAM - counted) % 6]) begin
          clear_flagged = 1;
        end else begin
          clear_unflagged = 1;
        end
      end
      if (!clear_flagged || !clear_unflagged) begin
        fail("the clearing cycle never met both a flagged and an unflagged header");
      end
      check_counters();
    endtask

    // Resets

    // Core reset at minimum length in mid-traffic, with a read of
    // UNSCHEDULED in its first cycle and one in the first cycle after it
    task unscheduled_core_reset(bit read_after);
      bit [31:0] data;
      bit [1:0] response;
      traffic.opening = 1;
      generating = 1;
      wait_cycles(600 + random.below(200));
      read_register(REG_UNSCHEDULED, data);
      if (data == 0) begin
        fail("UNSCHEDULED reads 0 in mid-traffic");
      end
      if (read_after) begin
        core_reset_at(1, CORE_RESET_CYCLES);
        generating = 0;
        axi_read(REG_UNSCHEDULED, data, response, 1);
        if (response != RESP_SLVERR || data !== 0) begin
          fail($sformatf("read of UNSCHEDULED in the first cycle after rst_n answered %0d with %08h", response, data));
        end
      end else begin
        @(posedge bus.axi_clk);
        fork
          begin
            core_reset(CORE_RESET_CYCLES);
            generating = 0;
          end
          axi_read(REG_UNSCHEDULED, data, response, 1);
        join
        if (response != RESP_SLVERR || data !== 0) begin
          fail($sformatf("read of UNSCHEDULED during rst_n answered %0d with %08h", response, data));
        end
      end
      after_core_reset(1);
    endtask

    // AXI reset at minimum length, quiet and in mid-traffic, with a read of
    // UNSCHEDULED in the first cycle after it
    task unscheduled_axi_reset();
      bit [31:0] previous;
      bit [31:0] data;
      bit [1:0] response;

      // Quiet
      progress("AXI reset alone with the core quiet");
      flagged_burst(8'b0101_1101);
      check_register(REG_UNSCHEDULED);
      axi_reset(AXI_RESET_CYCLES);
      axi_read(REG_UNSCHEDULED, data, response, 1);
      if (response != RESP_OKAY || data !== counter_read(model.unscheduled) || data == 0) begin
        fail($sformatf("first read of UNSCHEDULED after axi_rst_n answered %0d with %0d, expected %0d", response, data,
                       model.unscheduled));
      end

      // In mid-traffic
      progress("AXI reset alone in mid-traffic");
      traffic.opening = 1;
      generating = 1;
      wait_cycles(600);
      read_register(REG_UNSCHEDULED, previous);
      axi_reset(AXI_RESET_CYCLES);
      axi_read(REG_UNSCHEDULED, data, response, 1);
      if (response != RESP_OKAY || data < previous || data > counter_read(model.unscheduled)) begin
        fail($sformatf("first read of UNSCHEDULED after axi_rst_n in mid-traffic answered %0d with %0d, %0d earlier and %0d counted",
                       response, data, previous, model.unscheduled));
      end
      wait_cycles(600);
      drain_traffic();
      check_counters();
    endtask

    task test_unscheduled();
      unscheduled_id();
      model.strict = 1;
      unscheduled_flags();
      unscheduled_clears();
      unscheduled_clear_race();
      model.strict = 0;
      traffic.live_target = 48;
      progress("core reset alone in mid-traffic, read in the first cycle after it");
      unscheduled_core_reset(1);
      progress("core reset alone in mid-traffic, read during it");
      unscheduled_core_reset(0);
      unscheduled_axi_reset();
      check_counters();
      check_idle_state();
    endtask
