// Class of a key

module class_of_key #(
    parameter MANTISSA_BITS = 1
) (
    input  wire [23:0]                key,
    output wire [4+MANTISSA_BITS:0]   class_number
);

    reg [4:0] exponent;
    integer   bit_index;

    // Find the leading one
    always @(*) begin
        exponent = 5'd0;
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin
            if (key[bit_index]) begin
                exponent = bit_index[4:0];
            end
        end
    end

    // Take the mantissa below the leading one
    generate
        if (MANTISSA_BITS == 0) begin : exponent_only
            assign class_number = exponent;
        end else begin : with_mantissa
            wire [25:0]             padded;
            reg [MANTISSA_BITS-1:0] mantissa;
            integer                 mantissa_index;

            // Pad the key so that bits below bit 0 read as zero
            assign padded = {key, 2'b00};

            always @(*) begin
                mantissa = {MANTISSA_BITS{1'b0}};
                for (mantissa_index = 0; mantissa_index < 24; mantissa_index = mantissa_index + 1) begin
                    if (key[mantissa_index]) begin
                        mantissa = padded[mantissa_index + 2 - MANTISSA_BITS +: MANTISSA_BITS];
                    end
                end
            end

            assign class_number = {exponent, mantissa};
        end
    endgenerate

endmodule
