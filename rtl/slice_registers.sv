// Slice configuration and status registers, event counters and the metadata clear.
module slice_registers (
    input  logic        clk,
    input  logic        rst_n,

    // CONFIGURATION LINK
    input  logic        cfg_req_valid,
    input  logic        cfg_req_write,
    input  logic [5:0]  cfg_req_addr,
    input  logic [31:0] cfg_req_data,
    output logic        cfg_rsp_valid,
    output logic        cfg_rsp_error,
    output logic [31:0] cfg_rsp_data,

    // STATE
    input  logic        ready,
    input  logic        idle,
    output logic        enabled,
    output logic [4:0]  sets_log2,

    // METADATA CLEAR
    output logic        clear_request,
    output logic [24:0] clear_address,
    input  logic        clear_accept,
    input  logic        clear_write_done,

    // EVENTS
    input  logic        count_hit,
    input  logic        count_miss,
    input  logic        count_mispredict,
    input  logic        count_tag_miss,
    input  logic        count_writeback
);

    localparam logic [5:0] CONTROL = 6'h00;
    localparam logic [5:0] STATUS = 6'h01;
    localparam logic [5:0] SETS_LOG2 = 6'h02;
    localparam logic [5:0] CLEAR = 6'h03;
    localparam logic [5:0] HITS = 6'h04;
    localparam logic [5:0] MISSES = 6'h05;
    localparam logic [5:0] MISPREDICTS = 6'h06;
    localparam logic [5:0] TAG_MISSES = 6'h07;
    localparam logic [5:0] WRITEBACKS = 6'h08;

    logic [20:0] clear_remaining;      // lines not yet written to HBM3
    logic [20:0] clear_unqueued;       // lines not yet handed to the scheduler
    logic [19:0] clear_index;
    logic        clear_busy;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] mispredicts;
    logic [31:0] tag_misses;
    logic [31:0] writebacks;

    assign clear_busy = (clear_remaining != '0);

    // REQUEST REGISTER
    // The link arrives late in the cycle, so the access is decoded one cycle after it.
    logic        request_valid;
    logic        request_write;
    logic [5:0]  request_addr;
    logic [20:0] request_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_req_valid;
        end
        request_write <= cfg_req_write;
        request_addr <= cfg_req_addr;
        request_data <= cfg_req_data[20:0];
    end

    // ACCESS DECODE
    logic        configurable;
    logic        write_accept;
    logic        read_accept;
    logic        accept;
    logic [31:0] read_value;
    logic [20:0] clear_limit;

    assign configurable = !enabled && !clear_busy;
    assign clear_limit = 21'd1 << (sets_log2 - 5'd2);

    always_comb begin
        write_accept = 1'b0;
        case (request_addr)
            CONTROL: write_accept = request_data[0] ? !clear_busy : !enabled;
            SETS_LOG2: write_accept = configurable && (request_data[4:0] >= 5'd15) && (request_data[4:0] <= 5'd22);
            CLEAR: write_accept = configurable && (request_data[20:0] <= clear_limit);
            default: write_accept = 1'b0;
        endcase
    end

    always_comb begin
        read_accept = 1'b1;
        case (request_addr)
            CONTROL: read_value = {31'd0, enabled};
            STATUS: read_value = {28'd0, idle, clear_busy, enabled, ready};
            SETS_LOG2: read_value = {27'd0, sets_log2};
            CLEAR: read_value = {11'd0, clear_remaining};
            HITS: read_value = hits;
            MISSES: read_value = misses;
            MISPREDICTS: read_value = mispredicts;
            TAG_MISSES: read_value = tag_misses;
            WRITEBACKS: read_value = writebacks;
            default: begin
                read_value = '0;
                read_accept = 1'b0;
            end
        endcase
    end

    // Until the reset sweep is done every access is refused.
    assign accept = ready && (request_write ? write_accept : read_accept);

    // RESPONSE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
            cfg_rsp_error <= 1'b0;
            cfg_rsp_data <= '0;
        end else begin
            cfg_rsp_valid <= request_valid;
            cfg_rsp_error <= request_valid && !accept;
            cfg_rsp_data <= (request_valid && accept && !request_write) ? read_value : '0;
        end
    end

    // CONFIGURATION
    logic write_done;

    assign write_done = request_valid && request_write && accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            sets_log2 <= 5'd15;
        end else if (write_done) begin
            if (request_addr == CONTROL) begin
                enabled <= request_data[0];
            end
            if (request_addr == SETS_LOG2) begin
                sets_log2 <= request_data[4:0];
            end
        end
    end

    // METADATA CLEAR
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_remaining <= '0;
            clear_unqueued <= '0;
            clear_index <= '0;
        end else if (write_done && (request_addr == CLEAR)) begin
            clear_remaining <= request_data[20:0];
            clear_unqueued <= request_data[20:0];
            clear_index <= '0;
        end else begin
            if (clear_write_done) begin
                clear_remaining <= clear_remaining - 1'b1;
            end
            if (clear_accept) begin
                clear_unqueued <= clear_unqueued - 1'b1;
                clear_index <= clear_index + 1'b1;
            end
        end
    end

    assign clear_request = (clear_unqueued != '0);
    assign clear_address = (25'd4 << sets_log2) | 25'(clear_index);

    // COUNTERS
    // Events are registered first, so the update-stage decision does not share a cycle with the carry.
    logic [4:0] events;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events <= '0;
            hits <= '0;
            misses <= '0;
            mispredicts <= '0;
            tag_misses <= '0;
            writebacks <= '0;
        end else begin
            events <= {count_writeback, count_tag_miss, count_mispredict, count_miss, count_hit};
            hits <= hits + 32'(events[0]);
            misses <= misses + 32'(events[1]);
            mispredicts <= mispredicts + 32'(events[2]);
            tag_misses <= tag_misses + 32'(events[3]);
            writebacks <= writebacks + 32'(events[4]);
        end
    end

endmodule
