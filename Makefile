SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= design.json
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))')
RESET_LEVELS := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(r["port"] + "=" + str(int(r["active"] == "high")) for r in [d["reset"]] + (d.get("more_resets") or [])))')

FUNC_SDC = flow/constraints/func.sdc
SHIFT_SDC = flow/constraints/shift.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_DIR = $(SYNTH_DIR)/equivalence
PLACED_DEF = $(FLOW_BUILD)/3_place.def
PLACED_NETLIST = $(FLOW_BUILD)/3_place.v

# content stamps
# a stage depends on a stamp holding the sums of its input files and the words given, which is
# rewritten only when that content changes, so a checkout or a touch never redoes a stage
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

.DEFAULT_GOAL := ci

.PHONY: FORCE
FORCE:

# the flow's settings come first, because the equivalence rules name the placed netlist
include flow/flow.mk
include tools/tools.mk

.PHONY: synth equivalence floorplan place route gds bench early model-test xcheck ci signoff

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIVALENCE_DIR)/synth/pass $(EQUIVALENCE_DIR)/place/pass

floorplan: $(FLOW_BUILD)/2_floorplan.odb

place: $(FLOW_BUILD)/3_place.odb $(PLACED_DEF) $(PLACED_NETLIST)

bench:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF)

model-test:
	python3 -m pytest -q tests

.NOTPARALLEL: ci
ci: model-test xcheck bench synth place equivalence early check-floorplan

# the whole sign-off, on the routed layout and its stream, and the project's own checks
# run it as make -k signoff so that every check reports; RECORD=--record renews runs/signoff.csv
SIGNOFF_JOBS ?= 8
RECORD ?=

.PHONY: signoff-run own-checks
signoff: signoff-run own-checks

signoff-run: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D synth=$(SYNTH_DIR) -D flow=$(FLOW_BUILD) $(RECORD)

own-checks: xcheck scan-shift idle-power check-final
