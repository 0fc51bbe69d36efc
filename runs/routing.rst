Routing of roc_chip
===================

route-1 routes the trees of cts-1 (``3e45566``). Global routing runs with
``flow/scripts/global_route_pre.tcl``, which adds 2,150 antenna diodes beside the SRAM pins and sets
the layer adjustments, and then repairs design rules and timing with global-route parasitics.
Detailed routing runs on eight threads, with ``flow/scripts/route_pre.tcl`` ahead of it.

Global routing
--------------

With adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, global routing still overflowed
after two rounds of 30 extra iterations, and the run was stopped. A trial with 0.45, 0.3 and 0.1 on
the same tree ended without overflow after 22, and route-1 uses those::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          744131        185876           24.98%             0 /  0 /  0
    Metal3         1143040        298290           26.10%             0 /  0 /  0
    Metal4         1224614        147608           12.05%             0 /  0 /  0
    Metal5         1565992        164344           10.49%             0 /  0 /  0
    Total          4677777        796118           17.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7270790 um

The repair after global routing took 16 minutes for design rules (188 buffers for 62 slew, 69
fanout and 45 capacitance violations) and left a worst setup slack of -0.74 ns over 197 endpoints
with global-route parasitics, against -0.33 ns with placement parasitics after the tree. Hold was
met with 3 more buffers.

Detailed routing
----------------

Metal2, where every standard-cell pin is reached, carries most of the violations. The counts after
each iteration were::

    38786 19686 18105 3430 1796 1277 1214 988 877

The router's report after the fifth iteration places 1,156 of its 1,277 markers in one 400 x 200 um
area (x 1600 to 2000 um, y 1400 to 1600 um), at the mouth of the middle channel west of the builder
band. Those markers name nets of ``u_core.u_bunch_settings`` 1,648 times and of
``u_core.u_registers`` 127 times; most are Metal2 shorts (559) and spacing (239). The three copies of the bunch
settings register, about 350 cells each, stand exactly there in fences side by side (x 1683 to
1989 um, y 1402 to 1497 um), each filled to about 60% of its area, in the band where the channel
buses enter the builder. Pin access inside those fences needs more Metal2 than global routing, which
kept only 55% of Metal2 for its own wires, left there. For the next placement the fences of large
copies should be looser and kept out of the channel mouths.

route-2: fences out of the builder band
---------------------------------------

At ``1d06903`` the fences are kept out of the builder band's mouth, the trees are balanced
(``flow/scripts/clock_balance.tcl``) and tree buffers stay in a fence only where its rows leave a gap
for them. Placement ended at -0.10 ns with ideal clocks, and the tree stage at -0.90 ns after setup and
hold repair, most of it from legalizing 1,566 hold buffers after a setup repair that had reached
+0.06 ns. Global routing then ended with 5 gcells over capacity after 30 extra rounds, which stops the
flow (GRT-0116)::

    Metal3         1143040        306498           26.81%             1 /  0 /  2
    Metal4         1224614        163164           13.32%             0 /  1 /  1
    Metal5         1565992        186814           11.93%             1 /  0 /  2
    Total          4677777        844405           18.05%             2 /  1 /  5
    [INFO GRT-0018] Total wirelength: 7652534 um

Three of the five lie just east of the band (x 1987 to 2030 um, y 1461 to 1735 um), among nets of the
bunch settings copies, which now stand there, and of the builder's counters. One is the lane clock
output's leaf net at the core's east edge, in a gcell with no horizontal capacity. The wire length
grew by 5% against route-1. Detailed routing was not started on it.

route-3: the frozen RTL
-----------------------

