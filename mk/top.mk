# TOP CLOCK TREE, ROUTING AND FINISH
TOP_SCAN := $(TOP_DIR)/cts/scan.odb
TOP_SCAN_CHAINS := scan_in[8]:scan_out[8]:clk scan_in[9]:scan_out[9]:axi_clk
SLICE_GDS := $(SLICE_DIR)/final/final.gds

.PHONY: cts-top route-top eco-top final-top clock-report-top picture-top

cts-top: $(TOP_DIR)/cts/cts.odb
route-top: $(TOP_DIR)/route/route.odb
eco-top: $(TOP_DIR)/eco_2/eco.odb
final-top: $(TOP_DIR)/final/final.gds
clock-report-top: $(TOP_DIR)/final/clock_report.txt
picture-top: runs/remap_engine_route.png

# Chains 8 and 9 are stitched on a copy of the placed top, so the placement checkpoint stays as placed.
$(TOP_SCAN): $(TOP_DIR)/place/place.odb $(call content,flow/scan.tcl flow/settings/remap_engine.tcl)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_engine SCAN_INPUT=$< SCAN_OUTPUT=$@ SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
	    $(ROUTE_OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/scan.log

$(TOP_DIR)/cts/tree.odb: $(TOP_SCAN) $(SLICE_VIEWS) $(call content,flow/top/cts.tcl flow/top/slice_view.tcl \
        constraints/remap_engine_func.sdc) $(TOP_COMMON)
	set -o pipefail; LEVEL=remap_engine CTS_INPUT=$< $(ROUTE_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(@D)/tree.log

$(TOP_DIR)/cts/cts.odb: $(TOP_DIR)/cts/tree.odb $(call content,flow/top/cts_repair.tcl flow/top/shift_hold.tcl \
        flow/top/strip_repeaters.tcl constraints/remap_engine_shift.sdc)
	set -o pipefail; LEVEL=remap_engine $(ROUTE_OPENROAD) flow/top/cts_repair.tcl 2>&1 | tee $(@D)/cts.log

# ACCEPT_GLOBAL_ROUTE=1 lets detailed routing start from a global route that overflows or misses setup.
$(TOP_DIR)/route/global_route.odb: $(TOP_DIR)/cts/cts.odb $(call content,flow/top/route.tcl flow/top/strip_repeaters.tcl) $(TOP_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_engine ROUTE_STAGE=global ACCEPT_GLOBAL_ROUTE=$(ACCEPT_GLOBAL_ROUTE) \
	    $(ROUTE_OPENROAD) flow/top/route.tcl 2>&1 | tee $(@D)/global_route.log

# The detailed route runs in two sessions, each a stage with its own database (flow/top/route.tcl).
$(TOP_DIR)/route/route_partial.odb: $(TOP_DIR)/route/global_route.odb
	set -o pipefail; LEVEL=remap_engine ROUTE_STAGE=detailed_first $(DR_OPENROAD) flow/top/route.tcl 2>&1 \
	    | tee $(@D)/route_partial.log

$(TOP_DIR)/route/route.odb: $(TOP_DIR)/route/route_partial.odb
	set -o pipefail; LEVEL=remap_engine ROUTE_STAGE=detailed_continue $(DR_OPENROAD) flow/top/route.tcl 2>&1 \
	    | tee $(@D)/route.log

# ECO ON THE ROUTED TOP
# The slice's ECO stage (flow/eco.tcl) on the top: extraction, the clock slew at TT, the edits judged on
# the kept wires' extracted parasitics, and detailed routing of the changed nets, in two rounds.
define top_eco_round
$$(TOP_DIR)/$(1)/eco.odb: $(2) $$(call content,flow/eco.tcl flow/gcell_edge_nets.tcl flow/top/slice_view.tcl constraints/remap_engine_func.sdc) $$(TOP_COMMON)
	mkdir -p $$(@D)
	set -o pipefail; LEVEL=remap_engine ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=extract $$(ROUTE_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/extract.log
	set -o pipefail; LEVEL=remap_engine ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=clock_slew $$(ROUTE_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/clock_slew.log
	set -o pipefail; LEVEL=remap_engine ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=edit $$(ROUTE_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/eco.log
	set -o pipefail; LEVEL=remap_engine ECO_STAGE=$(1) ECO_SOURCE="$(3)" ECO_STEP=route $$(DR_OPENROAD) \
	    flow/eco.tcl 2>&1 | tee $$(@D)/eco_route.log
endef
$(eval $(call top_eco_round,eco,$(TOP_DIR)/route/route.odb,route route))
$(eval $(call top_eco_round,eco_2,$(TOP_DIR)/eco/eco.odb,eco eco))

$(TOP_DIR)/final/final.odb: $(TOP_DIR)/final/final.gds

$(TOP_DIR)/final/final.gds: $(TOP_DIR)/eco_2/eco.odb $(SLICE_GDS) $(call content,flow/top/finish.tcl) $(TOP_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_engine SLICE_GDS=$(SLICE_GDS) FINISH_SOURCE="eco_2 eco" $(ROUTE_OPENROAD) \
	    flow/top/finish.tcl 2>&1 | tee $(@D)/finish.log

# CLOCK REPORT AND PICTURE
# A report with a missed target stays in clock_report_run.txt, so that the next make runs it again.
$(TOP_DIR)/final/clock_report.txt: $(TOP_DIR)/final/final.odb $(call content,scripts/clock_report.py)
	$(PYTHON_EXE) scripts/clock_report.py --odb $< --spef $(TOP_DIR)/final/final.spef \
	    --slice-figures $(SLICE_DIR)/final/final.txt --out $(@D)/clock_report_run.txt
	mv $(@D)/clock_report_run.txt $@

runs/remap_engine_route.png: $(TOP_DIR)/final/final.odb $(call content,scripts/layout_picture.py)
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_DIR)/final/final.def $@ \
	    --lef $(SLICE_DIR)/views/remap_slice.lef --width 1600
