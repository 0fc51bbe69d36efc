First sign-off run of roc_chip
==============================

signoff-1 is the first run of the sign-off command with every check, in ``func``, ``shift`` and
``bist``, on a routed, filled GDS. It judges route-3 (the frozen RTL, placement and trees of
``8d57e61`` to ``621c8ac``) after detailed routing bounded at seven iterations
(``DETAILED_ROUTE_END_ITERATION=6``, no antenna repair after it), without the ECO stage, through
the flow's final stage, its GDS and ``flow/scripts/finish_gds.py`` (seal ring and fill). The
routing, the failed ECO attempts and the reasons for the bound are in ``routing.rst``. Detailed
routing ran at ``d2e974e``, and the finishing steps and ``scripts/signoff.sh`` at ``52b6ca5``,
outside the Makefile's stage stamps, so that the routing stage did not start again on the new
routing bound. The
database holds 1,679 router markers, and every check below reads that dirty routing.

Sign-off command
----------------

The verdict was SIGNOFF FAIL. The checks ended as follows (``build/signoff/roc_chip/report.json``;
the figures are also in ``signoff.csv``)::

    PASS  lock, design, size, bench, structure, placement, grid, crossings, equiv, coverage,
          parasitics, corners, exceptions, sdc, constrained, macros, gatesim, power, ir, rtl
    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   1 of 28 items passed
    FAIL  slack        38 of 60 items passed
    FAIL  clocks       17 of 21 items passed
    FAIL  routing      3 of 13 items passed
    OPEN  mutants      1 of 2 items passed
    FAIL  lvs          26 of 27 items passed
    FAIL  drc          3 of 10 items passed

The timing misses follow the router's crowded spots. Nets of a few tens of micrometres there carry
up to 0.95 pF of detoured wire (``expire_limit_local[10]`` in the third channel, 0.85 pF in the flow's
own extraction), and slews reach 6.9 ns at the slow corner::

    fail setup/func/slow_1p08V_125C: -9.2657 ns, u_read.hit_count[0] to hit_count[15]
    fail recovery/func/slow_1p08V_125C: -1.2542 ns, core reset synchronizer to u_payload copy 1
    fail hold/func/slow_1p08V_125C: -0.74628 ns, crossing_gray_bunch[5] to [6]; 124 of 19253 endpoints
    fail output_setup/func/slow_1p08V_125C: -0.15159 ns, bunch_clk to lane_data[1]; 4 of 11 endpoints
    fail hold/shift/slow_1p08V_125C: -5.1835 ns, scan_in[2] to a link FIFO's read data register
    fail slew/func/slow_1p08V_125C: 1374 pins over; worst 6.915 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 368 pins over; worst 952.1 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 29 pins over; worst 16 (at most 8), link clock buffers
    fail slew/func/typ_1p20V_25C: 780.63 ps (at most 150), a clock pin; 131 of 9054 pins over
    fail port_skew/shift/slow_1p08V_125C/clk_shift: 1.8777 ns (at most 1.5)

Input hold on ``link_data`` and ``trig_in`` (review finding R11) is inside the func-mode hold items.
Among the 24 worst hold paths at slow, ``link_data[3]`` and ``link_data[2]`` miss by 0.38 and
0.37 ns at their receivers' capture flops; at fast no input port is among the worst paths listed,
and the full per-port figures were not extracted. The lane window (R12) misses at slow by 0.15 ns on four of eleven
lane endpoints and at typical by 0.007 ns on one. The ECO stage, which would repair slew,
capacitance, fanout and hold on the routed wires, did not run on this database.

The routing check found the router's own markers again (391, 56, 31 and 2 spacing violations on
Metal2 to Metal5, 689, 143, 65 and 22 shorts) and 344 shorts in its trace, nearly all at the bunch
settings' fences. LVS found 94 shorts, the same ones seen from the netlist side. 318 nets break
an antenna rule (worst ratio 1,250 on Metal3, limit 200), since antenna repair was left out.

The top layer item lists 51 nets above Metal5. They are the chip's signal ports, whose pins are the
bond pads on TopMetal2; no signal or clock wire runs above Metal5. ``scripts/signal_layers.tcl``
checks exactly that and passes on this database.