route-3 is the release run of the frozen RTL, in ``build/`` from a clean start, with the fence rule
of ``8d57e61`` (no column in the builder's band, no box over 80 um wide in a link channel), clock
wires estimated on Metal4 in the tree stage and setup repaired again after the hold buffers until
legalization leaves it met. Placement repair went from -2.49 ns to +0.06 ns, and legalization left
-0.06 ns. The tree stage ended with setup met and +0.05 ns of hold, after 1,199 hold buffers and
three rounds of setup repair (-0.58, -0.17, -0.02, +0.04 ns).

Global routing of that tree went from 6,972 gcells over capacity after 5 rounds to 21 after 25, and
ended after 60 rounds with one, at the middle channel's mouth (GRT-0116)::

    Metal3         1143040        318111           27.83%             1 /  0 /  1
    Total          4677777        900190           19.24%             1 /  0 /  1
    comment: capacity:24 usage:25 overflow:1
    bbox = (1684.8000, 1598.4000) - (1692.0000, 1605.6000) on Layer -

A region adjustment over the last 300 um of each channel (Metal3 0.15, Metal5 0) was meant to give
that spot room, but cut the capacity of 9,936 gcells to zero (GRT-0113, underflow in reduce) and was
dropped. Global routing now lets a last gcell or two over capacity through to detailed routing
(``-allow_congestion``), and this record gives the count.

With the last gcell let through, the stage went on to its repair. Design repair took 6 minutes
(273 buffers for 136 slew, 68 fanout and 74 capacitance violations), and the incremental routing
after it 17 minutes, because it ran the congestion rounds again. Setup repair with global-route
parasitics then found 938 endpoints short, which the tree stage had met, and made 20 moves in
7 minutes, each rerouting nets. The run was stopped there. Global routing now leaves repair to the
ECO stage after detailed routing, which times extracted wires and repairs slew, capacitance, fanout,
setup and hold with every other cell locked.

The stage then stopped twice more on its later steps: the incremental round after power recovery
on the same gcell (GRT-0116), and the parasitic estimate after antenna repair had inserted 3 diodes
(EST-0005). Both are let through now: the incremental rounds get ``-allow_congestion`` too, and
antenna repair is left to detailed routing. With that, global routing of route-3 ended in 23 minutes
with the one gcell over capacity, 8,147,059 um of wire over 67,309 nets (7% more than route-2) and
2.0 GB of memory; detailed routing follows on twelve threads.

Detailed routing of route-3 was stopped in the previous attempt and run again from its global
routes with the iteration bound given on the command line (``DETAILED_ROUTE_END_ITERATION=6``,
seven iterations, and no antenna repair after it), so that a routed database existed for the first
full sign-off run. The router repeats itself exactly at a fixed thread count, and the counts after
each iteration were::

    46197 22603 20773 5108 3115 2066 1679

against 38,786, 19,686, 18,105, 3,430, 1,796 and 1,277 in route-1. The router's report after the
fifth iteration has 1,273 shorts and 793 spacing violations, 1,651 of them on Metal2. 820 lie in one
200 um square (x 2000 to 2200 um, y 1600 to 1800 um) and 538 in the next one east, where the three
bunch settings copies now stand in a row (x 1978 to 2284 um, y 1576 to 1671 um), and the markers name
nets of ``u_core.u_bunch_settings`` 1,680 times. Moved from the channel mouth into the builder's band,
those fences fail in the same way as in route-1, so the cause is the fences themselves rather than
where they stand: about 350 cells a copy, packed at the placement density, with tree and repair
buffers admitted up to 75% of the box (60 to 70% full at the end), leave too little Metal2 for pin
access. After the fifth iteration the count fell by only 8% to 19% an iteration, 8 to 13 minutes
each, and the CPU time showed about three of the twelve threads busy: the crowded spot holds the
run.

The ECO stage then timed the routed wires for the first time. Setup was met (worst +0.65 ns), but
hold was 0.45 ns short at slow, at the link FIFOs' write data and the output buffers' addresses,
whose hold time is 0.98 ns at the slow corner::

    u_core.g_channel[1].u_channel.g_link[1].u_link.u_ram.u_macro/A_DIN[20]   2.97   2.52   -0.45 (VIOLATED)
    u_core.g_obuf[0].u_obuf.u_macro/A_ADDR[6]                                 3.41   3.07   -0.35 (VIOLATED)

Repair inserted 136 buffers on 68 fanout violations and 1,207 hold buffers, and left hold at
+0.039 ns. Routing the changed nets again failed three times. The fanout count crashed OpenROAD
(signal 11 in ``CheckFanouts::check``), and the stage now counts only slew and capacitance. The
router then stopped on its own wires when it read them back, first to the upper output buffer's pins
and then to a pad pin (DRT-1010, unsupported non-orthogonal wire). With the wires of every SRAM and
pad net stripped too, it ran, but routed every net again over the old wires: 1,367,853 markers after
its first iteration. The ECO stage now strips every wire and routes the chip again from the new
global routes, which costs a second detailed routing. The first sign-off run was made on route-3
without the ECO, so its hold misses stand in the run.

A trial of the reworked ECO stage on a copy of route-3's routed database, with two router iterations
(``DETAILED_ROUTE_END_ITERATION=1`` on the command line), then read the SPEF into each corner and
saw what sign-off sees: -7.73 ns of setup, -0.74 ns of hold and 1,186 slew and capacitance
violations. Design repair found 342 slew, 271 capacitance and 68 fanout violations and inserted 213
buffers and resized 168 cells. Setup repair, held to the cells' footprints, resized 603 cells and
swapped pins on 153 and reached -2.54 ns; hold repair inserted 718 buffers. With every wire
stripped, the router started as the routing stage does (49,488 and then 23,444 markers), so the
stage works as a second detailed routing. It then stopped after filler placement on the placement
check (507 overlaps, 10 cells outside their fences), most likely because the upsized cells had
stayed locked through legalization. They are now freed for it; a second trial was started at this
commit.

route-4: bunch settings below the output buffers
------------------------------------------------

route-4 (``ad1432a``) sized the fences at 0.5, admitted tree and repair buffers up to 65% of a box,
and kept the bunch settings out of the builder's band and out of the column between the FIFOs and the
output buffers. Placement repair went from -2.64 ns to met, and the tree stage ended with setup met
and +0.07 ns of hold after 1,266 hold buffers. The settings' three copies then stood below the lower
output buffer (x 2011 to 2331 um, y 1043 to 1142 um), still 59 to 61% full.

Global routing did not converge. After 30 rounds it went on to a second series, which after
15 more rounds still reported 877 gcell edges over capacity::

    violation type: Horizontal congestion
        srcs: net:net21673
        comment: capacity:0 usage:1 overflow:1
        bbox = (2858.4000, 1447.2000) - (2865.6000, 1454.4000) on Layer -

Most lie over the lower output buffer (x 2100 to 2500 um, y 1200 to 1400 um), where only Metal5
is free, and beyond the core's east edge among the pads (x 2800 to 2950 um), where the router takes
the settings' nets round the buffer. The settings take their values from the registers in the band
and drive the receivers in all three channels, so below the buffer every one of their nets crosses
it. The run was stopped, and the settings went back into the band with looser fences.

route-5: looser fences, largest first
-------------------------------------

route-5 (``2109baf``) put the settings back into the band, sized copies of over 3,000 um2 of cells
at 0.4 and the rest at 0.5, fenced the largest units first, and admitted buffers to at most 50% of
the largest fences. The settings' copies were then 39% full, but they took the first free row
nearest their centre, on the band's lower edge (x 1984 to 2338 um, y 1399 to 1508 um), 20 um from the
lower output buffer's pin edge. The tree stage ended at -0.37 ns, with legalizing moving cells up to
296 um in the fuller band. Global routing had 6,708 gcell edges over capacity after 15 rounds,
over the lower output buffer and along the band's lower edge, on nets of the settings (1,896 and
1,623 references), the output buffers (1,813) and their read data (1,161). The run was stopped.
The next run keeps the other fences at route-3's density and holds the settings at least 80 um from
both output buffers' pin edges.

