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
