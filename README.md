# kirkconnel-roc

kirkconnel-roc is the readout controller of a pixel tracker module. It receives the 8b/10b hit streams
of twelve front-end chips on the 40 MHz bunch clock, holds every hit in a 512-word SRAM FIFO per link
through the trigger latency, builds one event record for each trigger from the hits whose crossing
matches, and sends the records on four 8b/10b double-data-rate lanes with a forwarded clock. An SPI
slave reaches the configuration and counters, and a March C- BIST controller tests the fourteen SRAMs.
The chip is one flat level, `roc_chip`, in IHP SG13G2 with its own pad ring. The core runs at 120 MHz.

![roc_chip after its clock trees](runs/roc_chip_placed.png)

The design is not signed off. This checkout takes the chip from RTL through placement, clock trees and
global routing, and has the steps for the finished GDS with seal ring and fill. Detailed routing of the
first routed run (route-1) did not converge at one crowded spot, and the run that moves the crowd away
(route-2) stopped in global routing on five overflowing gcells, so no full sign-off run has been made
yet. `signoff/pending` lists every miss with its figure. The RTL is frozen.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Builder throughput (words per 1000 core cycles) | at least 950 | 999 | bench `test=workload` on the RTL, `deb697a` |
| Bench runs passing on the RTL | all | 12 of 12 | `signoff --only lock,design,bench,coverage`, `deb697a` |
| Line and branch coverage | 90% | passed | `signoff --only coverage`, `deb697a` |
| Mutants caught (all, control) | 85%, 70% | 73% (22 of 30), passed | `signoff --only mutants`, `deb697a` |
| Synthesized cells (`synth_cells`) | at most 1.5 x 62,000 | 60,129 (52,061 logic cells) | `signoff --only size`, netlist of `deb697a` |
| Placed worst setup slack, `clk_core`, slow corner | -0.42 ns or better | +0.03 ns | runs/placement.rst, place-5, `6b02519` |
| Setup slack after the clock tree, slow corner | met at sign-off | -0.33 ns (cts-1), -0.01 ns (cts-2), -0.90 ns (route-2) | runs/clock_trees.rst, runs/routing.rst |
| Utilization at floorplan | 53% | 53.48% | `scripts/check_floorplan.tcl`, place-5 |
| Triplicated copies apart | at least 15 um | 16.3 um closest | `scripts/check_floorplan.tcl`, place-5 |
| Flops behind clock gates | at least 90% | 96.5% | `scripts/gated_flops.tcl`, synthesized netlist of `127641a` |
| Idle power against full load | at most 15% | 20.2% (missed, no parasitics) | `scripts/power_workloads.sh`, synthesized netlist of `127641a` |
| Partial power against full load | at most 40% | 43.0% (missed, no parasitics) | `scripts/power_workloads.sh`, synthesized netlist of `127641a` |
| Bunch clock insertion, skew (slow) | at most 3.5 ns, 0.6 ns | 3.62 ns (missed), 0.41 ns | `scripts/bunch_clock.tcl`, cts-2 |
| Bunch clock insertion, skew (fast) | at most 3.5 ns, 0.6 ns | 2.06 ns, 0.47 ns | `scripts/bunch_clock.tcl`, cts-2 |
| Global routing overflow | none | none (route-1); 5 gcells (route-2) | runs/routing.rst, route-1 at `3e45566`, route-2 at `1d06903` |
| Detailed routing markers | none | 841 after 10 iterations, not converged | runs/routing.rst, route-1 at `3e45566` |
| Static IR drop at 1.25 times full load | at most 2% | not measured | not routed to the end |
| Sign-off verdict | SIGNOFF PASS | not run on a routed database |  |

Every figure names the run that made it. Results in runs/ name their commit.

## Using it

You need the machine's installed tools: the `signoff` command (the project's sign-off, configured in
`signoff/roc_chip.toml` with the locked limits in `signoff/roc_chip.limits.toml`), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator, Icarus
Verilog, KLayout with its Python module and the IHP SG13G2 kit under `$PDK_ROOT`.
`scripts/install_tools.sh` checks for them and installs the few Debian packages that may be missing.

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the unit and upset
tests, the negative cases of the project's own checks, synthesis and the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check. It takes
about 20 minutes.

The other targets build the chip stage by stage, each rerun when the content of its inputs changes:
`make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco` (timing repair on the routed
database), `final` and `finish-gds` (seal ring and fill). `make signoff` rebuilds the chip to the
finished GDS and runs `signoff run` with every check in `func`, `shift` and `bist`, beside the
project's own checks (`scripts/signoff.sh`); it takes hours.
`make handoff` writes the hand-off views to `build/handoff/`: the finished GDS, the abstract LEF, a
Liberty view for the slow and the fast corner, the netlist, the parasitics and the SDC of each mode.
Builds go to `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `roc_chip` is the pad ring, `roc_core` the logic |
| `tb/`, `model/` | top-level bench and the reference model that generates its vectors in `tests/cases/` |
| `tests/` | unit benches, the upset test, the scan and BIST netlist benches, and the inputs of the own checks |
| `flow/` | ORFS configuration by stage, hook and stage scripts, and the SDC of the three modes |
| `scripts/` | the project's own checks and the sign-off driver |
| `signoff/` | sign-off configuration, locked limits, crossings and the list of open items |
| `doc/` | specification, interface and review table |
| `runs/` | run table, run records and layout pictures |

## State

Closed: the interface and specification, the full RTL at `PREFETCH_DEPTH` 2 with the power gating of
the always-on set, the reference model and the twelve-run bench on the RTL with coverage and mutants
in CI, the constraints of `func`, `shift` and `bist` with every crossing listed, placement that meets
its timing bound, clock trees balanced to the bunch skew target (cts-2), global routing without
overflow for route-1, the steps for the seal ring and fill of the finished GDS (run so far on a placed
database only), and the project's own checks (reset-X, gated flops, spacing, utilization, bunch clock,
power, scan shift and BIST on the netlist), each seen to fail on a bad input.

Open, with figures in `signoff/pending`: routing to the end and the full sign-off run; the crowded
spot at the mouth of the middle channel (runs/routing.rst); the bunch tree's insertion, 0.12 ns over at
slow; the idle and partial power ratios; the general mutant draw, whose survivors are single-copy
faults that the voters mask, power-saving enables and registers that are written before they are
read.

The RTL is frozen. At freeze synthesis gives 968,951 um2 of standard cells (scan flops counted) and
2,108,006 um2 of SRAM, so 53% utilization gives a 2407.86 um core and a 3117.86 um die, both square.
`CORE_SIDE` in `flow/config.mk` holds that outline.