DRC (the kit's decks, no waiver) found the router's spacing markers again (7 Metal2 width, 227
Metal2, 35 Metal3, 22 Metal4 and 2 Metal5 spacing), all at the router's crowded spots, and two
density misses: Metal2 covers 30.67% of the chip against a global minimum of 35%, and 25% is not
reached in the 800 um window at (2000, 1200) um. ``flow/scripts/finish_gds.py`` now fills Metal2 at
0.5 um from drawn metal and between boxes, with more box sizes, which raised its fill on this
database from 6.97% to 11.81% of the die (its own log); the kit's density deck was run once on that
GDS and read Metal2 at 35.51% with no density marker left (a margin of half a point), and sign-off
was not run again. The 775 recommended pad exit length markers (Pad.fR) lie where bond pads meet
their I/O cells, and sign-off does not count them.

Static IR drop passed: 0.23% on VDD and 0.21% on VSS, fed at the six supply pads of each rail.

Own checks
----------

``scripts/signoff.sh`` ran the project's own checks beside the command. Three failed on faults of
their own, which were fixed and run again on the same database:

* ``reset_x`` failed to build the RTL in Icarus, which does not let the pads' inout ports drive an
  output declared as a variable; it now builds a copy of the pad ring with net outputs.
* ``utilization`` was given the final database, where tree, repair and hold buffers and upsizing
  count as logic; its target stands at RTL freeze, and it now reads the floorplan.
* ``power`` stopped on the real variables in the activity file (``stoll``); it now drops them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - reset_x (RTL and final netlist, four-state)
     - pass (after the fix)
     - 800 samples over 5,000 ns, every control output known
   * - utilization (floorplan)
     - pass (after the fix)
     - 53.38%; 55.77% of the final database (57.24% with flow buffers)
   * - gated_flops
     - pass
     - 96.2% (8,705 of 9,052 flops)
   * - tmr_spacing
     - fail
     - flops and clock gates 16.32 um apart at least; 129 pairs of other cells (delay and tree
       buffers named inside a copy) closer than 15 um, worst 0.48 um
   * - bunch_clock
     - fail
     - slow: insertion 3.636 ns, skew 1.146 ns; fast: 2.002 ns, 0.906 ns (target 3.5 ns, 0.6 ns)
   * - power (after the fix)
     - fail
     - full 31.55 mW, partial 18.01 mW (57.1%), idle 12.20 mW (38.7%); clock nets 20.75 mW of the
       full load and 10.07 mW of idle
   * - signal_layers
     - pass (run after the sign-off run)
     - no wire above Metal5; 51 port shapes above it, all on bond pads
   * - scan_shift and its bad inputs
     - pass
     - 4 chains of 2,263 flops, 1010 and walking patterns, on ``6_final.v``
   * - bist_netlist and its bad input
     - pass
     - all 14 SRAMs pass March C- on ``6_final.v``

The bunch clock's skew on extracted wires (1.146 ns) is twice the tree stage's estimate (0.50 ns on
Metal4 resistance), and its earliest sinks are link FIFO clock pins. The clock nets take half of the
full-load standard-cell power and most of idle, which puts both ratios far above the synthesized
netlist's figures (20.2% and 43.0% without wires).

What was not run
----------------

The ECO stage, antenna repair after routing and the rest of detailed routing's iterations were left
out, so this run is a measure of route-3's database and not of what the flow can close. The
hand-off views were not written.

signoff-2: route-16, the unit-gate RTL
======================================

signoff-2 is ``make signoff`` on route-16's build (``7b03a89``): the unit-gate RTL with the output
buffers in the east corners, routed to zero markers and no antenna violation, through the ECO stage,
the final stage and ``flow/scripts/finish_gds.py``. Synthesis was taken over by content from a
clean-clone CI build of the same inputs, and every later stage ran from the Makefile's stamps on
eight threads. It is not a run from a clean checkout.

The project's own checks (``scripts/signoff.sh``) ended as follows::

    PASS reset_x
    PASS utilization: 53.43% (target 53% +- 1)
    PASS gated_flops: 97.0% of flops behind clock gates (target at least 90%)
    FAIL tmr_spacing: worst 0.00 um (u_core.g_channel[2].u_channel.g_link[3].u_link.u_write.g_pointer[*].u_copy, copies 0 and 1), 68 cell pairs closer than 15 um, 0 incomplete groups
    PASS bunch_clock slow: insertion 3.070 ns (at most 3.5), skew 0.566 ns (at most 0.6), 3401 sinks
    PASS bunch_clock fast: insertion 1.363 ns (at most 3.5), skew 0.303 ns (at most 0.6), 3401 sinks
    PASS signal_layers: no signal or clock wire above Metal5, and every port shape above it on a bond pad
    PASS lane_stages: the five output stages select on one net from the bunch_clk pad, each driving its own pad
    FAIL power partial: 11.6383 mW, 52.4% of full load 22.1946 mW (at most 40%)
    FAIL power idle: 5.4810 mW, 24.7% of full load 22.1946 mW (at most 15%)
    PASS scan: 4 chains, lengths 2263 2263 2263 2261, 13580 shift cycles
    PASS bist_netlist, bist_netlist_fails, scan_shift_fails

The bunch clock pass does not stand. The sign-off command's routing check finds 16 nets open, all of
them nets of the designed bunch trunk on its wide non-default wires (``clock_bunch_test_0/X on Metal1
at 361.370 1556.450 um does not reach clock_bunch_test_1/A``), its parasitics check finds 17 nets
without full parasitics in every corner, and its grid check finds 106 supply pins of the trunk's
buffers on no net. The extraction that ``scripts/bunch_clock.tcl`` read left those wires out, so the
trunk timed as if it had no wire. The script now checks that every net of the tree carries
parasitics, and on signoff-2's database it fails::

    FAIL bunch_clock: 30 nets of the tree have no or partial parasitics in .../6_final.spef, first clkbuf_0_clock_register_stage_63175_net/X

Lane stages pass on a final database for the first time, so the lane window's multicycles have their
proof. The triplication spacing misses on cells that the ECO stage added: its hold buffers are
placed without joining their copy's fence (``hold30462`` stands 0.00 um from a sibling copy's cell),
while flops and clock gates of sibling copies stay 16.32 um apart.

