// Key-high mutant, flow-state side

module key_high_flow (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [12:0]   cfg_unsched_bytes,
    input  wire [12:0]   cfg_grant_window,
    input  wire          hold_clear,
    input  wire          e1_valid,
    input  wire [1:0]    e1_kind,
    input  wire [10:0]   e1_slot,
    input  wire [9:0]    e1_sender,
    input  wire [23:0]   e1_offset,
    input  wire [15:0]   e1_length,
    input  wire [23:0]   e1_message_length,
    input  wire [6:0]    e1_class,
    input  wire          e1_issue,
    input  wire          sender_hold,
    input  wire          e4_in_set,
    input  wire          e4_grant,
    input  wire [2:0]    e4_rank,
    input  wire          e4_op_unlink,
    input  wire          e4_op_insert,
    input  wire          e4_evict_valid,
    input  wire [10:0]   e4_evict_slot,
    input  wire [9:0]    e4_evict_sender,
    input  wire [23:0]   e4_evict_key
);

    // Outputs of the design and of the mutant
    wire          original_flow_conflict;
    wire          original_slot_busy;
    wire          original_core_ready;
    wire          original_sram_clear;
    wire [7:0]    original_sram_clear_index;
    wire [24:0]   original_e4_outstanding_delta;
    wire [23:0]   original_e4_grant_bytes;
    wire          original_e4_valid;
    wire [1:0]    original_e4_kind;
    wire [10:0]   original_e4_slot;
    wire [9:0]    original_e4_sender;
    wire          original_e4_open;
    wire          original_e4_opened;
    wire [23:0]   original_e4_key_now;
    wire [23:0]   original_e4_key_granted;
    wire          original_e4_can_grant;
    wire          original_e4_refill_ok;
    wire          original_e5_grant_valid;
    wire [95:0]   original_e5_grant_data;
    wire          original_refill_done;
    wire          original_refill_restart;
    wire [1:0]    original_lop_valid;
    wire [1:0]    original_lop_unlink;
    wire [21:0]   original_lop_slot;
    wire [19:0]   original_lop_sender;
    wire [47:0]   original_lop_key;
    wire          original_cpl_push;
    wire [63:0]   original_cpl_push_data;
    wire          original_cnt_grant;
    wire          original_cnt_completion;
    wire          original_cnt_duplicate;
    wire          original_cnt_window_drop;
    wire          original_cnt_protocol_error;

    wire          mutant_flow_conflict;
    wire          mutant_slot_busy;
    wire          mutant_core_ready;
    wire          mutant_sram_clear;
    wire [7:0]    mutant_sram_clear_index;
    wire [24:0]   mutant_e4_outstanding_delta;
    wire [23:0]   mutant_e4_grant_bytes;
    wire          mutant_e4_valid;
    wire [1:0]    mutant_e4_kind;
    wire [10:0]   mutant_e4_slot;
    wire [9:0]    mutant_e4_sender;
    wire          mutant_e4_open;
    wire          mutant_e4_opened;
    wire [23:0]   mutant_e4_key_now;
    wire [23:0]   mutant_e4_key_granted;
    wire          mutant_e4_can_grant;
    wire          mutant_e4_refill_ok;
    wire          mutant_e5_grant_valid;
    wire [95:0]   mutant_e5_grant_data;
    wire          mutant_refill_done;
    wire          mutant_refill_restart;
    wire [1:0]    mutant_lop_valid;
    wire [1:0]    mutant_lop_unlink;
    wire [21:0]   mutant_lop_slot;
    wire [19:0]   mutant_lop_sender;
    wire [47:0]   mutant_lop_key;
    wire          mutant_cpl_push;
    wire [63:0]   mutant_cpl_push_data;
    wire          mutant_cnt_grant;
    wire          mutant_cnt_completion;
    wire          mutant_cnt_duplicate;
    wire          mutant_cnt_window_drop;
    wire          mutant_cnt_protocol_error;

    flow_state original (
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
        .sender_hold          (sender_hold),
        .e4_in_set            (e4_in_set),
        .e4_grant             (e4_grant),
        .e4_rank              (e4_rank),
        .e4_op_unlink         (e4_op_unlink),
        .e4_op_insert         (e4_op_insert),
        .e4_evict_valid       (e4_evict_valid),
        .e4_evict_slot        (e4_evict_slot),
        .e4_evict_sender      (e4_evict_sender),
        .e4_evict_key         (e4_evict_key),
        .flow_conflict        (original_flow_conflict),
        .slot_busy            (original_slot_busy),
        .core_ready           (original_core_ready),
        .sram_clear           (original_sram_clear),
        .sram_clear_index     (original_sram_clear_index),
        .e4_outstanding_delta (original_e4_outstanding_delta),
        .e4_grant_bytes       (original_e4_grant_bytes),
        .e4_valid             (original_e4_valid),
        .e4_kind              (original_e4_kind),
        .e4_slot              (original_e4_slot),
        .e4_sender            (original_e4_sender),
        .e4_open              (original_e4_open),
        .e4_opened            (original_e4_opened),
        .e4_key_now           (original_e4_key_now),
        .e4_key_granted       (original_e4_key_granted),
        .e4_can_grant         (original_e4_can_grant),
        .e4_refill_ok         (original_e4_refill_ok),
        .e5_grant_valid       (original_e5_grant_valid),
        .e5_grant_data        (original_e5_grant_data),
        .refill_done          (original_refill_done),
        .refill_restart       (original_refill_restart),
        .lop_valid            (original_lop_valid),
        .lop_unlink           (original_lop_unlink),
        .lop_slot             (original_lop_slot),
        .lop_sender           (original_lop_sender),
        .lop_key              (original_lop_key),
        .cpl_push             (original_cpl_push),
        .cpl_push_data        (original_cpl_push_data),
        .cnt_grant            (original_cnt_grant),
        .cnt_completion       (original_cnt_completion),
        .cnt_duplicate        (original_cnt_duplicate),
        .cnt_window_drop      (original_cnt_window_drop),
        .cnt_protocol_error   (original_cnt_protocol_error)
    );

    flow_state_key_high mutant (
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
        .sender_hold          (sender_hold),
        .e4_in_set            (e4_in_set),
        .e4_grant             (e4_grant),
        .e4_rank              (e4_rank),
        .e4_op_unlink         (e4_op_unlink),
        .e4_op_insert         (e4_op_insert),
        .e4_evict_valid       (e4_evict_valid),
        .e4_evict_slot        (e4_evict_slot),
        .e4_evict_sender      (e4_evict_sender),
        .e4_evict_key         (e4_evict_key),
        .flow_conflict        (mutant_flow_conflict),
        .slot_busy            (mutant_slot_busy),
        .core_ready           (mutant_core_ready),
        .sram_clear           (mutant_sram_clear),
        .sram_clear_index     (mutant_sram_clear_index),
        .e4_outstanding_delta (mutant_e4_outstanding_delta),
        .e4_grant_bytes       (mutant_e4_grant_bytes),
        .e4_valid             (mutant_e4_valid),
        .e4_kind              (mutant_e4_kind),
        .e4_slot              (mutant_e4_slot),
        .e4_sender            (mutant_e4_sender),
        .e4_open              (mutant_e4_open),
        .e4_opened            (mutant_e4_opened),
        .e4_key_now           (mutant_e4_key_now),
        .e4_key_granted       (mutant_e4_key_granted),
        .e4_can_grant         (mutant_e4_can_grant),
        .e4_refill_ok         (mutant_e4_refill_ok),
        .e5_grant_valid       (mutant_e5_grant_valid),
        .e5_grant_data        (mutant_e5_grant_data),
        .refill_done          (mutant_refill_done),
        .refill_restart       (mutant_refill_restart),
        .lop_valid            (mutant_lop_valid),
        .lop_unlink           (mutant_lop_unlink),
        .lop_slot             (mutant_lop_slot),
        .lop_sender           (mutant_lop_sender),
        .lop_key              (mutant_lop_key),
        .cpl_push             (mutant_cpl_push),
        .cpl_push_data        (mutant_cpl_push_data),
        .cnt_grant            (mutant_cnt_grant),
        .cnt_completion       (mutant_cnt_completion),
        .cnt_duplicate        (mutant_cnt_duplicate),
        .cnt_window_drop      (mutant_cnt_window_drop),
        .cnt_protocol_error   (mutant_cnt_protocol_error)
    );

    // First cycle, with the core reset low
    logic first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    // Both copies start from zeros, and every register but the two mutated
    // ones stays the same in both
