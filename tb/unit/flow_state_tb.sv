// Event pipeline testbench

`timescale 1ps/1ps

module flow_state_tb;

    localparam int HALF_PERIOD = 602;
    parameter int NUM_CLASSES = 64;

    localparam int MANTISSA_BITS = (NUM_CLASSES >= 128) ? 2 : ((NUM_CLASSES >= 64) ? 1 : 0);
    localparam int USED_CLASSES = (1 << (3 + MANTISSA_BITS)) + ((11 - MANTISSA_BITS) << MANTISSA_BITS);

    // Run settings from the command line
    string test_name;
    int    seed;
    int    event_target;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #HALF_PERIOD clk = ~clk;

    // Header link
    logic         hdr_valid = 1'b0;
    logic         hdr_ready;
    logic [127:0] hdr_data = '0;

    // Room downstream
    logic [3:0]   gnt_free = 4'd8;
    logic [4:0]   cpl_free = 5'd16;
    logic [5:0]   lop_free = 6'd32;

    // Internal event requests
    logic         refill_valid = 1'b0;
    logic [10:0]  refill_slot = '0;
    logic [9:0]   refill_sender = '0;
    logic [6:0]   refill_class = '0;
    logic         refill_take;
    logic         regrant_valid = 1'b0;
    logic [10:0]  regrant_slot = '0;
    logic [9:0]   regrant_sender = '0;
    logic         regrant_take;

    // Configuration
    logic         cfg_grant_enable = 1'b1;
    logic [12:0]  cfg_unsched_bytes = 13'd4096;
    logic [12:0]  cfg_grant_window = 13'd4096;
    logic [23:0]  cfg_sender_cap = 24'd65536;
    logic [15:0]  cfg_delay_limit = 16'hffff;

    // Between the units
    logic         e1_valid;
    logic [1:0]   e1_kind;
    logic [10:0]  e1_slot;
    logic [9:0]   e1_sender;
    logic [23:0]  e1_offset;
    logic [15:0]  e1_length;
    logic [23:0]  e1_message_length;
    logic [6:0]   e1_class;
    logic         e1_issue;
    logic         flow_conflict;
    logic         sender_conflict;
    logic         core_ready;
    logic         sram_clear;
    logic [7:0]   sram_clear_index;
    logic         sender_hold;
    logic [24:0]  e4_outstanding_delta;
    logic [23:0]  e4_grant_bytes;
    logic         hold_clear;
    logic [31:0]  total_outstanding;
    logic [15:0]  delay_estimate;

    // Grant unit side
    logic         e4_valid;
    logic [1:0]   e4_kind;
    logic [10:0]  e4_slot;
    logic [9:0]   e4_sender;
    logic         e4_open;
    logic         e4_opened;
    logic [23:0]  e4_key_now;
    logic [23:0]  e4_key_granted;
    logic         e4_can_grant;
    logic         e4_refill_ok;
    logic         e4_in_set;
    logic         e4_grant;
    logic [2:0]   e4_rank;
    logic         e4_op_unlink;
    logic         e4_op_insert;
    logic         e4_evict_valid;
    logic [10:0]  e4_evict_slot;
    logic [9:0]   e4_evict_sender;
    logic [23:0]  e4_evict_key;
    logic         e5_grant_valid;
    logic [95:0]  e5_grant_data;
    logic         refill_done;
    logic         refill_restart;
    logic [1:0]   lop_valid;
    logic [1:0]   lop_unlink;
    logic [21:0]  lop_slot;
    logic [19:0]  lop_sender;
    logic [47:0]  lop_key;
    logic         cpl_push;
    logic [63:0]  cpl_push_data;
    logic         cnt_header;
    logic         cnt_stall;
    logic         cnt_internal;
    logic         cnt_grant;
    logic         cnt_completion;
    logic         cnt_duplicate;
    logic         cnt_window_drop;
    logic         cnt_protocol_error;

    hdr_ingress u_ingress (
        .clk               (clk),
        .rst_n             (rst_n),
        .hdr_valid         (hdr_valid),
        .hdr_ready         (hdr_ready),
        .hdr_data          (hdr_data),
        .core_ready        (core_ready),
        .gnt_free          (gnt_free),
        .cpl_free          (cpl_free),
        .lop_free          (lop_free),
        .refill_valid      (refill_valid),
        .refill_slot       (refill_slot),
        .refill_sender     (refill_sender),
        .refill_class      (refill_class),
        .refill_take       (refill_take),
        .regrant_valid     (regrant_valid),
        .regrant_slot      (regrant_slot),
        .regrant_sender    (regrant_sender),
        .regrant_take      (regrant_take),
        .flow_conflict     (flow_conflict),
        .sender_conflict   (sender_conflict),
        .e1_valid          (e1_valid),
        .e1_kind           (e1_kind),
        .e1_slot           (e1_slot),
        .e1_sender         (e1_sender),
        .e1_offset         (e1_offset),
        .e1_length         (e1_length),
        .e1_message_length (e1_message_length),
        .e1_class          (e1_class),
        .e1_issue          (e1_issue),
        .cnt_header        (cnt_header),
        .cnt_stall         (cnt_stall),
        .cnt_internal      (cnt_internal)
    );

    flow_state #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_flow (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cfg_unsched_bytes    (cfg_unsched_bytes),
        .cfg_grant_window     (cfg_grant_window),
        .hold_clear           (hold_clear),
        .e1_valid             (e1_valid),
        .e1_kind              (e1_kind),
        .e1_slot              (e1_slot),
        .e1_sender            (e1_sender),
        .e1_offset            (e1_offset),
        .e1_length            (e1_length),
        .e1_message_length    (e1_message_length),
        .e1_class             (e1_class),
        .e1_issue             (e1_issue),
        .flow_conflict        (flow_conflict),
        .core_ready           (core_ready),
        .sram_clear           (sram_clear),
        .sram_clear_index     (sram_clear_index),
        .sender_hold          (sender_hold),
        .e4_outstanding_delta (e4_outstanding_delta),
        .e4_grant_bytes       (e4_grant_bytes),
        .e4_valid             (e4_valid),
        .e4_kind              (e4_kind),
        .e4_slot              (e4_slot),
        .e4_sender            (e4_sender),
        .e4_open              (e4_open),
        .e4_opened            (e4_opened),
        .e4_key_now           (e4_key_now),
        .e4_key_granted       (e4_key_granted),
        .e4_can_grant         (e4_can_grant),
        .e4_refill_ok         (e4_refill_ok),
        .e4_in_set            (e4_in_set),
        .e4_grant             (e4_grant),
        .e4_rank              (e4_rank),
        .e4_op_unlink         (e4_op_unlink),
        .e4_op_insert         (e4_op_insert),
        .e4_evict_valid       (e4_evict_valid),
        .e4_evict_slot        (e4_evict_slot),
        .e4_evict_sender      (e4_evict_sender),
        .e4_evict_key         (e4_evict_key),
        .e5_grant_valid       (e5_grant_valid),
        .e5_grant_data        (e5_grant_data),
        .refill_done          (refill_done),
        .refill_restart       (refill_restart),
        .lop_valid            (lop_valid),
        .lop_unlink           (lop_unlink),
        .lop_slot             (lop_slot),
        .lop_sender           (lop_sender),
        .lop_key              (lop_key),
        .cpl_push             (cpl_push),
        .cpl_push_data        (cpl_push_data),
        .cnt_grant            (cnt_grant),
        .cnt_completion       (cnt_completion),
        .cnt_duplicate        (cnt_duplicate),
        .cnt_window_drop      (cnt_window_drop),
        .cnt_protocol_error   (cnt_protocol_error)
    );

    sender_unit u_sender (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cfg_grant_enable     (cfg_grant_enable),
        .cfg_sender_cap       (cfg_sender_cap),
        .cfg_delay_limit      (cfg_delay_limit),
        .sram_clear           (sram_clear),
        .sram_clear_index     (sram_clear_index),
        .e1_valid             (e1_valid),
        .e1_sender            (e1_sender),
        .e1_issue             (e1_issue),
        .sender_conflict      (sender_conflict),
        .e4_outstanding_delta (e4_outstanding_delta),
        .e4_grant_bytes       (e4_grant_bytes),
        .e4_grant             (e4_grant),
        .e5_grant_valid       (e5_grant_valid),
        .sender_hold          (sender_hold),
        .hold_clear           (hold_clear),
        .total_outstanding    (total_outstanding),
        .delay_estimate       (delay_estimate)
    );

    // Report
    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("FAIL %0t %s", $time, what);
        end
    endtask

    // Stand-in for the grant unit, with random answers
    int  in_set_percent = 75;
    bit  answer_in_set;
    bit  answer_unlink;
    bit  answer_insert;
    bit  answer_evict;
    logic [2:0]  answer_rank;
    logic [10:0] answer_evict_slot;
    logic [9:0]  answer_evict_sender;
    logic [23:0] answer_evict_key;

    always @(negedge clk) begin
        answer_in_set <= ($urandom % 100) < in_set_percent;
        answer_unlink <= $urandom % 3 == 0;
        answer_insert <= $urandom % 3 == 0;
        answer_evict <= $urandom % 4 == 0;
        answer_rank <= 3'($urandom);
        answer_evict_slot <= 11'($urandom);
        answer_evict_sender <= 10'($urandom);
        answer_evict_key <= 24'($urandom);
    end

    assign e4_in_set = e4_valid & e4_open & answer_in_set & ((e4_kind != 2'd1) | e4_refill_ok);
    assign e4_grant = e4_can_grant & e4_in_set;
    assign e4_rank = answer_rank;
    assign e4_op_unlink = e4_in_set & answer_unlink;
    assign e4_op_insert = e4_valid & e4_open & ~e4_in_set & answer_insert;
    assign e4_evict_valid = e4_valid & answer_evict;
    assign e4_evict_slot = answer_evict_slot;
    assign e4_evict_sender = answer_evict_sender;
    assign e4_evict_key = answer_evict_key;

    // Reference model of the message and sender state
    typedef struct {
        bit open;
        int sender;
        int length;
        int grant;
        int receive;
        int generation;
    } message_t;

    typedef struct {
        int kind;
        int slot;
        int sender;
        int offset;
        int length;
        int message_length;
        int class_number;
    } event_t;

    typedef struct {
        bit          grant;
        logic [95:0] grant_data;
        bit          completion;
        logic [63:0] completion_data;
        logic [1:0]  lop_valid;
        logic [1:0]  lop_unlink;
        logic [21:0] lop_slot;
        logic [19:0] lop_sender;
        logic [47:0] lop_key;
        bit          duplicate;
        bit          dropped;
        bit          error;
    } result_t;

    message_t message [0:2047];
    int       outstanding [0:1023];
    int       trace_slot = -1;
    int       cycle = 0;
    bit       last_granted = 0;
    int       last_slot = -1;
    int       last_cycle = -10;
    longint   total = 0;
    bit       received [longint];
    event_t   issued [$];
    result_t  results [$];
    event_t   sent [$];

    function automatic longint segment_key(int generation, int slot, int segment);
        return (longint'(generation) << 32) | (longint'(slot) << 20) | longint'(segment);
    endfunction

    // Size class of a key on a slot
    // The key is biased by 128 bytes for each step of the slot's low three
    // bits. Below 2^(13 + MANTISSA_BITS) bytes the classes are 1,024 bytes wide.
    function automatic int class_of(int key, int slot);
        int biased;
        int exponent;
        int mantissa;

        biased = key + 128 * (slot % 8);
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

    function automatic int min_int(int a, int b);
        return (a < b) ? a : b;
    endfunction

    // Totals after each cycle, for the delay estimate
    longint total_history [0:2];

    // Counts of the run
    int headers_sent = 0;
    int headers_issued = 0;
    int internal_issued = 0;
    int grants = 0;
    int completions = 0;
    int duplicates = 0;
    int drops = 0;
    int protocol_errors = 0;
    int stalls = 0;
    int sender_stalls = 0;
    int busy_cycles = 0;
    int refills_ok = 0;
    int headers_ahead = 0;

    // Check one event at E4 and predict its E5 outputs
    task automatic check_e4();
        event_t   ev;
        message_t state;
        bit       error;
        bit       opening;
        bit       dropped;
        bit       duplicate;
        bit       complete;
        bit       eligible;
        bit       sender_match;
        bit       hold;
        int       accepted;
        int       grant_before;
        int       target;
        int       key_now;
        int       key_granted;
        bit       can_grant;
        bit       refill_ok;
        bit       open_after;
        int       packet_end;
        int       segment_count;
        int       allowance;
        result_t  result;
        string    text;

        if (issued.size() == 0) begin
            fail("E4 event with nothing issued");
            return;
        end

        ev = issued.pop_front();
        state = message[ev.slot];
        error = 0;
        opening = 0;
        dropped = 0;
        duplicate = 0;
        complete = 0;
        accepted = 0;
        allowance = 0;
        packet_end = ev.offset + ev.length;
        hold = outstanding[ev.sender] >= int'(cfg_sender_cap);

        if (e4_kind != 2'(ev.kind) || e4_slot != 11'(ev.slot) || e4_sender != 10'(ev.sender)) begin
            $sformat(text, "E4 event kind %0d slot %0d sender %0d, expected %0d %0d %0d", e4_kind, e4_slot, e4_sender, ev.kind, ev.slot, ev.sender);
            fail(text);
        end

        // Check the header
        if (ev.kind == 0) begin
            error = (ev.length == 0) || (ev.message_length == 0) || (ev.offset % 128 != 0)
                  || (packet_end > ev.message_length)
                  || ((ev.length % 128 != 0) && (packet_end != ev.message_length));
            if (state.open && (state.sender != ev.sender || state.length != ev.message_length)) begin
                error = 1;
            end
            if (!state.open && !error) begin
                opening = 1;
                state.open = 1;
                state.sender = ev.sender;
                state.length = ev.message_length;
                state.grant = min_int(ev.message_length, int'(cfg_unsched_bytes));
                state.receive = 0;
                state.generation = state.generation + 1;
                allowance = state.grant;
            end
        end

        grant_before = state.grant;
        sender_match = state.open && (state.sender == ev.sender);

        // Receive the packet
        if (ev.kind == 0 && !error) begin
            if (packet_end > state.grant) begin
                dropped = 1;
            end else begin
                segment_count = (state.length + 127) / 128;
                for (int segment = ev.offset / 128; segment * 128 < packet_end; segment++) begin
                    if (segment >= state.receive && !received.exists(segment_key(state.generation, ev.slot, segment))) begin
                        received[segment_key(state.generation, ev.slot, segment)] = 1;
                        accepted += min_int(128, state.length - segment * 128);
                    end
                end
                duplicate = accepted == 0;
            end
        end

        // Recount the receive offset from segment 0
        if (ev.kind == 0 && !error && !dropped) begin
            int contiguous;
            segment_count = (state.length + 127) / 128;
            contiguous = 0;
            while (contiguous < segment_count && received.exists(segment_key(state.generation, ev.slot, contiguous))) begin
                contiguous++;
            end
            state.receive = contiguous;
            complete = contiguous == segment_count;
        end

        open_after = state.open && !complete;
        target = min_int(state.length, state.receive * 128 + int'(cfg_grant_window));
        key_now = open_after ? state.length - state.grant : 0;
        eligible = open_after && !error && (ev.kind == 0 || sender_match);
        key_granted = eligible ? state.length - target : key_now;
        can_grant = eligible && target > state.grant && hold_clear && !hold;
        refill_ok = ev.kind == 1 && eligible && key_now != 0 && class_of(key_now, ev.slot) == ev.class_number
                    && !(last_granted && last_slot == ev.slot && last_cycle == cycle - 1);

        if (e4_open !== open_after || e4_opened !== opening || e4_key_now !== 24'(key_now)
            || e4_key_granted !== 24'(key_granted) || e4_can_grant !== can_grant || e4_refill_ok !== refill_ok) begin
            $sformat(text, "E4 slot %0d kind %0d: open %0d/%0d opened %0d/%0d key_now %0d/%0d key_granted %0d/%0d can_grant %0d/%0d refill_ok %0d/%0d (dut/model)",
                     ev.slot, ev.kind, e4_open, open_after, e4_opened, opening, e4_key_now, key_now,
                     e4_key_granted, key_granted, e4_can_grant, can_grant, e4_refill_ok, refill_ok);
            fail(text);
        end

        if (e4_valid !== !error) begin
            fail($sformatf("E4 slot %0d: e4_valid %0d with protocol error %0d", ev.slot, e4_valid, error));
        end

        if (sender_hold !== hold) begin
            $sformat(text, "E4 slot %0d sender %0d: hold %0d, expected %0d (outstanding %0d)", ev.slot, ev.sender, sender_hold, hold, outstanding[ev.sender]);
            fail(text);
        end

        if (e4_outstanding_delta !== 25'(allowance - accepted)) begin
            $sformat(text, "E4 slot %0d offset %0d length %0d receive %0d: accepted %0d, expected %0d", ev.slot, ev.offset, ev.length,
                     message[ev.slot].receive, allowance - int'($signed(e4_outstanding_delta)), accepted);
            fail(text);
        end

        if (ev.slot == trace_slot) begin
            $display("TRACE %0t kind %0d sender %0d offset %0d length %0d msglen %0d: open %0d receive %0d grant %0d accepted %0d drop %0d error %0d dut bitmap %h receive %0d near1 %0d after_grant %0d",
                     $time, ev.kind, ev.sender, ev.offset, ev.length, ev.message_length, state.open, state.receive, state.grant, accepted, dropped, error,
                     u_flow.bitmap_final, u_flow.receive_final, u_flow.e4_near1, u_flow.after_grant);
        end

        // Apply the answer of the grant unit
        outstanding[ev.sender] += allowance - accepted;
        total += allowance - accepted;

        result.grant = e4_grant;
        result.grant_data = '0;
        if (e4_grant) begin
            outstanding[ev.sender] += target - state.grant;
            total += target - state.grant;
            state.grant = target;
            result.grant_data = {24'd0, 24'(state.length), e4_rank, 24'(target), 10'(ev.sender), 11'(ev.slot)};
        end

        result.completion = complete || error;
        result.completion_data = {15'd0, error ? 4'd2 : 4'd0, 24'(error ? ev.message_length : state.length), 10'(ev.sender), 11'(ev.slot)};

        result.lop_valid = 2'b00;
        result.lop_unlink = 2'b00;
        result.lop_slot = '0;
        result.lop_sender = '0;
        result.lop_key = '0;
        if (e4_op_unlink || e4_op_insert) begin
            result.lop_valid = e4_evict_valid ? 2'b11 : 2'b01;
            result.lop_unlink = {1'b0, e4_op_unlink};
            result.lop_slot = {e4_evict_slot, 11'(ev.slot)};
            result.lop_sender = {e4_evict_sender, 10'(ev.sender)};
            result.lop_key = {e4_evict_key, 24'(key_now)};
        end else if (e4_evict_valid) begin
            result.lop_valid = 2'b01;
            result.lop_slot = {e4_evict_slot, e4_evict_slot};
            result.lop_sender = {e4_evict_sender, e4_evict_sender};
            result.lop_key = {e4_evict_key, e4_evict_key};
        end

        result.duplicate = duplicate;
        result.dropped = dropped;
        result.error = error;
        results.push_back(result);

        if (complete) begin
            state.open = 0;
            completions++;
        end
        if (e4_grant) grants++;
        if (duplicate) duplicates++;
        if (dropped) drops++;
        if (error) protocol_errors++;
        if (refill_ok) refills_ok++;

        message[ev.slot] = state;
        last_granted = e4_grant;
        last_slot = ev.slot;
        last_cycle = cycle;
    endtask

    // Check the E5 outputs of the event that left E4 last cycle
    task automatic check_e5();
        result_t result;
        string   text;

        result = results.pop_front();

        if (e5_grant_valid !== result.grant || (result.grant && e5_grant_data !== result.grant_data)) begin
            $sformat(text, "E5 grant %0d %h, expected %0d %h", e5_grant_valid, e5_grant_data, result.grant, result.grant_data);
            fail(text);
        end

        if (cpl_push !== result.completion || (result.completion && cpl_push_data !== result.completion_data)) begin
            $sformat(text, "E5 completion %0d %h, expected %0d %h", cpl_push, cpl_push_data, result.completion, result.completion_data);
            fail(text);
        end

        if (lop_valid !== result.lop_valid || (lop_valid != 2'b00
            && (lop_unlink[0] !== result.lop_unlink[0] || lop_slot[10:0] !== result.lop_slot[10:0]
                || lop_sender[9:0] !== result.lop_sender[9:0] || lop_key[23:0] !== result.lop_key[23:0]))
            || (lop_valid[1] && (lop_unlink[1] !== 1'b0 || lop_slot[21:11] !== result.lop_slot[21:11]
                || lop_sender[19:10] !== result.lop_sender[19:10] || lop_key[47:24] !== result.lop_key[47:24]))) begin
            $sformat(text, "E5 list operations %b, expected %b", lop_valid, result.lop_valid);
            fail(text);
        end

        if (cnt_duplicate !== result.duplicate || cnt_window_drop !== result.dropped || cnt_protocol_error !== result.error
            || cnt_grant !== result.grant || cnt_completion !== result.completion) begin
            $sformat(text, "E5 counts dup %0d/%0d drop %0d/%0d error %0d/%0d", cnt_duplicate, result.duplicate,
                     cnt_window_drop, result.dropped, cnt_protocol_error, result.error);
            fail(text);
        end
    endtask

    // Estimate the delay as the sender unit does
    function automatic longint over_limit_estimate(longint amount);
        longint estimate;
        estimate = (amount * 41) >> 12;
        return (estimate > 65535) ? 65535 : estimate;
    endfunction

    function automatic bit over_limit(longint amount);
        return ((amount * 41) >> 12) > longint'(cfg_delay_limit);
    endfunction

    // Cycle of the last change of the limit
    int limit_cycle = 0;
    logic [15:0] limit_seen = 16'hffff;

    // Check every cycle at the rising edge
    bit e5_expected = 0;

    always @(posedge clk) begin
        cycle++;
        if (rst_n && core_ready) begin
            if (e5_expected) begin
                check_e5();
            end

            // The hold-back follows the total after every older event, and
            // holds while a new limit is divided
            if (cfg_delay_limit != limit_seen) begin
                limit_cycle = cycle;
                limit_seen = cfg_delay_limit;
            end
            if (total_outstanding !== 32'(total_history[0])) begin
                fail($sformatf("total outstanding %0d, expected %0d", total_outstanding, total_history[0]));
            end
            if (cycle > limit_cycle + 34 && hold_clear !== (cfg_grant_enable && !over_limit(total_history[0]))) begin
                fail($sformatf("hold_clear %0d with total %0d, limit %0d, threshold %0d ready %0d since %0d", hold_clear, total_history[0], cfg_delay_limit, u_sender.threshold, u_sender.threshold_ready, cycle - limit_cycle));
            end
            if (cycle > limit_cycle && cycle <= limit_cycle + 29 && hold_clear !== 1'b0) begin
                fail("hold_clear high while the limit is divided");
            end
            if (delay_estimate !== 16'(over_limit_estimate(total_history[1]))) begin
                fail($sformatf("delay estimate %0d with total %0d a cycle ago", delay_estimate, total_history[1]));
            end

            e5_expected = u_flow.e4_event;
            if (u_flow.e4_event) begin
                check_e4();
            end else if (e4_valid) begin
                fail("e4_valid without an event in E4");
            end

            total_history[1] = total_history[0];
            total_history[0] = total;

            // Record the issued event
            if (e1_issue) begin
                event_t ev;
                ev.kind = int'(e1_kind);
                ev.slot = int'(e1_slot);
                ev.sender = int'(e1_sender);
                ev.offset = int'(e1_offset);
                ev.length = int'(e1_length);
                ev.message_length = int'(e1_message_length);
                ev.class_number = int'(e1_class);
                issued.push_back(ev);

                if (e1_kind == 2'd0) begin
                    event_t expected;
                    headers_issued++;
                    expected = sent.pop_front();
                    if (expected.slot != ev.slot || expected.sender != ev.sender || expected.offset != ev.offset
                        || expected.length != ev.length || expected.message_length != ev.message_length) begin
                        fail($sformatf("header issued out of order, slot %0d expected %0d", ev.slot, expected.slot));
                    end
                end else begin
                    internal_issued++;
                end
            end

            // Check the acceptance rule and the age limit of internal events
            if (e1_issue && (gnt_free < 4'd6 || cpl_free < 5'd6 || lop_free < 6'd12)) begin
                fail($sformatf("event issued with room %0d %0d %0d", gnt_free, cpl_free, lop_free));
            end
            if ((refill_valid || regrant_valid) && e1_issue && e1_kind == 2'd0) begin
                headers_ahead++;
                if (headers_ahead > 16) begin
                    fail($sformatf("internal event waited behind %0d headers", headers_ahead));
                end
            end else if (!(refill_valid || regrant_valid) || (e1_issue && e1_kind != 2'd0)) begin
                headers_ahead = 0;
            end

            if (cnt_stall) stalls++;
            if (sender_conflict && e1_valid) sender_stalls++;
            if (e1_valid) busy_cycles++;
        end
    end

    // Build a header word
    function automatic logic [127:0] header_word(int slot, int sender, int offset, int length, int message_length);
        logic [127:0] word;
        word = {$urandom, $urandom, $urandom, $urandom};
        word[10:0] = 11'(slot);
        word[20:11] = 10'(sender);
        word[44:21] = 24'(offset);
        word[60:45] = 16'(length);
        word[84:61] = 24'(message_length);
        return word;
    endfunction

    // Offer one header, with the given chance of a gap first
    task automatic send_header(int slot, int sender, int offset, int length, int message_length, int gap_percent);
        event_t ev;

        // Drive at the falling edge, where hdr_ready holds its value for the next rising edge
        while (($urandom % 100) < gap_percent) begin
            hdr_valid = 1'b0;
            @(negedge clk);
        end

        hdr_valid = 1'b1;
        hdr_data = header_word(slot, sender, offset, length, message_length);
        ev.kind = 0;
        ev.slot = slot;
        ev.sender = sender;
        ev.offset = offset;
        ev.length = length;
        ev.message_length = message_length;
        ev.class_number = 0;

        while (!hdr_ready) begin
            @(negedge clk);
        end
        sent.push_back(ev);
        headers_sent++;
        @(negedge clk);
    endtask

    // Random traffic on a small pool of slots and senders
    int pool_slots [0:23];
    int pool_senders [0:5];
    int pool_size = 24;
    int order_percent = 0;
    bit limit_varies = 0;
    int next_sender [0:23];
    int next_length [0:23];
    int next_offset [0:23];

    // Start a new message for a pool entry
    task automatic new_message(int entry);
        next_sender[entry] = pool_senders[$urandom % 6];
        case ($urandom % 4)
            0: next_length[entry] = 1 + $urandom % 1000;
            1: next_length[entry] = 1 + $urandom % 6000;
            2: next_length[entry] = 128 * (1 + $urandom % 100);
            default: next_length[entry] = 1 + $urandom % 30000;
        endcase
        next_offset[entry] = 0;
    endtask

    task automatic random_traffic(int count);
        for (int entry = 0; entry < 24; entry++) begin
            new_message(entry);
        end

        for (int index = 0; index < count; index++) begin
            int entry;
            int slot;
            int sender;
            int message_length;
            int offset;
            int length;
            int segments;
            int low;
            int high;
            message_t state;

            entry = $urandom % pool_size;
            slot = pool_slots[entry];
            state = message[slot];

            if (($urandom % 100) < order_percent) begin
                // Follow the open message, send the next packet in order, or go back to the receive offset
                if (state.open && (state.sender != next_sender[entry] || state.length != next_length[entry])) begin
                    next_sender[entry] = state.sender;
                    next_length[entry] = state.length;
                    next_offset[entry] = state.receive * 128;
                end
                if (next_offset[entry] >= next_length[entry]) begin
                    if (state.open && state.sender == next_sender[entry] && state.length == next_length[entry]) begin
                        next_offset[entry] = state.receive * 128;
                    end else begin
                        new_message(entry);
                    end
                end
                sender = next_sender[entry];
                message_length = next_length[entry];
                offset = next_offset[entry];
                length = 128 * (1 + (($urandom % 4 == 0) ? $urandom % 3 : 0));
            end else begin
                if (state.open) begin
                    sender = state.sender;
                    message_length = state.length;
                    low = state.receive - 2;
                    high = (state.grant + 255) / 128;
                end else begin
                    sender = pool_senders[$urandom % 6];
                    message_length = 1 + $urandom % 30000;
                    low = 0;
                    high = int'(cfg_unsched_bytes) / 128 + 1;
                end
                segments = (message_length + 127) / 128;
                if (low < 0) low = 0;
                if (high > segments - 1) high = segments - 1;
                if (low > high) low = high;
                offset = 128 * (low + $urandom % (high - low + 1));
                length = 128 * (1 + $urandom % 3);
            end

            if (offset + length > message_length) begin
                length = message_length - offset;
            end
            if (offset == next_offset[entry] && sender == next_sender[entry] && message_length == next_length[entry]) begin
                next_offset[entry] = offset + length;
            end

            // Spoil some headers
            case ($urandom % 60)
                0: length = 0;
                1: offset = offset + 64;
                2: message_length = message_length + 128;
                3: sender = pool_senders[$urandom % 6];
                4: length = length + 128;
                default: ;
            endcase

            send_header(slot, sender, offset, length, message_length, 20);

            if (limit_varies && index % 1500 == 1499) begin
                case ($urandom % 5)
                    0: cfg_delay_limit = 16'd0;
                    1: cfg_delay_limit = 16'd60;
                    2: cfg_delay_limit = 16'd150;
                    3: cfg_delay_limit = 16'(100 + $urandom % 400);
                    default: cfg_delay_limit = 16'hffff;
                endcase
            end
        end
        hdr_valid = 1'b0;
    endtask

    // Keep internal events coming
    bit internal_on = 0;

    always @(posedge clk) begin
        if (refill_valid && refill_take) begin
            refill_valid <= 1'b0;
        end else if (internal_on && !refill_valid && ($urandom % 8 == 0)) begin
            int slot;
            slot = pool_slots[$urandom % 24];
            refill_valid <= 1'b1;
            refill_slot <= 11'(slot);
            refill_sender <= ($urandom % 4 == 0) ? 10'(pool_senders[$urandom % 6]) : 10'(message[slot].sender);
            refill_class <= ($urandom % 4 == 0) ? 7'($urandom % USED_CLASSES) : 7'(class_of(message[slot].length - message[slot].grant, slot));
        end

        if (regrant_valid && regrant_take) begin
            regrant_valid <= 1'b0;
        end else if (internal_on && !regrant_valid && ($urandom % 8 == 0)) begin
            int slot;
            slot = pool_slots[$urandom % 24];
            regrant_valid <= 1'b1;
            regrant_slot <= 11'(slot);
            regrant_sender <= ($urandom % 4 == 0) ? 10'(pool_senders[$urandom % 6]) : 10'(message[slot].sender);
        end
    end

    // Vary the room downstream
    bit room_varies = 0;

    always @(posedge clk) begin
        if (room_varies && ($urandom % 16 == 0)) begin
            gnt_free <= ($urandom % 4 == 0) ? 4'(3 + $urandom % 3) : 4'd8;
            cpl_free <= ($urandom % 6 == 0) ? 5'd5 : 5'd16;
            lop_free <= ($urandom % 6 == 0) ? 6'd11 : 6'd32;
        end
    end

    // Let the pipeline drain
    task automatic drain();
        internal_on = 0;
        room_varies = 0;
        gnt_free = 4'd8;
        cpl_free = 5'd16;
        lop_free = 6'd32;
        repeat (40) @(negedge clk);
    endtask

    // Reset and wait for the SRAM clear
    task automatic start();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (hdr_ready !== 1'b0) begin
            fail("hdr_ready high during the SRAM clear");
        end
        while (!core_ready) begin
            @(negedge clk);
        end
        repeat (2) @(negedge clk);
    endtask

    // One message at line rate, in order
    task automatic one_message();
        int slot;
        int message_length;
        int start_cycle;
        int cycles;

        slot = 13;
        message_length = 400000;
        in_set_percent = 100;

        start_cycle = busy_cycles;
        for (int offset = 0; offset < message_length; offset += 128) begin
            send_header(slot, 77, offset, 128, message_length, 0);
        end
        hdr_valid = 1'b0;
        drain();
        cycles = busy_cycles - start_cycle;
        $display("FIGURE one_message_events_per_cycle %0.3f", real'(message_length / 128) / real'(cycles));
        if (stalls != 0) fail($sformatf("%0d stalls on one message", stalls));
        if (message[slot].open) fail("message did not complete");
        if (cycles > message_length / 128 + 2) fail($sformatf("one message took %0d cycles", cycles));
    endtask

    // One sender at line rate, single-packet messages on random slots
    task automatic one_sender();
        int count;
        int start_cycle;
        int cycles;

        count = 4000;
        in_set_percent = 100;
        start_cycle = busy_cycles;
        for (int index = 0; index < count; index++) begin
            int length;
            length = 1 + $urandom % 128;
            send_header($urandom % 2048, 5, 0, length, length, 0);
        end
        hdr_valid = 1'b0;
        drain();
        cycles = busy_cycles - start_cycle;
        $display("FIGURE one_sender_events_per_cycle %0.3f", real'(count) / real'(cycles));
        $display("FIGURE one_sender_stall_cycles %0d", stalls);
        if (sender_stalls != 0) fail($sformatf("%0d stalls on the sender bank", sender_stalls));
    endtask

    // The longest message, received in order
    task automatic long_message();
        int message_length;
        int slot;

        message_length = 16777215;
        slot = 2047;
        in_set_percent = 100;
        for (int offset = 0; offset < message_length; offset += 128) begin
            send_header(slot, 1023, offset, min_int(128, message_length - offset), message_length, 0);
        end
        hdr_valid = 1'b0;
        drain();
        if (message[slot].open) fail("long message did not complete");
        if (completions != 1) fail("long message gave no completion");
    endtask

    // Bring the total to one byte below and then onto the threshold of a limit
    task automatic threshold_steps(int count);
        int slot;

        slot = 0;
        in_set_percent = 0;
        for (int step = 0; step < count; step++) begin
            longint threshold;
            int limit;
            int below;

            // Pick a limit whose threshold lies up to 4,096 bytes above the total
            limit = int'((total + 1 + $urandom % 4000) * 41 / 4096);
            threshold = ((longint'(limit) + 1) * 4096 + 40) / 41;
            if (threshold <= total) begin
                limit = limit + 1;
                threshold = ((longint'(limit) + 1) * 4096 + 40) / 41;
            end
            cfg_delay_limit = 16'(limit);
            repeat (40) @(negedge clk);

            // Open messages whose packets are window drops, adding only the allowance
            below = int'(threshold - total - 1);
            if (below > 0) begin
                cfg_unsched_bytes = 13'(below);
                send_header(slot, 9, 16384, 128, 1000000, 0);
                slot = slot + 1;
                hdr_valid = 1'b0;
                repeat (12) @(negedge clk);
            end
            cfg_unsched_bytes = 13'd1;
            send_header(slot, 9, 16384, 128, 1000000, 0);
            slot = slot + 1;
            hdr_valid = 1'b0;
            repeat (12) @(negedge clk);
            if (hold_clear !== 1'b0) begin
                fail($sformatf("hold_clear high at the threshold %0d of limit %0d", threshold, limit));
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("events=%d", event_target)) event_target = 20000;
        void'($value$plusargs("trace=%d", trace_slot));
        void'($urandom(seed));

        for (int slot = 0; slot < 2048; slot++) begin
            message[slot].open = 0;
            message[slot].sender = 0;
            message[slot].length = 0;
            message[slot].grant = 0;
            message[slot].receive = 0;
            message[slot].generation = 0;
        end
        for (int sender = 0; sender < 1024; sender++) begin
            outstanding[sender] = 0;
        end
        total_history[0] = 0;
        total_history[1] = 0;
        total_history[2] = 0;

        // Slots share banks and indices; senders share banks
        for (int index = 0; index < 24; index++) begin
            pool_slots[index] = (index % 5) | ((index % 3) << 3) | ((index / 8) << 8);
        end
        pool_senders = '{3, 7, 11, 4, 260, 515};

        $display("flow_state_tb test %s seed %0d, %0d classes", test_name, seed, NUM_CLASSES);
        start();

        case (test_name)
            "random": begin
                cfg_sender_cap = 24'd9000;
                cfg_delay_limit = 16'd150;
                cfg_unsched_bytes = 13'd2048;
                cfg_grant_window = 13'd3000;
                internal_on = 1;
                room_varies = 1;
                limit_varies = 1;
                random_traffic(event_target);
                drain();
            end
            "ordered": begin
                cfg_sender_cap = 24'd20000;
                cfg_unsched_bytes = 13'd1000;
                cfg_grant_window = 13'd2000;
                in_set_percent = 90;
                order_percent = 90;
                pool_size = 6;
                internal_on = 1;
                random_traffic(event_target);
                drain();
            end
            "ordered_tight": begin
                cfg_sender_cap = 24'd3000;
                cfg_delay_limit = 16'd60;
                cfg_unsched_bytes = 13'd128;
                cfg_grant_window = 13'd512;
                limit_varies = 1;
                in_set_percent = 80;
                order_percent = 80;
                pool_size = 3;
                internal_on = 1;
                room_varies = 1;
                random_traffic(event_target);
                drain();
            end
            "one_bank": begin
                for (int index = 0; index < 24; index++) begin
                    pool_slots[index] = 8 * (index * 7 % 24) + 8 * 256 * (index % 2) / 2;
                end
                pool_senders = '{0, 4, 8, 12, 16, 1020};
                cfg_sender_cap = 24'd12000;
                cfg_grant_window = 13'd2500;
                in_set_percent = 85;
                order_percent = 60;
                pool_size = 8 + $urandom % 16;
                internal_on = 1;
                room_varies = 1;
                random_traffic(event_target);
                drain();
            end
            "random_wide": begin
                cfg_unsched_bytes = 13'd4096;
                cfg_grant_window = 13'd4096;
                in_set_percent = 90;
                order_percent = 50;
                internal_on = 1;
                random_traffic(event_target);
                drain();
            end
            "threshold": begin
                threshold_steps(event_target);
                drain();
            end
            "one_message": one_message();
            "one_sender": one_sender();
            "long_message": long_message();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (issued.size() != 0 || results.size() != 0 || sent.size() != 0) begin
            fail($sformatf("left in flight: %0d issued, %0d results, %0d sent", issued.size(), results.size(), sent.size()));
        end

        $display("headers %0d internal %0d grants %0d completions %0d duplicates %0d drops %0d errors %0d refills %0d stalls %0d",
                 headers_issued, internal_issued, grants, completions, duplicates, drops, protocol_errors, refills_ok, stalls);
        if (errors == 0) begin
            $display("PASS flow_state_tb %s", test_name);
        end else begin
            $display("FAIL flow_state_tb %s: %0d errors", test_name, errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(64'd2000000000);
        $display("FAIL flow_state_tb watchdog");
        $finish;
    end

endmodule
