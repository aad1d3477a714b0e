    // HBM3 WRITES OF SLICE 0
    typedef struct {
        hbm_address_t address;
        line_t        data;
        longint       at;
    } hbm_write_t;

    hbm_write_t   slice0_writes[$];
    bit           slice0_writes_kept = 0;
    bit           slice0_beat_zero = 0;
    hbm_address_t slice0_write_address;
    logic [255:0] slice0_write_low;

    // Whole writes only, also while rst_n is low. A write cut by the block's own reset is not kept.
    always @(posedge clk) begin
        if (slice0_writes_kept && hbm_req_valid[0] && hbm_req_write[0] && slice0_beat_zero && hbm_req_last[0]) begin
            slice0_writes.push_back('{address: slice0_write_address, data: {hbm_req_data[0], slice0_write_low}, at: cycle});
        end
        slice0_beat_zero = hbm_req_valid[0] && hbm_req_write[0] && !hbm_req_last[0];
        slice0_write_address = hbm_req_addr[0];
        slice0_write_low = hbm_req_data[0];
    end

    // LINES AT SETS_LOG2 15
    function automatic line_address_t line_15(int tag, int set);
        return line_of(25'(tag), 22'(set), 15);
    endfunction

    // Read misses of tags 1 to 4, one at a time: tag 1 lands in way 3 and tag 4 in way 0, so the
    // order is index 0, (0, 1, 2, 3).
    task automatic fill_set(int set);
        for (int tag = 1; tag <= WAYS; tag++) begin
            read_alone(0, line_15(tag, set));
        end
    endtask

    // Index of a permutation of the ways, most recent first, in lexicographic order.
    function automatic string order_text(int index);
        int ways[$] = '{0, 1, 2, 3};
        int place;
        int factorial[4] = '{6, 2, 1, 1};
        string text;
        text = "(";
        for (int step = 0; step < WAYS; step++) begin
            place = index / factorial[step];
            index = index % factorial[step];
            if (place >= ways.size()) begin
                return "(not a permutation)";
            end
            text = {text, $sformatf("%0d", ways[place]), step < WAYS - 1 ? ", " : ")"};
            ways.delete(place);
        end
        return text;
    endfunction

    // The last write of the set's metadata line after the mark must carry the expected order.
    function automatic void expect_order(int mark, int set, int expected, string what);
        hbm_address_t address;
        record_t      record;
        int           found;
        int           order;
        address = metadata_address(22'(set), 15);
        found = -1;
        for (int index = mark; index < slice0_writes.size(); index++) begin
            if (slice0_writes[index].address == address) begin
                found = index;
            end
        end
        if (found < 0) begin
            fail($sformatf("%s: metadata line %h was not written back when displaced", what, address));
            return;
        end
        record = record_of(slice0_writes[found].data, set % 4);
        order = int'(record[112:108]);
        if (order != expected) begin
            fail($sformatf("%s: metadata line %h written at cycle %0d gives set %0d order %0d %s, expected %0d %s",
                           what, address, slice0_writes[found].at, set, order, order_text(order),
                           expected, order_text(expected)));
        end
    endfunction

    task automatic expect_arrivals(int first_id, int second_id, int gap, string what);
        longint measured;
        measured = mesh_outstanding[0][second_id].arrival - mesh_outstanding[0][first_id].arrival;
        if (measured != longint'(gap)) begin
            fail($sformatf("%s: the two requests reached the mesh pins %0d cycles apart, the case needs %0d", what, measured, gap));
        end
    endtask

    // RECENCY ORDER
    // Hits of ways 3 and 2 on consecutive cycles leave (2, 3, 0, 1), so way 3 must not be the least recent.
    task automatic recency_behind_update();
        int first_id;
        int second_id;
        int mark;
        fill_set(40);
        send_id(0, 1'b0, line_15(1, 40), first_id);
        send_id(0, 1'b0, line_15(2, 40), second_id);
        wait_quiet(0);
        expect_arrivals(first_id, second_id, 1, "set 40");
        mark = slice0_writes.size();
        read_alone(0, line_15(1, 40 + SLOT_STRIDE));
        expect_order(mark, 40, 16, "hits of ways 3 and 2 one cycle apart");
    endtask

    // The read waits for the metadata fetch, and the write five cycles behind it replays right after it.
    task automatic recency_after_fetch();
        int read_id;
        int write_id;
        int mark;
        fill_set(52);
        read_alone(0, line_15(1, 52 + SLOT_STRIDE));
        send_id(0, 1'b0, line_15(1, 52), read_id);
        settle(5);
        send_id(0, 1'b1, line_15(2, 52), write_id);
        wait_quiet(0);
        expect_arrivals(read_id, write_id, 5, "set 52");
        mark = slice0_writes.size();
        read_alone(0, line_15(1, 52 + SLOT_STRIDE));
        expect_order(mark, 52, 16, "read and write replayed behind a metadata fetch");
    endtask

    // Sets 0, 2, 4 and 6 are rows 0 to 3 of tag bank 0, so four hits on consecutive cycles fill its
    // write-back buffer while the lookups behind them keep the macro busy.
    task automatic recency_buffer_full();
        int sets[4] = '{0, 2, 4, 6};
        int ids[4];
        int mark;
        foreach (sets[index]) begin
            fill_set(sets[index]);
        end
        foreach (sets[index]) begin
            send_id(0, 1'b0, line_15(1, sets[index]), ids[index]);
        end
        wait_quiet(0);
        for (int index = 1; index < 4; index++) begin
            expect_arrivals(ids[index - 1], ids[index], 1, "sets 0 to 6");
        end
        mark = slice0_writes.size();
        read_alone(0, line_15(1, 0 + SLOT_STRIDE));
        read_alone(0, line_15(1, 4 + SLOT_STRIDE));
        foreach (sets[index]) begin
            expect_order(mark, sets[index], 18, "hits of way 3 on four rows of one bank in consecutive cycles");
        end
    endtask

    // A hit that changes the order of a clean metadata line must have the line written back.
    task automatic recency_clean_slot();
        int mark;
        fill_set(56);
        mark = slice0_writes.size();
        read_alone(0, line_15(1, 56 + SLOT_STRIDE));
        expect_order(mark, 56, 0, "set 56 after its fill");
        read_alone(0, line_15(1, 56));
        mark = slice0_writes.size();
        read_alone(0, line_15(1, 56 + SLOT_STRIDE));
        expect_order(mark, 56, 18, "a hit of way 3 in a metadata line fetched clean");
    endtask

    // PARTNER RESETS THAT CUT A MESSAGE
    // A core reset from the caller's falling edge. The mesh stop and the HBM3 controller enter their
    // resets the given number of cycles after rst_n falls, the slow tier with it, and all leave with it.
    task automatic reset_from_here(int mesh_cycles, int hbm_cycles);
        for (int step = 0; step <= CORE_RESET_CYCLES; step++) begin
            if (step > 0) begin
                @(negedge clk);
            end
            rst_n = step >= CORE_RESET_CYCLES;
            mesh_reset_n = step < mesh_cycles ? mesh_reset_n : step >= CORE_RESET_CYCLES;
            hbm_reset_n = step < hbm_cycles ? hbm_reset_n : step >= CORE_RESET_CYCLES;
            slow_reset_n = step >= CORE_RESET_CYCLES;
            if (step == 0) begin
                forget_core_state();
            end
            if (step == CORE_RESET_CYCLES) begin
                core_release_cycle = cycle;
            end
        end
    endtask

    // Read responses of the cut read on mesh0_rsp, checked beat by beat until the mesh stop's reset.
    bit    cut_read_watched = 0;
    int    cut_read_id;
    line_t cut_read_line;

    always @(posedge clk) begin
        if (cut_read_watched && mesh_reset_n && mesh_rsp_valid[0] && !mesh_rsp_write[0] && mesh_rsp_id[0] == 8'(cut_read_id)
            && mesh_rsp_data[0] != cut_read_line[256 * int'(mesh_rsp_last[0]) +: 256]) begin
            fail($sformatf("mesh0 response to the read of line %h cut at the HBM3 pins: beat %0d is not the line's data (%h..., expected %h...)",
                           cut_read_line[39:0], mesh_rsp_last[0], mesh_rsp_data[0][255:192],
                           cut_read_line[256 * int'(mesh_rsp_last[0]) + 192 +: 64]));
        end
    end

    localparam line_address_t CUT_READ_LINE = 40'h91A_0007;     // tag 0x1234, set 7

    // rst_n falls in the cycle after beat 0 of a read hit's HBM3 response, and the controller enters its
    // reset in that cycle, so beat 1 never comes. The mesh stop follows 12 cycles after the fall.
    task automatic cut_hbm_response();
        int id;
        int waited;
        read_alone(0, CUT_READ_LINE);
        read_alone(0, CUT_READ_LINE);

        // other lines through every place of the HBM3 response queue
        for (int set = 8; set < 14; set++) begin
            read_alone(0, line_15(1, set));
        end
        for (int set = 8; set < 14; set++) begin
            read_alone(0, line_15(1, set));
        end

        cut_read_line = reference.expected_read(0, CUT_READ_LINE);
        send_id(0, 1'b0, CUT_READ_LINE, id);
        cut_read_id = id;
        for (waited = 0; waited < 200; waited++) begin
            @(negedge clk);
            if (hbm_rsp_valid[0] && !hbm_rsp_last[0] && hbm_rsp_data[0] == cut_read_line[255:0]) begin
                break;
            end
        end
        if (waited >= 200) begin
            fail($sformatf("the read of line %h never got beat 0 of its HBM3 response", CUT_READ_LINE));
            return;
        end
        cut_read_watched = 1;
        reset_from_here(12, 0);
        cut_read_watched = 0;
        bring_up();
    endtask

    localparam line_address_t CUT_WRITE_LINE = 40'h91A_000B;    // tag 0x1234, set 11

    // The mesh stop enters its reset between the two flits of a write hit, and rst_n falls 3 cycles
    // later. The integration notes bound a partner's entry only from above, and this lead is the
    // shortest at which a write started on beat 0 alone leaves the block before its outputs are reset.
    localparam int CUT_WRITE_LEAD = 3;

    task automatic cut_mesh_write();
        hbm_address_t way_lines[WAYS];
        line_t        sent;
        string        beat_zero;
        int           id;
        int           waited;
        int           mark;
        read_alone(0, CUT_WRITE_LINE);
        read_alone(0, CUT_WRITE_LINE);

        // other data through every place of the write-data queue
        for (int set = 16; set < 22; set++) begin
            read_alone(0, line_15(1, set));
        end
        for (int set = 16; set < 22; set++) begin
            write_alone(0, line_15(1, set));
        end
        settle(20);

        mark = slice0_writes.size();
        send_id(0, 1'b1, CUT_WRITE_LINE, id);
        for (waited = 0; waited < 200; waited++) begin
            @(negedge clk);
            if (mesh_req_valid[0] && mesh_req_write[0] && !mesh_req_last[0] && mesh_req_addr[0] == CUT_WRITE_LINE) begin
                break;
            end
        end
        if (waited >= 200) begin
            fail($sformatf("the write of line %h never reached the mesh pins", CUT_WRITE_LINE));
            return;
        end
        sent = reference.expected_read(0, CUT_WRITE_LINE);
        mesh_reset_n = 1'b0;
        repeat (CUT_WRITE_LEAD) @(negedge clk);
        reset_from_here(0, 12);

        for (int way = 0; way < WAYS; way++) begin
            way_lines[way] = (25'(way) << 15) | 25'(set_of(CUT_WRITE_LINE, 15));
        end
        for (int index = mark; index < slice0_writes.size(); index++) begin
            if (slice0_writes[index].address inside {way_lines} && slice0_writes[index].data != sent) begin
                beat_zero = slice0_writes[index].data[255:0] == sent[255:0] ? "as sent" : "not as sent";
                fail($sformatf("HBM3 write to %h at cycle %0d after the mesh write of line %h lost beat 1: beat 0 %s, beat 1 %h..., the mesh sent %h...",
                               slice0_writes[index].address, slice0_writes[index].at, CUT_WRITE_LINE, beat_zero,
                               slice0_writes[index].data[511:448], sent[511:448]));
            end
        end
        bring_up();
    endtask

    task automatic case_recency_and_cut_messages();
        slice0_writes_kept = 1;
        bring_up();
        recency_behind_update();
        recency_after_fetch();
        recency_buffer_full();
        recency_clean_slot();
        cut_hbm_response();
        cut_mesh_write();
        read_alone(0, CUT_READ_LINE);
        write_alone(0, CUT_WRITE_LINE);
        read_alone(0, CUT_WRITE_LINE);
    endtask
