# kirkconnel-roc

kirkconnel-roc is the readout controller of a pixel tracker module. It receives the 8b/10b hit streams
of twelve front-end chips on the 40 MHz bunch clock, holds every hit in a 512-word SRAM FIFO per link
through the trigger latency, builds one event record for each trigger from the hits whose crossing
matches, and sends the records on four 8b/10b double-data-rate lanes with a forwarded clock. An SPI
slave reaches the configuration and counters, and a March C- BIST controller tests the fourteen SRAMs.
The chip is one flat level, `roc_chip`, in IHP SG13G2 with its own pad ring. The core runs at 120 MHz.

![Placed roc_chip](runs/roc_chip_placed.png)

The design is not signed off. This checkout reaches placement, and placed timing misses its bound by
0.73 ns. Clock trees, routing, the filled GDS and the full sign-off run are the next pass.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Builder throughput (words per 1000 core cycles) | at least 950 | 1000 | bench `test=workload` on the RTL, `0a6e2a4` |
| Bench runs passing on the RTL | all | 12 of 12 | `signoff --only lock,design,bench`, `0a6e2a4` |
| Line and branch coverage | 90% | passed | `signoff --only coverage`, `0a6e2a4` |
| Mutants caught (all, control) | 85%, 70% | 73% (22 of 30), 75% (15 of 20) | `signoff --only mutants`, `f5bc3cb` |
| Synthesized logic cells | plan 31,000; at most 1.5 x 62,000 | 52,989 | `signoff --only size`, `ada0ecb` |
| Placed worst setup slack, `clk_core`, slow corner | -0.42 ns or better | -1.15 ns (missed) | runs/placement.rst, place-4, `0a6e2a4` |
| Utilization at floorplan | 53% | 53.5% (55.0% with repair buffers) | `scripts/check_floorplan.tcl`, place-4 |
| Triplicated copies apart | at least 15 um | 16.3 um closest | `scripts/check_floorplan.tcl`, place-4 |
| Flops behind clock gates | at least 90% | 95.0% | `scripts/gated_flops.tcl`, synthesized netlist of `96dc442` |
| Idle power against full load | at most 15% | 27.7% (missed, no parasitics) | `scripts/power_workloads.sh`, netlist of `96dc442` |
| Partial power against full load | at most 40% | 73.6% (missed, no parasitics) | `scripts/power_workloads.sh`, netlist of `96dc442` |
| Bunch clock insertion, skew | at most 3.5 ns, 0.6 ns | not measured, no clock tree yet | |
| Static IR drop at 1.25 times full load | at most 2% | not measured, not routed yet | |

Every figure names the run that made it. Results in runs/ name their commit.

## Using it

You need the machine's installed tools: the `signoff` command (the project's sign-off, configured in
`signoff/roc_chip.toml` with the locked limits in `signoff/roc_chip.limits.toml`), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `scripts/install_tools.sh` checks for them
and installs the few Debian packages that may be missing.

The test command is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the unit and upset tests,
synthesis and the flow through global placement, `signoff run --early` on the placed database, and the
floorplan and scan check. `make place` builds through detailed placement. Builds go to `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `roc_chip` is the pad ring, `roc_core` the logic |
| `tb/`, `model/` | top-level bench and the reference model that generates its vectors in `tests/cases/` |
| `tests/` | unit benches, the upset test, and the inputs of the project's own checks |
| `flow/` | ORFS configuration, hook scripts and the SDC of the three modes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface and review table |
| `runs/` | run table, run records and layout pictures |

## State

Closed: the interface and specification, the full RTL at `PREFETCH_DEPTH` 2, the reference model and
the twelve-run bench passing on the RTL, coverage, constraints for `func`, `shift` and `bist`, the
floorplan, scan stitching and fenced triplicated copies through placement, and the project's own checks,
each seen to fail on a bad input. Open items stand in `signoff/pending` with their figures: placed
setup slack, the power ratios, the bunch clock, and the general mutant draw, whose survivors are
single-copy faults that the voters mask and registers that are written before they are read.

The RTL is not frozen, so the core outline still follows synthesis (53% utilization gives a 2404 um
core and a 3114 um die at `ada0ecb`).
