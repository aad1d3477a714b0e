# PARASITICS
# Extracted afresh from each level's final database, for flat timing and the hand-off.
SPEF_DIR := $(BUILD)/scripts/spef

$(SPEF_DIR)/%.spef: $(BUILD)/%/final/final.odb $(call content,scripts/extract_spef.tcl)
	mkdir -p $(@D)
	set -o pipefail; SPEF_DATABASE=$< SPEF_OUTPUT=$@ openroad -threads $(THREADS) -exit -no_init \
	    scripts/extract_spef.tcl 2>&1 | tee $(SPEF_DIR)/$*.log

# TOP VIEWS
# The slice's views are written by mk/pnr.mk. The top's come from its final database in the same way,
# one session a corner.
$(BUILD)/remap_engine/views/remap_engine.lef: $(BUILD)/remap_engine/views/remap_engine_SS_restricted.lib

$(BUILD)/remap_engine/views/remap_engine_%.lib: $(BUILD)/remap_engine/final/final.odb \
        $(BUILD)/remap_slice/views/remap_slice_%.lib $(call content,flow/views.tcl scripts/check_view.py flow/common.tcl flow/settings/remap_engine.tcl)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=remap_engine CORNER=$* VIEW_STAGE=final openroad -threads $(THREADS) -exit -no_init \
	    flow/views.tcl 2>&1 | tee $(@D)/views_$*.log

# HAND-OFF VIEWS
# The kit has one extraction corner, so each timing corner gets a copy of the same SPEF under its name.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS_restricted TT_restricted FF_restricted
HANDOFF_COPY = mkdir -p $(@D) && cp $< $@
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1), .odb .gds .lef .v _func.sdc _shift.sdc _cells.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
    $(addprefix $(HANDOFF_DIR)/$(1)/, restricted_lib.py dont_use.txt)

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top
handoff-slice: $(call handoff_files,remap_slice)
handoff-top: $(call handoff_files,remap_engine)

# The database and netlist are written beside the GDS by the same step. The cell report covers every
# netlist and DEF of the level, from synthesis to the final one, and takes its list of withdrawn cells
# from the restricted-library script.
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final/final.gds
	$$(HANDOFF_COPY)

$(HANDOFF_DIR)/$(1)/$(1).odb: $(BUILD)/$(1)/final/final.gds
	mkdir -p $$(@D) && cp $(BUILD)/$(1)/final/final.odb $$@

$(HANDOFF_DIR)/$(1)/$(1)_cells.txt: $(BUILD)/$(1)/final/final.gds $(call content,scripts/cell_report.py scripts/restricted_lib.py)
	mkdir -p $$(@D)
	python3 scripts/cell_report.py $$(sort $$(wildcard $(BUILD)/$(1)/*/*.v $(BUILD)/$(1)/*/*.def)) --out $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final/final.gds
	mkdir -p $$(@D) && cp $(BUILD)/$(1)/final/final.v $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	$$(HANDOFF_COPY)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	$$(HANDOFF_COPY)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(SPEF_DIR)/$(1).spef
	$$(HANDOFF_COPY)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(call content,constraints/$(1)_%.sdc)
	mkdir -p $$(@D) && cp constraints/$(1)_$$*.sdc $$@

$(HANDOFF_DIR)/$(1)/restricted_lib.py: $(call content,scripts/restricted_lib.py)
	mkdir -p $$(@D) && cp scripts/restricted_lib.py $$@

$(HANDOFF_DIR)/$(1)/dont_use.txt: $(BUILD)/lib/dont_use.txt
	$$(HANDOFF_COPY)
endef
$(foreach level,remap_slice remap_engine,$(eval $(call handoff_rules,$(level))))
