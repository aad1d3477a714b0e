SHELL := /bin/bash
.DEFAULT_GOAL := help

# Every run of a tool uses this many threads, so results repeat
THREADS ?= 4
export THREADS

BUILD := build

.PHONY: help
help:
	@echo "make test      lock, design and bench checks at both levels (the CI test command)"
	@echo "make model     protocol models (Murphi, not in CI)"
	@echo "make lib       restricted Liberty for SS, TT and FF"
	@echo "make synth     synthesis of remap_slice and remap_engine"
	@echo "make place     floorplan, power grid and placement of both levels"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command"

include $(sort $(wildcard mk/*.mk))
