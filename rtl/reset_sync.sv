// Two-stage synchronizer for an active-low reset input.
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;

    // Assertion is also synchronous, because the kit's scan flops have no asynchronous reset
    always_ff @(posedge clk) begin
        first_stage <= reset_n_in;
        second_stage <= first_stage;
    end

    assign reset_n_out = second_stage;

endmodule
