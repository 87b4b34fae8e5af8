# tool commands
SYNTH = gatesyn
PNR = laypnr -exit -no_init -threads 4
SIM = poppy
EQCHECK = eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>&1)

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TOP) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) RTL_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/counts.txt

# equivalence
# $(1) check, $(2) netlist, $(3) ports that scan added or rewired
define equivalence_rules
$(EQUIVALENCE_DIR)/$(1)/inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) $(SYNTH_NETLIST) $(RTL_FILES) tools/equivalence.yaml tools/remove_port.py,$(TOP) $(CLOCK_PORTS) $(RESET_LEVELS) $(3) $(EQCHECK_VERSION) $(SYNTH_VERSION))

$(EQUIVALENCE_DIR)/$(1)/pass: $(EQUIVALENCE_DIR)/$(1)/inputs.sha256
	rm -rf $(EQUIVALENCE_DIR)/$(1)/run $$@
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/run/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --remove-port ,$(3)) \
	  -o $(EQUIVALENCE_DIR)/$(1)/run/in/reference.v --findings $(EQUIVALENCE_DIR)/$(1)/run/in/reference.findings \
	  $(RTL_FILES) > $(EQUIVALENCE_DIR)/$(1)/run/reference.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_DIR)/$(1)/run/reference.log; exit 1; }
	$(if $(3),python3 tools/remove_port.py $(2) $(EQUIVALENCE_DIR)/$(1)/run/in/netlist.v --top $(TOP) $(addprefix --port ,$(3)),cp $(2) $(EQUIVALENCE_DIR)/$(1)/run/in/netlist.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/$(1)/run/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|" -e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|" \
	  -e "s|@RESETS@|$(foreach reset,$(RESET_LEVELS),$(subst =,: ,$(reset)),)|" \
	  -e 's|, *\]|]|' -e 's|, *}|}|' tools/equivalence.yaml > $(EQUIVALENCE_DIR)/$(1)/run/job.yaml
	$(if $(3),echo 'constants: {scan_en: 0}' >> $(EQUIVALENCE_DIR)/$(1)/run/job.yaml)
	@# where the RTL leaves a value open (a read past the end of an array, say) the netlist may hold any value
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/$(1)/run/in/reference.findings; then \
	  sed -i 's/^golden_x: free/golden_x: dont_care/' $(EQUIVALENCE_DIR)/$(1)/run/job.yaml; fi
	cd $$$$(readlink -f $(EQUIVALENCE_DIR)/$(1)/run) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; tail -1 eqcheck.out; exit $$$$status
	touch $$@
endef

$(eval $(call equivalence_rules,synth,$(SYNTH_NETLIST),))
$(eval $(call equivalence_rules,place,$(PLACED_NETLIST),scan_out))

# four-state reset check
XCHECK_DIR = build/xcheck
SIM_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

xcheck:
	@mkdir -p $(XCHECK_DIR)
	{ echo '--timescale 1ns/1ps'; echo '-DFUNCTIONAL'; printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tests/xcheck/reset_xcheck_tb.sv; } > $(XCHECK_DIR)/files.f
	$(SIM) sim -f $(XCHECK_DIR)/files.f --top reset_xcheck_tb --seed 1 -nospecify > $(XCHECK_DIR)/sim.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/sim.log; exit 1; }
	grep -E '^XCHECK [0-9]+ unknown' $(XCHECK_DIR)/sim.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

