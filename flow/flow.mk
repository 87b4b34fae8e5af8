include flow/config.mk

export FLOW_DIR = flow
FLOW_SCRIPTS = $(FLOW_DIR)/scripts
STAMP = $(FLOW_BUILD)/stamps
OPENROAD ?= openroad

.PHONY: floorplan place spare cts route gds picture picture-final check-floorplan check-final clean-flow FORCE

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
spare: $(FLOW_BUILD)/3_spare.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v
gds: $(FLOW_BUILD)/6_final.gds
picture: $(FLOW_BUILD)/reports/3_place.png
picture-final: $(FLOW_BUILD)/reports/6_final.png

# A stage runs again only when the sum of its inputs changes. The sum file keeps its date
# while its content stays the same, so touching a file without changing it redoes nothing.
define content_sum
	@mkdir -p $(STAMP)
	@{ echo '$(PNR) $(1)'; env | grep -E '^($(3))=' | sort; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

KIT_SETTINGS = DESIGN_NAME|NETLIST|SDC_FILE|KIT_DIR|PLATFORM_DIR|TECH_LEF|CELL_LEF|[A-Z_]*MASTER|[A-Z_]*LIBS|DONT_USE_CELLS
FLOORPLAN_SETTINGS = $(KIT_SETTINGS)|BANK_PATTERN|CORE_[A-Z_]*|MACRO_HALO|BANK_CHANNEL|CONTEXT_CLEARANCE|CENTRE_[A-Z_]*|CHANNEL_MOUTH|PIN_[A-Z_]*|RAIL_WIDTH|STRAP_[A-Z0-9_]*|SCAN_TWINS|SCAN_ENABLE|[A-Z]*_ROUTING_LAYER
GPL_SETTINGS = $(KIT_SETTINGS)|ASYNCHRONOUS_INPUTS|SCAN_[A-Z_]*|SYNCHRONIZER_[A-Z_]*|PLACE_DENSITY
PLACE_SETTINGS = $(KIT_SETTINGS)|PLACE_DENSITY|SCHEDULER_CELLS|SRAM_INPUT_PINS|MACRO_HALO
SPARE_SETTINGS = $(KIT_SETTINGS)|SPARE_[A-Z_]*|SCAN_[A-Z_]*|MACRO_HALO
CTS_SETTINGS = $(KIT_SETTINGS)|SHIFT_SDC|CTS_[A-Z_]*|[A-Z]*_SLACK_MARGIN|SRAM_HOLD_UNCERTAINTY|MACRO_HALO
ROUTE_SETTINGS = $(KIT_SETTINGS)|SHIFT_SDC|[A-Z]*_ROUTING_LAYER|GRT_[A-Z_]*|ANTENNA_[A-Z_]*|FILL_CELLS|DETAILED_ROUTE_[A-Z_]*|HOLD_SLACK_MARGIN|SRAM_HOLD_UNCERTAINTY|MACRO_HALO
GDS_SETTINGS = DESIGN_NAME|TECH_LEF|CELL_LEF|MACRO_LEFS|CELL_GDS|MACRO_GDS|LAYER_MAP

FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,load.tcl floorplan.tcl macros.py scan_replace.tcl pdn.tcl)
GPL_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(addprefix $(FLOW_SCRIPTS)/,load.tcl global_place.tcl scan_stitch.tcl checks.tcl)
PLACE_INPUTS = $(FLOW_BUILD)/3_gpl.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,load.tcl place.tcl density.tcl)
SPARE_INPUTS = $(FLOW_BUILD)/3_place.odb $(SDC_FILE) $(addprefix $(FLOW_SCRIPTS)/,load.tcl spare.tcl)
CTS_INPUTS = $(FLOW_BUILD)/3_spare.odb $(SDC_FILE) $(SHIFT_SDC) \
  $(addprefix $(FLOW_SCRIPTS)/,load.tcl cts.tcl modes.tcl timing_report.tcl density.tcl)
ROUTE_INPUTS = $(FLOW_BUILD)/4_cts.odb $(SDC_FILE) $(SHIFT_SDC) \
  $(addprefix $(FLOW_SCRIPTS)/,load.tcl route.tcl modes.tcl final_report.tcl timing_report.tcl density.tcl)
