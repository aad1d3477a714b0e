// Miss-status table: pending fills, merged requests and victims awaiting write-back.
module miss_status #(
    parameter  int MISS_ENTRIES = 16,
    localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic [4:0]              sets_log2,

    // MATCH IN THE CHECK STAGE
    input  logic                    check_valid,
    input  logic [39:0]             check_line,
    input  logic [24:0]             check_tag,
    output logic [MISS_ENTRIES-1:0] check_line_match,
    output logic                    check_victim_match,
    output logic [3:0]              check_pending_ways,

    // STATE SEEN BY THE UPDATE STAGE
    input  logic [6:0]              update_slot,
    input  logic [MISS_ENTRIES-1:0] update_reference,
    output logic [MISS_ENTRIES-1:0] entry_line_pending,
    output logic [MISS_ENTRIES-1:0] entry_write_merged,
    output logic [MISS_ENTRIES-1:0] entry_reads_full,
    output logic                    entry_free_available,
    output logic [ENTRY_BITS-1:0] entry_free_index,
    output logic                    second_line_available,
    output logic [4:0]              second_line_index,
    output logic                    slot_active,

    // COMMANDS FROM THE UPDATE STAGE
    input  logic                    allocate,
    input  logic                    allocate_read,
    input  logic [39:0]             allocate_line,
    input  logic [1:0]              allocate_way,
    input  logic [24:0]             allocate_victim_tag,
    input  logic                    allocate_victim_dirty,
    input  logic                    merge_read,
    input  logic                    merge_write,
    input  logic [7:0]              merge_id,

    // FILLS AND SERVING
    input  logic                    fill_done,
    input  logic [ENTRY_BITS-1:0] fill_entry,
    output logic                    serve_valid,
    output logic [4:0]              serve_line,
    output logic [7:0]              serve_id,
    input  logic                    serve_start,

    // INSTALL INTO THE FAST TIER
    output logic                    install_request,
    output logic [24:0]             install_address,
    output logic [ENTRY_BITS-1:0] install_entry,
    output logic [4:0]              install_line,
    input  logic                    install_accept,
    input  logic                    move_done,
    input  logic [ENTRY_BITS-1:0] move_entry,
    input  logic                    install_read_done,
    input  logic [ENTRY_BITS-1:0] install_done_entry,

    // MISS LINK
    input  logic [ENTRY_BITS-1:0] header_entry,
    output logic [39:0]             header_line,
    output logic [39:0]             header_victim_line,
    input  logic                    writeback_done,
    input  logic [ENTRY_BITS-1:0] writeback_entry,

    output logic                    empty
);

    localparam int SECOND_LINES = 32 - MISS_ENTRIES;
    localparam int POOL_BITS = $clog2(SECOND_LINES);

    // ENTRY STATE
    logic [MISS_ENTRIES-1:0] entry_valid;
    logic [39:0]             entry_line [MISS_ENTRIES];
    logic [1:0]              entry_way [MISS_ENTRIES];
    logic [24:0]             entry_victim_tag [MISS_ENTRIES];
    logic [MISS_ENTRIES-1:0] entry_victim_pending;
    logic [MISS_ENTRIES-1:0] entry_fill_arrived;
    logic [MISS_ENTRIES-1:0] entry_write_moved;
    logic [MISS_ENTRIES-1:0] entry_install_done;
    logic [4:0]              entry_second_line [MISS_ENTRIES];
    logic [POOL_BITS-1:0]    entry_second_pool [MISS_ENTRIES];
    logic [2:0]              entry_read_count [MISS_ENTRIES];
    logic [2:0]              entry_served [MISS_ENTRIES];
    logic [2:0]              entry_write_position [MISS_ENTRIES];
    logic [7:0]              entry_read_id [MISS_ENTRIES][4];

    logic [21:0]             set_mask;

    assign set_mask = (22'd1 << sets_log2) - 22'd1;

    // MATCH
    logic [MISS_ENTRIES-1:0] set_match;
    logic [MISS_ENTRIES-1:0] victim_match;

    always_comb begin
        check_pending_ways = 4'b0000;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            set_match[entry] = (((check_line[21:0] ^ entry_line[entry][21:0]) & set_mask) == 22'd0);
            check_line_match[entry] = check_valid && entry_valid[entry] && entry_line_pending[entry]
                                      && (check_line == entry_line[entry]);
            victim_match[entry] = entry_valid[entry] && entry_victim_pending[entry] && set_match[entry]
                                  && (check_tag == entry_victim_tag[entry]);
            for (int way = 0; way < 4; way++) begin
                if (entry_valid[entry] && entry_line_pending[entry] && set_match[entry] && (entry_way[entry] == 2'(way))) begin
                    check_pending_ways[way] = 1'b1;
                end
            end
        end
    end

    assign check_victim_match = check_valid && (|victim_match);

    // FREE ENTRY AND SECOND FILL LINE
    logic [SECOND_LINES-1:0] second_line_used;
    logic [POOL_BITS-1:0]    second_pool_index;
    logic [MISS_ENTRIES-1:0] entry_select;
    logic [MISS_ENTRIES-1:0] merge_select;
    logic [SECOND_LINES-1:0] second_select;

    always_comb begin
        entry_free_index = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (!entry_valid[entry]) begin
                entry_free_index = ENTRY_BITS'(entry);
            end
        end
        second_pool_index = '0;
        for (int line = SECOND_LINES - 1; line >= 0; line--) begin
            if (!second_line_used[line]) begin
                second_pool_index = POOL_BITS'(line);
            end
        end
    end

    assign second_line_index = 5'(MISS_ENTRIES) + 5'(second_pool_index);
    assign entry_free_available = !(&entry_valid);
    assign second_line_available = !(&second_line_used);
    assign merge_select = update_reference;

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_select
        assign entry_select[entry] = allocate && (entry_free_index == ENTRY_BITS'(entry));
    end

    for (genvar line = 0; line < SECOND_LINES; line++) begin : g_second
        assign second_select[line] = merge_write && (second_pool_index == POOL_BITS'(line));
    end

    // SLOT OCCUPANCY
    always_comb begin
        slot_active = 1'b0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (entry_valid[entry] && entry_line_pending[entry] && (entry_line[entry][8:2] == update_slot)) begin
                slot_active = 1'b1;
            end
        end
    end

    // SERVING
    // Merged reads are served in arrival order once the fill is in, reads behind a merged write from its line.
    logic [MISS_ENTRIES-1:0] serve_ready;
    logic [ENTRY_BITS-1:0]   serve_entry;
    logic [MISS_ENTRIES-1:0] serve_select;

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_serve
        logic after_write;

        assign after_write = entry_write_merged[entry] && (entry_served[entry] >= entry_write_position[entry]);
        assign serve_ready[entry] = entry_valid[entry] && entry_fill_arrived[entry]
                                    && (entry_served[entry] != entry_read_count[entry])
                                    && (!after_write || entry_write_moved[entry]);
        assign entry_reads_full[entry] = (entry_read_count[entry] == 3'd4);
    end

    always_comb begin
        serve_entry = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (serve_ready[entry]) begin
                serve_entry = ENTRY_BITS'(entry);
            end
        end
    end

    assign serve_valid = |serve_ready;
    assign serve_id = entry_read_id[serve_entry][entry_served[serve_entry][1:0]];
    assign serve_line = (entry_write_merged[serve_entry]
                         && (entry_served[serve_entry] >= entry_write_position[serve_entry]))
                        ? entry_second_line[serve_entry] : 5'(serve_entry);

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_serve_select
        assign serve_select[entry] = serve_start && (serve_entry == ENTRY_BITS'(entry));
    end

    // INSTALL
    // An entry that the update stage is merging into waits a cycle, so a merged write is not missed.
    logic [MISS_ENTRIES-1:0] install_ready;
    logic [MISS_ENTRIES-1:0] install_select;

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_install
        assign install_ready[entry] = entry_valid[entry] && entry_line_pending[entry] && entry_fill_arrived[entry]
                                      && (!entry_write_merged[entry] || entry_write_moved[entry])
                                      && !update_reference[entry];
    end

    always_comb begin
        install_entry = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (install_ready[entry]) begin
                install_entry = ENTRY_BITS'(entry);
            end
        end
    end

    assign install_request = |install_ready;
    assign install_address = (25'(entry_way[install_entry]) << sets_log2)
                             | 25'(entry_line[install_entry][21:0] & set_mask);
    assign install_line = entry_write_merged[install_entry] ? entry_second_line[install_entry] : 5'(install_entry);

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_install_select
        assign install_select[entry] = install_accept && (install_entry == ENTRY_BITS'(entry));
    end

    // HEADERS
    assign header_line = entry_line[header_entry];
    assign header_victim_line = (40'(entry_victim_tag[header_entry]) << sets_log2)
                                | 40'(entry_line[header_entry][21:0] & set_mask);

    // RETIREMENT
    logic [MISS_ENTRIES-1:0] retire;

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_retire
        assign retire[entry] = entry_valid[entry] && !entry_line_pending[entry] && !entry_victim_pending[entry]
                               && entry_install_done[entry] && (entry_served[entry] == entry_read_count[entry]);
    end

    // ENTRY UPDATE
    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_valid[entry] <= 1'b0;
                entry_line_pending[entry] <= 1'b0;
                entry_victim_pending[entry] <= 1'b0;
                entry_fill_arrived[entry] <= 1'b0;
                entry_write_merged[entry] <= 1'b0;
                entry_write_moved[entry] <= 1'b0;
                entry_install_done[entry] <= 1'b0;
                entry_read_count[entry] <= 3'd0;
                entry_served[entry] <= 3'd0;
            end else if (entry_select[entry]) begin
                entry_valid[entry] <= 1'b1;
                entry_line_pending[entry] <= allocate_read;
                entry_victim_pending[entry] <= allocate_victim_dirty;
                entry_fill_arrived[entry] <= 1'b0;
                entry_write_merged[entry] <= 1'b0;
                entry_write_moved[entry] <= 1'b0;
                entry_install_done[entry] <= !allocate_read;
                entry_read_count[entry] <= 3'(allocate_read);
                entry_served[entry] <= 3'd0;
            end else begin
                if (retire[entry]) begin
                    entry_valid[entry] <= 1'b0;
                end
                if (install_select[entry]) begin
                    entry_line_pending[entry] <= 1'b0;
                end
                if (writeback_done && (writeback_entry == ENTRY_BITS'(entry))) begin
                    entry_victim_pending[entry] <= 1'b0;
                end
                if (fill_done && (fill_entry == ENTRY_BITS'(entry))) begin
                    entry_fill_arrived[entry] <= 1'b1;
                end
                if (merge_write && merge_select[entry]) begin
                    entry_write_merged[entry] <= 1'b1;
                end
                if (move_done && (move_entry == ENTRY_BITS'(entry))) begin
                    entry_write_moved[entry] <= 1'b1;
                end
                if (install_read_done && (install_done_entry == ENTRY_BITS'(entry))) begin
                    entry_install_done[entry] <= 1'b1;
                end
                if (merge_read && merge_select[entry]) begin
                    entry_read_count[entry] <= entry_read_count[entry] + 1'b1;
                end
                if (serve_select[entry]) begin
                    entry_served[entry] <= entry_served[entry] + 1'b1;
                end
            end
        end

        logic        allocate_clk;
        logic [39:0] line;
        logic [1:0]  way;
        logic [24:0] victim_tag;

        clock_gate u_allocate_gate (
            .clk         (clk),
            .enable      (entry_select[entry]),
            .test_enable (scan_en),
            .gated_clk   (allocate_clk)
        );

        always_ff @(posedge allocate_clk) begin
            line <= allocate_line;
            way <= allocate_way;
            victim_tag <= allocate_victim_tag;
        end

        assign entry_line[entry] = line;
        assign entry_way[entry] = way;
        assign entry_victim_tag[entry] = victim_tag;

        always_ff @(posedge clk) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (entry_select[entry] ? (slot == 0)
                                        : (merge_read && merge_select[entry] && (entry_read_count[entry][1:0] == 2'(slot)))) begin
                    entry_read_id[entry][slot] <= merge_id;
                end
            end
            if (merge_write && merge_select[entry]) begin
                entry_second_line[entry] <= second_line_index;
                entry_second_pool[entry] <= second_pool_index;
                entry_write_position[entry] <= entry_read_count[entry];
            end
        end
    end

    // SECOND LINE POOL
    logic [SECOND_LINES-1:0] second_release;

    always_comb begin
        second_release = '0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            for (int line = 0; line < SECOND_LINES; line++) begin
                if (retire[entry] && entry_write_merged[entry] && (entry_second_pool[entry] == POOL_BITS'(line))) begin
                    second_release[line] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_line_used <= '0;
        end else begin
            second_line_used <= (second_line_used & ~second_release) | second_select;
        end
    end

    assign empty = !(|entry_valid);

endmodule
