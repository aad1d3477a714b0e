// Request and response engine of one slow-tier port, round-robin over the slices.
module slow_port_engine #(
    parameter int PORT = 0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // SLICE HEADS
    input  logic [7:0]          head_ready,
    input  logic [7:0]          head_writeback,
    input  logic [7:0][44:0]    head_header,
    input  logic [7:0]          reserved,
    output logic [7:0]          pop_read,
    output logic [7:0]          reserve,
    output logic [7:0]          release_writeback,

    // WRITE-BACK DATA BUS
    input  logic                writeback_allowed,
    output logic                writeback_pick,
    output logic [7:0]          first_beat_select,
    output logic [7:0]          second_beat_select,
    input  logic [255:0]        writeback_beat,

    // FILL BEATS
    output logic                beat_valid,
    output logic                beat_last,
    output logic [7:0]          beat_tag,
    output logic [255:0]        beat_data,

    // SLOW-TIER REQUEST LINK
    output logic                req_sender_ready,
    output logic                req_valid,
    output logic                req_write,
    output logic                req_last,
    output logic [42:0]         req_addr,
    output logic [7:0]          req_tag,
    output logic [255:0]        req_data,
    input  logic                req_credit,

    // SLOW-TIER RESPONSE LINK
    input  logic                rsp_sender_ready,
    input  logic                rsp_valid,
    input  logic [7:0]          rsp_tag,
    input  logic                rsp_last,
    input  logic [255:0]        rsp_data,
    output logic                rsp_credit
);

    typedef enum logic [1:0] {
        PICK,
        READ,
        FIRST_BEAT,
        SECOND_BEAT
    } state_t;

    state_t       state;
    logic [7:0]   eligible;
    logic [7:0]   priority_mask;       // slices after the last grant
    logic [7:0]   masked;
    logic [7:0]   candidates;
    logic [7:0]   grant;
    logic [7:0]   granted;
    logic [2:0]   granted_index;
    logic [44:0]  granted_header;
    wire  [44:0]  header_term [8];
    logic         pick;
    logic [1:0]   spend;
    logic [5:0]   credits;
    logic         req_credit_seen;
    logic         header_load;
    logic         header_clk;
    logic         data_load;
    logic         data_clk;
    logic         rsp_ready_seen;
    logic [2:0]   pending_credits;
    logic         grant_credit;
    logic         beat_clk;

    // ELIGIBLE SLICES
    // A read needs its slice's fill slot free, so a fill never waits at the port for a slow slice
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
        logic for_this_port;
        logic can_send;

        assign for_this_port = head_ready[slice] && head_header[slice][0] == 1'(PORT);
        assign can_send = head_writeback[slice] ? writeback_allowed && credits >= 6'd2
                                                : !reserved[slice] && credits >= 6'd1;
        assign eligible[slice] = state == PICK && for_this_port && can_send;
        assign header_term[slice] = granted[slice] ? head_header[slice] : 45'd0;
    end

    // ROUND ROBIN
    assign masked = eligible & priority_mask;
    assign candidates = (masked != 8'd0) ? masked : eligible;
    assign grant = candidates & (~candidates + 8'd1);
    assign pick = grant != 8'd0;
    assign writeback_pick = (grant & head_writeback) != 8'd0;
    assign spend = !pick ? 2'd0 : writeback_pick ? 2'd2 : 2'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= PICK;
            granted <= 8'd0;
            priority_mask <= 8'hff;
        end else begin
            case (state)
                PICK: begin
                    if (pick && writeback_pick) begin
                        state <= FIRST_BEAT;
                    end else if (pick) begin
                        state <= READ;
                    end
                    if (pick) begin
                        granted <= grant;
                        priority_mask <= ~((grant << 1) - 8'd1);
                    end
                end
                FIRST_BEAT: state <= SECOND_BEAT;
                default: state <= PICK;
            endcase
        end
    end

    assign granted_index = {|granted[7:4], |{granted[7:6], granted[3:2]}, |{granted[7], granted[5], granted[3], granted[1]}};

    always_comb begin
        granted_header = 45'd0;
        for (int slice = 0; slice < 8; slice++) begin
            granted_header = granted_header | header_term[slice];
        end
    end

    // HEAD UPDATES
    assign pop_read = (state == READ) ? granted : 8'd0;
    assign reserve = pop_read;
    assign release_writeback = (state == SECOND_BEAT) ? granted : 8'd0;
    assign first_beat_select = (state == FIRST_BEAT) ? granted : 8'd0;
    assign second_beat_select = release_writeback;

    // REQUEST CREDITS
    credit_counter #(
        .WIDTH (6)
    ) u_credits (
        .clk           (clk),
        .rst_n         (rst_n),
        .credit_return (req_credit_seen),
        .spend         (spend),
        .credits       (credits)
    );

    // REQUEST OUTPUT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_sender_ready <= 1'b0;
            req_credit_seen <= 1'b0;
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_last <= 1'b0;
        end else begin
            req_sender_ready <= 1'b1;
            req_credit_seen <= req_credit;
            req_valid <= state != PICK;
            req_write <= state == FIRST_BEAT || state == SECOND_BEAT;
            req_last <= state == READ || state == SECOND_BEAT;
        end
    end

    assign header_load = state == READ || state == FIRST_BEAT || !rst_n;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        if (!rst_n) begin
            req_addr <= 43'd0;
            req_tag <= 8'd0;
        end else begin
            req_addr <= {granted_index, granted_header[39:0]};
            req_tag <= {granted_index, granted_header[44:40]};
        end
    end

    assign data_load = state == FIRST_BEAT || state == SECOND_BEAT;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        req_data <= writeback_beat;
    end

    // RESPONSE INPUT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_last <= rsp_last;
        beat_tag <= rsp_tag;
    end

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= rsp_data;
    end

    // RESPONSE CREDITS
    // Every beat moves on to its reserved fill slot in the next cycle, so its credit is returned at once
    assign grant_credit = pending_credits != 3'd0 && rsp_ready_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_ready_seen <= 1'b0;
            pending_credits <= 3'd4;
            rsp_credit <= 1'b0;
        end else begin
            rsp_ready_seen <= rsp_sender_ready;
            rsp_credit <= grant_credit;
            pending_credits <= pending_credits - 3'(grant_credit) + 3'(beat_valid);
        end
    end

endmodule
