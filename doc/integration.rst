=================
Integration notes
=================

``roc_chip`` is a complete die in IHP SG13G2: 3117.86 um square, with its own ring of 67 pads in the
kit's I/O cells, a seal ring and metal fill. You bond it into a module beside twelve front-end chips,
give it the bunch clock that they share, a core clock and an SPI master, and read its events from
four double-data-rate lanes. This page tells you how to supply, start, configure and test it, what
the board must meet at its pins, and which views you receive.

The design is not signed off. The figures below come from release-1, the release build of ``make
signoff`` from a clean checkout, and the hand-off views are written from its final database by
``make handoff``. *Interface of roc_chip* remains the reference for every port, frame and register, and the
tables here repeat only what you need to bring the chip up.

Supplies and pads
=================

*Pinout* lists every pad with its number, cell, direction, drive and bond-pad centre. The pads are
numbered counter-clockwise from the north end of the west side. The bond pads are 70 um square on
TopMetal2, with their centres 105 um from the die edge, and the narrowest pitch is 118 um on the west
side.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Cell
     - Feeds
   * - ``VDD``, ``VSS``
     - six of each, at least one pair on every side
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - logic, SRAMs and the core side of the I/O cells
   * - ``IOVDD``, ``IOVSS``
     - two of each, one pair on the west side and one among the lanes on the east side
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - the pad side of the I/O cells

The core supply is 1.2 V nominal and the I/O supply 3.3 V nominal, the kit's values for these cells.
The chip is timed, and its timing views are written, at the corners in the table below. You must bond
every supply pad, because the static IR drop was computed with all six pads of each core rail fed
(0.17% on ``VDD`` and 0.22% on ``VSS`` on release-1). The I/O pair among the lanes serves their five
30 mA drivers, which switch together.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core
     - I/O cells
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typ
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C (SRAM view at -55 C)

Power-up, reset and configuration
=================================

Hold ``core_rst_n`` and ``bunch_rst_n`` low while the supplies come up and until ``core_clk`` and
``bunch_clk`` run, and hold ``test_mode``, ``scan_en`` and ``bist_mode`` low in normal operation. Each
reset is asserted asynchronously and released through synchronizers in its own domain, so a reset pad
may rise at any time once its clock runs. A reset of one domain alone leaves the other running.
*Interface of roc_chip*, section Resets, gives what each reset clears.

SPI frames are 32 bits in mode 0 (``spi_sclk`` idles low, both lines are sampled on the rising edge),
most significant bit first. Each frame returns the response to the previous complete frame, so you read
a register's value in the frame after the read request. The SPI clock may run at up to 10 MHz.

.. list-table:: SPI request on ``spi_mosi``
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - Register address
   * - 23:16
     - Zero
   * - 15:0
     - Write data

.. list-table:: SPI response on ``spi_miso``
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``VALID``, the previous frame was executed
   * - 30
     - ``CORE_RESET``, the previous frame arrived during a core reset and was dropped
   * - 29
     - ``BAD_ADDRESS``
   * - 28
     - ``READ_ONLY``
   * - 22:16
     - Address of the previous frame
   * - 15:0
     - Read data, or the data of a write