route-6: settings in the middle of the band
-------------------------------------------

route-6 (``b2e26f5``) kept route-3's density for most fences, sized copies of over 3,000 um2 at 0.45,
fenced the largest units first and held the settings at least 80 um from both output buffers' pin
edges. The settings' copies then stood in the middle of the band (x 1983 to 2320 um, y 1463 to
1565 um), 44% full. The tree stage's setup repair swung between rounds (-1.18, -0.71, -0.63,
-0.87 ns), with legalizing moving cells up to 300 um, and ended at -0.87 ns (TNS -14.8 ns) with
+0.03 ns of hold. Global routing again had 5,869 gcell edges over capacity after 15 rounds, against
34 for route-3 at the same round, over the lower output buffer and in the band, with the settings'
nets named 5,163 times. The run was stopped.

Three placements of the settings (below the lower buffer, on the band's lower edge, in its middle)
and looser fences all overflowed global routing by thousands of gcell edges, while route-3's
placement, with the settings' fences in name order at the placement density, overflowed by one.
The markers that route-3 leaves in detailed routing are spread evenly over its three settings
copies, 370 to 436 each, whether the copy is 60% or 70% full, so admitting fewer buffers alone
would not clear them. The flow is back at route-3's fence rules. What is left to try is to give the
settings' cells room inside fences of route-3's size and place (cell padding for their voters and
muxes), or to split each copy into smaller fences, judged at global routing before detailed routing
is started again.

route-7: route-3's fences with the two largest units looser
-----------------------------------------------------------

route-7 was a one-line trial on ``766f405``, not committed: route-3's fence rules, with copies of
over 3,000 um2 (the bunch settings and the builder's buffer state) sized at 0.45 instead of 0.55.
The settings' copies stood where route-3 had them (x 1983 to 2320 um, y 1573 to 1675 um), 44% full,
and the tree stage met setup with +0.06 ns of hold. Global routing had 536, 341, 313 and then 1,438
gcell edges over capacity after 10, 15, 20 and 25 rounds, against 61, 34, 8 and 3 for route-3,
nearly all on the settings' own nets in their fences' rows. A likely cause, not checked, is that
the larger boxes put the copies' voters further apart, so that each voter's inputs from its
siblings cross more of the band. The run was stopped.

route-8: cells spread in their fences
-------------------------------------

The cause of route-3's markers was how the fences were filled, not where they stood. The placement
script put each copy's cells into its box row by row from the bottom, so the lower rows of every
box were 95 to 100% full and the upper ones empty, whatever the box's size. Row fill of the first
settings copy in route-3's tree-stage database, in percent from the bottom row up::

    99 100 100 100 100 100 97 96 97 98 98 97 94 96 96 81 72 44 21 20 14 4 13

Of the 2,066 markers after route-3's fifth iteration, 1,243 lie inside the three settings boxes,
159 inside the builder's buffer state boxes and 119 inside the registers' link enable boxes, all
packed the same way. Looser or larger boxes (route-4 to route-7) only added empty rows.

At ``a47f88c`` each copy's cells are spread over every row of its box in the order of their global
placement, with the free sites shared out evenly in each row
(``spread_in_box`` in ``flow/scripts/global_place_post.tcl``). Fences, their sizes and places are
otherwise route-3's. route-8 ran from global placement on the frozen RTL. After legalization the same
copy's rows read::

    41 60 50 64 51 65 20 46 61 44 56 43 54 53 60 45 38 70 39 49 30 70 63 60 82

Placement ended at -0.06 ns and the tree stage met setup (+0.03 ns after three rounds) with
+0.05 ns of hold, as route-3 did. Global routing ended with no gcell over capacity after 22 rounds,
against one after 60 in route-3::

    Metal2          744131        198256           26.64%             0 /  0 /  0
    Metal3         1143040        306675           26.83%             0 /  0 /  0
    Metal4         1224614        158449           12.94%             0 /  0 /  0
    Metal5         1565992        174376           11.14%             0 /  0 /  0
    Total          4677777        837756           17.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7526073 um

Repair now runs in the global routing stage again, with global-route parasitics. Design repair
inserted 221 buffers for 93 slew, 68 fanout and 59 capacitance violations, and its incremental
routing took 20 s (17 minutes in route-3). Setup repair found 893 endpoints at -0.58 ns and left
-0.27 ns on 36 endpoints after 26 minutes (354 cells upsized, 153 buffers); hold repair left the
output buffers' read-data scan inputs at -0.67 ns. The incremental routing after setup repair
reported congestion (GRT-0115) without a count, and the stage still lets it through.

The ECO stage's DRT-1010
------------------------

The non-orthogonal wires that stopped incremental routing in the ECO trials were drawn by the ECO
script's own parasitic extraction, not by the router, fill or the pad ring. A scan of every wire with
``dbWireDecoder`` finds no segment that reads as diagonal in route-3's ``5_route.odb``, ``6_1_fill.odb``
or ``6_final.odb``, where each router segment is a path of its own. Extraction in the session rewrites
every wire as ordered paths, and the router's reader then joins a turn whose last point carries an
extension into one diagonal segment: 2,158 nets, 2,366 of the 2,369 segments at the router's Metal2
entries into SRAM pins and 3 at pad pins. For example, net920 (a tie cell to ``A_BM[29]``)::

    Metal2 (1006.08, 2538.48) -> (1002.00, 2538.48) -> (1002.00, 2540.29, with extension)

The same paths keep their first layer for every via in the reader, which fits the 1,367,853 markers of
the earlier trial. ``flow/scripts/eco.tcl`` now extracts in an OpenROAD process of its own, whose SPEF
is read into each corner, and routes again only the nets whose pins changed, moved or changed cell.

A trial on a copy of route-3 with hold repair only (at most 0.5% more buffers, two router iterations)
inserted 685 delay cells, rerouted 1,391 nets instead of 67,309, took hold from -0.739 ns on 399
endpoints to -0.496 ns on 13, and ran without DRT-1010 in 48 minutes. Each router iteration still
visits the whole chip (7 to 9.5 minutes on four threads), and the router, reading route-3's unchanged
wiring in a new session, counts 3,982 markers against the 1,679 its own run ended with (1,201 of them
Metal1 spacing between clock nets with the tree's spacing rule and the supply rails), which was not
followed up. A trial with route-3's full repair, routed one iteration, left 54,615 markers and setup at
-16.69 ns; more iterations were not run. The ECO stage is therefore usable for a small repair on a
routing that converged, and route-8's repair moved to global routing for that reason.

route-10: the unit-gate RTL with the new tree stage
---------------------------------------------------

route-10 ran the unit-gate RTL (``e3f7296`` and after) with the designed bunch trunk and the sized,
delay-free tree stage (``1da432c``, with the pad-driver row fix of ``e6a5377``) from synthesis. The
tree stage met setup (+0.05 ns after one round) and hold (+0.01 ns). ``scripts/gated_flops.tcl`` read
97.0% of flops behind gates on its database; ``scripts/bunch_clock.tcl`` (platform estimate) read
3.600 ns and 1.220 ns at slow and 1.880 ns and 0.732 ns at fast; ``scripts/lane_stages.tcl`` failed
(two lane leaves).

Global routing did not converge: 7,019, 4,245, 2,149, 4,147 and 4,989 gcell edges over capacity after
5, 10, 15, 20 and 25 rounds, against 6,726, 95, 24 and 1 for route-8. Nearly all are horizontal, in
gcells of no capacity between the core's east edge and the pads (x 2800 to 2900 um) and over the west
pads, on nets of every kind, for example a read side's unit gate leaf::

    violation type: Horizontal congestion
        srcs: net:clknet_1_1__leaf_u_core.g_channel\[2\].u_channel.g_link\[2\].u_link.clk_read_unit
        comment: capacity:0 usage:1 overflow:1
        bbox = (2822.4000, 1101.6000) - (2829.6000, 1108.8000) on Layer -

The tree stage's balancing moved 161 clock gates more than 100 um from their placement and 65 more
than 300 um, up to 1.4 mm: the read sides' count gates went from their channels into the builder band
(``g_link[2]`` of channel 2 from (1715, 896) to (1954, 1637) um), dragging their enable and leaf nets
across the chip. The run was stopped in its 29th round. Gates must be balanced by taps and buffer
stages rather than moved, or moved within their unit's area.

route-11: the merged tree stage on the unit-gate RTL
----------------------------------------------------

route-11 ran ``a995f41`` (the unit-gate RTL with the tree stage that balances by buffer stages, and
global routing without ``-allow_congestion``) from synthesis in a fresh clone. The tree stage read, on
its own wire estimate::

    clock_balance: clk_bunch after slow insertion 3.631 ns, skew 0.400 ns
    clock_balance: clk_bunch after fast insertion 1.726 ns, skew 0.349 ns
    clock_balance: clk_core after slow insertion 4.382 ns, skew 0.450 ns
    Setup repair round 1: worst slack 0.041 ns

with hold at +0.05 ns after repair. The stage still moved 65 clock gates more than 300 um from their
placement (up to 1.4 mm), each toward its own registers: global placement had put the read sides' hit
counters beside the register file's read multiplexer in the builder band, far from their unit gates.

Global routing did not converge: 7,858, 4,873 and 3,392 overflowed gcells after 5, 10 and 15 rounds
(route-8: 6,726, 95 and 24). 1,523 of the 3,392 lie over the lower output buffer (x 1978 to 2762 um,
y 1186 to 1378 um), which leaves no vertical capacity, and 1,264 outside the core over the pad ring,
where nets that go round the buffer's east end pass. The nets in the first group
are the event queue's entries (1,085 entries: their clock trees, the gates' buffers and enables)::

    676 clknet_N_N_N_u_core.u_queue.g_entry[].clk_entry
    315 clock_gate_buffer_N_net
    110 u_core.u_queue.g_entry[].u_entry_gate.enable

Global placement had split the queue between the builder band (28,123 um2 of its cells) and the strip
below the lower output buffer (16,067 um2), beside the trigger decoder and the bunch settings, so that
each entry's registers spread over y 980 to 1610 um on both sides of the buffer. The placement hook
now mirrors every unfenced queue cell below the buffer across it into the band (``c32f004``), which
route-12 judges. A copy of route-11 with ``-allow_congestion`` (four threads) went on to its 50th
round without converging (5,202 to 6,169 overflowed gcells from round 20 to round 45) and was stopped.

route-12: the event queue mirrored into the band
------------------------------------------------

route-12 ran ``c32f004`` from route-11's synthesis and floorplan (same inputs by content). The hook
mirrored 253 queue cells into the band. The tree stage read 3.655 ns and 0.387 ns of bunch insertion
and skew at slow (1.694 ns and 0.304 ns at fast) and ended with setup at +0.030 ns and hold at
+0.04 ns. Global routing was worse than route-11's: 11,880 and 7,078 overflowed gcells after 5 and 10
rounds. The row over the lower output buffer and the lower FIFO row of channel 1 (y 1200 to 1400 um,
x 1200 to 2800 um) still held most of them, now on the queue entries' outputs and the bunch settings::

    6578 u_core.u_queue.g_entry[].stored[]
     553 u_core.u_bunch_settings.staged[]
     529 u_core.u_bunch_settings.u_settings.copy_q[]
     471 u_core.trigger_event[]
     465 u_core.u_bunch_settings.settings_bunch[]

The area below the lower output buffer held the trigger decoder, the bunch settings' fences, the
command encoder and the output crossing's bunch side (about 61,000 um2 of cells in its top 226 um in
route-11), while the rest of it down to the core's edge was 4.5% full. Every wire from there to the
band or the channels passes the 243 um corridor west of the output buffers: the buffer blocks both
vertical layers and the pad ring abuts the core on the east. Moving one unit across left the others' wires
and the queue's own write and read sides on both sides of the buffer. The run was stopped after the
report of its 10th round. route-13 keeps logic out of that area by a hard placement blockage
instead.

route-13: a blockage below the lower output buffer
--------------------------------------------------

route-13 was a trial on a branch, not kept: route-11's flow with a placement blockage over the area
below the lower output buffer (from the buffer's west edge to 40 um short of the core's east edge,
and from the core's south edge to 10 um below the buffer), and the bunch trunk's east taps of the
south channel ended at its west edge. As a hard blockage it stopped detailed placement twice
(DPL-0036): first on a trunk buffer of the south channel's east taps, then on a buffer that the tree
stage put on a wire across it, 400 um from any legal site. As a soft blockage, global placement left
it empty (44 um2 of cells), and the queue (44,182 um2) and the bunch settings' fences moved whole
into the area above the upper output buffer, leaving the band at 46.7%. The tree stage ended setup
at -0.126 ns after four rounds of repair (-0.411, -0.170, -0.131, -0.126 ns) with hold at +0.07 ns.

Global routing read 9,795, 3,894 and 5,088 overflowed gcells after 5, 10 and 15 rounds. The crowded
row moved with the cells, to the upper output buffer and the corridor beside it (x 1800 to 2800 um,
y 1600 to 2000 um), on the same kinds of net: the bunch settings, the trigger events and the read
sides' pointer copies and hit counters. The run was stopped.

route-14 was the same trial with a target density of 0.68 in place of 0.55, so that the band could
hold the queue. Global placement split the queue again (13,955 um2 in the band, 30,233 um2 above the
upper output buffer), and the tree stage's setup repair did not settle (-0.541, -2.227, -0.384 and
-6.241 ns after its four rounds). It was stopped before global routing.

The four runs on the unit-gate RTL show one cause. The two output buffers stand against the core's
east edge, the pad ring abuts the core, and the buffers leave no vertical capacity, so every wire between the three zones of the east part (above the upper buffer, the builder band, below
the lower buffer) passes the corridor of about 240 um between the link FIFOs' east end and the
buffers, which is also the only way from the channels to the builder. The overflow over the buffers
is vertical: the SRAMs block both vertical layers (Metal2 and Metal4), while Metal5 passes over them
(global routing derates it by 12.1% in all). At the lower buffer's row, the core's 2,408 um hold two
FIFOs (1,381 um with the blocked slit between them) and the buffer (784.5 um), so about 250 um of
Metal2 and Metal4 carry every north-south wire of the east half.

``scripts/row_crossings.tcl`` counts the nets with pins on both sides of each output buffer's row, by
the unit of their first named pin. On the tree stage's databases:

.. list-table::
   :header-rows: 1

   * - Row
     - route-11
     - route-13
   * - lower output buffer (y 1187 to 1378 um)
     - 887 (unnamed 218, channels 157, clock 141, bunch settings 157)
     - 408 (unnamed 185, channels 170, clock 38)
   * - upper output buffer (y 1735 to 1926 um)
     - 649 (unnamed 262, channels 142, builder 92, clock 53)
     - 833 (unnamed 279, channels 124, bunch settings 168, clock 98)

The corridor is about 243 um wide, so it holds about 506 tracks on each of Metal2 and Metal4, or
about 730 after global routing's derating (0.45 and 0.1), fewer where the corridor's own cells take
pins. Both runs put more nets across one row than that. The blockage halved the lower row's count
and raised the upper row's by as much, since the bunch settings (about 160 nets, loads in every
channel) and part of the clock nets moved with the cells. Of route-11's 141 clock nets across the
lower row, 64 belong to the queue entries' trees, 29 to the tree stage's buffer stages ahead of
early branches and 15 to the buffers behind clock gates. Whichever zone global placement gives the queue, the bunch settings, the trigger decoder and the read sides' counters,
their wires to the others overflow that corridor or the gcells over the buffers. Moving cells between
the zones moves the overflow. What the next runs must change is the amount of wiring between the
zones: a second corridor east of the buffers (they would stand 100 um or more from the core's edge,
with the lane and pad drivers on the east side), the bunch settings split by channel so that each
part stands beside its loads, and the read sides' hit counters kept in their channels rather than
beside the register file.

