Clock trees of roc_chip
=======================

The trees are built by ``flow/scripts/cts.tcl`` on the placement of place-5. Slack is from OpenSTA in
the flow with propagated clocks and placement parasitics at the slow corner. Insertion and skew of the
bunch tree are from ``scripts/bunch_clock.tcl``, which measures from the pad, at slow and fast,
without derates.

Trials before cts-1
-------------------

The stock stage gave up to 9 ns of setup violation after the tree. Trials on the placement of
``c855659`` showed four causes, each fixed before cts-1:

* The tree builder balances each gated net's subtree on its own. A unit gate above group gates put a
  second gate and tree between the root and the registers, so enables launched late met gates clocked
  early (up to 2.4 ns of skew). The group gates now hang from the root (``c855659``).
* With 100 um between buffers the trunks took 2.6 to 3 ns; strong buffers 300 um apart took 0.6 ns
  off (``flow/backend.mk``).
* The core test mux stood a millimetre from its pad, and the pad and the mux drove the wire to the
  first tree buffer with a slow edge. The mux now stands at its pad and a buf_16 drives each tree
  (``1ef9d6a``).
* About 1,600 tree buffers fell inside triplication fences, and legalizing them out moved logic up
  to 470 um (HPWL +15%). They now join the fence's group while it has room (HPWL +3%), and the 10 um
  slits between SRAMs are blocked (``b9c39d7``, ``3e45566``).

``spi_miso`` missed by 2.5 ns after the tree. It is now launched on the rising edge (review finding S9).

cts-1 and cts-2
---------------

cts-1 (``3e45566``) is the stage without balancing. cts-2 (``525c36f``) adds
``flow/scripts/clock_balance.tcl``, which splits the bare trunk wires with repeaters, hoists late clock
gates above their leaf buffers and puts delay chains ahead of the tree buffers of early branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-2
   * - Setup WNS / TNS before repair (ns)
     - -1.20 / -209
     - -0.47 / -31
   * - Setup WNS / TNS after repair and legalization (ns)
     - -0.33 / -4.5
     - -0.01 / -0.01
   * - Hold worst slack after repair (ns), hold buffers
     - +0.08, 1,856
     - +0.02, 1,604
   * - Bunch tree at slow: insertion, skew (ns)
     - 3.75, 1.93
     - 3.62, 0.41
   * - Bunch tree at fast: insertion, skew (ns)
     - 2.25, 1.16
     - 2.06, 0.47
   * - Core tree at slow: insertion, skew (ns), from the balancing step with 5% late derate
     - 3.97, 1.84 (trial on the same placement)
     - 3.93, 0.60
   * - Cells added by balancing
     - none
     - 297

Balancing brings the bunch skew inside 0.6 ns at both corners. The insertion stays 0.12 ns above
3.5 ns at slow, at the write clock pin of a link FIFO, because the receivers sit behind two gate levels (the link gate and the gates that synthesis
infers below it) and delay can only be added. The structural fix is to hang the receivers' inner
gates from the bunch root with the link's wake folded into their enables, which costs idle power.

Trials at the RTL freeze
------------------------

These trials ran on placements of the frozen RTL (``188f197`` and its flow fixes). Figures from the
balancing step carry the 5% late derate; figures from ``scripts/bunch_clock.tcl`` do not.

With no gate below another in the bunch tree, the tree stage of the freeze placement still put the
bunch insertion at 3.709 ns (balancing step, slow) and ``scripts/bunch_clock.tcl`` read 3.616 ns with
0.594 ns of skew at slow and 1.907 ns with 0.428 ns at fast. Tracing every sink showed why: only the
five output stages of the lanes, at the east edge, had no delay cell on their path. They came 12
levels and 3.27 ns after the pad, and the balancing step delayed every other sink toward them, by
1.3 to 1.7 ns on the receivers' paths::

    u_pad_bunch_clk/p2c                       297.8  1558.7  slow 0.131
    clock_balance_delay27997/X  dlygate4sd1  1544.8  1486.2  slow 0.964
    clock_balance_delay27998/X  dlygate4sd2  1801.1  1535.3  slow 1.963
    clock_balance_delay28306/X  dlygate4sd2  1837.1  1886.8  slow 3.290
    u_core.g_channel[1].u_channel.attention_q/CLK  1471.8  1490.7  slow 3.616

