// One channel's remap slice: tag cache, way predictor, miss handling and links.
module remap_slice #(
    parameter int MISS_ENTRIES = 12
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

    localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);

    assign scan_out = 1'b0;

    // CONFIGURATION
    logic       sweep_done;
    logic       enabled;
    logic [4:0] sets_log2;
    logic       idle;

    // REQUEST QUEUE
    logic         lookup_available;
    logic         lookup_write;
    logic [7:0]   lookup_id;
    logic [39:0]  lookup_addr;
    logic         lookup_take;
    logic         request_commit;
    logic         request_replay;
    logic [255:0] write_data;
    logic         write_data_pair;
    logic         write_data_pop;
    logic         ingress_empty;

    // SCHEDULER
    logic         spec_ready;
    logic         schedule_room;
    logic [1:0]   schedule_reserved;
    logic         spec_load;
    logic         spec_fire;
    logic [24:0]  spec_address;
    logic [7:0]   spec_id;
    logic         spec_reissue;
    logic         reissue_possible;
    logic         spec_release;
    logic [24:0]  reissue_address;
    logic         push_valid;
    logic [2:0]   push_kind;
    logic [24:0]  push_address;
    logic [7:0]   push_info;
    logic [4:0]   push_line;
    logic         push_flag;
    logic         readout_start;
    logic [255:0] readout_data;
    logic         scheduler_idle;

    // RESPONSES
    logic         ack_room;
    logic         ack_push;
    logic [7:0]   ack_id;
    logic [4:0]   response_index;
    logic [7:0]   response_id;
    logic         tag_release;
    logic [4:0]   tag_release_index;
    logic         router_idle;

    // METADATA
    logic         install_valid;
    logic         install_half;
    logic [225:0] install_records;
    logic         transit_valid;
    logic [6:0]   transit_slot;
    logic [12:0]  transit_upper;
    logic         slot_dirty;
    logic [6:0]   update_slot;
    logic         displace;
    logic         displace_writeback;
    logic [12:0]  displace_upper_old;
    logic [12:0]  displace_upper_new;
    logic         mark_dirty;
    logic         writeback_needed;
    logic [24:0]  writeback_address;
    logic [24:0]  fetch_address;

    // MISS STATUS
    logic                    check_valid;
    logic [39:0]             check_line;
    logic [24:0]             check_tag;
    logic [MISS_ENTRIES-1:0] check_line_match;
    logic                    check_victim_match;
    logic [3:0]              check_pending_ways;
    logic [MISS_ENTRIES-1:0] entry_line_pending;
    logic [MISS_ENTRIES-1:0] entry_write_merged;
    logic [MISS_ENTRIES-1:0] entry_reads_full;
    logic                    entry_free_available;
    logic [ENTRY_BITS-1:0]   entry_free_index;
    logic                    second_line_available;
    logic [4:0]              second_line_index;
    logic                    slot_active;
    logic [MISS_ENTRIES-1:0] update_reference;
    logic                    allocate;
    logic                    allocate_read;
    logic [39:0]             allocate_line;
    logic [1:0]              allocate_way;
    logic [24:0]             allocate_victim_tag;
    logic                    allocate_victim_dirty;
    logic                    merge_read;
    logic                    merge_write;
    logic [7:0]              merge_id;
    logic                    miss_status_empty;

    // FILLS, INSTALLS AND SERVING
    logic                  fill_done;
    logic [ENTRY_BITS-1:0] fill_entry;
    logic                  serve_valid;
    logic [4:0]            serve_line;
    logic [7:0]            serve_id;
    logic                  serve_start;
    logic                  install_request;
    logic [24:0]           install_address;
    logic [ENTRY_BITS-1:0] install_entry;
    logic [4:0]            install_line;
    logic                  install_accept;
    logic                  install_read_done;
    logic [ENTRY_BITS-1:0] install_done_entry;
    logic                  move_done;
    logic [ENTRY_BITS-1:0] move_entry;

    // MISS LINK
    logic [ENTRY_BITS-1:0] header_entry;
    logic [39:0]           header_line;
    logic [39:0]           header_victim_line;
    logic                  writeback_done;
    logic [ENTRY_BITS-1:0] writeback_entry;
    logic                  miss_link_idle;

    // BUFFER PORTS
    logic         clear_request;
    logic [24:0]  clear_address;
    logic         clear_accept;
    logic         clear_write_done;
    logic         scheduler_fill_request;
    logic         scheduler_fill_write;
    logic [4:0]   scheduler_fill_line;
    logic [255:0] scheduler_fill_data;
    logic         scheduler_fill_grant;
    logic         router_fill_request;
    logic [4:0]   router_fill_line;
    logic         router_fill_grant;
    logic [255:0] fill_read_data;
    logic         fill_write_request;
    logic [4:0]   fill_write_line;
    logic         fill_write_beat;
    logic [255:0] fill_write_data;
    logic         fill_write_grant;
    logic         victim_write_request;
    logic [4:0]   victim_write_line;
    logic         victim_write_beat;
    logic [255:0] victim_write_data;
    logic         victim_write_grant;
    logic         victim_line_complete;
    logic         victim_read_request;
    logic [4:0]   victim_read_line;
    logic         victim_read_beat;
    logic [255:0] victim_read_data;

    // EVENTS
    logic count_hit;
    logic count_miss;
    logic count_mispredict;
    logic count_tag_miss;
    logic pipeline_empty;

    mesh_ingress u_mesh_ingress (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .enabled               (enabled),
        .mesh_req_sender_ready (mesh_req_sender_ready),
        .mesh_req_valid        (mesh_req_valid),
        .mesh_req_write        (mesh_req_write),
        .mesh_req_last         (mesh_req_last),
        .mesh_req_id           (mesh_req_id),
        .mesh_req_addr         (mesh_req_addr),
        .mesh_req_data         (mesh_req_data),
        .mesh_req_credit       (mesh_req_credit),
        .lookup_available      (lookup_available),
        .lookup_write          (lookup_write),
        .lookup_id             (lookup_id),
        .lookup_addr           (lookup_addr),
        .lookup_take           (lookup_take),
        .request_commit        (request_commit),
        .request_replay        (request_replay),
        .write_data            (write_data),
        .write_data_pair       (write_data_pair),
        .write_data_pop        (write_data_pop),
        .empty                 (ingress_empty)
    );

    tag_pipeline #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_tag_pipeline (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .sets_log2             (sets_log2),
        .sweep_done            (sweep_done),
        .lookup_available      (lookup_available),
        .lookup_write          (lookup_write),
        .lookup_id             (lookup_id),
        .lookup_addr           (lookup_addr),
        .lookup_take           (lookup_take),
        .request_commit        (request_commit),
        .request_replay        (request_replay),
        .spec_ready            (spec_ready),
        .schedule_room         (schedule_room),
        .schedule_reserved     (schedule_reserved),
        .spec_load             (spec_load),
        .spec_fire             (spec_fire),
        .spec_address          (spec_address),
        .spec_id               (spec_id),
        .spec_reissue          (spec_reissue),
        .reissue_possible      (reissue_possible),
        .spec_release          (spec_release),
        .reissue_address       (reissue_address),
        .push_valid            (push_valid),
        .push_kind             (push_kind),
        .push_address          (push_address),
        .push_info             (push_info),
        .push_line             (push_line),
        .push_flag             (push_flag),
        .readout_start         (readout_start),
        .readout_data          (readout_data),
        .ack_room              (ack_room),
        .ack_push              (ack_push),
        .ack_id                (ack_id),
        .install_valid         (install_valid),
        .install_half          (install_half),
        .install_records       (install_records),
        .transit_valid         (transit_valid),
        .transit_slot          (transit_slot),
        .transit_upper         (transit_upper),
        .slot_dirty            (slot_dirty),
        .update_slot           (update_slot),
        .displace              (displace),
        .displace_writeback    (displace_writeback),
        .displace_upper_old    (displace_upper_old),
        .displace_upper_new    (displace_upper_new),
        .mark_dirty            (mark_dirty),
        .check_valid           (check_valid),
        .check_line            (check_line),
        .check_tag             (check_tag),
        .check_line_match      (check_line_match),
        .check_victim_match    (check_victim_match),
        .check_pending_ways    (check_pending_ways),
        .entry_line_pending    (entry_line_pending),
        .entry_write_merged    (entry_write_merged),
        .entry_reads_full      (entry_reads_full),
        .entry_free_available  (entry_free_available),
        .entry_free_index      (entry_free_index),
        .second_line_available (second_line_available),
        .second_line_index     (second_line_index),
        .slot_active           (slot_active),
        .update_reference      (update_reference),
        .allocate              (allocate),
        .allocate_read         (allocate_read),
        .allocate_line         (allocate_line),
        .allocate_way          (allocate_way),
        .allocate_victim_tag   (allocate_victim_tag),
        .allocate_victim_dirty (allocate_victim_dirty),
        .merge_read            (merge_read),
        .merge_write           (merge_write),
        .merge_id              (merge_id),
        .count_hit             (count_hit),
        .count_miss            (count_miss),
        .count_mispredict      (count_mispredict),
        .count_tag_miss        (count_tag_miss),
        .pipeline_empty        (pipeline_empty)
    );

    miss_status #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_miss_status (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .sets_log2             (sets_log2),
        .check_valid           (check_valid),
        .check_line            (check_line),
        .check_tag             (check_tag),
        .check_line_match      (check_line_match),
        .check_victim_match    (check_victim_match),
        .check_pending_ways    (check_pending_ways),
        .update_slot           (update_slot),
        .update_reference      (update_reference),
        .entry_line_pending    (entry_line_pending),
        .entry_write_merged    (entry_write_merged),
        .entry_reads_full      (entry_reads_full),
        .entry_free_available  (entry_free_available),
        .entry_free_index      (entry_free_index),
        .second_line_available (second_line_available),
        .second_line_index     (second_line_index),
        .slot_active           (slot_active),
        .allocate              (allocate),
        .allocate_read         (allocate_read),
        .allocate_line         (allocate_line),
        .allocate_way          (allocate_way),
        .allocate_victim_tag   (allocate_victim_tag),
        .allocate_victim_dirty (allocate_victim_dirty),
        .merge_read            (merge_read),
        .merge_write           (merge_write),
        .merge_id              (merge_id),
        .fill_done             (fill_done),
        .fill_entry            (fill_entry),
        .serve_valid           (serve_valid),
        .serve_line            (serve_line),
        .serve_id              (serve_id),
        .serve_start           (serve_start),
        .install_request       (install_request),
        .install_address       (install_address),
        .install_entry         (install_entry),
        .install_line          (install_line),
        .install_accept        (install_accept),
        .move_done             (move_done),
        .move_entry            (move_entry),
        .install_read_done     (install_read_done),
        .install_done_entry    (install_done_entry),
        .header_entry          (header_entry),
        .header_line           (header_line),
        .header_victim_line    (header_victim_line),
        .writeback_done        (writeback_done),
        .writeback_entry       (writeback_entry),
        .empty                 (miss_status_empty)
    );

    metadata_fill u_metadata_fill (
        .clk                (clk),
        .rst_n              (rst_n),
        .sets_log2          (sets_log2),
        .update_slot        (update_slot),
        .mark_dirty         (mark_dirty),
        .displace           (displace),
        .displace_writeback (displace_writeback),
        .displace_upper_old (displace_upper_old),
        .displace_upper_new (displace_upper_new),
        .slot_dirty         (slot_dirty),
        .install_valid      (install_valid),
        .install_half       (install_half),
        .transit_valid      (transit_valid),
        .transit_slot       (transit_slot),
        .transit_upper      (transit_upper),
        .writeback_needed   (writeback_needed),
        .writeback_address  (writeback_address),
        .fetch_address      (fetch_address)
    );

    hbm_scheduler #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_hbm_scheduler (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .hbm_req_sender_ready (hbm_req_sender_ready),
        .hbm_req_valid        (hbm_req_valid),
        .hbm_req_write        (hbm_req_write),
        .hbm_req_last         (hbm_req_last),
        .hbm_req_addr         (hbm_req_addr),
        .hbm_req_tag          (hbm_req_tag),
        .hbm_req_data         (hbm_req_data),
        .hbm_req_credit       (hbm_req_credit),
        .push_valid           (push_valid),
        .push_kind            (push_kind),
        .push_address         (push_address),
        .push_info            (push_info),
        .push_line            (push_line),
        .push_flag            (push_flag),
        .schedule_reserved    (schedule_reserved),
        .schedule_room        (schedule_room),
        .spec_ready           (spec_ready),
        .spec_load            (spec_load),
        .spec_fire            (spec_fire),
        .spec_address         (spec_address),
        .spec_id              (spec_id),
        .spec_reissue         (spec_reissue),
        .reissue_possible     (reissue_possible),
        .spec_release         (spec_release),
        .reissue_address      (reissue_address),
        .writeback_needed     (writeback_needed),
        .writeback_address    (writeback_address),
        .fetch_address        (fetch_address),
        .readout_start        (readout_start),
        .readout_data         (readout_data),
        .install_request      (install_request),
        .install_address      (install_address),
        .install_entry        (install_entry),
        .install_line         (install_line),
        .install_accept       (install_accept),
        .install_read_done    (install_read_done),
        .install_done_entry   (install_done_entry),
        .move_done            (move_done),
        .move_entry           (move_entry),
        .clear_request        (clear_request),
        .clear_address        (clear_address),
        .clear_accept         (clear_accept),
        .clear_write_done     (clear_write_done),
        .write_data           (write_data),
        .write_data_pair      (write_data_pair),
        .write_data_pop       (write_data_pop),
        .fill_request         (scheduler_fill_request),
        .fill_write           (scheduler_fill_write),
        .fill_line            (scheduler_fill_line),
        .fill_write_data      (scheduler_fill_data),
        .fill_grant           (scheduler_fill_grant),
        .fill_read_data       (fill_read_data),
        .response_index       (response_index),
        .response_id          (response_id),
        .tag_release          (tag_release),
        .tag_release_index    (tag_release_index),
        .idle                 (scheduler_idle)
    );

    response_router u_response_router (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .ready                 (sweep_done),
        .mesh_rsp_sender_ready (mesh_rsp_sender_ready),
        .mesh_rsp_valid        (mesh_rsp_valid),
        .mesh_rsp_write        (mesh_rsp_write),
        .mesh_rsp_last         (mesh_rsp_last),
        .mesh_rsp_id           (mesh_rsp_id),
        .mesh_rsp_data         (mesh_rsp_data),
        .mesh_rsp_credit       (mesh_rsp_credit),
        .hbm_rsp_sender_ready  (hbm_rsp_sender_ready),
        .hbm_rsp_valid         (hbm_rsp_valid),
        .hbm_rsp_tag           (hbm_rsp_tag),
        .hbm_rsp_last          (hbm_rsp_last),
        .hbm_rsp_data          (hbm_rsp_data),
        .hbm_rsp_credit        (hbm_rsp_credit),
        .ack_push              (ack_push),
        .ack_id                (ack_id),
        .schedule_reserved     (schedule_reserved),
        .ack_room              (ack_room),
        .response_index        (response_index),
        .response_id           (response_id),
        .tag_release           (tag_release),
        .tag_release_index     (tag_release_index),
        .serve_valid           (serve_valid),
        .serve_line            (serve_line),
        .serve_id              (serve_id),
        .serve_start           (serve_start),
        .fill_request          (router_fill_request),
        .fill_line             (router_fill_line),
        .fill_grant            (router_fill_grant),
        .fill_read_data        (fill_read_data),
        .victim_write_request  (victim_write_request),
        .victim_line           (victim_write_line),
        .victim_beat           (victim_write_beat),
        .victim_data           (victim_write_data),
        .victim_write_grant    (victim_write_grant),
        .install_valid         (install_valid),
        .install_half          (install_half),
        .install_records       (install_records),
        .idle                  (router_idle)
    );

    fill_buffer u_fill_buffer (
        .clk                  (clk),
        .rst_n                (rst_n),
        .fill_write_request   (fill_write_request),
        .fill_write_line      (fill_write_line),
        .fill_write_beat      (fill_write_beat),
        .fill_write_data      (fill_write_data),
        .fill_write_grant     (fill_write_grant),
        .scheduler_request    (scheduler_fill_request),
        .scheduler_write      (scheduler_fill_write),
        .scheduler_line       (scheduler_fill_line),
        .scheduler_write_data (scheduler_fill_data),
        .scheduler_grant      (scheduler_fill_grant),
        .router_request       (router_fill_request),
        .router_line          (router_fill_line),
        .router_grant         (router_fill_grant),
        .read_data            (fill_read_data)
    );

    victim_buffer u_victim_buffer (
        .clk           (clk),
        .write_request (victim_write_request),
        .write_line    (victim_write_line),
        .write_beat    (victim_write_beat),
        .write_data    (victim_write_data),
        .write_grant   (victim_write_grant),
        .line_complete (victim_line_complete),
        .read_request  (victim_read_request),
        .read_line     (victim_read_line),
        .read_beat     (victim_read_beat),
        .read_data     (victim_read_data)
    );

    miss_link #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_miss_link (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .ready                (sweep_done),
        .miss_req_valid       (miss_req_valid),
        .miss_req_last        (miss_req_last),
        .miss_req_data        (miss_req_data),
        .miss_req_credit      (miss_req_credit),
        .miss_rsp_valid       (miss_rsp_valid),
        .miss_rsp_last        (miss_rsp_last),
        .miss_rsp_data        (miss_rsp_data),
        .miss_rsp_credit      (miss_rsp_credit),
        .read_push            (allocate && allocate_read),
        .read_entry           (entry_free_index),
        .writeback_push       (victim_line_complete),
        .writeback_push_entry (victim_write_line[ENTRY_BITS-1:0]),
        .header_entry         (header_entry),
        .header_line          (header_line),
        .header_victim_line   (header_victim_line),
        .writeback_done       (writeback_done),
        .writeback_entry      (writeback_entry),
        .victim_read_request  (victim_read_request),
        .victim_read_line     (victim_read_line),
        .victim_read_beat     (victim_read_beat),
        .victim_read_data     (victim_read_data),
        .fill_write_request   (fill_write_request),
        .fill_write_line      (fill_write_line),
        .fill_write_beat      (fill_write_beat),
        .fill_write_data      (fill_write_data),
        .fill_write_grant     (fill_write_grant),
        .fill_done            (fill_done),
        .fill_entry           (fill_entry),
        .idle                 (miss_link_idle)
    );

    slice_registers u_slice_registers (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_addr     (cfg_req_addr),
        .cfg_req_data     (cfg_req_data),
        .cfg_rsp_valid    (cfg_rsp_valid),
        .cfg_rsp_error    (cfg_rsp_error),
        .cfg_rsp_data     (cfg_rsp_data),
        .ready            (sweep_done),
        .idle             (idle),
        .enabled          (enabled),
        .sets_log2        (sets_log2),
        .clear_request    (clear_request),
        .clear_address    (clear_address),
        .clear_accept     (clear_accept),
        .clear_write_done (clear_write_done),
        .count_hit        (count_hit),
        .count_miss       (count_miss),
        .count_mispredict (count_mispredict),
        .count_tag_miss   (count_tag_miss),
        .count_writeback  (writeback_done)
    );

    assign idle = ingress_empty && pipeline_empty && miss_status_empty && scheduler_idle && router_idle
                  && miss_link_idle && !transit_valid;

endmodule
