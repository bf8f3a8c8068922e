// Key-high mutant, grant side

module key_high_grant (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [12:0]  cfg_unsched_bytes,
    input  wire [12:0]  cfg_grant_window,
    input  wire         hold_clear,
    input  wire         e1_valid,
    input  wire [1:0]   e1_kind,
    input  wire [10:0]  e1_slot,
    input  wire [9:0]   e1_sender,
    input  wire [23:0]  e1_offset,
    input  wire [15:0]  e1_length,
    input  wire [23:0]  e1_message_length,
    input  wire [6:0]   e1_class,
    input  wire         e1_issue,
    input  wire         sender_hold,
    input  wire         refill_take,
    input  wire         regrant_take,
    input  wire         gnt_ready,
    input  wire         mutant_can_grant
);

    // The design's flow state and grant unit, wired as in the block
    wire         e4_valid;
    wire [1:0]   e4_kind;
    wire [10:0]  e4_slot;
    wire [9:0]   e4_sender;
    wire         e4_open;
    wire         e4_opened;
    wire [23:0]  e4_key_now;
    wire [23:0]  e4_key_granted;
    wire         e4_can_grant;
    wire         e4_refill_ok;
    wire         e4_in_set;
    wire         e4_grant;
    wire [2:0]   e4_rank;
    wire         e4_op_unlink;
    wire         e4_op_insert;
    wire         e4_evict_valid;
    wire [10:0]  e4_evict_slot;
    wire [9:0]   e4_evict_sender;
    wire [23:0]  e4_evict_key;
    wire         e5_grant_valid;
    wire [95:0]  e5_grant_data;
    wire         refill_done;

    flow_state u_flow (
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
        .flow_conflict        (),
        .slot_busy            (),
        .core_ready           (),
        .sram_clear           (),
        .sram_clear_index     (),
        .sender_hold          (sender_hold),
        .e4_outstanding_delta (),
        .e4_grant_bytes       (),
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
        .refill_restart       (),
        .lop_valid            (),
        .lop_unlink           (),
        .lop_slot             (),
        .lop_sender           (),
        .lop_key              (),
        .cpl_push             (),
        .cpl_push_data        (),
        .cnt_grant            (),
        .cnt_completion       (),
        .cnt_duplicate        (),
        .cnt_window_drop      (),
        .cnt_protocol_error   ()
    );

    wire [7:0]   active_valid;
    wire [79:0]  active_sender;
    wire [10:0]  regrant_slot;
    wire [9:0]   regrant_sender;
    wire [95:0]  gnt_data;
    wire [3:0]   gnt_free;
    wire [3:0]   active_count;
    wire         refill_need;
    wire         regrant_valid;
    wire         set_changed;
    wire         gnt_valid;
    wire         refill_stale;

    grant_unit u_grant (
        .clk             (clk),
        .rst_n           (rst_n),
        .e4_valid        (e4_valid),
        .e4_kind         (e4_kind),
        .e4_slot         (e4_slot),
        .e4_sender       (e4_sender),
        .e4_open         (e4_open),
        .e4_opened       (e4_opened),
        .e4_key_now      (e4_key_now),
        .e4_key_granted  (e4_key_granted),
        .e4_can_grant    (e4_can_grant),
        .e4_refill_ok    (e4_refill_ok),
        .e4_refill_stale (refill_stale),
        .e4_in_set       (e4_in_set),
        .e4_grant        (e4_grant),
        .e4_rank         (e4_rank),
        .e4_op_unlink    (e4_op_unlink),
        .e4_op_insert    (e4_op_insert),
        .e4_evict_valid  (e4_evict_valid),
        .e4_evict_slot   (e4_evict_slot),
        .e4_evict_sender (e4_evict_sender),
        .e4_evict_key    (e4_evict_key),
        .e5_grant_valid  (e5_grant_valid),
        .e5_grant_data   (e5_grant_data),
        .gnt_free        (gnt_free),
        .refill_need     (refill_need),
        .refill_done     (refill_done),
        .refill_take     (refill_take),
        .regrant_valid   (regrant_valid),
        .regrant_slot    (regrant_slot),
        .regrant_sender  (regrant_sender),
        .regrant_take    (regrant_take),
        .hold_clear      (hold_clear),
        .active_valid    (active_valid),
        .active_sender   (active_sender),
        .set_changed     (set_changed),
        .active_count    (active_count),
        .gnt_valid       (gnt_valid),
        .gnt_ready       (gnt_ready),
        .gnt_data        (gnt_data)
    );

    // A second grant unit, given the mutant's e4_can_grant
    wire         other_in_set;
    wire         other_grant;
    wire [2:0]   other_rank;
    wire         other_op_unlink;
    wire         other_op_insert;
    wire         other_evict_valid;
    wire [10:0]  other_evict_slot;
    wire [9:0]   other_evict_sender;
    wire [23:0]  other_evict_key;
    wire [3:0]   other_gnt_free;
    wire         other_refill_need;
    wire         other_regrant_valid;
    wire [10:0]  other_regrant_slot;
    wire [9:0]   other_regrant_sender;
    wire [7:0]   other_active_valid;
    wire [79:0]  other_active_sender;
    wire         other_set_changed;
    wire [3:0]   other_active_count;
    wire         other_gnt_valid;
    wire [95:0]  other_gnt_data;
    wire         other_refill_stale;

    grant_unit u_other (
        .clk             (clk),
        .rst_n           (rst_n),
        .e4_valid        (e4_valid),
        .e4_kind         (e4_kind),
        .e4_slot         (e4_slot),
        .e4_sender       (e4_sender),
        .e4_open         (e4_open),
        .e4_opened       (e4_opened),
        .e4_key_now      (e4_key_now),
        .e4_key_granted  (e4_key_granted),
        .e4_can_grant    (mutant_can_grant),
        .e4_refill_ok    (e4_refill_ok),
        .e4_refill_stale (other_refill_stale),
        .e4_in_set       (other_in_set),
        .e4_grant        (other_grant),
        .e4_rank         (other_rank),
        .e4_op_unlink    (other_op_unlink),
        .e4_op_insert    (other_op_insert),
        .e4_evict_valid  (other_evict_valid),
        .e4_evict_slot   (other_evict_slot),
        .e4_evict_sender (other_evict_sender),
        .e4_evict_key    (other_evict_key),
        .e5_grant_valid  (e5_grant_valid),
        .e5_grant_data   (e5_grant_data),
        .gnt_free        (other_gnt_free),
        .refill_need     (other_refill_need),
        .refill_done     (refill_done),
        .refill_take     (refill_take),
        .regrant_valid   (other_regrant_valid),
        .regrant_slot    (other_regrant_slot),
        .regrant_sender  (other_regrant_sender),
        .regrant_take    (regrant_take),
        .hold_clear      (hold_clear),
        .active_valid    (other_active_valid),
        .active_sender   (other_active_sender),
        .set_changed     (other_set_changed),
        .active_count    (other_active_count),
        .gnt_valid       (other_gnt_valid),
        .gnt_ready       (gnt_ready),
        .gnt_data        (other_gnt_data)
    );

    // First cycle, with the core reset low
    logic first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    // Key granted by the event ahead, now in E5
    logic [23:0] ahead_key;

    always @(posedge clk) begin
        ahead_key <= e4_key_granted;
    end

    // Take the mutant's e4_can_grant as the flow-state proof leaves it
    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end

        if (mutant_can_grant != e4_can_grant) begin
            assume (mutant_can_grant && u_flow.e4_event && u_flow.after_grant && u_flow.eligible
                    && u_flow.e4_key_high == 24'd0 && e4_key_now == 24'd0 && e4_key_granted == 24'd0);
        end
    end

    // Both grant units in the same state, with the same answers
    always @(*) begin
        assert (u_other.valid_q == u_grant.valid_q);
        assert (u_other.key_q == u_grant.key_q);
        assert (u_other.slot_q == u_grant.slot_q);
        assert (u_other.sender_q == u_grant.sender_q);
        assert (u_other.held_q == u_grant.held_q);
        assert (u_other.served_q == u_grant.served_q);
        assert (u_other.listed_q == u_grant.listed_q);
        assert (u_other.set_changed_q == u_grant.set_changed_q);
        assert (u_other.refill_in_flight_q == u_grant.refill_in_flight_q);
        assert (u_other.u_buffer.store_q == u_grant.u_buffer.store_q);
        assert (u_other.u_buffer.head_q == u_grant.u_buffer.head_q);
        assert (u_other.u_buffer.tail_q == u_grant.u_buffer.tail_q);
        assert (u_other.u_buffer.queued_q == u_grant.u_buffer.queued_q);
        assert (u_other.u_buffer.free_q == u_grant.u_buffer.free_q);
        assert (u_other.u_buffer.out_valid == u_grant.u_buffer.out_valid);
        assert (u_other.u_buffer.out_data == u_grant.u_buffer.out_data);

        assert ({other_in_set, other_grant, other_rank, other_op_unlink, other_op_insert, other_evict_valid,
                 other_evict_slot, other_evict_sender, other_evict_key, other_gnt_free, other_refill_need,
                 other_regrant_valid, other_regrant_slot, other_regrant_sender, other_active_valid,
                 other_active_sender, other_set_changed, other_active_count, other_gnt_valid, other_gnt_data,
                 other_refill_stale}
                == {e4_in_set, e4_grant, e4_rank, e4_op_unlink, e4_op_insert, e4_evict_valid,
                    e4_evict_slot, e4_evict_sender, e4_evict_key, gnt_free, refill_need,
                    regrant_valid, regrant_slot, regrant_sender, active_valid,
                    active_sender, set_changed, active_count, gnt_valid, gnt_data,
                    refill_stale});
    end

    // Invariants of the design
    always @(*) begin
        // Pipeline neighbours on one slot
        if (u_flow.e2_valid && u_flow.e2_near1) begin
            assert (u_flow.e3_valid && u_flow.e3_slot == u_flow.e2_slot);
        end
        if (u_flow.e3_valid && u_flow.e3_near1) begin
            assert (u_flow.e4_event && u_flow.e4_slot == u_flow.e3_slot);
        end
        if (u_flow.e4_event && u_flow.e4_near1) begin
            assert (u_flow.e5_valid && u_flow.e5_slot == u_flow.e4_slot);
        end

        // Key of an event right behind a grant
        if (u_flow.e4_event && u_flow.e4_near1 && u_flow.e5_grant) begin
            assert (u_flow.e4_key_high == ahead_key);
        end

        // A grant down to a key of zero leaves its slot out of the set
        if (u_flow.e5_grant && ahead_key == 24'd0) begin
            for (int entry = 0; entry < 8; entry++) begin
                assert (!(u_grant.valid_q[entry] && u_grant.slot_q[entry * 11 +: 11] == u_flow.e5_slot));
            end
        end

        // Valid entries first, sorted by key
        for (int entry = 0; entry < 7; entry++) begin
            if (u_grant.valid_q[entry + 1]) begin
                assert (u_grant.valid_q[entry]);
                assert (u_grant.key_q[entry * 24 +: 24] <= u_grant.key_q[(entry + 1) * 24 +: 24]);
            end
        end

        // No two valid entries of one slot or one sender
        for (int low = 0; low < 8; low++) begin
            for (int high = low + 1; high < 8; high++) begin
                if (u_grant.valid_q[low] && u_grant.valid_q[high]) begin
                    assert (u_grant.slot_q[low * 11 +: 11] != u_grant.slot_q[high * 11 +: 11]);
                    assert (u_grant.sender_q[low * 10 +: 10] != u_grant.sender_q[high * 10 +: 10]);
                end
            end
        end
    end

endmodule
