# B-step: the base's sources with the changes' patches, and the changes made on the base's routed database

BSTEP_DIR ?= build/bstep
BSTEP_SRC = $(BSTEP_DIR)/src
BSTEP_SYNTH = $(BSTEP_DIR)/synth
BSTEP_FLOW = $(BSTEP_DIR)/flow
# each set of changes has a configuration of its own, named after its folder:
# build/bstep_sticky is judged by signoff/path_selector_bstep_sticky.toml
BSTEP_CONFIG = signoff/$(TOP)_$(notdir $(BSTEP_DIR)).toml

# the switch change awaits the customer's approval, so it can be left out: BSTEP_DIR=build/bstep_sticky
# builds and judges the sticky overrun bit alone (or ECO_CHANGES=sticky_overrun in a folder of your own)
ECO_CHANGES ?= $(if $(filter %/bstep_sticky,$(BSTEP_DIR)),sticky_overrun,switch_at_aligned_word sticky_overrun)
ECO_PATCHES = $(foreach change,$(ECO_CHANGES),$(foreach kind,rtl tb model,$(wildcard eco/$(change)/$(kind).patch)))
ECO_RUNS = $(if $(filter switch_at_aligned_word,$(ECO_CHANGES)),eco/bench_runs.json,eco/bench_runs_sticky.json)
BSTEP_SOURCES = $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*.py) $(wildcard tests/*.py) design.json eco/design.py

.PHONY: bstep-source bstep-synth bstep-eco bstep-gds bstep-signoff-run bstep-own-checks bstep-signoff bstep

# patched copy of the sources
$(BSTEP_SRC)/inputs.sha256: $(BSTEP_SOURCES) $(ECO_PATCHES) $(ECO_RUNS) FORCE
	$(call stamp,$(BSTEP_SOURCES) $(ECO_PATCHES) $(ECO_RUNS),$(ECO_CHANGES))

$(BSTEP_SRC)/design.json: $(BSTEP_SRC)/inputs.sha256
	rm -rf $(BSTEP_SRC)/rtl $(BSTEP_SRC)/tb $(BSTEP_SRC)/model $(BSTEP_SRC)/tests
	cp -r rtl tb model tests $(BSTEP_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(BSTEP_SRC) < $$patch || exit 1; done
	python3 eco/design.py design.json --prefix $(BSTEP_SRC) --runs $(ECO_RUNS) > $@

bstep-source: $(BSTEP_SRC)/design.json

# the patched RTL, synthesized as the base was, is the reference of the B-step's equivalence
bstep-synth: $(BSTEP_SRC)/design.json
	$(MAKE) --no-print-directory synth DESIGN=$(BSTEP_SRC)/design.json SYNTH_DIR=$(BSTEP_SYNTH)

# one stage a change, on the base's routed database; $(1) change, $(2) start database
define eco_stage
$(BSTEP_FLOW)/stamps/eco_$(1).sum: $(2) eco/common.tcl eco/change.tcl eco/$(1)/eco.tcl FORCE
	@mkdir -p $$(@D)
	$$(call content_sum,eco_$(1),$(2) eco/common.tcl eco/change.tcl eco/$(1)/eco.tcl,$(KIT_SETTINGS)|SPARE_[A-Z_]*)

$(BSTEP_FLOW)/6_eco_$(1).odb: $(BSTEP_FLOW)/stamps/eco_$(1).sum
	@mkdir -p $(BSTEP_FLOW)/logs $(BSTEP_FLOW)/reports
	rm -f $(BSTEP_FLOW)/6_eco_$(1).nets
	ECO_START=$(2) ECO_CHANGE=$(1) ECO_OUT=$$@ ECO_REPORT=$(BSTEP_FLOW)/reports/eco_$(1).rpt \
	  ECO_TOUCHED=$(BSTEP_FLOW)/6_eco_$(1).nets $(PNR) eco/change.tcl > $(BSTEP_FLOW)/logs/6_eco_$(1).log 2>&1 \
	  || { tail -n 30 $(BSTEP_FLOW)/logs/6_eco_$(1).log; rm -f $$@; exit 1; }
	tail -n 1 $(BSTEP_FLOW)/reports/eco_$(1).rpt
endef

ECO_START_0 = $(FLOW_BUILD)/6_final.odb
ECO_LAST := $(ECO_START_0)
$(foreach change,$(ECO_CHANGES),$(eval $(call eco_stage,$(change),$(ECO_LAST)))$(eval ECO_LAST := $(BSTEP_FLOW)/6_eco_$(change).odb))
ECO_NETS = $(foreach change,$(ECO_CHANGES),$(BSTEP_FLOW)/6_eco_$(change).odb)

# the touched nets routed again, with no cell added or moved
$(BSTEP_FLOW)/stamps/eco_route.sum: $(ECO_NETS) eco/route.tcl FORCE
	@mkdir -p $(@D)
	$(call content_sum,eco_route,$(ECO_NETS) eco/route.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SCRIPTS)/final_report.tcl,$(ROUTE_SETTINGS))

$(BSTEP_FLOW)/6_final.odb: $(BSTEP_FLOW)/stamps/eco_route.sum
	cat $(ECO_NETS:.odb=.nets) > $(BSTEP_FLOW)/6_eco.nets
	ECO_START=$(ECO_LAST) ECO_TOUCHED=$(BSTEP_FLOW)/6_eco.nets ECO_BUILD=$(BSTEP_FLOW) FLOW_BUILD=$(BSTEP_FLOW) \
	  $(PNR) eco/route.tcl > $(BSTEP_FLOW)/logs/6_eco_route.log 2>&1 \
	  || { tail -n 30 $(BSTEP_FLOW)/logs/6_eco_route.log; rm -f $@; exit 1; }

$(BSTEP_FLOW)/6_final.def $(BSTEP_FLOW)/6_final.v $(BSTEP_FLOW)/6_final.spef: $(BSTEP_FLOW)/6_final.odb
	@test -s $@

bstep-eco: $(BSTEP_FLOW)/6_final.def

$(BSTEP_FLOW)/stamps/6_gds.sum: $(BSTEP_FLOW)/6_final.def $(FLOW_SCRIPTS)/def_to_gds.py FORCE
	@mkdir -p $(@D)
	$(call content_sum,gds,$(BSTEP_FLOW)/6_final.def $(FLOW_SCRIPTS)/def_to_gds.py,$(GDS_SETTINGS))

$(BSTEP_FLOW)/6_final.gds: $(BSTEP_FLOW)/stamps/6_gds.sum
	klayout -zz -r $(FLOW_SCRIPTS)/def_to_gds.py -rd def_file=$(BSTEP_FLOW)/6_final.def -rd gds_file=$@ \
	  > $(BSTEP_FLOW)/logs/6_gds.log 2>&1 || { tail -n 30 $(BSTEP_FLOW)/logs/6_gds.log; rm -f $@; exit 1; }

bstep-gds: $(BSTEP_FLOW)/6_final.gds

# the B-step's sign-off and the project's own checks on its layout
bstep-signoff-run: $(BSTEP_FLOW)/6_final.def $(BSTEP_FLOW)/6_final.gds bstep-synth
	$(call signoff_verdict,$(BSTEP_CONFIG))

bstep-own-checks: $(BSTEP_SRC)/design.json $(BSTEP_FLOW)/6_final.def
	$(MAKE) --no-print-directory xcheck DESIGN=$(BSTEP_SRC)/design.json XCHECK_DIR=$(BSTEP_DIR)/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BSTEP_FLOW)/6_final.v SCAN_DIR=$(BSTEP_DIR)/scan
	$(MAKE) --no-print-directory idle-power POWER_NETLIST=$(BSTEP_FLOW)/6_final.v POWER_SPEF=$(BSTEP_FLOW)/6_final.spef \
	  POWER_BENCH=$(BSTEP_SRC)/tb/path_selector_tb.sv POWER_DIR=$(BSTEP_DIR)/power
	python3 scripts/check_floorplan.py --final --def $(BSTEP_FLOW)/6_final.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

bstep-signoff: bstep-signoff-run bstep-own-checks

bstep: bstep-gds