GDS_INPUTS = $(FLOW_BUILD)/6_final.def $(FLOW_SCRIPTS)/def_to_gds.py
PICTURE_INPUTS = $(FLOW_SCRIPTS)/picture.tcl

$(STAMP)/2_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call content_sum,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(STAMP)/3_gpl.sum: $(GPL_INPUTS) FORCE
	$(call content_sum,gpl,$(GPL_INPUTS),$(GPL_SETTINGS))

$(STAMP)/3_place.sum: $(PLACE_INPUTS) FORCE
	$(call content_sum,place,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(STAMP)/3_spare.sum: $(SPARE_INPUTS) FORCE
	$(call content_sum,spare,$(SPARE_INPUTS),$(SPARE_SETTINGS))

$(STAMP)/4_cts.sum: $(CTS_INPUTS) FORCE
	$(call content_sum,cts,$(CTS_INPUTS),$(CTS_SETTINGS))

$(STAMP)/6_final.sum: $(ROUTE_INPUTS) FORCE
	$(call content_sum,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(STAMP)/6_gds.sum: $(GDS_INPUTS) FORCE
	$(call content_sum,gds,$(GDS_INPUTS),$(GDS_SETTINGS))

$(STAMP)/picture_%.sum: $(FLOW_BUILD)/%.def $(PICTURE_INPUTS) FORCE
	$(call content_sum,picture,$(FLOW_BUILD)/$*.def $(PICTURE_INPUTS),TECH_LEF|CELL_LEF|MACRO_LEFS)

# the router writes no pictures, so the open tool draws the DEF
$(FLOW_BUILD)/reports/%.png: $(STAMP)/picture_%.sum
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(FLOW_BUILD)/logs/picture_$*.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/picture_$*.log; exit 1; }

# floorplan, scan twins, pins and grid
$(FLOW_BUILD)/2_floorplan.odb: $(STAMP)/2_floorplan.sum
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR) $(FLOW_SCRIPTS)/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/2_floorplan.log; exit 1; }

# first placement and scan chains
$(FLOW_BUILD)/3_gpl.odb: $(STAMP)/3_gpl.sum
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR) $(FLOW_SCRIPTS)/global_place.tcl > $(FLOW_BUILD)/logs/3_gpl.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/3_gpl.log; exit 1; }
	@# a constraint that matches nothing is only a warning when the constraints are read
	@if grep -E 'WARNING STA-[0-9]+.*(not found|matched no|no match)' $(FLOW_BUILD)/logs/3_gpl.log; then \
	  echo "constraints name objects that do not exist"; rm -f $@; exit 1; fi

# timing driven placement and repair
$(FLOW_BUILD)/3_place.odb: $(STAMP)/3_place.sum
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR) $(FLOW_SCRIPTS)/place.tcl > $(FLOW_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/3_place.log; exit 1; }

$(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.v: $(FLOW_BUILD)/3_place.odb
	@test -s $@

# spare cells
$(FLOW_BUILD)/3_spare.odb: $(STAMP)/3_spare.sum
	$(PNR) $(FLOW_SCRIPTS)/spare.tcl > $(FLOW_BUILD)/logs/3_spare.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/3_spare.log; exit 1; }

# clock trees and repair
$(FLOW_BUILD)/4_cts.odb: $(STAMP)/4_cts.sum
	$(PNR) $(FLOW_SCRIPTS)/cts.tcl > $(FLOW_BUILD)/logs/4_cts.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/4_cts.log; exit 1; }

# global and detailed routing, fill
$(FLOW_BUILD)/6_final.odb: $(STAMP)/6_final.sum
	$(PNR) $(FLOW_SCRIPTS)/route.tcl > $(FLOW_BUILD)/logs/5_route.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/5_route.log; exit 1; }

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	@test -s $@

# the cells' and memories' layouts merged under the routed DEF
$(FLOW_BUILD)/6_final.gds: $(STAMP)/6_gds.sum
	klayout -zz -r $(FLOW_SCRIPTS)/def_to_gds.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@ \
	  > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }

check-floorplan: $(FLOW_BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/3_place.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# the routed layout: spare share and spread, band density after the tree, chains with the spares
check-final: $(FLOW_BUILD)/6_final.def
	python3 scripts/check_floorplan.py --final --def $(FLOW_BUILD)/6_final.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

clean-flow:
	rm -rf $(FLOW_BUILD)

include flow/views.mk
