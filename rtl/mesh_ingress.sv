// Mesh request receiver: request queue with replay, write-data queue and request credits.
module mesh_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         enabled,

    // MESH REQUEST LINK
    input  logic         mesh_req_sender_ready,
    input  logic         mesh_req_valid,
    input  logic         mesh_req_write,
    input  logic         mesh_req_last,
    input  logic [7:0]   mesh_req_id,
    input  logic [39:0]  mesh_req_addr,
    input  logic [255:0] mesh_req_data,
    output logic         mesh_req_credit,

    // LOOKUP
    output logic         lookup_available,
    output logic         lookup_write,
    output logic [7:0]   lookup_id,
    output logic [39:0]  lookup_addr,
    input  logic         lookup_take,
    input  logic         request_commit,
    input  logic         request_replay,

    // WRITE DATA
    output logic [255:0] write_data,
    output logic         write_data_pair,
    input  logic         write_data_pop,

    output logic         empty
);

    localparam int DEPTH = 8;          // flit credits granted to the mesh
    localparam int HEADER_BITS = 49;

    // INPUT REGISTER
    logic         input_valid;
    logic         input_write;
    logic         input_last;
    logic [7:0]   input_id;
    logic [39:0]  input_addr;
    logic [255:0] input_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= mesh_req_valid;
        end
    end

    // The input register loads every cycle, because a gate enabled straight from the pins
    // would see valid one phase later than the flops do.
    always_ff @(posedge clk) begin
        input_write <= mesh_req_write;
        input_last <= mesh_req_last;
        input_id <= mesh_req_id;
        input_addr <= mesh_req_addr;
        input_data <= mesh_req_data;
    end

    // REQUEST QUEUE
    // A read is one flit and a write keeps its header from beat 0 only.
    logic [HEADER_BITS-1:0] header [DEPTH];
    logic [DEPTH-1:0]       header_clk;
    logic [3:0]             head_pointer;      // oldest request not yet committed
    logic [3:0]             lookup_pointer;    // next request to look up
    logic [3:0]             tail_pointer;
    logic                   header_push;
    logic                   queued;
    logic                   data_push;
    logic                   data_empty;
    logic [HEADER_BITS-1:0] lookup_header;
    logic                   head_write;
    logic [1:0]             freed;

    assign header_push = input_valid && !(input_write && input_last);

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_header
        logic [HEADER_BITS-1:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (header_push && (tail_pointer[2:0] == 3'(entry))),
            .test_enable (scan_en),
            .gated_clk   (header_clk[entry])
        );

        always_ff @(posedge header_clk[entry]) begin
            word <= {input_write, input_id, input_addr};
        end

        assign header[entry] = word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_pointer <= '0;
            lookup_pointer <= '0;
            tail_pointer <= '0;
        end else begin
            if (header_push) begin
                tail_pointer <= tail_pointer + 1'b1;
            end
            if (request_commit) begin
                head_pointer <= head_pointer + 1'b1;
            end
            if (request_replay) begin
                lookup_pointer <= head_pointer;
            end else if (lookup_take) begin
                lookup_pointer <= lookup_pointer + 1'b1;
            end
        end
    end

    // With nothing queued ahead of it, a request is looked up straight from the input register.
    assign queued = (lookup_pointer != tail_pointer);
    assign lookup_available = queued || header_push;
    assign lookup_header = queued ? header[lookup_pointer[2:0]] : {input_write, input_id, input_addr};
    assign lookup_write = lookup_header[48];
    assign lookup_id = lookup_header[47:40];
    assign lookup_addr = lookup_header[39:0];
    assign head_write = header[head_pointer[2:0]][48];

    // WRITE DATA QUEUE
    assign data_push = input_valid && input_write;

    data_fifo #(
        .WIDTH (256),
        .DEPTH (DEPTH)
    ) u_data (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (data_push),
        .push_data    (input_data),
        .pop          (write_data_pop),
        .head_data    (write_data),
        .empty        (data_empty),
        .second_valid (write_data_pair),
        .full         ()
    );

    // CREDITS
    // A read frees its flit when it commits, a write frees one flit per data beat sent on.
    assign freed = 2'(request_commit && !head_write) + 2'(write_data_pop);

    credit_return #(
        .DEPTH (DEPTH)
    ) u_credit (
        .clk          (clk),
        .rst_n        (rst_n),
        .open         (enabled),
        .sender_ready (mesh_req_sender_ready),
        .freed        (freed),
        .credit       (mesh_req_credit)
    );

    assign empty = !input_valid && (head_pointer == tail_pointer) && data_empty;

endmodule