route-15: more Metal2 for global routing
----------------------------------------

route-15 was a trial on a branch, not kept: global routing of route-11's tree stage with the Metal2
adjustment at 0.3 in place of 0.45, which gives the corridor about 76 more vertical tracks. It read
6,338, 2,692, 1,291, 1,960, 2,820 and 2,665 overflowed gcells after 5, 10, 15, 20, 25 and 30 rounds.
By the 20th round nearly all of it (1,901 of 1,960) was horizontal, in the pad ring east of the lower
output buffer, on 84 nets that go round the buffer's east end because the corridor is full: the
queue entries' clock trees, the builder's read data and the trigger decoder's stamp clock among
them::

    violation type: Horizontal congestion
        srcs: net:clknet_3_2_0_u_core.u_queue.g_entry\[8\].clk_entry
        comment: capacity:0 usage:1 overflow:1

The extra tracks took the overflow below route-11's for 15 rounds but did not cover the lower row's
887 crossings. The run was stopped in its 30th round. The next runs must bring the crossings of each
row well under the corridor's tracks before global routing (``scripts/row_crossings.tcl`` on the
tree stage's database) rather than trade one crowded row for the other.


route-16: output buffers in the east corners
--------------------------------------------

route-16 ran ``7b03a89`` (the unit-gate RTL of route-11, synthesis reused by content) with the two
output buffers moved from beside the builder band to the north-east and south-east corners of the
core, against its east edge: the upper in R0 with its pins facing south, the lower in MX with its
pins facing north. The corridor's soft blockages went with them, and the fence rules take the
builder band from the middle channel rather than from the buffers, so that fences keep the same
band and mouth as before. Every north-south wire of the east region now has the region's whole
width, 1,027 um between the FIFOs' east end and the core's edge, against the 243 um corridor of
route-11. Only the pads that stand over the buffers (seven on the north edge, five on the south
edge) route round their west ends.

