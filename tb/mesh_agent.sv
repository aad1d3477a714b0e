module mesh_agent
    import remap_model::*;
    import remap_bench::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic         clk,
    input  logic         reset_n,          // the mesh stop's own reset
    input  logic         block_reset_n,    // rst_n at the block's pin

    // REQUEST LINK
    output logic         req_sender_ready,
    output logic         req_valid,
    output logic         req_write,
    output logic         req_last,
    output logic [7:0]   req_id,
    output logic [39:0]  req_addr,
    output logic [255:0] req_data,
    input  logic         req_credit,

    // RESPONSE LINK
    input  logic         rsp_sender_ready,
    input  logic         rsp_valid,
    input  logic         rsp_write,
    input  logic         rsp_last,
    input  logic [7:0]   rsp_id,
    input  logic [255:0] rsp_data,
    output logic         rsp_credit
);

    mesh_request_t current;
    bit            second_beat_due = 0;
    bit            in_reset = 0;
    int            initial_grants = 0;
    bit            seen_sender_ready = 0;
    int            response_balance = 0;    // credits granted minus flits taken
    longint        credit_due[$];
    bit            beat_zero_seen = 0;
    logic [7:0]    beat_zero_id;
    logic [255:0]  beat_zero_data;

    function automatic void drive(bit beat);
        req_valid <= 1'b1;
        req_write <= current.write;
        req_last <= !current.write || beat;
        req_id <= current.id;
        req_addr <= current.address;
        req_data <= current.write ? current.data[256 * beat +: 256] : '0;
    endfunction

    // REQUEST LINK
    function automatic void request_link();
        if (req_credit) begin
            if (!req_sender_ready) begin
                if (block_reset_n) begin
                    fail($sformatf("mesh%0d_req_credit pulsed while the mesh showed sender_ready low, so it is lost", CHANNEL));
                end
            end else begin
                mesh_request_credits[CHANNEL]++;
                if (!enable_sent[CHANNEL]) begin
                    fail($sformatf("mesh%0d_req_credit before CONTROL.ENABLE was written", CHANNEL));
                end
                if (mesh_request_credits[CHANNEL] > MESH_REQUEST_CREDITS) begin
                    fail($sformatf("mesh%0d request link: the slice granted more than %0d credits", CHANNEL, MESH_REQUEST_CREDITS));
                end
            end
        end

        req_sender_ready <= 1'b1;
        req_valid <= 1'b0;
        if (second_beat_due) begin
            drive(1'b1);
            second_beat_due = 0;
        end else if (mesh_waiting[CHANNEL].size() > 0
                     && mesh_request_credits[CHANNEL] >= (mesh_waiting[CHANNEL][0].write ? 2 : 1)) begin
            current = mesh_waiting[CHANNEL].pop_front();
            mesh_request_credits[CHANNEL] -= current.write ? 2 : 1;
            arrive(CHANNEL, current);
            drive(1'b0);
            second_beat_due = current.write;
        end
    endfunction

    // RESPONSE LINK
    function automatic void take_flit();
        if (beat_zero_seen) begin
            beat_zero_seen = 0;
            if (rsp_write || !rsp_last || rsp_id != beat_zero_id) begin
                fail($sformatf("mesh%0d read response id %0d: beat 1 has write %0b, last %0b, id %0d",
                               CHANNEL, beat_zero_id, rsp_write, rsp_last, rsp_id));
            end else begin
                complete(CHANNEL, 1'b0, rsp_id, {rsp_data, beat_zero_data});
            end
        end else if (rsp_write) begin
            if (!rsp_last || rsp_data != '0) begin
                fail($sformatf("mesh%0d write acknowledgement id %0d must be one flit with last set and zero data", CHANNEL, rsp_id));
            end
            complete(CHANNEL, 1'b1, rsp_id, '0);
        end else if (rsp_last) begin
            fail($sformatf("mesh%0d read response id %0d has one flit", CHANNEL, rsp_id));
        end else begin
            beat_zero_seen = 1;
            beat_zero_id = rsp_id;
            beat_zero_data = rsp_data;
        end
    endfunction

    function automatic void response_link();
        if (rsp_sender_ready) begin
            seen_sender_ready = 1;
        end else if (seen_sender_ready && block_reset_n) begin
            fail($sformatf("mesh%0d_rsp_sender_ready fell without a reset", CHANNEL));
        end

        // A message cut short by the block's own reset is dropped.
        if (beat_zero_seen && !rsp_valid) begin
            if (block_reset_n) begin
                fail($sformatf("mesh%0d read response id %0d: beat 1 did not follow beat 0", CHANNEL, beat_zero_id));
            end
            beat_zero_seen = 0;
        end
        if (rsp_valid) begin
            response_balance--;
            if (response_balance < 0) begin
                fail($sformatf("mesh%0d response flit sent without a credit", CHANNEL));
                response_balance = 0;
            end
            credit_due.push_back(cycle + longint'(mesh_response_credit_delay[CHANNEL]));
            take_flit();
        end

        rsp_credit <= 1'b0;
        if (seen_sender_ready && initial_grants > 0) begin
            rsp_credit <= 1'b1;
            initial_grants--;
            response_balance++;
        end else if (!mesh_response_hold[CHANNEL] && credit_due.size() > 0 && credit_due[0] <= cycle) begin
            void'(credit_due.pop_front());
            rsp_credit <= 1'b1;
            response_balance++;
        end
    endfunction

    // The response header changes only with a flit.
    logic [9:0] header_before;
    bit         header_known = 0;

    always @(posedge clk) begin
        if (block_reset_n && header_known && !rsp_valid && {rsp_write, rsp_last, rsp_id} != header_before) begin
            fail($sformatf("mesh%0d response header changed from %h to %h with valid low", CHANNEL,
                           header_before, {rsp_write, rsp_last, rsp_id}));
        end
        header_known = block_reset_n;
        header_before = {rsp_write, rsp_last, rsp_id};
    end

    always @(posedge clk) begin
        if (core_reset_settled && (req_credit || rsp_valid || rsp_sender_ready)) begin
            fail($sformatf("mesh%0d: a credit, valid or sender_ready output is high during the core reset", CHANNEL));
        end
        if (core_reset_settled && (rsp_write || rsp_last || rsp_id != '0)) begin
            fail($sformatf("mesh%0d response header not at its reset value (write %0b, last %0b, id %0d) during the core reset",
                           CHANNEL, rsp_write, rsp_last, rsp_id));
        end

        if (!reset_n) begin
            if (!in_reset) begin
                discard_slice(CHANNEL);
                enable_sent[CHANNEL] = 0;
            end
            in_reset = 1;
            req_sender_ready <= 1'b0;
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_last <= 1'b0;
            req_id <= '0;
            req_addr <= '0;
            req_data <= '0;
            rsp_credit <= 1'b0;
            mesh_request_credits[CHANNEL] = 0;
            second_beat_due = 0;
            initial_grants = mesh_response_depth;
            seen_sender_ready = 0;
            response_balance = 0;
            credit_due.delete();
            beat_zero_seen = 0;
        end else begin
            in_reset = 0;
            request_link();
            response_link();
        end
    end

endmodule