Start the chip in this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Check
   * - 1
     - Release ``bunch_rst_n`` and ``core_rst_n`` with both clocks running.
     - 
   * - 2
     - Read ``CHIP_ID`` (0x00) and ``STATUS`` (0x08). Leave at least 100 ns between the rise of
       ``core_rst_n`` and the 32nd rising ``spi_sclk`` of the first frame.
     - ``CHIP_ID`` reads 0x4B52. ``STATUS.SETTINGS_SYNCED`` (bit 9) is 1, about 20 core cycles after
       the core reset ends.
   * - 3
     - Write ``LINK_ENABLE`` (0x02), ``TRIGGER_LATENCY`` (0x03), ``FE_LATENCY_BOUND`` (0x04) and
       ``MAX_HITS`` (0x05).
     - ``STATUS.CONFIG_ERROR`` (bit 0) is 0. It is 1 unless *L* >= *B* + 24 + 2 and *B* + 24 <= 250,
       where 24 is ``RECEIVE_LATENCY`` (0x0D).
   * - 4
     - Send IDLE frames on ``trig_in``, then a BCR. Send a BCR after every bunch reset.
     - ``STATUS.TRIGGER_LOCKED`` (bit 1) is 1 after four IDLE frames at one phase.
   * - 5
     - Let the front ends send K28.5.
     - ``LINK_ALIGNED`` (0x09) shows a 1 for every enabled link.
   * - 6
     - Write 1 to ``CONTROL.COUNTER_CLEAR`` with the enables kept (0x01 = 0x0007), then send triggers.
     - Records appear on the lanes, and ``EVENT_COUNT`` (0x14, 0x15) counts them.

.. list-table:: Registers used at start-up
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0x4B52
     - Chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0003
     - [0] ``BUILD_ENABLE``, [1] ``OUTPUT_ENABLE``, [2] ``COUNTER_CLEAR``, [3] ``BIST_START``
   * - 0x02
     - ``LINK_ENABLE``
     - RW
     - 0x0FFF
     - One bit per link
   * - 0x03
     - ``TRIGGER_LATENCY``
     - RW
     - 200
     - [9:0] *L* in crossings
   * - 0x04
     - ``FE_LATENCY_BOUND``
     - RW
     - 150
     - [7:0] *B* in crossings
   * - 0x05
     - ``MAX_HITS``
     - RW
     - 1023
     - [11:0] most hit words in one record
   * - 0x08
     - ``STATUS``
     - RO
     - 
     - [0] ``CONFIG_ERROR``, [1] ``TRIGGER_LOCKED``, [6] ``BIST_DONE``, [7] ``BIST_FAIL``,
       [8] ``BIST_RUNNING``, [9] ``SETTINGS_SYNCED``, and queue, builder and lane state
   * - 0x09
     - ``LINK_ALIGNED``
     - RO
     - 0
     - One bit per link
   * - 0x0C
     - ``BIST_FAIL``
     - RO
     - 0
     - [11:0] link FIFO *k*, [12] output buffer 0, [13] output buffer 1
   * - 0x0D
     - ``RECEIVE_LATENCY``
     - RO
     - 24
     - *R* in crossings

A core reset does not change ``LINK_ENABLE``, ``TRIGGER_LATENCY`` or ``FE_LATENCY_BOUND``, which the
bunch domain keeps, but it returns ``CONTROL`` and ``MAX_HITS`` to their reset values. After a bunch
reset the crossing counter restarts at 0, and hits match their triggers again only after the next BCR.

Clocks and timing at the pins
=============================

.. list-table::
   :header-rows: 1

   * - Pad
     - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - ``clk_core``
     - 120 MHz
     - event builder, FIFO read sides, output buffers, registers, BIST
   * - ``bunch_clk``
     - ``clk_bunch``
     - 40 MHz
     - receivers, trigger decoder, command lines and lanes, and the scan shift clock (20 MHz)
   * - ``spi_sclk``
     - ``clk_spi``
     - at most 10 MHz
     - SPI slave, only inside a frame
   * - ``lane_clk`` (output)
     - ``clk_lane``
     - 40 MHz
     - forwarded copy of the bunch clock, low while the lanes are stopped

