// Integrated clock gate for a register bank with a common load enable.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,  // scan_en, so every gated flop shifts
    output logic gated_clk
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