Both trunk faults have a cause in the flow. The trunk's 53 buffers are marked do-not-touch after
the tree builder, before anything joins them to the supply, and the database connects no pin of a
do-not-touch cell, so every later ``global_connect`` left their supply pins on no net (shown on
route-16's tree-stage database: ``global_connect`` leaves ``clock_bunch_trunk_lead_2/VDD`` on no net,
and connects it once the mark is cleared). ``flow/scripts/cts.tcl`` now joins them to the supply
before it marks them; no run has used it yet. The opens come from the ECO stage: the routing stage's
database holds ``clock_bunch_test_0_net`` whole, with Metal2 from 1648.8 to 1734.18 um at x 361.92 um,
and after the ECO stage's router iterations that segment ends at 1663.2 um, 71 um short of its via to
Metal3. The ECO stage routes only the nets whose pins changed, but its router repairs markers on
every net nearby, and on the trunk's double-width wires it left 16 nets open.


eco-5 judged check by check
===========================

eco-5 is the ECO stage of ``94ec918`` on a copy of route-18's routed database, with ``make final`` and
``make finish-gds`` after it (``routing.rst``). The sign-off command judged it in four runs with
``--only``, each with its own output folder, so there is no verdict on the whole and nothing was
recorded in ``signoff.csv``. Left out were the checks that CI runs on every landing (lock, design,
bench, coverage, mutants) and gatesim, rtl, size, frozen, rebuilt, levels, faults and record.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - layout
     - placement, macros, grid, routing, antenna, structure, crossings, equiv, goals
     - all pass but routing's top layer item (the 'tool:' row) and goals, which needs the bench's
       throughput figure that ``--only`` left out
   * - timing
     - slack, clocks, electrical, parasitics, corners, sdc, constrained, exceptions
     - corners, sdc, constrained, exceptions and parasitics pass; slack, clocks and electrical below
   * - power
     - power, ir
     - pass: 34.07 mW on the full-load run (typical), drop 0.18% on ``VDD`` and 0.22% on ``VSS``
   * - decks
     - drc, lvs
     - lvs passes (27 of 28 items; the 28th asked to remove the pending opens row); drc finds 2
       markers, both ``M3Fil.h`` (2 h 58 min)

The command's timing figures, worst slack in ns (``bist`` equals ``func``)::

    setup func   slow -0.9998   typ +0.0237   fast +0.1336
    hold  func   slow +0.2048   typ +0.0967   fast +0.0363
    setup shift  slow +2.7858   typ +5.8268   fast +7.0806
    hold  shift  slow +0.2048   typ +0.0967   fast +0.0363
    fail setup/func/slow_1p08V_125C: -0.99977 ns (at least 0), u_core.g_channel[0].u_channel.expire_limit_local[15]$_DFF_PN0_/Q
      to u_core.g_channel[0].u_channel.g_link[1].u_link.u_read.g_pointer[0].u_copy/u_gate.u_cell/GATE; 327 of 29912 endpoints miss, by 79.31 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.090328 ns (at least 0), bunch_clk to lane_data[2]; 4 of 11 endpoints miss
    fail slew/func/slow_1p08V_125C: 12 pins over; worst _63168_/C 4.011 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 34 pins over; worst scan_lockup_1_1/Q 366.9 fF (at most 300)
    fail slew/func/typ_1p20V_25C (clocks): 286.64 ps (at most 150), 24 of 9056 pins over