The three input clocks are asynchronous to each other. Every budget below is counted from the clock
at its pad, so the chip's own clock insertion is inside it, and the board's trace delays are yours to
add. The constraints of each mode state the same budgets (``flow/sdc/ports.sdc``, and the SPI and scan
budgets in ``flow/sdc/scan.sdc`` and ``flow/sdc/shift.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at the pins
   * - ``link_data``, ``trig_in``
     - rising ``bunch_clk``
     - valid from 13 ns after the edge until 2 ns after the next
   * - ``cmd_out``
     - rising ``bunch_clk``
     - valid at most 12 ns after the edge
   * - ``lane_data``
     - each edge of ``lane_clk``
     - within 1.5 ns of the edge
   * - ``spi_cs_n``, ``spi_mosi``
     - falling ``spi_sclk``
     - valid at most 40 ns after the edge, held 0 ns
   * - ``spi_miso``
     - rising ``spi_sclk``
     - valid at least 40 ns before the master's sampling edge, held 0 ns after it
   * - ``scan_in``, ``scan_out``
     - rising ``bunch_clk`` in shift
     - 40% of the 50 ns shift period outside the chip

Each lane carries two bits per crossing, launched on the rising and the falling edge of ``lane_clk``.
Sample the lanes with a delayed copy of ``lane_clk``. ``lane_data`` and ``lane_clk`` leave through
identical output stages and the same pad cell, so their edges stay within the window only while the
five lane traces are matched and loaded alike.

Pad strengths and board loads
=============================

The constraints time each output into the board load below, and each input with a 0.5 ns edge. The
loads lie above the output pads' own Liberty limits (0.7 to 2.6 pF) but inside their delay tables. A
heavier load than listed is not timed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pad cell
     - Drive
     - Board load
   * - inputs
     - ``sg13g2_IOPadIn``
     - 
     - 
   * - ``lane_data[3:0]``, ``lane_clk``
     - ``sg13g2_IOPadOut30mA``
     - 30 mA
     - 3 pF
   * - ``cmd_out[1:0]``, ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - 10 pF
   * - ``scan_out[3:0]``
     - ``sg13g2_IOPadOut4mA``
     - 4 mA
     - 10 pF

``spi_miso`` is driven low while ``spi_cs_n`` is high, so it cannot share a line with another slave's
output. ``cmd_out[0]`` serves links 0 to 5 and ``cmd_out[1]`` links 6 to 11.

Test access
===========

Scan
----

Every flop except the clock gates' latches is a scan flop, in four chains from ``scan_in[3:0]`` to
``scan_out[3:0]``. Chains 0 to 2 hold 2,263 flops and chain 3 holds 2,261 in the final netlist of release-1, so a load takes about
113 us at the 20 MHz shift clock. To shift, set ``test_mode`` and ``scan_en`` to 1 and clock the chains
from the ``bunch_clk`` pad at up to 20 MHz. Test mode clocks every domain from ``bunch_clk`` and takes
each reset straight from its pad, so hold ``core_rst_n`` and ``bunch_rst_n`` high while you shift.
``scan_en`` also opens every clock gate. The SRAMs are not scanned, but the registers that feed and
capture them are.

``make check-scan`` shifts a 1010 pattern, a walking one and a walking zero through all four chains of
the final netlist and compares each output with its input one chain length earlier. It passed on
the final netlist of release-1 (13,580 shift cycles). Test patterns for capture are not part of this hand-off.

Memory BIST
-----------

The BIST runs March C- over all fourteen SRAMs at once on ``core_clk`` at 120 MHz.

#. Set ``bist_mode`` to 1. The receivers stop writing, and the builder and output unit are held idle.
#. Write 0x000B to ``CONTROL`` (0x01), which sets ``BIST_START`` and keeps the builder and output
   enables.
#. Wait for ``STATUS.BIST_RUNNING`` (bit 8) to fall and ``STATUS.BIST_DONE`` (bit 6) to rise, after
   5,132 core cycles (43 us).
#. Read ``BIST_FAIL`` (0x0C). Each bit that is 1 names an SRAM that returned a wrong word.
#. Set ``bist_mode`` to 0. Every link FIFO and both output buffers are flushed, since the test
   overwrites them.

If ``bist_mode`` falls during the run, the run stops and ``BIST_DONE`` stays 0. ``make check-bist``
runs the whole test over SPI on the final netlist, and all fourteen SRAMs passed on the final
netlist of release-1.

Hand-off views
==============

``make handoff`` writes the views to ``build/handoff/`` from the final database named by the
Makefile's ``RESULTS``, and never rebuilds that database. ``make handoff-check`` then reads every view
as you would and fails if one is missing or does not read.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``roc_chip.gds``
     - finished layout, top cell ``roc_chip``, with seal ring and metal fill
     - tape-out, and the bond diagram from its bond pads
   * - ``roc_chip.lef``
     - abstract: the die outline, a pin on the bond pad of every signal and supply pad (TopMetal2), the
       core grid's top stripes in the supply pins, and an obstruction over the die on every layer
     - placing the die in a package or module view
   * - ``roc_chip_slow.lib``, ``roc_chip_typ.lib``, ``roc_chip_fast.lib``
     - timing model of the functional mode at each corner, each written in a session of its own
     - timing the board's interfaces with the chip as one cell
   * - ``roc_chip.v``
     - flat netlist with the pad ring and the antenna diodes, without fill cells and bond pads
     - simulation and flat timing
   * - ``roc_chip_slow.spef``, ``roc_chip_typ.spef``, ``roc_chip_fast.spef``
     - extracted parasitics of each corner
     - flat timing with ``roc_chip.v``
   * - ``roc_chip_func.sdc``, ``roc_chip_shift.sdc``, ``roc_chip_bist.sdc``
     - constraints of each mode, flat, with propagated clocks
     - flat timing with ``roc_chip.v``

The kit's extraction rules are nominal only. The typical parasitics are extracted with them, and the
slow and fast files scale every capacitance by 1.12 and 0.88, the spread of the kit's other rule sets.
The sign-off timing takes the corners the same way.

The timing models cover the functional mode only. In them ``lane_clk`` is an output of ``bunch_clk``,
like the four lanes, so you judge the lane window from the arcs of the five outputs. Time the shift
and BIST modes, and any path inside the chip, from the netlist, parasitics and constraints.

The load check read every view of release-1. In ``func`` and ``bist`` its flat timing gave a setup
WNS of -0.70 ns at slow, a clock gate enable in channel 2, and -0.09 ns on ``lane_data[2]``, and no
other mode or corner missed setup or hold, as the sign-off command found on the same database. So the
netlist, parasitics and constraints time the chip as sign-off does. Through the slow timing model one
board path misses: ``spi_miso`` against its 10 ns maximum delay, by 1.13 ns. The constraint bounds the
path from the core-domain response register to the pin and leaves the core clock's insertion out
(``-ignore_clock_latency``). A timing model cannot leave it out, because its arc from ``core_clk`` to
``spi_miso`` holds the insertion of about 4 ns at slow along with the path itself. On eco-5 the flat
timing met the same bound with 3.23 ns to spare where the model missed by 0.77 ns; the flat figure of
this path was not read on release-1. Time ``spi_miso`` from the netlist, or add the insertion to the
budget when you use the model.

Power
=====

The figures are standard-cell power at the typical corner, from the final netlist of release-1 with
its extracted parasitics and the activity of the bench's workload runs (``make check-power``, run by
``make signoff``). SRAM and pad power are not included, and the SRAM figures rest on the kit's typical
SRAM model, so treat them as estimates. Both ratios miss their targets.

