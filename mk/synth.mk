# SYNTHESIS

SYNTH_INPUTS := $(call content,flow/synth.tcl $(wildcard rtl/*.sv)) $(LIB_OUTPUTS)

.PHONY: synth synth-slice synth-top cell-report
synth: synth-slice synth-top
synth-slice: $(BUILD)/remap_slice/synth/synth.v
synth-top: $(BUILD)/remap_engine/synth/synth.v

$(BUILD)/%/synth/synth.v: $(SYNTH_INPUTS) $(call content,flow/settings/%.tcl)
	mkdir -p $(@D)
	LEVEL=$* yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	python3 scripts/cell_report.py $@ --out $(@D)/cell_report.txt

# CELL REPORTS
# Every netlist and placed DEF that exists at either level, from synthesis to the final one.
NETLISTS ?= $(wildcard $(foreach level,remap_slice remap_engine,$(BUILD)/$(level)/*/*.v $(BUILD)/$(level)/*/*.def))

cell-report: synth
	python3 scripts/cell_report.py $(NETLISTS)
