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

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= '0;
        end else begin
            credits <= credits + WIDTH'(credit_return) - WIDTH'(spend);
        end
    end

endmodule
