// Malabor-GS grant scheduler

module malabor_gs #(
    parameter NUM_CLASSES = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_clk,
    input  wire         axi_rst_n,

    input  wire         hdr_valid,
    output wire         hdr_ready,
    input  wire [127:0] hdr_data,

    output wire         gnt_valid,
    input  wire         gnt_ready,
    output wire [95:0]  gnt_data,

    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [63:0]  cpl_data,

    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [11:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [11:0]  axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,

    input  wire         scan_en,
    // Chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // Event in E1
    wire         e1_valid;
    wire [1:0]   e1_kind;
    wire [10:0]  e1_slot;
    wire [9:0]   e1_sender;
    wire [23:0]  e1_offset;
    wire [15:0]  e1_length;
    wire [23:0]  e1_message_length;
    wire [6:0]   e1_class;
    wire         e1_issue;
    wire         flow_conflict;
    wire         slot_busy;
    wire         sender_conflict;

    // Start-up clear
    wire         core_ready;
    wire         sram_clear;
    wire [7:0]   sram_clear_index;

    // Sender state at E4
    wire         sender_hold;
    wire [24:0]  e4_outstanding_delta;
    wire [23:0]  e4_grant_bytes;

    // Pipeline to grant unit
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
    wire         e4_refill_stale;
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
    wire [3:0]   gnt_free;
    wire         refill_need;
    wire         refill_done;
    wire         regrant_valid;
    wire [10:0]  regrant_slot;
    wire [9:0]   regrant_sender;
    wire         regrant_take;
    wire         hold_clear;
    wire [7:0]   active_valid;
    wire [79:0]  active_sender;
    wire         set_changed;

    // Pipeline to size class
    wire [1:0]   lop_valid;
    wire [1:0]   lop_unlink;
    wire [21:0]  lop_slot;
    wire [19:0]  lop_sender;
    wire [47:0]  lop_key;
    wire [5:0]   lop_free;
    wire         refill_valid;
    wire [10:0]  refill_slot;
    wire [9:0]   refill_sender;
    wire [6:0]   refill_class;
    wire         refill_take;
    wire         refill_restart;

    // Pipeline to host
    wire         cpl_push;
    wire [63:0]  cpl_push_data;
    wire [4:0]   cpl_free;
    wire         cfg_grant_enable;
    wire [12:0]  cfg_unsched_bytes;
    wire [12:0]  cfg_grant_window;
    wire [23:0]  cfg_sender_cap;
    wire [15:0]  cfg_delay_limit;
    wire [31:0]  total_outstanding;
    wire [15:0]  delay_estimate;
    wire [3:0]   active_count;
    wire         cnt_header;
    wire         cnt_unscheduled;
    wire         cnt_grant;
    wire         cnt_completion;
    wire         cnt_duplicate;
    wire         cnt_window_drop;
    wire         cnt_protocol_error;
    wire         cnt_stall;
    wire         cnt_internal;

    // Host request
    wire         req;
    wire         req_write;
    wire [9:0]   req_addr;
    wire [31:0]  req_wdata;
    wire [3:0]   req_wstrb;
    wire         ack;
    wire [31:0]  ack_rdata;
    wire         core_busy;

    // Host abort
    wire         abort_valid;
    wire [10:0]  abort_slot;
    wire [9:0]   abort_sender;
    wire         abort_take;

    // Header ingress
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
        .abort_valid       (abort_valid),
        .abort_slot        (abort_slot),
        .abort_sender      (abort_sender),
        .abort_take        (abort_take),
        .flow_conflict     (flow_conflict),
        .slot_busy         (slot_busy),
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
        .cnt_unscheduled   (cnt_unscheduled),
        .cnt_stall         (cnt_stall),
        .cnt_internal      (cnt_internal)
    );

    // Flow state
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
        .slot_busy            (slot_busy),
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

    // Sender state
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

    // Start the search again after a dropped or stale refill
    wire search_restart;

    assign search_restart = refill_restart | e4_refill_stale;

    // Size-class lists
    size_class #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_class (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lop_valid      (lop_valid),
        .lop_unlink     (lop_unlink),
        .lop_slot       (lop_slot),
        .lop_sender     (lop_sender),
        .lop_key        (lop_key),
        .lop_free       (lop_free),
        .refill_need    (refill_need),
        .refill_valid   (refill_valid),
        .refill_slot    (refill_slot),
        .refill_sender  (refill_sender),
        .refill_class   (refill_class),
        .refill_take    (refill_take),
        .refill_restart (search_restart),
        .active_valid   (active_valid),
        .active_sender  (active_sender),
        .set_changed    (set_changed)
    );

    // Active set and grants
    grant_unit #(
        .MANTISSA_BITS ((NUM_CLASSES >= 128) ? 2 : ((NUM_CLASSES >= 64) ? 1 : 0))
    ) u_grant (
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
        .e4_refill_stale (e4_refill_stale),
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

    // AXI4-Lite slave
    host_axi u_axi (
        .axi_clk     (axi_clk),
        .axi_rst_n   (axi_rst_n),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_wstrb   (req_wstrb),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .core_busy   (core_busy)
    );

    // Registers and counters
    host_regs u_regs (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .req                (req),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .req_wstrb          (req_wstrb),
        .ack                (ack),
        .ack_rdata          (ack_rdata),
        .core_busy          (core_busy),
        .cfg_grant_enable   (cfg_grant_enable),
        .cfg_unsched_bytes  (cfg_unsched_bytes),
        .cfg_grant_window   (cfg_grant_window),
        .cfg_sender_cap     (cfg_sender_cap),
        .cfg_delay_limit    (cfg_delay_limit),
        .core_ready         (core_ready),
        .total_outstanding  (total_outstanding),
        .delay_estimate     (delay_estimate),
        .active_count       (active_count),
        .cnt_header         (cnt_header),
        .cnt_unscheduled    (cnt_unscheduled),
        .cnt_grant          (cnt_grant),
        .cnt_completion     (cnt_completion),
        .cnt_duplicate      (cnt_duplicate),
        .cnt_window_drop    (cnt_window_drop),
        .cnt_protocol_error (cnt_protocol_error),
        .cnt_stall          (cnt_stall),
        .cnt_internal       (cnt_internal),
        .abort_valid        (abort_valid),
        .abort_slot         (abort_slot),
        .abort_sender       (abort_sender),
        .abort_take         (abort_take)
    );

    // Completion queue
    cpl_queue u_cpl (
        .clk           (clk),
        .rst_n         (rst_n),
        .cpl_push      (cpl_push),
        .cpl_push_data (cpl_push_data),
        .cpl_free      (cpl_free),
        .cpl_valid     (cpl_valid),
        .cpl_ready     (cpl_ready),
        .cpl_data      (cpl_data)
    );

    assign scan_out = 8'd0;

endmodule
