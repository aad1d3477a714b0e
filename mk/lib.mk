# RESTRICTED LIBRARY

LIB_DIR := $(BUILD)/lib
LIB_OUTPUTS := $(LIB_DIR)/dont_use.tcl $(LIB_DIR)/dont_use.txt $(LIB_DIR)/synth_dont_use.txt
LIB_RUN := $(LIB_DIR)/restricted_lib.run

.PHONY: lib
lib: $(LIB_OUTPUTS)

# The script leaves an unchanged output alone, so synthesis reruns only when the library itself changes.
# Its run is marked in LIB_RUN, and the outputs have no recipe, which keeps their dates. A missing output
# forces a new run.
$(LIB_RUN): $(call content,scripts/restricted_lib.py)
	python3 scripts/restricted_lib.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(LIB_DIR)
	touch $@

$(LIB_OUTPUTS): $(LIB_RUN)

ifneq ($(wildcard $(LIB_OUTPUTS)),$(LIB_OUTPUTS))
$(LIB_RUN): FORCE
endif
