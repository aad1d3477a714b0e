// Behavioural model of the fakeram7_256x32 macro, with a whole-word write.
module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [31:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [31:0] memory [256];

    // Read data is valid only in the cycle after a read, as on the macro.
    always_ff @(posedge clk) begin
        if (!ce_in) begin
            rd_out <= 'x;
        end else if (we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= 'x;
        end else begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
