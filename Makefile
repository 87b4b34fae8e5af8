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
include eco/eco.mk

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

# the whole sign-off of both revisions, each on its routed layout and stream, the project's own
# checks on both, and the mask comparison; one sign-off runs at a time
# run it as make -k signoff so that every check reports; RECORD=--record renews runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars; make fails unless each verdict is SIGNOFF PASS
SIGNOFF_JOBS ?= 8
RECORD ?=
SIGNOFF_FLAGS ?=

# SIGNOFF OPEN and PARTIAL exit 0, so the verdict line decides
define signoff_verdict
	@mkdir -p build/signoff
	signoff run $(1) -j $(SIGNOFF_JOBS) $(2) $(RECORD) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$(notdir $(basename $(1))).log
	@grep -q '^SIGNOFF PASS' build/signoff/$(notdir $(basename $(1))).log \
	  || { echo "$(1): not SIGNOFF PASS"; exit 1; }
endef

.PHONY: signoff-run own-checks base-signoff
signoff: base-signoff bstep-signoff mask-compare

base-signoff: signoff-run own-checks

signoff-run: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.gds
	$(call signoff_verdict,$(SIGNOFF_CONFIG),-D synth=$(SYNTH_DIR) -D flow=$(FLOW_BUILD))

own-checks: xcheck scan-shift idle-power check-final

# mask comparison of the metal-only B-step with its base
BASE_GDS ?= build/flow/6_final.gds
BSTEP_GDS ?= build/bstep/flow/6_final.gds
BSTEP_TOP ?= $(TOP)
MASK_DIR = build/mask
MASK_SELFTEST = $(MASK_DIR)/selftest
MASK_COMPARE = python3 scripts/mask_compare.py --top $(TOP) --threads 4

.PHONY: mask-compare mask-compare-selftest

mask-compare:
	$(MASK_COMPARE) --bstep-top $(BSTEP_TOP) $(BASE_GDS) $(BSTEP_GDS) --report $(MASK_DIR)/mask_compare.rpt

# the moved cell must fail with status 1, which is also what an unreadable file gives, so the check reads the reports
mask-compare-selftest:
	rm -rf $(MASK_SELFTEST)
	python3 scripts/mask_selftest.py build $(BASE_GDS) $(MASK_SELFTEST)
	$(MASK_COMPARE) $(BASE_GDS) $(MASK_SELFTEST)/same.gds --report $(MASK_SELFTEST)/same.rpt > $(MASK_SELFTEST)/same.log
	$(MASK_COMPARE) $(BASE_GDS) $(MASK_SELFTEST)/metal2.gds --report $(MASK_SELFTEST)/metal2.rpt > $(MASK_SELFTEST)/metal2.log
	$(MASK_COMPARE) $(BASE_GDS) $(MASK_SELFTEST)/moved.gds --report $(MASK_SELFTEST)/moved.rpt > $(MASK_SELFTEST)/moved.log; \
	  test $$? -eq 1
	python3 scripts/mask_selftest.py check $(MASK_SELFTEST)

# levels and slack of the pick loop, on the routed netlist with the sign-off run's slow parasitics
PICK_SIGNOFF ?= build/signoff/$(TOP)
PICK_SPEF = $(PICK_SIGNOFF)/parasitics/slow_1p08V_125C.spef

.PHONY: pick-loop
pick-loop:
	@test -f $(PICK_SPEF) || { echo "pick loop: FAIL: $(PICK_SPEF) missing, run the sign-off first"; exit 1; }
	@mkdir -p build/pick_loop
	PICK_NETLIST=$(FLOW_BUILD)/6_final.v PICK_TOP=$(TOP) PICK_SPEF=$(PICK_SPEF) PICK_SDC=$(FUNC_SDC) \
	  PICK_REPORT=build/pick_loop/paths.rpt sta -no_init -no_splash -exit scripts/pick_loop.tcl \
	  > build/pick_loop/sta.log 2>&1 || { tail -5 build/pick_loop/sta.log; exit 1; }
	grep '^pick loop' build/pick_loop/sta.log | tee build/pick_loop/summary.txt

# mean clock arrival at the registers, from which the port budgets count, at each corner of the routed layout
.PHONY: clock-latency
clock-latency: $(FLOW_BUILD)/6_final.v
	@mkdir -p build/clock_latency
	@rm -f build/clock_latency/summary.txt
	@for corner in slow fast; do \
	  libs=$$SLOW_LIBS; [ $$corner = fast ] && libs=$$FAST_LIBS; \
	  LATENCY_LIBS="$$libs" LATENCY_CORNER=$$corner LATENCY_NETLIST=$(FLOW_BUILD)/6_final.v LATENCY_TOP=$(TOP) \
	    LATENCY_SPEF=$(FLOW_BUILD)/6_final_$$corner.spef LATENCY_SDC=$(FUNC_SDC) \
	    sta -no_init -no_splash -exit scripts/clock_latency.tcl > build/clock_latency/$$corner.log 2>&1 \
	    || { tail -5 build/clock_latency/$$corner.log; exit 1; }; \
	  grep -q '^clock latency: FAIL' build/clock_latency/$$corner.log && { grep FAIL build/clock_latency/$$corner.log; exit 1; }; \
	  n=$$(grep -c '^clock latency: ' build/clock_latency/$$corner.log); \
	  [ "$$n" = 2 ] || { echo "clock latency: FAIL: $$corner gave $$n lines"; exit 1; }; \
	  grep '^clock latency: ' build/clock_latency/$$corner.log | tee -a build/clock_latency/summary.txt; \
	done