A trunk of five buf_16 from the pad to the 65 bunch loads east of the FIFOs was tried next. The
tree builder took the trunk's first buffer for a sink and hung it from a leaf of the main tree, 2.0 ns
after the pad (lanes at 5.33 ns). Hung from the root buffer instead, the lanes came at about 2.4 ns,
but the new main tree put a far read pointer synchronizer at 4.06 ns, so the trunk was dropped.

The platform estimates clock wires at 2.49 mohm/um, about four times Metal4's. With clock nets routed
on Metal4 and Metal5 and estimated there (``flow/scripts/cts.tcl``,
``flow/scripts/global_route_pre.tcl``), the balancing step put the bunch tree at 3.197 ns with
0.462 ns of skew at slow and 1.558 ns with 0.331 ns at fast (from 3.287 ns and 1.837 ns before
balancing).


Clock wire estimate against extraction
--------------------------------------

signoff-1 read the bunch tree of route-3 at 3.636 ns of insertion and 1.146 ns of skew on extracted
wires, where the tree stage's estimate on Metal4 had read 0.50 ns of skew. To choose the estimate
that the tree stage uses, each of the 3,400 bunch sinks of route-3's final database was timed from
the pad twice: with ``set_wire_rc -clock`` values and ``estimate_parasitics -placement``, and with
the sign-off's own parasitics of each corner (its ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``),
without derates and on the rising edge. The errors below are estimate less extraction, per sink:

.. list-table::
   :header-rows: 1

   * - Clock wire estimate (per um)
     - Slow: latest, skew (ns)
     - Slow: mean, RMS error (ns)
     - Fast: latest, skew (ns)
     - Fast: mean, RMS error (ns)
   * - Extracted (sign-off's parasitics)
     - 3.781, 1.201
     -
     - 1.921, 0.858
     -
   * - Platform clock value, 2.49 ohm, 0.145 fF
     - 3.429, 0.616
     - +0.173, 0.239
     - 1.828, 0.435
     - +0.307, 0.324
   * - Metal4, 0.63 ohm, 0.166 fF (route-3)
     - 3.039, 0.431
     - -0.131, 0.194
     - 1.435, 0.288
     - -0.037, 0.094
   * - Metal3, 1.54 ohm, 0.183 fF
     - 3.329, 0.508
     - +0.135, 0.206
     - 1.702, 0.365
     - +0.208, 0.229
   * - Slow 1.4 ohm, fast 0.8 ohm, 0.16 fF (chosen)
     - 3.204, 0.501
     - +0.002, 0.148
     - 1.464, 0.306
     - -0.016, 0.088

No single value fits both corners: the sign-off's slow parasitics carry the wire resistance at
125 C, and the per-corner values above (``set_wire_rc -clock -corner``) take the mean error to a
few picoseconds at both. The RMS error stays near 0.15 ns at slow whatever the value, and no
estimate reproduces the extracted skew. Its tail is a few nets that the router detoured through
the crowded builder band: the trigger's crossing counter (``crossing_gray_bunch``) comes 0.87 ns later
extracted than estimated, the bunch settings' valid copies 0.46 ns and the queue entries up to
0.44 ns, while 91% of the sinks lie within 0.3 ns. The calibrated estimate therefore judges the tree
itself; the margin that routing takes has to come from the routing of the trunk and of those
nets, and is seen only after global routing or extraction.

cts-3 and cts-4: designed bunch trunk
-------------------------------------

cts-3 and cts-4 run the tree stage on route-3's placement (``3_place.odb`` of the release run),
with the calibrated estimate above; cts-4 is ``3281425``, and cts-3 ran the same scripts but for the
two differences given below. The stage replaces the tree builder's own bunch tree and the delay
chains of ``flow/scripts/clock_balance.tcl``.

``flow/scripts/bunch_trunk.tcl`` finds the pad's core-side net, the FIFO macros that the bunch tree
reaches and the channels between their facing rows, and builds the trunk from them: a buffer at the
core's edge beside the pad, repeaters along the middle channel to a spine just east of the FIFO
columns, and from the spine a branch to each channel level. Each branch splits into a binary tree of
taps west along its channel (four taps) and east of the spine (two taps). Every path from the spine
to a tap has the same number of buffers (six, with five ahead of the spine at 450 um spacing), so that
the taps are balanced by topology. Each load of the pad moves to its nearest tap; on route-3's
placement 17 of the 18 taps took loads (3 to 53 each). The trunk's 49 buf_16 are marked
dont-touch and its nets carry a rule of double width and spacing (``clock_trunk``). The tree builder
then runs with ``-clk_nets`` on the tap nets, the core and SPI roots and every net behind their clock
gates (552 nets), so that it builds below the taps and leaves the trunk alone.

Below each tap, the registers that share a net with clock gates hang two buf_8 stages below it, so
that they are clocked about one gate delay after the gates and meet the registers behind them. The
same split applies at every gated net that also drives gates; at the core root it is left out,
since the root's 124 registers are spread over the chip. ``flow/scripts/clock_balance.tcl`` sizes
every tree buffer for its load (buf_4 to buf_16, 100 ps of output transition at typical), buffers
clock gates whose wire load exceeds 20 fF, and balances by moving branches only: clock gates of the
root's domain, then gates below them, then leaf buffers are hung from another net of their own
tree within reach, toward the middle arrival, and a pass that widens the skew is taken back. It adds
no delay cell.

The two runs below differ only in the balancing step: cts-4 adds a buffer for every eight loads of
the tree builder's nets that drove up to 16 (the kit's fanout limit is 8), and lets a moved clock
gate reach 250 um instead of 400 um, to shorten the wires to the gates' clock pins. Insertion and
skew are from ``scripts/bunch_clock.tcl``'s method on the stage's output with the calibrated
estimate (no derate); core figures are from the balancing step (5% late derate); slew is at
typical with the slow corner's clock wire values. route-3's column judges its own tree stage's
database the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (signoff-1 extracted)
     - route-3 (calibrated estimate)
     - cts-3
     - cts-4
   * - Bunch insertion, skew at slow (ns)
     - 3.636, 1.146
     - 3.204, 0.501
     - 3.399, 1.029
     - 3.552, 1.254
   * - Bunch insertion, skew at fast (ns)
     - 2.002, 0.906
     - 1.516, 0.359
     - 1.491, 0.480
     - 1.512, 0.528
   * - Core insertion, skew at slow, balancing step (ns)
     - not measured
     - 3.457, 0.585 (Metal4 estimate)
     - 4.135, 1.916
     - 4.244, 1.979
   * - Delay cells in the trees
     - 166 (72 bunch, 94 core)
     - 166 (72 bunch, 94 core)
     - 0
     - 0
   * - Clock buffers (bunch, core), area of tree cells (um2)
     - 1,175 and 1,868 (mostly buf_16); 54,220 and 86,275
     - 1,175 and 1,868 (mostly buf_16); 54,220 and 86,275
     - 1,180 and 1,842; 20,884 and 29,763
     - 1,204 and 1,876; 21,232 and 30,239
   * - Most loads on a clock net
     - 16
     - 16
     - 16
     - 8 (bunch), 10 (core)
   * - Clock pins over 150 ps at typical (bunch, core, SPI), worst
     - 131 of 9,054, 781 ps
     - 9, 17, 1; 453 ps
     - 66, 42, 1; 307 ps
     - 22, 30, 1; 285 ps
   * - Setup WNS, TNS after repair (ns); hold worst slack
     - -9.27 (routed)
     - +0.04, 0.00; +0.05
     - -0.27, -4.94; 0.00
     - -0.17, -1.39; +0.08
   * - Hold buffers
     - 1,199
     - 1,199
     - 1,228
     - 1,185
   * - ``scripts/tmr_spacing.tcl``: cell pairs closer than 15 um
     - 129 (final database)
     - not run
     - 0 (nearest flops 16.32 um)
     - 0 (nearest flops 16.32 um)

