# kirkconnel-roc

kirkconnel-roc is the readout controller of a pixel tracker module. It receives the 8b/10b hit streams
of twelve front-end chips on the 40 MHz bunch clock, holds every hit in a 512-word SRAM FIFO per link
through the trigger latency, builds one event record for each trigger from the hits whose crossing
matches, and sends the records on four 8b/10b double-data-rate lanes with a forwarded clock. An SPI
slave reaches the configuration and counters, and a March C- BIST controller tests the fourteen SRAMs.
The chip is one flat level, `roc_chip`, in IHP SG13G2 with its own pad ring. The core runs at 120 MHz.

![roc_chip, finished GDS of the release build release-1](runs/roc_chip_routed.png)

The design is not signed off. The last layout that a full sign-off run has judged is release-1, the
build of release 1.0: a clean clone of `5da77d1` built from synthesis, with its ECO stage, final
database, finished GDS and hand-off views at `25efafe` on the branch `release-1.0`. `signoff run
--release` on it ended SIGNOFF FAIL: setup at slow, clock slew, slew and capacitance, the mutant draw,
the top layer item (a 'tool:' row) and the record fail, and DRC and LVS are clean (`runs/signoff.rst`,
release-1). Release 1.0 holds eleven faults that simulation at the ports found after it, five of them
serious: a false trigger lock, a hit left in a link FIFO across a BCR, a transport word kept through a
BIST, triggers held through four or more BCRs, and `bist_mode` used without a synchronizer. The RTL on
this branch mends all eleven (State, below).

The layout of this RTL, repairs-6 (`641accc`, built from synthesis on twelve threads), routed to zero
markers after 28 iterations and zero antenna nets after three antenna rounds. Its extracted wires read
setup -1.43 ns (TNS -109.0 ns), hold -0.16 ns and 59 slew and capacitance violations at slow before
the ECO stage (`runs/routing.rst`, repairs-6). Its ECO stage (the script of `641accc`, fourteen
threads) read -1.45 ns (TNS -108.8 ns) after its first round and -0.98 ns (TNS -47.4 ns), hold -0.02 ns,
with 12 routing markers after its second, and was stopped there, so no final database or finished GDS of this RTL exists. No
sign-off run has judged it.

