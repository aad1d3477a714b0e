package remap_bench;
    import remap_model::*;

    // RUN STATE
    localparam int ERROR_LIMIT = 10;

    longint cycle = 0;                  // clk rising edges since time zero
    int     errors = 0;
    bit     core_reset_settled = 0;     // every core-domain output of the block but data must be zero
    bit     axi_reset_settled = 0;      // every AXI4-Lite ready and valid output must be low
    int     sets_log2[SLICES];
    bit     enable_sent[SLICES];
    line_reference reference = new();

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic int random_between(int low, int high);
        return low + int'($urandom % unsigned'(high - low + 1));
    endfunction

    // MESH TRAFFIC
    typedef struct {
        bit            write;
        line_address_t address;
        logic [7:0]    id;
        line_t         data;
    } mesh_request_t;

    typedef struct {
        bit            write;
        line_address_t address;
        line_t         expected;
        longint        arrival;
        bit            arrived;
    } mesh_outstanding_t;

    mesh_request_t     mesh_waiting[SLICES][$];
    mesh_outstanding_t mesh_outstanding[SLICES][256];
    bit                id_busy[SLICES][256];
    int                requests_open[SLICES];
    int                next_id[SLICES];
    int unsigned       write_serial = 0;
    bit                touched[SLICES][longint];
    int                reads_done[SLICES];
    int                writes_done[SLICES];
    bit                record_completions[SLICES];
    longint            read_completions[SLICES][$];
    longint            answered[SLICES][256];      // cycle of the last response flit, by id

    // mesh partner settings
    int mesh_response_depth = 16;
    int mesh_response_credit_delay[SLICES];
    bit mesh_response_hold[SLICES];
    int mesh_request_credits[SLICES];      // the mesh's own counter on mesh_req

    // Returns the id, or -1 when every id is in use.
    function automatic int issue(int slice, bit write, line_address_t address);
        mesh_request_t request;
        int id;
        id = -1;
        for (int step = 0; step < 256 && id < 0; step++) begin
            if (!id_busy[slice][(next_id[slice] + step) % 256]) begin
                id = (next_id[slice] + step) % 256;
            end
        end
        if (id < 0) begin
            return -1;
        end
        next_id[slice] = (id + 1) % 256;
        id_busy[slice][id] = 1;
        mesh_outstanding[slice][id].arrived = 0;
        requests_open[slice]++;
        write_serial++;
        request.write = write;
        request.address = address;
        request.id = 8'(id);
        request.data = write ? written_line(slice, address, write_serial, $urandom) : '0;
        mesh_waiting[slice].push_back(request);
        return id;
    endfunction

    // The request is at the mesh pins: its expected outcome is fixed now.
    function automatic void arrive(int slice, mesh_request_t request);
        mesh_outstanding_t entry;
        entry.write = request.write;
        entry.address = request.address;
        entry.arrival = cycle;
        entry.arrived = 1;
        if (request.write) begin
            reference.write(slice, request.address, request.data);
            entry.expected = '0;
        end else begin
            entry.expected = reference.expected_read(slice, request.address);
        end
        mesh_outstanding[slice][request.id] = entry;
        touched[slice][longint'(request.address)] = 1;
    endfunction

    function automatic void complete(int slice, bit write, logic [7:0] id, line_t data);
        mesh_outstanding_t entry;
        int owner;
        line_address_t owner_address;
        if (!id_busy[slice][id] || !mesh_outstanding[slice][id].arrived) begin
            fail($sformatf("mesh%0d response with id %0d, which no request is waiting for", slice, id));
            return;
        end
        entry = mesh_outstanding[slice][id];
        if (entry.write != write) begin
            fail($sformatf("mesh%0d id %0d: %s response to a %s of line %h", slice, id,
                           write ? "write" : "read", entry.write ? "write" : "read", entry.address));
        end else if (!write && data != entry.expected) begin
            void'(line_owner(data, owner, owner_address));
            fail($sformatf("mesh%0d id %0d read of line %h: data of slice %0d line %h word 1 %h, expected word 1 %h",
                           slice, id, entry.address, owner, owner_address, data[127:64], entry.expected[127:64]));
        end
        id_busy[slice][id] = 0;
        answered[slice][id] = cycle;
        requests_open[slice]--;
        if (write) begin
            writes_done[slice]++;
        end else begin
            reads_done[slice]++;
            if (record_completions[slice]) begin
                read_completions[slice].push_back(cycle);
            end
        end
    endfunction

    // A core reset drops every request in flight without a response.
    function automatic void discard_slice(int slice);
        longint keys[$];
        mesh_waiting[slice].delete();
        for (int id = 0; id < 256; id++) begin
            id_busy[slice][id] = 0;
        end
        requests_open[slice] = 0;
        touched[slice].delete();
        foreach (reference.latest[key]) begin
            if ((key >> 40) == longint'(slice)) begin
                keys.push_back(key);
            end
        end
        foreach (keys[index]) begin
            reference.latest.delete(keys[index]);
        end
    endfunction

    // HBM3 CONTROLLER
    typedef struct {
        longint       at;
        hbm_address_t address;
    } hbm_read_t;

    line_t     hbm_memory[SLICES][int unsigned];
    bit        hbm_fresh[SLICES][int unsigned];    // written since the last core reset
    int        hbm_request_depth = 16;
    int        hbm_latency_min[SLICES];
    int        hbm_latency_max[SLICES];
    int        hbm_credit_delay[SLICES];
    bit        hbm_credit_hold[SLICES];
    int        hbm_response_credits[SLICES];      // the controller's own counter on hbm_rsp
    int        hbm_data_reads[SLICES];
    int        hbm_data_writes[SLICES];
    int        hbm_metadata_reads[SLICES];
    int        hbm_metadata_writes[SLICES];
    bit        log_hbm_reads[SLICES];
    hbm_read_t hbm_read_log[SLICES][$];

    // SLOW TIER
    int slow_request_depth = 8;
    int slow_latency_min = 20;
    int slow_latency_max = 60;
    int slow_credit_delay = 0;
    bit slow_credit_hold = 0;
    bit slow_hold[longint];                // fills held back, by line key
    int slow_response_credits[2];          // the slow tier's own counter on slowP_rsp
    int slow_reads[SLICES];
    int slow_writebacks[SLICES];

    // Every run starts from these, whatever the simulator left in the variables.
    function automatic void initialize();
        for (int slice = 0; slice < SLICES; slice++) begin
            sets_log2[slice] = RESET_SETS_LOG2;
            enable_sent[slice] = 0;
            requests_open[slice] = 0;
            next_id[slice] = 0;
            reads_done[slice] = 0;
            writes_done[slice] = 0;
            record_completions[slice] = 0;
            mesh_response_credit_delay[slice] = 0;
            mesh_response_hold[slice] = 0;
            mesh_request_credits[slice] = 0;
            hbm_latency_min[slice] = 6;
            hbm_latency_max[slice] = 30;
            hbm_credit_delay[slice] = 0;
            hbm_credit_hold[slice] = 0;
            hbm_response_credits[slice] = 0;
            hbm_data_reads[slice] = 0;
            hbm_data_writes[slice] = 0;
            hbm_metadata_reads[slice] = 0;
            hbm_metadata_writes[slice] = 0;
            log_hbm_reads[slice] = 0;
            slow_reads[slice] = 0;
            slow_writebacks[slice] = 0;
            for (int id = 0; id < 256; id++) begin
                id_busy[slice][id] = 0;
            end
        end
        slow_response_credits[0] = 0;
        slow_response_credits[1] = 0;
    endfunction

endpackage
