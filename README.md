# kirkconnel-roc

kirkconnel-roc is the readout controller of a pixel tracker module. It receives the 8b/10b hit streams
of twelve front-end chips on the 40 MHz bunch clock, holds every hit in a 512-word SRAM FIFO per link
through the trigger latency, builds one event record for each trigger from the hits whose crossing
matches, and sends the records on four 8b/10b double-data-rate lanes with a forwarded clock. An SPI
slave reaches the configuration and counters, and a March C- BIST controller tests the fourteen SRAMs.
The chip is one flat level, `roc_chip`, in IHP SG13G2 with its own pad ring. The core runs at 120 MHz.

![roc_chip after its clock trees, route-3](runs/roc_chip_placed.png)

The design is not signed off. This checkout takes the frozen RTL through placement, clock trees and
global routing, and has the stages after it: detailed routing, a timing ECO on the routed database,
the final database, and the finished GDS with seal ring and fill. The release run of the frozen RTL
(route-3) met setup and hold after its clock trees and ended global routing with one gcell over
capacity, which it lets through to detailed routing; no full sign-off run on a routed, filled GDS has
been made yet. `signoff/pending` lists every miss with its figure.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Builder throughput (words per 1000 core cycles) | at least 950 | 999 | bench `test=workload` on the RTL, `188f197` |
| Bench runs passing on the RTL | all | 12 of 12 | `signoff --only lock,design,bench,coverage`, `188f197` |
| Line and branch coverage | 90% | passed | `signoff --only coverage`, `188f197` |
| Mutants caught (all, control) | 85%, 70% | 77% (23 of 30, missed), passed | `signoff --only mutants`, `188f197` |
| Synthesized cells | at most 1.5 x 62,000 | 60,126 | synthesis report of route-3, `188f197` |
| Placed worst setup slack, `clk_core`, slow corner | -0.42 ns or better | -0.06 ns | route-3 placement, `8d57e61` |
| Setup and hold after the clock trees, slow and fast | met at sign-off | setup met, hold +0.05 ns | route-3 tree stage, `8d57e61`, runs/routing.rst |
| Utilization at floorplan | 53% | 53.47% | `scripts/check_floorplan.tcl`, route-3 |
| Triplicated copies apart | at least 15 um | 16.3 um closest | `scripts/check_floorplan.tcl`, route-3 |
| Flops behind clock gates | at least 90% | 96.2% | `scripts/gated_flops.tcl`, route-3 after its trees |
| Idle power against full load | at most 15% | 20.2% (missed, no parasitics) | `scripts/power_workloads.sh`, synthesized netlist of `127641a` |
| Partial power against full load | at most 40% | 43.0% (missed, no parasitics) | `scripts/power_workloads.sh`, synthesized netlist of `127641a` |
| Bunch clock insertion, skew (slow) | at most 3.5 ns, 0.6 ns | 3.428 ns, 0.616 ns (missed) | `scripts/bunch_clock.tcl`, route-3 after its trees, placement parasitics |
| Bunch clock insertion, skew (fast) | at most 3.5 ns, 0.6 ns | 1.854 ns, 0.461 ns | `scripts/bunch_clock.tcl`, route-3 after its trees, placement parasitics |
| Global routing overflow | none | 1 gcell (missed) | route-3, runs/routing.rst |
| Detailed routing markers | none | not routed yet (route-1: 841, not converged) | runs/routing.rst |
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

The RTL is frozen. At freeze synthesis gives 968,951 um2 of standard cells (scan flops counted) and
2,108,006 um2 of SRAM, so 53% utilization gives a 2407.86 um core and a 3117.86 um die, both square.
`CORE_SIDE` in `flow/config.mk` holds that outline.

Closed: the interface and specification, the frozen RTL at `PREFETCH_DEPTH` 2, the reference model
and the twelve-run bench on the RTL with coverage and mutants in CI, the constraints of `func`,
`shift` and `bist` with every crossing listed, placement that meets its timing bound, clock trees
with setup and hold met after them (route-3), and the project's own checks (reset-X, gated flops,
spacing, utilization, bunch clock, power, scan shift and BIST on the netlist), each seen to fail on a
bad input.

Open, with figures in `signoff/pending`: detailed routing, the ECO stage, the finished GDS and the
full sign-off run of route-3, none of which has run to its end yet; the one gcell over capacity at the
middle channel's mouth; the bunch tree's skew, 16 ps over at slow with placement parasitics; the idle
and partial power ratios, measured only on a synthesized netlist; the lane window; and the general
mutant draw, whose survivors are single-copy faults that the voters mask, power-saving enables and a
register that is written before it is read.
