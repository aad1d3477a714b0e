{
    "top": "remap_slice",
    "files": [
        "rtl/clock_gate.sv",
        "rtl/credit_counter.sv",
        "rtl/credit_return.sv",
        "rtl/data_fifo.sv",
        "rtl/fill_buffer.sv",
        "rtl/hbm_scheduler.sv",
        "rtl/line_ram.sv",
        "rtl/mesh_ingress.sv",
        "rtl/metadata_fill.sv",
        "rtl/miss_link.sv",
        "rtl/miss_status.sv",
        "rtl/predictor_ram.sv",
        "rtl/remap_slice.sv",
        "rtl/response_router.sv",
        "rtl/row_buffer.sv",
        "rtl/slice_registers.sv",
        "rtl/sync_fifo.sv",
        "rtl/tag_pipeline.sv",
        "rtl/tag_ram.sv",
        "rtl/victim_buffer.sv"
    ],
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": true},
    "more_resets": [],
    "bench": {
        "top": "remap_engine_tb",
        "instance": "dut.u_slice_0",
        "files": [
            "rtl/axil_registers.sv",
            "rtl/config_pipeline.sv",
            "rtl/fill_unpack_buffer.sv",
            "rtl/miss_crossbar.sv",
            "rtl/miss_link_stage.sv",
            "rtl/miss_request_buffer.sv",
            "rtl/remap_engine.sv",
            "rtl/reset_distribution.sv",
            "rtl/reset_sync.sv",
            "rtl/slow_port_engine.sv",
            "model/remap_model.sv",
            "tb/remap_bench_pkg.sv",
            "tb/mesh_agent.sv",
            "tb/hbm_agent.sv",
            "tb/slow_agent.sv",
            "tb/remap_engine_tb.sv"
        ],
        "inc": [],
        "data": null,
        "plusargs": [
            "+test=workload",
            "+test=random +seed=1",
            "+test=random +seed=2 +sets_log2=spread",
            "+test=review_ordering +seed=3",
            "+test=review_tags +seed=4 +sets_log2=spread",
            "+test=config +seed=5",
            "+test=core_reset +seed=6",
            "+test=axi_reset +seed=7 +sets_log2=spread",
            "+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
            "+test=credits +seed=9",
            "+test=counterexamples +seed=10",
            "+test=recency_and_cut_messages +seed=11"
        ]
    },
    "spec": "doc/interface.rst",
    "model": "model/remap_model.sv",
    "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
    "platform": "asap7",
    "flow": {
        "config": "flow/settings/remap_slice.tcl",
        "sdc": ["constraints/remap_slice_func.sdc", "constraints/remap_slice_shift.sdc"]
    },
    "goal": {"figure": "bench_hit_gbps", "claimed": null},
    "lineage": {"kind": "own", "documents": []}
}