The figures in the table are release-1's unless a row names another run. `signoff/pending` lists
every miss with its figure and cause.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Builder throughput (words per 1000 core cycles) | at least 950 | 999 | bench `test=workload`, `make ci` on `715c9a9` (release-1: 999) |
| Bench runs passing on the RTL | all | 25 of 25 runs (12 in `design.json`, 13 beyond them) | `signoff run --only lock,design,bench,coverage,mutants` on `2b813d0` |
| Line and branch coverage | 90% | 98.3% of lines, 97.8% of branches (design bench alone: 98.3%, 97.3%) | as above |
| Mutants caught (all, control) | 85%, 70% | 86.7% (26 of 30), 70% (14 of 20) with the runs beyond `design.json`; 83.3% and 65% by the design bench alone, which is what a release counts (missed) | as above |
| Synthesized cells | at most 1.5 x 62,000 | 68,238 (release-1: 60,306) | `synth_stat`, repairs-6 |
| Utilization at RTL freeze (floorplan) | 53% | 53.08% of the fixed outline with the cell area synthesized at freeze (release-1's floorplan: 53.43%); the RTL as it stands fills 55.63% of it | `scripts/check_floorplan.tcl`, CI placement at `715c9a9`; `scripts/utilization.tcl`, release-1 |
| Setup, every mode, slow and fast | met | func and bist -0.703 ns at slow (90 endpoints, clock gate enables), +0.025 ns at typical, +0.134 ns at fast; shift +2.83 ns (missed) | release-1 |
| Hold, every mode, slow and fast | met | met: worst +0.079 ns (fast), +0.204 ns at slow; shift met at every corner | release-1 |
| Lane window (review finding R12) | met | -0.089 ns at slow on 4 of 11 lane endpoints, missed | release-1 |
| Slew, capacitance, fanout | no violation | 13 slew pins and 1 capacitance pin over at slow, none at typical or fast; fanout met; missed | release-1 |
| Clock slew at typical | at most 150 ps | 269.8 ps on 7 of 9,056 clock pins, missed | release-1 |
| Triplicated flops and clock gates apart | at least 15 um | 16.32 um, no cell pair of sibling copies closer than 15 um | `scripts/tmr_spacing.tcl`, release-1 |
| Flops behind clock gates | at least 90% | 97.0% | `scripts/gated_flops.tcl`, release-1 |
| Idle power against full load | at most 15% | 25.1% (5.572 of 22.217 mW, missed); 17.9% at the tree stage with a trial unit gate array, not in the flow (estimate, placement parasitics) | `scripts/power_workloads.sh`, release-1; hoist-3 |
| Partial power against full load | at most 40% | 52.6% (11.678 of 22.217 mW, missed); 46.5% at the tree stage with the trial gate array (estimate) | `scripts/power_workloads.sh`, release-1; hoist-3 |
| Bunch clock insertion, skew (slow) | at most 3.5 ns, 0.6 ns | 3.182 ns, 0.415 ns, every tree net extracted | `scripts/bunch_clock.tcl`, release-1 |
| Bunch clock insertion, skew (fast) | at most 3.5 ns, 0.6 ns | 1.446 ns, 0.255 ns | as above |
| Static IR drop | at most 2% per rail (1.6% at this level) | 0.17% VDD, 0.22% VSS | release-1 |
| Global routing overflow | none | none; none for the RTL as it stands (setup -0.263 ns on 9 endpoints at global-route parasitics) | release-1; repairs-6 |
| Detailed routing markers, antenna | none | 0 markers, 0 nets over the antenna ratio; only the top layer item of the routing check fails (a 'tool:' row); RTL as it stands: 0 markers after 28 iterations, 0 antenna nets after three antenna rounds, before the ECO stage | release-1; repairs-6 |
| DRC and LVS | clean | clean: 0 markers on the kit's main deck and density rules (a release leaves out the extra rules), LVS without open or short | release-1 |
| Scan shift and BIST on the final netlist | pass | pass (4 chains of 2,261 to 2,263 flops; 14 SRAMs) | release-1 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (`signoff run --release`) | release-1 |

Every figure names the run that made it. Results in runs/ name their commit. The sign-off command's
top layer item counts the signal ports on the pads' bond pads (TopMetal2) as nets above Metal5, so
`scripts/signal_layers.tcl` stands in for it (no signal or clock wire above Metal5, and signal ports
above it only on bond pads); `signoff/pending` keeps that item open with a reason that starts with
'tool:'.

## Using it

You need the machine's installed tools: the `signoff` command (the project's sign-off, configured in
`signoff/roc_chip.toml` with the locked limits in `signoff/roc_chip.limits.toml`), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator, Icarus
Verilog, KLayout with its Python module and the IHP SG13G2 kit under `$PDK_ROOT`.
`scripts/install_tools.sh` checks for them and installs the few Debian packages that may be missing.

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the unit, upset,
crossing and idle gate tests, the negative cases of the project's own checks, synthesis and the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check. It takes
about 20 minutes.

`make proofs` runs the formal proofs (SymbiYosys) that the mutants which no bench run catches
change no output, each on the smallest module that holds it. It takes about 7 minutes on one
core, most of it in the six proofs behind the reset synchronizers, so it runs outside CI.