.. list-table::
   :header-rows: 1

   * - Workload
     - Definition
     - Power (release-1)
     - Share of full load
     - Target
   * - full load
     - all twelve links saturated, 1 MHz triggers
     - 22.22 mW
     - 100%
     - reference
   * - partial
     - three links, 100 kHz triggers
     - 11.68 mW
     - 52.6% (missed)
     - at most 40%
   * - idle
     - links sending idle characters, no triggers
     - 5.57 mW
     - 25.1% (missed)
     - at most 15%

.. list-table:: Power by clock and cell class (release-1, mW)
   :header-rows: 1

   * - Part
     - Full load
     - Partial
     - Idle
   * - ``core_clk`` domain
     - 14.04
     - 7.67
     - 2.89
   * - ``bunch_clk`` domain
     - 8.01
     - 3.98
     - 2.69
   * - lane clock
     - 0.17
     - 0.02
     - 0.00
   * - clock tree cells and clock-net switching
     - 11.02
     - 6.85
     - 3.87
   * - clock gates
     - 0.49
     - 0.34
     - 0.19
   * - registers
     - 8.59
     - 3.46
     - 0.98
   * - combinational logic
     - 2.10
     - 1.01
     - 0.52
   * - leakage
     - 0.02
     - 0.02
     - 0.02