Shift hold, which missed by 1.816 ns in signoff-2, is met at every corner with the scan flops' data
pins untimed in shift (``flow/sdc/shift.sdc``, proved by ``scripts/shift_data_pins.tcl``). Recovery,
removal and hold are met in every mode. The setup, slew and capacitance misses share one cause: the
ECO stage timed its slow corner on the nominal extraction, which the command scales by 1.12 for that
corner, so the stage saw -0.42 ns and none of the 34 capacitance misses (``routing.rst``, eco-5).

The project's own checks on eco-5, each run through its ``make`` target::

    PASS tmr_spacing: worst 16.32 um (u_core.u_bist.u_address.g_copy[*].u_copy, copies 0 and 1), 0 cell pairs closer than 15 um, 0 incomplete groups
    PASS bunch_clock slow: insertion 3.146 ns (at most 3.5), skew 0.384 ns (at most 0.6), 3401 sinks
    PASS bunch_clock fast: insertion 1.449 ns (at most 3.5), skew 0.264 ns (at most 0.6), 3401 sinks
    PASS lane_stages: the five output stages select on one net from the bunch_clk pad, each driving its own pad
    PASS signal_layers: no signal or clock wire above Metal5, and every port shape above it on a bond pad
    PASS gated_flops: 97.0% of flops behind clock gates (target at least 90%)
    PASS reset_x 6_final: 800 samples over 5000 ns, every control output known
    FAIL power partial: 11.6249 mW, 52.5% of full load 22.1498 mW (at most 40%)
    FAIL power idle: 5.5245 mW, 24.9% of full load 22.1498 mW (at most 15%)
    PASS scan: 4 chains, lengths 2263 2263 2263 2261, 13580 shift cycles
    PASS bist: all 14 SRAMs pass March C- on 6_final.v
    handoff_check: every view read

    PASS utilization: 53.43% (target 53% +- 1), on route-18's floorplan
    PASS shift_data_pins: every one of 9050 named data pins belongs to a mux-scan flop whose scan enable is 1 in shift

The negative cases of the own checks (``make check-own-negative`` and the ``-fails`` targets) were not
run on eco-5.

The kit's decks found two kinds of marker on eco-5's GDS, and the drc check counts only the first. The density deck
found Metal3 at 24.77% and 24.90% in the 800 um windows at (1600, 1200) and (2000, 1200) um
(``M3Fil.h``, minimum 25%), with Metal4 at 26.1% there. The fill now keeps 0.65 um from drawn metal
and 1.6 um between boxes on Metal3 to Metal5 (``4946e24``), and a window probe that reads the deck's
own figures on the old fill gives 26.9%, 28.3% and 34.0% on eco-5's database with it. The main deck
found 775 markers of the recommended pad exit length (``Pad.fR_M2`` 416, ``Pad.fR_TM2`` 91 and 67
each on Metal3, Metal4, Metal5 and TopMetal1), 4 um strips such as (368, 143) to (438, 147) um between
the bond pads and their I/O cells, where the kit recommends 7 um. The check leaves them out as markers inside black boxes, where a bond
pad meets its I/O cell::

    OPEN  drc          3 of 4 items passed, 10661 s
            fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            note: not counted: 775 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)


release-1: the release build
============================

