// Receive offset and reorder bitmap update

module receive_update (
    input  wire        enable,
    input  wire [16:0] receive_segment,
    input  wire [31:0] bitmap,
    input  wire [17:0] first_relative,
    input  wire [18:0] last_relative,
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

    // The packet's first and last segment come relative to the receive segment
    wire [17:0] remaining;
    wire        first_below;
    wire        last_below;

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

    // Advance over the received segments up to the first gap
    reg [32:0] all_below;
    reg [32:0] first_gap;
    integer    gap_position;

    always @(*) begin
        all_below[0] = 1'b1;
        for (gap_position = 1; gap_position < 33; gap_position = gap_position + 1) begin
            all_below[gap_position] = all_below[gap_position - 1] & updated[gap_position - 1];
        end

        first_gap = all_below & ~updated;
    end

    // Encode the gap's position, 33 when there is none
    integer encode_position;

    always @(*) begin
        advance = (all_below[32] & updated[32]) ? 6'd33 : 6'd0;
        for (encode_position = 0; encode_position < 33; encode_position = encode_position + 1) begin
            advance = advance | ({6{first_gap[encode_position]}} & encode_position[5:0]);
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted = updated >> advance;
    assign new_bitmap = shifted[32:1];
    assign new_receive_segment = receive_segment + {11'd0, advance};
    assign complete = enable & ({12'd0, advance} >= remaining);

    // Count the accepted segments in a tree of small adders
    reg [1:0] count_three [0:10];
    reg [2:0] count_six [0:5];
    reg [3:0] count_twelve [0:2];
    reg [5:0] fresh_count;
    integer   count_position;

    always @(*) begin
        for (count_position = 0; count_position < 11; count_position = count_position + 1) begin
            count_three[count_position] = {1'b0, fresh[3 * count_position]} + {1'b0, fresh[3 * count_position + 1]} + {1'b0, fresh[3 * count_position + 2]};
        end

        for (count_position = 0; count_position < 5; count_position = count_position + 1) begin
            count_six[count_position] = {1'b0, count_three[2 * count_position]} + {1'b0, count_three[2 * count_position + 1]};
        end

        count_six[5] = {1'b0, count_three[10]};

        for (count_position = 0; count_position < 3; count_position = count_position + 1) begin
            count_twelve[count_position] = {1'b0, count_six[2 * count_position]} + {1'b0, count_six[2 * count_position + 1]};
        end

        fresh_count = {2'b00, count_twelve[0]} + {2'b00, count_twelve[1]} + {2'b00, count_twelve[2]};
    end

    // Shorten the message's last segment
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] fresh_at_high;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        last_fresh;

    // Gate with the fresh segments, because an internal event's packet
    // fields are left over from an older header or unknown after reset.
    assign fresh_at_high = fresh >> high;
    assign last_fresh = last_packet & (|fresh) & fresh_at_high[0];
    assign accepted_bytes = {11'd0, fresh_count, 7'd0} - {17'd0, last_fresh ? last_shortfall : 7'd0};
    assign nothing_new = ~|fresh;

endmodule
