    // LINES
    // Tags carry a pattern in their upper bits, drawn once a run, so tag compares see more than small numbers.
    logic [24:0] tag_pattern = '0;

    function automatic line_address_t line_at(int slice, int tag, int set);
        logic [24:0] mask;
        mask = 25'((40'd1 << (40 - sets_log2[slice])) - 40'd1) & ~25'h3F;
        return line_of(25'(tag) ^ (tag_pattern & mask), 22'(set), sets_log2[slice]);
    endfunction

    // Same set, and the same index of the way predictor: bits n and n + 12 cancel in the
    // 12-bit XOR fold of the line address.
    function automatic line_address_t alias_of(int slice, line_address_t address);
        return address ^ (40'd1 << sets_log2[slice]) ^ (40'd1 << (sets_log2[slice] + 12));
    endfunction

    // The tag-cache slot is metadata-line bits [6:0], so set s and set s + 512 share one.
    localparam int SLOT_STRIDE = 512;

    function automatic void hold_fill(int slice, line_address_t address);
        slow_hold[line_key(slice, address)] = 1;
    endfunction

    function automatic void release_fill(int slice, line_address_t address);
        slow_hold.delete(line_key(slice, address));
    endfunction

    // Four fresh lines through a set push out every line that was in it.
    task automatic evict_set(int slice, int set, int first_tag);
        for (int tag = first_tag; tag < first_tag + WAYS; tag++) begin
            read_alone(slice, line_at(slice, tag, set));
        end
    endtask

    task automatic read_burst_latency(int slice, line_address_t lines[$], int gap, output int worst);
        int ids[$];
        int id;
        int latency;
        worst = 0;
        hbm_read_log[slice].delete();
        log_hbm_reads[slice] = 1;
        foreach (lines[index]) begin
            send_id(slice, 1'b0, lines[index], id);
            ids.push_back(id);
            settle(gap);
        end
        wait_quiet(slice);
        log_hbm_reads[slice] = 0;
        foreach (lines[index]) begin
            latency = -1;
            foreach (hbm_read_log[slice][entry]) begin
                if (latency < 0 && hbm_read_log[slice][entry].at >= mesh_outstanding[slice][ids[index]].arrival
                    && hbm_kind(hbm_read_log[slice][entry].address, sets_log2[slice]) == DATA_LINE
                    && hbm_set(hbm_read_log[slice][entry].address, sets_log2[slice]) == set_of(lines[index], sets_log2[slice])) begin
                    latency = int'(hbm_read_log[slice][entry].at - mesh_outstanding[slice][ids[index]].arrival);
                end
            end
            if (latency < 0) begin
                fail($sformatf("slice %0d read of line %h never reached the HBM3 pins", slice, lines[index]));
            end
            worst = latency > worst ? latency : worst;
        end
    endtask

    // WORKLOAD
    task automatic case_workload();
        logic [31:0] mispredicts;
        line_address_t lines[$];
        int latency;
        int worst;
        int fills;
        real rate;
        bring_up();
        for (int set = 0; set < 64; set++) begin
            lines.push_back(line_at(0, 1, set));
        end
        foreach (lines[index]) begin
            read_line(0, lines[index]);
        end
        wait_quiet(0);
        foreach (lines[index]) begin
            read_line(0, lines[index]);
        end
        wait_quiet(0);

        // issue latency, queues empty
        worst = 0;
        for (int index = 0; index < 8; index++) begin
            issue_latency(0, lines[7 * index], latency);
            worst = latency > worst ? latency : worst;
        end

        // sustained hits, every credit returned at once
        hbm_latency_min[0] = 12;
        hbm_latency_max[0] = 12;
        counter_read(0, MISPREDICTS, mispredicts);
        fills = slow_reads[0];
        read_completions[0].delete();
        record_completions[0] = 1;
        read_stream(0, lines, 1200);
        wait_quiet(0);
        record_completions[0] = 0;
        rate = hit_rate(0, 100);
        if (slow_reads[0] != fills) begin
            fail($sformatf("slice 0 missed %0d times in a stream of hits", slow_reads[0] - fills));
        end
        expect_counter(0, MISPREDICTS, mispredicts, "stream of hits to trained lines");
        $display("FIGURE hit_gbps %.2f", rate);
        $display("FIGURE hit_issue_cycles %0d", worst);
        if (rate < 25.6 - 1e-6 || worst > 4) begin
            fail($sformatf("read hits at %.2f GB/s (at least 25.6) and %0d cycles to the HBM3 pins (at most 4)", rate, worst));
        end

        fork
            ack_in_stream(0);
            ack_in_stream(1);
            ack_in_stream(2);
            ack_in_stream(3);
            ack_in_stream(4);
            ack_in_stream(5);
            ack_in_stream(6);
            ack_in_stream(7);
        join
    endtask

    // A write hit in a stream of read hits. The mesh response register is shared round-robin, so the
    // write's acknowledgement must leave before the data of every read that reached the pins after it.
    localparam int STREAM_SETS = 100;
    localparam int STREAM_LINES = 16;

    task automatic ack_in_stream(int slice);
        line_address_t lines[$];
        line_address_t written;
        int read_ids[$];
        int write_id;
        int id;
        int overtaken;
        for (int set = 0; set < STREAM_LINES; set++) begin
            lines.push_back(line_at(slice, 2, STREAM_SETS + set));
        end
        written = line_at(slice, 2, STREAM_SETS + STREAM_LINES);
        write_line(slice, written);
        for (int pass = 0; pass < 2; pass++) begin
            foreach (lines[index]) begin
                read_line(slice, lines[index]);
            end
            wait_quiet(slice);
        end

        hbm_latency_min[slice] = 12;
        hbm_latency_max[slice] = 12;
        write_id = -1;
        for (int sent = 0; sent < 3 * STREAM_LINES; ) begin
            if (mesh_waiting[slice].size() >= 4) begin
                @(posedge clk);
            end else if (sent == STREAM_LINES && write_id < 0) begin
                send_id(slice, 1'b1, written, write_id);
            end else begin
                send_id(slice, 1'b0, lines[sent % STREAM_LINES], id);
                read_ids.push_back(id);
                sent++;
            end
        end
        wait_quiet(slice);

        overtaken = 0;
        foreach (read_ids[index]) begin
            if (mesh_outstanding[slice][read_ids[index]].arrival > mesh_outstanding[slice][write_id].arrival
                && answered[slice][read_ids[index]] < answered[slice][write_id]) begin
                overtaken++;
            end
        end
        if (overtaken > 0) begin
            fail($sformatf("slice %0d: %0d reads that arrived after a write hit were answered before its acknowledgement",
                           slice, overtaken));
        end
    endtask

    // RANDOM TRAFFIC
    // Sets 0 to 7 share tag-cache slots with sets 512 to 519, and six tags a set overflow four ways.
    int traffic_sets[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 96, 97, 98, 99, 512, 513, 514, 515, 516, 517, 518, 519};

    task automatic random_traffic(int slice, int count);
        line_address_t address;
        line_address_t previous;
        previous = line_at(slice, 0, 0);
        for (int sent = 0; sent < count; sent++) begin
            while (requests_open[slice] >= 24) begin
                @(posedge clk);
            end
            if ($urandom % 4 == 0) begin
                address = previous;
            end else begin
                address = line_at(slice, random_between(0, 5), traffic_sets[$urandom % traffic_sets.size()]);
            end
            send(slice, 1'($urandom), address);
            previous = address;
            if ($urandom % 3 == 0) begin
                settle(random_between(1, 8));
            end
        end
    endtask

    task automatic traffic_on_all(int count);
        fork
            random_traffic(0, count);
            random_traffic(1, count);
            random_traffic(2, count);
            random_traffic(3, count);
            random_traffic(4, count);
            random_traffic(5, count);
            random_traffic(6, count);
            random_traffic(7, count);
        join
    endtask

    task automatic random_partners();
        for (int slice = 0; slice < SLICES; slice++) begin
            hbm_latency_min[slice] = random_between(2, 10);
            hbm_latency_max[slice] = hbm_latency_min[slice] + random_between(0, 40);
            hbm_credit_delay[slice] = random_between(0, 3);
            mesh_response_credit_delay[slice] = random_between(0, 6);
        end
        slow_latency_min = random_between(10, 30);
        slow_latency_max = slow_latency_min + random_between(0, 80);
        slow_credit_delay = random_between(0, 4);
    endtask

    task automatic expect_every_outcome(int slice);
        logic [31:0] value;
        for (logic [5:0] offset = HITS; offset <= WRITEBACKS; offset++) begin
            if (offset == MISPREDICTS) begin
                continue;
            end
            checked_read(slice, offset, value);
            if (value == 0) begin
                fail($sformatf("random traffic on slice %0d gave no %s", slice, register_name(offset)));
            end
        end
    endtask

    // HBM3 and slow-tier request credits held now and then, so the queues behind them fill up.
    task automatic squeeze_credits(int rounds);
        int slice;
        for (int round = 0; round < rounds; round++) begin
            settle(random_between(50, 300));
            slice = random_between(0, SLICES - 1);
            hbm_credit_hold[slice] = 1;
            slow_credit_hold = round % 3 == 0;
            settle(random_between(20, 80));
            hbm_credit_hold[slice] = 0;
            slow_credit_hold = 0;
        end
    endtask

    task automatic case_random();
        bring_up();
        random_partners();
        fork
            traffic_on_all(400);
            squeeze_credits(30);
        join
        wait_all_quiet();
        for (int slice = 0; slice < SLICES; slice++) begin
            expect_every_outcome(slice);
        end
    endtask

    // REVIEW FINDINGS ON THE ORDERING OF REQUESTS
    // DR-1: a write hit, then a read of the same line one cycle behind, must keep the dirty bit.
    // Three predicted hits to sets s, s + 2 and s + 4, two cycles apart, each reach HBM3 within four cycles.
    task automatic case_dr1(int slice);
        line_address_t a;
        line_address_t b;
        line_address_t c;
        line_address_t lines[$];
        int worst;
        a = line_at(slice, 1, 8);
        b = line_at(slice, 1, 10);
        c = line_at(slice, 1, 12);
        read_alone(slice, a);
        read_alone(slice, b);
        read_alone(slice, c);
        write_line(slice, a);
        read_line(slice, a);
        read_line(slice, b);
        wait_quiet(slice);
        evict_set(slice, 8, 2);
        read_alone(slice, a);

        read_alone(slice, a);
        read_alone(slice, a);
        read_alone(slice, b);
        read_alone(slice, c);
        lines = '{a, b, c};
        read_burst_latency(slice, lines, 2, worst);
        if (worst > 4) begin
            fail($sformatf("DR-1: reads to sets 8, 10 and 12 two cycles apart took %0d cycles to the HBM3 pins", worst));
        end
    endtask

    // DR-3: a read of the dirty victim one cycle behind the miss that evicts it. The second round
    // inverts the upper tag bits, so the victim match sees every tag bit both ways.
    task automatic case_dr3(int slice);
        logic [31:0] written_back;
        logic [24:0] flip;
        for (int round = 0; round < 2; round++) begin
            flip = round == 0 ? '0 : 25'h1FF_FFC0;
            for (int tag = 1; tag <= 4; tag++) begin
                write_alone(slice, line_at(slice, tag ^ flip, 16 + round));
            end
            for (int tag = 2; tag <= 4; tag++) begin
                read_alone(slice, line_at(slice, tag ^ flip, 16 + round));
            end
            counter_read(slice, WRITEBACKS, written_back);
            read_line(slice, line_at(slice, 5 ^ flip, 16 + round));
            read_line(slice, line_at(slice, 1 ^ flip, 16 + round));
            wait_quiet(slice);
            expect_counter_above(slice, WRITEBACKS, written_back, "DR-3: a miss into a set of four dirty lines");
            for (int tag = 1; tag <= 5; tag++) begin
                read_alone(slice, line_at(slice, tag ^ flip, 16 + round));
            end
        end
    endtask

    // DR-4: read, write, read merged on one line during its fill.
    task automatic case_dr4(int slice);
        logic [31:0] misses;
        line_address_t a;
        a = line_at(slice, 1, 20);
        counter_read(slice, MISSES, misses);
        read_line(slice, a);
        write_line(slice, a);
        read_line(slice, a);
        wait_quiet(slice);
        expect_counter(slice, MISSES, misses + 3, "DR-4: read, write and read merged during one fill");
        read_alone(slice, a);
        evict_set(slice, 20, 2);
        read_alone(slice, a);
    endtask

    // DR-6: a new miss must not take a way whose fill is pending, and a miss waits while all four are.
    // The pending line is made dirty by a merged write, so a wrong victim would be written back.
    task automatic case_dr6(int slice);
        int id;
        for (int tag = 1; tag <= 4; tag++) begin
            read_alone(slice, line_at(slice, tag, 24));
        end
        for (int tag = 1; tag <= 4; tag++) begin
            write_alone(slice, line_at(slice, tag, 24));
        end
        for (int tag = 5; tag <= 8; tag++) begin
            hold_fill(slice, line_at(slice, tag, 24));
        end
        read_line(slice, line_at(slice, 5, 24));
        write_line(slice, line_at(slice, 5, 24));
        settle(30);
        for (int tag = 2; tag <= 4; tag++) begin
            send_id(slice, 1'b0, line_at(slice, tag, 24), id);
            wait_done(slice, id);
        end
        read_line(slice, line_at(slice, 6, 24));
        write_line(slice, line_at(slice, 6, 24));
        settle(30);
        read_line(slice, line_at(slice, 7, 24));
        read_line(slice, line_at(slice, 8, 24));
        settle(30);
        read_line(slice, line_at(slice, 9, 24));
        settle(100);
        for (int tag = 5; tag <= 8; tag++) begin
            release_fill(slice, line_at(slice, tag, 24));
        end
        wait_quiet(slice);
        for (int tag = 1; tag <= 9; tag++) begin
            read_alone(slice, line_at(slice, tag, 24));
        end
        evict_set(slice, 24, 10);
        for (int tag = 1; tag <= 9; tag++) begin
            read_alone(slice, line_at(slice, tag, 24));
        end
    endtask

    // DR-7: a mispredicted read reissued while HBM3 credits are held must stay behind an older write to its line.
    task automatic case_dr7(int slice);
        line_address_t a;
        line_address_t b;
        a = line_at(slice, 1, 28);
        b = alias_of(slice, a);
        for (int set = 32; set < 40; set++) begin
            read_alone(slice, line_at(slice, 1, set));
        end
        read_alone(slice, a);
        read_alone(slice, b);
        read_alone(slice, a);
        read_alone(slice, b);
        hbm_credit_hold[slice] = 1;
        for (int set = 32; set < 40; set++) begin
            write_line(slice, line_at(slice, 1, set));
        end
        settle(40);
        write_line(slice, a);
        read_line(slice, a);
        settle(60);
        hbm_credit_hold[slice] = 0;
        wait_quiet(slice);
        read_alone(slice, a);

        // Write misses that evict dirty lines while HBM3 credits are held: with 16 credits, the
        // sixth victim read takes the last one and its write waits for two more.
        for (int set = 240; set < 246; set++) begin
            for (int tag = 1; tag <= WAYS; tag++) begin
                write_alone(slice, line_at(slice, tag, set));
            end
        end
        hbm_credit_hold[slice] = 1;
        for (int set = 240; set < 246; set++) begin
            write_line(slice, line_at(slice, WAYS + 1, set));
        end
        settle(80);
        hbm_credit_hold[slice] = 0;
        wait_quiet(slice);
        for (int set = 240; set < 246; set++) begin
            read_alone(slice, line_at(slice, 1, set));
            read_alone(slice, line_at(slice, WAYS + 1, set));
        end
    endtask

    // Second review, case 1: a pending miss outlives its set's tag-cache row.
    task automatic case_pending_miss_row(int slice);
        line_address_t a;
        line_address_t victim;
        for (int tag = 1; tag <= 4; tag++) begin
            write_alone(slice, line_at(slice, tag, 64));
        end
        for (int tag = 2; tag <= 4; tag++) begin
            read_alone(slice, line_at(slice, tag, 64));
        end
        a = line_at(slice, 5, 64);
        victim = line_at(slice, 1, 64);
        hold_fill(slice, a);
        read_line(slice, a);
        settle(10);
        read_line(slice, line_at(slice, 1, 64 + SLOT_STRIDE));
        write_line(slice, a);
        read_line(slice, victim);
        read_line(slice, a);
        settle(80);
        release_fill(slice, a);
        wait_quiet(slice);
        read_alone(slice, a);
        read_alone(slice, victim);
        evict_set(slice, 64, 6);
        read_alone(slice, a);
    endtask

    // Second review, case 2: a request waiting for replay is not overtaken by a younger one to its line.
    task automatic case_replay_order(int slice);
        line_address_t a;
        line_address_t c;
        a = line_at(slice, 2, 40 + SLOT_STRIDE);
        c = line_at(slice, 3, 44);

        // tag-cache miss, read first
        write_alone(slice, a);
        read_alone(slice, line_at(slice, 1, 40));
        read_line(slice, a);
        write_line(slice, a);
        wait_quiet(slice);
        read_alone(slice, a);

        // tag-cache miss, write first
        read_alone(slice, line_at(slice, 1, 40));
        write_line(slice, a);
        read_line(slice, a);
        wait_quiet(slice);

        // fifth merged read
        hold_fill(slice, c);
        for (int count = 0; count < 5; count++) begin
            read_line(slice, c);
        end
        write_line(slice, c);
        read_line(slice, c);
        settle(80);
        release_fill(slice, c);
        wait_quiet(slice);
        read_alone(slice, c);
    endtask

    // Every slice runs every case, each slice starting at another one.
    task automatic ordering_cases(int slice);
        for (int step = 0; step < 7; step++) begin
            case ((slice + step) % 7)
                0: case_dr1(slice);
                1: case_dr3(slice);
                2: case_dr4(slice);
                3: case_dr6(slice);
                4: case_dr7(slice);
                5: case_pending_miss_row(slice);
                default: case_replay_order(slice);
            endcase
        end
    endtask

    // MISS-STATUS ENTRIES ONE BY ONE
    // Entries are taken lowest free first. Write misses that evict dirty lines while HBM3 answers
    // their victim reads only after BUSY_LATENCY cycles keep entries 0 to k-1 busy, so the cases
    // below land in entry k. Held fills cannot serve here, because a slice has one slow-tier read
    // outstanding and a held fill would stop every later one. The busy writes stay in sets of
    // their own, so they pend in no way that the cases use.
    localparam int BUSY_SETS = 600;
    localparam int ENTRY_SETS = 700;
    localparam int CHURN_SETS = 800;
    localparam int BUSY_LATENCY = 2000;

    int tracked[SLICES][$];

    task automatic send_tracked(int slice, bit write, line_address_t address);
        int id;
        send_id(slice, write, address, id);
        tracked[slice].push_back(id);
    endtask

    task automatic wait_tracked(int slice);
        foreach (tracked[slice][index]) begin
            wait_done(slice, tracked[slice][index]);
        end
        tracked[slice].delete();
    endtask

    task automatic tracked_alone(int slice, bit write, line_address_t address);
        send_tracked(slice, write, address);
        wait_tracked(slice);
    endtask

    // Four merged reads, then a merged write and a read behind it, which is served from the write's line.
    task automatic entry_merges(int slice, int entry);
        line_address_t a;
        a = line_at(slice, 1 + entry, ENTRY_SETS + 2 * entry);
        hold_fill(slice, a);
        for (int count = 0; count < 4; count++) begin
            send_tracked(slice, 1'b0, a);
        end
        send_tracked(slice, 1'b1, a);
        send_tracked(slice, 1'b0, a);
        settle(60);
        release_fill(slice, a);
        wait_tracked(slice);
    endtask

    // A dirty victim read right behind the miss that evicts it must wait for its write-back.
    task automatic entry_victim(int slice, int entry);
        int set;
        set = ENTRY_SETS + 2 * entry + 1;
        for (int tag = 1; tag <= WAYS; tag++) begin
            tracked_alone(slice, 1'b1, line_at(slice, tag, set));
        end
        for (int tag = 2; tag <= WAYS; tag++) begin
            tracked_alone(slice, 1'b0, line_at(slice, tag, set));
        end
        send_tracked(slice, 1'b0, line_at(slice, WAYS + 1, set));
        send_tracked(slice, 1'b0, line_at(slice, 1, set));
        wait_tracked(slice);
        tracked_alone(slice, 1'b0, line_at(slice, 1, set));
    endtask

    // More merged writes in one entry than there are second fill lines, so a line not returned to
    // the pool ends in a merged write that waits for ever. The slow-tier latency of the sweep leaves
    // the write time to merge.
    task automatic entry_churn(int slice, int entry);
        line_address_t a;
        for (int round = 0; round <= FILL_LINES - MISS_ENTRIES; round++) begin
            a = line_at(slice, 10 + entry, CHURN_SETS + round);
            send_tracked(slice, 1'b0, a);
            send_tracked(slice, 1'b1, a);
            send_tracked(slice, 1'b0, a);
            wait_tracked(slice);
        end
    endtask

    // An install held back by HBM3 request credits, used up by write hits to another set of the slot.
    // The entry keeps its fill line until the install has read it, so the next miss, in a third set of
    // the slot, must take another entry and another line. Both lines are read back after the sweep.
    localparam int HELD_SETS = 900;

    task automatic entry_held_install(int slice, int entry);
        int set;
        int id;
        set = HELD_SETS + 4 * entry;
        hbm_credit_hold[slice] = 1;
        for (int write = 0; write <= hbm_request_depth / 2; write++) begin
            write_line(slice, line_at(slice, 1 + write % WAYS, set + 2));
        end
        settle(20);
        read_alone(slice, line_at(slice, 1, set));
        send_id(slice, 1'b0, line_at(slice, 1, set + 1), id);
        for (int waited = 0; waited < 150 && id_busy[slice][id]; waited++) begin
            @(posedge clk);
        end
        hbm_credit_hold[slice] = 0;
        wait_quiet(slice);
    endtask

    task automatic entry_sweep(int slice);
        int latency_min;
        int latency_max;

        // slots of the held installs
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            for (int tag = 1; tag <= WAYS; tag++) begin
                read_line(slice, line_at(slice, tag, HELD_SETS + 4 * entry + 2));
            end
        end
        wait_quiet(slice);
        for (int set = 0; set < MISS_ENTRIES - 1; set++) begin
            for (int tag = 1; tag <= WAYS; tag++) begin
                write_alone(slice, line_at(slice, 30 + tag, BUSY_SETS + set));
            end
        end
        latency_min = hbm_latency_min[slice];
        latency_max = hbm_latency_max[slice];
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            hbm_latency_min[slice] = BUSY_LATENCY;
            hbm_latency_max[slice] = BUSY_LATENCY;
            for (int busy = 0; busy < entry; busy++) begin
                write_line(slice, line_at(slice, 40 + entry, BUSY_SETS + busy));
            end
            wait_quiet(slice);
            settle(30);
            hbm_latency_min[slice] = latency_min;
            hbm_latency_max[slice] = latency_max;
            entry_held_install(slice, entry);
            entry_merges(slice, entry);
            entry_victim(slice, entry);
            entry_churn(slice, entry);
            wait_idle(slice);
        end

        // lines of the held installs
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            read_line(slice, line_at(slice, 1, HELD_SETS + 4 * entry));
            read_line(slice, line_at(slice, 1, HELD_SETS + 4 * entry + 1));
        end
        wait_quiet(slice);
    endtask

    task automatic case_review_ordering();
        bring_up();
        fork
            ordering_cases(0);
            ordering_cases(1);
            ordering_cases(2);
            ordering_cases(3);
            ordering_cases(4);
            ordering_cases(5);
            ordering_cases(6);
            ordering_cases(7);
        join
        slow_latency_min = 20;
        slow_latency_max = 24;
        fork
            entry_sweep(0);
            entry_sweep(1);
            entry_sweep(2);
            entry_sweep(3);
            entry_sweep(4);
            entry_sweep(5);
            entry_sweep(6);
            entry_sweep(7);
        join
        slow_latency_min = 20;
        slow_latency_max = 60;
    endtask

    // REVIEW FINDINGS ON TAGS, PREDICTION AND THE ADDRESS MAP
    // DR-2: a wrong-way read never leaves, and hits keep their rate when every read mispredicts.
    task automatic case_dr2(int slice);
        line_address_t a;
        line_address_t b;
        line_address_t lines[$];
        logic [31:0] mispredicts_before;
        logic [31:0] mispredicts_after;
        int reads_before;
        real rate;
        a = line_at(slice, 1, 44);
        b = alias_of(slice, a);
        read_alone(slice, a);
        read_alone(slice, b);
        read_alone(slice, a);
        counter_read(slice, MISPREDICTS, mispredicts_before);
        for (int round = 0; round < 4; round++) begin
            read_alone(slice, b);
            read_alone(slice, a);
        end
        counter_read(slice, MISPREDICTS, mispredicts_after);
        if (mispredicts_after - mispredicts_before != 8) begin
            fail($sformatf("DR-2: eight alternating reads of aliased lines gave %0d mispredicts",
                           mispredicts_after - mispredicts_before));
        end

        lines = '{a, b};
        hbm_latency_min[slice] = 12;
        hbm_latency_max[slice] = 12;
        reads_before = hbm_data_reads[slice];
        read_completions[slice].delete();
        record_completions[slice] = 1;
        read_stream(slice, lines, 400);
        wait_quiet(slice);
        record_completions[slice] = 0;
        if (hbm_data_reads[slice] - reads_before != 400) begin
            fail($sformatf("DR-2: 400 read hits sent %0d data reads to HBM3", hbm_data_reads[slice] - reads_before));
        end
        rate = hit_rate(slice, 40);
        $display("DR-2: alternating aliased hits at %.2f GB/s", rate);
        if (rate < 25.6 - 1e-6) begin
            fail($sformatf("DR-2: alternating aliased hits reached %.2f GB/s, below 25.6", rate));
        end
    endtask

    // Two mispredicted reads in consecutive cycles update two predictor rows, which the two-row
    // write-back buffer must both keep: each line is then predicted right.
    task automatic predictor_pair(int slice);
        line_address_t first;
        line_address_t second;
        logic [31:0] mispredicts;
        first = line_at(slice, 1, 36);
        second = line_at(slice, 1, 52);
        for (int round = 0; round < 2; round++) begin
            read_alone(slice, first);
            read_alone(slice, alias_of(slice, first));
            read_alone(slice, second);
            read_alone(slice, alias_of(slice, second));
            read_alone(slice, first);
            read_alone(slice, second);
            counter_read(slice, MISPREDICTS, mispredicts);
            read_line(slice, alias_of(slice, first));
            read_line(slice, alias_of(slice, second));
            wait_quiet(slice);
            read_alone(slice, alias_of(slice, first));
            read_alone(slice, alias_of(slice, second));
            expect_counter(slice, MISPREDICTS, mispredicts + 2, "two mispredicted reads back to back, then each read again alone");
            first = alias_of(slice, first);
            second = alias_of(slice, second);
        end
    endtask

    // DR-5: a write hit to a clean line while its dirty metadata line leaves the tag cache. The write
    // lands at several distances behind the displacing read, and must survive the line's eviction.
    task automatic case_dr5(int slice);
        logic [31:0] fetched;
        line_address_t a;
        line_address_t b;
        int gaps[6] = '{1, 3, 6, 10, 20, 40};
        b = line_at(slice, 1, 48 + SLOT_STRIDE);
        counter_read(slice, TAG_MISSES, fetched);
        foreach (gaps[round]) begin
            a = line_at(slice, round + 1, 48);
            read_alone(slice, a);
            write_alone(slice, line_at(slice, round + 1, 49));
            read_line(slice, b);
            settle(gaps[round]);
            write_line(slice, a);
            wait_quiet(slice);
            read_alone(slice, a);
            evict_set(slice, 48, 10 + 4 * round);
            read_alone(slice, a);
        end
        expect_counter_above(slice, TAG_MISSES, fetched + 6, "DR-5: sets 48 and 560 taking turns in one tag-cache slot");

        // a fetch right behind the displacement of the same metadata line
        a = line_at(slice, 1, 48);
        write_alone(slice, a);
        read_line(slice, b);
        read_line(slice, a);
        wait_quiet(slice);
        evict_set(slice, 48, 40);
        read_alone(slice, a);
    endtask

    // DR-8: lines that differ only above the set bits stay apart at every sets_log2.
    task automatic case_dr8(int slice);
        line_address_t lines[$];
        lines = '{40'd0, 40'd1 << sets_log2[slice], 40'd1 << 39, (40'd1 << 39) | (40'd1 << sets_log2[slice])};
        foreach (lines[index]) begin
            write_alone(slice, lines[index]);
        end
        foreach (lines[index]) begin
            read_alone(slice, lines[index]);
        end
        evict_set(slice, 0, 2);
        foreach (lines[index]) begin
            read_alone(slice, lines[index]);
        end
    endtask

    // More misses at once than the miss-status table holds, reads and then writes, to lines in many sets.
    task automatic miss_burst(int slice);
        logic [31:0] misses;
        for (int line = 0; line < 24; line++) begin
            read_line(slice, line_at(slice, 20 + line % 3, 128 + 5 * line));
        end
        for (int line = 0; line < 24; line++) begin
            write_line(slice, line_at(slice, 30 + line % 3, 130 + 5 * line));
        end
        wait_quiet(slice);
        for (int line = 0; line < 24; line++) begin
            read_line(slice, line_at(slice, 20 + line % 3, 128 + 5 * line));
            read_line(slice, line_at(slice, 30 + line % 3, 130 + 5 * line));
        end
        wait_quiet(slice);

        // Read misses on bank 0 in consecutive cycles fill its write-back buffer, and every new tag
        // must still reach its row, so reading the lines again adds no miss. Reads of odd sets first
        // bring the four metadata lines in, so that no tag-cache miss breaks the burst.
        for (int slot = 0; slot < 4; slot++) begin
            read_alone(slice, line_at(slice, 25, 257 + 4 * slot));
        end
        for (int line = 0; line < 8; line++) begin
            read_line(slice, line_at(slice, 24, 256 + 2 * line));
        end
        wait_quiet(slice);
        counter_read(slice, MISSES, misses);
        for (int line = 0; line < 8; line++) begin
            read_line(slice, line_at(slice, 24, 256 + 2 * line));
        end
        wait_quiet(slice);
        expect_counter(slice, MISSES, misses, "eight read misses on one bank back to back, read again");
    endtask

    // Every tag-cache slot displaced once while its metadata line is dirty, after a request to
    // another slot: the written line must still hit with its data when its metadata comes back from
    // HBM3. The line fetched back is clean, so displacing it once more must write no metadata.
    task automatic slot_sweep(int slice);
        int written;
        for (int slot = 0; slot < 128; slot++) begin
            write_alone(slice, line_at(slice, 50, 4 * slot + 2));
            read_alone(slice, line_at(slice, 50, 4 * ((slot + 127) % 128) + 2 + SLOT_STRIDE));
            read_alone(slice, line_at(slice, 50, 4 * slot + 2 + SLOT_STRIDE));
            read_alone(slice, line_at(slice, 50, 4 * slot + 2));
            written = hbm_metadata_writes[slice];
            read_alone(slice, line_at(slice, 50, 4 * slot + 2 + SLOT_STRIDE));
            if (hbm_metadata_writes[slice] != written) begin
                fail($sformatf("slice %0d slot %0d: a metadata line fetched and only hit was written back", slice, slot));
            end
        end
    endtask

    task automatic tag_cases(int slice);
        case_dr2(slice);
        predictor_pair(slice);
        case_dr5(slice);
        case_dr8(slice);
        miss_burst(slice);
        slot_sweep(slice);
    endtask

    // WRITE-BACK BACKLOG
    // With the slow tier's request credits held, the first write-backs stop in the crossbar and
    // every later one waits in its slice, one for each miss-status entry, until the credits return.
    // A round evicts five lines more than the write-back queue and the entries hold, so the queue's
    // pointers move on by five places a round and in 12 rounds it is full at each of its places.
    // Each evicted line must then come back from the slow tier with its data.
    localparam int BACKLOG_SETS = 900;     // even sets, so every line is on slow port 0
    localparam int BACKLOG_LINES = MISS_ENTRIES + 5;
    localparam int BACKLOG_ROUNDS = MISS_ENTRIES;

    task automatic backlog_prepare(int slice);
        for (int set = 0; set < BACKLOG_LINES; set++) begin
            for (int tag = 1; tag <= WAYS; tag++) begin
                write_alone(slice, line_at(slice, tag, BACKLOG_SETS + 2 * set));
            end
        end
    endtask

    // Round r evicts the line written r rounds before, the least recent of its set.
    task automatic backlog_evict(int slice, int round);
        for (int set = 0; set < BACKLOG_LINES; set++) begin
            write_line(slice, line_at(slice, WAYS + 1 + round, BACKLOG_SETS + 2 * set));
        end
    endtask

    task automatic backlog_check(int slice, int round);
        for (int set = 0; set < BACKLOG_LINES; set++) begin
            read_line(slice, line_at(slice, 1 + round, BACKLOG_SETS + 2 * set));
        end
        wait_quiet(slice);
    endtask

    task automatic writeback_backlog();
        logic [31:0] written_back[SLICES];
        fork
            backlog_prepare(0);
            backlog_prepare(1);
            backlog_prepare(2);
            backlog_prepare(3);
            backlog_prepare(4);
            backlog_prepare(5);
            backlog_prepare(6);
            backlog_prepare(7);
        join
        for (int round = 0; round < BACKLOG_ROUNDS; round++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                counter_read(slice, WRITEBACKS, written_back[slice]);
            end
            slow_credit_hold = 1;
            for (int slice = 0; slice < SLICES; slice++) begin
                backlog_evict(slice, round);
            end
            settle(250);
            slow_credit_hold = 0;
            wait_all_quiet();
            for (int slice = 0; slice < SLICES; slice++) begin
                wait_idle(slice);
                expect_counter(slice, WRITEBACKS, written_back[slice] + BACKLOG_LINES, "one write-back for each evicted line");
            end
        end
        fork
            begin
                backlog_check(0, 0);
                backlog_check(0, BACKLOG_ROUNDS - 1);
            end
            begin
                backlog_check(1, 0);
                backlog_check(1, BACKLOG_ROUNDS - 1);
            end
            begin
                backlog_check(2, 0);
                backlog_check(2, BACKLOG_ROUNDS - 1);
            end
            begin
                backlog_check(3, 0);
                backlog_check(3, BACKLOG_ROUNDS - 1);
            end
            begin
                backlog_check(4, 0);
                backlog_check(4, BACKLOG_ROUNDS - 1);
            end
            begin
                backlog_check(5, 0);
                backlog_check(5, BACKLOG_ROUNDS - 1);
            end
            begin
                backlog_check(6, 0);
                backlog_check(6, BACKLOG_ROUNDS - 1);
            end
            begin
                backlog_check(7, 0);
                backlog_check(7, BACKLOG_ROUNDS - 1);
            end
        join
    endtask

    task automatic case_review_tags();
        bring_up();
        fork
            tag_cases(0);
            tag_cases(1);
            tag_cases(2);
            tag_cases(3);
            tag_cases(4);
            tag_cases(5);
            tag_cases(6);
            tag_cases(7);
        join
        writeback_backlog();
    endtask

    // REGISTERS AND CONFIGURATION
    task automatic register_map(int slice);
        logic [5:0]  unlisted[4] = '{6'h09, 6'h0A, 6'h20, 6'h3F};
        int          outside[4] = '{14, 23, 0, 31};
        logic [31:0] value;
        checked_read(slice, STATUS, value, 12'h800);
        checked_write(slice, SETS_LOG2, 32'd16, 4'b1111, 12'h800);
        foreach (unlisted[index]) begin
            checked_read(slice, unlisted[index], value);
            checked_write(slice, unlisted[index], 32'd1);
        end
        for (logic [5:0] offset = STATUS; offset <= WRITEBACKS; offset++) begin
            if (offset != SETS_LOG2 && offset != CLEAR) begin
                checked_write(slice, offset, 32'd5);
                checked_read(slice, offset, value);
            end
        end
        checked_write(slice, SETS_LOG2, 32'd17, 4'b0111);
        checked_write(slice, SETS_LOG2, 32'd17, 4'b0000);
        foreach (outside[index]) begin
            checked_write(slice, SETS_LOG2, 32'(outside[index]));
        end
        for (int value_log2 = FIRST_SETS_LOG2; value_log2 <= LAST_SETS_LOG2; value_log2++) begin
            checked_write(slice, SETS_LOG2, 32'(value_log2));
            checked_read(slice, SETS_LOG2, value);
        end
        checked_write(slice, SETS_LOG2, 32'(sets_log2[slice]));
        checked_write(slice, CLEAR, 32'(1 << (sets_log2[slice] - 2)) + 32'd1);
        checked_write(slice, CONTROL, 32'd0);
        checked_read(slice, CONTROL, value);
        checked_read(slice, STATUS, value);
        if (!value[IDLE]) begin
            fail($sformatf("slice %0d STATUS.IDLE low with nothing in flight", slice));
        end
        for (logic [5:0] offset = HITS; offset <= WRITEBACKS; offset++) begin
            expect_counter(slice, offset, 0, "after reset");
        end
    endtask

    // A clear in progress refuses every configuration write.
    // HBM3 credits are held during the refusals, so the clear is still running when they are tried.
    task automatic clear_refusals(int slice);
        logic [31:0] value;
        checked_write(slice, CLEAR, 32'(CLEAR_LINES));
        hbm_credit_hold[slice] = 1;
        checked_read(slice, STATUS, value);
        if (!value[CLEAR_BUSY]) begin
            fail($sformatf("slice %0d STATUS.CLEAR_BUSY low right after CLEAR was written", slice));
        end
        checked_read(slice, CLEAR, value);
        if (value == 0 || value > CLEAR_LINES) begin
            fail($sformatf("slice %0d CLEAR reads %0d while clearing %0d lines", slice, value, CLEAR_LINES));
        end
        checked_write(slice, SETS_LOG2, 32'(sets_log2[slice]));
        checked_write(slice, CLEAR, 32'd4);
        checked_write(slice, CONTROL, 32'd1);
        hbm_credit_hold[slice] = 0;
        wait_clear_done(slice);
        check_cleared(slice, CLEAR_LINES);
    endtask

    // Second review, case 5: after enable, configuration is refused and ENABLE stays set.
    task automatic enabled_refusals(int slice);
        logic [31:0] value;
        checked_write(slice, SETS_LOG2, 32'(sets_log2[slice]));
        checked_write(slice, CLEAR, 32'd1);
        checked_write(slice, CONTROL, 32'd0);
        checked_read(slice, CONTROL, value);
        checked_write(slice, CONTROL, 32'd1);
        checked_read(slice, STATUS, value);
        checked_read(slice, SETS_LOG2, value);
    endtask

    // Outcome counters over a quiet sequence.
    task automatic counter_sequence(int slice);
        logic [31:0] hits;
        logic [31:0] misses;
        logic [31:0] tag_misses;
        logic [31:0] writebacks;
        line_address_t a;
        line_address_t b;
        a = line_at(slice, 1, 52);
        b = line_at(slice, 2, 52);
        counter_read(slice, HITS, hits);
        counter_read(slice, MISSES, misses);
        counter_read(slice, WRITEBACKS, writebacks);
        read_alone(slice, a);
        read_alone(slice, a);
        write_alone(slice, a);
        read_alone(slice, b);
        expect_counter(slice, HITS, hits + 2, "read miss, read hit, write hit, read miss");
        expect_counter(slice, MISSES, misses + 2, "read miss, read hit, write hit, read miss");
        evict_set(slice, 52, 3);
        expect_counter(slice, MISSES, misses + 6, "four more misses in the set");
        expect_counter(slice, WRITEBACKS, writebacks + 1, "one dirty line pushed out of its set");
        read_alone(slice, a);

        counter_read(slice, TAG_MISSES, tag_misses);
        read_alone(slice, line_at(slice, 1, 56 + SLOT_STRIDE));
        read_alone(slice, line_at(slice, 1, 56));
        expect_counter(slice, TAG_MISSES, tag_misses + 2, "two sets that share a tag-cache slot");
    endtask

    // The victim is the least recent way: after hits in a known order, a miss pushes out exactly that line.
    task automatic lru_order(int slice);
        int orders[2][4] = '{'{3, 1, 4, 2}, '{2, 4, 1, 3}};
        int fills;
        for (int round = 0; round < 2; round++) begin
            for (int tag = 1; tag <= 4; tag++) begin
                read_alone(slice, line_at(slice, 10 * round + tag, 120 + round));
            end
            for (int step = 0; step < 4; step++) begin
                if (step % 2 == 0) begin
                    read_alone(slice, line_at(slice, 10 * round + orders[round][step], 120 + round));
                end else begin
                    write_alone(slice, line_at(slice, 10 * round + orders[round][step], 120 + round));
                end
            end
            read_alone(slice, line_at(slice, 10 * round + 5, 120 + round));
            fills = slow_reads[slice];
            for (int step = 1; step < 4; step++) begin
                read_alone(slice, line_at(slice, 10 * round + orders[round][step], 120 + round));
            end
            read_alone(slice, line_at(slice, 10 * round + 5, 120 + round));
            if (slow_reads[slice] != fills) begin
                fail($sformatf("slice %0d set %0d: a line more recent than the victim was pushed out", slice, 120 + round));
            end
            read_alone(slice, line_at(slice, 10 * round + orders[round][0], 120 + round));
            if (slow_reads[slice] != fills + 1) begin
                fail($sformatf("slice %0d set %0d: the least recent line stayed in its set", slice, 120 + round));
            end
        end
    endtask

    // Hits change only the recency order, which does not make a metadata line dirty, so a metadata
    // line fetched again and only hit is not written back when it is displaced once more.
    task automatic clean_metadata(int slice);
        int written;
        line_address_t a;
        a = line_at(slice, 1, 124);
        write_alone(slice, a);
        read_alone(slice, line_at(slice, 1, 124 + SLOT_STRIDE));
        read_alone(slice, a);
        read_alone(slice, a);
        written = hbm_metadata_writes[slice];
        read_alone(slice, line_at(slice, 1, 124 + SLOT_STRIDE));
        if (hbm_metadata_writes[slice] != written) begin
            fail($sformatf("slice %0d: a metadata line that only saw hits was written back when displaced", slice));
        end
        evict_set(slice, 124, 2);
        read_alone(slice, a);
    endtask

    // STATUS.IDLE falls while a fill is outstanding.
    task automatic idle_status(int slice);
        logic [31:0] value;
        line_address_t a;
        a = line_at(slice, 4, 60);
        hold_fill(slice, a);
        read_line(slice, a);
        settle(40);
        checked_read(slice, STATUS, value);
        if (value[IDLE]) begin
            fail($sformatf("slice %0d STATUS.IDLE high with a fill outstanding", slice));
        end
        release_fill(slice, a);
        wait_quiet(slice);
        settle(20);
        checked_read(slice, STATUS, value);
        if (!value[IDLE]) begin
            fail($sformatf("slice %0d STATUS.IDLE low with nothing in flight", slice));
        end
    endtask

    // With a read and a write always waiting, the bridge alternates between them.
    string accepted = "";

    always @(posedge axi_clk) begin
        if (axil_arvalid && axil_arready) begin
            accepted = {accepted, "R"};
        end
        if (axil_awvalid && axil_awready) begin
            accepted = {accepted, "W"};
        end
    end

    task automatic bridge_alternation();
        logic [31:0] value;
        logic [1:0]  response;
        bit          dropped;
        @(negedge axi_clk);
        accepted = "";
        fork
            for (int count = 0; count < 6; count++) begin
                axi_read(register_address(count, SETS_LOG2), value, response, dropped);
                if (response != OKAY || value != 32'(sets_log2[count])) begin
                    fail($sformatf("read during alternation: response %0d, SETS_LOG2 of slice %0d read %0d", response, count, value));
                end
            end
            for (int count = 0; count < 6; count++) begin
                axi_write(register_address(count, CONTROL), 32'd1, 4'b1111, response, dropped);
                if (response != OKAY) begin
                    fail($sformatf("write during alternation: response %0d", response));
                end
            end
        join
        for (int index = 1; index < 10; index++) begin
            if (accepted[index] == accepted[index - 1]) begin
                fail($sformatf("the bridge took %s with a read and a write both waiting", accepted));
                break;
            end
        end
    endtask

    task automatic slice_outcomes(int slice);
        counter_sequence(slice);
        lru_order(slice);
        clean_metadata(slice);
        idle_status(slice);
    endtask

    task automatic case_config();
        logic [31:0] value[SLICES];
        logic [31:0] hits;
        for (int slice = 0; slice < SLICES; slice++) begin
            wait_ready(slice);
        end
        register_map(3);
        clear_refusals(3);
        bring_up();
        for (int slice = 0; slice < SLICES; slice++) begin
            enabled_refusals(slice);
        end
        fork
            slice_outcomes(0);
            slice_outcomes(1);
            slice_outcomes(2);
            slice_outcomes(3);
            slice_outcomes(4);
            slice_outcomes(5);
            slice_outcomes(6);
            slice_outcomes(7);
        join
        bridge_alternation();

        // DR-10: axi_rst_n alone under traffic leaves configuration and counters
        random_partners();
        fork
            traffic_on_all(150);
            begin
                settle(400);
                counter_read(1, HITS, hits);
                axi_reset(AXI_RESET_CYCLES);
                for (int slice = 0; slice < SLICES; slice++) begin
                    checked_read(slice, SETS_LOG2, value[slice]);
                    checked_read(slice, CONTROL, value[slice]);
                end
                counter_read(1, HITS, value[1]);
                if (value[1] < hits) begin
                    fail($sformatf("slice 1 HITS went from %0d to %0d across axi_rst_n", hits, value[1]));
                end
            end
        join
        wait_all_quiet();

        // DR-9: a core reset loses dirty lines and closes every slice until bring-up
        fork
            traffic_on_all(150);
            begin
                settle(600);
                core_reset(CORE_RESET_CYCLES);
                for (int slice = 0; slice < SLICES; slice++) begin
                    wait_ready(slice);
                    checked_read(slice, CONTROL, value[slice]);
                    checked_read(slice, SETS_LOG2, value[slice]);
                    expect_counter(slice, HITS, 0, "after a core reset");
                end
                settle(200);
                bring_up();
            end
        join
        wait_all_quiet();
        for (int slice = 0; slice < SLICES; slice++) begin
            for (int set = 0; set < 8; set++) begin
                read_line(slice, line_at(slice, 0, set));
                read_line(slice, line_at(slice, 0, set + SLOT_STRIDE));
            end
        end
        wait_all_quiet();
    endtask

    // CORE RESET
    // Second review, case 4: rst_n falls at an offset from the address handshake of an access,
    // negative offsets before it. Every access completes, and an OKAY delivered once the core
    // reset has surely acted would answer from a cleared bridge.
    longint reset_asserted;

    task automatic pending_access_reset(bit write, int offset, inout int refused);
        logic [31:0] value;
        logic [1:0]  response;
        bit          dropped;
        int          slice;
        slice = (offset + 16) % SLICES;
        wait_ready(slice);
        checked_write(slice, SETS_LOG2, 32'(FIRST_SETS_LOG2 + 1 + slice % 7));
        fork
            begin
                if (offset < 0) begin
                    settle(-offset);
                end
                if (write) begin
                    axi_write(register_address(slice, SETS_LOG2), 32'(FIRST_SETS_LOG2 + 2), 4'b1111, response, dropped);
                end else begin
                    axi_read(register_address(slice, SETS_LOG2), value, response, dropped);
                end
            end
            begin
                if (offset >= 0) begin
                    while (!(write ? axil_awvalid && axil_awready : axil_arvalid && axil_arready)) begin
                        @(posedge axi_clk);
                    end
                    settle(offset);
                end
                reset_asserted = cycle;
                core_reset(CORE_RESET_CYCLES);
            end
        join
        if (dropped) begin
            fail($sformatf("%s at rst_n offset %0d got no response", write ? "write" : "read", offset));
        end else if (response == SLVERR) begin
            refused++;
        end else if (response != OKAY || (!write && value != 32'(FIRST_SETS_LOG2 + 1 + slice % 7))) begin
            fail($sformatf("read at rst_n offset %0d: response %0d, data %0d", offset, response, value));
        end else if (cycle - reset_asserted > 24) begin
            fail($sformatf("%s at rst_n offset %0d answered OKAY %0d cycles after rst_n fell",
                           write ? "write" : "read", offset, cycle - reset_asserted));
        end
        wait_ready(slice);
        checked_read(slice, SETS_LOG2, value);
    endtask

    // A long core reset: the bridge must answer a pending access while rst_n is still low,
    // because nothing is left in the core to wait for.
    task automatic long_reset_pending(bit write);
        logic [31:0] value;
        logic [1:0]  response;
        bit          dropped;
        longint      released;
        longint      answered;
        wait_ready(2);
        fork
            begin
                if (write) begin
                    axi_write(register_address(2, SETS_LOG2), 32'd17, 4'b1111, response, dropped);
                end else begin
                    axi_read(register_address(2, SETS_LOG2), value, response, dropped);
                end
                answered = cycle;
            end
            begin
                while (!(write ? axil_awvalid && axil_awready : axil_arvalid && axil_arready)) begin
                    @(posedge axi_clk);
                end
                core_reset(40 * CORE_RESET_CYCLES);
                released = cycle;
            end
        join
        if (dropped || response != SLVERR || answered > released) begin
            fail($sformatf("%s pending at a long core reset: response %0d, %s", write ? "write" : "read", response,
                           answered > released ? "given only after rst_n rose" : "given during the reset"));
        end
    endtask

    task automatic case_core_reset();
        logic [31:0] value;
        logic [1:0]  response;
        bit          dropped;
        int          refused_reads;
        int          refused_writes;

        // rst_n alone in mid-traffic, twice
        bring_up();
        random_partners();
        for (int round = 0; round < 2; round++) begin
            fork
                traffic_on_all(200);
                begin
                    settle(random_between(300, 1500));
                    core_reset(random_between(CORE_RESET_CYCLES, 3 * CORE_RESET_CYCLES));
                    axi_read(register_address(round, STATUS), value, response, dropped);
                    if (dropped || response != SLVERR) begin
                        fail($sformatf("access in the first cycle after rst_n: response %0d, expected SLVERR", response));
                    end
                    bring_up();
                end
            join
            wait_all_quiet();
        end

        // accesses during a long core reset
        fork
            core_reset(8 * CORE_RESET_CYCLES);
            begin
                settle(2 * CORE_RESET_CYCLES);
                for (int slice = 0; slice < 3; slice++) begin
                    axi_read(register_address(slice, CONTROL), value, response, dropped);
                    if (dropped || response != SLVERR) begin
                        fail($sformatf("read during the core reset: response %0d, expected SLVERR", response));
                    end
                end
            end
        join

        // an accepted access at each clk offset
        refused_reads = 0;
        refused_writes = 0;
        for (int offset = -12; offset < 24; offset++) begin
            pending_access_reset(1'b0, offset, refused_reads);
        end
        for (int offset = -12; offset < 24; offset += 3) begin
            pending_access_reset(1'b1, offset, refused_writes);
        end
        if (refused_reads == 0 || refused_writes == 0) begin
            fail($sformatf("no pending access was refused by rst_n (%0d reads, %0d writes)", refused_reads, refused_writes));
        end
        long_reset_pending(1'b0);
        long_reset_pending(1'b1);
        bring_up();
        traffic_on_all(50);
    endtask

    // REGISTER-PORT RESET
    task automatic case_axi_reset();
        logic [31:0] value;
        logic [1:0]  response;
        bit          dropped;
        longint      started;
        int          length;
        int          slice;
        bring_up();
        random_partners();

        // axi_rst_n alone in mid-traffic, with register reads running
        fork
            traffic_on_all(250);
            begin
                for (int count = 0; count < 12; count++) begin
                    checked_read(count % SLICES, SETS_LOG2, value);
                end
                axi_reset(AXI_RESET_CYCLES + random_between(0, 20));
                axi_read(register_address(5, SETS_LOG2), value, response, dropped, 1'b1);
                if (dropped || response != OKAY || value != 32'(sets_log2[5])) begin
                    fail($sformatf("read in the first cycle after axi_rst_n: response %0d, data %0d", response, value));
                end
                for (int count = 0; count < 12; count++) begin
                    checked_read(count % SLICES, SETS_LOG2, value);
                end
            end
        join

        // length of one register read through the bridge
        @(negedge axi_clk);
        started = cycle;
        axi_read(register_address(7, SETS_LOG2), value, response, dropped, 1'b1);
        length = int'((cycle - started) / 2) + 2;
        $display("a register read of slice 7 takes %0d clk cycles", cycle - started);

        // axi_rst_n in each cycle of a read and of a write
        for (int offset = 0; offset < length; offset++) begin
            slice = offset % SLICES;
            @(negedge axi_clk);
            fork
                begin
                    axi_read(register_address(slice, SETS_LOG2), value, response, dropped, 1'b1);
                    if (!dropped && (response != OKAY || value != 32'(sets_log2[slice]))) begin
                        fail($sformatf("read cut by axi_rst_n at offset %0d: response %0d, data %0d", offset, response, value));
                    end
                end
                begin
                    repeat (offset) @(negedge axi_clk);
                    axi_reset(AXI_RESET_CYCLES, 1'b1);
                end
            join
            slice = (offset + 3) % SLICES;
            axi_read(register_address(slice, SETS_LOG2), value, response, dropped, 1'b1);
            if (dropped || response != OKAY || value != 32'(sets_log2[slice])) begin
                fail($sformatf("first read after axi_rst_n at offset %0d: response %0d, SETS_LOG2 of slice %0d read %0d",
                               offset, response, slice, value));
            end
        end
        for (int offset = 0; offset < length; offset++) begin
            slice = offset % SLICES;
            @(negedge axi_clk);
            fork
                begin
                    axi_write(register_address(slice, CONTROL), 32'd1, 4'b1111, response, dropped, 1'b1);
                    if (!dropped && response != OKAY) begin
                        fail($sformatf("write cut by axi_rst_n at offset %0d: response %0d", offset, response));
                    end
                end
                begin
                    repeat (offset) @(negedge axi_clk);
                    axi_reset(AXI_RESET_CYCLES, 1'b1);
                end
            join
            slice = (offset + 5) % SLICES;
            axi_read(register_address(slice, SETS_LOG2), value, response, dropped, 1'b1);
            if (dropped || response != OKAY || value != 32'(sets_log2[slice])) begin
                fail($sformatf("first read after axi_rst_n at offset %0d: response %0d, SETS_LOG2 of slice %0d read %0d",
                               offset, response, slice, value));
            end
        end
        wait_all_quiet();
        for (int slice = 0; slice < SLICES; slice++) begin
            checked_read(slice, CONTROL, value);
        end
    endtask

    // BOTH RESETS
    // The run starts from random register and memory contents.
    task automatic first_hits();
        for (int slice = 0; slice < SLICES; slice++) begin
            read_line(slice, line_at(slice, 3, 70));
            read_line(slice, line_at(slice, 3, 70));
        end
        wait_all_quiet();
        for (int slice = 0; slice < SLICES; slice++) begin
            read_line(slice, line_at(slice, 3, 70));
        end
        wait_all_quiet();
    endtask

    task automatic case_both_resets();
        bring_up();
        first_hits();
        random_partners();

        // each at its own minimum, from the same edge, in mid-traffic
        fork
            traffic_on_all(150);
            begin
                settle(random_between(200, 800));
                fork
                    core_reset(CORE_RESET_CYCLES);
                    axi_reset(AXI_RESET_CYCLES);
                join
                bring_up();
            end
        join
        wait_all_quiet();
        first_hits();

        // rst_n rising in a random cycle of axi_rst_n
        fork
            traffic_on_all(150);
            begin
                settle(random_between(200, 800));
                fork
                    axi_reset(AXI_RESET_CYCLES);
                    begin
                        settle(random_between(0, 2 * AXI_RESET_CYCLES));
                        core_reset(CORE_RESET_CYCLES);
                    end
                join
                bring_up();
            end
        join
        wait_all_quiet();
    endtask

    // LINK CREDITS
    // After bring-up every partner holds exactly its credits, a first miss on every slice completes,
    // and hits on slice 0 run at full rate.
    task automatic check_links_after_reset(string what, int tag);
        line_address_t lines[$];
        real rate;
        settle(100);
        for (int slice = 0; slice < SLICES; slice++) begin
            if (hbm_response_credits[slice] != HBM_RESPONSE_CREDITS) begin
                fail($sformatf("%s: slice %0d granted %0d HBM3 response credits, expected %0d",
                               what, slice, hbm_response_credits[slice], HBM_RESPONSE_CREDITS));
            end
        end
        for (int port = 0; port < 2; port++) begin
            if (slow_response_credits[port] != SLOW_RESPONSE_CREDITS) begin
                fail($sformatf("%s: the crossbar granted %0d credits on slow%0d_rsp, expected %0d",
                               what, slow_response_credits[port], port, SLOW_RESPONSE_CREDITS));
            end
        end

        for (int slice = 0; slice < SLICES; slice++) begin
            read_line(slice, line_at(slice, tag, 2 * slice + tag % 2));
            write_line(slice, line_at(slice, tag, 33));
        end
        wait_all_quiet();

        for (int set = 0; set < 16; set++) begin
            lines.push_back(line_at(0, tag, 64 + set));
            read_line(0, lines[set]);
        end
        wait_quiet(0);
        foreach (lines[index]) begin
            read_line(0, lines[index]);
        end
        wait_quiet(0);
        hbm_latency_min[0] = 12;
        hbm_latency_max[0] = 12;
        read_completions[0].delete();
        record_completions[0] = 1;
        read_stream(0, lines, 300);
        wait_quiet(0);
        record_completions[0] = 0;
        rate = hit_rate(0, 40);
        if (rate < 25.6 - 1e-6) begin
            fail($sformatf("%s: hits on slice 0 reached %.2f GB/s after bring-up, below 25.6", what, rate));
        end
    endtask

    // VICTIM READ WITHOUT A CREDIT
    localparam int CREDIT_VICTIM_SET = 120;
    localparam int CREDIT_WRITE_SETS = 128;

    int hbm_request_flits[SLICES];

    always @(posedge clk) begin
        for (int slice = 0; slice < SLICES; slice++) begin
            if (hbm_req_valid[slice]) begin
                hbm_request_flits[slice]++;
            end
        end
    end

    // Write hits use up every HBM3 request credit while the controller holds them back, and only then
    // does a read miss evict a dirty line, so its victim read is due with no credit free.
    task automatic victim_read_without_credit(int slice);
        int     writes;
        int     flits;
        bit     victim_read_seen;
        longint released;

        // four dirty lines in the set, tag 1 least recent
        for (int tag = 1; tag <= WAYS; tag++) begin
            write_alone(slice, line_at(slice, tag, CREDIT_VICTIM_SET));
        end
        writes = hbm_request_depth / 2;
        for (int set = CREDIT_WRITE_SETS; set < CREDIT_WRITE_SETS + writes; set++) begin
            read_alone(slice, line_at(slice, 1, set));
        end
        wait_idle(slice);

        // every credit taken by write hits
        hbm_credit_hold[slice] = 1;
        flits = hbm_request_flits[slice];
        for (int set = CREDIT_WRITE_SETS; set < CREDIT_WRITE_SETS + writes; set++) begin
            write_line(slice, line_at(slice, 1, set));
        end
        for (int waited = 0; waited < 200 && hbm_request_flits[slice] - flits < hbm_request_depth; waited++) begin
            @(posedge clk);
        end
        if (hbm_request_flits[slice] - flits != hbm_request_depth) begin
            fail($sformatf("slice %0d sent %0d HBM3 request flits for %0d write hits with %0d credits",
                           slice, hbm_request_flits[slice] - flits, writes, hbm_request_depth));
        end

        // the miss, then the credits back
        hbm_read_log[slice].delete();
        log_hbm_reads[slice] = 1;
        read_line(slice, line_at(slice, WAYS + 1, CREDIT_VICTIM_SET));
        settle(100);
        released = cycle;
        hbm_credit_hold[slice] = 0;
        wait_quiet(slice);
        wait_idle(slice);
        log_hbm_reads[slice] = 0;
        victim_read_seen = 0;
        foreach (hbm_read_log[slice][index]) begin
            if (hbm_read_log[slice][index].at >= released
                && hbm_kind(hbm_read_log[slice][index].address, sets_log2[slice]) == DATA_LINE
                && hbm_set(hbm_read_log[slice][index].address, sets_log2[slice]) == 22'(CREDIT_VICTIM_SET)) begin
                victim_read_seen = 1;
            end
        end
        if (!victim_read_seen) begin
            fail($sformatf("slice %0d: no HBM3 read of set %0d after the credits returned, so the dirty victim was never read",
                           slice, CREDIT_VICTIM_SET));
        end

        // every line read back
        for (int tag = 1; tag <= WAYS + 1; tag++) begin
            read_alone(slice, line_at(slice, tag, CREDIT_VICTIM_SET));
        end
        for (int set = CREDIT_WRITE_SETS; set < CREDIT_WRITE_SETS + writes; set++) begin
            read_alone(slice, line_at(slice, 1, set));
        end
    endtask

    // Second review, case 3, and DR-11: partners leave reset before and after the block.
    task automatic case_credits();
        int offsets[4][3] = '{'{-20, -20, -20}, '{40, 40, 40}, '{-20, 60, 25}, '{60, -20, 5}};
        for (int round = 0; round < 4; round++) begin
            mesh_release = offsets[round][0];
            hbm_release = offsets[round][1];
            slow_release = offsets[round][2];
            core_reset(4 * CORE_RESET_CYCLES);
            bring_up();
            check_links_after_reset($sformatf("round %0d", round), round + 1);
        end
        fork
            victim_read_without_credit(0);
            victim_read_without_credit(1);
            victim_read_without_credit(2);
            victim_read_without_credit(3);
            victim_read_without_credit(4);
            victim_read_without_credit(5);
            victim_read_without_credit(6);
            victim_read_without_credit(7);
        join
        mesh_release = 0;
        hbm_release = 0;
        slow_release = 0;
    endtask

    // PROTOCOL MODEL COUNTEREXAMPLES
    // CE-1: a read merged behind a write is owed that write's data, even when a second write merges
    // while the mesh holds back response credits. The entry is kept pending by a held fill, or for a
    // write miss by a slow HBM3 read of its dirty victim.
    task automatic case_merged_writes(int slice, bit read_first);
        line_address_t a;
        int fillers;
        fillers = read_first ? 92 : 84;
        a = line_at(slice, 1, 80 + int'(read_first));
        for (int tag = 2; tag <= 5; tag++) begin
            write_alone(slice, line_at(slice, tag, 80 + int'(read_first)));
        end
        for (int set = fillers; set < fillers + 8; set++) begin
            read_alone(slice, line_at(slice, 1, set));
        end
        mesh_response_hold[slice] = 1;
        for (int set = fillers; set < fillers + 8; set++) begin
            read_line(slice, line_at(slice, 1, set));
        end
        settle(60);
        if (read_first) begin
            hold_fill(slice, a);
            read_line(slice, a);
        end else begin
            hbm_latency_min[slice] = 150;
            hbm_latency_max[slice] = 150;
        end
        write_line(slice, a);
        read_line(slice, a);
        write_line(slice, a);
        settle(100);
        release_fill(slice, a);
        settle(100);
        mesh_response_hold[slice] = 0;
        wait_quiet(slice);
        hbm_latency_min[slice] = 6;
        hbm_latency_max[slice] = 30;
        read_alone(slice, a);
    endtask

    // CE-2: partners enter reset some cycles after the block, within its minimum reset, in mid-traffic,
    // and leave it before and after the block.
    task automatic case_late_partner_reset();
        int entries[2][3] = '{'{4, 8, 12}, '{2, 6, 10}};
        int releases[2][3] = '{'{0, 6, 30}, '{-2, 20, 3}};
        for (int round = 0; round < 2; round++) begin
            mesh_entry = entries[round][0];
            hbm_entry = entries[round][1];
            slow_entry = entries[round][2];
            mesh_release = releases[round][0];
            hbm_release = releases[round][1];
            slow_release = releases[round][2];
            fork
                traffic_on_all(60);
                begin
                    settle(random_between(200, 500));
                    core_reset(CORE_RESET_CYCLES);
                    bring_up();
                end
            join
            wait_all_quiet();
            check_links_after_reset($sformatf("CE-2 round %0d", round), 8 + round);
        end
        mesh_entry = 0;
        hbm_entry = 0;
        slow_entry = 0;
        mesh_release = 0;
        hbm_release = 0;
        slow_release = 0;
    endtask

    // CE-3: a request one cycle behind another to the same set must see the row update ahead of it.
    task automatic case_back_to_back_set(int slice);
        logic [31:0] misses;
        line_address_t a;
        line_address_t b;
        b = line_at(slice, 1, 100);
        a = line_at(slice, 2, 100);
        read_alone(slice, line_at(slice, 3, 100));
        read_line(slice, b);
        read_line(slice, a);
        wait_quiet(slice);
        counter_read(slice, MISSES, misses);
        read_alone(slice, b);
        read_alone(slice, a);
        expect_counter(slice, MISSES, misses, "CE-3: two lines filled back to back, read again");

        write_line(slice, a);
        read_line(slice, b);
        wait_quiet(slice);
        evict_set(slice, 100, 4);
        read_alone(slice, a);
    endtask

    // CE-4: a second read of a line arriving around the cycle its fill completes. The run holds the
    // slow-tier latency fixed, so the first read gives the time.
    task automatic case_merge_at_retire(int slice);
        int id;
        int fill_time;
        line_address_t b;
        b = line_at(slice, 1, 104);
        send_id(slice, 1'b0, b, id);
        wait_done(slice, id);
        fill_time = int'(cycle - mesh_outstanding[slice][id].arrival);
        for (int offset = -6; offset <= 6; offset++) begin
            b = line_at(slice, 2 + (offset + 6) / 2, 104 + 4 * ((offset + 6) % 2));
            read_line(slice, b);
            settle(fill_time + offset - 2);
            read_line(slice, b);
            wait_quiet(slice);
            read_alone(slice, b);
        end
    endtask

    // CE-5: a displaced slot must be read out with the row update still in the write-back buffer.
    task automatic case_displaced_row(int slice);
        logic [31:0] misses;
        line_address_t b;
        line_address_t e;
        int id;
        for (int gap = 0; gap < 3; gap++) begin
            b = line_at(slice, 1 + gap, 112);
            e = line_at(slice, 1 + gap, 112 + SLOT_STRIDE);
            read_alone(slice, line_at(slice, 9, 112));
            counter_read(slice, MISSES, misses);
            send_id(slice, 1'b0, b, id);
            wait_done(slice, id);
            settle(gap);
            read_line(slice, e);
            wait_quiet(slice);
            read_alone(slice, b);
            read_alone(slice, e);
            expect_counter(slice, MISSES, misses + 2, "CE-5: a line filled just before its tag-cache slot is displaced");
        end
    endtask

    // Twelve lines missing at once, each read three times, written and read again, with the mesh
    // holding back response credits until well after their fills, so every miss-status entry retires
    // with a merged write and merged reads owed.
    task automatic held_merges(int slice);
        mesh_response_hold[slice] = 1;
        for (int line = 0; line < 12; line++) begin
            for (int count = 0; count < 3; count++) begin
                read_line(slice, line_at(slice, 40, 200 + line));
            end
            write_line(slice, line_at(slice, 40, 200 + line));
            read_line(slice, line_at(slice, 40, 200 + line));
        end
        settle(300);
        mesh_response_hold[slice] = 0;
        wait_quiet(slice);
        for (int line = 0; line < 12; line++) begin
            read_line(slice, line_at(slice, 40, 200 + line));
        end
        wait_quiet(slice);
        evict_set(slice, 200, 41);
        read_alone(slice, line_at(slice, 40, 200));
    endtask

    task automatic counterexample_cases(int slice);
        for (int step = 0; step < 6; step++) begin
            case ((slice + step) % 6)
                0: case_merged_writes(slice, 1'b0);
                1: case_merged_writes(slice, 1'b1);
                2: case_back_to_back_set(slice);
                3: case_merge_at_retire(slice);
                4: case_displaced_row(slice);
                default: held_merges(slice);
            endcase
        end
    endtask

    task automatic case_counterexamples();
        bring_up();
        slow_latency_min = 40;
        slow_latency_max = 40;
        fork
            counterexample_cases(0);
            counterexample_cases(1);
            counterexample_cases(2);
            counterexample_cases(3);
            counterexample_cases(4);
            counterexample_cases(5);
            counterexample_cases(6);
            counterexample_cases(7);
        join
        slow_latency_min = 20;
        slow_latency_max = 60;
        case_late_partner_reset();
    endtask
