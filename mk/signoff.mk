# SIGN-OFF
# Both levels are built to GDS first. Every step then runs even when an earlier one fails, and the
# target fails at the end if any did.
SIGNOFF_RUNS := $(BUILD)/signoff_runs
SCRIPT_DIR := $(BUILD)/scripts
SIGNOFF_STEPS := slice-feeds-check signoff-remap_slice signoff-remap_engine scan-check xcheck flat-timing cell-reports \
    floorplan-check-remap_slice floorplan-check-remap_engine workload-figures clock-report-slice \
    clock-report-top axi-clock-window

.PHONY: signoff $(SIGNOFF_STEPS) script-tests slice-feeds

# SLICE FEED POINTS
# The slice's IR check is fed where the top's stacked vias land on its M5 supply pins. The list in
# signoff/remap_slice_feeds.toml is generated from the top's power grid (make slice-feeds), and the
# check writes it again from the built top and fails on any difference.
SLICE_FEEDS_ARGS = DB=$(BUILD)/remap_engine/pdn/pdn.odb $(OPENROAD) -threads 1 -exit -no_init scripts/slice_feed_points.tcl

slice-feeds: $(BUILD)/remap_engine/pdn/pdn.odb
	OUT=signoff/remap_slice_feeds.toml $(SLICE_FEEDS_ARGS)

slice-feeds-check: $(BUILD)/remap_engine/pdn/pdn.odb
	mkdir -p $(SCRIPT_DIR)
	OUT=$(SCRIPT_DIR)/remap_slice_feeds.toml $(SLICE_FEEDS_ARGS)
	diff -u signoff/remap_slice_feeds.toml $(SCRIPT_DIR)/remap_slice_feeds.toml
	@echo "slice-feeds-check: signoff/remap_slice_feeds.toml matches the top's power grid"

signoff: final-slice $(BUILD)/remap_engine/final/final.gds
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	grep -H "^SIGNOFF " $(SIGNOFF_RUNS)/*.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# SIGN-OFF COMMAND
# SIGNOFF OPEN exits 0, but only SIGNOFF PASS signs a level off, so the verdict line is read.
signoff-remap_slice signoff-remap_engine: signoff-%:
	mkdir -p $(SIGNOFF_RUNS)
	set -o pipefail; signoff run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_RUNS)/$* 2>&1 | tee $(SIGNOFF_RUNS)/$*.log
	grep -q "^SIGNOFF PASS" $(SIGNOFF_RUNS)/$*.log

# AXI4-LITE CLOCK WINDOW
# Every check between clk and axi_clk must allow the pins' skew window of the integration notes. The
# slices are read as black boxes, which leaves the top's own crossings and needs no slice view.
AXI_CLOCK_WINDOW = NETLIST=$(BUILD)/remap_engine/synth/synth.v LIB_DIR=$(LIB_DIR) sta -no_init -exit scripts/axi_clock_window.tcl

axi-clock-window: $(BUILD)/remap_engine/synth/synth.v
	SDC=constraints/remap_engine_func.sdc $(AXI_CLOCK_WINDOW)
	SDC=constraints/remap_engine_shift.sdc $(AXI_CLOCK_WINDOW)

# FLAT TIMING
flat-timing: $(SPEF_DIR)/remap_slice.spef $(SPEF_DIR)/remap_engine.spef
	python3 scripts/flat_timing.py --top-netlist $(BUILD)/remap_engine/final/final.v \
	    --slice-netlist $(BUILD)/remap_slice/final/final.v \
	    --top-spef $(SPEF_DIR)/remap_engine.spef --slice-spef $(SPEF_DIR)/remap_slice.spef \
	    --mode func=constraints/remap_engine_func.sdc --mode shift=constraints/remap_engine_shift.sdc \
	    --out $(SCRIPT_DIR)/flat_timing

# CELLS
# The named files must exist. Every other netlist and DEF of either level is reported too, so that
# rejected checkpoints and scan netlists are covered.
REQUIRED_NETLISTS := $(foreach level,remap_slice remap_engine, \
    $(addprefix $(BUILD)/$(level)/,synth/synth.v cts/cts.def route/route.def final/final.def final/final.v))
EVERY_NETLIST = $(sort $(REQUIRED_NETLISTS) $(wildcard $(foreach level,remap_slice remap_engine, \
    $(BUILD)/$(level)/*/*.v $(BUILD)/$(level)/*/*.def $(BUILD)/dft/$(level)/*.v)))

cell-reports:
	python3 scripts/cell_report.py $(EVERY_NETLIST) --out $(SCRIPT_DIR)/cell_report.txt

# FLOORPLAN
floorplan-check-remap_slice floorplan-check-remap_engine: floorplan-check-%:
	python3 scripts/check_floorplan.py --level $* --stage final --def $(BUILD)/$*/final/final.def

# SCRIPT CASES
# Each script must fail on its bad inputs and pass on the good ones in tests/cases.
script-tests:
	bash scripts/script_tests.sh
