# RESTRICTED LIBRARY

LIB_DIR := $(BUILD)/lib
LIB_OUTPUTS := $(LIB_DIR)/dont_use.tcl $(LIB_DIR)/dont_use.txt $(LIB_DIR)/synth_dont_use.txt

.PHONY: lib
lib: $(LIB_OUTPUTS)

$(LIB_OUTPUTS) &: scripts/restricted_lib.py
	python3 scripts/restricted_lib.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(LIB_DIR)
