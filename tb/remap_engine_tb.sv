`define CHANNEL_PORTS(c) \
    .mesh``c``_req_sender_ready (mesh_req_sender_ready[c]), \
    .mesh``c``_req_valid        (mesh_req_valid[c]), \
    .mesh``c``_req_write        (mesh_req_write[c]), \
    .mesh``c``_req_last         (mesh_req_last[c]), \
    .mesh``c``_req_id           (mesh_req_id[c]), \
    .mesh``c``_req_addr         (mesh_req_addr[c]), \
    .mesh``c``_req_data         (mesh_req_data[c]), \
    .mesh``c``_req_credit       (mesh_req_credit[c]), \
    .mesh``c``_rsp_sender_ready (mesh_rsp_sender_ready[c]), \
    .mesh``c``_rsp_valid        (mesh_rsp_valid[c]), \
    .mesh``c``_rsp_write        (mesh_rsp_write[c]), \
    .mesh``c``_rsp_last         (mesh_rsp_last[c]), \
    .mesh``c``_rsp_id           (mesh_rsp_id[c]), \
    .mesh``c``_rsp_data         (mesh_rsp_data[c]), \
    .mesh``c``_rsp_credit       (mesh_rsp_credit[c]), \
    .hbm``c``_req_sender_ready  (hbm_req_sender_ready[c]), \
    .hbm``c``_req_valid         (hbm_req_valid[c]), \
    .hbm``c``_req_write         (hbm_req_write[c]), \
    .hbm``c``_req_last          (hbm_req_last[c]), \
    .hbm``c``_req_addr          (hbm_req_addr[c]), \
    .hbm``c``_req_tag           (hbm_req_tag[c]), \
    .hbm``c``_req_data          (hbm_req_data[c]), \
    .hbm``c``_req_credit        (hbm_req_credit[c]), \
    .hbm``c``_rsp_sender_ready  (hbm_rsp_sender_ready[c]), \
    .hbm``c``_rsp_valid         (hbm_rsp_valid[c]), \
    .hbm``c``_rsp_tag           (hbm_rsp_tag[c]), \
    .hbm``c``_rsp_last          (hbm_rsp_last[c]), \
    .hbm``c``_rsp_data          (hbm_rsp_data[c]), \
    .hbm``c``_rsp_credit        (hbm_rsp_credit[c]),

`define SLOW_PORTS(p) \
    .slow``p``_req_sender_ready (slow_req_sender_ready[p]), \
    .slow``p``_req_valid        (slow_req_valid[p]), \
    .slow``p``_req_write        (slow_req_write[p]), \
    .slow``p``_req_last         (slow_req_last[p]), \
    .slow``p``_req_addr         (slow_req_addr[p]), \
    .slow``p``_req_tag          (slow_req_tag[p]), \
    .slow``p``_req_data         (slow_req_data[p]), \
    .slow``p``_req_credit       (slow_req_credit[p]), \
    .slow``p``_rsp_sender_ready (slow_rsp_sender_ready[p]), \
    .slow``p``_rsp_valid        (slow_rsp_valid[p]), \
    .slow``p``_rsp_tag          (slow_rsp_tag[p]), \
    .slow``p``_rsp_last         (slow_rsp_last[p]), \
    .slow``p``_rsp_data         (slow_rsp_data[p]), \
    .slow``p``_rsp_credit       (slow_rsp_credit[p]),