`define SAME(name) assert (original.name == mutant.name);

    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end

        // Start-up clear
        `SAME(clear_count)
        `SAME(core_ready)

        // Stage E2
        `SAME(e2_valid)
        `SAME(e2_kind)
        `SAME(e2_slot)
        `SAME(e2_sender)
        `SAME(e2_offset)
        `SAME(e2_length)
        `SAME(e2_message_length)
        `SAME(e2_class)
        `SAME(e2_near1)
        `SAME(e2_near2)
        `SAME(e2_near3)

        // Stage E3
        `SAME(e3_valid)
        `SAME(e3_kind)
        `SAME(e3_slot)
        `SAME(e3_sender)
        `SAME(e3_message_length)
        `SAME(e3_class)
        `SAME(e3_near1)
        `SAME(e3_near2)
        `SAME(e3_entry)
        `SAME(e3_header_bad)
        `SAME(e3_packet_end)
        `SAME(e3_first_segment)
        `SAME(e3_last_segment)
        `SAME(e3_segment_count)
        `SAME(e3_last_packet)
        `SAME(e3_last_shortfall)
        `SAME(e3_grant_start)
        `SAME(e3_start_key)

        // Stage E4
        `SAME(e4_event)
        `SAME(e4_valid)
        `SAME(e4_kind)
        `SAME(e4_slot)
        `SAME(e4_sender)
        `SAME(e4_near1)
        `SAME(e4_message_length)
        `SAME(e4_error)
        `SAME(e4_opening)
        `SAME(e4_sender_match)
        `SAME(e4_open_start)
        `SAME(e4_sender_start)
        `SAME(e4_length_start)
        `SAME(e4_receive_start)
        `SAME(e4_bitmap_start)
        `SAME(e4_receive_new)
        `SAME(e4_bitmap_new)
        `SAME(e4_complete_new)
        `SAME(e4_nothing_new)
        `SAME(e4_accepted)
        `SAME(e4_start_delta)
        `SAME(e4_abort_close)
        `SAME(e4_abort_refused)
        `SAME(e4_grant_low)
        `SAME(e4_grant_high)
        `SAME(e4_drop_low)
        `SAME(e4_drop_high)
        `SAME(e4_target_old)
        `SAME(e4_target_new)
        `SAME(e4_key_old)
        `SAME(e4_key_new)
        `SAME(e4_key_low)
        `SAME(e4_key_high)
        `SAME(e4_advance_low_old)
        `SAME(e4_advance_low_new)
        `SAME(e4_bytes_low_old)
        `SAME(e4_bytes_low_new)
        `SAME(e4_bytes_high_old)
        `SAME(e4_bytes_high_new)
        `SAME(e4_class_low)

        // Stage E5
        `SAME(e5_valid)
        `SAME(e5_slot)
        `SAME(e5_sender)
        `SAME(e5_entry)
        `SAME(e5_grant)
        `SAME(e5_rank)
        `SAME(e5_grant_offset)
        `SAME(e5_length)
        `SAME(e5_complete)
        `SAME(e5_error)
        `SAME(e5_duplicate)
        `SAME(e5_dropped)
        `SAME(e5_aborted)
        `SAME(e5_refused)
        `SAME(e5_own_op)
        `SAME(e5_own_unlink)
        `SAME(e5_key)
        `SAME(e5_evict_valid)
        `SAME(e5_evict_slot)
        `SAME(e5_evict_sender)
        `SAME(e5_evict_key)

        // The mutated registers differ only where the key after the grant
        // ahead is zero and the window is full
        assert (original.e4_advance_high_old == mutant.e4_advance_high_old
                || (original.e4_key_high == 24'd0 && original.e4_key_old == 24'd0));
        assert (original.e4_advance_high_new == mutant.e4_advance_high_new
                || (original.e4_key_high == 24'd0 && original.e4_key_new == 24'd0));

        // Every output but e4_can_grant is the same
        assert (original_flow_conflict == mutant_flow_conflict);
        assert (original_slot_busy == mutant_slot_busy);
        assert (original_core_ready == mutant_core_ready);
        assert (original_sram_clear == mutant_sram_clear);
        assert (original_sram_clear_index == mutant_sram_clear_index);
        assert (original_e4_outstanding_delta == mutant_e4_outstanding_delta);
        assert (original_e4_grant_bytes == mutant_e4_grant_bytes);
        assert (original_e4_valid == mutant_e4_valid);
        assert (original_e4_kind == mutant_e4_kind);
        assert (original_e4_slot == mutant_e4_slot);
        assert (original_e4_sender == mutant_e4_sender);
        assert (original_e4_open == mutant_e4_open);
        assert (original_e4_opened == mutant_e4_opened);
        assert (original_e4_key_now == mutant_e4_key_now);
        assert (original_e4_key_granted == mutant_e4_key_granted);
        assert (original_e4_refill_ok == mutant_e4_refill_ok);
        assert (original_e5_grant_valid == mutant_e5_grant_valid);
        assert (original_e5_grant_data == mutant_e5_grant_data);
        assert (original_refill_done == mutant_refill_done);
        assert (original_refill_restart == mutant_refill_restart);
        assert (original_lop_valid == mutant_lop_valid);
        assert (original_lop_unlink == mutant_lop_unlink);
        assert (original_lop_slot == mutant_lop_slot);
        assert (original_lop_sender == mutant_lop_sender);
        assert (original_lop_key == mutant_lop_key);
        assert (original_cpl_push == mutant_cpl_push);
        assert (original_cpl_push_data == mutant_cpl_push_data);
        assert (original_cnt_grant == mutant_cnt_grant);
        assert (original_cnt_completion == mutant_cnt_completion);
        assert (original_cnt_duplicate == mutant_cnt_duplicate);
        assert (original_cnt_window_drop == mutant_cnt_window_drop);
        assert (original_cnt_protocol_error == mutant_cnt_protocol_error);

        // The mutant may grant where the design does not, and only for an
        // eligible event right behind a grant that left the key at zero
        if (original_e4_can_grant != mutant_e4_can_grant) begin
            assert (mutant_e4_can_grant && original.e4_event && original.after_grant && original.eligible
                    && original.e4_key_high == 24'd0 && original_e4_key_now == 24'd0
                    && original_e4_key_granted == 24'd0);
        end
    end

    // The SRAMs of both copies are driven alike, so they read alike
    for (genvar bank = 0; bank < 8; bank = bank + 1) begin : banks
        always @(*) begin
            assume (original.banks[bank].u_port.wide.u_sram.rdata == mutant.banks[bank].u_port.wide.u_sram.rdata);
            `SAME(banks[bank].u_port.wide.u_sram.ce)
            `SAME(banks[bank].u_port.wide.u_sram.we)
            `SAME(banks[bank].u_port.wide.u_sram.addr)
            `SAME(banks[bank].u_port.wide.u_sram.wdata)
            `SAME(banks[bank].u_port.entry_valid)
            `SAME(banks[bank].u_port.entry_pending)
            `SAME(banks[bank].u_port.entry_index)
            `SAME(banks[bank].u_port.entry_data)
            `SAME(banks[bank].u_port.read_taken)
            `SAME(banks[bank].u_port.forward_taken)
        end
    end

endmodule
