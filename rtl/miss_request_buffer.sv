// Nine-flit buffer for one slice's miss requests at the crossbar, with the credit return.
module miss_request_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // LINK
    input  logic         flit_valid,
    input  logic [63:0]  flit_data,
    output logic         credit,

    // HEAD MESSAGE
    output logic         head_ready,        // the whole message has arrived
    output logic         head_writeback,
    output logic [44:0]  head_header,       // read tag and line address
    output logic [511:0] writeback_line,
    input  logic         pop_read,
    input  logic         release_writeback
);

    localparam int DEPTH = 9;

    wire  [63:0] stored [DEPTH];
    logic [8:0]  write_slot;       // one-hot
    logic [8:0]  read_slot;        // one-hot
    wire  [45:0] head_term [DEPTH];
    logic [45:0] head;
    logic [3:0]  count;
    logic [3:0]  count_next;
    logic [3:0]  pending_credits;
    logic [3:0]  freed;

    // STORAGE
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clk;
        logic [63:0] flit;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (flit_valid && write_slot[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            flit <= flit_data;
        end

        assign stored[entry] = flit;
        assign head_term[entry] = read_slot[entry] ? {flit[63], flit[44:0]} : 46'd0;
    end

    // HEAD
    always_comb begin
        head = 46'd0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            head = head | head_term[entry];
        end
    end

    assign head_writeback = head[45];
    assign head_header = head[44:0];

    // A write-back needs all nine credits, so it always arrives into an empty buffer and fills entries 0 to 8
    assign head_ready = (count != 4'd0) && (!head_writeback || count == 4'(DEPTH));

    for (genvar flit = 0; flit < 8; flit++) begin : g_line
        assign writeback_line[64*flit +: 64] = stored[flit + 1];
    end

    // POINTERS
    always_comb begin
        count_next = count;
        if (release_writeback) begin
            count_next = 4'd0;
        end else if (flit_valid && !pop_read) begin
            count_next = count + 4'd1;
        end else if (pop_read && !flit_valid) begin
            count_next = count - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 9'd1;
            read_slot <= 9'd1;
            count <= 4'd0;
        end else begin
            count <= count_next;
            if (count_next == 4'd0) begin
                write_slot <= 9'd1;
                read_slot <= 9'd1;
            end else begin
                if (flit_valid) begin
                    write_slot <= {write_slot[DEPTH - 2:0], write_slot[DEPTH - 1]};
                end
                if (pop_read) begin
                    read_slot <= {read_slot[DEPTH - 2:0], read_slot[DEPTH - 1]};
                end
            end
        end
    end

    // CREDIT RETURN
    always_comb begin
        freed = 4'd0;
        if (release_writeback) begin
            freed = 4'(DEPTH);
        end else if (pop_read) begin
            freed = 4'd1;
        end
    end

    // The reset value grants the slice its nine initial credits, one a cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_credits <= 4'(DEPTH);
            credit <= 1'b0;
        end else begin
            credit <= pending_credits != 4'd0;
            pending_credits <= pending_credits - 4'(pending_credits != 4'd0) + freed;
        end
    end

endmodule
