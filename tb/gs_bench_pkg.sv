// Testbench sequences and checks

package gs_bench_pkg;

  import gs_model_pkg::*;
  import gs_traffic_pkg::*;

  localparam int CORE_UNKNOWN = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_CLEAR = 2;
  localparam int CORE_RUN = 3;

  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 20;

  // Class count of the block as built, the RTL's default unless +classes gives another
  localparam int BLOCK_CLASSES = 64;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_ABORTED = 2'b11;

  typedef struct {
    logic [127:0] data;
    longint earliest;
  } offer_t;

  // Senders of the refill search runs
  localparam int WALKERS[2] = '{1023, 0};
  localparam int PROBE_SENDERS[6] = '{'h155, 'h2AA, 'h0F0, 'h30F, 'h1C7, 'h238};

  class gs_bench;

    virtual gs_bench_if bus;

    // Run settings
    string test_name;
    int seed;
    int classes;
    real period_ns;
    longint watchdog_cycles;
    longint watchdog_start;

    // Objects
    gs_model model;
    gs_random random;
    gs_traffic traffic;

    // Results
    int error_count;
    string first_error;
    bit finishing;

    // Core side state
    int core_state;
    int reset_edges;
    int clear_edges;
    int clear_length;
    int core_resets;

    // Header source
    offer_t offers[$];
    bit generating;
    bit generation_paused;

    // Set where a directed case has the same outcome whichever comes first
    bit race_ok;
    longint headers_accepted;
    longint flagged_accepted;
    longint accept_log[$];
    longint last_activity;
    longint starved_cycles;
    longint backpressure_cycles;
    longint backpressure_run;
    longint backpressure_longest;

    // Set where a run takes the order of equal keys from the specification:
    // a candidate that moves is placed behind every entry of its key
    bit equal_keys_ordered;

    // Packets whose message enters at rank 7 and evicts the entry there,
    // and packets whose message evicts the entry at rank 7 from any rank
    bit turn_watch;
    longint turn_evictions;
    longint turn_displacements;
    longint turn_misses;
    string turn_first_miss;

    // List operations that the watched packets queue by the model, and the
    // header counts of the packets whose key changed class
    longint turn_unlinks;
    longint turn_inserts;
    longint turn_crossings[$];
    string turn_crossing_text;

    // Grant and completion sinks
    bit gnt_pending;
    longint gnt_first_cycle;
    longint gnt_first_index;
    logic [95:0] gnt_pending_data;
    bit cpl_pending;
    logic [63:0] cpl_pending_data;
    longint grants_seen;
    longint completions_seen;
    int latency_max;
    int latency_count;
    longint latency_sum;

    // Ready patterns, percent high and stretch lengths
    int gnt_high_percent;
    int gnt_stretch_min;
    int gnt_stretch_max;
    int gnt_stretch_left;
    int cpl_high_percent;
    int cpl_stretch_min;
    int cpl_stretch_max;
    int cpl_stretch_left;
    longint gnt_low_cycles;
    longint cpl_low_cycles;
    longint stalled_by_output;

    // AXI side state
    int axi_state;
    bit b_pending;
    logic [1:0] b_pending_resp;
    bit r_pending;
    logic [33:0] r_pending_data;
    longint last_write_taken;

    string test_names[$];

    // Settings from the command line
    function void read_plusargs();
      string text;
      test_name = "workload";
      seed = 1;
      period_ns = 1.2048;
      if ($value$plusargs("test=%s", text)) begin
        test_name = text;
      end

      // Split a list of tests, which run in turn with a core reset between them
      test_names.delete();
      text = "";
      for (int index = 0; index < test_name.len(); index++) begin
        if (test_name.getc(index) == ",") begin
          test_names.push_back(text);
          text = "";
        end else begin
          text = {text, test_name.substr(index, index)};
        end
      end
      test_names.push_back(text);
      void'($value$plusargs("seed=%d", seed));
      classes = BLOCK_CLASSES;
      void'($value$plusargs("classes=%d", classes));
      if ($value$plusargs("period_ns=%s", text)) begin
        period_ns = text.atoreal();
      end
    endfunction

    // Error reporting

    function void fail(string text);
      error_count++;
      if (error_count == 1) begin
        first_error = text;
      end
      if (error_count <= ERROR_LIMIT) begin
        $display("ERROR cycle %0d: %s", bus.cycle, text);
      end
    endfunction

    task finish_bench();
      if (finishing) begin
        return;
      end
      finishing = 1;
      if (error_count == 0) begin
        $display("BENCH PASS");
        $finish;
        return;
      end
      $display("%0d errors in run %s", error_count, test_name);
      $fatal(1, "BENCH FAIL %s", first_error);
    endtask

    function void progress(string text);
      $display("[%0d] %s: %s", bus.cycle, test_name, text);
    endfunction

    // Stop on too many errors or a hung run
    task watchdog();
      forever begin
        @(posedge bus.clk);
        if (error_count >= ERROR_LIMIT) begin
          finish_bench();
        end
        if (watchdog_cycles > 0 && bus.cycle - watchdog_start > watchdog_cycles) begin
          fail($sformatf("watchdog at cycle %0d", bus.cycle));
          finish_bench();
        end
      end
    endtask

    // Next level of a ready input
    function bit next_ready(int high_percent, int stretch_min, int stretch_max, inout int stretch_left, input bit now);
      if (high_percent >= 100) begin
        return 1;
      end
      if (stretch_left > 0) begin
        stretch_left--;
        return now;
      end
      stretch_left = random.range(stretch_min, stretch_max) - 1;
      return random.chance(high_percent);
    endfunction

    // Reset of the core domain seen at a clock edge
    function void on_core_reset();
      bit keep_strict;
      keep_strict = model.strict;
      model.reset_core();
      model.strict = keep_strict;
      traffic.clear();
      offers.delete();
      gnt_pending = 0;
      cpl_pending = 0;
      core_resets++;
    endfunction

    function void take_header();
      header_result_t result;
      header_t offered;
      int member;
      bit was_active;
      bit was_listed;
      bit was_pending;
      longint inserts_before;
      int key_before;
      int key_after;
      int index;
      offered = header_unpack(bus.hdr_data);
      member = (model.entry_count == SET_SIZE) ? model.entry_slot[SET_SIZE - 1] : -1;
      index = model.find_entry(offered.slot);
      was_active = index >= 0;
      was_listed = was_active && model.entry_listed[index];
      was_pending = model.pending[offered.slot];
      inserts_before = model.pending_counter;
      key_before = model.open[offered.slot] ? model.length_of[offered.slot] - model.grant_of[offered.slot] : 0;
      result = model.header(bus.hdr_data, bus.cycle);

      // Count a turn at rank 7 as the model sees it
      if (turn_watch) begin
        if (!was_active && member >= 0 && member != result.slot && model.entry_count == SET_SIZE &&
            model.entry_slot[SET_SIZE - 1] == result.slot && model.find_entry(member) < 0) begin
          turn_evictions++;
        end else begin
          if (turn_misses == 0) begin
            turn_first_miss = $sformatf("slot %0d at cycle %0d, rank 7 held slot %0d before and slot %0d after",
                                        result.slot, bus.cycle, member,
                                        (model.entry_count == SET_SIZE) ? model.entry_slot[SET_SIZE - 1] : -1);
          end
          turn_misses++;
        end
        if (!was_active && member >= 0 && model.find_entry(result.slot) >= 0 && model.find_entry(member) < 0) begin
          turn_displacements++;
        end

        // Count an unlink where a listed or pending message ends up neither
        // listed nor pending, and an insert for every message sent to a tail
        index = model.find_entry(offered.slot);
        if ((was_listed || was_pending) && !model.pending[offered.slot] && !(index >= 0 && model.entry_listed[index]))
        begin
          turn_unlinks++;
        end
        turn_inserts += model.pending_counter - inserts_before;

        // Note a key that moved to another class
        key_after = model.open[offered.slot] ? model.length_of[offered.slot] - model.grant_of[offered.slot] : 0;
        if (key_before > 0 && key_after > 0 &&
            class_of(key_before, offered.slot, model.classes) != class_of(key_after, offered.slot, model.classes)) begin
          if (turn_crossings.size() == 0) begin
            turn_crossing_text = $sformatf("slot %0d from class %0d to %0d", offered.slot,
                                           class_of(key_before, offered.slot, model.classes),
                                           class_of(key_after, offered.slot, model.classes));
          end
          turn_crossings.push_back(headers_accepted);
        end
      end
      headers_accepted++;
      if (bus.hdr_data[85]) begin
        flagged_accepted++;
      end
      accept_log.push_back(bus.cycle);
      last_activity = bus.cycle;
      if (result.outcome == OUTCOME_UNCERTAIN) begin
        fail($sformatf("testbench sent a packet of uncertain outcome on slot %0d", result.slot));
      end
      if (model.strict && model.internal_possible() && offers.size() > 0 && !race_ok) begin
        model.note_ambiguity("internal event possible while more headers follow");
      end

      // Let the refill search finish its walk before the packet source goes on
      // Senders in turn pause only where an internal event may come, so
      // that their evictions meet back to back as in a directed stream.
      if (model.strict && generating &&
          (model.internal_possible() || (!traffic.in_turn && model.structure_changed && model.any_pending()))) begin
        generation_paused = generating;
      end
      model.structure_changed = 0;
    endfunction

    function void take_grant();
      string text;
      grant_t expected;
      grant_t seen;
      bit had_expected;
      int latency;
      if (model.strict && model.grant_expect.size() == 0) begin
        model.settle(-1);
      end
      text = model.grant_seen(bus.gnt_data, gnt_first_index, expected, had_expected);
      if (text != "") begin
        fail(text);
        if (model.strict && error_count <= 2) begin
          progress({"model's active set after the grant:", model.set_text()});
        end
      end
      seen = grant_unpack(bus.gnt_data);
      traffic.on_grant(seen.slot, seen.offset);
      grants_seen++;
      last_activity = bus.cycle;
      if (had_expected && expected.cycle > 0) begin
        latency = int'(gnt_first_cycle - expected.cycle);
        latency_count++;
        latency_sum += latency;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    endfunction

    function void take_completion();
      string text;
      text = model.completion_seen(bus.cpl_data);
      if (text != "") begin
        fail(text);
      end
      completions_seen++;
      last_activity = bus.cycle;
    endfunction

    // Core side: reset states, transfers, header source and ready inputs
    task core_side();
      bit header_transfer;
      bit grant_transfer;
      bit completion_transfer;
      header_t next;
      string note;
      forever begin
        @(posedge bus.clk);
        header_transfer = bus.hdr_valid && bus.hdr_ready;
        grant_transfer = bus.gnt_valid && bus.gnt_ready;
        completion_transfer = bus.cpl_valid && bus.cpl_ready;

        // Judge outputs once reset has acted
        if (core_state != CORE_UNKNOWN && $isunknown({bus.hdr_ready, bus.gnt_valid, bus.cpl_valid})) begin
          fail("unknown value on hdr_ready, gnt_valid or cpl_valid");
        end

        // Leave the SRAM clear when hdr_ready rises
        if (core_state == CORE_CLEAR) begin
          if (bus.hdr_ready) begin
            core_state = CORE_RUN;
            clear_length = clear_edges;
            if (clear_length < CLEAR_CYCLES) begin
              fail($sformatf("hdr_ready rose %0d cycles after rst_n, before the SRAM clear", clear_length));
            end
          end else begin
            clear_edges++;
          end
        end

        // Hold outputs low in reset and in the clear
        if (core_state == CORE_RESET && (bus.hdr_ready || bus.gnt_valid || bus.cpl_valid)) begin
          fail("hdr_ready, gnt_valid or cpl_valid high during rst_n");
        end
        if (core_state == CORE_CLEAR && (bus.gnt_valid || bus.cpl_valid)) begin
          fail("gnt_valid or cpl_valid high during the SRAM clear");
        end

        // Take transfers
        if (core_state == CORE_RUN) begin
          if (header_transfer) begin
            take_header();
          end
          if (bus.gnt_valid) begin
            if ($isunknown(bus.gnt_data)) begin
              fail("unknown value on gnt_data while gnt_valid is high");
            end
            if (!gnt_pending) begin
              gnt_pending = 1;
              gnt_first_cycle = bus.cycle;
            gnt_first_index = model.header_index;
              gnt_pending_data = bus.gnt_data;
            end else if (bus.gnt_data !== gnt_pending_data) begin
              fail("gnt_data changed before its transfer");
            end
            if (bus.gnt_ready) begin
              take_grant();
              gnt_pending = 0;
            end
          end else if (gnt_pending) begin
            fail("gnt_valid fell before its transfer");
            gnt_pending = 0;
          end
          if (bus.cpl_valid) begin
            if ($isunknown(bus.cpl_data)) begin
              fail("unknown value on cpl_data while cpl_valid is high");
            end
            if (!cpl_pending) begin
              cpl_pending = 1;
              cpl_pending_data = bus.cpl_data;
            end else if (bus.cpl_data !== cpl_pending_data) begin
              fail("cpl_data changed before its transfer");
            end
            if (bus.cpl_ready) begin
              take_completion();
              cpl_pending = 0;
            end
          end else if (cpl_pending) begin
            fail("cpl_valid fell before its transfer");
            cpl_pending = 0;
          end
          if (bus.hdr_valid && !bus.hdr_ready) begin
            backpressure_cycles++;
            backpressure_run++;
            if (backpressure_run > backpressure_longest) begin
              backpressure_longest = backpressure_run;
            end
            if (!bus.gnt_ready || !bus.cpl_ready) begin
              stalled_by_output++;
            end
          end else begin
            backpressure_run = 0;
          end
          if (!bus.gnt_ready) begin
            gnt_low_cycles++;
          end
          if (!bus.cpl_ready) begin
            cpl_low_cycles++;
          end
        end

        // Follow rst_n
        if (!bus.rst_n) begin
          if (core_state != CORE_RESET) begin
            core_state = CORE_RESET;
            reset_edges = 0;
            on_core_reset();
            header_transfer = 0;
          end
          reset_edges++;
        end else if (core_state == CORE_RESET) begin
          core_state = CORE_CLEAR;
          clear_edges = 1;
        end

        // Offer the next header
        if (header_transfer || !bus.hdr_valid) begin
          if (offers.size() > 0 && offers[0].earliest <= bus.cycle) begin
            bus.hdr_data <= offers[0].data;
            bus.hdr_valid <= 1;
            void'(offers.pop_front());
          end else if (generating && !generation_paused && core_state != CORE_RESET && traffic.next_header(next)) begin
            bus.hdr_data <= header_pack(next);
            bus.hdr_valid <= 1;
          end else begin
            bus.hdr_data <= {random.next(), random.next()};
            bus.hdr_valid <= 0;
            if (generating && !generation_paused && core_state == CORE_RUN) begin
              starved_cycles++;
            end
          end
        end
        if (!bus.rst_n && core_state == CORE_RESET && reset_edges == 1) begin
          bus.hdr_valid <= 0;
        end

        // Drive the ready inputs
        bus.gnt_ready <= next_ready(gnt_high_percent, gnt_stretch_min, gnt_stretch_max, gnt_stretch_left, bus.gnt_ready);
        bus.cpl_ready <= next_ready(cpl_high_percent, cpl_stretch_min, cpl_stretch_max, cpl_stretch_left, bus.cpl_ready);

        // Report cases outside the specified behaviour
        while (model.ambiguity.size() > 0) begin
          note = model.ambiguity.pop_front();
          if (!(equal_keys_ordered && note.substr(0, 9) == "equal keys")) begin
            fail({"directed case left the specified behaviour: ", note});
          end
        end
      end
    endtask

    // AXI side: reset and response checks
    task axi_side();

      forever begin
        @(posedge bus.axi_clk);
        if (axi_state != CORE_UNKNOWN &&
            $isunknown({bus.axi_awready, bus.axi_wready, bus.axi_bvalid, bus.axi_arready, bus.axi_rvalid})) begin
          fail("unknown value on an AXI ready or valid output");
        end
        if (axi_state == CORE_RESET && (bus.axi_awready || bus.axi_wready || bus.axi_bvalid || bus.axi_arready || bus.axi_rvalid)) begin
          fail("AXI ready or valid output high during axi_rst_n");
        end
        if (axi_state == CORE_RUN) begin
          if (bus.axi_bvalid) begin
            if (b_pending && bus.axi_bresp !== b_pending_resp) begin
              fail("axi_bresp changed before its transfer");
            end
            b_pending = !bus.axi_bready;
            b_pending_resp = bus.axi_bresp;
          end else if (b_pending) begin
            fail("axi_bvalid fell before its transfer");
            b_pending = 0;
          end
          if (bus.axi_rvalid) begin
            if (r_pending && {bus.axi_rresp, bus.axi_rdata} !== r_pending_data) begin
              fail("axi_rdata or axi_rresp changed before its transfer");
            end
            r_pending = !bus.axi_rready;
            r_pending_data = {bus.axi_rresp, bus.axi_rdata};
          end else if (r_pending) begin
            fail("axi_rvalid fell before its transfer");
            r_pending = 0;
          end
        end
        if (!bus.axi_rst_n) begin
          axi_state = CORE_RESET;
          b_pending = 0;
          r_pending = 0;
        end else if (axi_state == CORE_RESET) begin
          axi_state = CORE_RUN;
        end
      end
    endtask

    // Waiting

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    task wait_axi_cycles(int count);
      repeat (count) @(posedge bus.axi_clk);
    endtask

    // Wait until the core runs after a reset
    task wait_core_ready();
      longint start;
      start = bus.cycle;
      while (core_state != CORE_RUN) begin
        @(posedge bus.clk);
        if (bus.cycle - start > 4000) begin
          fail("hdr_ready never rose after the reset");
          return;
        end
      end
    endtask

    // Wait until every header offered was taken
    task wait_offers(int limit = 20000);
      longint start;
      start = bus.cycle;
      while (offers.size() > 0 || bus.hdr_valid) begin
        @(posedge bus.clk);
        if (bus.cycle - start > limit) begin
          fail($sformatf("headers not taken within %0d cycles", limit));
          return;
        end
      end
    endtask

    // Wait for a stretch without any transfer
    task wait_quiet(int quiet, int limit = 20000);
      longint start;
      start = bus.cycle;
      last_activity = bus.cycle;
      while (bus.cycle - last_activity < quiet) begin
        @(posedge bus.clk);
        if (bus.cycle - start > limit) begin
          fail($sformatf("outputs still active after %0d cycles", limit));
          return;
        end
      end
    endtask

    // Let every event and internal event finish, and check that nothing is owed.
    // After an internal event the outputs must stay quiet for walk_quiet
    // cycles, long enough for the walks of the refill search that follow.
    task quiesce(int quiet = 40, int walk_quiet = 200);
      int internal_count;
      longint start;
      wait_offers();
      wait_quiet(quiet);
      if (model.strict) begin
        internal_count = model.refills + model.regrants;
        model.settle(-1);

        // A refill search may walk up to 2,047 messages first
        if (model.refills + model.regrants != internal_count) begin
          start = bus.cycle;
          while (model.grant_expect.size() > 0 && bus.cycle - start < 5000) begin
            @(posedge bus.clk);
          end
          wait_quiet(walk_quiet);
        end
        while (model.grant_expect.size() > 0) begin
          fail($sformatf("expected grant not seen (%s)", grant_text(model.grant_expect.pop_front())));
        end
      end
      while (model.completion_expect.size() > 0) begin
        fail($sformatf("expected completion not seen (%s)", completion_text(model.completion_expect.pop_front())));
      end
      model.settle_config();
    endtask

    // AXI4-Lite master

    task axi_write(input int address, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] response,
                             input bit aligned = 0, input bit to_model = 0);
      bit address_done;
      bit data_done;
      int waited;
      if (!aligned) begin
        @(posedge bus.axi_clk);
      end
      bus.axi_awaddr <= address[11:0];
      bus.axi_awvalid <= 1;
      bus.axi_wdata <= data;
      bus.axi_wstrb <= strobe;
      bus.axi_wvalid <= 1;
      bus.axi_bready <= 0;
      address_done = 0;
      data_done = 0;
      waited = 0;
      response = RESP_ABORTED;
      while (!(address_done && data_done)) begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          bus.axi_awvalid <= 0;
          bus.axi_wvalid <= 0;
          return;
        end
        if (bus.axi_awvalid && bus.axi_awready) begin
          address_done = 1;
          bus.axi_awvalid <= 0;
          bus.axi_awaddr <= random.next();
        end
        if (bus.axi_wvalid && bus.axi_wready) begin
          data_done = 1;
          bus.axi_wvalid <= 0;
          bus.axi_wdata <= random.next();
        end
        if (bus.axi_bvalid && !(address_done && data_done)) begin
          fail("axi_bvalid before the write address and data were taken");
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI write to %03h not taken", address));
          return;
        end
      end
      last_write_taken = bus.cycle;

      // Let the model see the write as soon as the core can act on it
      if (to_model) begin
        model.write_register(address, data, strobe);
      end
      repeat (random.below(3)) begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          return;
        end
      end
      bus.axi_bready <= 1;
      waited = 0;
      do begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          bus.axi_bready <= 0;
          return;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI write to %03h got no response", address));
          bus.axi_bready <= 0;
          return;
        end
      end while (!(bus.axi_bvalid && bus.axi_bready));
      response = bus.axi_bresp;
      bus.axi_bready <= 0;
    endtask

    task axi_read(input int address, output bit [31:0] data, output bit [1:0] response,
                            input bit aligned = 0);
      int waited;
      if (!aligned) begin
        @(posedge bus.axi_clk);
      end
      bus.axi_araddr <= address[11:0];
      bus.axi_arvalid <= 1;
      bus.axi_rready <= 0;
      waited = 0;
      response = RESP_ABORTED;
      data = 0;
      do begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          bus.axi_arvalid <= 0;
          return;
        end
        if (bus.axi_rvalid) begin
          fail("axi_rvalid before the read address was taken");
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI read of %03h not taken", address));
          bus.axi_arvalid <= 0;
          return;
        end
      end while (!(bus.axi_arvalid && bus.axi_arready));
      bus.axi_arvalid <= 0;
      bus.axi_araddr <= random.next();
      repeat (random.below(3)) begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          return;
        end
      end
      bus.axi_rready <= 1;
      waited = 0;
      do begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          bus.axi_rready <= 0;
          return;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI read of %03h got no response", address));
          bus.axi_rready <= 0;
          return;
        end
      end while (!(bus.axi_rvalid && bus.axi_rready));
      data = bus.axi_rdata;
      response = bus.axi_rresp;
      bus.axi_rready <= 0;
    endtask

    // Register access with checks

    task write_register(int address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit [1:0] response;
      axi_write(address, data, strobe, response, 0, 1);
      if (response != RESP_OKAY) begin
        fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
      end
    endtask

    // Abort a message through ABORT; the model acts when the write is taken
    task abort_message(int slot, int sender);
      write_register(REG_ABORT, (sender << 11) | slot);
    endtask

    task read_register(int address, output bit [31:0] data);
      bit [1:0] response;
      axi_read(address, data, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("read of %03h answered %0d", address, response));
      end
    endtask

    // Read a register and compare it with the model where the model knows it
    task check_register(int address);
      bit [31:0] data;
      bit [31:0] want;
      bit exact;
      read_register(address, data);
      want = model.read_expect(address, exact);
      if (address == REG_STATUS) begin
        if (data[0] !== 1'b1 || data[31:12] != 0 || data[7:1] != 0 || data[11:8] > SET_SIZE) begin
          fail($sformatf("STATUS reads %08h", data));
        end
      end
      if (exact && data !== want) begin
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, want));
      end
    endtask

    // Compare every counter and status register with the model
    task check_counters();
      check_register(REG_STATUS);
      check_register(REG_TOTAL_OUTSTANDING);
      check_register(REG_DELAY_ESTIMATE);
      check_register(REG_HEADERS);
      check_register(REG_UNSCHEDULED);
      check_register(REG_GRANTS);
      check_register(REG_COMPLETIONS);
      check_register(REG_DUPLICATES);
      check_register(REG_WINDOW_DROPS);
      check_register(REG_PROTOCOL_ERRORS);
    endtask

    // Headers

    function header_t packet(int slot, int sender, int offset, int length, int message_length);
      header_t h;
      h.slot = slot;
      h.sender = sender;
      h.offset = offset;
      h.length = length;
      h.message_length = message_length;
      h.flags = random.below(256);
      h.reserved = {random.next(), random.next()};
      return h;
    endfunction

    function void send_at(header_t h, longint earliest);
      offer_t offer;
      offer.data = header_pack(h);
      offer.earliest = earliest;
      offers.push_back(offer);
    endfunction

    function void send(header_t h);
      send_at(h, bus.cycle);
    endfunction

    // Packet of the unreceived bytes from the receive offset, within the grant
    function bit next_unreceived(int slot, int limit_bytes, output header_t h);
      int length;
      int limit;
      int base;
      int first;
      int last;
      length = model.length_of[slot];
      limit = min_int(length, model.grant_of[slot]);
      base = model.recv_of[slot] / SEGMENT;
      first = -1;
      for (int i = 0; i <= 32; i++) begin
        if (base + i < (length + SEGMENT - 1) / SEGMENT) begin
          if (i == 0 || !model.bitmap_of[slot][i - 1]) begin
            if (first < 0) begin
              first = base + i;
            end
            last = base + i;
          end else if (first >= 0) begin
            break;
          end
          if (first >= 0 && ((last + 1) - first) * SEGMENT >= limit_bytes) begin
            break;
          end
        end
      end
      if (first < 0) begin
        return 0;
      end
      while (last >= first && min_int(length, (last + 1) * SEGMENT) > limit) begin
        last--;
      end
      if (last < first) begin
        return 0;
      end
      h = packet(slot, model.sender_of[slot], first * SEGMENT, min_int(length, (last + 1) * SEGMENT) - first * SEGMENT,
                 length);
      return 1;
    endfunction

    // Send every missing byte of every open message
    task drain(int packet_bytes = 4096, int limit = 200000);
      header_t h;
      longint start;
      int sent;
      bit keep_strict;
      quiesce();
      keep_strict = model.strict;
      model.strict = 0;
      start = bus.cycle;
      while (model.open_count() > 0) begin
        sent = 0;
        foreach (model.open_slots[slot]) begin
          if (next_unreceived(slot, packet_bytes, h)) begin
            send(h);
            sent++;
          end
        end
        wait_offers();
        wait_cycles(sent > 0 ? 8 : 20);
        if (bus.cycle - start > limit) begin
          fail($sformatf("%0d messages still open after %0d cycles of drain", model.open_count(), limit));
          break;
        end
      end
      quiesce();
      model.strict = keep_strict;
      model.clear_active();
    endtask

    // Let the packet source run, settling the model wherever an internal event may come
    task run_traffic(int cycles);
      longint stop;
      stop = bus.cycle + cycles;
      while (bus.cycle < stop) begin
        @(posedge bus.clk);
        if (generation_paused) begin
          quiesce();
          generation_paused = 0;
        end
      end
    endtask

    // Let the packet source finish its messages
    task drain_traffic(int limit = 200000);
      longint start;
      traffic.opening = 0;
      start = bus.cycle;
      while (traffic.live_count() > 0) begin
        run_traffic(16);
        if (bus.cycle - start > limit) begin
          fail($sformatf("%0d messages of the packet source unfinished after %0d cycles", traffic.live_count(), limit));
          break;
        end
      end
      generating = 0;
      drain();
    endtask

    // With nothing open, check the idle state and that headers cause no internal event
    task check_idle_state();
      bit [31:0] status;
      bit [31:0] internal_old;
      bit [31:0] internal_new;
      header_t h;
      int slot;
      if (model.open_count() != 0) begin
        fail($sformatf("%0d messages open before the idle check", model.open_count()));
        return;
      end
      check_register(REG_TOTAL_OUTSTANDING);
      read_register(REG_STATUS, status);
      if (status[11:8] != 0) begin
        fail($sformatf("STATUS shows %0d active entries with no message open", status[11:8]));
      end
      read_register(REG_INTERNAL_EVENTS, internal_old);
      for (int i = 0; i < 48; i++) begin
        slot = random.below(SLOTS);
        h = packet(slot, random.below(SENDERS), 0, SEGMENT, random.range(1, SEGMENT));
        h.length = h.message_length;
        send(h);
      end
      quiesce();
      read_register(REG_INTERNAL_EVENTS, internal_new);
      if (internal_new != internal_old) begin
        fail($sformatf("INTERNAL_EVENTS rose from %0d to %0d with no message waiting", internal_old, internal_new));
      end
      check_counters();
    endtask

    // Resets

    // Both resets at their minimum lengths from the start
    task reset_start();
      bus.rst_n = 0;
      bus.axi_rst_n = 0;
      for (int i = 0; i < CORE_RESET_CYCLES; i++) begin
        @(posedge bus.clk);
        if (i == 2 * AXI_RESET_CYCLES - 2) begin
          bus.axi_rst_n <= 1;
        end
      end
      bus.rst_n <= 1;
      wait_core_ready();
      progress($sformatf("both resets at minimum length, SRAM clear took %0d cycles", clear_length));
      $display("FIGURE clear_cycles %0d", clear_length);
    endtask

    // Core reset for a number of clk cycles, starting after the next edge
    task core_reset(int cycles);
      bus.rst_n <= 0;
      repeat (cycles) @(posedge bus.clk);
      bus.rst_n <= 1;
    endtask

    // AXI reset for a number of axi_clk cycles, starting after the next axi_clk edge
    task axi_reset(int cycles);
      @(posedge bus.axi_clk);
      bus.axi_rst_n <= 0;
      bus.axi_awvalid <= 0;
      bus.axi_wvalid <= 0;
      bus.axi_arvalid <= 0;
      bus.axi_bready <= 0;
      bus.axi_rready <= 0;
      repeat (cycles) @(posedge bus.axi_clk);
      bus.axi_rst_n <= 1;
    endtask

    // Figures

    function void print_rate(string name, longint headers, longint cycles);
      real rate;
      rate = (cycles > 0) ? (real'(headers) * 1000.0) / (real'(cycles) * period_ns) : 0.0;
      $display("FIGURE %s %0.1f", name, rate);
      progress($sformatf("%0d headers in %0d cycles, %0.3f per cycle", headers, cycles,
                         (cycles > 0) ? real'(headers) / real'(cycles) : 0.0));
    endfunction

    `include "gs_bench_tests.svh"

    function new(virtual gs_bench_if bus_in);
      bus = bus_in;
    endfunction

    // Main sequence
    task run();
      error_count = 0;
      first_error = "";
      finishing = 0;
      watchdog_cycles = 400000;
      watchdog_start = 0;
      core_state = CORE_UNKNOWN;
      axi_state = CORE_UNKNOWN;
      reset_edges = 0;
      clear_edges = 0;
      clear_length = 0;
      core_resets = 0;
      offers.delete();
      generating = 0;
      generation_paused = 0;
      race_ok = 0;
      equal_keys_ordered = 0;
      headers_accepted = 0;
      flagged_accepted = 0;
      accept_log.delete();
      last_activity = 0;
      starved_cycles = 0;
      backpressure_cycles = 0;
      backpressure_run = 0;
      backpressure_longest = 0;
      turn_watch = 0;
      gnt_pending = 0;
      gnt_first_cycle = 0;
      gnt_first_index = 0;
      gnt_pending_data = 0;
      cpl_pending = 0;
      cpl_pending_data = 0;
      grants_seen = 0;
      completions_seen = 0;
      latency_max = 0;
      latency_count = 0;
      latency_sum = 0;
      gnt_high_percent = 100;
      gnt_stretch_min = 1;
      gnt_stretch_max = 1;
      gnt_stretch_left = 0;
      cpl_high_percent = 100;
      cpl_stretch_min = 1;
      cpl_stretch_max = 1;
      cpl_stretch_left = 0;
      gnt_low_cycles = 0;
      cpl_low_cycles = 0;
      stalled_by_output = 0;
      b_pending = 0;
      b_pending_resp = 0;
      r_pending = 0;
      r_pending_data = 0;
      last_write_taken = 0;
      watch_slot = -1;
      watch_at = -1;

      // Create the model and the packet source
      read_plusargs();
      random = new(longint'(seed));
      model = new();
      if (classes != 32 && classes != 64 && classes != 128) begin
        fail($sformatf("+classes=%0d is not 32, 64 or 128", classes));
      end
      model.classes = classes;
      traffic = new(random);
      progress($sformatf("seed %0d, clk period %0.4f ns, %0d classes", seed, period_ns, classes));
      fork
        core_side();
        axi_side();
        watchdog();
      join_none

      reset_start();
      foreach (test_names[index]) begin
        if (index > 0) begin
          progress($sformatf("core reset before test %s", test_names[index]));
          core_reset(CORE_RESET_CYCLES);
          after_core_reset(1);
          start_test();
        end
        run_test(test_names[index]);
      end
      progress($sformatf("%0d headers, %0d grants, %0d completions, %0d core resets", headers_accepted, grants_seen,
                         completions_seen, core_resets));
      progress($sformatf("gnt_ready low for %0d cycles, cpl_ready low for %0d cycles", gnt_low_cycles, cpl_low_cycles));
      finish_bench();
    endtask

    // Give a test the bench state of a run's start
    // Only what the block keeps through its core reset may then differ
    // from a run in which the test comes first.
    function void start_test();
      model.strict = 0;
      traffic = new(random);
      generating = 0;
      generation_paused = 0;
      race_ok = 0;
      equal_keys_ordered = 0;
      turn_watch = 0;
      latency_max = 0;
      latency_count = 0;
      latency_sum = 0;
      watchdog_start = bus.cycle;
    endfunction

    // Run one test by name
    task run_test(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "one_sender": test_one_sender();
        "one_message": test_one_message();
        "forwarding": test_forwarding();
        "races": test_races();
        "list_queue": test_list_queue();
        "backpressure": test_backpressure();
        "errors": test_errors();
        "resets": test_resets();
        "holds": test_holds();
        "failed_senders": test_failed_senders();
        "aborts": test_aborts();
        "abort_resets": test_abort_resets();
        "unscheduled": test_unscheduled();
        "refill_member": test_refill_member();
        "rank7_churn": test_rank7_churn();
        "rank7_pairs": test_rank7_pairs();
        "rank7_rotation": test_rank7_rotation();
        "rank7_turns": test_rank7_turns();
        "refill_walk_inserts": test_refill_walk_inserts();
        "regrant_cap": test_regrant_cap();
        "listed_last_grant": test_listed_last_grant();
        "rank7_small_keys": test_rank7_small_keys();
        "rank7_small_turns": test_rank7_small_turns();
        "rank7_incast": test_rank7_incast();
        "rank7_incast_wide": test_rank7_incast_wide();
        "last_grants": test_last_grants();
        "rank7_crossings": test_rank7_crossings();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
