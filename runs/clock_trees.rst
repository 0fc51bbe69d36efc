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
