Runs of roc_chip
================

Each row is one run of the flow at the commit named. Slack is at the slow corner with the placement
parasitics estimate unless the row says otherwise. Pictures and short report excerpts of the runs that
decided something are in the records listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - place-1
     - ``06944aa``
     - detailed placement
     - -6.43 (``clk_core``)
     - -2717.9 (all groups)
     - not repaired
     - not routed
     - not routed
     - 1.07
   * - place-2
     - ``f5bc3cb``
     - detailed placement
     - -4.02 (``clk_core``)
     - not recorded
     - -0.54
     - not routed
     - not routed
     - 1.07
   * - place-3
     - ``ada0ecb``
     - detailed placement, setup repair
     - -1.67 (``clk_core``)
     - -188.8 (all groups)
     - not repaired
     - not routed
     - not routed
     - 1.07
   * - place-4
     - ``0a6e2a4``
     - detailed placement, setup repair
     - -1.15 (``clk_core``); ``clk_bunch`` +4.35, ``clk_spi`` +0.14, asynchronous +0.13
     - -54.3 (all groups)
     - not repaired
     - not routed
     - not routed
     - 1.07
   * - place-5
     - ``6b02519``
     - detailed placement, setup repair
     - +0.03 (``clk_core``); ``clk_bunch`` +4.30, ``clk_spi`` +0.60
     - 0.0 (all groups)
     - not repaired
     - not routed
     - not routed
     - 1.07
   * - cts-1
     - ``3e45566``
     - clock trees, setup and hold repair
     - -0.33 (propagated clocks)
     - -4.5
     - +0.08 (1,856 hold buffers)
     - not routed
     - not routed
     - see the record
   * - route-1
     - ``3e45566``
     - global routing; detailed routing stopped after 10 iterations
     - -0.74 (global-route parasitics)
     - -67.4
     - +0.05
     - 0
     - 841 router markers
     - see the record
   * - route-2
     - ``1d06903``
     - placement, balanced trees, global routing stopped on overflow
     - -0.90 after the tree
     - -11.5 after the tree
     - +0.03 after the tree
     - 5 gcells
     - not routed
     - see the record

   * - route-3
     - ``8d57e61`` to ``d2e974e``
     - placement, trees, global routing, detailed routing bounded at seven iterations, final
       database and finished GDS (release run of the frozen RTL, judged by signoff-1)
     - -0.06 placed; 0.00 after the tree; -9.27 at sign-off (extracted, without the ECO)
     - -0.21 placed; 0.00 after the tree
     - +0.05 after the tree (1,199 hold buffers); -0.75 at sign-off
     - 1 gcell, let through
     - 1,679 router markers after 7 iterations
     - see the record
   * - route-4
     - ``ad1432a``
     - placement, trees, global routing stopped after 45 rounds
     - met after the tree
     - 0.00 after the tree
     - +0.07 after the tree (1,266 hold buffers)
     - 877 gcell edges
     - not routed
     - see the record
   * - route-5
     - ``2109baf``
     - placement, trees, global routing stopped after 15 rounds
     - -0.37 after the tree
     - not recorded
     - not recorded
     - 6,708 gcell edges
     - not routed
     - see the record
   * - route-6
     - ``b2e26f5``
     - placement, trees, global routing stopped after 15 rounds
     - -0.87 after the tree
     - -14.8 after the tree
     - +0.03 after the tree
     - 5,869 gcell edges
     - not routed
     - see the record
   * - route-7
     - ``766f405`` with one line changed
     - placement, trees, global routing stopped after 25 rounds
     - met after the tree
     - not recorded
     - +0.06 after the tree
     - 1,438 gcell edges
     - not routed
     - see the record
   * - route-8
     - ``a47f88c``
     - placement with cells spread in their fences, trees, global routing with repair, detailed
       routing with antenna repair (frozen RTL)
     - -0.06 placed; +0.03 after the tree; -0.27 at global routing (its parasitics)
     - -0.16 placed; -1.4 at global routing
     - +0.05 after the tree; -0.67 at global routing (scan inputs of the output buffers' read data)
     - 0
     - 0 router markers after 40 iterations
     - see the record
   * - route-10
     - ``1da432c`` and ``e6a5377``
     - synthesis of the unit-gate RTL, placement, new tree stage, global routing stopped in its
       29th round
     - +0.05 after the tree
     - not recorded
     - +0.01 after the tree
     - 4,989 gcell edges after 25 rounds
     - not routed
     - see the record
   * - route-11
     - ``a995f41``
     - synthesis, placement, tree stage, global routing stopped after 15 rounds
     - +0.041 after the tree
     - 0.00 after the tree
     - +0.05 after the tree
     - 3,392 gcells after 15 rounds
     - not routed
     - see the record
   * - route-12
     - ``c32f004``
     - placement (queue mirrored into the band), tree stage, global routing stopped after 10 rounds
     - +0.030 after the tree
     - 0.00 after the tree
     - +0.04 after the tree
     - 7,078 gcells after 10 rounds
     - not routed
     - see the record
   * - route-13
     - branch trial on ``a995f41``
     - soft blockage below the lower output buffer; placement, tree stage, global routing stopped
       after 15 rounds
     - -0.126 after the tree
     - not recorded
     - +0.07 after the tree
     - 5,088 gcells after 15 rounds (3,894 after 10)
     - not routed
     - see the record
   * - route-14
     - branch trial on ``a995f41``
     - route-13 with a target density of 0.68; placement, tree stage, stopped before global routing
     - -6.241 after the tree (repair did not settle)
     - not recorded
     - +0.04 after the tree
     - not routed
     - not routed
     - see the record
   * - route-15
     - branch trial on ``a995f41``
     - route-11's tree stage, global routing with the Metal2 adjustment at 0.3, stopped in its 30th round
     - +0.041 after the tree (route-11)
     - 0.00 after the tree (route-11)
     - +0.05 after the tree (route-11)
     - 2,665 gcells after 30 rounds (1,291 after 15)
     - not routed
     - see the record
   * - route-16
     - ``7b03a89``
     - detailed routing; output buffers in the east corners
     - -0.023 (``spi_miso``, global-route parasitics)
     - -0.1 (all groups)
     - -0.004
     - none after 9 rounds
     - 0 router markers after 12 iterations, 0 antenna nets after three repair rounds
     - see the record
   * - signoff-1
     - ``52b6ca5``
     - sign-off command with every check in every mode, and the own checks, on route-3's filled GDS
     - -9.27 (func, slow)
     - see the record
     - -0.75 (func, slow); -5.18 (shift, slow)
     - 1 gcell (route-3)
     - 293 DRC markers and 2 density misses; 94 LVS shorts
     - 1.12 standard cells (final database)
   * - signoff-2
     - ``7b03a89``
     - ``make signoff`` on route-16's build: own checks and the sign-off command in every mode
     - -4.315 (func, slow); recovery -3.412
     - -456.3 (func setup, slow)
     - met in func; -1.816 (shift, slow), -0.755 (shift, fast)
     - none (route-16)
     - see the record
     - see the record
   * - eco-2
     - ``05b5b2a`` (ECO stage; trials 1 to 3 ran earlier versions of its legalization fallback); route-16's database up to routing
     - reworked ECO stage on route-16's routed database, two rounds; four trials, see the record
     - -2.55 after round 1, extracted; -0.202 in round 2's own view of that extraction
     - -548.1 after round 1 (all groups)
     - -0.16 after round 1; -0.015 in round 2's own view
     - none (route-16)
     - round 1: 0 router markers after 8 iterations, 20 antenna nets; round 2 with every cell
       free: 0 markers after 10 iterations (third trial), antenna repair then running
     - see the record
   * - route-17
     - ``53a2a57`` (``6fd68e0`` changes no stage input)
     - every stage from synthesis to the final database on eight threads, ECO stage included
     - -0.023 (``spi_miso``, global-route parasitics); -1.586 on extracted wires before the ECO
       stage, -0.444 after it
     - -128.3 before the ECO stage, -0.7 after it (extracted)
     - -0.12 before the ECO stage, +0.03 after it (extracted)
     - none
     - 0 router markers after 15 iterations, 0 antenna nets after two repair rounds; ECO stage 0
       markers in both rounds, 2 antenna nets left
     - see the record
   * - route-18
     - ``35bb43a``
     - every stage from synthesis on twelve threads; stopped in the ECO stage's antenna round
       (DRT-0352), no final database
     - -1.56 on extracted wires before the ECO stage; -0.119 after round 2's repair (its own view)
     - -30.5 before the ECO stage
     - -0.15 before the ECO stage, +0.080 after round 2's repair (its own view)
     - none
     - 0 router markers after 17 iterations, 0 antenna nets after three repair rounds; ECO stage 0
       markers in both rounds, 38 antenna nets when it stopped
     - see the record
   * - hoist-1
     - ``4bf7414``
     - tree stage alone on the placement of route-18 (``35bb43a``), one thread; 12 core unit gates
       in the array at the hub
     - +0.014 (``clk_core``)
     - 0.00
     - +0.06 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - 1.15 (tree stage)
   * - hoist-2
     - ``fb20d98``
     - tree stage alone on the placement of route-18 (``35bb43a``), one thread; 23 core unit gates
       in the array at the hub
     - +0.053 (``clk_core``)
     - 0.00
     - +0.06 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - 1.15 (tree stage)
   * - hoist-3
     - ``4bca480``
     - tree stage alone on the placement of route-18 (``35bb43a``), one thread; 23 core unit gates
       in the array at the hub
     - +0.033 (``clk_core``)
     - 0.00
     - +0.07 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - 1.15 (tree stage)
   * - hoist-4
     - ``c5494f9`` (taken back in ``ed6318b``)
     - tree stage alone on the placement of route-18 (``35bb43a``), one thread; trial of a rule for
       the balancing moves
     - +0.052 (``clk_core``)
     - 0.00
     - +0.06 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - 1.15 (tree stage)

   * - gate-1
     - ``07ad853``
     - tree stage alone on the placement of route-18 (``35bb43a``), two threads; the unchanged stage
     - +0.023 (``clk_core``); -0.98 before repair
     - 0.00; -23.97 before repair
     - +0.06 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - not measured
   * - gate-2
     - ``d071eb6`` (taken back in ``9ba2362``)
     - tree stage alone on the placement of route-18, one thread; delay ahead of gates with short
       enables
     - +0.012 (``clk_core``); -0.94 before repair
     - 0.00; -27.71 before repair
     - +0.06 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - not measured
   * - gate-3
     - ``f39e548``
     - tree stage alone on the placement of route-18, one thread; the unchanged stage with the list
       of short gate enables, every figure as gate-1
     - +0.023 (``clk_core``); -0.98 before repair
     - 0.00; -23.97 before repair
     - +0.06 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - not measured
   * - gate-4
     - ``c285259`` (taken back in ``62a9839``)
     - tree stage alone on the placement of route-18, two threads; launchers of short enables aimed
       at the foot of the balancing window
     - +0.060 (``clk_core``); -0.98 before repair
     - 0.00; -29.52 before repair
     - +0.06 (flow's SRAM hold margin included)
     - not routed
     - not routed
     - not measured

   * - eco-5
     - ``94ec918``
     - ECO stage, final database and finished GDS on a copy of route-18's routed database, twelve
       threads; judged by the sign-off command in groups
     - -1.000 (``func``, slow, the command's extraction); -0.422 in the stage's own nominal extraction
     - -79.3 (``func``, slow)
     - +0.036 (fast), met in every mode and corner
     - none
     - 0 router markers in both ECO rounds and three antenna rounds; 0 antenna nets
     - 1.18 (sign-off placement figure)
   * - release-1
     - ``25efafe`` (release branch)
     - the whole flow from a clean clone to the finished GDS and hand-off views, twelve threads
     - -0.703 (``func``, slow, the ECO stage's extraction); -0.70 in the hand-off check's flat timing
     - -13.9 (``func``, slow)
     - +0.01 (slow, the ECO stage's extraction)
     - none
     - 0 router markers after the ECO stage's last round; 0 antenna nets; 0 DRC markers and LVS
       clean in ``signoff run --release``
     - 1.18 (sign-off placement figure)
   * - repairs-1
     - ``90b0e2e``
     - the repaired RTL before the review's findings K1 to K9, synthesis to detailed routing, eight
       threads (six for routing)
     - +0.052 (global-route parasitics, after the stage's repair; -0.878 before it)
     - 0.0 after repair
     - met within the repair's margin at global routing
     - none (Metal2 28.0%, Metal3 27.3%)
     - 0 router markers after 17 iterations; 0 antenna nets after three antenna rounds
     - 1.26 (standard cells with taps, routed database); 64,525 synthesized cells
   * - repairs-2
     - ``fe95a52``
     - the repaired RTL with the review's fixes, synthesis to global routing on six threads and detailed routing on ten, stopped; its first
       start at ``af53090`` stopped at the tree stage (DPL-0017 in a one-bit synchronizer's fence)
     - -0.436 (global-route parasitics, 23 endpoints, a channel's expiry gate enable)
     - -16.6
     - +0.066 after the stage's hold repair
     - none (Metal2 29.4%, Metal3 29.1%)
     - detailed routing stopped after 16 iterations at 10 markers
     - 1.31 (standard cells with taps, global-route database); 68,287 synthesized cells
   * - repairs-3
     - ``70ebe0c``
     - repairs-2's global-route database in the build folder of ``70ebe0c`` (every stage's inputs
       unchanged), detailed routing on twelve threads; its ECO stage was stopped in the first round's
       routing at 193 markers
     - -2.10 (routed database, extracted, slow, before the ECO stage)
     - -273.0
     - -0.18 (slow, before the ECO stage)
     - none
     - 0 router markers after 42 iterations; 0 antenna nets after four antenna rounds
     - 1.31 (as repairs-2)
   * - repairs-4
     - ``bceabae`` (ECO stage ``20ee1a6``)
     - the RTL with every repair including K7's mend, synthesis to detailed routing on twelve
       threads, then the ECO stage
     - -3.77 (routed database, extracted, slow, before the ECO stage); -1.181 at global-route
       parasitics after that stage's repair (15 endpoints, channel 2's expiry gate enable)
     - -480.2
     - -0.21 (fast, before the ECO stage)
     - none (Metal2 29.45%, Metal3 29.72%)
     - 0 router markers after 26 iterations; 0 antenna nets after three antenna rounds
     - not read; 68,495 synthesized cells
   * - repairs-5
     - ``1cda4dd``
     - the RTL with the discard of triggers three BCR counts behind, synthesis to detailed routing on
       twelve threads, with the global-route repair to a 1.0 ns transition limit
     - -1.43 (routed database, extracted, slow, before the ECO stage); -0.263 at global-route
       parasitics after that stage's repair (9 endpoints); -0.011 after the tree stage's repair
     - -109.0 (extracted); -1.4 (global route)
     - -0.16 (before the ECO stage); met after 168 hold buffers at global route
     - none (Metal2 29.49%, Metal3 29.34%)
     - 0 router markers after 28 iterations; 0 antenna nets after three antenna rounds; 6 markers
       after the ECO stage (setup -0.965 ns, TNS -51.8 ns, hold -0.02 ns, extracted)
     - not read; 68,238 synthesized cells
   * - repairs-6
     - ``641accc``
     - repairs-5 built again from synthesis (its build folder was lost with its machine), synthesis to
       detailed routing on twelve threads, then the ECO stage on fourteen
     - -1.43 (routed database, extracted, slow, before the ECO stage); -0.263 at global-route
       parasitics after that stage's repair (9 endpoints); -0.011 after the tree stage's repair
     - -109.0 (extracted); -1.4 (global route)
     - -0.16 (before the ECO stage); met after 168 hold buffers at global route
     - none (Metal2 29.49%, Metal3 29.34%)
     - 0 router markers after 28 iterations; 0 antenna nets after three antenna rounds; ECO stage stopped after round 2 (-0.98 ns, TNS -47.4 ns, hold -0.02 ns, extracted, 12 markers); no final database
     - not read; 68,238 synthesized cells

Records
-------

* ``first_synthesis.rst``: cell count, ``PREFETCH_DEPTH`` and the power budget at first synthesis.
* ``placement.rst``: placed timing, its causes and fixes.
* ``clock_trees.rst``: the clock trees, their balancing and the timing after them (cts-1 to cts-4),
  the calibration of the clock wire estimate against extraction, and the clock gate enables against
  the balancing stages (gate-1 to gate-4).
* ``routing.rst``: global and detailed routing of route-1 to route-18, eco-5 and repairs-1 to -6, the trials grt-slew and rc-scale, the packed fences that held
  detailed routing until route-8, the ECO stage's DRT-1010 and its incremental routing, and the
  reworked ECO stage (eco-2) with its trials on route-16.
* ``power.rst``: signoff-1's power by cell class, clock and unit for the three workloads, route-16's
  estimate, and the core unit gates moved to the hub of the core tree at the tree stage (hoist-1 to
  hoist-4).
* ``signoff.rst``: signoff-1, the first sign-off run on a routed, filled GDS, with the own checks,
  and signoff-2 on route-16, the unit-gate RTL.
* ``mutants.rst``: the sign-off mutant draw, its survivors that hold clock gates open, the idle
  gate test that catches them outside the sign-off bench, and the copy strikes and the flush at the
  third BCR that brought both draws to their bars.

``roc_chip_placed.png`` is route-16 after its clock trees (``7b03a89``): pads in green, SRAMs in
purple, standard cells in blue and the fences of the triplicated copies in white and yellow. The
output buffers stand in the north-east and south-east corners, and the blocked slits between the
SRAMs show as thin purple bands.

``roc_chip_routed.png`` is release-1's finished GDS (``flow/scripts/gds_picture.py`` with the kit's
colour table): pads, seal ring, SRAMs, routing and metal fill.
