# Flow settings for roc_chip

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Design
export DESIGN_NAME = roc_chip
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/place.sdc

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners: setup at slow, hold at slow and fast
export CORNERS = slow fast

# The stage reports trace paths from the test clock selects, which takes minutes
export SKIP_REPORT_METRICS = 1

# The clock gate cell is freed for the wrappers and for inferred gates. Pads
# stay out of synthesis and repair, or they are used as buffers.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ABC_AREA = 1
# Map for 6 ns rather than the 8.33 ns period: wires across the 2.4 mm
# core take the rest at placement
export ABC_CLOCK_PERIOD_IN_PS = 6000

# Floorplan: pad ring, outline, SRAMs, grid. The outline is held at the
# side that 53% utilization gave at RTL freeze: 968,951 um2 of standard cells
# with scan flops and 2,108,006 um2 of SRAM.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export CORE_UTILIZATION_PERCENT = 53
export CORE_SIDE ?= 2407.86
export PAD_TO_CORE_SPACE = 35
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement. The cells fill about a fifth of the free core, so routability
# passes in global placement only cost time.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