The other targets build the chip stage by stage, each rerun when the content of its inputs changes:
`make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco` (timing repair on the routed
database), `final` and `finish-gds` (seal ring and fill). `make signoff` rebuilds the chip to the
finished GDS and runs `signoff run` with every check in `func`, `shift` and `bist`, beside the
project's own checks (`scripts/signoff.sh`); it takes hours.
`make handoff` writes the hand-off views of the final database to `build/handoff/`: the finished
GDS, the abstract LEF, a Liberty view and an SPEF for each of the slow, typical and fast corners, the
netlist and the SDC of each mode. `make handoff-check` reads each of them back as chip integration
would (KLayout for the GDS, OpenROAD for the rest) and `make pinout` writes `doc/pinout.rst` from the
final database.
Builds go to `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `roc_chip` is the pad ring, `roc_core` the logic |
| `tb/`, `model/` | top-level bench and the reference model that generates its vectors in `tests/cases/` |
| `tests/` | unit benches, the upset, crossing and idle gate tests, the scan and BIST netlist benches, and the inputs of the own checks |
| `flow/` | ORFS configuration by stage, hook and stage scripts, and the SDC of the three modes |
| `scripts/` | the project's own checks and the sign-off driver |
| `signoff/` | sign-off configuration, locked limits, crossings and the list of open items |
| `doc/` | specification, interface and review table |
| `runs/` | run table, run records and layout pictures |

## State

At RTL freeze synthesis gave 968,951 um2 of standard cells (scan flops counted) and 2,108,006 um2 of
SRAM, so 53% utilization gives a 2407.86 um core and a 3117.86 um die, both square. `CORE_SIDE` in
`flow/config.mk` holds that outline, and the locked limits hold it as the die area goal.

Closed: the interface and specification, the reference model and the bench on the RTL with coverage
and mutants in CI, the constraints of `func`, `shift` and `bist` (shift timed at the tester's pins),
placement that meets its timing bound, global and detailed routing of the frozen RTL without overflow
or marker (route-8), the ECO stage's incremental routing (its DRT-1010 came from extraction in the
same session), metal fill with at least one point of margin on every density rule (on route-3's GDS),
the hand-off views and their read-back check, the pinout, the integration notes, and the project's
own checks, each seen to fail on a bad input. On release-1 hold is met in every mode and corner,
shift timing is met, every net is routed without open or short, no net is over the antenna ratio,
every loaded net has extracted parasitics, the triplicated copies stand 15 um apart, the bunch clock
meets its insertion and skew, the GDS is clean on the kit's main and density decks and in LVS, and the
netlist is proved equal to the synthesized one and matches the RTL in the command's rtl check.

Since the freeze the RTL has changed in its clock gates and their enables (a unit gate per unit on
the core trunk, review rows G1 to G7) and, after release 1.0, in the mends of the faults below. The
mends add about 8,000 synthesized cells (68,238 against 60,306, well inside the locked ceiling of
1.5 x 62,000), so the fixed core outline now holds 55.63% of its area in cells and SRAM. The 53%
target holds at RTL freeze, whose netlist fixed the outline, so the utilization checks judge it on
the cell area synthesized then and report the current share beside it.

Each fault of release 1.0 has a test that fails on the RTL before its mend and passes after it:

| Fault in release 1.0 | Mend | Test |
|---|---|---|
| false trigger lock at a wrong frame phase (serious) | code set without an IDLE at a wrong phase, unlock on eight inexact frames | bench run `trigger_lock`, decoder unit test |
| a hit left in a link FIFO across a BCR (serious) | hits, markers and triggers carry a BCR count | bench runs `bcr_hits`, `bcr_pending`, `bcr_trigger_early` |
| a transport word kept through a BIST (serious) | transport words dropped when an event ends | bench run `bist_event` |
| triggers held through four or more BCRs (serious) | a trigger three BCR counts behind is discarded and reported in the next header | bench runs `bcr_wait_orbits`, `bcr_wait_close`, `bcr_backlog`, builder unit test |
| `bist_mode` without a synchronizer (serious) | every core user takes the synchronized copy | `tests/crossings` |
| a LINK_ENABLE write at the start of an event | one set of enables taken at the pop | bench run `enable_write` |
| a late hit written into a later event | as the BIST transport fault | bench run `late_hit` |
| a word of zeros on the lanes after a core reset | the output crossing's entries and pointer copies kept through a core reset | output unit reset test |
| the SRAM wrappers' BIST_EN assertion at a core reset | assertion off while the collar's reset is low | BIST reset unit test |
| single flops that start a command or an access | triplicated | `upset_control`, `upset_action` |
| a command captured while a core reset clears it | fields staged and sent three bunch cycles later | command path reset test |

The bench runs beyond the twelve of `design.json` are run by `make ci` and counted for coverage and
mutants.

Open, with figures in `signoff/pending`:

- No sign-off run has judged a layout of this RTL. repairs-6 (`641accc`) built it again from
  synthesis, since the build folder of repairs-5 did not survive a change of machine, and repeated
  repairs-5 exactly up to the routed database: global routing without overflow at -0.263 ns on 9
  endpoints, zero markers after 28 iterations of detailed routing, zero antenna nets, and on the
  extracted wires setup -1.43 ns (TNS -109.0 ns), hold -0.16 ns and 59 slew and capacitance
  violations. Its ECO stage read -1.45 ns (TNS -108.8 ns) after its first round and -0.98 ns (TNS
  -47.4 ns) after its second, and was stopped there, before round 3, where the stage now marks the cell that stopped
  repairs-5's pin swaps (ODB-0372) and routes afresh the nets that leftover markers name. repairs-5's
  ECO stage had ended at -0.965 ns (TNS -51.8 ns) with 6 markers, so no layout of this RTL has yet
  reached release-1's -0.703 ns. `make signoff` gives the timing, power, DRC and LVS figures of the
  RTL as it stands.
- Setup. release-1 misses setup in `func` and `bist` at slow by 0.703 ns on 90 endpoints. Every
  endpoint below -0.3 ns is a clock gate enable launched by registers clocked 0.8 to 2.2 ns after
  their gate, the depth of the gate's subtree, which the tree stage cannot give back inside its
  balance window (gate-1 to gate-4, `runs/clock_trees.rst`). The ECO stage's rounds on extracted wires
  close part of what is left per round. The stages before routing estimate wires with the platform's
  layer values, while the sign-off times slow on 1.12 times the extracted capacitance: on repairs-6's
  global-route database that factor alone moves setup from -0.41 to -0.81 ns (rc-scale in
  `runs/routing.rst`), so those stages repair to a target that the sign-off does not use. A flow that
  scales the estimate as the sign-off does has not been run. The same timing view of release-1 leaves
  13 slew pins and 1 capacitance pin over their limits at slow.
- Clock slew at typical (269.8 ps on 7 pins, limit 150 ps), behind balancing buffers placed far from
  their sinks. Gathering the far sinks (slew-2, slew-3 on the branch `clock-slew`) raised the bunch
  insertion toward its limit, so it is not in the flow.
- The lane window misses by 0.089 ns at slow. Its launch runs through the bunch tree as data, so the
  5% derate falls on about 7.4 ns of tree, mux and pad without common-path credit, against 0.75 ns
  left after the setup uncertainty (design review R12).
- Power. Idle and partial miss their ratios (25.1% and 52.6% on release-1; the specification's
  budget for the repaired RTL predicts 20.9% and 46.5%, against 18.7% and 45.1% before). A trial that moved 23
  core unit gates into an array at the hub of the core tree read 17.9% and 46.5% at the tree stage
  against route-18's 22.0% and 49.6% (estimates, `runs/power.rst`). It is not in the flow: its moved
  enables are likely to miss setup after routing (design review H1). What is left at idle with it is
  the ungated registers (0.82 mW), the bunch tree above its gates (0.80 mW) and the core tree above
  the gates (0.83 mW). Partial also pays for the event builder's gates, which stay open while an
  event waits for its links.
- Mutants. With the runs beyond `design.json` the draw over all modules catches 26 of 30 and the
  control draw 14 of 20, both at their bars. The run `bcr_flush_end` ends a BIST flush as the third
  BCR discards the queue head, and catches the count comparison of a channel's flush point. The upset
  run of a second extra bench drops one clock edge of each copy of the queue's written flag in turn
  and holds every record's lane burst to the cycle, which catches a vote term of that flag. That bench
  binds into the clock gate cells and so reaches inside the chip, and a release counts only the bench
  of `design.json`, which catches 25 of 30 and 13 of 20, so both draws stay open at a release. No
  short run shows the survivors at the ports. Four of them only hold a gate open or wake a unit
  sooner, one needs a counter above 65,535, one a read of the SPI word before it is loaded, one acts
  only with `test_mode` high, and the dropped-trigger counter's enable adds an increment that is 0
  whenever the enable is off. The flush term of the output crossing's lane side moves only the point
  at which a core reset cuts a record, which the specification leaves free, and a group select's busy
  term acts only on a count that an upset leaves and the next event clears (`runs/mutants.rst`).
- The top layer item of the command counts the bond-pad ports (a 'tool:' row).
- The record check of the release run compared release-1 with `runs/signoff.csv` of signoff-1, since
  the `make signoff` run that records release-1 ran beside it. The lock check was not applicable in
  the release clone, which has no locked folder beside it.
