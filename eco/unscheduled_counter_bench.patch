# Release 1.2: the unscheduled-flag counter, bench part
# make applies it with patch -p1 after the RTL part, to the copy of tb/, model/
# and design.json in the level's build folder; tb/ and model/ stay as released.
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,11 +71,11 @@
       "+test=forwarding",
       "+test=list_queue",
       "+test=backpressure",
-      "+test=resets,abort_resets +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=unscheduled,resets,abort_resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=holds,errors",
       "+test=backpressure +seed=2",
       "+test=failed_senders,aborts",
-      "+test=errors,holds,failed_senders,races,latency,abort_resets,aborts,resets,one_message,forwarding,list_queue,backpressure,one_sender,errors"
+      "+test=errors,holds,failed_senders,races,latency,abort_resets,aborts,resets,one_message,forwarding,list_queue,backpressure,one_sender,errors,unscheduled"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/gs_model_pkg.sv b/model/gs_model_pkg.sv
--- a/model/gs_model_pkg.sv
+++ b/model/gs_model_pkg.sv
@@ -29,8 +29,9 @@
   localparam int REG_PROTOCOL_ERRORS = 'h054;
   localparam int REG_STALL_CYCLES = 'h058;
   localparam int REG_INTERNAL_EVENTS = 'h05C;
+  localparam int REG_UNSCHEDULED = 'h060;
 
-  localparam bit [31:0] ID_VALUE = 32'h4D475301;
+  localparam bit [31:0] ID_VALUE = 32'h4D475302;
 
   // Event kinds at E4
   localparam int KIND_HEADER = 0;
@@ -203,6 +204,11 @@
     return (total * 41) >>> 12;
   endfunction
 
+  // Counter as read, held at its maximum
+  function automatic bit [31:0] counter_read(longint count);
+    return (count > longint'(32'hFFFFFFFF)) ? 32'hFFFFFFFF : count[31:0];
+  endfunction
+
   class gs_model;
 
     // Configuration
@@ -240,6 +246,7 @@
     longint duplicates;
     longint window_drops;
     longint protocol_errors;
+    longint unscheduled;
 
     completion_t completion_expect[$];
 
@@ -351,6 +358,7 @@
       duplicates = 0;
       window_drops = 0;
       protocol_errors = 0;
+      unscheduled = 0;
     endfunction
 
     // Forget older configuration once no decision can still use it
@@ -409,6 +417,7 @@
         REG_DUPLICATES: duplicates = 0;
         REG_WINDOW_DROPS: window_drops = 0;
         REG_PROTOCOL_ERRORS: protocol_errors = 0;
+        REG_UNSCHEDULED: unscheduled = 0;
         REG_ABORT: begin
           abort_value = value[20:0];
           void'(abort(int'(value[10:0]), int'(value[20:11])));
@@ -457,12 +466,13 @@
           exact = (delay_of(total) < 65536);
           return delay_of(total);
         end
-        REG_HEADERS: return headers;
-        REG_GRANTS: return grants;
-        REG_COMPLETIONS: return completions;
-        REG_DUPLICATES: return duplicates;
-        REG_WINDOW_DROPS: return window_drops;
-        REG_PROTOCOL_ERRORS: return protocol_errors;
+        REG_HEADERS: return counter_read(headers);
+        REG_GRANTS: return counter_read(grants);
+        REG_COMPLETIONS: return counter_read(completions);
+        REG_DUPLICATES: return counter_read(duplicates);
+        REG_WINDOW_DROPS: return counter_read(window_drops);
+        REG_PROTOCOL_ERRORS: return counter_read(protocol_errors);
+        REG_UNSCHEDULED: return counter_read(unscheduled);
         REG_STALL_CYCLES, REG_INTERNAL_EVENTS: begin
           exact = 0;
           return 0;
@@ -495,6 +505,11 @@
       h = header_unpack(data);
       headers++;
       header_index++;
+
+      // Count flags bit 0 with every header event
+      if (h.flags[0]) begin
+        unscheduled++;
+      end
       result.outcome = OUTCOME_ACCEPTED;
       result.slot = h.slot;
       result.accepted = 0;
diff -ruN a/tb/gs_bench_pkg.sv b/tb/gs_bench_pkg.sv
--- a/tb/gs_bench_pkg.sv
+++ b/tb/gs_bench_pkg.sv
@@ -67,6 +67,7 @@
     // Set where a directed case has the same outcome whichever comes first
     bit race_ok;
     longint headers_accepted;
