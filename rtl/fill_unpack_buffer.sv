// One slice's fill slot at the crossbar: two 256-bit beats in, nine miss link flits out.
module fill_unpack_buffer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // RESERVATION
    input  logic              reserve,
    output logic              reserved,

    // BEATS FROM THE SLOW-TIER PORTS
    input  logic [1:0]        beat_valid,        // one bit a port
    input  logic [1:0]        beat_last,
    input  logic [1:0][4:0]   beat_tag,
    input  logic [1:0][255:0] beat_data,

    // LINK
    output logic              flit_valid,
    output logic              flit_last,
    output logic [63:0]       flit_data,
    input  logic              credit_return
);

    localparam int FLITS = 9;

    logic [255:0]      data;
    logic              write_first;
    logic              write_second;
    logic              first_clk;
    logic              second_clk;
    logic [4:0]        tag;
    logic [3:0][63:0]  first_half;        // line bits [255:0]
    logic [3:0][63:0]  second_half;
    logic [7:0][63:0]  line;
    logic              have_first;
    logic              have_second;
    logic [8:0]        flit_select;       // one-hot, flit 0 is the header
    wire  [63:0]       flit_term [9];
    logic [5:0]        credits;
    logic              start;

    // BEAT SELECT
    // Only the port that carried the reserving read can answer, so at most one beat arrives a cycle
    assign data = ({256{beat_valid[0]}} & beat_data[0]) | ({256{beat_valid[1]}} & beat_data[1]);
    assign write_first = |(beat_valid & ~beat_last);
    assign write_second = |(beat_valid & beat_last);

    // LINE
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (write_first),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        tag <= ({5{beat_valid[0]}} & beat_tag[0]) | ({5{beat_valid[1]}} & beat_tag[1]);
        first_half <= data;
    end

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (write_second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_half <= data;
    end

    // FLIT SELECT
    assign line = {second_half, first_half};
    assign flit_term[0] = flit_select[0] ? {19'd0, tag, 40'd0} : 64'd0;

    for (genvar flit = 1; flit < FLITS; flit++) begin : g_flit
        assign flit_term[flit] = flit_select[flit] ? line[flit - 1] : 64'd0;
    end

    always_comb begin
        flit_data = 64'd0;
        for (int flit = 0; flit < FLITS; flit++) begin
            flit_data = flit_data | flit_term[flit];
        end
    end

    // CREDITS
    credit_counter #(
        .WIDTH (6)
    ) u_credits (
        .clk           (clk),
        .rst_n         (rst_n),
        .credit_return (credit_return),
        .spend         ({1'b0, flit_valid}),
        .credits       (credits)
    );

    // SEQUENCE
    assign start = !flit_valid && have_first && have_second && credits >= 6'(FLITS);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 1'b0;
            have_first <= 1'b0;
            have_second <= 1'b0;
            flit_select <= 9'd0;
            flit_valid <= 1'b0;
            flit_last <= 1'b0;
        end else begin
            if (reserve) begin
                reserved <= 1'b1;
            end
            if (write_first) begin
                have_first <= 1'b1;
            end
            if (write_second) begin
                have_second <= 1'b1;
            end

            if (start) begin
                flit_select <= 9'd1;
                flit_valid <= 1'b1;
            end else if (flit_valid) begin
                flit_select <= flit_select << 1;
                flit_last <= flit_select[FLITS - 2];
                if (flit_select[FLITS - 1]) begin
                    flit_valid <= 1'b0;
                    reserved <= 1'b0;
                    have_first <= 1'b0;
                    have_second <= 1'b0;
                end
            end
        end
    end

endmodule
