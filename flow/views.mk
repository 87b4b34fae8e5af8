# hand-off views of a routed revision
# The routed files are read where they lie and never rebuilt from here, so another revision
# names its own folders: make views VIEWS_FLOW=build/bstep/flow VIEWS_DIR=build/views/bstep
export VIEWS_FLOW ?= $(FLOW_BUILD)
export VIEWS_DIR ?= build/views/base
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_STAMPS = $(VIEWS_DIR)/stamps
export VIEWS_WORK = $(VIEWS_DIR)/work
VIEW = $(VIEWS_DIR)/$(DESIGN_NAME)
ROUTED_ODB = $(VIEWS_FLOW)/6_final.odb

# abstract
export VIEWS_OBS_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export VIEWS_SUPPLY_LAYER = TopMetal1

# corners
export VIEWS_CORNERS = slow typ fast
export VIEWS_LIBS_slow = $(SLOW_LIBS)
export VIEWS_LIBS_typ = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(BANK_MASTER) $(CONTEXT_MASTER),$(KIT_DIR)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export VIEWS_LIBS_fast = $(FAST_LIBS)
VIEWS_PVT_slow = slow_1p08V_125C
VIEWS_PVT_typ = typ_1p20V_25C
VIEWS_PVT_fast = fast_1p32V_m40C
export VIEWS_SPEF_slow = $(VIEW)_rcmax.spef
export VIEWS_SPEF_typ = $(VIEW)_rcnom.spef
export VIEWS_SPEF_fast = $(VIEW)_rcmin.spef
# The platform's extraction rules are nominal only. The slow and fast corners take the nominal extraction
# with every capacitance scaled by 1.12 and 0.88, the spread of the kit's other rule sets, as sign-off does.
export VIEWS_RC_SCALES = slow 1.12 typ 1 fast 0.88

# The functional model has no arcs at scan_en and test_mode, which its constraints hold at 0.
export VIEWS_UNTIMED_PORTS = scan_en test_mode

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc clean-views
.NOTPARALLEL: views views-liberty views-sdc

views: views-gds views-lef views-netlist views-spef views-liberty views-sdc
views-gds: $(VIEW).gds
views-lef: $(VIEW).lef
views-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(VIEWS_PVT_$(corner)).lib)
views-netlist: $(VIEW).v
views-spef: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_$(corner)))
views-sdc: $(VIEW)_func.sdc $(VIEW)_shift.sdc

