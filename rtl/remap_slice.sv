// One channel's remap slice: tag cache, way predictor, miss handling and links.
module remap_slice #(
    parameter int MISS_ENTRIES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_in,
    output logic         scan_out,

    // MESH REQUEST LINK
    input  logic         mesh_req_sender_ready,
    input  logic         mesh_req_valid,
    input  logic         mesh_req_write,
    input  logic         mesh_req_last,
    input  logic [7:0]   mesh_req_id,
    input  logic [39:0]  mesh_req_addr,
    input  logic [255:0] mesh_req_data,
    output logic         mesh_req_credit,

    // MESH RESPONSE LINK
    output logic         mesh_rsp_sender_ready,
    output logic         mesh_rsp_valid,
    output logic         mesh_rsp_write,
    output logic         mesh_rsp_last,
    output logic [7:0]   mesh_rsp_id,
    output logic [255:0] mesh_rsp_data,
    input  logic         mesh_rsp_credit,

    // HBM3 REQUEST LINK
    output logic         hbm_req_sender_ready,
    output logic         hbm_req_valid,
    output logic         hbm_req_write,
    output logic         hbm_req_last,
    output logic [24:0]  hbm_req_addr,
    output logic [7:0]   hbm_req_tag,
    output logic [255:0] hbm_req_data,
    input  logic         hbm_req_credit,

    // HBM3 RESPONSE LINK
    input  logic         hbm_rsp_sender_ready,
    input  logic         hbm_rsp_valid,
    input  logic [7:0]   hbm_rsp_tag,
    input  logic         hbm_rsp_last,
    input  logic [255:0] hbm_rsp_data,
    output logic         hbm_rsp_credit,

    // MISS LINK
    output logic         miss_req_valid,
    output logic         miss_req_last,
    output logic [63:0]  miss_req_data,
    input  logic         miss_req_credit,
    input  logic         miss_rsp_valid,
    input  logic         miss_rsp_last,
    input  logic [63:0]  miss_rsp_data,
    output logic         miss_rsp_credit,

    // CONFIGURATION LINK
    input  logic         cfg_req_valid,
    input  logic         cfg_req_write,
    input  logic [5:0]   cfg_req_addr,
    input  logic [31:0]  cfg_req_data,
    output logic         cfg_rsp_valid,
    output logic         cfg_rsp_error,
    output logic [31:0]  cfg_rsp_data
);

endmodule