module remap_engine_tb;
    import remap_model::*;
    import remap_bench::*;

    // CLOCKS
    real  period_ns = 1.25;
    logic clk = 1'b0;
    logic axi_clk = 1'b0;

    // axi_clk is clk divided by two, and toggles in the same time step as the rising edge of clk.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // RESETS
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic mesh_reset_n = 1'b0;
    logic hbm_reset_n = 1'b0;
    logic slow_reset_n = 1'b0;
    int   core_low_cycles = 0;
    int   axi_low_cycles = 0;
    longint core_release_cycle = 0;

    always @(posedge clk) begin
        core_low_cycles <= rst_n ? 0 : core_low_cycles + 1;
        core_reset_settled <= !rst_n && core_low_cycles >= CORE_RESET_CYCLES;
    end

    always @(posedge axi_clk) begin
        axi_low_cycles <= axi_rst_n ? 0 : axi_low_cycles + 1;
        axi_reset_settled <= !axi_rst_n && axi_low_cycles >= CORE_RESET_CYCLES;
    end

    // LINKS
    logic         mesh_req_sender_ready [SLICES];
    logic         mesh_req_valid        [SLICES];
    logic         mesh_req_write        [SLICES];
    logic         mesh_req_last         [SLICES];
    logic [7:0]   mesh_req_id           [SLICES];
    logic [39:0]  mesh_req_addr         [SLICES];
    logic [255:0] mesh_req_data         [SLICES];
    logic         mesh_req_credit       [SLICES];
    logic         mesh_rsp_sender_ready [SLICES];
    logic         mesh_rsp_valid        [SLICES];
    logic         mesh_rsp_write        [SLICES];
    logic         mesh_rsp_last         [SLICES];
    logic [7:0]   mesh_rsp_id           [SLICES];
    logic [255:0] mesh_rsp_data         [SLICES];
    logic         mesh_rsp_credit       [SLICES];
    logic         hbm_req_sender_ready  [SLICES];
    logic         hbm_req_valid         [SLICES];
    logic         hbm_req_write         [SLICES];
    logic         hbm_req_last          [SLICES];
    logic [24:0]  hbm_req_addr          [SLICES];
    logic [7:0]   hbm_req_tag           [SLICES];
    logic [255:0] hbm_req_data          [SLICES];
    logic         hbm_req_credit        [SLICES];
    logic         hbm_rsp_sender_ready  [SLICES];
    logic         hbm_rsp_valid         [SLICES];
    logic [7:0]   hbm_rsp_tag           [SLICES];
    logic         hbm_rsp_last          [SLICES];
    logic [255:0] hbm_rsp_data          [SLICES];
    logic         hbm_rsp_credit        [SLICES];
    logic         slow_req_sender_ready [2];
    logic         slow_req_valid        [2];
    logic         slow_req_write        [2];
    logic         slow_req_last         [2];
    logic [42:0]  slow_req_addr         [2];
    logic [7:0]   slow_req_tag          [2];
    logic [255:0] slow_req_data         [2];
    logic         slow_req_credit       [2];
    logic         slow_rsp_sender_ready [2];
    logic         slow_rsp_valid        [2];
    logic [7:0]   slow_rsp_tag          [2];
    logic         slow_rsp_last         [2];
    logic [255:0] slow_rsp_data         [2];
    logic         slow_rsp_credit       [2];

    // AXI4-LITE
    logic        axil_awvalid = 1'b0;
    logic        axil_awready;
    logic [11:0] axil_awaddr = '0;
    logic [2:0]  axil_awprot = '0;
    logic        axil_wvalid = 1'b0;
    logic        axil_wready;
    logic [31:0] axil_wdata = '0;
    logic [3:0]  axil_wstrb = '0;
    logic        axil_bvalid;
    logic        axil_bready = 1'b0;
    logic [1:0]  axil_bresp;
    logic        axil_arvalid = 1'b0;
    logic        axil_arready;
    logic [11:0] axil_araddr = '0;
    logic [2:0]  axil_arprot = '0;
    logic        axil_rvalid;
    logic        axil_rready = 1'b0;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;

    logic [9:0]  scan_out;

    // DESIGN
    remap_engine dut (
        .clk       (clk),
        .axi_clk   (axi_clk),
        .rst_n     (rst_n),
        .axi_rst_n (axi_rst_n),
        .scan_en   (1'b0),
        .scan_in   (10'd0),
        .scan_out  (scan_out),
        `CHANNEL_PORTS(0)
        `CHANNEL_PORTS(1)
        `CHANNEL_PORTS(2)
        `CHANNEL_PORTS(3)
        `CHANNEL_PORTS(4)
        `CHANNEL_PORTS(5)
        `CHANNEL_PORTS(6)
        `CHANNEL_PORTS(7)
        `SLOW_PORTS(0)
        `SLOW_PORTS(1)
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_awaddr  (axil_awaddr),
        .axil_awprot  (axil_awprot),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_bresp   (axil_bresp),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_araddr  (axil_araddr),
        .axil_arprot  (axil_arprot),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp)
    );

    // PARTNERS
    for (genvar channel = 0; channel < SLICES; channel++) begin : partner
        mesh_agent #(.CHANNEL(channel)) u_mesh (
            .clk              (clk),
            .reset_n          (mesh_reset_n),
            .block_reset_n    (rst_n),
            .req_sender_ready (mesh_req_sender_ready[channel]),
            .req_valid        (mesh_req_valid[channel]),
            .req_write        (mesh_req_write[channel]),
            .req_last         (mesh_req_last[channel]),
            .req_id           (mesh_req_id[channel]),
            .req_addr         (mesh_req_addr[channel]),
            .req_data         (mesh_req_data[channel]),
            .req_credit       (mesh_req_credit[channel]),
            .rsp_sender_ready (mesh_rsp_sender_ready[channel]),
            .rsp_valid        (mesh_rsp_valid[channel]),
            .rsp_write        (mesh_rsp_write[channel]),
            .rsp_last         (mesh_rsp_last[channel]),
            .rsp_id           (mesh_rsp_id[channel]),
            .rsp_data         (mesh_rsp_data[channel]),
            .rsp_credit       (mesh_rsp_credit[channel])
        );

        hbm_agent #(.CHANNEL(channel)) u_hbm (
            .clk              (clk),
            .reset_n          (hbm_reset_n),
            .block_reset_n    (rst_n),
            .req_sender_ready (hbm_req_sender_ready[channel]),
            .req_valid        (hbm_req_valid[channel]),
            .req_write        (hbm_req_write[channel]),
            .req_last         (hbm_req_last[channel]),
            .req_addr         (hbm_req_addr[channel]),
            .req_tag          (hbm_req_tag[channel]),
            .req_data         (hbm_req_data[channel]),
            .req_credit       (hbm_req_credit[channel]),
            .rsp_sender_ready (hbm_rsp_sender_ready[channel]),
            .rsp_valid        (hbm_rsp_valid[channel]),
            .rsp_tag          (hbm_rsp_tag[channel]),
            .rsp_last         (hbm_rsp_last[channel]),
            .rsp_data         (hbm_rsp_data[channel]),
            .rsp_credit       (hbm_rsp_credit[channel])
        );
    end

    for (genvar port = 0; port < 2; port++) begin : slow_tier
        slow_agent #(.PORT(port)) u_slow (
            .clk              (clk),
            .reset_n          (slow_reset_n),
            .block_reset_n    (rst_n),
            .req_sender_ready (slow_req_sender_ready[port]),
            .req_valid        (slow_req_valid[port]),
            .req_write        (slow_req_write[port]),
            .req_last         (slow_req_last[port]),
            .req_addr         (slow_req_addr[port]),
            .req_tag          (slow_req_tag[port]),
            .req_data         (slow_req_data[port]),
            .req_credit       (slow_req_credit[port]),
            .rsp_sender_ready (slow_rsp_sender_ready[port]),
            .rsp_valid        (slow_rsp_valid[port]),
            .rsp_tag          (slow_rsp_tag[port]),
            .rsp_last         (slow_rsp_last[port]),
            .rsp_data         (slow_rsp_data[port]),
            .rsp_credit       (slow_rsp_credit[port])
        );
    end

    // AXI4-LITE CHECKS
    // The master raises bready and rready as soon as a response is owed, so a response offered
    // while they are low answers no access.
    always @(posedge axi_clk) begin
        if (axi_reset_settled && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)) begin
            fail("an AXI4-Lite ready or valid output is high during axi_rst_n");
        end
        if (axi_rst_n && axil_bvalid && !axil_bready) begin
            fail("BVALID with no write waiting for a response");
        end
        if (axi_rst_n && axil_rvalid && !axil_rready) begin
            fail("RVALID with no read waiting for a response");
        end
    end

    `include "remap_engine_tb_tasks.svh"
    `include "remap_engine_tb_cases.svh"
    `include "remap_engine_tb_recency.svh"

    // RUN
    string test_name = "random";
    int    seed = 1;
    int    watchdog_cycles = 400000;

    initial begin
        string spread;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        void'($urandom(seed));
        initialize();
        for (int slice = 0; slice < SLICES; slice++) begin
            registers[slice] = reset_state();
        end
        if ($value$plusargs("sets_log2=%s", spread)) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                sets_log2[slice] = spread == "spread" ? FIRST_SETS_LOG2 + slice : spread.atoi();
            end
        end
        tag_pattern = 25'($urandom);
        if (test_name == "random") begin
            hbm_request_depth = random_between(4, 16);
            mesh_response_depth = random_between(2, 16);
        end
        $display("test %s, seed %0d, sets_log2 %p, tag pattern %h, partner depths %0d and %0d",
                 test_name, seed, sets_log2, tag_pattern, hbm_request_depth, mesh_response_depth);

        first_reset();
        case (test_name)
            "workload":        case_workload();
            "random":          case_random();
            "review_ordering": case_review_ordering();
            "review_tags":     case_review_tags();
            "config":          case_config();
            "core_reset":      case_core_reset();
            "axi_reset":       case_axi_reset();
            "both_resets":     case_both_resets();
            "credits":         case_credits();
            "counterexamples": case_counterexamples();
            "recency_and_cut_messages": case_recency_and_cut_messages();
            default:           fail($sformatf("no case named %s", test_name));
        endcase
        finish_run();
    end

    initial begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