release-1 is ``make signoff`` on a clean clone of the release commit, ``25efafe`` on the release
branch (``5da77d1`` with the ECO stage's retry of ``693718c``), on twelve threads for the flow. It
ran synthesis to detailed routing from an empty build folder, and the ECO stage twice: the first
stopped in round 3 on RSZ-0074, and the second, after the retry was added, ended at -0.703 ns
(TNS -13.9 ns) by its own extraction (``routing.rst``, release-1). The final database, the finished
GDS, the hand-off views, the routed picture and the pinout were written from that database by
``make finish-gds``, ``make handoff``, ``make routed-picture`` and ``make pinout``.

.. image:: roc_chip_routed.png
   :width: 350

The finished GDS of release-1: pads and seal ring, the twelve link FIFOs in two columns on the west,
the two output buffers on the east, and the metal fill over the core.

``make handoff-check`` read every view (KLayout for the GDS, OpenROAD for the rest). Its flat timing
of the netlist with each corner's parasitics and each mode's constraints gave::

    func  slow  setup WNS -0.70 ns (TNS -14.37 ns), hold met
    bist  slow  setup WNS -0.70 ns (TNS -13.30 ns), hold met
    every other mode and corner: setup and hold met
    handoff_check: every view read

The sign-off runs on this build, ``make signoff`` (with ``--record``) and ``signoff run --release``
beside it, started at 16:32 UTC in the same clone, on six threads each.

The release verdict
-------------------

``signoff run signoff/roc_chip.toml --release`` ended after 77 minutes::

    SIGNOFF FAIL roc_chip (not signed off): 22 passed; failed: mutants, routing, drc, slack, clocks,
      electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result in release-1
   * - slack
     - ``func`` and ``bist`` setup -0.703 ns at slow (90 of 29,902 endpoints in ``func``, all clock gate
       enables below -0.3 ns), +0.025 ns at typical, +0.134 ns at fast; lane window -0.089 ns at slow
       on 4 of 11 lane endpoints; hold met everywhere (worst +0.079 ns at fast); shift setup +2.83 ns
   * - clocks
     - clock slew at typical 269.8 ps on 7 of 9,056 pins (limit 150 ps)
   * - electrical
     - 13 slew pins (worst 3.506 ns against 2.507 ns) and 1 capacitance pin (305.6 fF against 300 fF)
       at slow, none at typical or fast
   * - routing
     - every item passes but ``top_layer``, which counts the 51 signal ports on their bond pads
       (a 'tool:' row)
   * - drc
     - 0 markers on the kit's main deck and its density rules (591 rules); the one failing item asks
       to remove the pending row of signoff-1's density misses, which the denser fill of ``4946e24``
       mended. A release of over 10,000 cells leaves out the kit's extra rules, which the ``make
       signoff`` run applies
   * - lvs
     - clean: 272,117 instances, 71,777 nets and 55 ports compared, no open or short
   * - mutants
     - 24 of 30 caught (80%, bar 85%), control logic 75% (bar 70%); survivors 11, 18, 23, 27 and 31
       as in ``mutants.rst``
   * - record
     - fails against the committed ``signoff.csv`` of signoff-1 (setup -9.27 ns there, -0.70 ns here),
       since the ``make signoff`` run that records this build ran beside it
   * - lock
     - not applicable in this clone, which has no locked folder beside it; ``signoff run --only lock``
       passes on the same limits file in the working repository
   * - power, ir
     - pass: 34.13 mW on the full-load run at typical (SRAMs and pads included), drop 0.17% on
       ``VDD`` and 0.22% on ``VSS``
   * - every other check
     - pass: design, bench (17 of 17), coverage (lines 98.8%, branches 97.9%), gatesim, size (60,306
       cells synthesized), equiv, rtl, structure, crossings, placement, macros, grid, antenna,
       parasitics, corners, sdc, constrained, exceptions, goals (999 words per 1000 cycles, die area)

The project's own checks, run by ``make signoff`` on the same database::

    PASS reset_x 6_final: 800 samples over 5000 ns, every control output known
    PASS utilization: 53.43% (target 53% +- 1)
    PASS gated_flops: 97.0% of flops behind clock gates (target at least 90%)
    PASS tmr_spacing: worst 16.32 um (u_core.u_bist.u_address.g_copy[*].u_copy, copies 0 and 1), 0 cell pairs closer than 15 um, 0 incomplete groups
    PASS bunch_clock slow: insertion 3.182 ns (at most 3.5), skew 0.415 ns (at most 0.6), 3401 sinks
    PASS bunch_clock fast: insertion 1.446 ns (at most 3.5), skew 0.255 ns (at most 0.6), 3401 sinks
    PASS signal_layers: no signal or clock wire above Metal5, and every port shape above it on a bond pad
    PASS lane_stages: the five output stages select on one net from the bunch_clk pad, each driving its own pad
    PASS shift_data_pins: every one of 9050 named data pins belongs to a mux-scan flop whose scan enable is 1 in shift
    FAIL power partial: 11.6780 mW, 52.6% of full load 22.2166 mW (at most 40%)
    FAIL power idle: 5.5722 mW, 25.1% of full load 22.2166 mW (at most 15%)
    PASS scan: 4 chains, lengths 2263 2263 2263 2261, 13580 shift cycles on build/flow/results/ihp-sg13g2/roc_chip/base/6_final.v
    bist: PASS, all 14 SRAMs pass March C-, BIST_FAIL 0000
    PASS bist: all 14 SRAMs pass March C- on build/flow/results/ihp-sg13g2/roc_chip/base/6_final.v

The negative cases of the scan, BIST and shift data pin checks (``-fails``) passed in the same run.

When this record was written (18:20 UTC), the sign-off command of the ``make signoff`` run was still
in the kit's extra DRC rules, so its verdict and the figures that ``--record`` writes into
``signoff.csv`` are not recorded here, and ``signoff.csv`` still holds signoff-1's figures.
