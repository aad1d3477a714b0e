// Transmit credit counter for one link.
module credit_counter #(
    parameter int WIDTH = 6
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             credit_return,
    input  logic [1:0]       spend,          // flits sent this cycle
    output logic [WIDTH-1:0] credits
);

    logic [WIDTH-1:0] credits_spent;

    // The returned credit arrives late, so it only selects between two sums.
    assign credits_spent = credits - WIDTH'(spend);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= '0;
        end else begin
            credits <= credit_return ? credits_spent + 1'b1 : credits_spent;
        end
    end

endmodule
