// AXI4-Lite slave

module host_axi (
    input  wire        axi_clk,
    input  wire        axi_rst_n,

    input  wire        axi_awvalid,
    output reg         axi_awready,
    // Bits 1:0 of both addresses are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        axi_wvalid,
    output reg         axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output reg  [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,

    output reg         req,
    output reg         req_write,
    output reg  [9:0]  req_addr,
    output reg  [31:0] req_wdata,
    output reg  [3:0]  req_wstrb,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        core_busy
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] TAKE    = 3'd1;
    localparam [2:0] LOAD    = 3'd2;
    localparam [2:0] REQUEST = 3'd3;
    localparam [2:0] RESPOND = 3'd4;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg [2:0]  state;
    reg        access_write;

    reg        awvalid_q;
    reg        wvalid_q;
    reg        arvalid_q;
    reg [9:0]  awaddr_q;
    reg [31:0] wdata_q;
    reg [3:0]  wstrb_q;
    reg [9:0]  araddr_q;

    // Capture the handshake inputs
    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            awvalid_q <= 1'b0;
            wvalid_q <= 1'b0;
            arvalid_q <= 1'b0;
        end else begin
            awvalid_q <= axi_awvalid;
            wvalid_q <= axi_wvalid;
            arvalid_q <= axi_arvalid;
        end
    end

    // Capture address and data
    always @(posedge axi_clk) begin
        awaddr_q <= axi_awaddr[11:2];
        wdata_q <= axi_wdata;
        wstrb_q <= axi_wstrb;
        araddr_q <= axi_araddr[11:2];
    end

    // Access sequence
    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            state <= IDLE;
            access_write <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
            req <= 1'b0;
        end else begin
            case (state)
                // Ready is raised for one cycle only once valid has been
                // seen, because the registered valid arrives a cycle late
                // and a longer ready could take a second transfer.
                IDLE: begin
                    if (awvalid_q && wvalid_q) begin
                        access_write <= 1'b1;
                        axi_awready <= 1'b1;
                        axi_wready <= 1'b1;
                        state <= TAKE;
                    end else if (arvalid_q) begin
                        access_write <= 1'b0;
                        axi_arready <= 1'b1;
                        state <= TAKE;
                    end
                end

                // Transfer at the end of this cycle
                TAKE: begin
                    axi_awready <= 1'b0;
                    axi_wready <= 1'b0;
                    axi_arready <= 1'b0;
                    state <= LOAD;
                end

                LOAD: begin
                    state <= REQUEST;
                end

                // Answer alone while the core is busy
                REQUEST: begin
                    if (core_busy) begin
                        req <= 1'b0;
                        state <= RESPOND;
                    end else if (!req && !ack) begin
                        req <= 1'b1;
                    end else if (req && ack) begin
                        req <= 1'b0;
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (!axi_bvalid && !axi_rvalid) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Load the request fields
    always @(posedge axi_clk) begin
        if (state == LOAD) begin
            req_write <= access_write;
            req_wdata <= wdata_q;
            req_wstrb <= wstrb_q;
            if (access_write) begin
                req_addr <= awaddr_q;
            end else begin
                req_addr <= araddr_q;
            end
        end
    end

    // Write response
    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            axi_bvalid <= 1'b0;
            axi_bresp <= OKAY;
        end else if (state == REQUEST && access_write && core_busy) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= SLVERR;
        end else if (state == REQUEST && access_write && req && ack) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= OKAY;
        end else if (axi_bready) begin
            axi_bvalid <= 1'b0;
        end
    end

    // Read response
    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            axi_rvalid <= 1'b0;
            axi_rresp <= OKAY;
            axi_rdata <= 32'd0;
        end else if (state == REQUEST && !access_write && core_busy) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= SLVERR;
            axi_rdata <= 32'd0;
        end else if (state == REQUEST && !access_write && req && ack) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= OKAY;
            axi_rdata <= ack_rdata;
        end else if (axi_rready) begin
            axi_rvalid <= 1'b0;
        end
    end

endmodule