# $(1) step, $(2) files, $(3) words
define views_sum
	@mkdir -p $(VIEWS_STAMPS) $(VIEWS_LOGS) $(VIEWS_WORK)
	@for file in $(2); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	@{ echo '$(PNR) $(1) $(3)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log, $(3) environment
define views_session
	$(3) $(PNR) $(FLOW_SCRIPTS)/$(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

# gds
$(VIEWS_STAMPS)/gds.sum: FORCE
	$(call views_sum,gds,$(VIEWS_FLOW)/6_final.gds)

$(VIEW).gds: $(VIEWS_STAMPS)/gds.sum
	cp $(VIEWS_FLOW)/6_final.gds $@

# lef
$(VIEWS_STAMPS)/lef.sum: FORCE
	$(call views_sum,lef,$(ROUTED_ODB) $(addprefix $(FLOW_SCRIPTS)/,views_lef.tcl views_check.tcl),$(VIEWS_OBS_LAYERS) $(VIEWS_SUPPLY_LAYER))

$(VIEW).lef: $(VIEWS_STAMPS)/lef.sum
	$(call views_session,views_lef.tcl,lef,VIEWS_LEF=$@)
	$(call views_session,views_check.tcl,lef_check,VIEWS_CHECK=lef VIEWS_FILE=$@)

# netlist
$(VIEWS_STAMPS)/netlist.sum: FORCE
	$(call views_sum,netlist,$(VIEWS_FLOW)/6_final.v $(ROUTED_ODB) $(FLOW_SCRIPTS)/views_check.tcl)

$(VIEW).v: $(VIEWS_STAMPS)/netlist.sum
	cp $(VIEWS_FLOW)/6_final.v $@
	$(call views_session,views_check.tcl,netlist_check,VIEWS_CHECK=netlist VIEWS_FILE=$@)

# spef, one extraction for all corners
$(VIEWS_STAMPS)/spef.sum: FORCE
	$(call views_sum,spef,$(ROUTED_ODB) $(TECH_LEF) $(PLATFORM_DIR)/rcx_patterns.rules \
	  $(addprefix $(FLOW_SCRIPTS)/,views_spef.tcl views_check.tcl),$(VIEWS_RC_SCALES))

$(VIEW)_rcnom.spef: $(VIEWS_STAMPS)/spef.sum
	$(call views_session,views_spef.tcl,spef)
	$(call views_session,views_check.tcl,spef_check,VIEWS_CHECK=spef)

$(VIEW)_rcmax.spef $(VIEW)_rcmin.spef: $(VIEW)_rcnom.spef
	@test -s $@

# liberty, one corner a session
$(VIEWS_WORK)/func_no_driver.sdc: $(SDC_FILE)
	@mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n -E 'set_driving_cell|set_drive\b' $@; then echo "views: the Liberty SDC still sets a driver"; rm -f $@; exit 1; fi

# $(1) corner
define liberty_rules
$(VIEWS_STAMPS)/liberty_$(1).sum: FORCE
	$$(call views_sum,liberty_$(1),$(ROUTED_ODB) $(SDC_FILE) $(VIEWS_LIBS_$(1)) \
	  $(addprefix $(FLOW_SCRIPTS)/,views_liberty.tcl views_check.tcl))

$(VIEW)_$(VIEWS_PVT_$(1)).lib: $(VIEWS_STAMPS)/liberty_$(1).sum $(VIEWS_SPEF_$(1)) | $(VIEWS_WORK)/func_no_driver.sdc
	$$(call views_session,views_liberty.tcl,liberty_$(1),VIEWS_CORNER=$(1) VIEWS_PVT=$(VIEWS_PVT_$(1)) \
	  VIEWS_SDC=$(VIEWS_WORK)/func_no_driver.sdc VIEWS_LIBERTY=$$@)
	$$(call views_session,views_check.tcl,liberty_$(1)_check,VIEWS_CHECK=liberty VIEWS_PVT=$(VIEWS_PVT_$(1)) VIEWS_FILE=$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call liberty_rules,$(corner))))

# sdc by mode, with the port budgets' reference pins written out
# $(1) mode, $(2) constraints
define sdc_rules
$(VIEWS_STAMPS)/sdc_$(1).sum: FORCE
	$$(call views_sum,sdc_$(1),$(ROUTED_ODB) $(2) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIBS_$(corner))) \
	  $(addprefix $(FLOW_SCRIPTS)/,views_sdc.tcl views_check.tcl))

$(VIEW)_$(1).sdc: $(VIEWS_STAMPS)/sdc_$(1).sum $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_$(corner)))
	$$(call views_session,views_sdc.tcl,sdc_$(1),VIEWS_SOURCE=$(2) VIEWS_MODE=$(1) VIEWS_SDC=$$@)
	$$(call views_session,views_check.tcl,sdc_$(1)_check,VIEWS_CHECK=sdc VIEWS_MODE=$(1) VIEWS_FILE=$$@)
	@# a constraint that matches nothing is only a warning when the constraints are read
	@if grep -E 'WARNING STA-[0-9]+.*(not found|matched no|no match)' $(VIEWS_LOGS)/sdc_$(1)_check.log; then \
	  echo "views: $$@ names objects that do not exist"; rm -f $$@; exit 1; fi
endef
$(eval $(call sdc_rules,func,$(SDC_FILE)))
$(eval $(call sdc_rules,shift,$(SHIFT_SDC)))

clean-views:
	rm -rf $(VIEWS_DIR)