+    longint flagged_accepted;
     longint accept_log[$];
     longint last_activity;
     longint starved_cycles;
@@ -209,6 +210,9 @@
       header_result_t result;
       result = model.header(bus.hdr_data, bus.cycle);
       headers_accepted++;
+      if (bus.hdr_data[85]) begin
+        flagged_accepted++;
+      end
       accept_log.push_back(bus.cycle);
       last_activity = bus.cycle;
       if (result.outcome == OUTCOME_UNCERTAIN) begin
@@ -709,6 +713,7 @@
       check_register(REG_TOTAL_OUTSTANDING);
       check_register(REG_DELAY_ESTIMATE);
       check_register(REG_HEADERS);
+      check_register(REG_UNSCHEDULED);
       check_register(REG_GRANTS);
       check_register(REG_COMPLETIONS);
       check_register(REG_DUPLICATES);
@@ -943,6 +948,7 @@
       generation_paused = 0;
       race_ok = 0;
       headers_accepted = 0;
+      flagged_accepted = 0;
       accept_log.delete();
       last_activity = 0;
       starved_cycles = 0;
@@ -1036,6 +1042,7 @@
         "failed_senders": test_failed_senders();
         "aborts": test_aborts();
         "abort_resets": test_abort_resets();
+        "unscheduled": test_unscheduled();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
diff -ruN a/tb/gs_bench_tests.svh b/tb/gs_bench_tests.svh
--- a/tb/gs_bench_tests.svh
+++ b/tb/gs_bench_tests.svh
@@ -40,6 +40,7 @@
       bit [31:0] internal;
       longint start_cycle;
       longint start_headers;
+      longint start_flagged;
       longint start_starved;
       longint start_backpressure;
       longint cycles;
@@ -69,6 +70,7 @@
       write_register(REG_INTERNAL_EVENTS, 0);
       start_cycle = bus.cycle;
       start_headers = headers_accepted;
+      start_flagged = flagged_accepted;
       start_starved = starved_cycles;
       start_backpressure = backpressure_cycles;
       for (int i = 0; i < window / 2000; i++) begin
@@ -92,6 +94,15 @@
         fail($sformatf("%0d internal events took header cycles in %0d cycles", internal, cycles));
       end
 
+      // Mix headers with and without flags bit 0
+      progress($sformatf("%0d of the %0d measured headers have flags bit 0 set", flagged_accepted - start_flagged,
+                         headers));
+      if ((flagged_accepted - start_flagged) * 10 < headers * 4 || (flagged_accepted - start_flagged) * 10 > headers * 6)
+      begin
+        fail($sformatf("%0d of %0d measured headers have flags bit 0 set, not about half", flagged_accepted - start_flagged,
+                       headers));
+      end
+
       // Finish every message
       set_ready_patterns(100, 1, 1, 100, 1, 1);
       drain_traffic();
@@ -104,12 +115,12 @@
     task test_registers();
       bit [31:0] data;
       bit [1:0] response;
-      int unlisted[6] = '{'h028, 'h03C, 'h060, 'h100, 'h7FC, 'hFFC};
+      int unlisted[6] = '{'h028, 'h03C, 'h064, 'h100, 'h7FC, 'hFFC};
       int config_registers[6] = '{REG_ID, REG_CONTROL, REG_UNSCHED_BYTES, REG_GRANT_WINDOW, REG_SENDER_CAP,
                                    REG_DELAY_LIMIT};
-      int status_registers[11] = '{REG_STATUS, REG_TOTAL_OUTSTANDING, REG_DELAY_ESTIMATE, REG_HEADERS, REG_GRANTS,
+      int status_registers[12] = '{REG_STATUS, REG_TOTAL_OUTSTANDING, REG_DELAY_ESTIMATE, REG_HEADERS, REG_GRANTS,
                                     REG_COMPLETIONS, REG_DUPLICATES, REG_WINDOW_DROPS, REG_PROTOCOL_ERRORS,
-                                    REG_STALL_CYCLES, REG_INTERNAL_EVENTS};
+                                    REG_STALL_CYCLES, REG_INTERNAL_EVENTS, REG_UNSCHEDULED};
 
       // Read the reset values
       progress("register reset values");
@@ -215,8 +226,8 @@
 
     // Clear every counter by a write and check it
     task check_counter_clears();
