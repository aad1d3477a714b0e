// First-in first-out queue of wide words with one clock gate per entry.
module data_fifo #(
    parameter int WIDTH = 256,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head_data,
    output logic             empty,
    output logic             second_valid,   // an entry behind the head
    output logic             full
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [DEPTH-1:0]        entry_clk;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   count;
    logic                    do_push;
    logic                    do_pop;

    assign do_push = push && !full;
    assign do_pop = pop && !empty;
    assign empty = (count == '0);
    assign full = (count == (POINTER_BITS + 1)'(DEPTH));
    assign second_valid = (count > (POINTER_BITS + 1)'(1));
    assign head_data = storage[read_pointer];

    // POINTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else begin
            if (do_push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (do_pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            if (do_push && !do_pop) begin
                count <= count + 1'b1;
            end else if (do_pop && !do_push) begin
                count <= count - 1'b1;
            end
        end
    end

    // STORAGE
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        clock_gate u_gate (
            .clk         (clk),
            .enable      (do_push && (write_pointer == POINTER_BITS'(entry))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        logic [WIDTH-1:0] word;

        always_ff @(posedge entry_clk[entry]) begin
            word <= push_data;
        end

        assign storage[entry] = word;
    end

endmodule
