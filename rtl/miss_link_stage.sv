// One register stage of a slice's miss link, carrying flits and credits both ways.
module miss_link_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // REQUESTS EASTWARD
    input  logic        req_valid_in,
    input  logic [63:0] req_data_in,
    output logic        req_valid_out,
    output logic [63:0] req_data_out,
    input  logic        req_credit_in,
    output logic        req_credit_out,

    // FILLS WESTWARD
    input  logic        rsp_valid_in,
    input  logic        rsp_last_in,
    input  logic [63:0] rsp_data_in,
    output logic        rsp_valid_out,
    output logic        rsp_last_out,
    output logic [63:0] rsp_data_out,
    input  logic        rsp_credit_in,
    output logic        rsp_credit_out
);

    logic req_clk;
    logic rsp_clk;

    // CONTROL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid_out <= 1'b0;
            req_credit_out <= 1'b0;
            rsp_valid_out <= 1'b0;
            rsp_last_out <= 1'b0;
            rsp_credit_out <= 1'b0;
        end else begin
            req_valid_out <= req_valid_in;
            req_credit_out <= req_credit_in;
            rsp_valid_out <= rsp_valid_in;
            rsp_last_out <= rsp_last_in;
            rsp_credit_out <= rsp_credit_in;
        end
    end

    // DATA
    clock_gate u_req_gate (
        .clk         (clk),
        .enable      (req_valid_in),
        .test_enable (scan_en),
        .gated_clk   (req_clk)
    );

    always_ff @(posedge req_clk) begin
        req_data_out <= req_data_in;
    end

    clock_gate u_rsp_gate (
        .clk         (clk),
        .enable      (rsp_valid_in),
        .test_enable (scan_en),
        .gated_clk   (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
        rsp_data_out <= rsp_data_in;
    end

endmodule
