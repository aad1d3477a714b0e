// AXI4-Lite register slave on axi_clk and its bridge to the configuration pipeline on clk.
module axil_registers (
    input  logic        axi_clk,
    input  logic        axi_rst_n,       // synchronized to axi_clk
    input  logic        clk,
    input  logic        core_rst_n,      // distributed core reset leaf

    // AXI4-LITE
    input  logic        awvalid,
    output logic        awready,
    input  logic [11:2] awaddr,
    input  logic        wvalid,
    output logic        wready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    output logic        bvalid,
    input  logic        bready,
    output logic [1:0]  bresp,
    input  logic        arvalid,
    output logic        arready,
    input  logic [11:2] araddr,
    output logic        rvalid,
    input  logic        rready,
    output logic [31:0] rdata,
    output logic [1:0]  rresp,

    // CONFIGURATION PIPELINE
    output logic        cfg_valid,
    output logic        cfg_write,
    output logic [2:0]  cfg_slice,
    output logic [5:0]  cfg_addr,
    output logic [31:0] cfg_data,
    input  logic        cfg_rsp_valid,
    input  logic        cfg_rsp_error,
    input  logic [31:0] cfg_rsp_data
);

    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        TAKE_WRITE,
        TAKE_READ,
        WAIT_CORE,
        WRITE_RESPONSE,
        READ_RESPONSE
    } state_t;

    state_t       state;
    logic         last_was_read;
    logic         choose_write;
    logic         choose_read;
    logic         access_write;
    logic [10:2]  access_addr;
    logic [31:0]  access_data;
    logic         core_request;    // held on axi_clk until core_done is seen
    logic         core_failed;

    logic         bridge_rst_n;
    logic         active;
    logic         core_done;       // held on clk until core_request falls
    logic         core_error;
    logic [31:0]  core_data;

    // ARBITRATION
    assign choose_write = awvalid && wvalid && (!arvalid || last_was_read);
    assign choose_read = arvalid && (!(awvalid && wvalid) || !last_was_read);

    // AXI SIDE
    // axi_clk is clk divided by two with aligned edges, so the core-side levels are sampled here
    // without synchronizers. Every level that crosses is held for at least one axi_clk cycle.
    assign core_failed = !core_rst_n || core_error;

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            state <= IDLE;
            last_was_read <= 1'b0;
            awready <= 1'b0;
            wready <= 1'b0;
            arready <= 1'b0;
            bvalid <= 1'b0;
            bresp <= OKAY;
            rvalid <= 1'b0;
            rresp <= OKAY;
            rdata <= 32'd0;
            core_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (!core_done && choose_write) begin
                        state <= TAKE_WRITE;
                        awready <= 1'b1;
                        wready <= 1'b1;
                        last_was_read <= 1'b0;
                    end else if (!core_done && choose_read) begin
                        state <= TAKE_READ;
                        arready <= 1'b1;
                        last_was_read <= 1'b1;
                    end
                end

                TAKE_WRITE: begin
                    awready <= 1'b0;
                    wready <= 1'b0;
                    if (awaddr[11] || wstrb != 4'hf || !core_rst_n) begin
                        state <= WRITE_RESPONSE;
                        bvalid <= 1'b1;
                        bresp <= SLVERR;
                    end else begin
                        state <= WAIT_CORE;
                        core_request <= 1'b1;
                    end
                end

                TAKE_READ: begin
                    arready <= 1'b0;
                    if (araddr[11] || !core_rst_n) begin
                        state <= READ_RESPONSE;
                        rvalid <= 1'b1;
                        rresp <= SLVERR;
                        rdata <= 32'd0;
                    end else begin
                        state <= WAIT_CORE;
                        core_request <= 1'b1;
                    end
                end

                // A core reset clears the core side, so the access is answered here with SLVERR
                WAIT_CORE: begin
                    if (!core_rst_n || core_done) begin
                        core_request <= 1'b0;
                        if (access_write) begin
                            state <= WRITE_RESPONSE;
                            bvalid <= 1'b1;
                            bresp <= core_failed ? SLVERR : OKAY;
                        end else begin
                            state <= READ_RESPONSE;
                            rvalid <= 1'b1;
                            rresp <= core_failed ? SLVERR : OKAY;
                            rdata <= core_failed ? 32'd0 : core_data;
                        end
                    end
                end

                WRITE_RESPONSE: begin
                    if (bready) begin
                        state <= IDLE;
                        bvalid <= 1'b0;
                    end
                end

                default: begin
                    if (rready) begin
                        state <= IDLE;
                        rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge axi_clk) begin
        if (state == TAKE_WRITE) begin
            access_write <= 1'b1;
            access_addr <= awaddr[10:2];
            access_data <= wdata;
        end else if (state == TAKE_READ) begin
            access_write <= 1'b0;
            access_addr <= araddr[10:2];
        end
    end

    // CORE SIDE
    // Either reset clears this side, so a response still on its way back is dropped. The launch is
    // also held off in reset, because core_request can stay high for one more clk cycle after a reset
    // has cleared active.
    assign bridge_rst_n = core_rst_n && axi_rst_n;

    assign cfg_valid = bridge_rst_n && core_request && !active && !core_done;
    assign cfg_write = access_write;
    assign cfg_slice = access_addr[10:8];
    assign cfg_addr = access_addr[7:2];
    assign cfg_data = access_data;

    always_ff @(posedge clk) begin
        if (!bridge_rst_n) begin
            active <= 1'b0;
            core_done <= 1'b0;
            core_error <= 1'b0;
            core_data <= 32'd0;
        end else begin
            if (cfg_valid) begin
                active <= 1'b1;
            end
            if (active && cfg_rsp_valid) begin
                active <= 1'b0;
                core_done <= 1'b1;
                core_error <= cfg_rsp_error;
                core_data <= cfg_rsp_data;
            end
            if (!core_request) begin
                core_done <= 1'b0;
            end
        end
    end

endmodule
