// Class of a key

module class_of_key #(
    parameter MANTISSA_BITS = 1
) (
    input  wire [23:0]                key,
    input  wire [2:0]                 phase,
    output wire [4+MANTISSA_BITS:0]   class_number
);

    // Add 128 bytes for each step of the phase, the low three bits of the
    // message's slot, so that messages of near-equal keys cross a class
    // boundary in different rounds and not all in one burst. The sum stops
    // at the largest key.
    wire [24:0] biased_sum;
    wire [23:0] biased;

    assign biased_sum = {1'b0, key} + {15'd0, phase, 7'd0};
    assign biased = biased_sum[24] ? 24'hFFFFFF : biased_sum[23:0];

    // Keys below 2^(13 + MANTISSA_BITS) fall into classes of 1,024 bytes, and
    // larger keys into 2^MANTISSA_BITS classes per power of two. No class is
    // then narrower than 1,024 bytes, so a message of 128-byte packets stays
    // in its class for at least eight of its events.
    localparam LINEAR_BITS = 3 + MANTISSA_BITS;
    localparam SPLIT_BIT = 10 + LINEAR_BITS;
    localparam CLASS_BITS = 5 + MANTISSA_BITS;

    reg [3:0] exponent;
    reg       above_split;
    integer   bit_index;

    // Find the leading one above the split
    always @(*) begin
        exponent = 4'd0;
        above_split = 1'b0;
        for (bit_index = SPLIT_BIT; bit_index < 24; bit_index = bit_index + 1) begin
            if (biased[bit_index]) begin
                exponent = bit_index[3:0] - SPLIT_BIT[3:0];
                above_split = 1'b1;
            end
        end
    end

    // Take the mantissa below the leading one
    wire [CLASS_BITS-1:0] span;

    generate
        if (MANTISSA_BITS == 0) begin : exponent_only
            assign span = {{(CLASS_BITS - 4){1'b0}}, exponent};
        end else begin : with_mantissa
            reg [MANTISSA_BITS-1:0] mantissa;
            integer                 mantissa_index;

            always @(*) begin
                mantissa = {MANTISSA_BITS{1'b0}};
                for (mantissa_index = SPLIT_BIT; mantissa_index < 24; mantissa_index = mantissa_index + 1) begin
                    if (biased[mantissa_index]) begin
                        mantissa = biased[mantissa_index - 1 -: MANTISSA_BITS];
                    end
                end
            end

            assign span = {{(CLASS_BITS - 4 - MANTISSA_BITS){1'b0}}, exponent, mantissa};
        end
    endgenerate

    // Number the linear classes first
    localparam [CLASS_BITS-1:0] LINEAR_CLASSES = 1 << LINEAR_BITS;

    assign class_number = above_split ? LINEAR_CLASSES + span
                                      : {{(CLASS_BITS - LINEAR_BITS){1'b0}}, biased[SPLIT_BIT-1:10]};

endmodule
