# CLOCK TREE, ROUTING AND FINISH
ROUTE_OPENROAD = openroad -threads $(THREADS) -exit -no_init
# Detailed routing is the longest stage; it runs at its own fixed thread count. flow/common.tcl sets the
# session's thread count from THREADS, which overrides -threads, so both carry it.
DR_THREADS ?= 8
DR_OPENROAD = THREADS=$(DR_THREADS) openroad -threads $(DR_THREADS) -exit -no_init
SLICE_SCAN := $(SLICE_DIR)/cts/scan.odb

.PHONY: cts-slice route-slice eco-slice final-slice clock-report-slice

cts-slice: $(SLICE_DIR)/cts/cts.odb
route-slice: $(SLICE_DIR)/route/route.odb
eco-slice: $(SLICE_DIR)/eco_6/eco.odb
final-slice: $(SLICE_DIR)/final/final.gds
clock-report-slice: $(SLICE_DIR)/final/clock_report.txt

# Chains are stitched on a copy of the placed slice, so the placement checkpoint stays as placed.
$(SLICE_SCAN): $(SLICE_DIR)/place/place.odb $(call content,flow/scan.tcl flow/settings/remap_slice.tcl)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_slice SCAN_INPUT=$< SCAN_OUTPUT=$@ SCAN_CHAINS="scan_in:scan_out:clk" \
	    $(ROUTE_OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/scan.log

$(SLICE_DIR)/cts/cts.odb: $(SLICE_SCAN) $(call content,flow/cts.tcl) $(SLICE_COMMON)
	set -o pipefail; LEVEL=remap_slice CTS_INPUT=$< $(ROUTE_OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(SLICE_DIR)/route/global_route.odb: $(SLICE_DIR)/cts/cts.odb $(call content,flow/route.tcl) $(SLICE_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_slice ROUTE_STAGE=global $(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(@D)/global_route.log

$(SLICE_DIR)/route/route.odb: $(SLICE_DIR)/route/global_route.odb
	set -o pipefail; LEVEL=remap_slice ROUTE_STAGE=detailed $(DR_OPENROAD) flow/route.tcl 2>&1 | tee $(@D)/route.log

# ECO ON THE ROUTED SLICE
# Four sessions a round: extraction of the routed slice, the clock slew at TT alone, the edits, and
# detailed routing. A round after the first starts from the round before's extracted result: the
# first round judges the nets that it reroutes by their Steiner estimates, and their new routes moved
# setup by 37 ps (slice ECO 3). Finish reads the last round's database.
define eco_round
$$(SLICE_DIR)/$(1)/eco.odb: $(2) $$(call content,flow/eco.tcl flow/gcell_edge_nets.tcl constraints/remap_slice_func.sdc) $$(SLICE_COMMON)
	mkdir -p $$(@D)
	set -o pipefail; LEVEL=remap_slice ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=extract $$(ROUTE_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/extract.log
	set -o pipefail; LEVEL=remap_slice ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=clock_slew $$(ROUTE_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/clock_slew.log
	set -o pipefail; LEVEL=remap_slice ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=edit $$(ROUTE_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/eco.log
	set -o pipefail; LEVEL=remap_slice ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=route $$(DR_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/eco_route.log
endef
$(eval $(call eco_round,eco,$(SLICE_DIR)/route/route.odb,route route))
$(eval $(call eco_round,eco_2,$(SLICE_DIR)/eco/eco.odb,eco eco))
$(eval $(call eco_round,eco_3,$(SLICE_DIR)/eco_2/eco.odb,eco_2 eco))
$(eval $(call eco_round,eco_4,$(SLICE_DIR)/eco_3/eco.odb,eco_3 eco))
$(eval $(call eco_round,eco_5,$(SLICE_DIR)/eco_4/eco.odb,eco_4 eco))
$(eval $(call eco_round,eco_6,$(SLICE_DIR)/eco_5/eco.odb,eco_5 eco))

$(SLICE_DIR)/final/final.gds $(SLICE_DIR)/final/final.odb &: $(SLICE_DIR)/eco_6/eco.odb $(call content,flow/finish.tcl) $(SLICE_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_slice FINISH_SOURCE="eco_6 eco" $(ROUTE_OPENROAD) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

# CLOCK REPORT
# A report with a missed target stays in clock_report_run.txt, so that the next make runs it again.
$(SLICE_DIR)/final/clock_report.txt: $(SLICE_DIR)/final/final.odb $(call content,scripts/clock_report.py)
	$(PYTHON_EXE) scripts/clock_report.py --level remap_slice --odb $< --spef $(SLICE_DIR)/final/final.spef \
	    --out $(@D)/clock_report_run.txt
	mv $(@D)/clock_report_run.txt $@