The tree stage read 3.403 ns insertion and 0.300 ns skew for the bunch tree at slow (1.562 and 0.242
ns at fast), 4.240 and 0.450 ns for the core tree, with setup +0.051 ns and hold +0.06 ns after its
repair. Global routing ended with no overflow after 9 rounds, without ``-allow_congestion``. Its
report after 5 rounds listed 4,240 gcells over capacity, at the pin edges of the output buffers and
of the FIFO rows beside the middle channel::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          745551        202707           27.19%             0 /  0 /  0
    Metal3         1142942        289080           25.29%             0 /  0 /  0
    Metal4         1226672        160691           13.10%             0 /  0 /  0
    Metal5         1566562        129502            8.27%             0 /  0 /  0
    Total          4681727        781980           16.70%             0 /  0 /  0

The repair after global routing inserted 159 buffers for 58 slew, 73 fanout and 13 capacitance
violations and 37 for setup, and left setup at -0.023 ns on ``spi_miso`` (two endpoints) and hold
at -0.004 ns, with global-route parasitics. Its incremental rounds left no gcell over capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Output buffers
     - Overflowed gcells
   * - route-11
     - beside the builder band, against the east edge
     - 7,858, 4,873, 3,392 after 5, 10, 15 rounds; no convergence in 50 with ``-allow_congestion``
   * - route-16
     - north-east and south-east corners
     - 4,240 after 5 rounds, none after 9

