module hbm_agent
    import remap_model::*;
    import remap_bench::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic         clk,
    input  logic         reset_n,          // the controller's own reset
    input  logic         block_reset_n,    // rst_n at the block's pin

    // REQUEST LINK
    input  logic         req_sender_ready,
    input  logic         req_valid,
    input  logic         req_write,
    input  logic         req_last,
    input  logic [24:0]  req_addr,
    input  logic [7:0]   req_tag,
    input  logic [255:0] req_data,
    output logic         req_credit,

    // RESPONSE LINK
    output logic         rsp_sender_ready,
    output logic         rsp_valid,
    output logic [7:0]   rsp_tag,
    output logic         rsp_last,
    output logic [255:0] rsp_data,
    input  logic         rsp_credit
);

    typedef struct {
        longint     ready;
        logic [7:0] tag;
        line_t      data;
    } response_t;

    response_t    pending[$];
    response_t    sending;
    bit           second_beat_due = 0;
    bit           tag_busy[256];
    longint       last_ready[int unsigned];
    bit           in_reset = 0;
    int           initial_grants = 0;
    bit           seen_sender_ready = 0;
    int           request_balance = 0;     // credits granted minus flits taken
    longint       credit_due[$];
    bit           write_beat_zero = 0;
    hbm_address_t write_address;
    logic [255:0] write_low;

    function automatic string where(hbm_address_t address);
        return $sformatf("hbm%0d address %h (sets_log2 %0d)", CHANNEL, address, sets_log2[CHANNEL]);
    endfunction

    // REQUESTS
    function automatic void store(hbm_address_t address, line_t line);
        int n;
        int owner;
        line_address_t owner_address;
        logic [21:0] set;
        string fault;
        n = sets_log2[CHANNEL];
        case (hbm_kind(address, n))
            METADATA_LINE: begin
                hbm_metadata_writes[CHANNEL]++;
                for (int lane = 0; lane < 4; lane++) begin
                    set = 22'(((address & ((25'd1 << (n - 2)) - 25'd1)) << 2) | 25'(lane));
                    fault = record_fault(record_of(line, lane), n);
                    if (fault != "") begin
                        fail($sformatf("%s: metadata record of set %h: %s", where(address), set, fault));
                    end
                    for (int way = 0; way < WAYS; way++) begin
                        if (block_reset_n && record_valid(record_of(line, lane), way)
                            && !touched[CHANNEL].exists(longint'(line_of(record_tag(record_of(line, lane), way), set, n)))) begin
                            fail($sformatf("%s: metadata of set %h way %0d names line %h, which was never requested",
                                           where(address), set, way, line_of(record_tag(record_of(line, lane), way), set, n)));
                        end
                    end
                end
            end
            DATA_LINE: begin
                hbm_data_writes[CHANNEL]++;
                set = hbm_set(address, n);
                if (!line_owner(line, owner, owner_address)) begin
                    fail($sformatf("%s: data write carries no line the bench wrote or the slow tier gave", where(address)));
                end else if (owner != CHANNEL || set_of(owner_address, n) != set) begin
                    fail($sformatf("%s: data write carries slice %0d line %h, which belongs in another set",
                                   where(address), owner, owner_address));
                end
            end
            default: fail($sformatf("%s: write outside the data and metadata lines", where(address)));
        endcase
        hbm_memory[CHANNEL][int'(address)] = line;
        hbm_fresh[CHANNEL][int'(address)] = 1;
    endfunction

    function automatic void load(hbm_address_t address, logic [7:0] tag);
        response_t response;
        case (hbm_kind(address, sets_log2[CHANNEL]))
            DATA_LINE:     hbm_data_reads[CHANNEL]++;
            METADATA_LINE: hbm_metadata_reads[CHANNEL]++;
            default:       fail($sformatf("%s: read outside the data and metadata lines", where(address)));
        endcase
        if (tag_busy[tag]) begin
            fail($sformatf("hbm%0d read tag %0d reused while its data is outstanding", CHANNEL, tag));
        end
        tag_busy[tag] = 1;
        if (log_hbm_reads[CHANNEL]) begin
            hbm_read_log[CHANNEL].push_back('{at: cycle - 1, address: address});
        end

        if (hbm_fresh[CHANNEL].exists(int'(address))) begin
            response.data = hbm_memory[CHANNEL][int'(address)];
        end else begin
            fail($sformatf("%s: read of a line not written since the core reset", where(address)));
            response.data = {16{$urandom}};
        end
        response.tag = tag;
        response.ready = cycle + longint'(random_between(hbm_latency_min[CHANNEL], hbm_latency_max[CHANNEL]));
        if (last_ready.exists(int'(address)) && response.ready <= last_ready[int'(address)]) begin
            response.ready = last_ready[int'(address)] + 1;
        end
        last_ready[int'(address)] = response.ready;
        pending.push_back(response);
    endfunction

    function automatic void take_flit();
        if (write_beat_zero) begin
            write_beat_zero = 0;
            if (!req_write || !req_last || req_addr != write_address) begin
                fail($sformatf("%s: write beat 1 has write %0b, last %0b, address %h", where(write_address), req_write, req_last, req_addr));
            end else begin
                store(write_address, {req_data, write_low});
            end
        end else if (req_write) begin
            if (req_last) begin
                fail($sformatf("%s: write of one flit", where(req_addr)));
            end else begin
                write_beat_zero = 1;
                write_address = req_addr;
                write_low = req_data;
            end
        end else if (!req_last) begin
            fail($sformatf("%s: read flit without last", where(req_addr)));
        end else begin
            load(req_addr, req_tag);
        end
    endfunction

    function automatic void request_link();
        if (req_sender_ready) begin
            seen_sender_ready = 1;
        end else if (seen_sender_ready && block_reset_n) begin
            fail($sformatf("hbm%0d_req_sender_ready fell without a reset", CHANNEL));
        end

        // A message cut short by the block's own reset is dropped.
        if (write_beat_zero && !req_valid) begin
            if (block_reset_n) begin
                fail($sformatf("%s: write beat 1 did not follow beat 0", where(write_address)));
            end
            write_beat_zero = 0;
        end
        if (req_valid) begin
            request_balance--;
            if (request_balance < 0) begin
                fail($sformatf("hbm%0d request flit sent without a credit", CHANNEL));
                request_balance = 0;
            end
            credit_due.push_back(cycle + longint'(hbm_credit_delay[CHANNEL]));
            take_flit();
        end

        req_credit <= 1'b0;
        if (seen_sender_ready && initial_grants > 0) begin
            req_credit <= 1'b1;
            initial_grants--;
            request_balance++;
        end else if (!hbm_credit_hold[CHANNEL] && credit_due.size() > 0 && credit_due[0] <= cycle) begin
            void'(credit_due.pop_front());
            req_credit <= 1'b1;
            request_balance++;
        end
    endfunction

    // RESPONSES
    function automatic void response_link();
        int chosen;
        if (rsp_credit) begin
            if (!rsp_sender_ready) begin
                if (block_reset_n) begin
                    fail($sformatf("hbm%0d_rsp_credit pulsed while the controller showed sender_ready low, so it is lost", CHANNEL));
                end
            end else begin
                hbm_response_credits[CHANNEL]++;
                if (hbm_response_credits[CHANNEL] > HBM_RESPONSE_CREDITS) begin
                    fail($sformatf("hbm%0d response link: the slice granted more than %0d credits", CHANNEL, HBM_RESPONSE_CREDITS));
                end
            end
        end

        rsp_sender_ready <= 1'b1;
        rsp_valid <= 1'b0;
        if (second_beat_due) begin
            second_beat_due = 0;
            tag_busy[sending.tag] = 0;
            rsp_valid <= 1'b1;
            rsp_last <= 1'b1;
            rsp_tag <= sending.tag;
            rsp_data <= sending.data[511:256];
        end else if (hbm_response_credits[CHANNEL] >= 2) begin
            // Oldest ready time first: reorders across addresses, never within one.
            chosen = -1;
            foreach (pending[index]) begin
                if (pending[index].ready <= cycle && (chosen < 0 || pending[index].ready < pending[chosen].ready)) begin
                    chosen = index;
                end
            end
            if (chosen >= 0) begin
                sending = pending[chosen];
                pending.delete(chosen);
                hbm_response_credits[CHANNEL] -= 2;
                second_beat_due = 1;
                rsp_valid <= 1'b1;
                rsp_last <= 1'b0;
                rsp_tag <= sending.tag;
                rsp_data <= sending.data[255:0];
            end
        end
    endfunction

    // The request header changes with a flit, or when a speculative read is loaded and killed. That
    // read has a mesh tag and the data line of a way in the set of a mesh read in the slice, so with
    // no mesh request open the header changes only with a flit.
    logic [34:0] header_before;
    bit          header_known = 0;
    int          quiet_cycles = 0;

    function automatic bit killed_read_header();
        if (req_write || !req_last || req_tag[7:5] != 3'd0 || hbm_kind(req_addr, sets_log2[CHANNEL]) != DATA_LINE) begin
            return 0;
        end
        for (int id = 0; id < 256; id++) begin
            if (id_busy[CHANNEL][id] && mesh_outstanding[CHANNEL][id].arrived && !mesh_outstanding[CHANNEL][id].write
                && set_of(mesh_outstanding[CHANNEL][id].address, sets_log2[CHANNEL]) == hbm_set(req_addr, sets_log2[CHANNEL])) begin
                return 1;
            end
        end
        return 0;
    endfunction

    always @(posedge clk) begin
        if (block_reset_n && header_known && !req_valid && {req_write, req_last, req_addr, req_tag} != header_before
            && (quiet_cycles >= 2 || !killed_read_header())) begin
            fail($sformatf("hbm%0d request header changed from %h to %h with valid low, and not to a read of a set that a mesh read is in",
                           CHANNEL, header_before, {req_write, req_last, req_addr, req_tag}));
        end
        header_known = block_reset_n;
        header_before = {req_write, req_last, req_addr, req_tag};
        quiet_cycles = requests_open[CHANNEL] == 0 && mesh_waiting[CHANNEL].size() == 0 ? quiet_cycles + 1 : 0;
    end

    always @(posedge clk) begin
        if (core_reset_settled && (req_sender_ready || req_valid || rsp_credit)) begin
            fail($sformatf("hbm%0d: a credit, valid or sender_ready output is high during the core reset", CHANNEL));
        end
        if (core_reset_settled && (req_write || req_last || req_addr != '0 || req_tag != '0)) begin
            fail($sformatf("hbm%0d request header not at its reset value (write %0b, last %0b, address %h, tag %h) during the core reset",
                           CHANNEL, req_write, req_last, req_addr, req_tag));
        end

        if (!reset_n) begin
            if (!in_reset) begin
                hbm_fresh[CHANNEL].delete();
                last_ready.delete();
            end
            in_reset = 1;
            req_credit <= 1'b0;
            rsp_sender_ready <= 1'b0;
            rsp_valid <= 1'b0;
            rsp_last <= 1'b0;
            rsp_tag <= '0;
            rsp_data <= '0;
            pending.delete();
            second_beat_due = 0;
            for (int tag = 0; tag < 256; tag++) begin
                tag_busy[tag] = 0;
            end
            initial_grants = hbm_request_depth;
            seen_sender_ready = 0;
            request_balance = 0;
            credit_due.delete();
            write_beat_zero = 0;
            hbm_response_credits[CHANNEL] = 0;
        end else begin
            in_reset = 0;
            request_link();
            response_link();
        end
    end

endmodule