# scan shift through every chain
SCAN_DIR = build/scan
SCAN_NETLIST = $(FLOW_BUILD)/6_final.v
SCAN_TIMEOUT = 900

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.json $(SCAN_DIR)/chains.svh $(SCAN_DIR)/streams.txt $(SCAN_DIR)/sim.log $(SCAN_DIR)/sim.status $(SCAN_DIR)/report.txt
	python3 scripts/scan_chains.py trace $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --no-end '$(SYNCHRONIZER_FIRST_STAGE)' --out $(SCAN_DIR) $(addprefix --model ,$(SIM_MODELS))
	{ echo '--timescale 1ns/1ps'; echo '-DFUNCTIONAL'; echo '+incdir+$(SCAN_DIR)'; printf '%s\n' $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f
	@# zero-delay cells suffice, since poppy settles the clock tree before a flop output moves (Icarus loses bits here), and a race would only shorten a chain and fail
	timeout $(SCAN_TIMEOUT) $(SIM) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed 1 -nospecify --threads 3 \
	  +streams=$(SCAN_DIR)/streams.txt > $(SCAN_DIR)/sim.log 2>&1; echo $$? > $(SCAN_DIR)/sim.status
	python3 scripts/scan_chains.py check --out $(SCAN_DIR) --log $(SCAN_DIR)/sim.log --streams $(SCAN_DIR)/streams.txt \
	  --status $(SCAN_DIR)/sim.status

# idle and full-load power of the routed netlist
POWER_DIR = build/power
POWER_NETLIST = $(FLOW_BUILD)/6_final.v
POWER_SPEF = $(FLOW_BUILD)/6_final.spef
POWER_BENCH = tb/path_selector_tb.sv
POWER_CYCLES = 6000
POWER_TIMEOUT = 3600
# Window starts are in ps. The full-load window lies in frame 3 of copy A, after the testbench's status reads.
# The joined frame 10 gave the same power within 0.1% for three times the simulation time.
IDLE_POWER_FROM = 6000000
WORKLOAD_POWER_FROM = 400000000
WORKLOAD_POWER_FRAME = 3

# $(1) test, $(2) window start, $(3) frame of copy A the window must stay in
define power_window
	timeout $(POWER_TIMEOUT) $(SIM) sim -f $(POWER_DIR)/files.f --top path_selector_tb --top power_window \
	  --seed 1 -nospecify --threads 4 +test=$(1) +power_from_ps=$(2) +power_cycles=$(POWER_CYCLES) \
	  $(if $(3),+power_frame=$(3)) --activity $(POWER_DIR)/$(1).saif --activity-from $(2) --activity-scope path_selector_tb.dut \
	  > $(POWER_DIR)/$(1).log 2>&1 || { tail -20 $(POWER_DIR)/$(1).log; exit 1; }
endef

.PHONY: idle-power
idle-power:
	@for file in $(POWER_NETLIST) $(POWER_SPEF); do \
	  test -f $$file || { echo "idle power: FAIL: $$file missing"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	rm -rf $(POWER_DIR)/files.f $(POWER_DIR)/idle.* $(POWER_DIR)/workload.* $(POWER_DIR)/report $(POWER_DIR)/summary.txt
	{ echo '--timescale 1ns/1ps'; echo '-DFUNCTIONAL'; echo '+incdir+$(dir $(POWER_BENCH))'; \
	  printf '%s\n' $(SIM_MODELS) $(POWER_NETLIST) $(POWER_BENCH) tests/power/power_window.sv; } > $(POWER_DIR)/files.f
	@# the activity file covers --activity-from to the end of the run, so power_window ends the run with the window
	$(call power_window,idle,$(IDLE_POWER_FROM))
	$(call power_window,workload,$(WORKLOAD_POWER_FROM),$(WORKLOAD_POWER_FRAME))
	python3 scripts/idle_power.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --sdc $(FUNC_SDC) --top $(TOP) \
	  --idle-saif $(POWER_DIR)/idle.saif --idle-log $(POWER_DIR)/idle.log \
	  --workload-saif $(POWER_DIR)/workload.saif --workload-log $(POWER_DIR)/workload.log \
	  --out $(POWER_DIR)/report | tee $(POWER_DIR)/summary.txt

# cells of each unit, from a synthesis that keeps the units apart
UNITS_DIR = build/units

.PHONY: unit-cells
unit-cells:
	@mkdir -p $(UNITS_DIR)
	SYNTH_DIR=$(UNITS_DIR) RTL_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(SYNTH) tools/unit_cells.tcl > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(UNITS_DIR)/units_cells.rpt | tee $(UNITS_DIR)/units.txt

# the largest ingress burst without an overrun, by the bench's burst_limit test (not a sign-off run)
BURST_DIR = build/burst
BURST_WORDS ?= 426,434
BURST_PLUSARGS ?= +burst_delay=67 +burst_first_word=6500

.PHONY: burst-limit
burst-limit:
	@mkdir -p $(BURST_DIR)/logs
	{ echo '--timescale 1ns/1ps'; echo '-DFUNCTIONAL'; echo '+incdir+tb'; printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tb/path_selector_tb.sv; } > $(BURST_DIR)/files.f
	python3 scripts/burst_limit.py --bench "$(SIM) sim -f $(BURST_DIR)/files.f --top path_selector_tb --seed 1 --threads 4 +period_ns=9.433" \
	  --words $(BURST_WORDS) --jobs 2 --timeout 600 --logs $(BURST_DIR)/logs -- $(BURST_PLUSARGS) > $(BURST_DIR)/report.txt; \
	  status=$$?; cat $(BURST_DIR)/report.txt; exit $$status