Detailed routing of route-16 reached zero markers after 12 iterations (0 to 11) in 1 hour 36 minutes on
eight threads, with the router's own iteration count and no bound::

    38153 15327 13918 989 242 73 49 45 45 1 1 0

After iteration 5, 56 of the 73 markers were Metal2 spacing and 17 shorts, in small groups at the
mouth of the builder band and beside the upper link FIFOs' east end, several between clock nets and
the supply rails. Antenna repair then ran three rounds, each followed by detailed routing back to zero markers: 269
nets over the ratio (596 diodes), then 18 (40 diodes), then 2 (2 diodes), and the router's antenna
check found none after the third::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The whole routing stage took 3 hours 11 minutes on eight threads.

The ECO stage on route-16
-------------------------

On extracted wires the routed database read setup -1.55 ns (TNS -39.4 ns) and hold -0.16 ns at
slow. The ECO stage repaired 120 slew and capacitance violations and 59 fanout violations (113
buffers), setup (56 cells upsized) and hold (194 buffers), and its repair ended at -0.413 ns on one
endpoint with global-route estimates. It routed the 799 changed nets to zero markers in 8 router
iterations, but on extracted wires the result read setup -3.43 ns with TNS -1,743 ns over 1,743
endpoints, and hold +0.01 ns::

    tns max -1743.15
    wns max -3.43
    worst slack min 0.01

The cause is the fanout repair: it split high-fanout nets with ``sg13g2_buf_1`` cells that drive
0.27 to 0.55 pF of routed wire, with slews up to 3.4 ns, and ``-match_cell_footprint`` kept the
setup repair from sizing them up. The core reset's distribution shows it, before and after the
stage::

    before  u_core_reset/u_bypass.u_cell/X (sg13g2_mux2_2)  fanout 17  0.278 pF  arrival 5.736 ns
    after   fanout30177/X (sg13g2_buf_1)                     fanout 8   0.265 pF  slew 1.664 ns
            fanout30171/X (sg13g2_buf_1)                     fanout 8   0.548 pF  slew 3.440 ns
    recovery at a read side's hit register: +2.261 ns before, -1.898 ns after

The worst path after the stage is a clock gate enable in channel 2 (``u_entry_gate``), through
another such buffer (``fanout30199``, 0.349 pF, 2.2 ns slew). The ECO stage must not end worse
than it started: its fanout repair needs buffers sized for their routed load, or the setup repair
free to size them, and the stage should keep the database it started from when the extracted
result is worse. This was not changed in this run.

The ECO stage reworked (eco-2 on route-16)
------------------------------------------

eco-2 is the reworked ECO stage (``flow/scripts/eco.tcl``) on route-16's routed database, which the
Makefile's content stamps took over unchanged: synthesis to detailed routing were not run again. It
changes four things, each at a cause found on route-16:

- Sizing keeps the extracted wires. A cell sized up keeps its nets, so the parasitics read from the
  extraction stay on them; this was checked by sizing ``place21977`` (``sg13g2_buf_1`` to
  ``sg13g2_buf_4``) in a session with the extraction read: the annotation report stayed the same and
  the net's 0.24 pF stayed on the path, whose slack moved from -1.55 to -0.77 ns. A new buffer's
  net has no extracted wire, so the stage works in two rounds. Round 1 repairs fanout, slew and
  capacitance with the repair's own buffers, sizes up every driver that still breaks a limit on the
  extracted wires, routes the changed nets and extracts again. Round 2 sizes the drivers for every
  limit on round 1's wires, repairs setup by sizing and pin swaps only (``-sequence sizeup,swap``,
  no new nets), and inserts hold buffers, which are short nets beside their loads.
- New cells join their copies' fences (``fence_new_cells`` and ``keep_in_fences``, as the global
  routing stage does), since signoff-2 found the ECO's hold buffers of route-16 outside their fences.
