// Miss link to the crossbar: slow-tier reads and write-backs out, fills in.
module miss_link #(
    parameter  int MISS_ENTRIES = 16,
    localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  ready,

    // MISS LINK
    output logic                  miss_req_valid,
    output logic                  miss_req_last,
    output logic [63:0]           miss_req_data,
    input  logic                  miss_req_credit,
    input  logic                  miss_rsp_valid,
    input  logic                  miss_rsp_last,
    input  logic [63:0]           miss_rsp_data,
    output logic                  miss_rsp_credit,

    // MESSAGES TO SEND
    input  logic                  read_push,
    input  logic [ENTRY_BITS-1:0] read_entry,
    input  logic                  writeback_push,
    input  logic [ENTRY_BITS-1:0] writeback_push_entry,
    output logic [ENTRY_BITS-1:0] header_entry,
    input  logic [39:0]           header_line,
    input  logic [39:0]           header_victim_line,
    output logic                  writeback_done,
    output logic [ENTRY_BITS-1:0] writeback_entry,

    // VICTIM BUFFER
    output logic                  victim_read_request,
    output logic [4:0]            victim_read_line,
    output logic                  victim_read_beat,
    input  logic [255:0]          victim_read_data,

    // FILL BUFFER
    output logic                  fill_write_request,
    output logic [4:0]            fill_write_line,
    output logic                  fill_write_beat,
    output logic [255:0]          fill_write_data,
    input  logic                  fill_write_grant,
    output logic                  fill_done,
    output logic [ENTRY_BITS-1:0] fill_entry,

    output logic                  idle
);

    localparam int FILL_CREDITS = 9;   // one whole fill: header and eight data flits

    // SEND QUEUES
    logic                  read_pop;
    logic [ENTRY_BITS-1:0] read_head;
    logic                  read_empty;
    logic                  writeback_pop;
    logic [ENTRY_BITS-1:0] writeback_head;
    logic                  writeback_empty;

    sync_fifo #(
        .WIDTH (ENTRY_BITS),
        .DEPTH (MISS_ENTRIES)
    ) u_read_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (read_push),
        .push_data (read_entry),
        .pop       (read_pop),
        .head_data (read_head),
        .empty     (read_empty),
        .full      ()
    );

    sync_fifo #(
        .WIDTH (ENTRY_BITS),
        .DEPTH (MISS_ENTRIES)
    ) u_writeback_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (writeback_push),
        .push_data (writeback_push_entry),
        .pop       (writeback_pop),
        .head_data (writeback_head),
        .empty     (writeback_empty),
        .full      ()
    );

    // CREDITS
    logic [5:0] credits;
    logic [5:0] available;

    credit_counter #(
        .WIDTH (6)
    ) u_credits (
        .clk           (clk),
        .rst_n         (rst_n),
        .credit_return (miss_req_credit),
        .spend         (2'(miss_req_valid)),
        .credits       (credits)
    );

    assign available = credits - 6'(miss_req_valid);

    // SENDER
    typedef enum logic [1:0] {
        SEND_IDLE,
        SEND_HEADER,
        SEND_DATA
    } send_t;

    send_t        send_state;
    logic [2:0]   flit;
    logic         prefer_writeback;
    logic         start_read;
    logic         start_writeback;
    logic         load;
    logic         load_last;
    logic [63:0]  load_data;
    logic         unpack_load;
    logic [255:0] unpack;
    logic         unpack_clk;

    // Reads and write-backs take turns, and a write-back waits for the credits of its nine flits.
    assign start_writeback = (send_state == SEND_IDLE) && !writeback_empty && (available >= 6'd9)
                             && (prefer_writeback || read_empty);
    assign start_read = (send_state == SEND_IDLE) && !read_empty && (available != 6'd0)
                        && !(prefer_writeback && !writeback_empty);

    assign header_entry = start_read ? read_head : writeback_head;
    assign read_pop = start_read;

    assign victim_read_request = start_writeback || ((send_state == SEND_DATA) && (flit == 3'd2));
    assign victim_read_line = 5'(writeback_head);
    assign victim_read_beat = (send_state == SEND_DATA);
    assign unpack_load = (send_state == SEND_HEADER) || ((send_state == SEND_DATA) && (flit == 3'd3));

    always_comb begin
        load = 1'b0;
        load_last = 1'b1;
        load_data = {1'b0, 18'd0, 5'(read_head), header_line};
        if (start_read) begin
            load = 1'b1;
        end else if (send_state == SEND_HEADER) begin
            load = 1'b1;
            load_last = 1'b0;
            load_data = {1'b1, 23'd0, header_victim_line};
        end else if (send_state == SEND_DATA) begin
            load = 1'b1;
            load_last = (flit == 3'd7);
            load_data = unpack[64*flit[1:0] +: 64];
        end
    end

    assign writeback_done = (send_state == SEND_DATA) && (flit == 3'd7);
    assign writeback_entry = writeback_head;
    assign writeback_pop = writeback_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_state <= SEND_IDLE;
            flit <= '0;
            prefer_writeback <= 1'b0;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    if (start_writeback) begin
                        send_state <= SEND_HEADER;
                        prefer_writeback <= 1'b0;
                    end else if (start_read) begin
                        prefer_writeback <= 1'b1;
                    end
                end
                SEND_HEADER: begin
                    send_state <= SEND_DATA;
                    flit <= '0;
                end
                default: begin
                    flit <= flit + 1'b1;
                    if (flit == 3'd7) begin
                        send_state <= SEND_IDLE;
                    end
                end
            endcase
        end
    end

    clock_gate u_unpack_gate (
        .clk         (clk),
        .enable      (unpack_load),
        .test_enable (scan_en),
        .gated_clk   (unpack_clk)
    );

    always_ff @(posedge unpack_clk) begin
        unpack <= victim_read_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss_req_valid <= 1'b0;
            miss_req_last <= 1'b0;
            miss_req_data <= '0;
        end else begin
            miss_req_valid <= load;
            if (load) begin
                miss_req_last <= load_last;
                miss_req_data <= load_data;
            end
        end
    end

    // RECEIVER
    // Fill flits are packed into two alternating beat registers, so every flit is taken on arrival.
    // A fill has two beats, so the first register always holds beat 0 and the second beat 1.
    logic        input_valid;
    logic [63:0] input_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= miss_rsp_valid;
        end
        input_data <= miss_rsp_data;
    end

    logic                  receive_header;
    logic [3:0]            receive_count;
    logic [ENTRY_BITS-1:0] receive_entry;
    logic                  pack_active;
    logic                  pack_drain;
    logic [1:0]            pack_full;
    logic [ENTRY_BITS-1:0] pack_entry [2];
    logic [255:0]          pack_data [2];
    logic                  data_flit;
    logic                  beat_complete;

    assign receive_header = (receive_count == 4'd0);
    assign data_flit = input_valid && !receive_header;
    assign beat_complete = data_flit && (receive_count[1:0] == 2'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            receive_count <= '0;
            pack_active <= 1'b0;
            pack_drain <= 1'b0;
            pack_full <= 2'b00;
        end else begin
            if (input_valid) begin
                receive_count <= (receive_count == 4'd8) ? 4'd0 : receive_count + 1'b1;
            end
            if (beat_complete) begin
                pack_active <= !pack_active;
            end
            if (fill_write_grant) begin
                pack_drain <= !pack_drain;
            end
            pack_full <= (pack_full & ~(fill_write_grant ? (pack_drain ? 2'b10 : 2'b01) : 2'b00))
                         | (beat_complete ? (pack_active ? 2'b10 : 2'b01) : 2'b00);
        end
    end

    always_ff @(posedge clk) begin
        if (input_valid && receive_header) begin
            receive_entry <= input_data[40 +: ENTRY_BITS];
        end
        for (int pack = 0; pack < 2; pack++) begin
            if (beat_complete && (pack_active == 1'(pack))) begin
                pack_entry[pack] <= receive_entry;
            end
        end
    end

    for (genvar pack = 0; pack < 2; pack++) begin : g_pack
        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            logic slot_clk;
            logic [63:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (data_flit && (pack_active == 1'(pack)) && (receive_count[1:0] == 2'(slot + 1))),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                word <= input_data;
            end

            assign pack_data[pack][64*slot +: 64] = word;
        end
    end

    assign fill_write_request = pack_full[pack_drain];
    assign fill_write_line = 5'(pack_entry[pack_drain]);
    assign fill_write_beat = pack_drain;
    assign fill_write_data = pack_data[pack_drain];
    assign fill_done = fill_write_grant && pack_drain;
    assign fill_entry = pack_entry[pack_drain];

    credit_return #(
        .DEPTH (FILL_CREDITS)
    ) u_fill_credit (
        .clk          (clk),
        .rst_n        (rst_n),
        .open         (ready),
        .sender_ready (1'b1),
        .freed        (2'(input_valid)),
        .credit       (miss_rsp_credit)
    );

    assign idle = !input_valid && read_empty && writeback_empty && (send_state == SEND_IDLE) && receive_header && (pack_full == 2'b00);

endmodule