Every cell that the tree, the balancing and the repair add on a copy's nets joins that copy's fence
(``flow/scripts/fence_new_cells.tcl``; in cts-4, 671 cells after the tree, 209 after balancing and
160 during repair). ``scripts/tmr_spacing.tcl`` passes on the stage's output. A first trial of the
stage, before cells near a sibling's fence were made to join, left 15 pairs, from one setup repair
buffer named inside copy 0 of a read pointer and placed 5.7 um from copy 2.

The tree cells take 63% less area than route-3's (buf_4 where its tree used buf_16), and no delay
cell is left. The bunch skew misses its limit at slow in both runs, and cts-4's shorter reach for
the gates cost 0.23 ns of it against cts-3, while it halved the clock pins over 150 ps. The receivers' capture flops and the other
ungated registers now meet the gated registers at the median (2.94 ns against 2.96 ns in cts-3), but
the tails remain: in cts-3 the latest sinks are a read pointer synchronizer behind the link gate of
link 2 of channel 1 (in cts-4 its receiver), whose gate stands 200 um from its registers at the spine, so that the gate hangs from
a tap leaf and its registers come three stages after it (3.40 ns); the earliest are two bunch
settings synchronizer flops on a short register branch (2.37 ns). The core tree keeps about 2 ns of
skew: its root drives 124 registers spread over the chip beside 289 gates, and the registers
behind the gates come 0.8 ns after those on the root. Moving branches within reach took the bunch
skew from 1.47 to 1.09 ns (balancing step of cts-3) and the core's from 2.04 to 1.92 ns; a move that loaded its
new net often made another sink the latest, and the step took such passes back. Setup after repair
ends 0.27 ns (cts-3) and 0.17 ns (cts-4) short, where route-3's tree stage closed with its delay
chains. cts-4's worst path is a recovery check of the core reset, through a chain of placement
buffers, into a register clocked 0.2 ns earlier than the launching one.

Two gate levels
---------------

