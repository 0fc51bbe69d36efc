First synthesis of roc_chip
===========================

Commit ``ada0ecb``, ``make synth`` with ``flow/config.mk`` (Yosys with ``read_slang``, clock-gate
inference, ``ABC_AREA = 1``), typical-corner cells. Figures from ``signoff run --only size`` and the
flow's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (``synth_cells``)
     - 61,749
   * - Logic cells, without buffers and ties (``logic_cells``)
     - 52,989
   * - Registers
     - 8,950
   * - Clock gates
     - 477
   * - Flops behind clock gates (``scripts/gated_flops.tcl``, netlist of ``96dc442``)
     - 95.0%
   * - Size check against 1.5 times the locked 62,000
     - passed

The plan estimated 31,000 cells. The count is 1.7 times that. The difference is the triplicated
state (one voter, one multiplexer and one clock gate per copy, about 360 copies), the three
synchronizers of every voted pointer (about 620 cells per channel), and about 2,000 more registers
than the estimate assumed. A quick Yosys mapping of ``roc_core`` at ``PREFETCH_DEPTH`` 1 gives about
1,200 cells fewer than at 2, which would bring the count no nearer the estimate in any useful way, and
it halves the builder's throughput (521 words per 1000 cycles, against the locked goal of 950).
``PREFETCH_DEPTH`` therefore stays at 2.

Power budget at first synthesis
-------------------------------

``scripts/power_workloads.sh`` on the synthesized netlist of commit ``96dc442`` (the RTL before the
channel entry registers), without parasitics, at the typical corner, with the activity of the bench runs ``workload``, ``partial`` and ``idle`` in the windows that they print:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Ratio to full load
     - Target
   * - full load
     - 14.70 mW
     - 
     - 
   * - partial
     - 10.81 mW
     - 73.6%
     - at most 40%
   * - idle
     - 4.06 mW
     - 27.7%
     - at most 15%

Both ratios miss. The specification's budget had already predicted that the always-on set, the flush
handshakes and the clock gates that hang from the root set a floor above 15%. These figures leave out
wire capacitance and the clock tree. The miss stands in ``signoff/pending`` until the figures on the
routed netlist are in.
