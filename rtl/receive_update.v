// Receive offset and reorder bitmap update

module receive_update (
    input  wire        enable,
    input  wire [16:0] receive_segment,
    input  wire [31:0] bitmap,
    input  wire [16:0] first_segment,
    input  wire [17:0] last_segment,
    input  wire        last_packet,
    input  wire [6:0]  last_shortfall,
    input  wire [17:0] segment_count,
    output reg  [5:0]  advance,
    output wire [16:0] new_receive_segment,
    output wire [31:0] new_bitmap,
    output wire [23:0] accepted_bytes,
    output wire        nothing_new,
    output wire        complete
);

    // Place the packet relative to the receive segment
    wire [17:0] remaining;
    wire [17:0] first_relative;
    wire [18:0] last_relative;
    wire        first_below;
    wire        last_below;

    assign first_relative = {1'b0, first_segment} - {1'b0, receive_segment};
    assign last_relative = {1'b0, last_segment} - {2'b00, receive_segment};
    assign remaining = segment_count - {1'b0, receive_segment};
    assign first_below = first_relative[17];
    assign last_below = last_relative[18];

    // Clamp both ends to the 33 segments from the receive segment
    wire [5:0] low;
    wire [5:0] high;

    assign low = first_below ? 6'd0 : ((|first_relative[16:6]) ? 6'd63 : first_relative[5:0]);
    assign high = (|last_relative[17:6]) ? 6'd32 : ((last_relative[5:0] > 6'd32) ? 6'd32 : last_relative[5:0]);

    // Mark the packet's segments
    reg [32:0] covered;
    integer    position;

    always @(*) begin
        for (position = 0; position < 33; position = position + 1) begin
            covered[position] = enable & ~last_below & (position[5:0] >= low) & (position[5:0] <= high);
        end
    end

    // Segment 0 of the window is the receive segment, never yet received
    wire [32:0] recorded;
    wire [32:0] fresh;
    wire [32:0] updated;

    assign recorded = {bitmap, 1'b0};
    assign fresh = covered & ~recorded;
    assign updated = recorded | covered;

    // Advance over the received segments
    integer zero_position;

    always @(*) begin
        advance = 6'd33;
        for (zero_position = 32; zero_position >= 0; zero_position = zero_position - 1) begin
            if (!updated[zero_position]) begin
                advance = zero_position[5:0];
            end
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted = updated >> advance;
    assign new_bitmap = shifted[32:1];
    assign new_receive_segment = receive_segment + {11'd0, advance};
    assign complete = enable & ({12'd0, advance} >= remaining);

    // Count the accepted segments
    reg [5:0] fresh_count;
    integer   count_position;

    always @(*) begin
        fresh_count = 6'd0;
        for (count_position = 0; count_position < 33; count_position = count_position + 1) begin
            fresh_count = fresh_count + {5'd0, fresh[count_position]};
        end
    end

    // Shorten the message's last segment
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] fresh_at_high;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        last_fresh;

    assign fresh_at_high = fresh >> high;
    assign last_fresh = last_packet & fresh_at_high[0];
    assign accepted_bytes = {11'd0, fresh_count, 7'd0} - {17'd0, last_fresh ? last_shortfall : 7'd0};
    assign nothing_new = ~|fresh;

endmodule