With the unit gates of the new RTL, the core root drives the unit gates and a few registers, and
each unit's gated net drives the copies' gates and the unit's own registers. The stage finds the
gates by their ``GCLK`` pin and walks through them, so it needs no name. Two steps line the levels
up: at every gated net that drives both gates and registers, the registers hang two buffer stages
below the net, a gate's delay after the gates beside them; and the balancing step moves the unit
gates first (the root's domain), then the gates inside each unit's subtree, then the leaf buffers,
each toward the middle arrival of the whole tree. A unit gate therefore sets the latency of its
subtree, and the copies' gates and registers below it are balanced within it. This was run only on
the present netlist, where the core root drives 289 gates and 7 gates sit below another gate.

Not run
-------

The trees were not routed. Global routing, its parasitics (``estimate_parasitics -global_routing``)
and extraction were not run on cts-3 or cts-4, so the margin that routing takes from the bunch tree
(up to 0.87 ns on route-3's detoured nets) is not known for them. The trunk's wide rule covers
Metal2 to Metal5; global routing still gives clock nets Metal2 to Metal5, so the trunk is not held
to Metal4 and Metal5.

cts-5 and cts-6: the unit-gate netlist
--------------------------------------

cts-5 and cts-6 run the tree stage on r10's placement (``3_place.odb`` of the netlist with unit gates,
after the pad driver fix ``e6a5377``). The column r10 is that run's own tree stage, which has the
scripts of cts-4. Every figure below is read from the stage's output with the calibrated estimate and
no derate. ``scripts/bunch_clock.tcl`` takes that estimate (1.4 ohm/um at slow, 0.8 ohm/um at fast,
0.16 fF/um) when it is run with ``BUNCH_WIRES=calibrated`` and no SPEF, and so reads cts-4 at
3.552 ns and 1.254 ns, as above. It gives the bunch insertion and skew. The core and SPI registers
are timed the same way from their ports, and slew is read at typical with the slow corner's clock
wire values on every load pin of every clock net (a wider count than cts-4's, which read 53 pins).
Setup and hold are the stage's own figures after repair.

On the new netlist r10's bunch tree read 3.544 ns of insertion with 1.211 ns of skew at slow, and its
core tree 1.918 ns of skew. Moving branches within reach cannot close the gap between a register on
a root or a tap and a register below one or two gates. r10's earliest core register was a
synchronizer of the queue's flush handshake (1.871 ns), and its latest the SPI response register of
the registers unit (3.789 ns). The balancing step (``flow/scripts/clock_balance.tcl``) now delays every
branch that ends more than a window before the latest sink of its tree by ``sg13g2_buf_2`` stages at
the branch's input. A branch is taken at the highest net at which it is early as a whole, so that one
stage moves a whole gated subtree, and early sinks that share a net with later loads go behind a
buffer of their own, eight at most. The windows are 0.40 ns for the bunch tree and 0.45 ns for the
core and SPI trees on the step's own figures (5% late derate). The step repeats until no branch is
early, ten rounds at most: in cts-6 it added 589 stages to the bunch tree in five rounds and 1,788
to the core tree in ten. The SPI tree is sized, split and balanced as well.

The other changes follow from r10's misses:

* The tree builder had split the five lane output stages over two leaves, which
  ``scripts/lane_stages.tcl`` fails. ``flow/scripts/cts.tcl`` now gives them one leaf buffer of their
  own, and the balancing step never splits a net of mux selects.
* The test clock muxes took the bunch clock from a bunch leaf. ``flow/scripts/bunch_trunk.tcl`` now
  feeds both from a branch of six ``sg13g2_buf_8`` that leaves the pad beside the trunk (2,632 um).
  In shift mode the SPI registers now come before the bunch tree's, while the core registers still
  come 1.4 to 2.3 ns after them, since the core tree itself takes 3.7 to 4.2 ns.
* The nets that clock only an SRAM are left to their gates, every SRAM clock pin of the core tree is
  moved from its leaf buffer to its gate's net, and the balancing step counts these pins 0.5 ns late.
  In cts-5 they still came with the registers, since their gates stayed where the tree builder had
  hung them, so cts-6 hangs each of these gates from the highest buffered net of its unit's subtree.
* Most of cts-5's 87 clock pins over 150 ps were loads 500 to 1,400 um from their driver on the core
  root's upper nets, or clock gates that the moves of the balancing step had loaded (up to 404 ps).
  cts-6 puts a ``sg13g2_buf_8`` every 450 um on each such wire of the core and SPI trees, and moves no
  branch onto a gate's net. A trial with ``sg13g2_buf_4`` every 400 um in all three trees took the
  bunch tree's latest sink from 3.63 to 3.74 ns on the step's figures and was stopped.
* Every clock net is split to eight loads once more after the balancing step.

Two parts of the stage come from a review of the input and SRAM hold margins, and both were kept.
Each of the 25 ``link_data`` and ``trig_in`` inputs gets two ``sg13g2_dlygate4sd3_1`` beside its pad
(about 1.2 ns at slow and 0.6 ns at fast in the kit's Liberty). They are sized from the 3.5 ns
insertion limit rather than from the estimate, which read route-3's bunch skew at 0.5 ns where
extraction read 1.1 ns. Setup on these inputs has ample room, since data arrive 13 ns after the pad
edge in a 25 ns period. Hold repair on the SRAMs' ``A_CLK`` and ``B_CLK`` inputs keeps 0.35 ns
of uncertainty instead of 0.05 ns, since route-3's SRAM inputs, repaired to 0.08 ns on this stage's
estimate, missed hold by up to 0.28 ns at slow and 0.17 ns at fast on extracted wires. The margin is
set in the stage after the flow's constraints and carries on in ``4_cts.sdc``, and sign-off's mode
constraints leave it out. In cts-6 it took 412 hold cells on SRAM input paths against r10's 222,
while the input delays took the receiver and trigger inputs' hold cells from 63 to 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - cts-5
     - cts-6
   * - Bunch insertion, skew at slow (ns)
     - 3.544, 1.211
     - 3.456, 0.385
     - 3.454, 0.380
   * - Bunch insertion, skew at fast (ns)
     - 1.708, 0.710
     - 1.657, 0.345
     - 1.644, 0.335
   * - Core registers at slow: latest, skew (ns)
     - 3.789, 1.918
     - 3.774, 0.447
     - 4.200, 0.519
   * - Core register skew at fast (ns)
     - 0.809
     - 0.190
     - 0.217
   * - Core SRAM clock pins at slow, against the register median (ns)
     - 2.941 to 3.411, 3.030
     - 3.368 to 3.579, 3.404
     - 3.808 to 3.907, 3.825
   * - SPI register skew at slow (ns)
     - 0.896
     - 0.356
     - 0.350
   * - Most loads on a clock net
     - 9
     - 8
     - 8
   * - Clock pins over 150 ps at typical (bunch, core, SPI), worst
     - 41, 74, 2; 474 ps
     - 14, 68, 5; 404 ps
     - 8, 9, 0; 158 ps
   * - Tree cells (bunch, core, SPI)
     - 1,219, 1,861, 27
     - 1,827, 3,237, 37
     - 1,812, 3,745, 54
   * - Of these, ungated (bunch, core)
     - 206, 29
     - 508, 203
     - 492, 301
   * - Area of tree cells (um2)
     - 49,495
     - 66,864
     - 73,532
   * - Delay cells in the trees
     - 0
     - 0
     - 0
   * - Setup WNS after repair (ns); hold worst slack (ns)
     - +0.051; +0.01
     - +0.052; +0.07
     - +0.041; +0.05
   * - Hold buffers (the repair's count; hold cells in the database)
     - 847; 1,386
     - 1,659; 1,497
     - 1,635; 1,450
   * - ``scripts/lane_stages.tcl``
     - fails (two leaves)
     - passes
     - passes
   * - ``scripts/tmr_spacing.tcl``
     - not run
     - passes (16.32 um)
     - passes (16.32 um)
   * - Shift mode at slow: bunch, SPI and core registers (ns)
     - 2.33 to 3.54, 3.37 to 4.26, 4.13 to 6.04
     - 3.07 to 3.46, 2.62 to 2.97, 4.53 to 4.98
     - 3.07 to 3.45, 2.80 to 3.15, 4.89 to 5.40

cts-6 meets the bunch limits at both corners, with 46 ps to spare on insertion at slow, and its core
skew closes setup and hold after repair. Three points stay open. The core SRAM clock pins come 0.29
to 0.39 ns ahead of the latest register but level with the median, not 0.5 ns ahead: the SRAM pins
set the core tree's latest effective arrival, and a window of 0.45 ns below it lets the registers
stop just after them. Seventeen clock pins read 150 to 158 ps, on ``sg13g2_buf_4`` nets of eight
loads spread over about 300 um and on two clock gates. The balancing stages added 24,000 um2 of tree
cells against r10 (mostly ``sg13g2_buf_2``), and 558 more tree cells run ungated, whose power was not
measured. The trees were not routed or extracted, and the shift-mode port-register skew of sign-off
was not run.

Clock gate enables against the balancing stages (gate-1 to gate-4)
-------------------------------------------------------------------

On route-18's routed chip the worst setup paths at slow end at ``GATE`` pins of ``sg13g2_slgcp_1``
clock gates, and the ECO stage leaves the entry gate of channel 2 at about -0.65 ns. The gate's enable
is checked at its own clock pin, while the registers that launch it are clocked at the foot of the
balancing window, so every enable path loses the latency from the gate's clock pin to those
registers. ``flow/scripts/gate_enables.tcl`` lists, after the tree, every gate whose worst enable has
less than 0.3 ns of setup slack: the slack, the clock arrival at the gate (capture, early derate) and
at the launching register (launch, late derate), their difference, and the balancing stages
(``clock_early_*``) and gates on the register's clock path below the point that it shares with the
gate's. The tree stage prints it before and after repair, and ``scripts/gate_enables.tcl`` prints it
for a saved database (``GATES_DB``, ``GATES_RUN``). On gate-1 after repair::

    gate_enables: gate-1 28 of 537 clock gate enables under 0.30 ns of setup slack
    gate_enables: slack gate_clk launch_clk gap early_stages gates_between behind_gate gate launch
    gate_enables:   0.023  2.186  3.866  1.680   5  2 no  u_core.u_builder.u_tracker_gate.u_cell/GATE ...
    gate_enables:   0.051  1.739  3.945  2.206  19  0 no  u_core.g_channel[2].u_channel.g_link[0].u_link.u_read.u_unit_gate.u_cell/GATE u_core.u_bist_core_sync/sync_out$_DFF_PN0_/Q
    gate_enables:   0.079  1.671  3.861  2.190   7  1 yes u_core.g_channel[2].u_channel.u_entry_gate.u_cell/GATE u_core.g_channel[2].u_channel.current_crossing_local[12]$_DFF_PN0_/Q
    gate_enables:   0.090  2.639  3.868  1.229   3  2 no  u_core.u_builder.u_eligible_gate.u_cell/GATE ...

The difference is the depth of the gate's own subtree. A gate on a leaf (the read pointer copies'
gates) comes 0.8 ns ahead of the registers, and a unit gate 1.7 to 2.2 ns, since the nets below it
carry up to three gate levels (channel 2's entry gate drives the flush gate, which drives a gate that
synthesis inferred) and the registers beside those gates are delayed to meet the deepest of them. In
gate-1 the chain of five stages below the entry gate (``clock_early_818`` to ``_642``) feeds only half
of its subtree: the flush gate's half has no stage and ends within 0.19 ns of the core tree's latest
effective sink (4.24 ns, set by the SRAM clock pins with their 0.5 ns lead). No delay is common to
the whole subtree, so it cannot move above the gate. The launching registers of the listed gates sit
at 3.82 to 3.95 ns, inside a window of 3.79 to 4.24 ns.

Two changes were tried, each the tree stage alone on a copy of route-18's placement (``35bb43a``):

* gate-2 (``d071eb6``) delays the clock pin of every gate whose enable is predicted under 0.7 ns, by
  ``sg13g2_buf_2`` stages ahead of the gate, before the early branches are delayed and as far as the
  gate's subtree stays 0.1 ns ahead of the latest sink. The 0.7 ns is route-18's loss on the entry
  gate's enable from this stage (+0.08 ns) to the ECO stage. It put 415 stages ahead of 83 core
  gates in three passes.
* gate-4 (``c285259``) aims the branches and leaf groups that hold a register launching such an
  enable (104 to 120 per round) at the foot of the window instead of its middle.

gate-1 is the unchanged stage (``07ad853``) and gate-3 the unchanged stage with the list
(``f39e548``). gate-3 reproduces every figure of gate-1, so gate-1's enable slacks before repair are
taken from gate-3. Insertion and skew are the balancing step's own lines (5% late derate, core SRAM
pins counted 0.5 ns late), setup and hold are the stage's figures with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - gate-1 / gate-3
     - gate-2
     - gate-4
   * - Core tree at slow: insertion, skew (ns)
     - 4.240, 0.450
     - 4.251, 0.450
     - 4.240, 0.450
   * - Core tree at fast: insertion, skew (ns)
     - 1.941, 0.353
     - 1.988, 0.395
     - 1.941, 0.353
   * - Bunch tree at slow / fast: insertion, skew (ns)
     - 3.403, 0.300 / 1.562, 0.242
     - same as gate-1
     - same as gate-1
   * - SPI tree at slow / fast: insertion, skew (ns)
     - 2.073, 0.304 / 0.876, 0.131
     - same as gate-1
     - same as gate-1
   * - Delay stages (core, bunch, SPI)
     - 1,354, 484, 5
     - 1,188 + 415 ahead of gates, 484, 5
     - 1,350, 484, 5
   * - Setup WNS / TNS before repair (ns)
     - -0.98 / -23.97
     - -0.94 / -27.71
     - -0.98 / -29.52
   * - Hold worst slack before repair (ns)
     - -2.81
     - -2.81
     - -2.81
   * - Setup WNS / TNS after repair (ns)
     - +0.023 / 0.00
     - +0.012 / 0.00
     - +0.060 / 0.00
   * - Hold worst slack after repair (ns); hold cells in the database
     - +0.06; 1,245
     - +0.06; 1,285
     - +0.06; 1,246
   * - Gates under 0.3 ns of enable slack, before / after repair
     - 69 / 28
     - 65 / 26
     - 72 / 24
   * - Tracker gate of the builder, before / after repair (ns)
     - -0.982 / +0.023
     - -0.940 / +0.012
     - -0.980 / +0.067
   * - Eligible gate of the builder, before / after repair (ns)
     - -0.665 / +0.090
     - -0.442 / +0.148
     - -0.670 / +0.085
   * - Entry gate of channel 2, before / after repair (ns)
     - -0.512 / +0.079
     - -0.430 / +0.066
     - -0.502 / +0.082
   * - Read pointer copy 2 gate of link 2, channel 1, before / after repair (ns)
     - -0.444 / +0.074
     - -0.677 / +0.110
     - -0.451 / +0.078

Neither change helps, and neither is in the flow (taken back in ``9ba2362`` and ``62a9839``).
In gate-2 the delayed gates' own registers launch the enables of neighbouring gates: the read pointer
copies of one link drive the pointer copy gates of the next, and they came at 4.08 ns instead of
3.86 ns, so those enables lost what the delayed gates gained (-0.677 ns against -0.444 ns) and TNS
before repair grew by 3.7 ns. The entry gate of channel 2 gained one stage only (1.81 ns against
1.67 ns), since its subtree had 0.19 ns of room. The stages ahead of the gates run whenever the clock
does, and the fast corner's core skew grew by 42 ps. In gate-4 the window gives at most about 0.1 ns,
since the launchers already sit near its foot, and the split groups did worse than that: the core sync
register ``u_core.u_bist_core_sync/sync_out``, in a leaf group of its own, ended at 4.17 ns instead of
3.94 ns and took the enables of three gates to -0.43 to -0.89 ns before repair. Why its chain came out
longer was not traced. After repair every run ends within 0.05 ns of gate-1 on these enables, so the
repair, not the tree, sets them at this stage.

Within the balancing targets the tree stage cannot give these enables the time that routing takes
(0.7 ns on the entry gate in route-18): that time is the depth of the gated subtrees. It has to come
from a shallower subtree below the unit gates (fewer gate levels between a unit gate and its
registers), from a useful skew on the launching registers that the window does not allow, or from
the enable logic itself.

Not run or not checked: none of the runs was routed or extracted, so the routed slack of the enables
is not known for them. Clock slew is not reported by the stage and was not measured. gate-1 ran on
two threads, gate-2 and gate-3 on one and gate-4 on two, and gate-3 matched gate-1 to the last digit
printed. The repair's own count of hold buffers in gate-4 (310) disagrees with the 1,246 hold cells
in its database, so the database count is given. Power was not measured.
