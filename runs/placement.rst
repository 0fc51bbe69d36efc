Placed timing of roc_chip
=========================

The flow places the full chip (``make place``): 14 SRAMs in their rows and channels, about 53,000
logic cells and 8,950 scan flops, four stitched scan chains, fenced triplicated copies, and then
repairs setup at the slow corner. Slack is from OpenSTA on the placed database with the placement
parasitics estimate, ideal clocks, 5% derates and the SDC's uncertainty. The target before clock
tree synthesis is a worst ``clk_core`` slack no worse than -0.42 ns (5% of the period).

place-1: the read side's compare loop
-------------------------------------

At commit ``06944aa`` the worst ``clk_core`` path ran from the builder's ``current_crossing`` flops at
the east end of the core, along the channel to a link's read side, through the 16-bit crossing
compare, the group select and the slot shift::

    0.47  u_core.u_builder.current_crossing[0]$_DFF_PN0_/Q
    1.46  _44247_/Y (sg13g2_nand2_1)         wire across the channel
    5.50  _44311_/Y (sg13g2_nand3_1)         end of the 16-bit compare
   14.06  ...u_read.g_slot[1].hit_q[27]/D
   -6.43  slack (VIOLATED)

The builder's event view (``current_valid``, ``current_crossing``, ``expire_limit``, ``horizon``
and the crossing counter) is now registered at each channel entry behind a clock gate that opens
on a change, and the builder waits four cycles instead of three before an event's header
(``f5bc3cb``). The bench passes all twelve runs and the throughput figure stays at 1000.

place-2: counters and settings across the core
----------------------------------------------

At ``f5bc3cb`` the worst path (-4.02 ns) ran from ``LINK_ENABLE`` in the registers, in the
north-east, to a channel in the south-west, where a disabled link's expiries went straight into a
32-bit count. The link enables are registered at the channel entry and the expiries are registered
before the add (``ada0ecb``). Setup repair after detailed placement (``flow/scripts/place_repair.tcl``)
was added in the same commit. An experiment that ran that repair alone on the place-2 database took
the worst ``clk_core`` slack from -4.02 ns to -1.80 ns, with the 32-bit count still the worst path.

place-3: the builder's limits
-----------------------------

With both changes the worst ``clk_core`` slack was -1.67 ns, on the enable of the builder's unit clock
gate: the horizon subtraction (``crossing_core - bound_core - 24``) and its compare with the held
value fed the gate in one cycle. The read sides' slot path from the SRAM capture registers came next at
-1.51 ns. Two pad paths also showed: ``spi_miso`` from the core-domain response register
(-42.9 ns, fixed by a bound that matches the SPI budget) and from ``spi_cs_n`` through the frame reset
(-39.4 ns, fixed by a pin-to-pin bound of 10 ns, the time that the SPI budget leaves).

place-4: where it stands
------------------------

At ``0a6e2a4`` (limit compare registered, ABC mapping for 6 ns, ten repair passes) the setup repair
after detailed placement reports::

    Iter | Removed | Resized | Inserted | ... |    WNS  |  StTNS  | EnTNS  | Viol
       0*|       0 |       0 |        0 | ... |  -4.905 | -1181.2 | -1872.4| 1852
   final |       0 |     231 |       73 | ... |  -1.039 |   -28.4 |   -1.2 |    3

and OpenSTA on the placed database gives, by path group:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Worst endpoint
   * - ``clk_core``
     - -1.15
     - ``u_core.u_builder.limits_changed_q``
   * - ``clk_core``, next
     - -0.80
     - ``...g_link[3].u_link.u_read.g_slot[1].hit_q[6]``
   * - ``clk_bunch``
     - +4.35
     - 
   * - ``clk_spi``
     - +0.14
     - 
   * - asynchronous
     - +0.13
     - 

