// Host registers

module host_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        req,
    input  wire        req_write,
    input  wire [9:0]  req_addr,
    input  wire [31:0] req_wdata,
    input  wire [3:0]  req_wstrb,
    output reg         ack,
    output reg  [31:0] ack_rdata,
    output reg         core_busy,

    output reg         cfg_grant_enable,
    output reg  [12:0] cfg_unsched_bytes,
    output reg  [12:0] cfg_grant_window,
    output reg  [23:0] cfg_sender_cap,
    output reg  [15:0] cfg_delay_limit,

    input  wire        core_ready,
    input  wire [31:0] total_outstanding,
    input  wire [15:0] delay_estimate,
    input  wire [3:0]  active_count,

    input  wire        cnt_header,
    input  wire        cnt_unscheduled,
    input  wire        cnt_grant,
    input  wire        cnt_completion,
    input  wire        cnt_duplicate,
    input  wire        cnt_window_drop,
    input  wire        cnt_protocol_error,
    input  wire        cnt_stall,
    input  wire        cnt_internal,

    output reg         abort_valid,
    output wire [10:0] abort_slot,
    output wire [9:0]  abort_sender,
    input  wire        abort_take
);

    // Word addresses
    localparam [9:0] ADDR_ID                = 10'h000;
    localparam [9:0] ADDR_CONTROL           = 10'h001;
    localparam [9:0] ADDR_STATUS            = 10'h002;
    localparam [9:0] ADDR_UNSCHED_BYTES     = 10'h003;
    localparam [9:0] ADDR_GRANT_WINDOW      = 10'h004;
    localparam [9:0] ADDR_SENDER_CAP        = 10'h005;
    localparam [9:0] ADDR_DELAY_LIMIT       = 10'h006;
    localparam [9:0] ADDR_TOTAL_OUTSTANDING = 10'h007;
    localparam [9:0] ADDR_DELAY_ESTIMATE    = 10'h008;
    localparam [9:0] ADDR_ABORT             = 10'h009;
    localparam [9:0] ADDR_COUNTERS          = 10'h010;

    localparam [31:0] BLOCK_ID     = 32'h4D475302;
    localparam [31:0] WINDOW_MIN   = 32'd128;
    localparam [31:0] WINDOW_MAX   = 32'd4096;
    localparam        NUM_COUNTERS = 9;

    wire        execute;
    wire        execute_write;
    wire [31:0] byte_mask;
    wire [31:0] unsched_merged;
    wire [31:0] window_merged;
    wire [23:0] cap_merged;
    wire [15:0] limit_merged;
    wire [20:0] abort_merged;
    wire        abort_write;
    wire [12:0] unsched_clamped;
    wire [12:0] window_clamped;
    wire        config_clock;
    wire [NUM_COUNTERS-1:0] count;

    reg  [32*NUM_COUNTERS-1:0] counters;
    reg  [31:0] read_value;
    reg  [20:0] abort_value;

    // Execute once per rising request, and nothing while an abort is held
    assign execute = req && !ack && !core_busy && !abort_valid;
    assign execute_write = execute && req_write;
    assign abort_write = execute_write && (req_addr == ADDR_ABORT);

    // Handshake. An abort write is answered in the cycle after its event is
    // taken. A request that falls before then was reset on the AXI side, so
    // the abort is withdrawn unanswered and no late ack can meet the next
    // request.
    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (execute && !abort_write) begin
            ack <= 1'b1;
        end else if (abort_take) begin
            ack <= 1'b1;
        end else if (!req) begin
            ack <= 1'b0;
        end
    end

    // Hold the abort until it is taken or withdrawn
    always @(posedge clk) begin
        if (!rst_n) begin
            abort_valid <= 1'b0;
        end else if (abort_write) begin
            abort_valid <= 1'b1;
        end else if (abort_take || !req) begin
            abort_valid <= 1'b0;
        end
    end

    assign abort_slot = abort_value[10:0];
    assign abort_sender = abort_value[20:11];

    // Core busy until the SRAM clear ends
    always @(posedge clk) begin
        if (!rst_n) begin
            core_busy <= 1'b1;
        end else if (core_ready) begin
            core_busy <= 1'b0;
        end
    end

    // Merge written bytes
    assign byte_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
    assign unsched_merged = ({19'd0, cfg_unsched_bytes} & ~byte_mask) | (req_wdata & byte_mask);
    assign window_merged = ({19'd0, cfg_grant_window} & ~byte_mask) | (req_wdata & byte_mask);
    assign cap_merged = (cfg_sender_cap & ~byte_mask[23:0]) | (req_wdata[23:0] & byte_mask[23:0]);
    assign limit_merged = (cfg_delay_limit & ~byte_mask[15:0]) | (req_wdata[15:0] & byte_mask[15:0]);
    assign abort_merged = (abort_value & ~byte_mask[20:0]) | (req_wdata[20:0] & byte_mask[20:0]);

    // Clamp the allowance and the window
    assign unsched_clamped = (unsched_merged > WINDOW_MAX) ? WINDOW_MAX[12:0] :
                             (unsched_merged < WINDOW_MIN) ? WINDOW_MIN[12:0] :
                             unsched_merged[12:0];
    assign window_clamped = (window_merged > WINDOW_MAX) ? WINDOW_MAX[12:0] :
                            (window_merged < WINDOW_MIN) ? WINDOW_MIN[12:0] :
                            window_merged[12:0];

    // Gate the configuration clock
    clock_gate u_config_gate (
        .clk       (clk),
        .enable    (execute_write || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (config_clock)
    );

    // Configuration
    always @(posedge config_clock) begin
        if (!rst_n) begin
            cfg_grant_enable <= 1'b1;
            cfg_unsched_bytes <= 13'd4096;
            cfg_grant_window <= 13'd4096;
            cfg_sender_cap <= 24'd65536;
            cfg_delay_limit <= 16'd5000;
            abort_value <= 21'd0;
        end else if (execute_write) begin
            if (req_addr == ADDR_CONTROL && req_wstrb[0]) begin
                cfg_grant_enable <= req_wdata[0];
            end
            if (req_addr == ADDR_UNSCHED_BYTES) begin
                cfg_unsched_bytes <= unsched_clamped;
            end
            if (req_addr == ADDR_GRANT_WINDOW) begin
                cfg_grant_window <= window_clamped;
            end
            if (req_addr == ADDR_SENDER_CAP) begin
                cfg_sender_cap <= cap_merged;
            end
            if (req_addr == ADDR_DELAY_LIMIT) begin
                cfg_delay_limit <= limit_merged;
            end
            if (req_addr == ADDR_ABORT) begin
                abort_value <= abort_merged;
            end
        end
    end

    // Count events; counter 8 is UNSCHEDULED at byte address 0x060, which
    // counts the headers with flags bit 0 set
    assign count = {cnt_unscheduled, cnt_internal, cnt_stall, cnt_protocol_error, cnt_window_drop,
                    cnt_duplicate, cnt_completion, cnt_grant, cnt_header};

    genvar index;
    generate
        for (index = 0; index < NUM_COUNTERS; index = index + 1) begin : g_counter
            localparam [9:0] ADDRESS = ADDR_COUNTERS + index;

            wire [31:0] value;
            wire        clear;

            assign value = counters[32*index +: 32];
            assign clear = execute_write && (req_addr == ADDRESS);

            // A count in the clearing cycle is kept and the counter restarts from 1
            always @(posedge clk) begin
                if (!rst_n) begin
                    counters[32*index +: 32] <= 32'd0;
                end else if (clear) begin
                    counters[32*index +: 32] <= {31'd0, count[index]};
                end else if (count[index] && value != 32'hFFFFFFFF) begin
                    counters[32*index +: 32] <= value + 32'd1;
                end
            end
        end
    endgenerate

    // Select the read word
    always @(*) begin
        case (req_addr)
            ADDR_ID:                read_value = BLOCK_ID;
            ADDR_CONTROL:           read_value = {31'd0, cfg_grant_enable};
            ADDR_STATUS:            read_value = {20'd0, active_count, 7'd0, !core_busy};
            ADDR_UNSCHED_BYTES:     read_value = {19'd0, cfg_unsched_bytes};
            ADDR_GRANT_WINDOW:      read_value = {19'd0, cfg_grant_window};
            ADDR_SENDER_CAP:        read_value = {8'd0, cfg_sender_cap};
            ADDR_DELAY_LIMIT:       read_value = {16'd0, cfg_delay_limit};
            ADDR_TOTAL_OUTSTANDING: read_value = total_outstanding;
            ADDR_DELAY_ESTIMATE:    read_value = {16'd0, delay_estimate};
            ADDR_ABORT:             read_value = {11'd0, abort_value};
            ADDR_COUNTERS + 10'd0:  read_value = counters[31:0];
            ADDR_COUNTERS + 10'd1:  read_value = counters[63:32];
            ADDR_COUNTERS + 10'd2:  read_value = counters[95:64];
            ADDR_COUNTERS + 10'd3:  read_value = counters[127:96];
            ADDR_COUNTERS + 10'd4:  read_value = counters[159:128];
            ADDR_COUNTERS + 10'd5:  read_value = counters[191:160];
            ADDR_COUNTERS + 10'd6:  read_value = counters[223:192];
            ADDR_COUNTERS + 10'd7:  read_value = counters[255:224];
            ADDR_COUNTERS + 10'd8:  read_value = counters[287:256];
            default:                read_value = 32'd0;
        endcase
    end

    // Return the read word
    always @(posedge clk) begin
        if (execute) begin
            ack_rdata <= read_value;
        end
    end

endmodule
