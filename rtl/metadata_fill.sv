// Tag-cache slot in transit, per-slot dirty state and metadata-line addresses.
module metadata_fill (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  sets_log2,

    // UPDATE STAGE
    input  logic [6:0]  update_slot,
    input  logic        mark_dirty,
    input  logic        displace,
    input  logic        displace_writeback,
    input  logic [12:0] displace_upper_old,
    input  logic [12:0] displace_upper_new,
    output logic        slot_dirty,

    // INSTALL
    input  logic        install_valid,
    input  logic        install_half,

    // SLOT IN TRANSIT
    output logic        transit_valid,
    output logic [6:0]  transit_slot,
    output logic [12:0] transit_upper,
    output logic        writeback_needed,
    output logic [24:0] writeback_address,
    output logic [24:0] fetch_address
);

    logic [127:0] dirty;
    logic [12:0]  upper_old;
    logic [24:0]  metadata_base;

    assign slot_dirty = dirty[update_slot];

    // A displaced slot starts clean, because its dirty state leaves with the write-back.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dirty <= '0;
            transit_valid <= 1'b0;
        end else begin
            for (int slot = 0; slot < 128; slot++) begin
                if (update_slot == 7'(slot)) begin
                    if (displace) begin
                        dirty[slot] <= 1'b0;
                    end else if (mark_dirty) begin
                        dirty[slot] <= 1'b1;
                    end
                end
            end
            if (displace) begin
                transit_valid <= 1'b1;
            end else if (install_valid && install_half) begin
                transit_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (displace) begin
            transit_slot <= update_slot;
            transit_upper <= displace_upper_new;
            upper_old <= displace_upper_old;
            writeback_needed <= displace_writeback;
        end
    end

    // METADATA ADDRESSES
    assign metadata_base = 25'd4 << sets_log2;
    assign writeback_address = metadata_base | 25'({upper_old, transit_slot});
    assign fetch_address = metadata_base | 25'({transit_upper, transit_slot});

endmodule
