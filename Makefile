# Build of roc_chip

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

BUILD ?= build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/roc_chip/base
STAMPS = $(BUILD)/stamps

ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"
ORFS = $(ORFS_COMMON) DESIGN_CONFIG=$(CURDIR)/flow/config.mk
BACKEND = $(ORFS_COMMON) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk

# Record the content of a stage's inputs; the stamp keeps its date while they
# are unchanged, so a stage reruns on a change of content and not of date.
define record_inputs
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/scripts/synth.tcl

$(STAMPS)/synth.sum: FORCE
	$(call record_inputs,$(SYNTH_INPUTS))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys

# Read the netlist and the constraints into the first database
# The flow reads place.sdc and the files it sources; the mode files (func,
# shift, bist) are read only by the checks and the hand-off, so a change to
# them reruns no stage.
FLOW_SDC = $(addprefix flow/sdc/,place.sdc clocks.sdc derate.sdc board.sdc ports.sdc \
	crossings.sdc resets.sdc scan.sdc)
CONSTRAINT_INPUTS = $(RESULTS)/1_2_yosys.v $(FLOW_SDC)

$(STAMPS)/constraints.sum: $(RESULTS)/1_2_yosys.v FORCE
	$(call record_inputs,$(CONSTRAINT_INPUTS))

$(RESULTS)/1_synth.odb: $(STAMPS)/constraints.sum
	cp flow/sdc/place.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

# Floorplan
FLOORPLAN_INPUTS = $(STAMPS)/constraints.sum flow/config.mk \
	flow/pinout.tcl $(addprefix flow/scripts/,outline.tcl pad_ring.tcl make_tracks.tcl \
	scan_replace.tcl macro_place.tcl tapcell.tcl pdn.tcl)

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call record_inputs,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(ORFS) do-floorplan DIE_AREA="$$(sed -n 1p $(RESULTS)/outline.txt)" CORE_AREA="$$(sed -n 2p $(RESULTS)/outline.txt)"

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# Global placement
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan.sum flow/scripts/global_place_post.tcl

$(STAMPS)/global_place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call record_inputs,$(GLOBAL_PLACE_INPUTS))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: global_place
global_place: $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
PLACE_INPUTS = $(STAMPS)/global_place.sum flow/scripts/place_repair.tcl

$(STAMPS)/place.sum: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call record_inputs,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: place
place: $(RESULTS)/3_place.odb

# Clock trees and the timing repair after them
CTS_INPUTS = $(STAMPS)/place.sum flow/backend.mk flow/scripts/cts.tcl flow/scripts/clock_roots.tcl \
	flow/scripts/clock_balance.tcl flow/scripts/bunch_trunk.tcl flow/scripts/fence_new_cells.tcl \
	flow/scripts/fence_keep.tcl flow/scripts/gate_enables.tcl $(FLOW_SDC)

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call record_inputs,$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(BACKEND) do-4_cts

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

# Global routing with its repair
GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts.sum flow/scripts/global_route_pre.tcl flow/scripts/fence_keep.tcl \
	flow/scripts/fence_new_cells.tcl

