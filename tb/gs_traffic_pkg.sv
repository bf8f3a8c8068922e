// Testbench packet source

package gs_traffic_pkg;

  import gs_model_pkg::*;

  // Repeatable random numbers
  class gs_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) begin
        return 0;
      end
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  typedef struct {
    int slot;
    int sender;
    int length;
    int next_offset;
    int granted;
    int skipped;
    int sent;
  } flow_t;

  class gs_traffic;

    gs_random random;

    // Settings
    int live_target;
    int short_percent;
    int short_max;
    int long_min;
    int long_max;
    int reorder_percent;
    int duplicate_percent;
    int packet_bytes;
    int unsched_bytes;
    int sender_base;
    int sender_count;
    int slot_mask;
    int slot_match;
    bit bank_rotate;
    bit opening;
    bit distinct;

    // Live messages
    flow_t flows[int];
    int live[$];
    int live_index[int];
    int used_senders[int];
    int last_bank;
    longint opened;
    longint finished;
    longint duplicates_sent;

    // Slots and senders of messages that the bench opened outside the source
    bit kept_out[int];
    bit senders_kept_out[int];

    // Senders in turn, each with its messages in the order that it sends them
    bit in_turn;
    int turn_senders[$];
    int turn_slots[int][$];
    int turn_lengths[int][$];
    int turn_next;

    function new(gs_random random_source);
      random = random_source;
      live_target = 64;
      short_percent = 50;
      short_max = 4096;
      long_min = 4097;
      long_max = 32768;
      reorder_percent = 0;
      duplicate_percent = 0;
      packet_bytes = SEGMENT;
      unsched_bytes = 4096;
      sender_base = 0;
      sender_count = SENDERS;
      slot_mask = 0;
      slot_match = 0;
      bank_rotate = 0;
      opening = 1;
      distinct = 0;
      clear();
    endfunction

    function void clear();
      flows.delete();
      live.delete();
      live_index.delete();
      last_bank = 0;
      opened = 0;
      finished = 0;
      duplicates_sent = 0;
      kept_out.delete();
      senders_kept_out.delete();
      in_turn = 0;
      turn_senders.delete();
      turn_slots.delete();
      turn_lengths.delete();
      turn_next = 0;
    endfunction

    // Keep the source off the slot and sender of a message that a directed packet left open
    // A message of that sender would wait behind the open one's entry in the active set.
    function void keep_out(int slot, int sender);
      kept_out[slot] = 1;
      senders_kept_out[sender] = 1;
    endfunction

    function int live_count();
      return live.size();
    endfunction

    function void add_live(int slot);
      live_index[slot] = live.size();
      live.push_back(slot);
    endfunction

    function void remove_live(int slot);
      int index;
      int moved;
      index = live_index[slot];
      moved = live[live.size() - 1];
      live[index] = moved;
      live_index[moved] = index;
      void'(live.pop_back());
      live_index.delete(slot);
    endfunction

    // Grant seen on the link
    function void on_grant(int slot, int offset);
      if (flows.exists(slot) && offset > flows[slot].granted) begin
        flows[slot].granted = offset;
      end
    endfunction

    // Pick a free slot that matches the slot pattern
    function int free_slot(int bank);
      int slot;
      for (int attempt = 0; attempt < 64; attempt++) begin
        slot = random.below(SLOTS);
        slot = (slot & ~slot_mask) | (slot_match & slot_mask);
        if (bank >= 0) begin
          slot = (slot & ~7) | bank;
        end
        if (!flows.exists(slot) && !kept_out.exists(slot)) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // Start a message on a free slot
    function int start_flow(int bank);
      flow_t flow;
      int slot;
      slot = free_slot(bank);
      if (slot < 0) begin
        return -1;
      end
      flow.slot = slot;
      flow.sender = sender_base + random.below(sender_count);
      for (int attempt = 0; attempt < 64 && senders_kept_out.exists(flow.sender); attempt++) begin
        flow.sender = sender_base + random.below(sender_count);
      end
      if (random.chance(short_percent)) begin
        flow.length = random.range(1, short_max);
      end else begin
        flow.length = random.range(long_min, long_max);
      end

      // Keep live senders and key residues apart
      if (distinct) begin
        while (sender_taken(flow.sender)) begin
          flow.sender = random.below(SENDERS);
        end
        while (residue_taken(flow.length % SEGMENT)) begin
          flow.length = flow.length - 1;
        end
      end
      flow.next_offset = 0;
      flow.granted = min_int(flow.length, unsched_bytes);
      flow.skipped = -1;
      flow.sent = 0;
      flows[slot] = flow;
      add_live(slot);
      opened++;
      return slot;
    endfunction

    function bit sender_taken(int sender);
      foreach (live[i]) begin
        if (flows[live[i]].sender == sender) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit residue_taken(int residue);
      foreach (live[i]) begin
        if (flows[live[i]].length % SEGMENT == residue) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Start a given message
    function void start_given(int slot, int sender, int length);
      flow_t flow;
      flow.slot = slot;
      flow.sender = sender;
      flow.length = length;
      flow.next_offset = 0;
      flow.granted = min_int(length, unsched_bytes);
      flow.skipped = -1;
      flow.sent = 0;
      flows[slot] = flow;
      add_live(slot);
      opened++;
    endfunction

    function bit sendable(int slot);
      flow_t flow;
      flow = flows[slot];
      if (flow.skipped >= 0) begin
        return 1;
      end
      return flow.next_offset < flow.length && flow.next_offset < flow.granted;
    endfunction

    // Packet from an offset, within the grant and the message
    function header_t make_header(flow_t flow, int offset);
      header_t h;
      int limit;
      h.slot = flow.slot;
      h.sender = flow.sender;
      h.offset = offset;
      limit = min_int(flow.length, flow.granted);
      h.length = min_int(packet_bytes, limit - offset);
      if (offset + h.length != flow.length) begin
        h.length = max_int(SEGMENT, h.length - h.length % SEGMENT);
      end
      h.message_length = flow.length;
      h.flags = random.below(256);
      h.reserved = {random.next(), random.next()};
      return h;
    endfunction

    // Next packet of one message
    function header_t packet_of(int slot);
      flow_t flow;
      header_t h;
      int offset;
      int limit;
      flow = flows[slot];
      limit = min_int(flow.length, flow.granted);

      // Resend a packet already sent
      if (flow.sent > 0 && flow.next_offset < flow.length && random.chance(duplicate_percent)) begin
        offset = random.below(flow.next_offset / packet_bytes) * packet_bytes;
        duplicates_sent++;
        return make_header(flow, offset);
      end

      // Send the packet held back
      if (flow.skipped >= 0 && (random.chance(50) || flow.next_offset >= limit)) begin
        h = make_header(flow, flow.skipped);
        flows[slot].skipped = -1;
      end else if (flow.skipped < 0 && flow.next_offset + packet_bytes < limit && random.chance(reorder_percent)) begin
        h = make_header(flow, flow.next_offset + packet_bytes);
        flows[slot].skipped = flow.next_offset;
        flows[slot].next_offset = min_int(flow.length, flow.next_offset + 2 * packet_bytes);
      end else begin
        h = make_header(flow, flow.next_offset);
        flows[slot].next_offset = flow.next_offset + h.length;
      end
      flows[slot].sent++;

      // Retire a message whose last packet is out
      if (flows[slot].next_offset >= flows[slot].length && flows[slot].skipped < 0) begin
        flows.delete(slot);
        remove_live(slot);
        finished++;
      end
      return h;
    endfunction

    // Queue a message of a sender in turn, behind that sender's earlier ones
    function void add_in_turn(int sender, int slot, int length);
      if (!turn_slots.exists(sender)) begin
        turn_senders.push_back(sender);
      end
      turn_slots[sender].push_back(slot);
      turn_lengths[sender].push_back(length);
      in_turn = 1;
    endfunction

    // Messages of the senders in turn that still have packets to send
    function int in_turn_left();
      int left;
      left = 0;
      foreach (turn_senders[i]) begin
        left += turn_slots[turn_senders[i]].size();
      end
      return left;
    endfunction

    // Next packet of the senders in turn, from the sender after the last
    // one that sent. A sender whose next segment lies beyond the grant
    // offset that it has seen is passed over.
    function bit next_in_turn(output header_t h);
      int sender;
      int slot;
      int position;
      for (int step = 0; step < turn_senders.size(); step++) begin
        position = (turn_next + step) % turn_senders.size();
        sender = turn_senders[position];
        if (turn_slots[sender].size() > 0) begin
          slot = turn_slots[sender][0];
          if (!flows.exists(slot)) begin
            start_given(slot, sender, turn_lengths[sender][0]);
          end
          if (sendable(slot)) begin
            turn_next = (position + 1) % turn_senders.size();
            h = packet_of(slot);

            // Move on to the sender's next message once this one is sent
            if (!flows.exists(slot)) begin
              void'(turn_slots[sender].pop_front());
              void'(turn_lengths[sender].pop_front());
            end
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Next header to offer, or 0 when nothing can be sent
    function bit next_header(output header_t h);
      int slot;
      int start;
      int bank;

      if (in_turn) begin
        return next_in_turn(h);
      end

      // Keep enough messages live
      if (opening && live.size() < live_target) begin
        bank = bank_rotate ? (last_bank + 1) % 8 : -1;
        slot = start_flow(bank);
        if (slot >= 0) begin
          last_bank = slot % 8;
          h = packet_of(slot);
          return 1;
        end
      end
      if (live.size() == 0) begin
        return 0;
      end

      // Follow the banks in turn
      if (bank_rotate) begin
        for (int step = 1; step <= 8; step++) begin
          bank = (last_bank + step) % 8;
          foreach (live[i]) begin
            if (live[i] % 8 == bank && sendable(live[i])) begin
              last_bank = bank;
              h = packet_of(live[i]);
              return 1;
            end
          end
        end
        return 0;
      end

      // Try random messages, then search
      for (int attempt = 0; attempt < 8; attempt++) begin
        slot = live[random.below(live.size())];
        if (sendable(slot)) begin
          h = packet_of(slot);
          return 1;
        end
      end
      start = random.below(live.size());
      for (int i = 0; i < live.size(); i++) begin
        slot = live[(start + i) % live.size()];
        if (sendable(slot)) begin
          h = packet_of(slot);
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
