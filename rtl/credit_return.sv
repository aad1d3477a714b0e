// Receiver side of a credited link: initial grant and one credit pulse per freed slot.
module credit_return #(
    parameter int DEPTH = 8
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       open,           // receiver initialized and willing to grant
    input  logic       sender_ready,
    input  logic [1:0] freed,          // slots freed this cycle
    output logic       credit
);

    localparam int OWED_BITS = $clog2(DEPTH + 1) + 1;

    logic [OWED_BITS-1:0] owed;
    logic [OWED_BITS-1:0] owed_kept;
    logic                 granted;
    logic                 send;

    // The partner's sender_ready arrives late, so it only selects between two sums.
    assign owed_kept = owed + ((open && !granted) ? OWED_BITS'(DEPTH) : '0) + OWED_BITS'(freed);
    assign send = (owed != '0) && sender_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= '0;
            granted <= 1'b0;
            credit <= 1'b0;
        end else begin
            owed <= send ? owed_kept - 1'b1 : owed_kept;
            granted <= granted || open;
            credit <= send;
        end
    end

endmodule