At ``0a6e2a4`` the bound of -0.42 ns was not met. The builder's limit compare still holds two subtractions, a
multiplexer and a 32-bit compare in one cycle. The read side's slot path starts at the SRAM capture
registers and runs through the head compare, the group select and the slot shift, because a word can
be taken straight from the capture register. That bypass is what lets ``PREFETCH_DEPTH`` 2 stream one
word a cycle. Removing it moves the path's start to the slot registers but needs ``PREFETCH_DEPTH`` 3
for the same throughput (about 900 cells a step). Hold was not repaired at placement, and no clock
tree was built. The miss stands in ``signoff/pending``.

place-5: the bound met
----------------------

Five changes between ``0a6e2a4`` and ``6b02519`` took the placed design to positive slack:

* the builder's next limits are registered before their compare, and the prefetch slots are written as
  a ring, so that the slot data and their gate no longer wait for the take decision (``a4539de``);
* the latency and bound settings are copied beside the builder's limit subtractions, which took a
  quarter of the cycle of wire out of the worst path (-0.88 ns at ``a4539de``, ``c32fae5``);
* the builder's and the registers' group gates hang from the root clock, with no unit gate above them
  (``c855659``, for the clock tree rather than for placement);
* the triplication fences are sized at the placement density rather than at a third of it. Legalizing
  empties a fence of every other cell, so the sparse boxes had pushed logic up to 360 um aside at the
  first detailed placement (HPWL +21%), and the repair had to win that back. At the placement density
  the first legalization moves cells at most 213 um (HPWL +6%) and the last one 18 um (HPWL +1%);
* the 10 um slits between the SRAM rows and columns are blocked, and the test clock muxes and the lane
  output muxes stand beside their pads (``b9c39d7``, ``1ef9d6a``).

The repair after detailed placement ends with no violation::

    Iter | Removed | Resized | Inserted | ... |    WNS  |  StTNS  | EnTNS  | Viol
   final |       0 |      29 |        6 | ... |   0.071 |     0.0 |    0.0 |    0

and OpenSTA on the placed database (ideal clocks, placement parasitics, slow corner, 5% derates):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Worst endpoint
   * - ``clk_core``
     - +0.03
     - ``...g_link[3].u_link.u_read.g_pointer[1].u_copy/copy_q[0]``
   * - ``clk_bunch``
     - +4.30
     - ``cmd_out[0]``
   * - ``clk_spi``
     - +0.60
     - ``spi_miso``

The placed bound is met. The read pointers' update through their voters is now the longest path, as
the requirements foresee for the builder's state and the queue pointer.

Fence rules at the RTL freeze
-----------------------------

The route-2 congestion (the bunch settings' column of three fences in the builder's band) led to
three placement trials on the frozen RTL before the release run. Slack is at the slow corner with
ideal clocks at placement and propagated clocks in the tree stage, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Fence rule
     - First legalization
     - Setup at placement
     - Tree stage
   * - columns anywhere but in the builder's band (``188f197``)
     - not recorded
     - not recorded
     - -2.76 ns before repair, -0.11 ns after four rounds
   * - rows everywhere, density 0.45
     - HPWL +14%, 254 um
     - -7.20 ns before repair, -2.14 ns after
     - not run
   * - rows unless a column is 100 um nearer, density 0.55
     - HPWL +9%, 250 um
     - -4.55 ns before repair, -3.08 ns after
     - -4.84 ns before repair (stopped)

A row keeps a channel open, but preferring rows everywhere took copies far from their logic where
a channel is crowded, and the worst paths (a link's crossing compare into its read pointer copies in
channel 1) lengthened. The freeze rule, run on to global routing, put the bunch settings' column
across the middle channel's east end (x 1546 to 1637 um, y 1395 to 1716 um) and left 1,824 gcells
over capacity after 15 rounds, nearly all within x 1400 to 1800 um and y 1200 to 1800 um, at the
FIFO pin edges beside it. The release run therefore keeps columns out of the link channels as well
as the builder's band, and allows rows there; the settings stand as a row at x 1428 to 1734 um,
y 1486 to 1580 um.
