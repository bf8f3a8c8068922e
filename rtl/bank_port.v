// SRAM bank port

module bank_port #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             rst_n,

    // Start-up clear
    input  wire             clear,
    input  wire [7:0]       clear_index,

    // Read from E1
    input  wire [7:0]       read_index,
    input  wire             read_enable,
    input  wire             entry_forward,
    output wire             entry_match,
    output wire             write_conflict,

    // Write from E5
    input  wire             write_enable,
    input  wire [7:0]       write_index,
    input  wire [WIDTH-1:0] write_data,

    // Read data chain
    input  wire [WIDTH-1:0] chain_in,
    output wire [WIDTH-1:0] chain_out
);

    // Write entry
    reg             entry_valid;
    reg             entry_pending;
    reg [7:0]       entry_index;
    reg [WIDTH-1:0] entry_data;

    // Compare the entry with the read and write indices
    wire write_elsewhere;

    assign entry_match = entry_valid & (entry_index == read_index);
    assign write_elsewhere = entry_index != write_index;
    assign write_conflict = entry_valid & entry_pending & write_enable & write_elsewhere;

    // Keep the entry for an E1 event that takes its data at E2
    wire keep_entry;
    wire retire_entry;

    assign keep_entry = entry_forward & entry_match & write_elsewhere;
    assign retire_entry = entry_valid & entry_pending & ~read_enable & (~write_enable | (write_elsewhere & ~keep_entry));

    // Drive the macro
    reg             sram_enable;
    reg             sram_write;
    reg [7:0]       sram_index;
    reg [WIDTH-1:0] sram_data;

    always @(*) begin
        sram_enable = 1'b0;
        sram_write = 1'b0;
        sram_index = read_index;
        sram_data = write_data;

        if (clear) begin
            sram_enable = 1'b1;
            sram_write = 1'b1;
            sram_index = clear_index;
            sram_data = {WIDTH{1'b0}};
        end else if (read_enable) begin
            sram_enable = 1'b1;
        end else if (retire_entry) begin
            sram_enable = 1'b1;
            sram_write = 1'b1;
            sram_index = entry_index;
            sram_data = entry_data;
        end else if (write_enable) begin
            sram_enable = 1'b1;
            sram_write = 1'b1;
            sram_index = write_index;
        end
    end

    // Update the entry
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_pending <= 1'b0;
        end else if (clear) begin
            entry_valid <= 1'b0;
            entry_pending <= 1'b0;
        end else if (write_enable && !keep_entry) begin
            entry_valid <= 1'b1;
            entry_pending <= read_enable | retire_entry;
        end else if (retire_entry) begin
            entry_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (write_enable && !keep_entry) begin
            entry_index <= write_index;
            entry_data <= write_data;
        end
    end

    // Remember what E2 takes from this bank
    reg read_taken;
    reg forward_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
            forward_taken <= 1'b0;
        end else begin
            read_taken <= read_enable & ~clear;
            forward_taken <= entry_forward & ~clear;
        end
    end

    // Place the macro
    wire [WIDTH-1:0] sram_read_data;

    generate
        if (WIDTH == 128) begin : wide
            sram_256x128 u_sram (
                .clk   (clk),
                .ce    (sram_enable),
                .we    (sram_write),
                .addr  (sram_index),
                .wdata (sram_data),
                .rdata (sram_read_data)
            );
        end else begin : narrow
            sram_256x64 u_sram (
                .clk   (clk),
                .ce    (sram_enable),
                .we    (sram_write),
                .addr  (sram_index),
                .wdata (sram_data),
                .rdata (sram_read_data)
            );
        end
    endgenerate

    // Combine with the chain
    assign chain_out = chain_in | ({WIDTH{read_taken}} & sram_read_data) | ({WIDTH{forward_taken}} & entry_data);

endmodule
