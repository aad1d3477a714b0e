// Fill buffer: slow-tier fills and merged write data, with the port shared in two-beat turns.
module fill_buffer (
    input  logic         clk,
    input  logic         rst_n,

    // FILL DATA FROM THE MISS LINK
    input  logic         fill_write_request,
    input  logic [4:0]   fill_write_line,
    input  logic         fill_write_beat,
    input  logic [255:0] fill_write_data,
    output logic         fill_write_grant,

    // SCHEDULER: MERGED WRITE IN, INSTALL OUT
    input  logic         scheduler_request,
    input  logic         scheduler_write,
    input  logic [4:0]   scheduler_line,
    input  logic [255:0] scheduler_write_data,
    output logic         scheduler_grant,

    // ROUTER: MERGED READS OUT
    input  logic         router_request,
    input  logic [4:0]   router_line,
    output logic         router_grant,

    output logic [255:0] read_data
);

    logic         second_beat;         // the second beat of a granted pair is due
    logic         second_write;
    logic [4:0]   second_line;
    logic         chip_enable;
    logic         write_enable;
    logic [5:0]   address;
    logic [255:0] write_data;

    // A fill beat goes ahead of any new pair, so the miss link never waits more than one cycle.
    assign fill_write_grant = fill_write_request && !second_beat;
    assign scheduler_grant = scheduler_request && !second_beat && !fill_write_request;
    assign router_grant = router_request && !second_beat && !fill_write_request && !scheduler_request;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_beat <= 1'b0;
        end else begin
            second_beat <= scheduler_grant || router_grant;
        end
        if (scheduler_grant) begin
            second_write <= scheduler_write;
            second_line <= scheduler_line;
        end else if (router_grant) begin
            second_write <= 1'b0;
            second_line <= router_line;
        end
    end

    always_comb begin
        chip_enable = 1'b1;
        write_enable = 1'b0;
        address = {router_line, 1'b0};
        write_data = scheduler_write_data;
        if (second_beat) begin
            write_enable = second_write;
            address = {second_line, 1'b1};
        end else if (fill_write_request) begin
            write_enable = 1'b1;
            address = {fill_write_line, fill_write_beat};
            write_data = fill_write_data;
        end else if (scheduler_request) begin
            write_enable = scheduler_write;
            address = {scheduler_line, 1'b0};
        end else begin
            chip_enable = router_request;
        end
    end

    line_ram u_ram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

endmodule
