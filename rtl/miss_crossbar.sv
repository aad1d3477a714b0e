// Crossbar from the eight slices' miss links to the two slow-tier ports.
module miss_crossbar (
    input  logic                clk,
    input  logic                core_rst_n,      // crossbar core at the east end
    input  logic [2:0]          channel_rst_n,   // link stages in channels 1, 3 and 5
    input  logic                scan_en,

    // SLICE MISS LINKS
    input  logic [7:0]          miss_req_valid,
    input  logic [7:0]          miss_req_last,
    input  logic [7:0][63:0]    miss_req_data,
    output logic [7:0]          miss_req_credit,
    output logic [7:0]          miss_rsp_valid,
    output logic [7:0]          miss_rsp_last,
    output logic [7:0][63:0]    miss_rsp_data,
    input  logic [7:0]          miss_rsp_credit,

    // SLOW-TIER PORTS
    output logic [1:0]          slow_req_sender_ready,
    output logic [1:0]          slow_req_valid,
    output logic [1:0]          slow_req_write,
    output logic [1:0]          slow_req_last,
    output logic [1:0][42:0]    slow_req_addr,
    output logic [1:0][7:0]     slow_req_tag,
    output logic [1:0][255:0]   slow_req_data,
    input  logic [1:0]          slow_req_credit,
    input  logic [1:0]          slow_rsp_sender_ready,
    input  logic [1:0]          slow_rsp_valid,
    input  logic [1:0][7:0]     slow_rsp_tag,
    input  logic [1:0]          slow_rsp_last,
    input  logic [1:0][255:0]   slow_rsp_data,
    output logic [1:0]          slow_rsp_credit
);

    logic [7:0]               buffer_valid;
    logic [7:0][63:0]         buffer_data;
    logic [7:0]               buffer_credit;
    logic [7:0]               unpack_valid;
    logic [7:0]               unpack_last;
    logic [7:0][63:0]         unpack_data;
    logic [7:0]               unpack_credit;

    logic [7:0]               head_ready;
    logic [7:0]               head_writeback;
    logic [7:0][44:0]         head_header;
    logic [7:0][511:0]        writeback_line;
    logic [7:0]               reserved;
    logic [1:0][7:0]          pop_read;
    logic [1:0][7:0]          reserve;
    logic [1:0][7:0]          release_writeback;

    logic [1:0]               writeback_allowed;
    logic [1:0]               writeback_pick;
    logic                     writeback_picked;
    logic                     writeback_turn;
    logic [1:0][7:0]          first_beat_select;
    logic [1:0][7:0]          second_beat_select;
    logic [255:0]             writeback_beat;
    wire  [255:0]             beat_term [8];

    logic [1:0]               beat_valid;
    logic [1:0]               beat_last;
    logic [1:0][7:0]          beat_tag;
    logic [1:0][255:0]        beat_data;

    // Message length comes from the header's write-back bit, so the request last flag is not needed
    logic [7:0]               unused_req_last;
    assign unused_req_last = miss_req_last;

    // SLICE LANES
    for (genvar slice = 0; slice < 8; slice++) begin : g_lane
        // Stages sit in the odd channels east of the slice, so no run between registers is longer than two slices
        localparam int STAGES = (slice < 1 ? 1 : 0) + (slice < 3 ? 1 : 0) + (slice < 5 ? 1 : 0);
        localparam int FIRST_CHANNEL = slice + 1 + slice % 2;

        wire [STAGES:0]        req_valid;
        wire [STAGES:0][63:0]  req_data;
        wire [STAGES:0]        req_credit;
        wire [STAGES:0]        rsp_valid;
        wire [STAGES:0]        rsp_last;
        wire [STAGES:0][63:0]  rsp_data;
        wire [STAGES:0]        rsp_credit;

        assign req_valid[0] = miss_req_valid[slice];
        assign req_data[0] = miss_req_data[slice];
        assign miss_req_credit[slice] = req_credit[0];
        assign miss_rsp_valid[slice] = rsp_valid[0];
        assign miss_rsp_last[slice] = rsp_last[0];
        assign miss_rsp_data[slice] = rsp_data[0];
        assign rsp_credit[0] = miss_rsp_credit[slice];

        for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
            miss_link_stage u_stage (
                .clk            (clk),
                .rst_n          (channel_rst_n[(FIRST_CHANNEL - 1) / 2 + stage]),
                .scan_en        (scan_en),
                .req_valid_in   (req_valid[stage]),
                .req_data_in    (req_data[stage]),
                .req_valid_out  (req_valid[stage + 1]),
                .req_data_out   (req_data[stage + 1]),
                .req_credit_in  (req_credit[stage + 1]),
                .req_credit_out (req_credit[stage]),
                .rsp_valid_in   (rsp_valid[stage + 1]),
                .rsp_last_in    (rsp_last[stage + 1]),
                .rsp_data_in    (rsp_data[stage + 1]),
                .rsp_valid_out  (rsp_valid[stage]),
                .rsp_last_out   (rsp_last[stage]),
                .rsp_data_out   (rsp_data[stage]),
                .rsp_credit_in  (rsp_credit[stage]),
                .rsp_credit_out (rsp_credit[stage + 1])
            );
        end

        assign buffer_valid[slice] = req_valid[STAGES];
        assign buffer_data[slice] = req_data[STAGES];
        assign req_credit[STAGES] = buffer_credit[slice];
        assign rsp_valid[STAGES] = unpack_valid[slice];
        assign rsp_last[STAGES] = unpack_last[slice];
        assign rsp_data[STAGES] = unpack_data[slice];
        assign unpack_credit[slice] = rsp_credit[STAGES];

        miss_request_buffer u_request (
            .clk               (clk),
            .rst_n             (core_rst_n),
            .scan_en           (scan_en),
            .flit_valid        (buffer_valid[slice]),
            .flit_data         (buffer_data[slice]),
            .credit            (buffer_credit[slice]),
            .head_ready        (head_ready[slice]),
            .head_writeback    (head_writeback[slice]),
            .head_header       (head_header[slice]),
            .writeback_line    (writeback_line[slice]),
            .pop_read          (pop_read[0][slice] || pop_read[1][slice]),
            .release_writeback (release_writeback[0][slice] || release_writeback[1][slice])
        );

        logic [1:0] slot_beat_valid;

        for (genvar port = 0; port < 2; port++) begin : g_beat
            assign slot_beat_valid[port] = beat_valid[port] && beat_tag[port][7:5] == 3'(slice);
        end

        fill_unpack_buffer u_unpack (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .reserve       (reserve[0][slice] || reserve[1][slice]),
            .reserved      (reserved[slice]),
            .beat_valid    (slot_beat_valid),
            .beat_last     (beat_last),
            .beat_tag      ({beat_tag[1][4:0], beat_tag[0][4:0]}),
            .beat_data     (beat_data),
            .flit_valid    (unpack_valid[slice]),
            .flit_last     (unpack_last[slice]),
            .flit_data     (unpack_data[slice]),
            .credit_return (unpack_credit[slice])
        );
    end

    // WRITE-BACK DATA BUS
    // Both engines share one 256-bit bus. A write-back holds it for two cycles, so a pick is allowed
    // only when no write-back was picked in the cycle before, and the turn alternates between the ports.
    assign writeback_allowed[0] = !writeback_picked && !writeback_turn;
    assign writeback_allowed[1] = !writeback_picked && writeback_turn;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            writeback_picked <= 1'b0;
            writeback_turn <= 1'b0;
        end else begin
            writeback_picked <= writeback_pick[0] || writeback_pick[1];
            if (!writeback_picked) begin
                writeback_turn <= !writeback_turn;
            end
        end
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_beat_term
        logic first;
        logic second;

        assign first = first_beat_select[0][slice] || first_beat_select[1][slice];
        assign second = second_beat_select[0][slice] || second_beat_select[1][slice];
        assign beat_term[slice] = (first ? writeback_line[slice][255:0] : 256'd0)
                                | (second ? writeback_line[slice][511:256] : 256'd0);
    end

    always_comb begin
        writeback_beat = 256'd0;
        for (int slice = 0; slice < 8; slice++) begin
            writeback_beat = writeback_beat | beat_term[slice];
        end
    end

    // PORT ENGINES
    for (genvar port = 0; port < 2; port++) begin : g_port
        slow_port_engine #(
            .PORT (port)
        ) u_engine (
            .clk                (clk),
            .rst_n              (core_rst_n),
            .scan_en            (scan_en),
            .head_ready         (head_ready),
            .head_writeback     (head_writeback),
            .head_header        (head_header),
            .reserved           (reserved),
            .pop_read           (pop_read[port]),
            .reserve            (reserve[port]),
            .release_writeback  (release_writeback[port]),
            .writeback_allowed  (writeback_allowed[port]),
            .writeback_pick     (writeback_pick[port]),
            .first_beat_select  (first_beat_select[port]),
            .second_beat_select (second_beat_select[port]),
            .writeback_beat     (writeback_beat),
            .beat_valid         (beat_valid[port]),
            .beat_last          (beat_last[port]),
            .beat_tag           (beat_tag[port]),
            .beat_data          (beat_data[port]),
            .req_sender_ready   (slow_req_sender_ready[port]),
            .req_valid          (slow_req_valid[port]),
            .req_write          (slow_req_write[port]),
            .req_last           (slow_req_last[port]),
            .req_addr           (slow_req_addr[port]),
            .req_tag            (slow_req_tag[port]),
            .req_data           (slow_req_data[port]),
            .req_credit         (slow_req_credit[port]),
            .rsp_sender_ready   (slow_rsp_sender_ready[port]),
            .rsp_valid          (slow_rsp_valid[port]),
            .rsp_tag            (slow_rsp_tag[port]),
            .rsp_last           (slow_rsp_last[port]),
            .rsp_data           (slow_rsp_data[port]),
            .rsp_credit         (slow_rsp_credit[port])
        );
    end

endmodule
