// Grant scheduler reference model

package gs_model_pkg;

  localparam int SLOTS = 2048;
  localparam int SENDERS = 1024;
  localparam int SET_SIZE = 8;
  localparam int SEGMENT = 128;
  localparam int WINDOW_MAX = 4096;
  localparam int LENGTH_MAX = 16777215;
  localparam int OPENING_MARGIN = 32;

  // Register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_CONTROL = 'h004;
  localparam int REG_STATUS = 'h008;
  localparam int REG_UNSCHED_BYTES = 'h00C;
  localparam int REG_GRANT_WINDOW = 'h010;
  localparam int REG_SENDER_CAP = 'h014;
  localparam int REG_DELAY_LIMIT = 'h018;
  localparam int REG_TOTAL_OUTSTANDING = 'h01C;
  localparam int REG_DELAY_ESTIMATE = 'h020;
  localparam int REG_ABORT = 'h024;
  localparam int REG_HEADERS = 'h040;
  localparam int REG_GRANTS = 'h044;
  localparam int REG_COMPLETIONS = 'h048;
  localparam int REG_DUPLICATES = 'h04C;
  localparam int REG_WINDOW_DROPS = 'h050;
  localparam int REG_PROTOCOL_ERRORS = 'h054;
  localparam int REG_STALL_CYCLES = 'h058;
  localparam int REG_INTERNAL_EVENTS = 'h05C;
  localparam int REG_UNSCHEDULED = 'h060;

  localparam bit [31:0] ID_VALUE = 32'h4D475302;

  // Event kinds at E4
  localparam int KIND_HEADER = 0;
  localparam int KIND_REFILL = 1;
  localparam int KIND_REGRANT = 2;
  localparam int KIND_ABORT = 3;

  // Completion status
  localparam int STATUS_COMPLETE = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_PROTOCOL_ERROR = 2;
  localparam int STATUS_REFUSED = 3;

  // Outcomes of a header event
  localparam int OUTCOME_ACCEPTED = 0;
  localparam int OUTCOME_DUPLICATE = 1;
  localparam int OUTCOME_WINDOW_DROP = 2;
  localparam int OUTCOME_PROTOCOL_ERROR = 3;
  localparam int OUTCOME_UNCERTAIN = 4;

  typedef struct {
    int slot;
    int sender;
    int offset;
    int length;
    int message_length;
    int flags;
    bit [34:0] reserved;
  } header_t;

  typedef struct {
    int slot;
    int sender;
    int offset;
    int level;
    int message_length;
    int upper;
    longint cycle;
  } grant_t;

  typedef struct {
    int slot;
    int sender;
    int message_length;
    int status;
    int upper;
  } completion_t;

  typedef struct {
    int outcome;
    int slot;
    int accepted;
    bit opened;
    bit completed;
  } header_result_t;

  // Pack a header event
  function automatic logic [127:0] header_pack(header_t h);
    logic [127:0] data;
    data = '0;
    data[10:0] = h.slot[10:0];
    data[20:11] = h.sender[9:0];
    data[44:21] = h.offset[23:0];
    data[60:45] = h.length[15:0];
    data[84:61] = h.message_length[23:0];
    data[92:85] = h.flags[7:0];
    data[127:93] = h.reserved;
    return data;
  endfunction

  // Unpack a header event
  function automatic header_t header_unpack(logic [127:0] data);
    header_t h;
    h.slot = int'(data[10:0]);
    h.sender = int'(data[20:11]);
    h.offset = int'(data[44:21]);
    h.length = int'(data[60:45]);
    h.message_length = int'(data[84:61]);
    h.flags = int'(data[92:85]);
    h.reserved = data[127:93];
    return h;
  endfunction

  // Unpack a grant
  function automatic grant_t grant_unpack(logic [95:0] data);
    grant_t g;
    g.slot = int'(data[10:0]);
    g.sender = int'(data[20:11]);
    g.offset = int'(data[44:21]);
    g.level = int'(data[47:45]);
    g.message_length = int'(data[71:48]);
    g.upper = int'(data[95:72]);
    g.cycle = 0;
    return g;
  endfunction

  // Pack a grant
  function automatic logic [95:0] grant_pack(grant_t g);
    logic [95:0] data;
    data = '0;
    data[10:0] = g.slot[10:0];
    data[20:11] = g.sender[9:0];
    data[44:21] = g.offset[23:0];
    data[47:45] = g.level[2:0];
    data[71:48] = g.message_length[23:0];
    return data;
  endfunction

  // Unpack a completion
  function automatic completion_t completion_unpack(logic [63:0] data);
    completion_t c;
    c.slot = int'(data[10:0]);
    c.sender = int'(data[20:11]);
    c.message_length = int'(data[44:21]);
    c.status = int'(data[48:45]);
    c.upper = int'(data[63:49]);
    return c;
  endfunction

  // Pack a completion
  function automatic logic [63:0] completion_pack(completion_t c);
    logic [63:0] data;
    data = '0;
    data[10:0] = c.slot[10:0];
    data[20:11] = c.sender[9:0];
    data[44:21] = c.message_length[23:0];
    data[48:45] = c.status[3:0];
    return data;
  endfunction

  function automatic string grant_text(grant_t g);
    return $sformatf("slot %0d sender %0d offset %0d level %0d length %0d", g.slot, g.sender, g.offset,
                     g.level, g.message_length);
  endfunction

  function automatic string completion_text(completion_t c);
    return $sformatf("slot %0d sender %0d length %0d status %0d", c.slot, c.sender, c.message_length, c.status);
  endfunction

  // Size class of a key on a slot
  // The key is biased by 128 bytes for each step of the slot's low three
  // bits and stops at the largest key. Below 2^(13 + M) bytes the classes
  // are 1,024 bytes wide, and above it each power of two is split by the M
  // bits below the leading one.
  function automatic int class_of(int key, int slot, int classes);
    int biased;
    int mantissa_bits;
    int split_bit;
    int exponent;
    int mantissa;
    biased = key + 128 * (slot % 8);
    if (biased > 'hFFFFFF) begin
      biased = 'hFFFFFF;
    end
    mantissa_bits = (classes == 128) ? 2 : (classes == 64) ? 1 : 0;
    split_bit = 13 + mantissa_bits;
    if (biased < (1 << split_bit)) begin
      return biased >> 10;
    end
    exponent = 0;
    for (int i = 0; i < 24; i++) begin
      if (biased[i]) begin
        exponent = i;
      end
    end
    mantissa = (biased >> (exponent - mantissa_bits)) & ((1 << mantissa_bits) - 1);
    return (1 << (3 + mantissa_bits)) + (((exponent - split_bit) << mantissa_bits) | mantissa);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Queuing-delay estimate in ns
  function automatic longint delay_of(longint total);
    return (total * 41) >>> 12;
  endfunction

  // Counter as read, held at its maximum
  function automatic bit [31:0] counter_read(longint count);
    return (count > longint'(32'hFFFFFFFF)) ? 32'hFFFFFFFF : count[31:0];
  endfunction

  class gs_model;

    // Configuration
    bit grant_enable;
    int unsched_bytes;
    int grant_window;
    int sender_cap;
    int delay_limit;

    // Loosest configuration since the last quiet point
    bit enable_bound;
    int cap_bound;
    int limit_bound;
    int window_bound;

    // Message state by slot
    bit open[SLOTS];
    int sender_of[SLOTS];
    int length_of[SLOTS];
    int grant_of[SLOTS];
    int recv_of[SLOTS];
    bit [31:0] bitmap_of[SLOTS];
    int history_recv[SLOTS][$];
    int history_window[SLOTS][$];
    bit open_slots[int];

    // Outstanding bytes
    longint outstanding[SENDERS];
    longint total;

    // Counters
    longint headers;
    longint grants;
    longint completions;
    longint duplicates;
    longint window_drops;
    longint protocol_errors;
    longint unscheduled;

    completion_t completion_expect[$];

    // Recent openings, whose unscheduled bytes a grant may not have seen yet
    longint header_index;
    longint opening_index[$];
    int opening_sender[$];
    int opening_bytes[$];

    // Exact prediction of the active set and the class lists
    bit strict;
    int entry_count;
    int entry_slot[SET_SIZE];
    int entry_sender[SET_SIZE];
    int entry_key[SET_SIZE];
    bit entry_held[SET_SIZE];
    bit entry_served[SET_SIZE];
    bit entry_listed[SET_SIZE];
    bit pending[SLOTS];
    longint pending_order[SLOTS];
    longint pending_counter;
    grant_t grant_expect[$];
    string ambiguity[$];
    longint last_event_total;
    int refills;
    int regrants;
    int stale_refills;

    // Aborts
    bit [20:0] abort_value;
    longint aborts;
    longint aborts_refused;
    longint released_bytes;

    // Aborts that may or may not take effect, applied when their completion is seen
    int maybe_slot[$];
    int maybe_sender[$];

    // Refill search, taken to finish its walk before the next event: the
    // slot where it stopped, or -1 after walking every class without a find
    int search_target;
    bit structure_changed;

    // Class count of the block under test, or 0 to accept only choices
    // that every allowed class count makes alike
    int classes;

    function new();
      reset_core();
    endfunction

    // Clear everything that a core reset clears
    function void reset_core();
      grant_enable = 1;
      unsched_bytes = 4096;
      grant_window = 4096;
      sender_cap = 65536;
      delay_limit = 5000;
      for (int i = 0; i < SLOTS; i++) begin
        open[i] = 0;
        sender_of[i] = 0;
        length_of[i] = 0;
        grant_of[i] = 0;
        recv_of[i] = 0;
        bitmap_of[i] = 0;
        history_recv[i].delete();
        history_window[i].delete();
        pending[i] = 0;
        pending_order[i] = 0;
      end
      open_slots.delete();
      header_index = 0;
      opening_index.delete();
      opening_sender.delete();
      opening_bytes.delete();
      for (int i = 0; i < SENDERS; i++) begin
        outstanding[i] = 0;
      end
      total = 0;
      last_event_total = 0;
      clear_counters();
      completion_expect.delete();
      grant_expect.delete();
      ambiguity.delete();
      entry_count = 0;
      for (int i = 0; i < SET_SIZE; i++) begin
        entry_slot[i] = 0;
        entry_sender[i] = 0;
        entry_key[i] = 0;
        entry_held[i] = 0;
        entry_served[i] = 0;
        entry_listed[i] = 0;
      end
      pending_counter = 0;
      search_target = -1;
      structure_changed = 0;
      refills = 0;
      regrants = 0;
      stale_refills = 0;
      abort_value = 0;
      aborts = 0;
      aborts_refused = 0;
      released_bytes = 0;
      maybe_slot.delete();
      maybe_sender.delete();
      settle_config();
    endfunction

    function void clear_counters();
      headers = 0;
      grants = 0;
      completions = 0;
      duplicates = 0;
      window_drops = 0;
      protocol_errors = 0;
      unscheduled = 0;
    endfunction

    // Forget older configuration once no decision can still use it
    function void settle_config();
      enable_bound = grant_enable;
      cap_bound = sender_cap;
      limit_bound = delay_limit;
      window_bound = grant_window;
    endfunction

    function int open_count();
      return open_slots.num();
    endfunction

    // Register write after an OKAY response
    function void write_register(int address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      int word;
      word = address & 'hFFC;
      value = read_config(word);
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          value[8*i +: 8] = data[8*i +: 8];
        end
      end
      case (word)
        REG_CONTROL: begin
          grant_enable = value[0];
          enable_bound = enable_bound | grant_enable;
        end
        REG_UNSCHED_BYTES: begin
          unsched_bytes = clamp_window(int'(value[12:0]));
        end
        REG_GRANT_WINDOW: begin
          grant_window = clamp_window(int'(value[12:0]));
          window_bound = max_int(window_bound, grant_window);
          foreach (open_slots[slot]) begin
            history_recv[slot].push_back(recv_of[slot]);
            history_window[slot].push_back(grant_window);
          end
        end
        REG_SENDER_CAP: begin
          if (grant_enable && regrant_choice() >= 0) begin
            note_ambiguity("sender cap written while grants are enabled and an entry is held");
          end
          sender_cap = int'(value[23:0]);
          cap_bound = max_int(cap_bound, sender_cap);
        end
        REG_DELAY_LIMIT: begin
          delay_limit = int'(value[15:0]);
          limit_bound = max_int(limit_bound, delay_limit);
        end
        REG_HEADERS: headers = 0;
        REG_GRANTS: grants = 0;
        REG_COMPLETIONS: completions = 0;
        REG_DUPLICATES: duplicates = 0;
        REG_WINDOW_DROPS: window_drops = 0;
        REG_PROTOCOL_ERRORS: protocol_errors = 0;
        REG_UNSCHEDULED: unscheduled = 0;
        REG_ABORT: begin
          abort_value = value[20:0];
          void'(abort(int'(value[10:0]), int'(value[20:11])));
        end
        default: ;
      endcase
    endfunction

    function int clamp_window(int value);
      if (value > WINDOW_MAX) begin
        return WINDOW_MAX;
      end
      if (value < SEGMENT) begin
        return SEGMENT;
      end
      return value;
    endfunction

    function bit [31:0] read_config(int word);
      case (word)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return {31'd0, grant_enable};
        REG_UNSCHED_BYTES: return unsched_bytes;
        REG_GRANT_WINDOW: return grant_window;
        REG_SENDER_CAP: return sender_cap;
        REG_DELAY_LIMIT: return delay_limit;
        REG_ABORT: return {11'd0, abort_value};
        default: return 0;
      endcase
    endfunction

    // Expected read value; exact is 0 where the model does not know it
    function bit [31:0] read_expect(int address, output bit exact);
      int word;
      word = address & 'hFFC;
      exact = 1;
      case (word)
        REG_ID, REG_CONTROL, REG_UNSCHED_BYTES, REG_GRANT_WINDOW, REG_SENDER_CAP, REG_DELAY_LIMIT, REG_ABORT:
          return read_config(word);
        REG_STATUS: begin
          exact = strict;
          return {20'd0, entry_count[3:0], 7'd0, 1'b1};
        end
        REG_TOTAL_OUTSTANDING: return total[31:0];
        REG_DELAY_ESTIMATE: begin
          exact = (delay_of(total) < 65536);
          return delay_of(total);
        end
        REG_HEADERS: return counter_read(headers);
        REG_GRANTS: return counter_read(grants);
        REG_COMPLETIONS: return counter_read(completions);
        REG_DUPLICATES: return counter_read(duplicates);
        REG_WINDOW_DROPS: return counter_read(window_drops);
        REG_PROTOCOL_ERRORS: return counter_read(protocol_errors);
        REG_UNSCHEDULED: return counter_read(unscheduled);
        REG_STALL_CYCLES, REG_INTERNAL_EVENTS: begin
          exact = 0;
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    function void note_ambiguity(string text);
      if (strict) begin
        ambiguity.push_back(text);
      end
    endfunction

    // Receive update of one header event
    function header_result_t header(logic [127:0] data, longint cycle);
      header_t h;
      header_result_t result;
      int end_byte;
      bit error;
      int grant_low;
      int grant_high;
      int first_segment;
      int last_segment;
      int base;
      bit [32:0] seen;
      int accepted;
      int segment_bytes;

      h = header_unpack(data);
      headers++;
      header_index++;

      // Count flags bit 0 with every header event
      if (h.flags[0]) begin
        unscheduled++;
      end
      result.outcome = OUTCOME_ACCEPTED;
      result.slot = h.slot;
      result.accepted = 0;
      result.opened = 0;
      result.completed = 0;
      end_byte = h.offset + h.length;

      // Check the protocol
      error = 0;
      if (h.message_length == 0 || h.length == 0) begin
        error = 1;
      end else if (h.offset % SEGMENT != 0) begin
        error = 1;
      end else if (end_byte > h.message_length) begin
        error = 1;
      end else if (h.length % SEGMENT != 0 && end_byte != h.message_length) begin
        error = 1;
      end else if (open[h.slot] && (sender_of[h.slot] != h.sender || length_of[h.slot] != h.message_length)) begin
        error = 1;
      end
      if (error) begin
        protocol_errors++;
        completion_expect.push_back('{h.slot, h.sender, h.message_length, 2, 0});
        result.outcome = OUTCOME_PROTOCOL_ERROR;
        return result;
      end

      // Open a free slot
      if (!open[h.slot]) begin
        open_message(h);
        result.opened = 1;
      end

      // Drop a packet beyond the grant offset
      grant_low = grant_of[h.slot];
      grant_high = grant_of[h.slot];
      if (!strict) begin
        grant_high = max_int(grant_high, min_int(length_of[h.slot], recv_of[h.slot] + window_bound));
      end
      if (end_byte > grant_high) begin
        window_drops++;
        if (result.opened) begin
          note_ambiguity("opening packet beyond the unscheduled bytes");
        end
        result.outcome = OUTCOME_WINDOW_DROP;
        if (strict) begin
          candidate(h.slot, KIND_HEADER, 0, result.opened, cycle);
        end
        return result;
      end
      if (end_byte > grant_low) begin
        result.outcome = OUTCOME_UNCERTAIN;
        return result;
      end

      // Take the new segments
      base = recv_of[h.slot] / SEGMENT;
      seen = {bitmap_of[h.slot], 1'b0};
      first_segment = h.offset / SEGMENT;
      last_segment = (end_byte - 1) / SEGMENT;
      accepted = 0;
      for (int segment = first_segment; segment <= last_segment; segment++) begin
        if (segment >= base && segment - base <= 32) begin
          if (!seen[segment - base]) begin
            seen[segment - base] = 1;
            segment_bytes = min_int(SEGMENT, h.message_length - segment * SEGMENT);
            accepted += segment_bytes;
          end
        end
      end
      if (accepted == 0) begin
        duplicates++;
        result.outcome = OUTCOME_DUPLICATE;
        if (strict) begin
          candidate(h.slot, KIND_HEADER, 0, 0, cycle);
        end
        return result;
      end

      // Advance the receive offset
      while (seen[0] && base * SEGMENT < h.message_length) begin
        seen = seen >> 1;
        base++;
      end
      recv_of[h.slot] = min_int(base * SEGMENT, h.message_length);
      bitmap_of[h.slot] = seen[32:1];
      outstanding[h.sender] -= accepted;
      last_event_total = total;
      total -= accepted;
      result.accepted = accepted;

      // Complete the message
      if (recv_of[h.slot] == h.message_length) begin
        if (pending[h.slot] || find_entry(h.slot) >= 0) begin
          note_ambiguity($sformatf("slot %0d completed while still active or pending", h.slot));
        end
        completion_expect.push_back('{h.slot, h.sender, h.message_length, 0, 0});
        close_message(h.slot);
        result.completed = 1;
        return result;
      end
      history_recv[h.slot].push_back(recv_of[h.slot]);
      history_window[h.slot].push_back(grant_window);

      // Offer the message to the grant unit
      if (strict && capped_held(h.sender, h.slot)) begin
        note_ambiguity($sformatf("sender %0d changes while its held entry waits at the cap", h.sender));
      end
      if (strict) begin
        candidate(h.slot, KIND_HEADER, accepted, result.opened, cycle);
      end
      return result;
    endfunction

    function void open_message(header_t h);
      open[h.slot] = 1;
      open_slots[h.slot] = 1;
      sender_of[h.slot] = h.sender;
      length_of[h.slot] = h.message_length;
      grant_of[h.slot] = min_int(h.message_length, unsched_bytes);
      recv_of[h.slot] = 0;
      bitmap_of[h.slot] = 0;
      history_recv[h.slot].delete();
      history_window[h.slot].delete();
      outstanding[h.sender] += grant_of[h.slot];
      total += grant_of[h.slot];
      opening_index.push_back(header_index);
      opening_sender.push_back(h.sender);
      opening_bytes.push_back(grant_of[h.slot]);
      while (opening_index.size() > 0 && opening_index[0] < header_index - 256) begin
        void'(opening_index.pop_front());
        void'(opening_sender.pop_front());
        void'(opening_bytes.pop_front());
      end
    endfunction

    function void close_message(int slot);
      open[slot] = 0;
      open_slots.delete(slot);
      history_recv[slot].delete();
      history_window[slot].delete();
    endfunction

    // Bytes received: the receive offset and every segment in the reorder bitmap
    function int received_bytes(int slot);
      int received;
      int segment;
      received = recv_of[slot];
      for (int i = 0; i < 32; i++) begin
        if (bitmap_of[slot][i]) begin
          segment = recv_of[slot] / SEGMENT + 1 + i;
          received += min_int(SEGMENT, length_of[slot] - segment * SEGMENT);
        end
      end
      return received;
    endfunction

    // Abort event at E3 to E5; returns 1 when it takes effect
    function bit abort(int slot, int sender);
      int index;
      int released;
      bit was_pending;
      if (!open[slot] || sender_of[slot] != sender) begin
        aborts_refused++;
        completion_expect.push_back('{slot, sender, 0, STATUS_REFUSED, 0});
        return 0;
      end

      // Release the granted bytes not yet received
      released = grant_of[slot] - received_bytes(slot);
      if (released < 0) begin
        note_ambiguity($sformatf("slot %0d received %0d bytes beyond its grant offset", slot, -released));
      end
      outstanding[sender] -= released;
      last_event_total = total;
      total -= released;
      aborts++;
      released_bytes += released;
      completion_expect.push_back('{slot, sender, length_of[slot], STATUS_ABORTED, 0});

      // Take the message out of the set or its class list
      index = find_entry(slot);
      was_pending = pending[slot];
      pending[slot] = 0;
      if (index >= 0) begin
        remove_entry(index);
      end
      close_message(slot);
      if (index >= 0) begin
        search_after(-1, -1, 1);

        // A search that holds an offer starts again when the set changes, so
        // the kept target must also be the first choice from the start
        if (search_target >= 0 && search_target != search_choice()) begin
          note_ambiguity($sformatf("refill after the abort of slot %0d depends on where the search stands", slot));
        end
      end else if (was_pending) begin
        search_after(slot, -1, 0);
      end
      return 1;
    endfunction

    // An abort whose write may or may not take effect
    function void abort_maybe(int slot, int sender);
      maybe_slot.push_back(slot);
      maybe_sender.push_back(sender);
    endfunction

    function void abort_maybe_clear();
      maybe_slot.delete();
      maybe_sender.delete();
    endfunction

    // Apply an abort that may or may not take effect if the completion is its own
    function bit abort_maybe_seen(completion_t c);
      foreach (maybe_slot[i]) begin
        if (maybe_slot[i] == c.slot && maybe_sender[i] == c.sender) begin
          maybe_slot.delete(i);
          maybe_sender.delete(i);
          abort_value = {c.sender[9:0], c.slot[10:0]};
          void'(abort(c.slot, c.sender));
          completion_expect.push_front(completion_expect.pop_back());
          return 1;
        end
      end
      return 0;
    endfunction

    // Grant seen on the link; returns an error text or ""
    // The grant was first valid when first_index headers had been taken. The
    // grant unit may have decided it before up to OPENING_MARGIN of those, so
    // their unscheduled bytes are left out of the hold-back checks.
    function string grant_seen(logic [95:0] data, longint first_index, output grant_t expected,
                               output bit had_expected);
      grant_t g;
      grant_t want;
      int slot;
      string text;

      g = grant_unpack(data);
      slot = g.slot;
      grants++;
      had_expected = 0;
      expected = g;
      if (g.upper != 0) begin
        return $sformatf("grant bits 95:72 are %0h", g.upper);
      end

      // Compare with the predicted grant
      if (strict) begin
        if (grant_expect.size() == 0) begin
          return $sformatf("unexpected grant (%s)", grant_text(g));
        end
        want = grant_expect.pop_front();
        expected = want;
        had_expected = 1;
        if (want.slot != g.slot || want.sender != g.sender || want.offset != g.offset || want.level != g.level ||
            want.message_length != g.message_length) begin
          return $sformatf("grant (%s), expected (%s)", grant_text(g), grant_text(want));
        end
        return "";
      end

      // Check the grant against the message
      if (!open[slot]) begin
        return $sformatf("grant for slot %0d, which has no open message (%s)", slot, grant_text(g));
      end
      text = grant_check(g, first_index);
      take_grant(g);
      return text;
    endfunction

    // Checks of a grant against the model's view; returns an error text or ""
    function string grant_check(grant_t g, longint first_index);
      int slot;
      int found;
      int key;
      int ahead;
      bit sender_counted[int];
      longint sender_recent;
      longint total_recent;
      slot = g.slot;
      sender_recent = 0;
      total_recent = 0;
      foreach (opening_index[i]) begin
        if (opening_index[i] > first_index - OPENING_MARGIN) begin
          total_recent += opening_bytes[i];
          if (opening_sender[i] == g.sender) begin
            sender_recent += opening_bytes[i];
          end
        end
      end
      if (g.sender != sender_of[slot] || g.message_length != length_of[slot]) begin
        return $sformatf("grant (%s) for the message of sender %0d length %0d", grant_text(g), sender_of[slot],
                         length_of[slot]);
      end
      if (g.offset <= grant_of[slot]) begin
        return $sformatf("grant offset does not advance from %0d (%s)", grant_of[slot], grant_text(g));
      end
      if (g.offset > length_of[slot]) begin
        return $sformatf("grant beyond the message length (%s)", grant_text(g));
      end

      // Match the offset to a receive offset plus the window
      found = -1;
      for (int i = 0; i < history_recv[slot].size(); i++) begin
        if (found < 0 && min_int(length_of[slot], history_recv[slot][i] + history_window[slot][i]) == g.offset) begin
          found = i;
        end
      end
      if (found < 0) begin
        return $sformatf("grant offset is no receive offset plus window, receive offset now %0d (%s)",
                         recv_of[slot], grant_text(g));
      end
      for (int i = 0; i < found; i++) begin
        void'(history_recv[slot].pop_front());
        void'(history_window[slot].pop_front());
      end

      // Check the hold-back conditions
      if (!enable_bound) begin
        return $sformatf("grant while grants are disabled (%s)", grant_text(g));
      end
      if (outstanding[g.sender] - sender_recent >= cap_bound) begin
        return $sformatf("grant with sender %0d at %0d outstanding bytes or more, cap %0d (%s)", g.sender,
                         outstanding[g.sender] - sender_recent, cap_bound, grant_text(g));
      end
      if (delay_of(total - total_recent) > limit_bound) begin
        return $sformatf("grant with delay estimate %0d ns or more, limit %0d (%s)", delay_of(total - total_recent),
                         limit_bound, grant_text(g));
      end

      // Check the rank against the keys of other senders
      key = length_of[slot] - g.offset;
      ahead = 0;
      foreach (open_slots[other]) begin
        if (sender_of[other] != g.sender && !sender_counted.exists(sender_of[other])) begin
          if (length_of[other] - grant_of[other] > 0 && length_of[other] - grant_of[other] <= key) begin
            sender_counted[sender_of[other]] = 1;
            ahead++;
          end
        end
      end
      if (g.level > ahead) begin
        return $sformatf("level %0d with only %0d other senders at keys up to %0d (%s)", g.level, ahead, key,
                         grant_text(g));
      end

      return "";
    endfunction

    // Take a grant seen on the link
    function void take_grant(grant_t g);
      longint delta;
      if (g.offset <= grant_of[g.slot]) begin
        return;
      end
      delta = g.offset - grant_of[g.slot];
      grant_of[g.slot] = g.offset;
      outstanding[g.sender] += delta;
      total += delta;
    endfunction

    // Completion seen on the link; returns an error text or ""
    function string completion_seen(logic [63:0] data);
      completion_t c;
      completion_t want;
      c = completion_unpack(data);
      completions++;
      if (maybe_slot.size() > 0 && (completion_expect.size() == 0 || completion_expect[0].slot != c.slot)) begin
        void'(abort_maybe_seen(c));
      end
      if (completion_expect.size() == 0) begin
        return $sformatf("unexpected completion (%s)", completion_text(c));
      end
      want = completion_expect.pop_front();
      if (c.slot != want.slot || c.sender != want.sender || c.message_length != want.message_length ||
          c.status != want.status || c.upper != 0) begin
        return $sformatf("completion (%s) bits 63:49 %0h, expected (%s)", completion_text(c), c.upper,
                         completion_text(want));
      end
      return "";
    endfunction

    // Active set

    function int find_entry(int slot);
      for (int i = 0; i < entry_count; i++) begin
        if (entry_slot[i] == slot) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int find_sender(int sender);
      for (int i = 0; i < entry_count; i++) begin
        if (entry_sender[i] == sender) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void remove_entry(int index);
      for (int i = index; i < entry_count - 1; i++) begin
        entry_slot[i] = entry_slot[i + 1];
        entry_sender[i] = entry_sender[i + 1];
        entry_key[i] = entry_key[i + 1];
        entry_held[i] = entry_held[i + 1];
        entry_served[i] = entry_served[i + 1];
        entry_listed[i] = entry_listed[i + 1];
      end
      entry_count--;
    endfunction

    // Place of a key behind every entry of an equal or smaller key. Which of
    // two equal keys is older is left open for an entry that moves.
    function int place_of(int key, bit moving);
      int place;
      place = 0;
      for (int i = 0; i < entry_count; i++) begin
        if (entry_key[i] <= key) begin
          place++;
        end
        if (moving && entry_key[i] == key) begin
          note_ambiguity($sformatf("equal keys %0d in the active set", key));
        end
      end
      return place;
    endfunction

    function void insert_entry(int place, int slot, int key, bit held, bit served = 0, bit listed = 0);
      for (int i = entry_count; i > place; i--) begin
        entry_slot[i] = entry_slot[i - 1];
        entry_sender[i] = entry_sender[i - 1];
        entry_key[i] = entry_key[i - 1];
        entry_held[i] = entry_held[i - 1];
        entry_served[i] = entry_served[i - 1];
        entry_listed[i] = entry_listed[i - 1];
      end
      entry_slot[place] = slot;
      entry_sender[place] = sender_of[slot];
      entry_key[place] = key;
      entry_held[place] = held;
      entry_served[place] = served;
      entry_listed[place] = listed;
      entry_count++;
    endfunction

    // A listed message is pending again at the place in its class that it
    // kept while in the set. Any other message goes to the tail.
    function void make_pending(int slot, bit listed = 0);
      pending[slot] = 1;
      if (!listed) begin
        pending_counter++;
        pending_order[slot] = pending_counter;
      end
    endfunction

    // Same size class of two keys of one slot, noting where the class count
    // would matter. A key of zero is in no class.
    function bit class_same(int key, int other, int slot);
      bit same[3];
      int counts[3] = '{32, 64, 128};
      if (key == 0 || other == 0) begin
        return 0;
      end
      if (classes > 0) begin
        return class_of(key, slot, classes) == class_of(other, slot, classes);
      end
      foreach (counts[i]) begin
        same[i] = class_of(key, slot, counts[i]) == class_of(other, slot, counts[i]);
      end
      if (same[0] != same[1] || same[0] != same[2]) begin
        note_ambiguity($sformatf("listed mark of keys %0d and %0d on slot %0d depends on the class count", key,
                                 other, slot));
      end
      return same[2];
    endfunction

    // Hold-back decision, noting where the specification leaves it open
    // The sender cap is tested on the outstanding bytes as the older events
    // left them, so this event's allowance and accepted bytes are taken out.
    function bit hold_of(int slot, int accepted, int allowance);
      bit cap_held;
      bit delay_now;
      bit delay_before;
      cap_held = outstanding[sender_of[slot]] + accepted - allowance >= sender_cap;
      delay_now = delay_of(total + accepted) > delay_limit;
      delay_before = delay_of(last_event_total) > delay_limit;
      if (delay_now != delay_before || delay_now != (delay_of(total) > delay_limit)) begin
        note_ambiguity("delay limit decision depends on the cycle of the estimate");
      end
      return !grant_enable || cap_held || delay_now;
    endfunction

    // Issue a predicted grant
    function void issue_grant(int slot, int offset, int rank, longint cycle);
      grant_t g;
      longint delta;
      delta = offset - grant_of[slot];
      grant_of[slot] = offset;
      outstanding[sender_of[slot]] += delta;
      total += delta;
      g.slot = slot;
      g.sender = sender_of[slot];
      g.offset = offset;
      g.level = rank;
      g.message_length = length_of[slot];
      g.upper = 0;
      g.cycle = cycle;
      grant_expect.push_back(g);
    endfunction

    // Stage E4 of an event of an open message
    function void candidate(int slot, int kind, int accepted, bit opened, longint cycle);
      int length;
      int key_now;
      int new_offset;
      bit advance;
      bit held;
      bit can_grant;
      int ranking_key;
      int index;
      int same_sender;
      bit enter;
      int evict;
      int place;
      int evicted_slot;
      int unlinked_slot;
      bit was_held;
      bit was_served;
      bit was_listed;
      bit listed;
      bit evicted_listed;

      length = length_of[slot];
      key_now = length - grant_of[slot];
      new_offset = min_int(length, recv_of[slot] + grant_window);
      advance = new_offset > grant_of[slot];
      held = advance ? hold_of(slot, accepted, opened ? grant_of[slot] : 0) : 0;
      can_grant = advance && !held;
      ranking_key = can_grant ? length - new_offset : key_now;
      index = find_entry(slot);

      // Re-rank a message that is already active. Its served mark moves
      // with it, held or not, and its own regrant counts as served.
      // Only a new round or leaving the set clears the mark.
      // A listed member stays listed while its key keeps its class, and is
      // unlinked when it leaves or its key moves to another class.
      if (index >= 0) begin
        was_held = entry_held[index];
        was_served = entry_served[index] | (kind == KIND_REGRANT);
        was_listed = entry_listed[index];
        listed = was_listed && ranking_key > 0 && class_same(ranking_key, key_now, slot);
        remove_entry(index);
        if (can_grant) begin
          place = (ranking_key == 0) ? 0 : place_of(ranking_key, 1);
          issue_grant(slot, new_offset, place, cycle);
          if (ranking_key > 0) begin
            insert_entry(place, slot, ranking_key, 0, was_served, listed);
          end else begin
            search_after(-1, -1, 1);
          end
        end else begin
          insert_entry(place_of(ranking_key, 1), slot, ranking_key, advance ? held : was_held, was_served, listed);
        end
        if (was_listed && !listed) begin
          search_after(slot, -1, 0);
        end
        return;
      end

      // Keep a message without ungranted bytes out of the set
      if (key_now == 0) begin
        return;
      end

      // Take a last grant at rank 0, displacing nobody
      if (can_grant && ranking_key == 0) begin
        issue_grant(slot, new_offset, 0, cycle);
        if (pending[slot]) begin
          pending[slot] = 0;
          search_after(slot, -1, 0);
        end
        return;
      end

      // Decide admission
      same_sender = find_sender(sender_of[slot]);
      enter = 0;
      evict = -1;
      if (same_sender >= 0) begin
        if (ranking_key < entry_key[same_sender]) begin
          enter = 1;
          evict = same_sender;
        end
      end else if (entry_count < SET_SIZE) begin
        enter = 1;
      end else if (ranking_key < entry_key[SET_SIZE - 1]) begin
        enter = 1;
        evict = SET_SIZE - 1;
      end
      if (!enter) begin
        if (opened) begin
          make_pending(slot);
          search_after(-1, slot, 0);
        end
        return;
      end

      // Take the candidate into the set. A pending message stays listed
      // in its class unless this event moves its key to another class.
      evicted_slot = -1;
      if (evict >= 0) begin
        evicted_slot = entry_slot[evict];
        evicted_listed = entry_listed[evict];
        remove_entry(evict);
        make_pending(evicted_slot, evicted_listed);
      end
      listed = pending[slot] && class_same(ranking_key, key_now, slot);
      unlinked_slot = pending[slot] ? slot : -1;
      pending[slot] = 0;
      place = place_of(ranking_key, 0);
      if (can_grant) begin
        issue_grant(slot, new_offset, place, cycle);
      end
      insert_entry(place, slot, ranking_key, held, 0, listed);
      search_after(unlinked_slot, evicted_slot, 1);
    endfunction

    // Refill search

    // First eligible pending slot, noting where the class count would matter
    function int search_choice();
      int choice;
      int choice64;
      int choice32;
      if (classes > 0) begin
        return refill_choice(classes);
      end
      choice = refill_choice(128);
      choice64 = refill_choice(64);
      choice32 = refill_choice(32);
      if (choice != choice64 || choice != choice32) begin
        note_ambiguity($sformatf("refill choice depends on the class count (%0d, %0d, %0d)", choice32, choice64,
                                 choice));
      end
      return choice;
    endfunction

    // Pending slot ahead of another in the walk: in a smaller class, or
    // earlier in the same class. A slot inserted at the tail is never
    // earlier, but a listed one that returns keeps its old place.
    function bit search_before(int slot, int other);
      bit ahead[3];
      int counts[3] = '{32, 64, 128};
      int class_slot;
      int class_other;
      for (int i = 0; i < 3; i++) begin
        class_slot = class_of(length_of[slot] - grant_of[slot], slot, (classes > 0) ? classes : counts[i]);
        class_other = class_of(length_of[other] - grant_of[other], other, (classes > 0) ? classes : counts[i]);
        ahead[i] = class_slot < class_other ||
                    (class_slot == class_other && pending_order[slot] < pending_order[other]);
      end
      if (ahead[0] != ahead[1] || ahead[0] != ahead[2]) begin
        note_ambiguity($sformatf("search restart after slot %0d depends on the class count", slot));
      end
      return ahead[2];
    endfunction

    // Restart the search where the specification says so: after walking
    // every class it waits for any change, and once stopped it starts again
    // when its slot leaves the lists or the pending messages, or when a slot
    // becomes pending ahead of it while no refill is needed. A needed walk
    // goes on past such a slot and starts again at its end, so it still
    // names its target first. A listed message enters and returns without a
    // list operation, but the set change that comes with it starts the
    // search again as an unlink or an insert would.
    function void search_after(int unlinked, int inserted, bit set_changed);
      bit restart;
      structure_changed = 1;
      if (search_target < 0) begin
        restart = 1;
      end else begin
        restart = (unlinked == search_target) ||
                  (inserted >= 0 && entry_count == SET_SIZE && search_before(inserted, search_target));
      end
      if (restart) begin
        search_target = search_choice();
      end
    endfunction

    // Internal events

    function bit sender_active(int sender);
      return find_sender(sender) >= 0;
    endfunction

    // First eligible pending slot of the refill search for one class count
    function int refill_choice(int classes);
      int best;
      int best_class;
      longint best_order;
      int class_number;
      best = -1;
      best_class = 0;
      best_order = 0;
      foreach (open_slots[slot]) begin
        if (pending[slot] && !sender_active(sender_of[slot])) begin
          class_number = class_of(length_of[slot] - grant_of[slot], slot, classes);
          if (best < 0 || class_number < best_class ||
              (class_number == best_class && pending_order[slot] < best_order)) begin
            best = slot;
            best_class = class_number;
            best_order = pending_order[slot];
          end
        end
      end
      return best;
    endfunction

    // Held entry whose regrant comes next: the one nearest rank 0 that has
    // not been served in the present round, or the first of a new round
    function int regrant_choice();
      for (int i = 0; i < entry_count; i++) begin
        if (entry_held[i] && !entry_served[i]) begin
          return i;
        end
      end
      for (int i = 0; i < entry_count; i++) begin
        if (entry_held[i]) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Start a new regrant round once every held entry has been served
    function void regrant_round();
      for (int i = 0; i < entry_count; i++) begin
        if (entry_held[i] && !entry_served[i]) begin
          return;
        end
      end
      for (int i = 0; i < entry_count; i++) begin
        entry_served[i] = 0;
      end
    endfunction

    // A held entry of the sender, other than this slot, that its cap blocks
    function bit capped_held(int sender, int slot);
      for (int i = 0; i < entry_count; i++) begin
        if (entry_held[i] && entry_sender[i] == sender && entry_slot[i] != slot &&
            outstanding[sender] >= sender_cap && hold_clear()) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit hold_clear();
      return grant_enable && delay_of(total) <= delay_limit;
    endfunction

    // Empty the active set and the lists once every message has completed
    function void clear_active();
      entry_count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        pending[slot] = 0;
      end
      search_target = -1;
      structure_changed = 0;
    endfunction

    function bit any_pending();
      foreach (open_slots[slot]) begin
        if (pending[slot]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit refill_possible();
      return entry_count < SET_SIZE && search_target >= 0;
    endfunction

    function bit regrant_possible();
      return hold_clear() && regrant_choice() >= 0;
    endfunction

    function bit internal_possible();
      return refill_possible() || regrant_possible();
    endfunction

    // Run internal events until the set is quiet
    // A regrant that finds its sender at the cap only marks its entry
    // served, so the others get theirs. Once a whole round finds every held
    // entry capped, the regrants change nothing more.
    function void settle(longint cycle);
      int slot;
      int index;
      int capped;
      capped = 0;
      for (int step = 0; step < 64; step++) begin
        if (refill_possible() && regrant_possible()) begin
          note_ambiguity("refill and regrant both possible");
        end
        if (regrant_possible()) begin
          regrant_round();
          index = regrant_choice();
          slot = entry_slot[index];
          if (outstanding[sender_of[slot]] >= sender_cap) begin
            entry_served[index] = 1;
            capped++;
            if (capped > entry_count) begin
              return;
            end
            continue;
          end
          capped = 0;
          regrants++;
          candidate(slot, KIND_REGRANT, 0, 0, cycle);
        end else if (refill_possible()) begin
          slot = search_target;
          refills++;

          // A refill whose sender has become active since the search stopped
          // is dropped at E4, and the search starts again. This covers a
          // refill of a message that is already in the set, which changes
          // nothing.
          if (sender_active(sender_of[slot])) begin
            stale_refills++;
            search_target = search_choice();
          end else begin
            candidate(slot, KIND_REFILL, 0, 0, cycle);
          end
        end else begin
          return;
        end
      end
    endfunction

    // Text of the active set, rank 0 first
    function string set_text();
      string text;
      text = "";
      for (int i = 0; i < entry_count; i++) begin
        text = {text, $sformatf(" [%0d] slot %0d sender %0d key %0d%s%s", i, entry_slot[i], entry_sender[i],
                                entry_key[i], entry_held[i] ? " held" : "", entry_listed[i] ? " listed" : "")};
      end
      return text;
    endfunction

  endclass

endpackage
