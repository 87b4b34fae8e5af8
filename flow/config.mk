# design
export DESIGN_NAME = path_selector
export NETLIST ?= build/synth/path_selector.v
export SDC_FILE ?= flow/constraints/func.sdc
export SHIFT_SDC ?= flow/constraints/shift.sdc
export ASYNCHRONOUS_INPUTS = rst_n reg_rst_n
export FLOW_BUILD ?= build/flow

# kit
export KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
# the platform's technology LEF, because sign-off reads the layout with it and the kit's names its via rules apart
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SITE = CoreSite

# memories
export BANK_MASTER ?= RM_IHPSG13_1P_1024x32_c2_bm_bist
export CONTEXT_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
# bank k holds copy k / 4 (0 is a, 1 is b) and lane k % 4
export BANK_PATTERN = g_lane\[([0-7])\]\.u_bank
export MACRO_LEFS = $(foreach m,$(BANK_MASTER) $(CONTEXT_MASTER),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)

# corners
export SLOW_LIBS = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(BANK_MASTER) $(CONTEXT_MASTER),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIBS = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(BANK_MASTER) $(CONTEXT_MASTER),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 10
# fixed at RTL freeze: 3,327,833 um2 of cells and macros at 53% and 1.6:1 give this core, in a die of 3190.08 x 2007.18 um
export CORE_WIDTH ?= 3169.92
export CORE_HEIGHT ?= 1984.50
export MACRO_HALO = 40
export BANK_CHANNEL = 80
export CONTEXT_CLEARANCE = 80
export CENTRE_COLUMN_NARROW = 400
export CHANNEL_MOUTH = 40

# pins
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export PIN_CORNER_CLEARANCE = 20

# power grid
export RAIL_WIDTH = 0.44
export STRAP_M5_WIDTH = 2.2
# 14 rows, with the straps half a row off the rails
export STRAP_M5_PITCH = 52.92
export STRAP_M5_OFFSET = 1.89
export STRAP_TM1_WIDTH = 4.0
export STRAP_TM1_PITCH = 90.0

# scan
export SCAN_CHAINS = 16
export SCAN_REG_CLOCK_CHAINS = 1
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_TWINS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_BAND_HEIGHT = 45.36
export SYNCHRONIZER_FIRST_STAGE = *first_stage*

# place
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.58
export SCHEDULER_CELLS ?= u_scheduler.*
export SRAM_INPUT_PINS = A_ADDR* A_DIN* A_WEN A_REN A_MEN A_BM*

# spare cells
export SPARE_SHARE = 2.0
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_CELLS = sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2 \
  sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_mux2_1
export SPARE_DENSE_CELLS = u_scheduler.* u_register_file.*

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_SKEW = 0.2
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# hold uncertainty at the memories' clock pins during repair, 0.1 ns over the constraints' 0.05
export SRAM_HOLD_UNCERTAINTY = 0.1

# route
# Metal2 and Metal3 carry most pin access, so global routing leaves them more room.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DETAILED_ROUTE_TIME_LIMIT = 5400

# stream out
export CELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(foreach m,$(BANK_MASTER) $(CONTEXT_MASTER),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
export LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
