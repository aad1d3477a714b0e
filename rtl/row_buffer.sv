// Two-row write-back buffer in front of a single-port macro.
module row_buffer #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // LOOKUP BYPASS
    input  logic [7:0]       lookup_address,
    input  logic [WIDTH-1:0] macro_data,
    output logic [WIDTH-1:0] lookup_data,

    // UPDATE
    input  logic             write_valid,
    input  logic [7:0]       write_address,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_blocked,  // full and no row to merge into

    // INVALIDATE
    input  logic             kill_valid,
    input  logic [7:0]       kill_address,

    // DRAIN
    input  logic             drain,
    output logic             pending,
    output logic [7:0]       drain_address,
    output logic [WIDTH-1:0] drain_data,
    output logic             full
);

    logic [1:0]       entry_valid;
    logic [7:0]       entry_address [2];
    logic [WIDTH-1:0] entry_data [2];
    logic [1:0]       lookup_match;
    logic [1:0]       write_match;
    logic [1:0]       write_select;
    logic             drain_entry;
    logic [1:0]       drain_clear;
    logic [1:0]       kill_clear;

    // BYPASS
    for (genvar entry = 0; entry < 2; entry++) begin : g_match
        assign lookup_match[entry] = entry_valid[entry] && (entry_address[entry] == lookup_address);
        assign write_match[entry] = entry_valid[entry] && (entry_address[entry] == write_address);
        assign kill_clear[entry] = kill_valid && entry_valid[entry] && (entry_address[entry] == kill_address);
    end

    assign lookup_data = lookup_match[0] ? entry_data[0] : (lookup_match[1] ? entry_data[1] : macro_data);

    // WRITE SLOT
    assign full = &entry_valid;
    assign pending = |entry_valid;
    assign write_blocked = full && !(|write_match);

    always_comb begin
        write_select = 2'b00;
        if (write_valid && !write_blocked) begin
            if (|write_match) begin
                write_select = write_match;
            end else if (!entry_valid[0]) begin
                write_select = 2'b01;
            end else begin
                write_select = 2'b10;
            end
        end
    end

    // DRAIN
    assign drain_entry = !entry_valid[0];
    assign drain_address = entry_address[drain_entry];
    assign drain_data = entry_data[drain_entry];
    assign drain_clear = drain ? (drain_entry ? 2'b10 : 2'b01) : 2'b00;

    // A row rewritten while it drains stays valid, because the macro then holds the older copy.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
        end else begin
            entry_valid <= (entry_valid & ~drain_clear & ~kill_clear) | write_select;
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic             entry_clk;
        logic [7:0]       address;
        logic [WIDTH-1:0] data;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_select[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            address <= write_address;
            data <= write_data;
        end

        assign entry_address[entry] = address;
        assign entry_data[entry] = data;
    end

endmodule
