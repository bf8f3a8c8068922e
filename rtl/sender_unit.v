// Sender state and outstanding bytes

module sender_unit (
    input  wire         clk,
    input  wire         rst_n,

    // Configuration
    input  wire         cfg_grant_enable,
    input  wire [23:0]  cfg_sender_cap,
    input  wire [15:0]  cfg_delay_limit,

    // Start-up clear
    input  wire         sram_clear,
    input  wire [7:0]   sram_clear_index,

    // Event in E1
    input  wire         e1_valid,
    input  wire [9:0]   e1_sender,
    input  wire         e1_issue,
    output wire         sender_conflict,

    // Event in E4, and the grant of the event in E5
    input  wire [24:0]  e4_outstanding_delta,
    input  wire [23:0]  e4_grant_bytes,
    input  wire         e4_grant,
    input  wire         e5_grant_valid,
    output wire         sender_hold,

    // Hold-back and status
    output wire         hold_clear,
    output wire [31:0]  total_outstanding,
    output wire [15:0]  delay_estimate
);

    // Pipeline registers
    reg         s2_valid;
    reg [9:0]   s2_sender;
    reg         s2_near1;
    reg         s2_near2;
    reg         s2_near3;

    reg         s3_valid;
    reg [9:0]   s3_sender;
    reg         s3_near1;
    reg         s3_near2;
    reg [23:0]  s3_outstanding;

    reg         s4_valid;
    reg [9:0]   s4_sender;
    reg         s4_near1;
    reg [23:0]  s4_base_low;
    reg [23:0]  s4_base_high;
    reg         s4_hold_low;
    reg         s4_hold_high;

    reg         s5_valid;
    reg [9:0]   s5_sender;
    reg [23:0]  s5_outstanding;

    // Stage E1

    // Locate the bank
    wire [7:0] e1_index;
    wire [3:0] e1_bank;

    assign e1_index = e1_sender[9:2];
    assign e1_bank = 4'd1 << e1_sender[1:0];

    // Compare the sender with every event in flight and every write entry
    wire [3:0] entry_match;
    wire [3:0] write_conflict;
    wire       hit_s2;
    wire       hit_s3;
    wire       hit_s4;
    wire       hit_s5;
    wire       hit_entry;
    wire       read_needed;

    assign hit_s2 = s2_valid & (s2_sender == e1_sender);
    assign hit_s3 = s3_valid & (s3_sender == e1_sender);
    assign hit_s4 = s4_valid & (s4_sender == e1_sender);
    assign hit_s5 = s5_valid & (s5_sender == e1_sender);
    assign hit_entry = |(entry_match & e1_bank);
    assign read_needed = e1_valid & ~hit_s2 & ~hit_s3 & ~hit_s4 & ~hit_s5 & ~hit_entry;

    // Stall when the bank must retire a pending write for E5's write
    assign sender_conflict = read_needed & (|(write_conflict & e1_bank));

    // Read the bank, or take the write entry at E2, whether or not the
    // event issues; E2 ignores the data of an event that did not
    wire [3:0] read_enable;
    wire [3:0] entry_forward;
    wire       take_entry;

    assign take_entry = e1_valid & ~hit_s2 & ~hit_s3 & ~hit_s4 & (hit_s5 | hit_entry);
    assign read_enable = {4{read_needed & ~sender_conflict}} & e1_bank;
    assign entry_forward = {4{take_entry}} & e1_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= e1_issue;
        end
    end

    always @(posedge clk) begin
        s2_sender <= e1_sender;
        s2_near1 <= hit_s2;
        s2_near2 <= hit_s3;
        s2_near3 <= hit_s4;
    end

    // Banks

    wire [63:0] chain [0:3];

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            localparam [1:0] BANK_NUMBER = bank;

            wire [63:0] chain_in;
            wire        write_enable;

            assign write_enable = s5_valid & (s5_sender[1:0] == BANK_NUMBER);

            // Chain the two stacks towards their shared channel
            if (bank == 0 || bank == 3) begin : chain_start
                assign chain_in = 64'd0;
            end else if (bank == 1) begin : chain_low
                assign chain_in = chain[0];
            end else begin : chain_high
                assign chain_in = chain[3];
            end

            bank_port #(
                .WIDTH (64)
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
                .write_index    (s5_sender[9:2]),
                .write_data     ({40'd0, s5_outstanding}),
                .chain_in       (chain_in),
                .chain_out      (chain[bank])
            );
        end
    endgenerate

    // Stage E2

    // Merge the bank data with the event now in E5
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0] outstanding_read;

    assign read_data = chain[1] | chain[2];
    assign outstanding_read = s2_near3 ? s5_outstanding : read_data[23:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        s3_sender <= s2_sender;
        s3_near1 <= s2_near1;
        s3_near2 <= s2_near2;
        s3_outstanding <= outstanding_read;
    end

    // Stage E3

    // Outstanding bytes that E4 resolves for the next event, without and with its grant
    wire [23:0] live_after;
    wire [23:0] live_after_granted;

    // The event in E4 may grant, so keep the outstanding bytes both ways
    wire [23:0] base_low;
    wire [23:0] base_high;

    assign base_low = s3_near1 ? live_after : (s3_near2 ? s5_outstanding : s3_outstanding);
    assign base_high = s3_near1 ? live_after_granted : base_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        s4_sender <= s3_sender;
        s4_near1 <= s3_near1;
        s4_base_low <= base_low;
        s4_base_high <= base_high;
        s4_hold_low <= base_low >= cfg_sender_cap;
        s4_hold_high <= base_high >= cfg_sender_cap;
    end

    // Stage E4

    // Resolve the grant of the event ahead, now in E5
    wire        after_grant;
    wire [23:0] base;
    wire        granted;

    assign after_grant = s4_near1 & e5_grant_valid;
    assign base = after_grant ? s4_base_high : s4_base_low;
    assign sender_hold = after_grant ? s4_hold_high : s4_hold_low;
    assign granted = s4_valid & e4_grant;

    // Add the allowance, take off the accepted bytes, and add the grant bytes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] after;
    wire [24:0] after_granted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign after = {1'b0, base} + e4_outstanding_delta;
    assign after_granted = {1'b0, base} + e4_outstanding_delta + {1'b0, e4_grant_bytes};
    assign live_after = after[23:0];
    assign live_after_granted = after_granted[23:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    // Choose with the grant unit's answer last, since it comes late
    always @(posedge clk) begin
        s5_sender <= s4_sender;
        s5_outstanding <= granted ? live_after_granted : live_after;
    end

    // Total

    // Sum every sender's outstanding bytes
    reg  [31:0] total;
    wire [31:0] delta;
    wire [31:0] total_plain;
    wire [31:0] total_granted;

    assign delta = s4_valid ? {{7{e4_outstanding_delta[24]}}, e4_outstanding_delta} : 32'd0;
    assign total_plain = total + delta;
    assign total_granted = total + delta + {8'd0, e4_grant_bytes};

    always @(posedge clk) begin
        if (!rst_n) begin
            total <= 32'd0;
        end else begin
            total <= granted ? total_granted : total_plain;
        end
    end

    assign total_outstanding = total;

    // Report the queuing delay estimate, total * 41 / 4096 ns
    /* verilator lint_off UNUSEDSIGNAL */
    wire [37:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [25:0] estimate;
    reg  [15:0] estimate_held;

    assign scaled = {total, 5'd0} + {3'd0, total, 3'd0} + {6'd0, total};
    assign estimate = scaled[37:12];

    always @(posedge clk) begin
        if (!rst_n) begin
            estimate_held <= 16'd0;
        end else begin
            estimate_held <= (|estimate[25:16]) ? 16'hffff : estimate[15:0];
        end
    end

    assign delay_estimate = estimate_held;

    // Turn the limit into the smallest total whose estimate exceeds it,
    // ceil((limit + 1) * 4096 / 41), one quotient bit a cycle
    reg [15:0] limit_taken;
    reg        dividing;
    reg        threshold_ready;
    reg [4:0]  divide_step;
    reg [28:0] dividend;
    reg [5:0]  remainder;
    reg [21:0] quotient;
    wire [16:0] limit_next;
    reg [22:0] threshold;

    wire [6:0] remainder_shifted;
    wire       quotient_bit;

    assign limit_next = {1'b0, cfg_delay_limit} + 17'd1;
    assign remainder_shifted = {remainder, dividend[28]};
    assign quotient_bit = remainder_shifted >= 7'd41;

    always @(posedge clk) begin
        if (!rst_n) begin
            limit_taken <= 16'd0;
            dividing <= 1'b0;
            threshold_ready <= 1'b0;
            divide_step <= 5'd0;
        end else if (!dividing && (!threshold_ready || limit_taken != cfg_delay_limit)) begin
            limit_taken <= cfg_delay_limit;
            dividing <= 1'b1;
            threshold_ready <= 1'b0;
            divide_step <= 5'd0;
        end else if (dividing) begin
            divide_step <= divide_step + 5'd1;

            // Start again when the limit changes during the division
            if (limit_taken != cfg_delay_limit) begin
                dividing <= 1'b0;
            end else if (divide_step == 5'd28) begin
                dividing <= 1'b0;
                threshold_ready <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!dividing) begin
            dividend <= {limit_next, 12'd0} + 29'd40;
            remainder <= 6'd0;
        end else begin
            dividend <= {dividend[27:0], 1'b0};
            remainder <= quotient_bit ? remainder_shifted[5:0] - 6'd41 : remainder_shifted[5:0];
            quotient <= {quotient[20:0], quotient_bit};
        end

        if (dividing && divide_step == 5'd28) begin
            threshold <= {quotient, quotient_bit};
        end
    end

    // Hold back grants while the total after every older event is at the
    // threshold; both totals are compared before the grant unit answers.
    // Grants also wait while a new limit is being divided.
    reg over_limit;

    always @(posedge clk) begin
        if (!rst_n) begin
            over_limit <= 1'b1;
        end else if (!threshold_ready || limit_taken != cfg_delay_limit) begin
            over_limit <= 1'b1;
        end else if (granted) begin
            over_limit <= total_granted >= {9'd0, threshold};
        end else begin
            over_limit <= total_plain >= {9'd0, threshold};
        end
    end

    assign hold_clear = cfg_grant_enable & ~over_limit;

endmodule
