// Westward pipeline of configuration requests to the slices and eastward pipeline of their responses.
module config_pipeline (
    input  logic                clk,
    input  logic                core_rst_n,      // east stage
    input  logic [2:0]          channel_rst_n,   // stages in channels 1, 3 and 5

    // BRIDGE
    input  logic                request_valid,
    input  logic                request_write,
    input  logic [2:0]          request_slice,
    input  logic [5:0]          request_addr,
    input  logic [31:0]         request_data,
    output logic                response_valid,
    output logic                response_error,
    output logic [31:0]         response_data,

    // SLICES
    output logic [7:0]          cfg_req_valid,
    output logic [7:0]          cfg_req_write,
    output logic [7:0][5:0]     cfg_req_addr,
    output logic [7:0][31:0]    cfg_req_data,
    input  logic [7:0]          cfg_rsp_valid,
    input  logic [7:0]          cfg_rsp_error,
    input  logic [7:0][31:0]    cfg_rsp_data
);

    // Stage 0 is at the east end and stages 1 to 3 are in channels 5, 3 and 1. Stage k serves
    // slices 7-2k and 6-2k and passes the valid bits of the slices further west.
    logic [3:0]       stage_rst_n;
    logic [7:0]       stage_valid [4];
    logic             stage_write [4];
    logic [5:0]       stage_addr [4];
    logic [31:0]      stage_data [4];
    logic             return_valid [4];
    logic             return_error [4];
    logic [31:0]      return_data [4];
    logic [7:0]       request_decoded;
    logic [31:0]      slice_data [8];

    assign stage_rst_n = {channel_rst_n[0], channel_rst_n[1], channel_rst_n[2], core_rst_n};
    assign request_decoded = request_valid ? 8'd1 << request_slice : 8'd0;

    // Only one request is outstanding at a time, so the responses merge by OR on their way east
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
        localparam int STAGE = 3 - slice / 2;

        assign cfg_req_valid[slice] = stage_valid[STAGE][slice];
        assign cfg_req_write[slice] = stage_write[STAGE];
        assign cfg_req_addr[slice] = stage_addr[STAGE];
        assign cfg_req_data[slice] = stage_data[STAGE];
        assign slice_data[slice] = cfg_rsp_valid[slice] ? cfg_rsp_data[slice] : 32'd0;
    end

    // STAGES
    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
        localparam int EAST_SLICE = 7 - 2 * stage;
        localparam int WEST_SLICE = 6 - 2 * stage;

        logic [7:0]  valid_in;
        logic        write_in;
        logic [5:0]  addr_in;
        logic [31:0] data_in;
        logic        west_valid;
        logic        west_error;
        logic [31:0] west_data;

        if (stage == 0) begin : g_east
            assign valid_in = request_decoded;
            assign write_in = request_write;
            assign addr_in = request_addr;
            assign data_in = request_data;
        end else begin : g_channel
            assign valid_in = stage_valid[stage - 1] & (8'hff >> (2 * stage));
            assign write_in = stage_write[stage - 1];
            assign addr_in = stage_addr[stage - 1];
            assign data_in = stage_data[stage - 1];
        end

        if (stage == 3) begin : g_west_end
            assign west_valid = 1'b0;
            assign west_error = 1'b0;
            assign west_data = 32'd0;
        end else begin : g_west_stage
            assign west_valid = return_valid[stage + 1];
            assign west_error = return_error[stage + 1];
            assign west_data = return_data[stage + 1];
        end

        always_ff @(posedge clk) begin
            if (!stage_rst_n[stage]) begin
                stage_valid[stage] <= 8'd0;
                return_valid[stage] <= 1'b0;
                return_error[stage] <= 1'b0;
            end else begin
                stage_valid[stage] <= valid_in;
                return_valid[stage] <= cfg_rsp_valid[EAST_SLICE] || cfg_rsp_valid[WEST_SLICE] || west_valid;
                return_error[stage] <= (cfg_rsp_valid[EAST_SLICE] && cfg_rsp_error[EAST_SLICE])
                    || (cfg_rsp_valid[WEST_SLICE] && cfg_rsp_error[WEST_SLICE])
                    || west_error;
            end
        end

        always_ff @(posedge clk) begin
            stage_write[stage] <= write_in;
            stage_addr[stage] <= addr_in;
            stage_data[stage] <= data_in;
            return_data[stage] <= slice_data[EAST_SLICE] | slice_data[WEST_SLICE] | west_data;
        end
    end

    assign response_valid = return_valid[0];
    assign response_error = return_error[0];
    assign response_data = return_data[0];

endmodule
