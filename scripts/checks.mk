# Own checks of roc_chip

CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/roc_chip/base
CHECK_OPENROAD = openroad -no_init -threads 4 -exit

# Inputs, each overridable on the command line
RESET_X_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
GATED_DB ?= $(CHECK_RESULTS)/6_final.odb
SPACING_DB ?= $(CHECK_RESULTS)/6_final.odb
UTILIZATION_DB ?= $(CHECK_RESULTS)/2_floorplan.odb
BUNCH_DB ?= $(CHECK_RESULTS)/6_final.odb
BUNCH_SPEF ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
POWER_NETLIST ?= $(CHECK_RESULTS)/6_final.v
POWER_DB ?= $(CHECK_RESULTS)/6_final.odb
POWER_SPEF ?= $(CHECK_RESULTS)/6_final.spef

.PHONY: check-reset-x check-gated check-spacing check-utilization check-bunch-clock check-power check-own-negative

# Four-state reset on the RTL and a netlist
check-reset-x:
	scripts/check_reset_x.sh $(RESET_X_NETLIST)

check-gated:
	GATED_DB=$(GATED_DB) $(CHECK_OPENROAD) scripts/gated_flops.tcl

check-spacing:
	SPACING_DB=$(SPACING_DB) $(CHECK_OPENROAD) scripts/tmr_spacing.tcl

check-utilization:
	UTILIZATION_DB=$(UTILIZATION_DB) $(CHECK_OPENROAD) scripts/utilization.tcl

check-bunch-clock:
	BUNCH_DB=$(BUNCH_DB) BUNCH_SPEF=$(BUNCH_SPEF) $(CHECK_OPENROAD) scripts/bunch_clock.tcl

# Three bench runs on the netlist. Building the bench takes six to nine minutes
# and each run with its analysis under a minute.
check-power:
	POWER_NETLIST=$(POWER_NETLIST) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) scripts/power_workloads.sh

# Every check above must fail on its bad input
check-own-negative:
	tests/own_checks/run.sh