The units below sum the three channels. The shared trees are the clock buffers above the first
clock gate that serve more than one unit.

.. list-table:: Power by unit (release-1, mW)
   :header-rows: 1

   * - Unit
     - Full load
     - Partial
     - Idle
   * - channels 0 to 2, FIFO wrappers
     - 0.85
     - 0.31
     - 0.13
   * - channels 0 to 2, channel clock tree
     - 0.92
     - 0.67
     - 0.33
   * - channels 0 to 2, channel logic
     - 1.42
     - 1.30
     - 0.34
   * - channels 0 to 2, group select
     - 0.28
     - 0.20
     - 0.00
   * - channels 0 to 2, read sides
     - 7.63
     - 2.53
     - 0.20
   * - channels 0 to 2, receivers
     - 2.81
     - 1.35
     - 0.86
   * - channels 0 to 2, write sides
     - 2.60
     - 0.84
     - 0.23
   * - clocks and resets
     - 0.10
     - 0.10
     - 0.10
   * - command encoder
     - 0.03
     - 0.03
     - 0.03
   * - core top level
     - 0.04
     - 0.04
     - 0.04
   * - event builder
     - 1.15
     - 0.91
     - 0.02
   * - event queue
     - 0.19
     - 0.13
     - 0.12
   * - memory BIST
     - 0.03
     - 0.03
     - 0.03
   * - output buffers
     - 0.31
     - 0.03
     - 0.00
   * - output unit
     - 1.06
     - 0.50
     - 0.43
   * - registers and SPI
     - 0.30
     - 0.30
     - 0.30
   * - shared clock tree, bunch
     - 0.64
     - 0.64
     - 0.64
   * - shared clock tree, core
     - 1.54
     - 1.47
     - 1.46
   * - trigger decoder
     - 0.32
     - 0.31
     - 0.31

The clock trees above the first clock gates run in every workload and take most of idle, with the
receivers' always-on capture, the registers and the trigger decoder. In the full-load run the SRAMs
add 0.36 mW (estimate) and the pads 11.74 mW.

Known limitations and open items
================================

Each item stands in the project's list of open sign-off items with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - State in release-1
     - What it means for you
   * - DRC and LVS
     - clean on the kit's main deck and density rules and in LVS; the kit's extra rules, which a
       release of this size leaves out, were still running in the ``make signoff`` run
     - The GDS meets the kit's rules that the release judges. It is not signed off as a whole.
   * - Setup
     - ``func`` and ``bist`` setup -0.703 ns at slow on 86 endpoints (clock gate enables), met at
       typical and fast; hold met in every mode and corner
     - The core clock is not yet met at 120 MHz at the slow corner. At typical and fast it is.
   * - Lane window
     - -0.089 ns at slow on 4 of 11 lane endpoints
     - The sign-off timing misses the 1.5 ns window at slow by 0.09 ns, with its 0.75 ns setup
       uncertainty and a 5% derate on the bunch tree that ``lane_data`` and ``lane_clk`` share.
   * - Slew and capacitance
     - 13 slew pins over at slow (worst 3.51 ns against 2.51 ns) and 1 capacitance pin (305.6 fF
       against 300 fF), none at typical or fast
     - A few nets switch slowly at the slow corner. Their timing is in the setup figure.
   * - Clock slew
     - 269.8 ps at typical on 7 of 9,056 clock pins (limit 150 ps)
     - A few registers see slow clock edges. Their hold is met.
   * - Power ratios
     - idle 25.1%, partial 52.6% of full load
     - Idle power is above its target, see Power.
