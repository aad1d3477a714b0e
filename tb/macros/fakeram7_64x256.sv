// Behavioural model of the fakeram7_64x256 macro, with a whole-word write.
module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [64];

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
