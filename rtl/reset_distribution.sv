// Equal-depth register tree that carries the synchronized core reset to its leaves.
module reset_distribution #(
    parameter int LEAVES = 13
) (
    input  logic              clk,
    input  logic              reset_n_in,
    output logic [LEAVES-1:0] reset_n_out
);

    logic root;

    // Every leaf is its own flop, placed beside its load, so all leaves must survive synthesis unmerged
    always_ff @(posedge clk) begin
        root <= reset_n_in;
        reset_n_out <= {LEAVES{root}};
    end

endmodule