- The bunch trunk's wide nets are routed afresh from their guides in every router call. Comparing
  the wires of every non-default-rule net before and after route-16's ECO stage showed that the
  router rewrites 1,105 of the 1,114 such nets that it reads back, while it changed 1,426 of 69,893
  other nets (799 of them the changed ones); in 16 trunk nets the rewrite dropped a segment (in
  ``clock_bunch_trunk_lead_0_net`` the Metal3 segment from x 671.5 to 721.9 um at y 1546.9 um).
- The trunk buffers' supply pins are joined in the stage (the database refuses to connect a
  do-not-touch cell), and antenna ratios are repaired with diodes after the last round, as the
  routing stage does. The stage keeps the routed database when its extracted result is worse by
  worst and total slack.

Round 1 routed the 456 changed nets and the 38 trunk nets to zero markers in eight router iterations
(9,419, 2,958, 2,838, 89, 8, 5, 5, 0). On its extracted wires setup read -2.55 ns (TNS -548 ns),
hold -0.16 ns, and 20 nets stood over the antenna ratio: its buffers (``sg13g2_buf_1``, sized by
the repair for bare pins) and their nets are new, which is what round 2 is for. In round 2 the
sizing for limits took 37 more drivers up, and the setup repair by sizing alone took its own view of
the extracted wires from -2.55 to -0.202 ns on one endpoint (61 cells up, 18 pin swaps); hold repair
put in 12 buffers (-0.157 to -0.015 ns, within the margin of 0.08 ns except that endpoint).

Two trials of round 2 did not finish. In the first, legalization stopped on a synchronizer flop that
the repair had sized up inside a full fence (DPL-0017, ``u_sync_copy1/stage1[4]`` of a link's read
pointer). The second freed every cell when that happened: the legalizer moved cells on 2,191 nets
(average 0.1 um, at most 79 um), and their routing went 18,097, 3,083, 2,553, 227, 27, 26 markers
(10 Metal2 and 3 Metal3 spacing, 13 shorts), each late iteration held for about 20 minutes by one
worker on one thread; it was stopped in its seventh iteration, two hours into the stage. The stage
now puts the cells that were sized up inside a fence back to their size when legalization fails, and
frees the other cells only if it fails again.

A third trial put the cells of the fences' groups back to their size when legalization failed: two
were, and legalization stopped on the same flop again. It then freed every cell, with 2,183 nets to
route again, and this time the router reached zero markers in ten iterations (18,229, 3,092, 2,529,
186, 29, 7, 5, 2, 2, 0; 55 minutes). Its antenna repair then took the nets over the ratio from 41
to 5 and to none, each round routed back to zero markers. On the extracted wires of the result,
setup read -0.771 ns (TNS -1.3 ns, five clock gate enables, the worst channel 2's ``u_flush_gate``)
against -1.547 ns (TNS -39.4 ns) before the stage, and hold -0.01 ns::

    ECO: setup -1.547 ns (TNS -39.4 ns) before, -0.771 ns (TNS -1.3 ns) after
    u_core.g_channel[2].u_channel.u_flush_gate.u_cell/GATE   10.39   11.16   -0.77 (VIOLATED)
    u_core.g_channel[2].u_channel.u_entry_gate.u_cell/GATE    9.57    9.82   -0.25 (VIOLATED)
    [INFO ANT-0002] Found 0 net violations.

The slew limits still broken there are the pads' own (the 4 mA ``scan_out`` pads read 14.2 ns
against 1.2 ns into the 10 pF board load) and one logic pin (``_63130_/B1``, 2.74 ns against 2.51 ns).
That trial's script was edited while it ran, and it stopped on a read error after writing its
database, so it counts as a measurement only. A fourth trial, with the stage as committed, puts back every cell sized up that
lies in or across a fence, then every cell sized up: legalization failed in all three steps, so the
flop is not held back by a sized cell of its own, and the cause (a hold buffer joined to a full fence
is the next candidate) is not found yet. That trial, too, freed every cell (1,736 nets).

The cause was then found by replaying round 2 on round 1's database in a session of its own: the
flop that legalization could not place was held, unchanged and inside its own fence (58% full), but
that fence had just taken two of round 2's hold buffers (``hold30372``, ``hold30373``), and 36 cells
had joined fences in the round. With those 36 cells out of their fences again, legalization passed
with every other cell held. The stage (``fa30198``) now takes the cells that joined a fence in the
round out of it before any other fallback. In the fifth trial, with it, round 1 repeated the figures
above, and round 2's legalization passed with every other cell held once the 36 cells had left their
fences, leaving 654 nets to route again (against 1,736 to 2,191 with every cell free); its routing
started at 9,682 markers and had not finished when this record was written.

route-17: the whole flow with the reworked ECO stage
====================================================

route-17 is ``make final`` on eight threads from an empty build folder at ``53a2a57``: route-16's
scripts, with the tree stage joining the trunk buffers' supply before it marks them do-not-touch,
and the stages reading only the constraint files that the flow sources. Synthesis to detailed
placement took 15 minutes, the tree stage 30, global routing with its repair 32. Global routing
ended with no overflow and the same repair figures as route-16 (-0.023 ns on ``spi_miso``).
Detailed routing reached zero markers in 15 iterations, with the router's own iteration count, and
its antenna repair took the nets over the ratio from 17 to none, in 2 hours 13 minutes in all::

    38168 15180 13906 1169 329 47 40 40 1 1 1 1 1 1 0
    [INFO ANT-0002] Found 0 net violations.

The ECO stage (``eco.tcl`` as at ``fa30198``) ran both rounds in 1 hour 30 minutes. Round 1 sized
64 drivers for the extracted slew and capacitance limits and routed 418 nets and the 38 trunk nets
to zero markers in 7 iterations. Round 2's legalization failed with the other cells held until the
62 cells that had joined fences in the round left them again, and then passed, with 702 nets to
route again; they reached zero markers in 7 iterations, and two antenna repair rounds left 2 nets
over the ratio::

    ECO: legalizing with the other cells held failed; 62 cells that joined a fence in this round leave it
    ECO: 702 nets to route again
    ECO: setup -1.586 ns (TNS -128.3 ns) before, -0.444 ns (TNS -0.7 ns) after

