// HBM3 request scheduler: one queue in decision order, the speculative read path and read tags.
module hbm_scheduler #(
    parameter  int MISS_ENTRIES = 16,
    localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // HBM3 REQUEST LINK
    output logic                  hbm_req_sender_ready,
    output logic                  hbm_req_valid,
    output logic                  hbm_req_write,
    output logic                  hbm_req_last,
    output logic [24:0]           hbm_req_addr,
    output logic [7:0]            hbm_req_tag,
    output logic [255:0]          hbm_req_data,
    input  logic                  hbm_req_credit,

    // PIPELINE PUSH
    input  logic                  push_valid,
    input  logic [2:0]            push_kind,
    input  logic [24:0]           push_address,
    input  logic [7:0]            push_info,
    input  logic [4:0]            push_line,
    input  logic                  push_flag,
    input  logic [1:0]            schedule_reserved,
    output logic                  schedule_room,

    // SPECULATIVE READ
    output logic                  spec_ready,
    input  logic                  spec_load,
    input  logic                  spec_fire,
    input  logic [24:0]           spec_address,
    input  logic [7:0]            spec_id,
    input  logic                  spec_reissue,
    input  logic                  reissue_possible,
    input  logic                  spec_release,
    input  logic [24:0]           reissue_address,

    // METADATA
    input  logic                  writeback_needed,
    input  logic [24:0]           writeback_address,
    input  logic [24:0]           fetch_address,
    output logic                  readout_start,
    input  logic [255:0]          readout_data,

    // INSTALLS AND MERGED WRITES
    input  logic                  install_request,
    input  logic [24:0]           install_address,
    input  logic [ENTRY_BITS-1:0] install_entry,
    input  logic [4:0]            install_line,
    output logic                  install_accept,
    output logic                  install_read_done,
    output logic [ENTRY_BITS-1:0] install_done_entry,
    output logic                  move_done,
    output logic [ENTRY_BITS-1:0] move_entry,

    // METADATA CLEAR
    input  logic                  clear_request,
    input  logic [24:0]           clear_address,
    output logic                  clear_accept,
    output logic                  clear_write_done,

    // MESH WRITE DATA
    input  logic [255:0]          write_data,
    input  logic                  write_data_pair,
    output logic                  write_data_pop,

    // FILL BUFFER
    output logic                  fill_request,
    output logic                  fill_write,
    output logic [4:0]            fill_line,
    output logic [255:0]          fill_write_data,
    input  logic                  fill_grant,
    input  logic [255:0]          fill_read_data,

    // READ TAGS
    input  logic [4:0]            response_index,
    output logic [7:0]            response_id,
    input  logic                  tag_release,
    input  logic [4:0]            tag_release_index,

    output logic                  idle
);

    localparam int DEPTH = 8;
    localparam int ENTRY_WIDTH = 42;

    localparam logic [2:0] KIND_READ = 3'd0;
    localparam logic [2:0] KIND_WRITE = 3'd1;
    localparam logic [2:0] KIND_VICTIM_READ = 3'd2;
    localparam logic [2:0] KIND_MOVE = 3'd3;
    localparam logic [2:0] KIND_METADATA = 3'd4;
    localparam logic [2:0] KIND_INSTALL = 3'd5;
    localparam logic [2:0] KIND_ZERO = 3'd6;

    localparam logic [1:0] TAG_MESH = 2'b00;
    localparam logic [1:0] TAG_VICTIM = 2'b01;
    localparam logic [1:0] TAG_METADATA = 2'b10;

    typedef enum logic [3:0] {
        STEP_IDLE,
        STEP_WRITE_VICTIM_SENT,
        STEP_WRITE_BEAT1,
        STEP_MOVE_BEAT1,
        STEP_INSTALL_BEAT0,
        STEP_INSTALL_BEAT1,
        STEP_READOUT_BEAT0,
        STEP_READOUT_BEAT1,
        STEP_FETCH,
        STEP_ZERO_BEAT1
    } step_t;

    // QUEUE
    logic                   queue_push;
    logic [ENTRY_WIDTH-1:0] queue_push_entry;
    logic                   queue_pop;
    logic [ENTRY_WIDTH-1:0] queue_head;
    logic                   queue_empty;
    logic [3:0]             occupancy;
    logic [4:0]             committed;
    logic                   side_room;

    // PUSH REGISTER
    // Decisions of the update stage enter the queue one cycle later, so its logic stays off the queue.
    logic                   decided_valid;
    logic [ENTRY_WIDTH-1:0] decided_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decided_valid <= 1'b0;
        end else begin
            decided_valid <= push_valid;
        end
        decided_entry <= {push_kind, push_address, push_info, push_line, push_flag};
    end

    // Every pipeline request in the check and update stages and the push register holds one queue slot.
    assign committed = 5'(occupancy) + 5'(schedule_reserved) + 5'(decided_valid);
    assign schedule_room = (committed <= 5'(DEPTH - 2));
    assign side_room = (committed <= 5'(DEPTH - 1));
    assign install_accept = install_request && !decided_valid && side_room;
    assign clear_accept = clear_request && !decided_valid && !install_request && side_room;
    assign queue_push = decided_valid || install_accept || clear_accept;

    always_comb begin
        if (decided_valid) begin
            queue_push_entry = decided_entry;
        end else if (install_accept) begin
            queue_push_entry = {KIND_INSTALL, install_address, 8'(install_entry), install_line, 1'b0};
        end else begin
            queue_push_entry = {KIND_ZERO, clear_address, 8'd0, 5'd0, 1'b0};
        end
    end

    data_fifo #(
        .WIDTH (ENTRY_WIDTH),
        .DEPTH (DEPTH)
    ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (queue_push),
        .push_data    (queue_push_entry),
        .pop          (queue_pop),
        .head_data    (queue_head),
        .empty        (queue_empty),
        .second_valid (),
        .full         ()
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= '0;
        end else begin
            occupancy <= occupancy + 4'(queue_push) - 4'(queue_pop);
        end
    end

    logic [2:0]  head_kind;
    logic [24:0] head_address;
    logic [7:0]  head_info;
    logic [4:0]  head_line;
    logic        head_flag;

    assign {head_kind, head_address, head_info, head_line, head_flag} = queue_head;

    // CREDITS
    logic [5:0] credits;
    logic [5:0] available;

    credit_counter #(
        .WIDTH (6)
    ) u_credits (
        .clk           (clk),
        .rst_n         (rst_n),
        .credit_return (hbm_req_credit),
        .spend         (2'(hbm_req_valid)),
        .credits       (credits)
    );

    // Credits left once the flit now on the pins is counted.
    assign available = credits - 6'(hbm_req_valid);

    // READ TAGS
    logic [31:0] tag_used;
    logic [4:0]  free_tag;
    logic        tag_available;
    logic [7:0]  mesh_id [32];
    logic [4:0]  spec_tag;
    logic        tag_allocate;
    logic [7:0]  tag_allocate_id;

    always_comb begin
        free_tag = 5'd0;
        for (int tag = 31; tag >= 0; tag--) begin
            if (!tag_used[tag]) begin
                free_tag = 5'(tag);
            end
        end
    end

    assign tag_available = !(&tag_used);
    assign response_id = mesh_id[response_index];

    // OPERATION
    step_t                 step;
    step_t                 next_step;
    logic                  load;
    logic                  load_write;
    logic                  load_last;
    logic [24:0]           load_address;
    logic [7:0]            load_tag;
    logic                  load_data;
    logic [255:0]          load_data_value;
    logic [ENTRY_BITS-1:0] operation_entry;
    logic [24:0]           operation_address;
    logic                  start_allowed;

    // A reissue owns the output register in its cycle. The queue waits whenever one may come,
    // because waiting for the decision itself would put the update stage in front of the macro pins.
    assign start_allowed = (step == STEP_IDLE) && !queue_empty && !reissue_possible;
    assign spec_ready = (step == STEP_IDLE) && queue_empty && !decided_valid && tag_available && (available != 6'd0);

    always_comb begin
        next_step = step;
        queue_pop = 1'b0;
        load = 1'b0;
        load_write = 1'b0;
        load_last = 1'b1;
        load_address = head_address;
        load_tag = {TAG_MESH, 1'b0, free_tag};
        load_data = 1'b0;
        load_data_value = write_data;
        write_data_pop = 1'b0;
        readout_start = 1'b0;
        fill_request = 1'b0;
        fill_write = 1'b0;
        tag_allocate = 1'b0;
        tag_allocate_id = head_info;
        install_read_done = 1'b0;
        move_done = 1'b0;
        clear_write_done = 1'b0;

        if (spec_load) begin
            load = 1'b1;
            load_address = spec_address;
            tag_allocate = 1'b1;
            tag_allocate_id = spec_id;
        end else if (spec_reissue) begin
            load = 1'b1;
            load_address = reissue_address;
            load_tag = {TAG_MESH, 1'b0, spec_tag};
        end

        case (step)
            STEP_IDLE: begin
                if (start_allowed) begin
                    case (head_kind)
                        KIND_READ: begin
                            if ((available != 6'd0) && tag_available) begin
                                load = 1'b1;
                                tag_allocate = 1'b1;
                                queue_pop = 1'b1;
                            end
                        end
                        KIND_VICTIM_READ: begin
                            if (available != 6'd0) begin
                                load = 1'b1;
                                load_tag = {TAG_VICTIM, 1'b0, head_info[4:0]};
                                queue_pop = 1'b1;
                            end
                        end
                        KIND_WRITE: begin
                            if (head_flag && (available != 6'd0)) begin
                                load = 1'b1;
                                load_tag = {TAG_VICTIM, 1'b0, head_info[4:0]};
                                next_step = STEP_WRITE_VICTIM_SENT;
                            end else if (!head_flag && write_data_pair && (available >= 6'd2)) begin
                                load = 1'b1;
                                load_write = 1'b1;
                                load_last = 1'b0;
                                load_data = 1'b1;
                                write_data_pop = 1'b1;
                                queue_pop = 1'b1;
                                next_step = STEP_WRITE_BEAT1;
                            end
                        end
                        KIND_MOVE: begin
                            fill_request = write_data_pair;
                            fill_write = 1'b1;
                            if (fill_grant) begin
                                write_data_pop = 1'b1;
                                queue_pop = 1'b1;
                                next_step = STEP_MOVE_BEAT1;
                            end
                        end
                        KIND_INSTALL: begin
                            fill_request = available >= 6'd2;
                            if (fill_request && fill_grant) begin
                                queue_pop = 1'b1;
                                next_step = STEP_INSTALL_BEAT0;
                            end
                        end
                        KIND_METADATA: begin
                            if (writeback_needed && (available >= 6'd2)) begin
                                readout_start = 1'b1;
                                queue_pop = 1'b1;
                                next_step = STEP_READOUT_BEAT0;
                            end else if (!writeback_needed) begin
                                queue_pop = 1'b1;
                                next_step = STEP_FETCH;
                            end
                        end
                        default: begin
                            if (available >= 6'd2) begin
                                load = 1'b1;
                                load_write = 1'b1;
                                load_last = 1'b0;
                                load_data = 1'b1;
                                load_data_value = '0;
                                queue_pop = 1'b1;
                                next_step = STEP_ZERO_BEAT1;
                            end
                        end
                    endcase
                end
            end
            STEP_WRITE_VICTIM_SENT: begin
                if (write_data_pair && (available >= 6'd2)) begin
                    load = 1'b1;
                    load_write = 1'b1;
                    load_last = 1'b0;
                    load_data = 1'b1;
                    write_data_pop = 1'b1;
                    queue_pop = 1'b1;
                    next_step = STEP_WRITE_BEAT1;
                end
            end
            STEP_WRITE_BEAT1: begin
                load = 1'b1;
                load_write = 1'b1;
                load_address = hbm_req_addr;
                load_data = 1'b1;
                write_data_pop = 1'b1;
                next_step = STEP_IDLE;
            end
            STEP_MOVE_BEAT1: begin
                write_data_pop = 1'b1;
                move_done = 1'b1;
                next_step = STEP_IDLE;
            end
            STEP_INSTALL_BEAT0: begin
                load = 1'b1;
                load_write = 1'b1;
                load_last = 1'b0;
                load_address = operation_address;
                load_data = 1'b1;
                load_data_value = fill_read_data;
                install_read_done = 1'b1;
                next_step = STEP_INSTALL_BEAT1;
            end
            STEP_INSTALL_BEAT1: begin
                load = 1'b1;
                load_write = 1'b1;
                load_address = hbm_req_addr;
                load_data = 1'b1;
                load_data_value = fill_read_data;
                next_step = STEP_IDLE;
            end
            STEP_READOUT_BEAT0: begin
                load = 1'b1;
                load_write = 1'b1;
                load_last = 1'b0;
                load_address = writeback_address;
                load_data = 1'b1;
                load_data_value = readout_data;
                next_step = STEP_READOUT_BEAT1;
            end
            STEP_READOUT_BEAT1: begin
                load = 1'b1;
                load_write = 1'b1;
                load_address = writeback_address;
                load_data = 1'b1;
                load_data_value = readout_data;
                next_step = STEP_FETCH;
            end
            STEP_FETCH: begin
                if (available != 6'd0) begin
                    load = 1'b1;
                    load_address = fetch_address;
                    load_tag = {TAG_METADATA, 6'd0};
                    next_step = STEP_IDLE;
                end
            end
            default: begin
                load = 1'b1;
                load_write = 1'b1;
                load_address = hbm_req_addr;
                load_data = 1'b1;
                load_data_value = '0;
                clear_write_done = 1'b1;
                next_step = STEP_IDLE;
            end
        endcase
    end

    assign fill_line = head_line;
    assign fill_write_data = write_data;
    assign move_entry = operation_entry;
    assign install_done_entry = operation_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
        end else begin
            step <= next_step;
        end
        if (queue_pop) begin
            operation_entry <= head_info[ENTRY_BITS-1:0];
            operation_address <= head_address;
        end
    end

    // TAG POOL
    logic [31:0] tag_set;
    logic [31:0] tag_clear;

    assign tag_set = tag_allocate ? (32'd1 << free_tag) : 32'd0;
    assign tag_clear = (spec_release ? (32'd1 << spec_tag) : 32'd0)
                       | (tag_release ? (32'd1 << tag_release_index) : 32'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_used <= '0;
        end else begin
            tag_used <= (tag_used & ~tag_clear) | tag_set;
        end
    end

    always_ff @(posedge clk) begin
        for (int tag = 0; tag < 32; tag++) begin
            if (tag_allocate && (free_tag == 5'(tag))) begin
                mesh_id[tag] <= tag_allocate_id;
            end
        end
        if (spec_load) begin
            spec_tag <= free_tag;
        end
    end

    // OUTPUT REGISTER
    logic data_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hbm_req_sender_ready <= 1'b0;
            hbm_req_valid <= 1'b0;
            hbm_req_write <= 1'b0;
            hbm_req_last <= 1'b0;
            hbm_req_addr <= '0;
            hbm_req_tag <= '0;
        end else begin
            hbm_req_sender_ready <= 1'b1;
            hbm_req_valid <= load && (!spec_load || spec_fire);
            if (load) begin
                hbm_req_write <= load_write;
                hbm_req_last <= load_last;
                hbm_req_addr <= load_address;
                hbm_req_tag <= load_tag;
            end
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load_data),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        hbm_req_data <= load_data_value;
    end

    assign idle = !decided_valid && queue_empty && (step == STEP_IDLE) && !hbm_req_valid && !(|tag_used);

endmodule
