// HBM3 response queue and dispatch, and the mesh response link.
module response_router (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         ready,

    // MESH RESPONSE LINK
    output logic         mesh_rsp_sender_ready,
    output logic         mesh_rsp_valid,
    output logic         mesh_rsp_write,
    output logic         mesh_rsp_last,
    output logic [7:0]   mesh_rsp_id,
    output logic [255:0] mesh_rsp_data,
    input  logic         mesh_rsp_credit,

    // HBM3 RESPONSE LINK
    input  logic         hbm_rsp_sender_ready,
    input  logic         hbm_rsp_valid,
    input  logic [7:0]   hbm_rsp_tag,
    input  logic         hbm_rsp_last,
    input  logic [255:0] hbm_rsp_data,
    output logic         hbm_rsp_credit,

    // WRITE ACKNOWLEDGEMENTS
    input  logic         ack_push,
    input  logic [7:0]   ack_id,
    input  logic [1:0]   schedule_reserved,
    output logic         ack_room,

    // READ TAGS
    output logic [4:0]   response_index,
    input  logic [7:0]   response_id,
    output logic         tag_release,
    output logic [4:0]   tag_release_index,

    // MERGED READS
    input  logic         serve_valid,
    input  logic [4:0]   serve_line,
    input  logic [7:0]   serve_id,
    output logic         serve_start,
    output logic         fill_request,
    output logic [4:0]   fill_line,
    input  logic         fill_grant,
    input  logic [255:0] fill_read_data,

    // VICTIM DATA
    output logic         victim_write_request,
    output logic [4:0]   victim_line,
    output logic         victim_beat,
    output logic [255:0] victim_data,
    input  logic         victim_write_grant,

    // METADATA INSTALL
    output logic         install_valid,
    output logic         install_half,
    output logic [225:0] install_records,

    output logic         idle
);

    localparam int DEPTH = 8;          // flit credits granted to the controller
    localparam int ACK_DEPTH = 4;

    // INPUT REGISTER
    logic         input_valid;
    logic [8:0]   input_control;
    logic [255:0] input_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= hbm_rsp_valid;
        end
        input_control <= {hbm_rsp_last, hbm_rsp_tag};
        input_data <= hbm_rsp_data;
    end

    // HBM3 RESPONSE QUEUE
    logic         response_empty;
    logic         response_second;
    logic         response_pop;
    logic [264:0] response_head;
    logic [255:0] head_data;
    logic [7:0]   head_tag;
    logic         head_last;
    logic         head_mesh;

    data_fifo #(
        .WIDTH (265),
        .DEPTH (DEPTH)
    ) u_response_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (input_valid),
        .push_data    ({input_control, input_data}),
        .pop          (response_pop),
        .head_data    (response_head),
        .empty        (response_empty),
        .second_valid (response_second),
        .full         ()
    );

    assign {head_last, head_tag, head_data} = response_head;

    credit_return #(
        .DEPTH (DEPTH)
    ) u_response_credit (
        .clk          (clk),
        .rst_n        (rst_n),
        .open         (ready),
        .sender_ready (hbm_rsp_sender_ready),
        .freed        (2'(response_pop)),
        .credit       (hbm_rsp_credit)
    );

    // DISPATCH
    // Victim and metadata beats leave the queue on their own, read data for the mesh as whole responses.
    logic mesh_pop;

    assign head_mesh = !response_empty && (head_tag[7:6] == 2'b00);
    assign victim_write_request = !response_empty && (head_tag[7:6] == 2'b01);
    assign victim_line = head_tag[4:0];
    assign victim_beat = head_last;
    assign victim_data = head_data;
    assign install_valid = !response_empty && head_tag[7];
    assign install_half = head_last;
    assign install_records = {head_data[240:128], head_data[112:0]};
    assign response_pop = mesh_pop || (victim_write_request && victim_write_grant) || install_valid;
    assign response_index = head_tag[4:0];

    // ACKNOWLEDGEMENT QUEUE
    logic       ack_pop;
    logic [7:0] ack_head;
    logic       ack_empty;
    logic [2:0] ack_count;

    sync_fifo #(
        .WIDTH (8),
        .DEPTH (ACK_DEPTH)
    ) u_ack_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (ack_push),
        .push_data (ack_id),
        .pop       (ack_pop),
        .head_data (ack_head),
        .empty     (ack_empty),
        .full      ()
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_count <= '0;
        end else begin
            ack_count <= ack_count + 3'(ack_push) - 3'(ack_pop);
        end
    end

    // Writes in the check and update stages each hold a slot.
    assign ack_room = (ack_count + 3'(schedule_reserved)) < 3'(ACK_DEPTH);

    // MESH CREDITS
    logic [5:0] credits;
    logic [5:0] available;

    credit_counter #(
        .WIDTH (6)
    ) u_credits (
        .clk           (clk),
        .rst_n         (rst_n),
        .credit_return (mesh_rsp_credit),
        .spend         (2'(mesh_rsp_valid)),
        .credits       (credits)
    );

    assign available = credits - 6'(mesh_rsp_valid);

    // ARBITRATION
    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_HIT_BEAT1,
        STATE_SERVE_BEAT0,
        STATE_SERVE_BEAT1
    } state_t;

    state_t       state;
    state_t       next_state;
    logic [1:0]   turn;             // 0 read data, 1 merged read, 2 acknowledgement first
    logic [1:0]   next_turn;
    logic         hit_ready;
    logic         serve_ready;
    logic         ack_ready;
    logic         grant_hit;
    logic         grant_serve;
    logic         grant_ack;
    logic         load;
    logic         load_write;
    logic         load_last;
    logic [7:0]   load_id;
    logic [255:0] load_data;
    logic [7:0]   held_id;

    // Read data leaves for the mesh only once both beats are in, since the controller may enter
    // its reset between them while the mesh stop is still running.
    assign hit_ready = head_mesh && (response_second || input_valid) && (available >= 6'd2);
    assign serve_ready = serve_valid && (available >= 6'd2);
    assign ack_ready = !ack_empty && (available != 6'd0);

    always_comb begin
        grant_hit = 1'b0;
        grant_serve = 1'b0;
        grant_ack = 1'b0;
        if (state == STATE_IDLE) begin
            case (turn)
                2'd0: begin
                    grant_hit = hit_ready;
                    grant_serve = !hit_ready && serve_ready;
                    grant_ack = !hit_ready && !serve_ready && ack_ready;
                end
                2'd1: begin
                    grant_serve = serve_ready;
                    grant_ack = !serve_ready && ack_ready;
                    grant_hit = !serve_ready && !ack_ready && hit_ready;
                end
                default: begin
                    grant_ack = ack_ready;
                    grant_hit = !ack_ready && hit_ready;
                    grant_serve = !ack_ready && !hit_ready && serve_ready;
                end
            endcase
        end
    end

    assign fill_request = grant_serve;
    assign fill_line = serve_line;
    assign serve_start = grant_serve && fill_grant;

    always_comb begin
        next_state = state;
        next_turn = turn;
        load = 1'b0;
        load_write = 1'b0;
        load_last = 1'b1;
        load_id = held_id;
        load_data = head_data;
        mesh_pop = 1'b0;
        ack_pop = 1'b0;
        tag_release = 1'b0;
        case (state)
            STATE_IDLE: begin
                if (grant_hit) begin
                    load = 1'b1;
                    load_last = 1'b0;
                    load_id = response_id;
                    mesh_pop = 1'b1;
                    next_turn = 2'd1;
                    next_state = STATE_HIT_BEAT1;
                end else if (serve_start) begin
                    next_turn = 2'd2;
                    next_state = STATE_SERVE_BEAT0;
                end else if (grant_ack) begin
                    load = 1'b1;
                    load_write = 1'b1;
                    load_id = ack_head;
                    load_data = '0;
                    ack_pop = 1'b1;
                    next_turn = 2'd0;
                end
            end
            STATE_HIT_BEAT1: begin
                load = 1'b1;
                mesh_pop = 1'b1;
                tag_release = 1'b1;
                next_state = STATE_IDLE;
            end
            STATE_SERVE_BEAT0: begin
                load = 1'b1;
                load_last = 1'b0;
                load_data = fill_read_data;
                next_state = STATE_SERVE_BEAT1;
            end
            default: begin
                load = 1'b1;
                load_data = fill_read_data;
                next_state = STATE_IDLE;
            end
        endcase
    end

    assign tag_release_index = head_tag[4:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            turn <= 2'd0;
        end else begin
            state <= next_state;
            turn <= next_turn;
        end
        if (grant_hit) begin
            held_id <= response_id;
        end else if (serve_start) begin
            held_id <= serve_id;
        end
    end

    // OUTPUT REGISTER
    logic data_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mesh_rsp_sender_ready <= 1'b0;
            mesh_rsp_valid <= 1'b0;
            mesh_rsp_write <= 1'b0;
            mesh_rsp_last <= 1'b0;
            mesh_rsp_id <= '0;
        end else begin
            mesh_rsp_sender_ready <= 1'b1;
            mesh_rsp_valid <= load;
            if (load) begin
                mesh_rsp_write <= load_write;
                mesh_rsp_last <= load_last;
                mesh_rsp_id <= load_id;
            end
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        mesh_rsp_data <= load_data;
    end

    assign idle = !input_valid && response_empty && ack_empty && (state == STATE_IDLE);

endmodule
