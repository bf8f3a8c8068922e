// Integrated clock gate model for simulation

// The enable is latched while the clock is low, so a change of the enable
// in the high phase reaches the gated clock only at the next rising edge.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
