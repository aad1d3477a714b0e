// Victim buffer: dirty lines read from HBM3 and waiting for the miss link.
module victim_buffer (
    input  logic         clk,

    // VICTIM DATA FROM HBM3
    input  logic         write_request,
    input  logic [4:0]   write_line,
    input  logic         write_beat,
    input  logic [255:0] write_data,
    output logic         write_grant,
    output logic         line_complete,      // second beat of a line written

    // WRITE-BACK TO THE MISS LINK
    input  logic         read_request,
    input  logic [4:0]   read_line,
    input  logic         read_beat,
    output logic [255:0] read_data
);

    // The miss link reads on a fixed schedule, so its reads come first.
    assign write_grant = write_request && !read_request;
    assign line_complete = write_grant && write_beat;

    line_ram u_ram (
        .clk          (clk),
        .chip_enable  (read_request || write_request),
        .write_enable (!read_request),
        .address      (read_request ? {read_line, read_beat} : {write_line, write_beat}),
        .write_data   (write_data),
        .read_data    (read_data)
    );

endmodule
