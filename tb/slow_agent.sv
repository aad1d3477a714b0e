module slow_agent
    import remap_model::*;
    import remap_bench::*;
#(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic         reset_n,          // the slow tier's own reset
    input  logic         block_reset_n,    // rst_n at the block's pin

    // REQUEST LINK
    input  logic         req_sender_ready,
    input  logic         req_valid,
    input  logic         req_write,
    input  logic         req_last,
    input  logic [42:0]  req_addr,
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
        longint     key;
        logic [7:0] tag;
        line_t      data;
    } response_t;

    response_t     pending[$];
    response_t     sending;
    bit            second_beat_due = 0;
    bit            tag_busy[256];
    longint        last_ready[longint];
    bit            in_reset = 0;
    int            initial_grants = 0;
    bit            seen_sender_ready = 0;
    int            request_balance = 0;    // credits granted minus flits taken
    longint        credit_due[$];
    bit            write_beat_zero = 0;
    slow_address_t write_address;
    logic [255:0]  write_low;

    function automatic string where(slow_address_t address);
        return $sformatf("slow%0d slice %0d line %h", PORT, address[42:40], address[39:0]);
    endfunction

    function automatic bit address_fault(slow_address_t address);
        if (slow_port(address[39:0]) != PORT) begin
            fail($sformatf("%s: the line belongs on port %0d", where(address), address[0]));
            return 1;
        end
        // While rst_n is low the block may still send what it held before its own reset started.
        if (block_reset_n && !touched[address[42:40]].exists(longint'(address[39:0]))) begin
            fail($sformatf("%s: the slice was never asked for this line", where(address)));
            return 1;
        end
        return 0;
    endfunction

    // REQUESTS
    function automatic void store(slow_address_t address, line_t line);
        if (address_fault(address)) begin
            return;
        end
        slow_writebacks[address[42:40]]++;
        if (!reference.write_back(int'(address[42:40]), address[39:0], line)) begin
            fail($sformatf("%s: write-back carries data that was never written to this line (word 0 %h word 1 %h)",
                           where(address), line[63:0], line[127:64]));
        end
    endfunction

    function automatic void load(slow_address_t address, logic [7:0] tag);
        response_t response;
        if (address_fault(address)) begin
            return;
        end
        if (tag[7:5] != address[42:40]) begin
            fail($sformatf("%s: read tag %h does not start with the slice", where(address), tag));
        end
        if (tag_busy[tag]) begin
            fail($sformatf("slow%0d read tag %h reused while its fill is outstanding", PORT, tag));
        end
        tag_busy[tag] = 1;
        slow_reads[address[42:40]]++;
        response.key = line_key(int'(address[42:40]), address[39:0]);
        response.data = reference.slow_line(int'(address[42:40]), address[39:0]);
        response.tag = tag;
        response.ready = cycle + longint'(random_between(slow_latency_min, slow_latency_max));
        if (last_ready.exists(response.key) && response.ready <= last_ready[response.key]) begin
            response.ready = last_ready[response.key] + 1;
        end
        last_ready[response.key] = response.ready;
        pending.push_back(response);
    endfunction

    function automatic void take_flit();
        if (write_beat_zero) begin
            write_beat_zero = 0;
            if (!req_write || !req_last || req_addr != write_address) begin
                fail($sformatf("%s: write-back beat 1 has write %0b, last %0b, address %h", where(write_address), req_write, req_last, req_addr));
            end else begin
                store(write_address, {req_data, write_low});
            end
        end else if (req_write) begin
            if (req_last) begin
                fail($sformatf("%s: write-back of one flit", where(req_addr)));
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
            fail($sformatf("slow%0d_req_sender_ready fell without a reset", PORT));
        end

        // A message cut short by the block's own reset is dropped.
        if (write_beat_zero && !req_valid) begin
            if (block_reset_n) begin
                fail($sformatf("%s: write-back beat 1 did not follow beat 0", where(write_address)));
            end
            write_beat_zero = 0;
        end
        if (req_valid) begin
            request_balance--;
            if (request_balance < 0) begin
                fail($sformatf("slow%0d request flit sent without a credit", PORT));
                request_balance = 0;
            end
            credit_due.push_back(cycle + longint'(slow_credit_delay));
            take_flit();
        end

        req_credit <= 1'b0;
        if (seen_sender_ready && initial_grants > 0) begin
            req_credit <= 1'b1;
            initial_grants--;
            request_balance++;
        end else if (!slow_credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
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
                    fail($sformatf("slow%0d_rsp_credit pulsed while the slow tier showed sender_ready low, so it is lost", PORT));
                end
            end else begin
                slow_response_credits[PORT]++;
                if (slow_response_credits[PORT] > SLOW_RESPONSE_CREDITS) begin
                    fail($sformatf("slow%0d response link: the crossbar granted more than %0d credits", PORT, SLOW_RESPONSE_CREDITS));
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
        end else if (slow_response_credits[PORT] >= 2) begin
            // Oldest ready time first, and a held line holds every later fill of that line.
            chosen = -1;
            foreach (pending[index]) begin
                if (pending[index].ready <= cycle && !slow_hold.exists(pending[index].key)
                    && (chosen < 0 || pending[index].ready < pending[chosen].ready)) begin
                    chosen = index;
                end
            end
            if (chosen >= 0) begin
                sending = pending[chosen];
                pending.delete(chosen);
                slow_response_credits[PORT] -= 2;
                second_beat_due = 1;
                rsp_valid <= 1'b1;
                rsp_last <= 1'b0;
                rsp_tag <= sending.tag;
                rsp_data <= sending.data[255:0];
            end
        end
    endfunction

    // The address and tag change only with a flit.
    logic [50:0] header_before;
    bit          header_known = 0;

    always @(posedge clk) begin
        if (block_reset_n && header_known && !req_valid && {req_addr, req_tag} != header_before) begin
            fail($sformatf("slow%0d request address and tag changed from %h to %h with valid low", PORT,
                           header_before, {req_addr, req_tag}));
        end
        header_known = block_reset_n;
        header_before = {req_addr, req_tag};
    end

    always @(posedge clk) begin
        if (core_reset_settled && (req_sender_ready || req_valid || rsp_credit)) begin
            fail($sformatf("slow%0d: a credit, valid or sender_ready output is high during the core reset", PORT));
        end
        if (core_reset_settled && (req_write || req_last || req_addr != '0 || req_tag != '0)) begin
            fail($sformatf("slow%0d request header not at its reset value (write %0b, last %0b, address %h, tag %h) during the core reset",
                           PORT, req_write, req_last, req_addr, req_tag));
        end

        if (!reset_n) begin
            if (!in_reset) begin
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
            initial_grants = slow_request_depth;
            seen_sender_ready = 0;
            request_balance = 0;
            credit_due.delete();
            write_beat_zero = 0;
            slow_response_credits[PORT] = 0;
        end else begin
            in_reset = 0;
            request_link();
            response_link();
        end
    end

endmodule
