// Flow-state pipeline

module flow_state #(
    parameter NUM_CLASSES = 64
) (
    input  wire         clk,
    input  wire         rst_n,

    // Configuration
    input  wire [12:0]  cfg_unsched_bytes,
    input  wire [12:0]  cfg_grant_window,
    input  wire         hold_clear,

    // Event in E1
    input  wire         e1_valid,
    input  wire [1:0]   e1_kind,
    input  wire [10:0]  e1_slot,
    input  wire [9:0]   e1_sender,
    input  wire [23:0]  e1_offset,
    input  wire [15:0]  e1_length,
    input  wire [23:0]  e1_message_length,
    input  wire [6:0]   e1_class,
    input  wire         e1_issue,
    output wire         flow_conflict,
    output wire         slot_busy,

    // Start-up clear
    output reg          core_ready,
    output wire         sram_clear,
    output wire [7:0]   sram_clear_index,

    // Sender unit at E4
    input  wire         sender_hold,
    output wire [24:0]  e4_outstanding_delta,
    output wire [23:0]  e4_grant_bytes,

    // Grant unit at E4
    output reg          e4_valid,
    output reg  [1:0]   e4_kind,
    output reg  [10:0]  e4_slot,
    output reg  [9:0]   e4_sender,
    output wire         e4_open,
    output wire         e4_opened,
    output wire [23:0]  e4_key_now,
    output wire [23:0]  e4_key_granted,
    output wire         e4_can_grant,
    output wire         e4_refill_ok,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         e4_in_set,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         e4_grant,
    input  wire [2:0]   e4_rank,
    input  wire         e4_op_unlink,
    input  wire         e4_op_insert,
    input  wire         e4_evict_valid,
    input  wire [10:0]  e4_evict_slot,
    input  wire [9:0]   e4_evict_sender,
    input  wire [23:0]  e4_evict_key,

    // Grant unit at E5
    output wire         e5_grant_valid,
    output wire [95:0]  e5_grant_data,
    output wire         refill_done,
    output wire         refill_restart,

    // List operations
    output wire [1:0]   lop_valid,
    output wire [1:0]   lop_unlink,
    output wire [21:0]  lop_slot,
    output wire [19:0]  lop_sender,
    output wire [47:0]  lop_key,

    // Completions
    output wire         cpl_push,
    output wire [63:0]  cpl_push_data,

    // Count pulses
    output wire         cnt_grant,
    output wire         cnt_completion,
    output wire         cnt_duplicate,
    output wire         cnt_window_drop,
    output wire         cnt_protocol_error
);

    localparam MANTISSA_BITS = (NUM_CLASSES >= 128) ? 2 : ((NUM_CLASSES >= 64) ? 1 : 0);
    localparam CLASS_BITS = 5 + MANTISSA_BITS;

    localparam [1:0] KIND_HEADER = 2'd0;
    localparam [1:0] KIND_REFILL = 2'd1;
    localparam [1:0] KIND_ABORT = 2'd3;

    // Pipeline registers
    reg         e2_valid;
    reg [1:0]   e2_kind;
    reg [10:0]  e2_slot;
    reg [9:0]   e2_sender;
    reg [23:0]  e2_offset;
    reg [15:0]  e2_length;
    reg [23:0]  e2_message_length;
    reg [6:0]   e2_class;
    reg         e2_near1;
    reg         e2_near2;
    reg         e2_near3;

    reg         e3_valid;
    reg [1:0]   e3_kind;
    reg [10:0]  e3_slot;
    reg [9:0]   e3_sender;
    reg [23:0]  e3_message_length;
    reg [6:0]   e3_class;
    reg         e3_near1;
    reg         e3_near2;
    reg [127:0] e3_entry;
    reg         e3_header_bad;
    reg [24:0]  e3_packet_end;
    reg [16:0]  e3_first_segment;
    reg [17:0]  e3_last_segment;
    reg [17:0]  e3_segment_count;
    reg         e3_last_packet;
    reg [6:0]   e3_last_shortfall;
    reg [23:0]  e3_grant_start;
    reg [23:0]  e3_start_key;

    // The grant unit sees no protocol error, so e4_valid is low for one
    reg         e4_event;
    reg         e4_near1;
    reg [23:0]  e4_message_length;
    reg         e4_error;
    reg         e4_opening;
    reg         e4_sender_match;
    reg         e4_open_start;
    reg [9:0]   e4_sender_start;
    reg [23:0]  e4_length_start;
    reg [16:0]  e4_receive_start;
    reg [31:0]  e4_bitmap_start;
    reg [16:0]  e4_receive_new;
    reg [31:0]  e4_bitmap_new;
    reg         e4_complete_new;
    reg         e4_nothing_new;
    reg [23:0]  e4_accepted;
    reg [24:0]  e4_start_delta;
    reg         e4_abort_close;
    reg         e4_abort_refused;
    reg [23:0]  e4_grant_low;
    reg [23:0]  e4_grant_high;
    reg         e4_drop_low;
    reg         e4_drop_high;
    reg [23:0]  e4_target_old;
    reg [23:0]  e4_target_new;
    reg [23:0]  e4_key_old;
    reg [23:0]  e4_key_new;
    reg [23:0]  e4_key_low;
    reg [23:0]  e4_key_high;
    reg         e4_advance_low_old;
    reg         e4_advance_low_new;
    reg         e4_advance_high_old;
    reg         e4_advance_high_new;
    reg [23:0]  e4_bytes_low_old;
    reg [23:0]  e4_bytes_low_new;
    reg [23:0]  e4_bytes_high_old;
    reg [23:0]  e4_bytes_high_new;
    reg         e4_class_low;

    reg         e5_valid;
    reg [10:0]  e5_slot;
    reg [9:0]   e5_sender;
    reg [127:0] e5_entry;
    reg         e5_grant;
    reg [2:0]   e5_rank;
    reg [23:0]  e5_grant_offset;
    reg [23:0]  e5_length;
    reg         e5_complete;
    reg         e5_error;
    reg         e5_duplicate;
    reg         e5_dropped;
    reg         e5_aborted;
    reg         e5_refused;
    reg         e5_own_op;
    reg         e5_own_unlink;
    reg [23:0]  e5_key;
    reg         e5_evict_valid;
    reg [10:0]  e5_evict_slot;
    reg [9:0]   e5_evict_sender;
    reg [23:0]  e5_evict_key;

    // Start-up clear of every bank
    reg [8:0] clear_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_count <= 9'd0;
            core_ready <= 1'b0;
        end else begin
            if (!clear_count[8]) begin
                clear_count <= clear_count + 9'd1;
            end

            if (clear_count == 9'd255) begin
                core_ready <= 1'b1;
            end
        end
    end

    assign sram_clear = ~clear_count[8];
    assign sram_clear_index = clear_count[7:0];

    // Stage E1

    // Locate the bank
    wire [7:0] e1_index;
    wire [7:0] e1_bank;

    assign e1_index = e1_slot[10:3];
    assign e1_bank = 8'd1 << e1_slot[2:0];

    // Compare the slot with every event in flight and every write entry
    wire [7:0] entry_match;
    wire [7:0] write_conflict;
    wire       hit_e2;
    wire       hit_e3;
    wire       hit_e4;
    wire       hit_e5;
    wire       hit_entry;
    wire       read_needed;

    assign hit_e2 = e2_valid & (e2_slot == e1_slot);
    assign hit_e3 = e3_valid & (e3_slot == e1_slot);
    assign hit_e4 = e4_event & (e4_slot == e1_slot);
    assign hit_e5 = e5_valid & (e5_slot == e1_slot);
    assign hit_entry = |(entry_match & e1_bank);
    assign read_needed = e1_valid & ~hit_e2 & ~hit_e3 & ~hit_e4 & ~hit_e5 & ~hit_entry;
    assign slot_busy = hit_e2 | hit_e3 | hit_e4;

    // Stall when the bank must retire a pending write for E5's write
    assign flow_conflict = read_needed & (|(write_conflict & e1_bank));

    // Read the bank, or take the write entry at E2. Neither waits for the
    // event to issue: an event held back for room leaves E2 empty, and E2
    // then ignores what the banks return.
    wire [7:0] read_enable;
    wire [7:0] entry_forward;
    wire       take_entry;

    assign take_entry = e1_valid & ~hit_e2 & ~hit_e3 & ~hit_e4 & (hit_e5 | hit_entry);
    assign read_enable = {8{read_needed & ~flow_conflict}} & e1_bank;
    assign entry_forward = {8{take_entry}} & e1_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_issue;
        end
    end

    always @(posedge clk) begin
        e2_kind <= e1_kind;
        e2_slot <= e1_slot;
        e2_sender <= e1_sender;
        e2_offset <= e1_offset;
        e2_length <= e1_length;
        e2_message_length <= e1_message_length;
        e2_class <= e1_class;
        e2_near1 <= hit_e2;
        e2_near2 <= hit_e3;
        e2_near3 <= hit_e4;
    end

    // Banks

    wire [127:0] chain [0:7];
    wire [127:0] west_data;
    wire [127:0] east_data;

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : banks
            localparam [2:0] BANK_NUMBER = bank;

            wire [127:0] chain_in;
            wire         write_enable;

            assign write_enable = e5_valid & (e5_slot[2:0] == BANK_NUMBER);

            // Chain banks 0 to 3 towards the centre, and banks 7 to 4
            if (bank == 0 || bank == 7) begin : chain_start
                assign chain_in = 128'd0;
            end else if (bank < 4) begin : chain_west
                assign chain_in = chain[bank - 1];
            end else begin : chain_east
                assign chain_in = chain[bank + 1];
            end

            bank_port #(
                .WIDTH (128)
            ) u_port (
                .clk            (clk),
                .rst_n          (rst_n),
                .clear          (sram_clear),
                .clear_index    (sram_clear_index),
                .read_index     (e1_index),
                .read_enable    (read_enable[bank]),
                .entry_forward  (entry_forward[bank]),
                .entry_match    (entry_match[bank]),
                .write_conflict (write_conflict[bank]),
                .write_enable   (write_enable),
                .write_index    (e5_slot[10:3]),
                .write_data     (e5_entry),
                .chain_in       (chain_in),
                .chain_out      (chain[bank])
            );
        end
    endgenerate

    assign west_data = chain[3];
    assign east_data = chain[4];

    // Stage E2

    // Merge the bank data with the event now in E5
    wire [127:0] e2_entry;

    assign e2_entry = e2_near3 ? e5_entry : (west_data | east_data);

    // Check the header on its own
    wire [24:0] packet_end;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] packet_last_byte;
    wire [24:0] rounded_length;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        header_bad;

    assign packet_end = {1'b0, e2_offset} + {9'd0, e2_length};
    assign packet_last_byte = packet_end - 25'd1;
    assign rounded_length = {1'b0, e2_message_length} + 25'd127;
    assign header_bad = (e2_length == 16'd0)
                      | (e2_message_length == 24'd0)
                      | (e2_offset[6:0] != 7'd0)
                      | (packet_end > {1'b0, e2_message_length})
                      | ((e2_length[6:0] != 7'd0) & (packet_end != {1'b0, e2_message_length}));

    // Take the unscheduled allowance
    wire [23:0] grant_start;

    assign grant_start = (e2_message_length > {11'd0, cfg_unsched_bytes}) ? {11'd0, cfg_unsched_bytes} : e2_message_length;

    always @(posedge clk) begin
        if (!rst_n) begin
            e3_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
        end
    end

    always @(posedge clk) begin
        e3_kind <= e2_kind;
        e3_slot <= e2_slot;
        e3_sender <= e2_sender;
        e3_message_length <= e2_message_length;
        e3_class <= e2_class;
        e3_near1 <= e2_near1;
        e3_near2 <= e2_near2;
        e3_entry <= e2_entry;
        e3_header_bad <= header_bad;
        e3_packet_end <= packet_end;
        e3_first_segment <= e2_offset[23:7];
        e3_last_segment <= packet_last_byte[24:7];
        e3_segment_count <= rounded_length[24:7];
        e3_last_packet <= packet_end == {1'b0, e2_message_length};
        e3_last_shortfall <= 7'd0 - e2_message_length[6:0];
        e3_grant_start <= grant_start;
        e3_start_key <= e2_message_length - grant_start;
    end

    // Stage E3

    // Fields that E4 resolves for the next event
    wire        live_open;
    wire        live_keep;
    wire [9:0]  live_sender;
    wire [23:0] live_length;
    wire [16:0] live_receive;
    wire [31:0] live_bitmap;
    wire [23:0] live_grant_view;
    wire [23:0] live_grant_target;
    wire [23:0] live_key_now;
    wire [23:0] live_key_granted;

    // Take each field from the youngest older event of the slot
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] older_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         open;
    wire [9:0]   sender;
    wire [23:0]  length;
    wire [16:0]  receive;
    wire [31:0]  bitmap;
    wire [23:0]  grant_low;
    wire [23:0]  grant_high;

    assign older_entry = e3_near2 ? e5_entry : e3_entry;
    assign open = e3_near1 ? live_open : older_entry[0];
    assign sender = e3_near1 ? live_sender : older_entry[10:1];
    assign length = e3_near1 ? live_length : older_entry[34:11];
    assign receive = e3_near1 ? live_receive : older_entry[75:59];
    assign bitmap = e3_near1 ? live_bitmap : older_entry[107:76];

    // The event in E4 may grant, so keep the grant offset both ways
    assign grant_low = e3_near1 ? live_grant_view : older_entry[58:35];
    assign grant_high = e3_near1 ? live_grant_target : older_entry[58:35];

    // Check the header against the open message
    wire is_header;
    wire mismatch;
    wire error;
    wire opening;
    wire receive_check;

    assign is_header = e3_kind == KIND_HEADER;
    assign mismatch = open & ((sender != e3_sender) | (length != e3_message_length));
    assign error = is_header & (e3_header_bad | mismatch);
    assign opening = is_header & ~open & ~error;
    assign receive_check = is_header & ~e3_header_bad;

    // Open a free slot, whose receive offset and bitmap read as zero already
    wire [9:0]  sender_start;
    wire [23:0] length_start;
    wire [16:0] receive_start;
    wire [31:0] bitmap_start;
    wire [23:0] grant_low_start;
    wire [23:0] grant_high_start;

    assign sender_start = opening ? e3_sender : sender;
    assign length_start = opening ? e3_message_length : length;
    assign receive_start = receive;
    assign bitmap_start = bitmap;
    assign grant_low_start = opening ? e3_grant_start : grant_low;
    assign grant_high_start = opening ? e3_grant_start : grant_high;

    // Place the packet against each receive offset that it may take, ahead of the choice
    wire [17:0] first_from_start;
    wire [17:0] first_from_new;
    wire [17:0] first_from_e5;
    wire [17:0] first_from_e3;
    wire [18:0] last_from_start;
    wire [18:0] last_from_new;
    wire [18:0] last_from_e5;
    wire [18:0] last_from_e3;
    wire [17:0] first_relative;
    wire [18:0] last_relative;

    assign first_from_start = {1'b0, e3_first_segment} - {1'b0, e4_receive_start};
    assign first_from_new = {1'b0, e3_first_segment} - {1'b0, e4_receive_new};
    assign first_from_e5 = {1'b0, e3_first_segment} - {1'b0, e5_entry[75:59]};
    assign first_from_e3 = {1'b0, e3_first_segment} - {1'b0, e3_entry[75:59]};
    assign last_from_start = {1'b0, e3_last_segment} - {2'b00, e4_receive_start};
    assign last_from_new = {1'b0, e3_last_segment} - {2'b00, e4_receive_new};
    assign last_from_e5 = {1'b0, e3_last_segment} - {2'b00, e5_entry[75:59]};
    assign last_from_e3 = {1'b0, e3_last_segment} - {2'b00, e3_entry[75:59]};

    assign first_relative = e3_near1 ? (~live_open ? {1'b0, e3_first_segment} : (live_keep ? first_from_start : first_from_new))
                                     : (e3_near2 ? first_from_e5 : first_from_e3);
    assign last_relative = e3_near1 ? (~live_open ? {1'b0, e3_last_segment} : (live_keep ? last_from_start : last_from_new))
                                    : (e3_near2 ? last_from_e5 : last_from_e3);

    // Update the receive offset and the reorder bitmap, and leave a protocol error to E4
    wire [16:0] receive_new;
    wire [5:0]  segments_gained;
    wire [31:0] bitmap_new;
    wire [23:0] accepted;
    wire        nothing_new;
    wire        complete_new;

    receive_update u_receive (
        .enable              (receive_check),
        .receive_segment     (receive_start),
        .bitmap              (bitmap_start),
        .first_relative      (first_relative),
        .last_relative       (last_relative),
        .last_packet         (e3_last_packet),
        .last_shortfall      (e3_last_shortfall),
        .segment_count       (e3_segment_count),
        .advance             (segments_gained),
        .new_receive_segment (receive_new),
        .new_bitmap          (bitmap_new),
        .accepted_bytes      (accepted),
        .nothing_new         (nothing_new),
        .complete            (complete_new)
    );

    // Drop a packet that ends beyond the grant offset
    wire drop_low;
    wire drop_high;

    assign drop_low = receive_check & (e3_packet_end > {1'b0, grant_low_start});
    assign drop_high = receive_check & (e3_packet_end > {1'b0, grant_high_start});

    // Take the present key both ways, from the event in E4 when it has this slot
    wire [23:0] older_key;
    wire [23:0] key_low;
    wire [23:0] key_high;

    assign older_key = older_entry[34:11] - older_entry[58:35];
    assign key_low = opening ? e3_start_key : (e3_near1 ? live_key_now : older_key);
    assign key_high = opening ? e3_start_key : (e3_near1 ? live_key_granted : older_key);

    // Place the window after the receive offset, before and after this packet
    wire [24:0] window_old;
    wire [25:0] room_old;
    wire        full_old;
    wire [12:0] advance_bytes;
    wire        full_new;
    wire [23:0] target_old;
    wire [23:0] target_new;
    wire [23:0] key_old;
    wire [23:0] key_new;

    assign window_old = {1'b0, receive_start, 7'd0} + {12'd0, cfg_grant_window};
    assign room_old = {2'b00, length_start} - {1'b0, window_old};
    assign full_old = room_old[25] | (room_old == 26'd0);
    assign advance_bytes = {segments_gained, 7'd0};
    assign full_new = full_old | ({12'd0, advance_bytes} >= room_old[24:0]);
    assign target_old = full_old ? length_start : window_old[23:0];
    assign key_old = full_old ? 24'd0 : room_old[23:0];

    assign target_new = full_new ? length_start : window_old[23:0] + {11'd0, advance_bytes};
    assign key_new = full_new ? 24'd0 : room_old[23:0] - {11'd0, advance_bytes};

    // Compare the window with the grant offset both ways
    wire [25:0] gap_low;
    wire [25:0] gap_high;
    wire [23:0] short_low;
    wire [23:0] short_high;
    wire        key_low_open;
    wire        key_high_open;

    assign gap_low = {2'b00, grant_low_start} - {1'b0, window_old};
    assign gap_high = {2'b00, grant_high_start} - {1'b0, window_old};
    assign short_low = window_old[23:0] - grant_low_start;
    assign short_high = window_old[23:0] - grant_high_start;
    assign key_low_open = key_low != 24'd0;
    assign key_high_open = key_high != 24'd0;

    // Classify the present key for a refill
    wire [CLASS_BITS-1:0] class_low;
    wire [6:0]            class_top;

    assign class_top = e3_class >> CLASS_BITS;

    class_of_key #(
        .MANTISSA_BITS (MANTISSA_BITS)
    ) u_class_low (
        .key          (key_low),
        .phase        (e3_slot[2:0]),
        .class_number (class_low)
    );

    // An abort waited in E1 until no older event of its slot was in E2 to
    // E4, so the word in E3 is final and nothing here comes from E4.
    wire        is_abort;
    wire        abort_hit;
    wire        abort_close;
    wire        abort_refused;

    assign is_abort = e3_kind == KIND_ABORT;
    assign abort_hit = older_entry[0] & (older_entry[10:1] == e3_sender);
    assign abort_close = is_abort & abort_hit;
    assign abort_refused = is_abort & ~abort_hit;

    // Count the segments recorded in the reorder bitmap
    wire [31:0] recorded_bitmap;
    reg  [1:0]  count_two [0:15];
    reg  [2:0]  count_four [0:7];
    reg  [3:0]  count_eight [0:3];
    reg  [4:0]  count_sixteen [0:1];
    reg  [5:0]  recorded_count;
    integer     count_position;

    assign recorded_bitmap = older_entry[107:76];

    always @(*) begin
        for (count_position = 0; count_position < 16; count_position = count_position + 1) begin
            count_two[count_position] = {1'b0, recorded_bitmap[2 * count_position]} + {1'b0, recorded_bitmap[2 * count_position + 1]};
        end

        for (count_position = 0; count_position < 8; count_position = count_position + 1) begin
            count_four[count_position] = {1'b0, count_two[2 * count_position]} + {1'b0, count_two[2 * count_position + 1]};
        end

        for (count_position = 0; count_position < 4; count_position = count_position + 1) begin
            count_eight[count_position] = {1'b0, count_four[2 * count_position]} + {1'b0, count_four[2 * count_position + 1]};
        end

        for (count_position = 0; count_position < 2; count_position = count_position + 1) begin
            count_sixteen[count_position] = {1'b0, count_eight[2 * count_position]} + {1'b0, count_eight[2 * count_position + 1]};
        end

        recorded_count = {1'b0, count_sixteen[0]} + {1'b0, count_sixteen[1]};
    end

    // Find whether the segment that holds a partial grant offset was received.
    // Only the message's last packet can end inside a segment, so such a
    // segment is the last one and holds exactly the bytes below the grant
    // offset. No bit beyond the grant offset is ever set, so bit 31 stands
    // in safely when that segment is the receive segment itself.
    wire [4:0]  partial_bit;
    wire        partial_received;

    assign partial_bit = older_entry[46:42] - older_entry[63:59] - 5'd1;
    assign partial_received = (older_entry[41:35] != 7'd0) & recorded_bitmap[partial_bit];

    // Release the grant offset less the bytes received. The result lies
    // between 0 and 4,096, so 14 bits of each operand are enough.
    wire [6:0]  release_grant_segments;
    wire [6:0]  release_received_segments;
    wire [13:0] release_grant;
    wire [13:0] release_received;
    wire [13:0] minus_released;

    assign release_grant_segments = older_entry[48:42] + {6'd0, partial_received};
    assign release_received_segments = older_entry[65:59] + {1'b0, recorded_count};
    assign release_grant = {release_grant_segments, partial_received ? 7'd0 : older_entry[41:35]};
    assign release_received = {release_received_segments, 7'd0};
    assign minus_released = release_received - release_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            e4_event <= 1'b0;
            e4_valid <= 1'b0;
        end else begin
            e4_event <= e3_valid;
            e4_valid <= e3_valid & ~error & ~abort_refused;
        end
    end

    always @(posedge clk) begin
        e4_kind <= e3_kind;
        e4_slot <= e3_slot;
        e4_sender <= e3_sender;
        e4_near1 <= e3_near1;
        e4_message_length <= e3_message_length;
        e4_error <= error;
        e4_opening <= opening;
        e4_sender_match <= open & (sender == e3_sender);
        e4_open_start <= open | opening;
        e4_abort_close <= abort_close;
        e4_abort_refused <= abort_refused;
        e4_sender_start <= sender_start;
        e4_length_start <= length_start;
        e4_receive_start <= receive_start;
        e4_bitmap_start <= bitmap_start;
        e4_receive_new <= receive_new;
        e4_bitmap_new <= bitmap_new;
        e4_complete_new <= complete_new;
        e4_nothing_new <= nothing_new;
        // An abort's release leaves the sender in place of an allowance
        e4_start_delta <= ({25{opening}} & {1'b0, e3_grant_start}) | ({25{abort_close}} & {{11{minus_released[13]}}, minus_released});
        e4_accepted <= accepted;
        e4_grant_low <= grant_low_start;
        e4_grant_high <= grant_high_start;
        e4_drop_low <= drop_low;
        e4_drop_high <= drop_high;
        e4_target_old <= target_old;
        e4_target_new <= target_new;
        e4_key_old <= key_old;
        e4_key_new <= key_new;
        e4_key_low <= key_low;
        e4_key_high <= key_high;
        e4_advance_low_old <= full_old ? key_low_open : gap_low[25];
        e4_advance_low_new <= full_new ? key_low_open : (gap_low[25] | ({12'd0, advance_bytes} > gap_low[24:0]));
        e4_advance_high_old <= full_old ? key_high_open : gap_high[25];
        e4_advance_high_new <= full_new ? key_high_open : (gap_high[25] | ({12'd0, advance_bytes} > gap_high[24:0]));
        e4_bytes_low_old <= full_old ? key_low : short_low;
        e4_bytes_low_new <= full_new ? key_low : short_low + {11'd0, advance_bytes};
        e4_bytes_high_old <= full_old ? key_high : short_high;
        e4_bytes_high_new <= full_new ? key_high : short_high + {11'd0, advance_bytes};
        e4_class_low <= (class_low == e3_class[CLASS_BITS-1:0]) & (class_top == 7'd0);
    end

    // Stage E4

    // Resolve the grant of the event ahead, now in E5
    wire after_grant;
    wire dropped;
    wire keep;
    wire complete;
    wire open_kept;
    wire open_final;
    wire eligible;
    wire advance;
    wire [23:0] grant_view;
    wire [23:0] grant_target;
    wire [23:0] key_now;
    wire [23:0] key_granted;

    assign after_grant = e4_near1 & e5_grant;
    assign dropped = ~e4_error & (after_grant ? e4_drop_high : e4_drop_low);
    assign keep = e4_error | dropped;
    assign complete = e4_complete_new & ~keep;
    assign open_kept = e4_open_start & ~complete;
    assign open_final = open_kept & ~e4_abort_close;
    assign grant_view = after_grant ? e4_grant_high : e4_grant_low;
    assign grant_target = keep ? e4_target_old : e4_target_new;
    assign key_now = after_grant ? e4_key_high : e4_key_low;
    assign key_granted = keep ? e4_key_old : e4_key_new;

    assign advance = after_grant ? (e4_drop_high ? e4_advance_high_old : e4_advance_high_new)
                                 : (e4_drop_low ? e4_advance_low_old : e4_advance_low_new);

    // An internal event counts only for the sender that it names
    assign eligible = open_final & ~e4_error & ((e4_kind == KIND_HEADER) | e4_sender_match);

    // Answer the grant unit
    assign e4_open = e4_event & open_final;
    assign e4_opened = e4_event & e4_opening;
    // An abort gives the key that the message had before it
    assign e4_key_now = open_kept ? key_now : 24'd0;
    assign e4_key_granted = eligible ? key_granted : e4_key_now;
    assign e4_can_grant = e4_event & eligible & advance & hold_clear & ~sender_hold;
    // A refill behind a grant to its own message finds the message active
    assign e4_refill_ok = e4_event & (e4_kind == KIND_REFILL) & eligible & (key_now != 24'd0) & ~after_grant & e4_class_low;

    // Apply the grant
    wire [23:0] grant_final;
    wire [16:0] receive_final;
    wire [31:0] bitmap_final;

    assign grant_final = e4_grant ? grant_target : grant_view;
    assign receive_final = keep ? e4_receive_start : e4_receive_new;
    assign bitmap_final = keep ? e4_bitmap_start : e4_bitmap_new;

    // Hand the sender unit its byte counts
    assign e4_grant_bytes = after_grant ? (e4_drop_high ? e4_bytes_high_old : e4_bytes_high_new)
                                        : (e4_drop_low ? e4_bytes_low_old : e4_bytes_low_new);
    wire [24:0] delta_received;

    assign delta_received = e4_start_delta - {1'b0, e4_accepted};
    assign e4_outstanding_delta = keep ? e4_start_delta : delta_received;

    // Forward to the event in E3
    assign live_open = open_final;
    assign live_keep = keep;
    assign live_sender = e4_sender_start;
    assign live_length = e4_length_start;
    assign live_receive = open_final ? receive_final : 17'd0;
    assign live_bitmap = open_final ? bitmap_final : 32'd0;
    assign live_grant_view = grant_view;
    assign live_grant_target = grant_target;
    assign live_key_now = key_now;
    assign live_key_granted = key_granted;

    // A refill leaves E4, found or dropped
    assign refill_done = e4_event & (e4_kind == KIND_REFILL);
    assign refill_restart = refill_done & ~e4_refill_ok;

    always @(posedge clk) begin
        if (!rst_n) begin
            e5_valid <= 1'b0;
            e5_grant <= 1'b0;
            e5_complete <= 1'b0;
            e5_error <= 1'b0;
            e5_duplicate <= 1'b0;
            e5_dropped <= 1'b0;
            e5_aborted <= 1'b0;
            e5_refused <= 1'b0;
            e5_own_op <= 1'b0;
            e5_evict_valid <= 1'b0;
        end else begin
            e5_valid <= e4_event;
            e5_grant <= e4_event & e4_grant;
            e5_complete <= e4_event & complete;
            e5_error <= e4_event & e4_error;
            e5_duplicate <= e4_event & e4_nothing_new & (e4_kind == KIND_HEADER) & ~e4_error & ~dropped;
            e5_dropped <= e4_event & dropped;
            e5_aborted <= e4_event & e4_abort_close;
            e5_refused <= e4_event & e4_abort_refused;
            e5_own_op <= e4_event & (e4_op_unlink | e4_op_insert);
            e5_evict_valid <= e4_event & e4_evict_valid;
        end
    end

    always @(posedge clk) begin
        e5_slot <= e4_slot;
        e5_sender <= e4_sender;
        e5_entry <= open_final ? {20'd0, bitmap_final, receive_final, grant_final, e4_length_start, e4_sender_start, 1'b1} : 128'd0;
        e5_rank <= e4_rank;
        e5_grant_offset <= grant_target;
        e5_length <= e4_error ? e4_message_length : e4_length_start;
        e5_own_unlink <= e4_op_unlink;
        e5_key <= key_now;
        e5_evict_slot <= e4_evict_slot;
        e5_evict_sender <= e4_evict_sender;
        e5_evict_key <= e4_evict_key;
    end

    // Stage E5

    // Send the grant
    assign e5_grant_valid = e5_grant;
    assign e5_grant_data = {24'd0, e5_length, e5_rank, e5_grant_offset, e5_sender, e5_slot};

    // Queue the list operations, the event's own first
    assign lop_valid = {e5_own_op & e5_evict_valid, e5_own_op | e5_evict_valid};
    assign lop_unlink = {1'b0, e5_own_op & e5_own_unlink};
    assign lop_slot = {e5_evict_slot, e5_own_op ? e5_slot : e5_evict_slot};
    assign lop_sender = {e5_evict_sender, e5_own_op ? e5_sender : e5_evict_sender};
    assign lop_key = {e5_evict_key, e5_own_op ? e5_key : e5_evict_key};

    // Queue the completion
    wire [3:0]  status;
    wire [23:0] completed_length;

    assign status = {2'b00, e5_error | e5_refused, e5_aborted | e5_refused};
    assign completed_length = e5_refused ? 24'd0 : e5_length;
    assign cpl_push = e5_complete | e5_error | e5_aborted | e5_refused;
    assign cpl_push_data = {15'd0, status, completed_length, e5_sender, e5_slot};

    // Count
    assign cnt_grant = e5_grant;
    assign cnt_completion = cpl_push;
    assign cnt_duplicate = e5_duplicate;
    assign cnt_window_drop = e5_dropped;
    assign cnt_protocol_error = e5_error;

endmodule
