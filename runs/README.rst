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
     - ``8d57e61`` to ``621c8ac``
     - placement, trees, global routing, detailed routing under way (release run of the frozen RTL)
     - -0.06 placed; 0.00 after the tree
     - -0.21 placed; 0.00 after the tree
     - +0.05 after the tree (1,199 hold buffers)
     - 1 gcell, let through
     - 2,066 router markers after 5 iterations
     - see the record

Records
-------

* ``first_synthesis.rst``: cell count, ``PREFETCH_DEPTH`` and the power budget at first synthesis.
* ``placement.rst``: placed timing, its causes and fixes.
* ``clock_trees.rst``: the clock trees, their balancing and the timing after them (cts-1, cts-2).
* ``routing.rst``: global and detailed routing of route-1 and the crowded spot that stops it.

``roc_chip_placed.png`` is route-3 after its clock trees (the frozen RTL at ``8d57e61``): pads in
green, SRAMs in purple, standard cells in blue, the fences of the triplicated copies in white and
yellow, and the soft blockages beside the output buffers in red. The blocked slits between the SRAMs
show as thin purple bands.