-      int counters[6] = '{REG_HEADERS, REG_GRANTS, REG_COMPLETIONS, REG_DUPLICATES, REG_WINDOW_DROPS,
-                           REG_PROTOCOL_ERRORS};
+      int counters[7] = '{REG_HEADERS, REG_GRANTS, REG_COMPLETIONS, REG_DUPLICATES, REG_WINDOW_DROPS,
+                           REG_PROTOCOL_ERRORS, REG_UNSCHEDULED};
       bit [31:0] data;
       check_counters();
       foreach (counters[i]) begin
@@ -2157,3 +2168,5 @@
     endtask
 
     `include "gs_bench_abort_tests.svh"
+
+    `include "gs_bench_unscheduled_tests.svh"
diff -ruN a/tb/gs_bench_unscheduled_tests.svh b/tb/gs_bench_unscheduled_tests.svh
--- a/tb/gs_bench_unscheduled_tests.svh
+++ b/tb/gs_bench_unscheduled_tests.svh
@@ -0,0 +1,385 @@
+// UNSCHEDULED counter runs
+
+    localparam bit [31:0] UNSCHEDULED_ID = 32'h4D475302;
+    localparam int CLEAR_STREAM = 48;
+    localparam int CLEAR_SENDER = 900;
+
+    // Flags bit 0 along a clearing stream, in runs of one and two, so that
+    // the clearing cycle meets flagged and unflagged headers within a few shifts
+    localparam bit CLEAR_PATTERN[6] = '{1, 1, 0, 1, 0, 0};
+
+    // Headers that a part sent, and those with flags bit 0 set
+    longint part_headers;
+    longint part_flagged;
+
+    // Send a header with given flags and count it for the part
+    function void send_counted(header_t h, int flags);
+      h.flags = flags;
+      send(h);
+      part_headers++;
+      part_flagged += flags & 1;
+    endfunction
+
+    // Clear both counters and start the part's own count
+    task start_part();
+      write_register(REG_HEADERS, random.next());
+      write_register(REG_UNSCHEDULED, random.next());
+      part_headers = 0;
+      part_flagged = 0;
+    endtask
+
+    // Compare HEADERS and UNSCHEDULED with the part's count and the model
+    task check_part(string what);
+      bit [31:0] headers;
+      bit [31:0] flagged;
+      read_register(REG_HEADERS, headers);
+      read_register(REG_UNSCHEDULED, flagged);
+      progress($sformatf("%s: HEADERS %0d, UNSCHEDULED %0d", what, headers, flagged));
+      if (headers != part_headers || flagged != part_flagged) begin
+        fail($sformatf("%s: HEADERS %0d and UNSCHEDULED %0d, sent %0d headers with %0d flagged", what, headers, flagged,
+                       part_headers, part_flagged));
+      end
+      check_register(REG_HEADERS);
+      check_register(REG_UNSCHEDULED);
+    endtask
+
+    // Protocol errors on a free slot, back to back, with flags bit 0 in a
+    // given pattern and the other flag bits at random
+    task flagged_burst(bit [7:0] pattern);
+      header_t h;
+      int slot;
+      slot = random.below(SLOTS);
+      while (model.open[slot]) begin
+        slot = random.below(SLOTS);
+      end
+      for (int i = 0; i < 8; i++) begin
+        h = packet(slot, 700 + i, 64, SEGMENT, 1000);
+        h.flags = (h.flags & 'hFE) | pattern[i];
+        send(h);
+      end
+      quiesce();
+    endtask
+
+    // ID and reset value
+
+    task unscheduled_id();
+      bit [31:0] data;
+      progress("ID and UNSCHEDULED after reset");
+      read_register(REG_ID, data);
+      if (data !== UNSCHEDULED_ID) begin
+        fail($sformatf("ID reads %08h, expected %08h", data, UNSCHEDULED_ID));
+      end
+      read_register(REG_UNSCHEDULED, data);
+      if (data !== 0) begin
+        fail($sformatf("UNSCHEDULED reads %08h after the core reset", data));
+      end
+      check_register(REG_ID);
+    endtask
+
+    // Flags over every header outcome
+
+    task unscheduled_flags();
+      bit used[int];
+      int flag_values[8] = '{'h01, 'h00, 'hFE, 'hFF, 'h80, 'h81, 'h7E, 'h03};
+      int slot[8];
+      int length[8];
+      int slot_free;
+
+      progress("flags bit 0 over every header outcome");
+      start_part();
+
+      // Open messages
+      for (int i = 0; i < 8; i++) begin
+        slot[i] = pick_slot(i, used);
+        length[i] = 30000 + 1000 * i + i;
+        send_counted(packet(slot[i], 500 + i, 0, SEGMENT, length[i]), flag_values[i]);
+        quiesce(20);
+      end
+      check_part("openings");
+
+      // Second packets with bit 0 inverted, duplicates and window drops
+      for (int i = 0; i < 8; i++) begin
+        send_counted(packet(slot[i], 500 + i, SEGMENT, SEGMENT, length[i]), flag_values[i] ^ 1);
+        quiesce(20);
+      end
+      for (int i = 0; i < 4; i++) begin
+        send_counted(packet(slot[i], 500 + i, 0, SEGMENT, length[i]), flag_values[i]);
+        quiesce(20);
+      end
+      for (int i = 4; i < 8; i++) begin
+        send_counted(packet(slot[i], 500 + i, model.recv_of[slot[i]] + 4096, SEGMENT, length[i]), flag_values[i]);
+        quiesce(20);
+      end
+      check_part("packets, duplicates and window drops");
+
+      // Protocol errors on a free slot and on open slots, back to back
+      slot_free = pick_slot(5, used);
+      for (int i = 0; i < 8; i++) begin
+        send_counted(packet(slot_free, 520, 64, SEGMENT, 1000), flag_values[i]);
+      end
+      send_counted(packet(slot[0], 599, model.recv_of[slot[0]], SEGMENT, length[0]), 'h01);
+      send_counted(packet(slot[1], 599, model.recv_of[slot[1]], SEGMENT, length[1]), 'h00);
+      quiesce();
+
+      // Single-packet messages back to back
+      for (int i = 0; i < 8; i++) begin
+        send_counted(packet(pick_slot(i, used), 530 + i, 0, 100, 100), flag_values[7 - i]);
+      end
+      quiesce();
+      check_part("protocol errors and single-packet messages");
+      drain();
+      check_counters();
+    endtask
+
+    // Clearing writes
+
+    task unscheduled_clears();
+      int strobes[6] = '{'h0, 'h1, 'h2, 'h4, 'h8, 'hF};
+      bit [31:0] values[3] = '{32'h0, 32'hFFFFFFFF, 32'h1};
+      bit [31:0] data;
+      bit [1:0] response;
+
+      // Any value and any strobes
+      progress("clearing writes of any value and strobes");
+      foreach (strobes[i]) begin
+        flagged_burst(8'b1011_0101);
+        read_register(REG_UNSCHEDULED, data);
+        if (data == 0) begin
+          fail("UNSCHEDULED reads 0 after flagged headers");
+        end
+        check_register(REG_UNSCHEDULED);
+        write_register(REG_UNSCHEDULED, values[i % 3], strobes[i]);
+        read_register(REG_UNSCHEDULED, data);
+        if (data !== 0) begin
+          fail($sformatf("UNSCHEDULED reads %0d after a write of %08h with strobes %h", data, values[i % 3], strobes[i]));
+        end
+        check_register(REG_HEADERS);
+      end
+
+      // Address bits 1:0 ignored
+      progress("UNSCHEDULED beside HEADERS and the unlisted address after it");
+      flagged_burst(8'b0110_1110);
+      check_register('h061);
+      check_register('h062);
+      check_register('h063);
+      write_register('h063, random.next(), 4'h2);
+      check_register(REG_UNSCHEDULED);
+
+      // A clear of HEADERS keeps UNSCHEDULED, and the reverse
+      flagged_burst(8'b1100_1001);
+      write_register(REG_HEADERS, random.next());
+      check_register(REG_HEADERS);
+      check_register(REG_UNSCHEDULED);
+      flagged_burst(8'b0011_0111);
+      write_register(REG_UNSCHEDULED, random.next());
+      check_register(REG_HEADERS);
+      check_register(REG_UNSCHEDULED);
+
+      // The next address stays unlisted
+      flagged_burst(8'b1111_0001);
+      axi_read('h064, data, response);
+      if (response != RESP_OKAY || data !== 0) begin
+        fail($sformatf("unlisted address 064 reads %08h, response %0d", data, response));
+      end
+      write_register('h064, 32'hFFFFFFFF);
+      check_counters();
+    endtask
+
+    // Clearing write in the cycle of a count
+
+    // Stream of single-packet messages, one header per cycle from a delay
+    // after an axi_clk edge, with a clearing write of one counter started 8
+    // axi_clk cycles after that edge. The model does not take the write, so
+    // the caller sets the cleared counter.
+    task clear_in_stream(int address, int delay, int slot[CLEAR_STREAM], int length[CLEAR_STREAM],
+                         output longint accepted[CLEAR_STREAM], output bit [31:0] value);
+      header_t h;
+      longint start;
+      longint first;
+      bit [1:0] response;
+      quiesce();
+      @(posedge bus.axi_clk);
+      start = bus.cycle;
+      first = headers_accepted;
+      for (int i = 0; i < CLEAR_STREAM; i++) begin
+        h = packet(slot[i], CLEAR_SENDER, 0, length[i], length[i]);
+        h.flags = (h.flags & 'hFE) | CLEAR_PATTERN[i % 6];
+        send_at(h, start + delay);
+      end
+      wait_axi_cycles(8);
+      axi_write(address, random.next(), random.below(16), response, 1, 0);
+      if (response != RESP_OKAY) begin
+        fail($sformatf("clearing write to %03h answered %0d", address, response));
+      end
+      quiesce();
+      for (int i = 0; i < CLEAR_STREAM; i++) begin
+        accepted[i] = (first + i < accept_log.size()) ? accept_log[first + i] - start : -1;
+      end
+      read_register(address, value);
+    endtask
+
+    // HEADERS counts every header of the stream and UNSCHEDULED those with
+    // flags bit 0, in the same cycle. With the same timing, a clear of
+    // HEADERS shows how many headers counted from the clearing cycle on, and
+    // UNSCHEDULED must then hold the flagged ones among those. Each shift of
+    // the stream moves the clearing cycle by one header.
+    task unscheduled_clear_race();
+      bit used[int];
+      int slot[CLEAR_STREAM];
+      int length[CLEAR_STREAM];
+      longint accepted_headers[CLEAR_STREAM];
+      longint accepted_flagged[CLEAR_STREAM];
+      bit [31:0] counted;
+      bit [31:0] last_counted;
+      bit [31:0] flagged;
+      int want;
+      bit clear_flagged;
+      bit clear_unflagged;
+
+      progress("clearing writes in the cycle of a count");
+      for (int i = 0; i < CLEAR_STREAM; i++) begin
+        slot[i] = pick_slot(i % 8, used);
+        length[i] = random.range(1, SEGMENT);
+      end
+      clear_flagged = 0;
+      clear_unflagged = 0;
+      last_counted = 0;
+      for (int delay = 1; delay <= 8; delay++) begin
+
+        // Clear HEADERS
+        clear_in_stream(REG_HEADERS, delay, slot, length, accepted_headers, counted);
+        if (counted == 0 || counted >= CLEAR_STREAM) begin
+          fail($sformatf("HEADERS reads %0d after a clearing write inside a stream of %0d headers", counted,
+                         CLEAR_STREAM));
+          model.headers = counted;
+          continue;
+        end
+        if (delay > 1 && counted != last_counted + 1) begin
+          fail($sformatf("HEADERS counted %0d headers from its clearing cycle with the stream %0d cycles in, %0d one cycle earlier",
+                         counted, delay, last_counted));
+        end
+        last_counted = counted;
+        model.headers = counted;
+        check_register(REG_UNSCHEDULED);
+
+        // Clear UNSCHEDULED with the same timing
+        clear_in_stream(REG_UNSCHEDULED, delay, slot, length, accepted_flagged, flagged);
+        foreach (accepted_headers[i]) begin
+          if (accepted_flagged[i] != accepted_headers[i]) begin
+            fail($sformatf("stream header %0d taken %0d cycles after the edge, %0d in the run that cleared HEADERS", i,
+                           accepted_flagged[i], accepted_headers[i]));
+            break;
+          end
+        end
+        want = 0;
+        for (int i = CLEAR_STREAM - counted; i < CLEAR_STREAM; i++) begin
+          want += CLEAR_PATTERN[i % 6];
+        end
+        if (flagged != want) begin
+          fail($sformatf("UNSCHEDULED reads %0d after its clearing write with the stream %0d cycles in, expected %0d from the last %0d headers",
+                         flagged, delay, want, counted));
+        end
+        progress($sformatf("stream %0d cycles in: %0d headers and %0d flagged counted from the clearing cycle", delay,
+                           counted, flagged));
+        model.unscheduled = flagged;
+        check_register(REG_HEADERS);
+        if (CLEAR_PATTERN[(CLEAR_STREAM - counted) % 6]) begin
+          clear_flagged = 1;
+        end else begin
+          clear_unflagged = 1;
+        end
+      end
+      if (!clear_flagged || !clear_unflagged) begin
+        fail("the clearing cycle never met both a flagged and an unflagged header");
+      end
+      check_counters();
+    endtask
+
+    // Resets
+
+    // Core reset at minimum length in mid-traffic, with a read of
+    // UNSCHEDULED in its first cycle and one in the first cycle after it
+    task unscheduled_core_reset(bit read_after);
+      bit [31:0] data;
+      bit [1:0] response;
+      traffic.opening = 1;
+      generating = 1;
+      wait_cycles(600 + random.below(200));
+      read_register(REG_UNSCHEDULED, data);
+      if (data == 0) begin
+        fail("UNSCHEDULED reads 0 in mid-traffic");
+      end
+      if (read_after) begin
+        core_reset_at(1, CORE_RESET_CYCLES);
+        generating = 0;
+        axi_read(REG_UNSCHEDULED, data, response, 1);
+        if (response != RESP_SLVERR || data !== 0) begin
+          fail($sformatf("read of UNSCHEDULED in the first cycle after rst_n answered %0d with %08h", response, data));
+        end
+      end else begin
+        @(posedge bus.axi_clk);
+        fork
+          begin
+            core_reset(CORE_RESET_CYCLES);
+            generating = 0;
+          end
+          axi_read(REG_UNSCHEDULED, data, response, 1);
+        join
+        if (response != RESP_SLVERR || data !== 0) begin
+          fail($sformatf("read of UNSCHEDULED during rst_n answered %0d with %08h", response, data));
+        end
+      end
+      after_core_reset(1);
+    endtask
+
+    // AXI reset at minimum length, quiet and in mid-traffic, with a read of
+    // UNSCHEDULED in the first cycle after it
+    task unscheduled_axi_reset();
+      bit [31:0] previous;
+      bit [31:0] data;
+      bit [1:0] response;
+
+      // Quiet
+      progress("AXI reset alone with the core quiet");
+      flagged_burst(8'b0101_1101);
+      check_register(REG_UNSCHEDULED);
+      axi_reset(AXI_RESET_CYCLES);
+      axi_read(REG_UNSCHEDULED, data, response, 1);
+      if (response != RESP_OKAY || data !== counter_read(model.unscheduled) || data == 0) begin
+        fail($sformatf("first read of UNSCHEDULED after axi_rst_n answered %0d with %0d, expected %0d", response, data,
+                       model.unscheduled));
+      end
+
+      // In mid-traffic
+      progress("AXI reset alone in mid-traffic");
+      traffic.opening = 1;
+      generating = 1;
+      wait_cycles(600);
+      read_register(REG_UNSCHEDULED, previous);
+      axi_reset(AXI_RESET_CYCLES);
+      axi_read(REG_UNSCHEDULED, data, response, 1);
+      if (response != RESP_OKAY || data < previous || data > counter_read(model.unscheduled)) begin
+        fail($sformatf("first read of UNSCHEDULED after axi_rst_n in mid-traffic answered %0d with %0d, %0d earlier and %0d counted",
+                       response, data, previous, model.unscheduled));
+      end
+      wait_cycles(600);
+      drain_traffic();
+      check_counters();
+    endtask
+
+    task test_unscheduled();
+      unscheduled_id();
+      model.strict = 1;
+      unscheduled_flags();
+      unscheduled_clears();
+      unscheduled_clear_race();
+      model.strict = 0;
+      traffic.live_target = 48;
+      progress("core reset alone in mid-traffic, read in the first cycle after it");
+      unscheduled_core_reset(1);
+      progress("core reset alone in mid-traffic, read during it");
+      unscheduled_core_reset(0);
+      unscheduled_axi_reset();
+      check_counters();
+      check_idle_state();
+    endtask
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -61,7 +61,7 @@
 
 # Run every ordered pair of tests, one after the other behind a core reset
 BENCH_TESTS := workload latency races one_sender one_message forwarding list_queue backpressure errors \
-    resets holds failed_senders aborts abort_resets
+    resets holds failed_senders aborts abort_resets unscheduled
 BENCH_PAIR_JOBS ?= 4
 
 .PHONY: bench-pairs