$(STAMPS)/global_route.sum: $(RESULTS)/4_cts.odb FORCE
	$(call record_inputs,$(GLOBAL_ROUTE_INPUTS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sum
	$(BACKEND) do-5_1_grt

.PHONY: global_route
global_route: $(RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
ROUTE_INPUTS = $(STAMPS)/global_route.sum flow/scripts/route_pre.tcl

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call record_inputs,$(ROUTE_INPUTS))

$(RESULTS)/5_route_drt.odb: $(STAMPS)/route.sum
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

.PHONY: route
route: $(RESULTS)/5_route_drt.odb

# Timing ECO on the routed database, with extracted parasitics; it writes
# 5_route.odb again, changed or not
ECO_INPUTS = $(STAMPS)/route.sum flow/scripts/eco.tcl

$(STAMPS)/eco.sum: $(RESULTS)/5_route_drt.odb FORCE
	$(call record_inputs,$(ECO_INPUTS))

$(RESULTS)/5_4_eco.done: $(STAMPS)/eco.sum
	$(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

.PHONY: eco
eco: $(RESULTS)/5_4_eco.done

# Metal fill, final database, netlist and the flow's GDS
FINAL_INPUTS = $(STAMPS)/eco.sum

$(STAMPS)/final.sum: $(RESULTS)/5_4_eco.done FORCE
	$(call record_inputs,$(FINAL_INPUTS))

$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(BACKEND) do-finish do-gds

.PHONY: final
final: $(RESULTS)/6_final.gds

.PHONY: clean
clean:
	rm -rf $(BUILD)

# Checks of the placed design
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# Hold the flow's constraints and the supply to the globally placed design;
# the sign-off modes are judged by signoff run --early
.PHONY: check-constraints
check-constraints: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_DB=$(CURDIR)/$<

.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a design with a FIFO facing away from its channel
# and a cut scan chain
.PHONY: check-floorplan-fails
check-floorplan-fails: $(RESULTS)/3_3_place_gp.odb
	GOOD_DB=$< BAD_DB=$(BUILD)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan/misplaced.tcl
	if FLOORPLAN_DB=$(BUILD)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad.log; then \
	  echo "check_floorplan passed a misplaced design"; exit 1; \
	fi
	grep "^FAIL channel: channel 1 " $(BUILD)/floorplan_bad.log
	grep "^FAIL chain: chain 2:" $(BUILD)/floorplan_bad.log
	@echo "check_floorplan failed on the misplaced design, as it must"

# Pinout of the final database, generated into the documents
PINOUT_DB ?= $(RESULTS)/6_final.odb
PINOUT_RUN ?=

.PHONY: pinout
pinout: $(PINOUT_DB)
	PINOUT_DB=$< PINOUT_RST=doc/pinout.rst PINOUT_RUN="$(PINOUT_RUN)" $(OPENROAD) scripts/pinout.tcl

# The pinout must fail on a chip without one of its supply pads and one of
# its signal pads. The placed database holds the whole pad ring.
PINOUT_FAILS_DB ?= $(RESULTS)/3_3_place_gp.odb
PINOUT_FAILS = build/own_checks/pinout_fails

.PHONY: pinout-fails
pinout-fails: $(PINOUT_FAILS_DB)
	mkdir -p $(PINOUT_FAILS)
	GOOD_DB=$< BAD_DB=$(PINOUT_FAILS)/missing_pad.odb $(OPENROAD) tests/cases/pinout/missing_pad.tcl
	if PINOUT_DB=$(PINOUT_FAILS)/missing_pad.odb PINOUT_RST=$(PINOUT_FAILS)/pinout.rst $(OPENROAD) scripts/pinout.tcl \
	    > $(PINOUT_FAILS)/pinout.log; then \
	  echo "pinout passed a chip without two of its pads"; exit 1; \
	fi
	grep "^FAIL pinout: supply pad g_core_supply\[3\].u_vss is missing from the database" $(PINOUT_FAILS)/pinout.log
	grep "^FAIL pinout: port lane_data\[2\] reaches no pad" $(PINOUT_FAILS)/pinout.log
	test ! -e $(PINOUT_FAILS)/pinout.rst
	@echo "pinout failed on the chip without two pads, as it must"

# Synthesis through global placement, as CI runs it
.PHONY: ci-flow
ci-flow: $(RESULTS)/3_3_place_gp.odb check-constraints check-floorplan-fails pinout-fails
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-shift-data-pins check-shift-data-pins-fails SHIFT_DB=$<

# Layout picture of the placed design
PYTHON_EXE ?= python3

$(BUILD)/roc_chip.png: $(RESULTS)/3_place.odb flow/scripts/layout_picture.tcl flow/scripts/layout_picture.py
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/picture_boxes.txt $(OPENROAD) flow/scripts/layout_picture.tcl
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(BUILD)/picture_boxes.txt $@

.PHONY: picture
picture: $(BUILD)/roc_chip.png

# The project's own checks
include scripts/checks.mk

# Seal ring and fill of the routed chip
include flow/finish.mk

# Picture of the finished chip
$(BUILD)/roc_chip_routed.png: $(FINISHED_GDS) flow/scripts/gds_picture.py
	$(PYTHON_EXE) flow/scripts/gds_picture.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@

.PHONY: routed-picture
routed-picture: $(BUILD)/roc_chip_routed.png

# Everything continuous integration runs
.PHONY: ci
ci:
	bash scripts/ci.sh

# Proofs that surviving mutants change no output, too long for CI
.PHONY: proofs
proofs:
	bash tests/proofs/run.sh

# Hand-off views: the finished GDS, the abstract, a timing view and the
# parasitics of each corner, the netlist and the constraints of each mode.
# They are written from the database as it stands and never rebuild it, so
# that they show what was signed off.
HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_RUN = $(BACKEND) run HANDOFF_DIR=$(abspath $(HANDOFF)) LOG_DIR=$(abspath $(HANDOFF_LOGS)) \
	REPORTS_DIR=$(abspath $(HANDOFF_LOGS)) OBJECTS_DIR=$(abspath $(HANDOFF_LOGS))
HANDOFF_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(FINISHED_GDS)

.PHONY: handoff
handoff:
	for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: $$input is missing, build it with make final finish-gds"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_spef.tcl RUN_LOG_NAME_STEM=spef
	for corner in slow typ fast; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=liberty_$$corner \
	    HANDOFF_CORNER=$$corner; \
	done
	for mode in func shift bist; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode HANDOFF_MODE=$$mode; \
	done
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist
	cp $(FINISHED_GDS) $(HANDOFF)/roc_chip.gds
	ls -l $(HANDOFF)

# Read every hand-off view as integration would: the GDS in KLayout, the
# abstract with each timing view, and the netlist with each corner's
# parasitics and each mode's constraints in OpenROAD
.PHONY: handoff-check
handoff-check:
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECK_OUT=$(HANDOFF)_check HANDOFF_CHECK_JOBS=$(NUM_CORES) \
	  PYTHON_EXE=$(PYTHON_EXE) scripts/handoff_check.sh

# The load check must fail on a folder without a timing view, and on
# parasitics that name a net that the netlist lacks. It needs the views of a
# routed database, so it stays out of CI.
HANDOFF_FAILS = build/own_checks/handoff_fails

.PHONY: handoff-check-fails
handoff-check-fails:
	tests/cases/handoff/break_views.sh $(HANDOFF) $(HANDOFF_FAILS)
	if HANDOFF_DIR=$(HANDOFF_FAILS)/missing HANDOFF_CHECK_OUT=$(HANDOFF_FAILS)/missing_check \
	    PYTHON_EXE=$(PYTHON_EXE) scripts/handoff_check.sh > $(HANDOFF_FAILS)/missing.log; then \
	  echo "handoff_check passed a folder without roc_chip_fast.lib"; exit 1; \
	fi
	grep "^FAIL handoff_check: roc_chip_fast.lib is missing" $(HANDOFF_FAILS)/missing.log
	if HANDOFF_DIR=$(HANDOFF_FAILS)/renamed HANDOFF_CHECK_OUT=$(HANDOFF_FAILS)/renamed_check \
	    HANDOFF_CHECK_CORNERS=slow HANDOFF_CHECK_MODES=func HANDOFF_CHECK_JOBS=$(NUM_CORES) \
	    PYTHON_EXE=$(PYTHON_EXE) scripts/handoff_check.sh > $(HANDOFF_FAILS)/renamed.log; then \
	  echo "handoff_check passed parasitics of another netlist"; exit 1; \
	fi
	grep "^FAIL handoff_check slow func: net of .* is not annotated" $(HANDOFF_FAILS)/renamed.log
	@echo "handoff_check failed on both broken folders, as it must"

# Rebuild the chip from its sources to the finished GDS and run the sign-off
# command with every check in every mode, then the project's own checks
.PHONY: signoff
signoff: $(FINISHED_GDS)
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh
