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
        case (cfg_req_addr)
            CONTROL: write_accept = cfg_req_data[0] ? !clear_busy : !enabled;
            SETS_LOG2: write_accept = configurable && (cfg_req_data[4:0] >= 5'd15) && (cfg_req_data[4:0] <= 5'd22);
            CLEAR: write_accept = configurable && (cfg_req_data[20:0] <= clear_limit);
            default: write_accept = 1'b0;
        endcase
    end

    always_comb begin
        read_accept = 1'b1;
        case (cfg_req_addr)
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
    assign accept = ready && (cfg_req_write ? write_accept : read_accept);

    // RESPONSE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
            cfg_rsp_error <= 1'b0;
            cfg_rsp_data <= '0;
        end else begin
            cfg_rsp_valid <= cfg_req_valid;
            cfg_rsp_error <= cfg_req_valid && !accept;
            cfg_rsp_data <= (cfg_req_valid && accept && !cfg_req_write) ? read_value : '0;
        end
    end

    // CONFIGURATION
    logic write_done;

    assign write_done = cfg_req_valid && cfg_req_write && accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            sets_log2 <= 5'd15;
        end else if (write_done) begin
            if (cfg_req_addr == CONTROL) begin
                enabled <= cfg_req_data[0];
            end
            if (cfg_req_addr == SETS_LOG2) begin
                sets_log2 <= cfg_req_data[4:0];
            end
        end
    end

    // METADATA CLEAR
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_remaining <= '0;
            clear_unqueued <= '0;
            clear_index <= '0;
        end else if (write_done && (cfg_req_addr == CLEAR)) begin
            clear_remaining <= cfg_req_data[20:0];
            clear_unqueued <= cfg_req_data[20:0];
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
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hits <= '0;
            misses <= '0;
            mispredicts <= '0;
            tag_misses <= '0;
            writebacks <= '0;
        end else begin
            hits <= hits + 32'(count_hit);
            misses <= misses + 32'(count_miss);
            mispredicts <= mispredicts + 32'(count_mispredict);
            tag_misses <= tag_misses + 32'(count_tag_miss);
            writebacks <= writebacks + 32'(count_writeback);
        end
    end

endmodule
