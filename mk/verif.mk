# WORKLOAD FIGURES
# The figures are read from the workload run of a bench run of the sign-off command. Give
# WORKLOAD_RUN=FOLDER to read one that has already been made, for example a full sign-off run's --out.
# Without it, the bench is run into build/verif/workload whenever the RTL or the bench has changed.
WORKLOAD_DIR := $(BUILD)/verif/workload
WORKLOAD_RUN ?=
WORKLOAD_LIMITS := signoff/remap_engine.limits.toml signoff/remap_slice.limits.toml
BENCH_SOURCES := $(call content,design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/macros/*.sv))

.PHONY: workload-figures
workload-figures: $(if $(WORKLOAD_RUN),,$(WORKLOAD_DIR)/report.json)
	python3 scripts/workload_figures.py "$(or $(WORKLOAD_RUN),$(WORKLOAD_DIR))/bench/run.test=workload.log" \
	    --limits $(WORKLOAD_LIMITS)

# A failed bench run leaves its report behind, so it is removed to have the next make run the bench again.
$(WORKLOAD_DIR)/report.json: $(BENCH_SOURCES)
	signoff run signoff/remap_engine.toml -j $(THREADS) --only design,bench --out $(WORKLOAD_DIR) \
	    || { rm -f $@; exit 1; }