.. list-table:: route-17 on extracted wires at slow, before and after the ECO stage
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS (ns)
     - -1.586
     - -0.444
   * - Setup TNS (ns)
     - -128.3
     - -0.7
   * - Hold WNS (ns)
     - -0.12
     - +0.03
   * - Nets over the antenna ratio
     - 0
     - 2

On the final database, with every tree net extracted, ``scripts/bunch_clock.tcl`` passes:
insertion 3.136 ns and skew 0.392 ns at slow, 1.452 ns and 0.245 ns at fast, over 3,401 sinks.
The designed trunk is no longer cut by the ECO stage's router. ``scripts/tmr_spacing.tcl`` fails:
flops and clock gates of sibling copies stand 16.32 um apart at least, but 114 pairs of other cells
are closer than 15 um, worst 0.00 um between round 2's hold buffer ``hold30353`` in a read pointer
copy (channel 2, link 0) and a sibling copy's cell. These are the hold buffers that left their
fences so that round 2 could legalize.

Not run on route-17: the seal ring and fill, the sign-off command, the power workloads, the scan
shift and BIST simulations on its netlist, and the hand-off views.

``signoff run --only grid,routing,antenna`` on route-17's final database found every supply pin on
its net, no routing rule marker and no open net, so the grid, routing rule and open rows left the
pending list. The antenna item found 2 nets over the ratio (``net22915``, 282.25 on Metal3, and
``net22155``, 264.92, both left by the ECO stage), and the top layer item still counts the 51
signal ports on their bond pads.

route-18: the flow on twelve threads, stopped in the ECO stage
==============================================================

route-18 is ``make signoff NUM_CORES=12`` at ``35bb43a`` from an empty build folder, started as
the release run of that commit. Synthesis to detailed placement took 12 minutes, the tree stage 26
and global routing 40, with no overflow (Metal2 27.1%, Metal3 25.3% used). Detailed routing reached
zero markers in 17 iterations, and three antenna rounds took the nets over the ratio from 21 to 3
to none, in 2 hours 5 minutes::

    37549 14912 13569 1209 230 80 28 20 20 3 2 2 1 1 1 1 0

On its extracted wires at slow the ECO stage started from setup -1.56 ns (TNS -30.5 ns) and hold
-0.15 ns. Round 1 sized 70 drivers, buffered 191 nets (56 fanout and 35 slew violations) and routed
448 nets and the 38 trunk nets to zero markers, after which setup read -2.69 ns (TNS -648.8 ns).
Round 2 sized 23 drivers for the limits, and setup repair by sizing and pin swaps went from -1.512
to -0.119 ns on one endpoint (a channel 2 entry gate enable), hold repair from -0.144 to +0.080 ns
with 2 buffers. Legalization then failed as in route-16 and route-17, and the fallback took 61
cells out of their fences::

    [ERROR DPL-0017] cannot place instance u_core.g_channel\[0\].u_channel.g_link\[2\].u_link.u_read_pointer_sync/u_sync_copy1/stage1\[4\]$_DFF_PN0_.
    ECO: legalizing with the other cells held failed; 61 cells that joined a fence in this round leave it

The 710 nets that changed routed to zero markers in 8 iterations (9900 to 0), 38 nets were over the
antenna ratio, and after the repair inserted 83 diodes the next router call stopped the stage::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO GRT-0015] Inserted 83 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The global routing of the changed nets had ended with congestion (the stage allows it), and the
antenna repair's own global routing marked guides as congested, which the router refuses for the
whole design. route-17 on eight threads had met neither. No final database was written, so the
sign-off command did not run on route-18.

Two causes were found and fixed in the ECO stage (``34402c5``):

* Legalization. Replaying round 2 on route-18's round 1 database (two threads) gave the same
  failure. The held flop that the legalizer names belongs to one of the 41 fences that took cells
  in the round (61 cells: 44 new or resized cells that joined their copy's fence, and 17 that stood
  inside a fence). With the members of those 41 fences freed (3,708 cells)
  legalization passed, moving 414 cells by 9.4 um on average and 92.6 um at most, and
  ``scripts/tmr_spacing.tcl`` passed on the result (no sibling pair under 15 um). On route-18's
  routed database before the ECO stage it passes as well, so route-17's 114 pairs came from the old
  fallback. That fallback now comes second.
* Congested guides. Each router call first passes guides marked congested to the router unmarked
  (checked on route-18's round 1 database with three guides marked by hand), and antenna repair may
  take up to five rounds, as in the routing stage.

eco-3 is the ECO stage with both fixes (``34402c5``) on a copy of route-18's routed database, on ten
threads. Round 1 repeated route-18's (448 nets, zero markers). In round 2 legalization failed with
the other cells held on the same flop, passed once the 3,708 members of the fences that took cells
were freed, and the 1,114 nets that changed routed to zero markers in 9 iterations. 40 nets were
over the antenna ratio, and the router took the antenna round's 1,596 congested guides unmarked::

    ECO: legalizing with the other cells held failed; 3708 cells of the fences that took cells in this round are freed
    ECO: 1114 nets to route again
    12317 2004 1602 192 11 8 2 2 0
    [INFO ANT-0002] Found 40 net violations.
    ECO: 1596 guides marked congested passed to the router unmarked

That antenna round routed to zero markers (2545 180 117 17 0) and left 6 nets over the ratio, the
second round (325 unmarked guides) left 1, and a third round started on 71. The stage had not ended when this record was written,
so its end figures, the final database and the checks on it are not recorded here.
