// Lookup, check and update stages over the tag-cache banks and the way predictor.
module tag_pipeline #(
    parameter  int MISS_ENTRIES = 16,
    localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic [4:0]              sets_log2,
    output logic                    sweep_done,

    // REQUEST QUEUE
    input  logic                    lookup_available,
    input  logic                    lookup_write,
    input  logic [7:0]              lookup_id,
    input  logic [39:0]             lookup_addr,
    output logic                    lookup_take,
    output logic                    request_commit,
    output logic                    request_replay,

    // HBM3 SCHEDULER
    input  logic                    spec_ready,
    input  logic                    schedule_room,
    output logic [1:0]              schedule_reserved,
    output logic                    spec_load,
    output logic                    spec_fire,
    output logic [24:0]             spec_address,
    output logic [7:0]              spec_id,
    output logic                    spec_reissue,
    output logic                    reissue_possible,
    output logic                    spec_release,
    output logic [24:0]             reissue_address,
    output logic                    push_valid,
    output logic [2:0]              push_kind,
    output logic [24:0]             push_address,
    output logic [7:0]              push_info,
    output logic [4:0]              push_line,
    output logic                    push_flag,
    input  logic                    readout_start,
    output logic [255:0]            readout_data,

    // WRITE ACKNOWLEDGEMENTS
    input  logic                    ack_room,
    output logic                    ack_push,
    output logic [7:0]              ack_id,

    // METADATA
    input  logic                    install_valid,
    input  logic                    install_half,
    input  logic [225:0]            install_records,  // two 113-bit set records
    input  logic                    transit_valid,
    input  logic [6:0]              transit_slot,
    input  logic [12:0]             transit_upper,
    input  logic                    slot_dirty,
    output logic [6:0]              update_slot,
    output logic                    displace,
    output logic                    displace_writeback,
    output logic [12:0]             displace_upper_old,
    output logic [12:0]             displace_upper_new,
    output logic                    mark_dirty,

    // MISS STATUS
    output logic                    check_valid,
    output logic [39:0]             check_line,
    output logic [24:0]             check_tag,
    input  logic [MISS_ENTRIES-1:0] check_line_match,
    input  logic                    check_victim_match,
    input  logic [3:0]              check_pending_ways,
    input  logic [MISS_ENTRIES-1:0] entry_line_pending,
    input  logic [MISS_ENTRIES-1:0] entry_write_merged,
    input  logic [MISS_ENTRIES-1:0] entry_reads_full,
    input  logic                    entry_free_available,
    input  logic [ENTRY_BITS-1:0]   entry_free_index,
    input  logic                    second_line_available,
    input  logic [4:0]              second_line_index,
    input  logic                    slot_active,
    output logic [MISS_ENTRIES-1:0] update_reference,
    output logic                    allocate,
    output logic                    allocate_read,
    output logic [39:0]             allocate_line,
    output logic [1:0]              allocate_way,
    output logic [24:0]             allocate_victim_tag,
    output logic                    allocate_victim_dirty,
    output logic                    merge_read,
    output logic                    merge_write,
    output logic [7:0]              merge_id,

    // EVENTS
    output logic                    count_hit,
    output logic                    count_miss,
    output logic                    count_mispredict,
    output logic                    count_tag_miss,
    output logic                    pipeline_empty
);

    localparam logic [2:0] KIND_READ = 3'd0;
    localparam logic [2:0] KIND_WRITE = 3'd1;
    localparam logic [2:0] KIND_VICTIM_READ = 3'd2;
    localparam logic [2:0] KIND_MOVE = 3'd3;
    localparam logic [2:0] KIND_METADATA = 3'd4;

    // Row layout: four 25-bit tags, valid [103:100], dirty [107:104], recency [112:108],
    // upper metadata-line index [125:113], row valid [126]. Bit 127 stays zero.

    // RECENCY ORDER
    // Index of the permutation of the ways, most recent first, in lexicographic order.
    // It is decoded as digits 6 * first + 2 * second + third, each counted among the ways left.
    function automatic logic [7:0] order_decode(input logic [4:0] stored);
        logic [4:0] order;
        logic [1:0] first;
        logic [2:0] rest;
        logic [1:0] second_rank;
        logic [1:0] second;
        logic [3:0] left;
        logic [1:0] low;
        logic [1:0] high;
        logic [1:0] third;
        logic [1:0] fourth;
        order = (stored < 5'd24) ? stored : 5'd0;
        first = 2'(order >= 5'd6) + 2'(order >= 5'd12) + 2'(order >= 5'd18);
        rest = 3'(order - 5'd6 * 5'(first));
        second_rank = rest[2:1];
        second = second_rank + 2'(second_rank >= first);
        left = ~((4'd1 << first) | (4'd1 << second));
        low = {!left[0] && !left[1], !left[0] && left[1]};
        high = {left[3] || left[2], left[3] || (!left[2] && left[1])};
        third = rest[0] ? high : low;
        fourth = rest[0] ? low : high;
        return {fourth, third, second, first};
    endfunction

    function automatic logic [4:0] order_encode(input logic [7:0] ways);
        logic [1:0] first;
        logic [1:0] second;
        logic [1:0] second_rank;
        first = ways[1:0];
        second = ways[3:2];
        second_rank = second - 2'(second > first);
        return 5'(first) * 5'd6 + 5'(second_rank) * 5'd2 + 5'(ways[5:4] > ways[7:6]);
    endfunction

    function automatic logic [7:0] order_touch(input logic [7:0] ways, input logic [1:0] way);
        logic [7:0] touched;
        if (ways[3:2] == way) begin
            touched = {ways[7:4], ways[1:0], way};
        end else if (ways[5:4] == way) begin
            touched = {ways[7:6], ways[3:2], ways[1:0], way};
        end else if (ways[7:6] == way) begin
            touched = {ways[5:4], ways[3:2], ways[1:0], way};
        end else begin
            touched = ways;
        end
        return touched;
    endfunction

    function automatic logic [11:0] predictor_index(input logic [39:0] line);
        return line[11:0] ^ line[23:12] ^ line[35:24] ^ {8'd0, line[39:36]};
    endfunction

    // CONFIGURATION
    logic [21:0] set_mask;

    assign set_mask = (22'd1 << sets_log2) - 22'd1;

    // SWEEP
    logic [7:0] sweep_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_row <= '0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_row <= sweep_row + 1'b1;
            sweep_done <= (sweep_row == 8'd255);
        end
    end

    // PIPELINE REGISTERS
    logic         check_stage_valid;
    logic         check_write;
    logic [7:0]   check_id;
    logic [39:0]  check_addr;
    logic [24:0]  check_request_tag;
    logic [12:0]  check_upper;
    logic         check_bank;
    logic [7:0]   check_row;
    logic [7:0]   check_predictor_row;
    logic [3:0]   check_predictor_entry;
    logic         check_in_transit;
    logic         check_same_set_ahead;

    logic         update_valid;
    logic         update_write;
    logic [7:0]   update_id;
    logic [39:0]  update_addr;
    logic [24:0]  update_tag;
    logic [12:0]  update_upper;
    logic         update_bank;
    logic [7:0]   update_row;
    logic [7:0]   update_predictor_row;
    logic [3:0]   update_predictor_entry;
    logic [127:0] update_row_data;
    logic [31:0]  update_predictor_data;
    logic [3:0]   update_way_match;
    logic         update_slot_hit;
    logic         update_predicted_correct;
    logic         update_clean;
    logic         update_lru_only;
    logic         update_spec_loaded;
    logic         update_spec_fired;
    logic         update_hazard;
    logic [MISS_ENTRIES-1:0] update_line_match;
    logic         update_victim_match;
    logic [3:0]   update_pending_ways;

    // LOOKUP STAGE
    logic [21:0] lookup_set;
    logic [21:0] check_set;
    logic        lookup_bank;
    logic [7:0]  lookup_row;
    logic [11:0] lookup_predictor_index;
    logic [1:0]  buffer_full;
    logic [1:0]  buffer_room;
    logic        predictor_full;
    logic        readout_second;
    logic        readout_active;
    logic        readout_half;
    logic        admit;

    assign lookup_set = lookup_addr[21:0] & set_mask;
    assign check_set = check_addr[21:0] & set_mask;
    assign lookup_bank = lookup_addr[0];
    assign lookup_row = {lookup_addr[8:2], lookup_addr[1]};
    assign lookup_predictor_index = predictor_index(lookup_addr);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            readout_second <= 1'b0;
        end else begin
            readout_second <= readout_start;
        end
    end

    assign readout_active = readout_start || readout_second;
    assign readout_half = readout_second;

    // Install and readout own both banks. A request enters only with a write-back buffer row free
    // for it and for each request ahead of it in the same bank, so every row update finds room.
    assign admit = lookup_available && sweep_done && !install_valid && !readout_active
                   && buffer_room[lookup_bank] && !(predictor_full && !lookup_write) && schedule_room && ack_room;
    assign lookup_take = admit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_stage_valid <= 1'b0;
        end else begin
            check_stage_valid <= admit && !request_replay;
        end
    end

    always_ff @(posedge clk) begin
        check_write <= lookup_write;
        check_id <= lookup_id;
        check_addr <= lookup_addr;
        check_request_tag <= 25'(lookup_addr >> sets_log2);
        check_upper <= lookup_set[21:9];
        check_bank <= lookup_bank;
        check_row <= readout_active ? {transit_slot, readout_half} : lookup_row;
        check_predictor_row <= lookup_predictor_index[11:4];
        check_predictor_entry <= lookup_predictor_index[3:0];
        check_in_transit <= transit_valid && (transit_slot == lookup_addr[8:2]);
        check_same_set_ahead <= check_stage_valid && (lookup_set == check_set);
    end

    // TAG BANKS
    logic [127:0] bank_read [2];
    logic [127:0] bank_row [2];
    logic [127:0] install_row [2];
    logic [1:0]   buffer_pending;
    logic [1:0]   buffer_drain;
    logic [7:0]   buffer_drain_address [2];
    logic [127:0] buffer_drain_data [2];
    logic         row_write;
    logic [127:0] new_row;

    assign install_row[0] = {2'b01, transit_upper, install_records[112:0]};
    assign install_row[1] = {2'b01, transit_upper, install_records[225:113]};

    // The bank is read for the request waiting in the lookup stage whether or not it is admitted,
    // so the macro pins do not wait for the admission decision. A buffer without room for that
    // request drains first, because admission to its bank is refused until it has room.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic       lookup_read;
        logic [1:0] rows_taken;
        logic [1:0] in_flight;
        logic       owned;
        logic       chip_enable;
        logic       write_enable;
        logic [7:0] address;
        logic [127:0] write_data;

        assign owned = !sweep_done || install_valid || readout_active;
        assign rows_taken = 2'(buffer_pending[bank]) + 2'(buffer_full[bank]);
        assign in_flight = 2'(check_stage_valid && (check_bank == 1'(bank)))
                           + 2'(update_valid && (update_bank == 1'(bank)));
        assign buffer_room[bank] = (3'(rows_taken) + 3'(in_flight)) < 3'd2;
        assign buffer_drain[bank] = buffer_pending[bank] && !owned
                                    && (!buffer_room[bank] || !(lookup_available && (lookup_bank == 1'(bank))));
        assign lookup_read = !owned && !buffer_drain[bank] && lookup_available && (lookup_bank == 1'(bank));
        assign chip_enable = owned || buffer_drain[bank] || lookup_read;
        assign write_enable = !sweep_done || install_valid || buffer_drain[bank];

        always_comb begin
            if (!sweep_done) begin
                address = sweep_row;
            end else if (install_valid) begin
                address = {transit_slot, install_half};
            end else if (readout_active) begin
                address = {transit_slot, readout_half};
            end else if (lookup_read) begin
                address = lookup_row;
            end else begin
                address = buffer_drain_address[bank];
            end
        end

        always_comb begin
            if (!sweep_done) begin
                write_data = '0;
            end else if (install_valid) begin
                write_data = install_row[bank];
            end else begin
                write_data = buffer_drain_data[bank];
            end
        end

        tag_ram u_ram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (address),
            .write_data   (write_data),
            .read_data    (bank_read[bank])
        );

        row_buffer #(
            .WIDTH (128)
        ) u_buffer (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .lookup_address (check_row),
            .macro_data     (bank_read[bank]),
            .lookup_data    (bank_row[bank]),
            .write_valid    (row_write && (update_bank == 1'(bank))),
            .write_address  (update_row),
            .write_data     (new_row),
            .write_blocked  (),
            .kill_valid     (install_valid),
            .kill_address   ({transit_slot, install_half}),
            .drain          (buffer_drain[bank]),
            .pending        (buffer_pending[bank]),
            .drain_address  (buffer_drain_address[bank]),
            .drain_data     (buffer_drain_data[bank]),
            .full           (buffer_full[bank])
        );
    end

    // PREDICTOR
    logic        predictor_read;
    logic        predictor_pending;
    logic        predictor_drain;
    logic [7:0]  predictor_drain_address;
    logic [31:0] predictor_drain_data;
    logic [31:0] predictor_read_data;
    logic [31:0] predictor_row;
    logic        predictor_write;
    logic [31:0] new_predictor_row;
    logic [7:0]  predictor_address;
    logic        predictor_unused_blocked;

    assign predictor_drain = predictor_pending && sweep_done && (predictor_full || !(lookup_available && !lookup_write));
    assign predictor_read = sweep_done && !predictor_drain && lookup_available && !lookup_write;

    always_comb begin
        if (!sweep_done) begin
            predictor_address = sweep_row;
        end else if (predictor_read) begin
            predictor_address = lookup_predictor_index[11:4];
        end else begin
            predictor_address = predictor_drain_address;
        end
    end

    predictor_ram u_predictor_ram (
        .clk          (clk),
        .chip_enable  (!sweep_done || predictor_read || predictor_drain),
        .write_enable (!sweep_done || predictor_drain),
        .address      (predictor_address),
        .write_data   (sweep_done ? predictor_drain_data : 32'd0),
        .read_data    (predictor_read_data)
    );

    // Predictor updates are hints, so one that finds the buffer full is dropped.
    row_buffer #(
        .WIDTH (32)
    ) u_predictor_buffer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lookup_address (check_predictor_row),
        .macro_data     (predictor_read_data),
        .lookup_data    (predictor_row),
        .write_valid    (predictor_write),
        .write_address  (update_predictor_row),
        .write_data     (new_predictor_row),
        .write_blocked  (predictor_unused_blocked),
        .kill_valid     (1'b0),
        .kill_address   (8'd0),
        .drain          (predictor_drain),
        .pending        (predictor_pending),
        .drain_address  (predictor_drain_address),
        .drain_data     (predictor_drain_data),
        .full           (predictor_full)
    );

    // CHECK STAGE
    logic [127:0] check_row_data;
    logic [3:0]   check_way_match;
    logic         check_slot_hit;
    logic         check_hit;
    logic [1:0]   check_predicted;
    logic         check_predicted_correct;
    logic         check_hit_dirty;
    logic         check_hazard;
    logic         check_clean;
    logic         check_lru_only;
    logic         order_forward;
    logic         update_reissue_pending;

    assign check_row_data = check_bank ? bank_row[1] : bank_row[0];

    for (genvar way = 0; way < 4; way++) begin : g_compare
        assign check_way_match[way] = check_row_data[100 + way]
                                      && (check_row_data[25*way +: 25] == check_request_tag);
    end

    assign check_slot_hit = check_row_data[126] && (check_row_data[125:113] == check_upper) && !check_in_transit;
    assign check_hit = check_slot_hit && (|check_way_match);
    assign check_predicted = predictor_row[2*check_predictor_entry +: 2];
    assign check_predicted_correct = check_way_match[check_predicted];
    assign check_hit_dirty = |(check_way_match & check_row_data[107:104]);

    // A request right behind a row change of its own set rereads the row after it. Behind a
    // recency-only change it goes on, and takes the new order as it enters the update stage.
    assign check_hazard = check_same_set_ahead && update_valid && !update_lru_only;
    assign order_forward = check_same_set_ahead && update_valid && update_lru_only;
    assign check_clean = check_stage_valid && check_hit && !(|check_line_match) && !check_hazard;
    assign check_lru_only = check_clean && (!check_write || check_hit_dirty);

    assign check_valid = check_stage_valid;
    assign check_line = check_addr;
    assign check_tag = check_request_tag;

    // SPECULATIVE READ
    // The read to the predicted way leaves unless the request ahead may still replay or write.
    assign update_reissue_pending = update_spec_loaded && !update_spec_fired;
    assign spec_load = check_stage_valid && !check_write && spec_ready
                       && (!update_valid || (update_clean && !update_write && !update_reissue_pending));
    assign spec_fire = spec_load && check_clean && check_predicted_correct;
    assign spec_address = (25'(check_predicted) << sets_log2) | 25'(check_set);
    assign spec_id = check_id;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= check_stage_valid && !request_replay;
        end
    end

    always_ff @(posedge clk) begin
        update_write <= check_write;
        update_id <= check_id;
        update_addr <= check_addr;
        update_tag <= check_request_tag;
        update_upper <= check_upper;
        update_bank <= check_bank;
        update_row <= check_row;
        update_predictor_row <= check_predictor_row;
        update_predictor_entry <= check_predictor_entry;
        update_row_data <= check_row_data;
        if (order_forward) begin
            update_row_data[112:108] <= new_row[112:108];
        end
        update_predictor_data <= predictor_row;
        update_way_match <= check_way_match;
        update_slot_hit <= check_slot_hit;
        update_predicted_correct <= check_predicted_correct;
        update_clean <= check_clean;
        update_lru_only <= check_lru_only;
        update_spec_loaded <= spec_load;
        update_spec_fired <= spec_fire;
        update_hazard <= check_hazard;
        update_line_match <= check_line_match;
        update_victim_match <= check_victim_match;
        update_pending_ways <= check_pending_ways;
    end

    // READOUT
    assign readout_data = {15'd0, bank_row[1][112:0], 15'd0, bank_row[0][112:0]};

    // UPDATE STAGE
    logic [21:0]  update_set;
    logic [3:0]   way_valid;
    logic [3:0]   way_dirty;
    logic [7:0]   order;
    logic [1:0]   hit_way;
    logic [1:0]   victim_way;
    logic         victim_found;
    logic         victim_dirty;
    logic         hit;
    logic         miss;
    logic         merge;
    logic         merge_pending_now;
    logic         merge_allowed;
    logic         needs_entry;
    logic         essential;
    logic         wait_request;
    logic         commit;
    logic         commit_hit;
    logic         commit_merge;
    logic         commit_miss;
    logic [1:0]   target_way;
    logic [7:0]   new_order;
    logic [24:0]  hit_address;
    logic [24:0]  victim_address;
    logic         can_displace;

    assign update_set = update_addr[21:0] & set_mask;
    assign way_valid = update_row_data[103:100];
    assign way_dirty = update_row_data[107:104];
    assign order = order_decode(update_row_data[112:108]);

    always_comb begin
        hit_way = 2'd0;
        for (int way = 3; way >= 0; way--) begin
            if (update_way_match[way]) begin
                hit_way = 2'(way);
            end
        end
    end

    // Victim is the least recent way without a pending fill.
    always_comb begin
        victim_way = order[1:0];
        victim_found = 1'b0;
        for (int rank = 3; rank >= 0; rank--) begin
            if (!victim_found && !update_pending_ways[order[2*rank +: 2]]) begin
                victim_way = order[2*rank +: 2];
                victim_found = 1'b1;
            end
        end
    end

    assign victim_dirty = way_valid[victim_way] && way_dirty[victim_way];
    assign hit = update_slot_hit && (|update_way_match);
    assign miss = update_slot_hit && !(|update_way_match);
    assign merge = |update_line_match;
    assign merge_pending_now = |(update_line_match & entry_line_pending);
    assign merge_allowed = update_write ? (!(|(update_line_match & entry_write_merged)) && second_line_available)
                                        : !(|(update_line_match & entry_reads_full));
    assign needs_entry = !update_write || victim_dirty;
    assign essential = miss || (update_write && !(|(update_way_match & way_dirty)));
    assign can_displace = !update_hazard && !transit_valid && !slot_active;

    // WAIT DECISION
    // Whatever waits is replayed with every younger request, so one line is served in arrival order.
    assign wait_request = update_hazard
                          || !update_slot_hit
                          || (merge && !(merge_pending_now && merge_allowed))
                          || update_victim_match
                          || (miss && !victim_found)
                          || (miss && needs_entry && !entry_free_available);

    assign request_replay = update_valid && wait_request;
    assign commit = update_valid && !wait_request;
    assign request_commit = commit;
    assign commit_hit = commit && hit && !merge;
    assign commit_merge = commit && merge;
    assign commit_miss = commit && miss;

    // ROW UPDATE
    assign target_way = miss ? victim_way : hit_way;
    assign new_order = order_touch(order, target_way);

    // Field writes use constant selects only, because Yosys turns a variable one into a negative shift.
    always_comb begin
        new_row = update_row_data;
        new_row[112:108] = order_encode(new_order);
        for (int way = 0; way < 4; way++) begin
            if (target_way == 2'(way)) begin
                if (miss) begin
                    new_row[25*way +: 25] = update_tag;
                    new_row[100 + way] = 1'b1;
                    new_row[104 + way] = update_write;
                end else if (update_write) begin
                    new_row[104 + way] = 1'b1;
                end
            end
        end
    end

    assign row_write = commit && (essential || (new_order != order));
    assign mark_dirty = row_write;
    assign update_slot = update_addr[8:2];

    // PREDICTOR UPDATE
    always_comb begin
        new_predictor_row = update_predictor_data;
        for (int entry = 0; entry < 16; entry++) begin
            if (update_predictor_entry == 4'(entry)) begin
                new_predictor_row[2*entry +: 2] = target_way;
            end
        end
    end

    assign predictor_write = commit && !update_write && (commit_miss || (commit_hit && !update_predicted_correct));

    // SCHEDULER PUSH
    assign hit_address = (25'(hit_way) << sets_log2) | 25'(update_set);
    assign victim_address = (25'(victim_way) << sets_log2) | 25'(update_set);
    assign displace = update_valid && !update_slot_hit && can_displace;

    always_comb begin
        push_valid = 1'b0;
        push_kind = KIND_READ;
        push_address = hit_address;
        push_info = update_id;
        push_line = second_line_index;
        push_flag = 1'b0;
        if (displace) begin
            push_valid = 1'b1;
            push_kind = KIND_METADATA;
        end else if (commit_hit) begin
            push_valid = update_write || !update_spec_loaded;
            push_kind = update_write ? KIND_WRITE : KIND_READ;
        end else if (commit_merge) begin
            push_valid = update_write;
            push_kind = KIND_MOVE;
            push_info = 8'(entry_free_index);
            for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
                if (update_line_match[entry]) begin
                    push_info = 8'(entry);
                end
            end
        end else if (commit_miss) begin
            push_valid = update_write || victim_dirty;
            push_kind = update_write ? KIND_WRITE : KIND_VICTIM_READ;
            push_address = victim_address;
            push_info = 8'(entry_free_index);
            push_flag = victim_dirty;
        end
    end

    assign spec_reissue = commit_hit && !update_write && update_reissue_pending;
    assign reissue_possible = update_valid && update_reissue_pending;
    assign reissue_address = hit_address;
    assign spec_release = update_valid && update_reissue_pending && !spec_reissue;
    assign schedule_reserved = 2'(check_stage_valid) + 2'(update_valid);

    // MISS STATUS UPDATE
    assign update_reference = update_valid ? update_line_match : '0;
    assign allocate = commit_miss && needs_entry;
    assign allocate_read = !update_write;
    assign allocate_line = update_addr;
    assign allocate_way = victim_way;
    assign allocate_victim_tag = update_row_data[25*victim_way +: 25];
    assign allocate_victim_dirty = victim_dirty;
    assign merge_read = commit_merge && !update_write;
    assign merge_write = commit_merge && update_write;
    assign merge_id = update_id;

    // METADATA DISPLACEMENT
    assign displace_writeback = update_row_data[126] && slot_dirty;
    assign displace_upper_old = update_row_data[125:113];
    assign displace_upper_new = update_upper;

    // ACKNOWLEDGEMENTS AND COUNTERS
    assign ack_push = commit && update_write;
    assign ack_id = update_id;
    assign count_hit = commit_hit;
    assign count_miss = commit_merge || commit_miss;
    assign count_mispredict = commit_hit && !update_write && !update_predicted_correct;
    assign count_tag_miss = displace;
    assign pipeline_empty = !check_stage_valid && !update_valid;

endmodule
