.. ----------------------------------------------------------------------------
.. README.rst : table of runs and index of run records
.. ----------------------------------------------------------------------------

======================
Quilting-GAS Run Table
======================

1. Runs
=======

Each run that decided something is listed below with the commit of the scripts and RTL that it
ran. Slacks are worst slacks in ps at SS (setup) and FF (hold) unless marked. Runs before the clock
tree use an ideal clock. Figures through the SRAMs rest on their typical-only view and are
estimates. A dash marks a figure that the stage does not produce.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 8 10 9 8 25

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area and cells
   * - Tile placement (tile_place.rst, c3fd425)
     - detailed placement
     - +36.7 (ideal clock)
     - 0
     - +10.4 (SS)
     - 0 (probe)
     - -
     - core 63.07 x 62.64 um, 17,094 cells, 64.8%
   * - Tile routing (tile_route.rst, 778fb89)
     - GDS
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 18,017 cells, 67%
   * - Tile sign-off, first whole run (tile_signoff.rst, 778fb89 layout)
     - sign-off FAIL
     - +45.5
     - 0
     - +12.4
     - 0
     - 0
     - failed gatesim, equiv, rtl, structure, power, ir, record
   * - Engine placement, depth 4 (engine_place.rst, 76d7fab)
     - detailed placement
     - +96.7 (ideal clock)
     - 0
     - -
     - -
     - -
     - die 322.06 x 233.28 um, 62,249 top cells with repair buffers
   * - Tile sign-off, second whole run (tile_signoff.rst, 778fb89 layout)
     - SIGNOFF PASS
     - +45.5
     - 0
     - +12.4
     - 0
     - 0
     - 18,017 cells, 66.9%, IR drop 0.216%
   * - Engine placement, depth 3 (engine_place.rst, 91c6879)
     - detailed placement
     - +94.0 (ideal clock)
     - 0
     - -
     - -
     - -
     - 56,835 top cells and 11,326 taps, 73%
   * - Engine clock tree and route (engine_route.rst, d249195)
     - global route, failed
     - +31.7
     - 0
     - +13.4 (FF)
     - 42,388
     - -
     - 63,791 cells, 74%
   * - Engine sign-off, first whole run (engine_signoff.rst, unrouted layout)
     - sign-off FAIL
     - -
     - -
     - -
     - -
     - 0 judged markers
     - failed: extraction-based checks, routing, lvs, levels, record

2. Records
==========

The records are listed below, one a run that decided something.

=================== ========================================================================
Record              Content
=================== ========================================================================
tile_place.rst      Tile floorplan, pins, grid, scan and placement; checks seen to fail
tile_route.rst      Tile clock tree, routing, fill, GDS and views; clock-gate placement
tile_signoff.rst    First whole sign-off of the tile: failing items, causes and fixes
engine_place.rst    Engine die derivation, macro arrangement, grid, scan, placement, depth
engine_route.rst    Engine clock tree, SRAM clocks, global routing overflow and its causes
engine_signoff.rst  First whole sign-off of the unrouted engine: failing items and entries
own_checks.rst      The project's own checks: scan flush, reset X, SLVT, BIST, power ratios
=================== ========================================================================
