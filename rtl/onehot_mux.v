// One-hot select

module onehot_mux #(
    parameter WIDTH = 11,
    parameter COUNT = 48
) (
    input  wire [COUNT-1:0]       select,
    input  wire [COUNT*WIDTH-1:0] inputs,
    output reg  [WIDTH-1:0]       value
);

    integer index;

    always @(*) begin
        value = {WIDTH{1'b0}};
        for (index = 0; index < COUNT; index = index + 1) begin
            value = value | (inputs[index * WIDTH +: WIDTH] & {WIDTH{select[index]}});
        end
    end

endmodule
