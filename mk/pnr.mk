OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -exit -no_init
PYTHON_EXE ?= python3
CORNERS := SS_restricted TT_restricted FF_restricted

SLICE_DIR := $(BUILD)/remap_slice
TOP_DIR := $(BUILD)/remap_engine
SLICE_COMMON := $(call content,flow/common.tcl flow/settings/remap_slice.tcl)
TOP_COMMON := $(call content,flow/common.tcl flow/settings/remap_engine.tcl)
SLICE_VIEWS := $(SLICE_DIR)/views/remap_slice.lef $(foreach corner,$(CORNERS),$(SLICE_DIR)/views/remap_slice_$(corner).lib)

.PHONY: floorplan-slice place-slice views-slice floorplan-top place-top place ci-flow pictures

floorplan-slice: $(SLICE_DIR)/pdn/pdn.odb
place-slice: $(SLICE_DIR)/place/place.odb
views-slice: $(SLICE_VIEWS)
floorplan-top: $(TOP_DIR)/pdn/pdn.odb
place-top: $(TOP_DIR)/place/place.odb
place: place-slice place-top

# SLICE
$(SLICE_DIR)/floorplan/floorplan.odb: $(SLICE_DIR)/synth/synth.v $(call content,flow/slice/floorplan.tcl) $(SLICE_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_slice $(OPENROAD_RUN) flow/slice/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(SLICE_DIR)/pdn/pdn.odb: $(SLICE_DIR)/floorplan/floorplan.odb $(call content,flow/slice/pdn.tcl) $(SLICE_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_slice $(OPENROAD_RUN) flow/slice/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(SLICE_DIR)/place/place.odb: $(SLICE_DIR)/pdn/pdn.odb $(call content,flow/place.tcl constraints/remap_slice_func.sdc) $(SLICE_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_slice $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(SLICE_DIR)/views/remap_slice.lef: $(SLICE_DIR)/views/remap_slice_SS_restricted.lib

# The views come from the finished slice with its extracted parasitics. SLICE_VIEW_STAGE=place gives
# early views from the placed slice, so that the top can start before the slice is routed.
SLICE_VIEW_STAGE ?= final
$(SLICE_DIR)/views/remap_slice_%.lib: $(SLICE_DIR)/$(SLICE_VIEW_STAGE)/$(SLICE_VIEW_STAGE).odb $(call content,flow/views.tcl scripts/check_view.py) $(SLICE_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_slice CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) $(OPENROAD_RUN) flow/views.tcl 2>&1 \
	    | tee $(@D)/views_$*.log

# The CI flow stops after global placement, which is where an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an open supply pin already stops the run.
ci-flow: $(SLICE_DIR)/pdn/pdn.odb
	mkdir -p $(SLICE_DIR)/place
	set -o pipefail; LEVEL=remap_slice STOP_AFTER_GLOBAL=1 $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(SLICE_DIR)/place/global_place.log

# TOP
$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/synth/synth.v $(SLICE_VIEWS) $(call content,flow/top/floorplan.tcl) $(TOP_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_engine $(OPENROAD_RUN) flow/top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TOP_DIR)/pdn/pdn.odb: $(TOP_DIR)/floorplan/floorplan.odb $(call content,flow/top/pdn.tcl) $(TOP_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_engine $(OPENROAD_RUN) flow/top/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(TOP_DIR)/place/place.odb: $(TOP_DIR)/pdn/pdn.odb $(call content,flow/place.tcl flow/top/fence_buffers.tcl flow/top/strip_repeaters.tcl constraints/remap_engine_func.sdc) $(TOP_COMMON)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_engine $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(@D)/place.log

# PICTURES
pictures: $(SLICE_DIR)/place/place.odb $(TOP_DIR)/place/place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(SLICE_DIR)/place/place.def runs/remap_slice_place.png --width 900
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_DIR)/place/place.def runs/remap_engine_place.png \
	    --lef $(SLICE_DIR)/views/remap_slice.lef --width 1600
