Power breakdown of signoff-1
============================

This record breaks down the standard-cell power that signoff-1 measured on route-3's final netlist
(``6_final.v``, ``6_final.odb`` and ``6_final.spef`` of the frozen RTL, placement and trees of
``8d57e61`` to ``621c8ac``, routed at ``d2e974e`` and finished at ``52b6ca5``). It is the reference
for the clock-gating change of the core and bunch trees, and the same breakdown is to be run again
after it.

``scripts/power_workloads.sh`` at ``63df972`` ran the three bench workloads on that netlist and read
their activity into OpenSTA with the extracted parasitics at the typical corner (1.20 V, 25 C), on
two threads. The bench build of signoff-1's own power check was reused, since the checksums of the
netlist and of every bench source matched the ones recorded with it. The workloads were simulated
again, and the totals agree with signoff-1 to the last digit::

    power: 227393 pins annotated, 3425 not (98.5%)
    FAIL power partial: 18.0092 mW, 57.1% of full load 31.5456 mW (at most 40%)
    FAIL power idle: 12.2048 mW, 38.7% of full load 31.5456 mW (at most 15%)
    breakdown idle: class, clock and unit sums within 1% of 12.2048 mW

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Ratio to full load
     - Target
   * - Full load
     - 31.55
     -
     -
   * - Partial
     - 18.01
     - 57.1%
     - at most 40% (missed)
   * - Idle
     - 12.20
     - 38.7%
     - at most 15% (missed)

How the power is divided
------------------------

OpenSTA gives each cell its internal, switching and leakage power. The switching power of a net is
charged to the cell that drives it, so the wire and pin load of every clock net lands on its tree
cell or clock gate. ``scripts/power_breakdown.py`` then divides the cells as follows.

* Class. Clock tree cells are the cells whose outputs all carry a clock (buffers, inverters, delay
  cells, the test clock muxes and the tree's dummy loads). Their internal power is one class, and
  the switching power of every clock net, driven by a tree cell or a gate, is another. Clock gates
  (``sg13g2_slgcp_1``) count their internal power, registers and combinational cells their internal
  and switching power. Leakage of every cell is a class of its own. The 14 SRAMs and the pad ring are
  listed apart and are not part of the total.
* Clock. A register belongs to the clock at its clock pin and a tree cell to the clock it carries.
  The lane serializer runs on a gated bunch clock (``u_core.u_output.u_lanes.clk_lane``), from which
  ``lane_clk`` is forwarded, and that subtree with its registers counts as the lane clock. Logic
  belongs to the clocks of the registers, gates and SRAM ports it feeds.
* Unit. Registers and the cells inside triplicated copies keep their hierarchical names, so their
  unit is read from the name. Most logic and clock gates were renamed by synthesis, so logic takes
  the units of the named cells it feeds (or, failing that, of those that feed it), and a tree cell or
  gate takes the unit of its sinks. A tree cell whose sinks lie in several parts of one channel is
  counted as that channel's clock tree, and one whose sinks lie in several units as the shared core
  or bunch tree. A cell that reaches several units or clocks is split evenly between them.

By class
--------

.. list-table:: Standard-cell power by class (mW)
   :header-rows: 1

   * - Class
     - Full load
     - Partial
     - Idle
   * - Clock tree cells, internal
     - 12.25
     - 7.24
     - 5.05
   * - Clock-net switching (wire and pins)
     - 7.68
     - 5.46
     - 4.34
   * - Clock gates, internal
     - 0.82
     - 0.74
     - 0.67
   * - Registers
     - 8.66
     - 3.52
     - 1.52
   * - Combinational logic
     - 2.12
     - 1.03
     - 0.61
   * - Leakage
     - 0.02
     - 0.02
     - 0.02
   * - Total
     - 31.55
     - 18.01
     - 12.20
   * - SRAMs, apart (estimate)
     - 0.38
     - 0.09
     - 0.01
   * - Pads, apart
     - 11.76
     - 1.52
     - 0.05

The first three classes with their leakage are OpenSTA's clock group (20.75, 13.44 and 10.07 mW),
the figure that signoff-1 reported for the clock nets.

By clock
--------

.. list-table:: Standard-cell power by clock (mW)
   :header-rows: 1

   * - Clock
     - Full load
     - Partial
     - Idle
   * - ``clk_core``
     - 20.68
     - 12.66
     - 8.60
   * - ``clk_bunch``
     - 10.66
     - 5.32
     - 3.60
   * - ``clk_spi``
     - 0.00
     - 0.00
     - 0.00
   * - Lane (gated bunch clock of the serializer)
     - 0.21
     - 0.03
     - 0.00
   * - Unclocked
     - 0.00
     - 0.00
     - 0.00

The SPI figure is zero because no SPI access falls inside the three windows (OpenSTA warns that
``spi_sclk`` has no transitions), so the SPI slave's own power was not measured here.

By unit
-------

The link rows add up the twelve links, and the channel rows the three channels. The write side
includes the link's bunch gate and its read-pointer synchronizer, the read side the write-pointer,
event and attention synchronizers, and a FIFO wrapper the BIST collar and read data register beside
its SRAM. The clock column holds the tree cells and gates attributed to the unit, with their nets.

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - Unit
     - Full load
     - Partial
     - Idle
     - Idle: clock
     - Idle: registers
     - Idle: logic
   * - Link receivers (12)
     - 3.60
     - 1.66
     - 1.01
     - 0.45
     - 0.42
     - 0.14
   * - Link write sides (12)
     - 3.26
     - 0.96
     - 0.20
     - 0.06
     - 0.01
     - 0.13
   * - Link FIFO wrappers (12, estimate)
     - 1.07
     - 0.55
     - 0.36
     - 0.23
     - 0.00
     - 0.13
   * - Link read sides (12)
     - 10.64
     - 3.48
     - 0.40
     - 0.39
     - 0.00
     - 0.00
   * - Group selects (3)
     - 0.15
     - 0.06
     - 0.04
     - 0.04
     - 0.00
     - 0.00
   * - Channel logic (3)
     - 1.46
     - 1.32
     - 0.45
     - 0.19
     - 0.20
     - 0.07
   * - Channel clock trees (3)
     - 1.88
     - 1.52
     - 1.40
     - 1.40
     - 0.00
     - 0.00
   * - Trigger decoder
     - 0.50
     - 0.49
     - 0.49
     - 0.25
     - 0.17
     - 0.08
   * - Event queue
     - 0.21
     - 0.13
     - 0.13
     - 0.09
     - 0.04
     - 0.00
   * - Event builder
     - 1.44
     - 1.24
     - 1.23
     - 0.75
     - 0.43
     - 0.05
   * - Output buffer wrappers (2, estimate)
     - 0.12
     - 0.08
     - 0.07
     - 0.07
     - 0.00
     - 0.00
   * - Output unit
     - 0.99
     - 0.32
     - 0.23
     - 0.16
     - 0.07
     - 0.00
   * - Command encoder
     - 0.03
     - 0.03
     - 0.03
     - 0.02
     - 0.01
     - 0.00
   * - Registers, SPI slave and bunch settings
     - 0.46
     - 0.46
     - 0.45
     - 0.32
     - 0.12
     - 0.01
   * - Memory BIST
     - 0.03
     - 0.03
     - 0.03
     - 0.02
     - 0.01
     - 0.00
   * - Clocks and resets
     - 0.06
     - 0.06
     - 0.06
     - 0.02
     - 0.04
     - 0.00
   * - Core tree shared by units
     - 4.50
     - 4.50
     - 4.50
     - 4.50
     - 0.00
     - 0.00
   * - Bunch tree shared by units
     - 1.12
     - 1.12
     - 1.12
     - 1.12
     - 0.00
     - 0.00
   * - Total
     - 31.55
     - 18.01
     - 12.20
     - 10.07
     - 1.52
     - 0.61

Leakage (0.02 mW in all) is left out of the idle columns. By channel, full load takes 7.64, 7.05
and 7.38 mW, partial 3.41, 2.93 and 3.21 mW, and idle 1.53, 1.03 and 1.30 mW in channels 0, 1 and 2.

Where idle power goes
---------------------

Of the 12.20 mW at idle, 10.07 mW is clock power, and almost all of it is in the two trees above
their first clock gate, which run in every workload. The script traces each clock from its root
through the tree cells to the first gate, and counts a tree cell as below the gates when a gate lies
on that path.

.. list-table:: Clock power by position in the tree (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Full load
     - Partial
     - Idle
   * - Core tree above the gates
     - 323
     - 6.86
     - 6.86
     - 6.86
   * - Core clock gates, internal
     - 308
     - 0.64
     - 0.61
     - 0.55
   * - Core tree below the gates, with the gated nets
     - 1,968
     - 7.37
     - 2.72
     - 0.24
   * - Bunch tree above the gates
     - 300
     - 2.12
     - 2.12
     - 2.12
   * - Bunch clock gates, internal
     - 192
     - 0.18
     - 0.14
     - 0.12
   * - Bunch tree below the gates, with the gated nets
     - 1,285
     - 3.52
     - 1.00
     - 0.19
   * - Lane subtree and its gate
     - 10
     - 0.07
     - 0.01
     - 0.00

The core tree above the gates takes 6.86 mW and reaches 289 clock gates, 124 registers and 4 SRAM
clock pins. Of it, 4.50 mW is in tree cells that serve several units (the trunk and the branches
between units), 1.04 mW in branches shared by the parts of one channel and 1.31 mW in branches that
serve a single unit. The bunch tree above its gates takes 2.12 mW and reaches 193 gates and 223
registers, with 1.12 mW shared by units, 0.36 mW within a channel and 0.64 mW in single units. The
trees are built of ``sg13g2_buf_16`` (2,961 cells, 8.41 mW of the 9.39 mW that the tree cells and
their nets take at idle) with 166 delay cells for balancing (0.69 mW). The specification's budget put the
ungated core tree at 0.48 mW and the ungated bunch tree at 0.15 mW.

The 347 registers on ungated clocks take 1.14 mW at idle, and the 8,707 registers behind gates
0.38 mW.

.. list-table:: Registers on ungated clocks at idle
   :header-rows: 1

   * - Set
     - Clock
     - Registers
     - Idle (mW)
   * - Receivers' capture flops and 10-bit shift registers
     - bunch
     - 144
     - 0.38
   * - Trigger decoder (Gray crossing counter, command difference)
     - bunch
     - 21
     - 0.04
   * - Output crossing and other bunch-side synchronizers
     - bunch
     - 58
     - 0.10
   * - Event builder (crossing synchronizer, horizon and expiry stages)
     - core
     - 64
     - 0.30
   * - Flush, activity, reset and register synchronizers
     - core
     - 60
     - 0.33

The largest single cells of the combinational logic at idle (0.61 mW) are the buffers of the crossing
number, which fans out from the crossing counter to every link and changes every bunch cycle.

Taking power off all three workloads alike, idle reaches 15% of full load only when 8.79 mW comes
off, and partial reaches 40% only when 8.98 mW comes off. The trees above the gates take 8.97 mW in
every workload. Unit root gates on the core tree and per-link gates on the bunch write sides stop the
branches below them, so the trunk that stays above the root gates, and the branches to the always-on
registers, must come out much smaller than the 4.50 and 1.12 mW of today's shared trees for both
targets to be met. The netlist cannot tell how much of the shared trees the change will keep, since
their sinks are today's 289 and 193 gates spread over the core.

Estimate on route-16's global routing
-------------------------------------

The unit-gate RTL has no final netlist yet. ``scripts/power_workloads.sh`` was run on route-16's
global routing database (``7b03a89``), with its netlist written by OpenROAD and parasitics estimated
from the global routes (``estimate_parasitics -global_routing -spef_file``), so these figures are
estimates and leave out detailed-routing detours and coupling::

    FAIL power partial: 11.7258 mW, 52.2% of full load 22.4730 mW (at most 40%)
    FAIL power idle: 5.5896 mW, 24.9% of full load 22.4730 mW (at most 15%)

.. list-table:: Clock power by position in the tree, route-16 estimate (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Full load
     - Partial
     - Idle
   * - Core tree above the gates
     - 325
     - 2.36
     - 2.36
     - 2.36
   * - Core tree below the gates
     - 3,309
     - 5.77
     - 2.67
     - 0.05
   * - Bunch tree above the gates
     - 438
     - 1.46
     - 1.46
     - 1.46
   * - Bunch tree below the gates
     - 1,556
     - 1.70
     - 0.46
     - 0.05

The unit gates took the core tree above the gates from 6.86 to 2.36 mW and idle from 12.20 to
5.59 mW, but 3.82 mW of trees above the gates still run in every workload, more than the 3.37 mW
that idle may take in all at 15% of this full load. The core tree above the gates reaches 33 gates
and 55 registers through 325 cells, 1.38 mW of it in cells shared by units, because the unit gates
stand beside their units all over the core. Gates hoisted to the core clock's root, each driving its
unit's subtree, would leave only the root and the branches to the 55 always-on registers running in
idle. Partial also spends 0.94 mW in the event builder (1.17 mW at full load), whose gates stay open
while an event waits for its links to complete.

Unit gates at the hub of the core tree
--------------------------------------

The tree builder moves each core unit gate to the middle of the registers below it, so on the
placement of route-18 (``35bb43a``) the 33 unit gates stood from the west ends of the channels to
the output unit at the east edge. The core tree above them reached all 33 places, and the balancing
step delayed the early gated branches with ``sg13g2_buf_2`` stages ahead of their gates. Both run in
every workload. On that run's own tree stage the core tree above the gates took 1.48 mW and the bunch
tree above its gates 0.91 mW, of 4.09 mW at idle.

The trial moves every unit gate whose enable has the slack into an array beside the hub of
the core tree, the lowest tree net above all unit gates, which the tree builder puts on the spine at
(1806, 1619) um (``flow/scripts/clock_hoist.tcl``). Each row of eight gates has a buffer of its own
on the hub. A moved gate's enable is repeated from its driver with ``sg13g2_buf_4`` every 450 um, the
first beside the driver, and the balancing step repeats its clock wire to the unit as any other long
clock wire. A gate moves when its enable has at least 1.6 ns plus 0.9 ns per mm from the hub of slack
with ideal clocks. In hoist-2 and hoist-3, 23 gates moved and 45 enable buffers were added::

    Unit gate u_core.u_builder.u_tracker_gate.u_cell stays beside its unit: enable slack 0.63 ns, 1.69 ns needed at 103 um
    Unit gate u_core.g_channel\[2\].u_channel.g_link\[1\].u_link.u_read.u_unit_gate.u_cell stays beside its unit: enable slack 2.06 ns, 3.08 ns needed at 1640 um
    Unit gates in the array: 23 of 33 in 3 rows, 45 enable buffers

Ten gates stay beside their units: the tracker and unit gates of the builder, the bunch settings gate,
the entry gates of channels 0 and 2, and the read-side gates of links 0 and 1 of channels 0 and 2 and
of link 1 of channel 1, which stand at the west ends of the channels. hoist-1 judged the enables with
the latencies of the unbalanced tree that the tree builder leaves propagated, and moved only 12 gates.

The balancing step also puts the stages that delay an early gated branch after its gate, where they
stop with the clock, when the gate's enable has the slack (1.0 ns in hoist-1 and hoist-2, 0.6 ns in
hoist-3). This took the ``sg13g2_buf_2`` stages above the first gates from 260 to 107 in the core tree
and from 227 to 107 in the bunch tree (hoist-1). hoist-3 also removes the 41 tree buffers that the
balancing moves leave without a load.

Each hoist run is the tree stage alone (``make cts`` on one thread) on a copy of route-18's
placement, and the route-18 column is that run's own tree stage.

.. list-table:: Tree stage on the placement of route-18 (35bb43a) (placement parasitics)
   :header-rows: 1

   * - Figure
     - route-18
     - hoist-1 (``4bf7414``)
     - hoist-2 (``fb20d98``)
     - hoist-3 (``4bca480``)
   * - Unit gates in the array
     - 0
     - 12
     - 23
     - 23
   * - Setup worst slack after repair, slow / fast (ns)
     - +0.022 / +3.608
     - +0.014 / +3.847
     - +0.053 / +3.847
     - +0.033 / +3.847
   * - Hold worst slack after repair, slow / fast (ns)
     - +0.218 / +0.077
     - +0.206 / +0.077
     - +0.211 / +0.071
     - +0.211 / +0.068
   * - Core register skew, slow / fast (ns)
     - 0.450 / 0.353
     - 0.450 / 0.349
     - 0.450 / 0.353
     - 0.450 / 0.348
   * - Bunch insertion and skew at slow (ns)
     - 3.249, 0.298
     - not run
     - 3.245, 0.272
     - 3.245, 0.288
   * - Clock pins over 150 ps at typical (bunch, core), worst
     - 16, 5; 188 ps
     - 16, 0; 194 ps
     - 16, 9; 193 ps
     - 16, 9; 193 ps
   * - Cells above the first gates (core, bunch)
     - 325, 453
     - 169, 333
     - 152, 346
     - 141, 336
   * - Core / bunch tree above the gates (mW)
     - 1.48 / 0.91
     - 0.98 / 0.80
     - 0.86 / 0.81
     - 0.83 / 0.80
   * - Full load (mW)
     - 18.54
     - 17.91
     - 18.31
     - 18.25
   * - Partial (mW, share of full load)
     - 9.19 (49.6%)
     - 8.60 (48.0%)
     - 8.72 (47.6%)
     - 8.63 (47.3%)
   * - Idle (mW, share of full load)
     - 4.09 (22.0%)
     - 3.49 (19.5%)
     - 3.38 (18.5%)
     - 3.32 (18.2%)
   * - Cell area (mm2)
     - 1.147
     - 1.148
     - 1.154
     - 1.154

Slack is from OpenSTA on each run's tree-stage database with ``flow/sdc/place.sdc``, propagated clocks
and the flow's placement estimate, without the flow's 0.35 ns SRAM hold margin (with it, the stage
reported +0.06 to +0.07 ns of hold). The skew is the balancing step's over register and SRAM clock pins,
the bunch figures are from ``scripts/bunch_clock.tcl`` with the calibrated wires, and the slew count
covers every load pin of a clock net at typical with clock wires of 1.1 ohm and 0.16 fF per um. Every
clock net has eight loads at most, and ``scripts/gated_flops.tcl``, ``scripts/tmr_spacing.tcl`` and
``scripts/lane_stages.tcl`` pass on hoist-2 and hoist-3. Power is from ``scripts/power_workloads.sh``
on each database, with its netlist written by OpenROAD and parasitics from ``estimate_parasitics
-placement -spef_file`` (the same capacitance at both corners).

Both targets are still missed. hoist-3 reaches 18.2% at idle and 47.3% at partial load. Of its
3.32 mW at idle, the core tree above the gates takes 0.83 mW, and 0.51 mW of that is in the 112
balancing buffers ahead of the 55 always-on registers and of the gates whose enables keep their
stages ahead of them. The bunch tree above its gates takes 0.80 mW (0.32 mW in the trunk's
``sg13g2_buf_16`` repeaters), the 274 ungated registers 0.82 mW, and the other registers, the logic
and the gates the rest. The delay ahead of the always-on registers is the next part to take out. They
sit 24 or 25 cell stages below the root (3.66 to 3.88 ns at slow, level with the gated leaves), and
in hoist-3 their tree is delayed by a shared chain of five stages and then by four chains of 9 to 11
stages on its branches. Four moved gates that the balancing step had hung on the upper nets of that
tree kept it from being delayed as a whole.

hoist-4 (``c5494f9``) let the balancing step move a clock gate only onto a net with gates below it.
The registers' tree then took one shared chain of 16 stages, and against hoist-3 the core tree above
the gates fell from 0.83 to 0.78 mW, full load to 18.20 mW, partial to 8.46 mW (46.5%) and idle to
3.28 mW (18.0%), with setup at +0.052 ns and hold at +0.06 ns after repair. The rule binds the bunch
tree's gates too, though, and there the bunch insertion rose from 3.245 to 3.365 ns and the skew from
0.288 to 0.417 ns at slow (``scripts/bunch_clock.tcl``), and the bunch clock pins over 150 ps at
typical from 16 to 30 (worst 170 ps). The rule was taken back (``ed6318b``). Applied to the core
tree alone it was not run.

Moving gates also has a cost under load. The clock wire from the array to a unit runs whenever the
unit is open, so full load rose by 0.40 mW and partial by 0.12 mW from hoist-1 to hoist-2 while idle
fell by 0.11 mW, and part of the better ratios comes from that.

Nothing of this was routed or extracted, and no sign-off check ran on it. The enables of the moved
gates cross up to about 1 mm, and their slack rests on the tree stage's estimate. The four SRAM
BIST clock pins over 150 ps in route-18 (158 to 166 ps, driven straight from their collar gates)
became six, and three leaf buffer inputs below the expiry gate of channel 0 read 150 to 151 ps. The
16 bunch pins over 150 ps, on ``sg13g2_buf_2`` stage inputs, were in route-18 already (188 ps worst
there, 193 ps after). The specification's figure of at most 1.35 ns from a unit gate's clock pin to its leaves does not hold
for the moved gates, whose enables were judged by timing instead.

A review of the trial found five faults (*Design review*, H1 to H5). The high one is the timing of
the moved gates' enables after routing: on route-18, without moved gates, a unit gate's enable was
already the worst setup path on extracted wires, and the ECO stage's second round repairs it by
sizing alone. The trial was merged (``ca4453c``) and taken out of the flow again in the next commit,
so its scripts stay in the history at ``4bca480``, until a routed run with a margin for that loss
judges it. Against route-18's own full load of 18.54 mW, hoist-3's idle and partial read 17.9% and
46.5%.

eco-5's final netlist
---------------------

``make check-power`` on eco-5's final netlist with its extracted parasitics (typical corner), the
first routed database since signoff-2::

    power: workload 22.1498 mW of standard cells
    power: partial 11.6249 mW of standard cells
    power: idle 5.5245 mW of standard cells
    FAIL power partial: 11.6249 mW, 52.5% of full load 22.1498 mW (at most 40%)
    FAIL power idle: 5.5245 mW, 24.9% of full load 22.1498 mW (at most 15%)

.. list-table::
   :header-rows: 1

   * - mW
     - full load
     - partial
     - idle
   * - clock tree cells
     - 5.57
     - 3.47
     - 1.97
   * - clock-net switching
     - 5.42
     - 3.34
     - 1.87
   * - clock gates
     - 0.49
     - 0.34
     - 0.19
   * - registers
     - 8.59
     - 3.46
     - 0.98
   * - combinational
     - 2.07
     - 0.99
     - 0.50
   * - ``core_clk`` / ``bunch_clk`` domains
     - 13.99 / 7.99
     - 7.62 / 3.98
     - 2.84 / 2.68

The figures are within 1% of signoff-2's (route-16, 22.195, 11.638 and 5.481 mW), so the ECO
stage's changes since then moved power very little. Above the first gates the idle trees still hold
33 core clock gates and 55 core registers, and 196 bunch clock gates and 219 bunch registers, the
always-on receiver set among them.

What is an estimate
-------------------

The SRAM figures rest on the kit's typical-corner SRAM Liberty alone and on the behavioural SRAM model
in the bench, so they are estimates. The same holds for the standard-cell power that depends on them:
the nets that end at SRAM pins (among them the 54 functional and BIST clock pins of the SRAMs) take their pin
capacitance from that Liberty, and the activity of the read data registers in the FIFO and output
buffer wrappers comes from the model. Every figure is at the typical corner only, and 1.5% of the
pins (3,425) had no activity in the files. The division of logic between
units and clocks follows the rules above and is not unique, whereas the class, clock and unit totals
each add up to the measured total within 0.01 mW.
