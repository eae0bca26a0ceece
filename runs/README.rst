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
   * - Tile layout, inner-edge pins (tile_route.rst section 8, 5c27bad)
     - GDS
     - +48.3
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 17,890 cells, 66%
   * - Tile layout, gated accumulate (tile_route.rst section 8, 5c45585)
     - GDS
     - +35.1
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 17,996 cells, 67%
   * - Tile sign-off, third whole run (tile_signoff.rst section 7, layout of 5c45585)
     - SIGNOFF PASS
     - +43.7
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 17,996 cells, 66.8%, IR drop 0.197%
   * - Engine global routing trials (engine_layout.rst section 2)
     - global route
     - +24.8
     - 0
     - +9.9 (FF)
     - 12,875, then 1 gcell edge
     - -
     - tile pins on the inner edge, channel registers, regions dropped early
   * - Engine detailed route, gap 6.48 um (engine_layout.rst section 3, 7e2f805)
     - detailed route
     - +61.7
     - 0
     - +8.4 (FF)
     - 1 gcell edge
     - 0
     - 80,943 cells, RTL before the gating
   * - Engine on the gated RTL (engine_layout.rst section 4, 44ee9d6)
     - global route, refused
     - -60.2
     - -219.8
     - -4.2 (FF)
     - 1 gcell edge
     - -
     - 83,851 cells; reset tree of slew buffers
   * - Engine detailed route, gated RTL (engine_layout.rst section 3, 58cb5a3)
     - detailed route, failed
     - +103.4
     - 0
     - +11.8 (FF)
     - 1 gcell edge
     - 536 to 714
     - faults at the second sum macros' pin edges
   * - Engine routed to GDS (engine_layout.rst, 810247c)
     - GDS
     - +103.4
     - 0
     - +11.8 (FF)
     - 1 gcell edge
     - 0
     - 60,179 cells, 71%
   * - Engine sign-off, first run on a routed layout (engine_signoff.rst section 5, 810247c)
     - sign-off FAIL
     - +115.1
     - 0
     - +9.9
     - -
     - 0 judged markers
     - slew 22 pins, clock slew 10 pins, VSS drop 2.34%; stale pending rows
   * - Engine with ECO and symmetric bumps (engine_layout.rst section 5, 1e8ba97)
     - GDS
     - +69.0
     - 0
     - +10.7 (FF)
     - 1 gcell edge
     - 0
     - 61,575 cells, 71%
   * - Own checks on the routed engine (own_checks.rst section 5, layout of 1e8ba97)
     - own checks
     - +35.1 (flat)
     - 0
     - +10.7 (flat, FF)
     - -
     - -
     - power ratios idle 10.2%, two scattering 36.8% (FAIL)
   * - Engine sign-off, ECO layout (engine_signoff.rst section 8, 1e8ba97)
     - sign-off FAIL
     - +83.5
     - 0
     - +8.7
     - -
     - 0 judged markers
     - port register skew 70.2 ps at the reset synchronizer; stale pending rows
   * - Engine landing layout (engine_layout.rst section 6, 4ecf598)
     - GDS
     - +45.5
     - 0
     - +8.4 (FF)
     - 1 gcell edge
     - 0
     - 61,540 cells, 71%
   * - Engine sign-off, landing layout (engine_signoff.rst section 9, 4ecf598)
     - SIGNOFF PASS
     - +63.6
     - 0
     - +6.4
     - -
     - 0 judged markers
     - 165,652 cells at all levels, IR drop 1.61%
   * - Own checks, landing layout (own_checks.rst section 5, 4ecf598)
     - own checks
     - +35.1 (flat)
     - 0
     - +8.4 (flat, FF)
     - -
     - -
     - power ratios idle 10.2%, two scattering 36.8% (FAIL)
   * - Engine scan order by clock leaf, hold margins (engine_hold.rst, on b1634db)
     - GDS
     - +66.4
     - 0
     - +3.4 (FF)
     - 1 gcell edge
     - 0
     - 50,317 cells, 2,571 of them hold buffers (were 13,744)
   * - Engine slack and electrical checks, same layout (engine_hold.rst section 7)
     - sign-off, slack and electrical only
     - +81.7
     - 0
     - +3.7
     - -
     - -
     - both PASS, other checks not run
   * - Whole run, both levels (engine_signoff.rst section 11, b75cd2a)
     - SIGNOFF PASS at both levels
     - +48.1
     - 0
     - +1.1
     - 0
     - 0 judged markers
     - own checks pass but flat hold at FF (-0.3 ps); two scattering 34.2%
   * - Engine port hold repair, slack and electrical checks (engine_signoff.rst section 11, 771669d)
     - sign-off, slack, electrical and clocks only
     - +48.1
     - 0
     - +6.0
     - 0
     - -
     - all PASS; flat hold at FF +7.0 ps; 51,254 top cells, 3,056 hold buffers
   * - Release 1.0, whole run at one commit (release.rst, e8541be)
     - SIGNOFF PASS at both levels, release mode
     - +48.1 (tile +36.2)
     - 0
     - +6.0 (tile +11.8)
     - 0
     - 0 judged markers
     - every own check PASS, hand-off PASS; flat +27.5 / +7.0; two scattering 34.2%
   * - Engine scan segments ahead of the tile chains, placement members (engine_scan.rst, 8f9d0e0)
     - GDS, own power check
     - +99.8 (flow)
     - 0
     - +7.2 (flow)
     - 0
     - 0
     - 52,651 top cells, 4,297 hold buffers, 2,349 leaf changes; two scattering 34.5%
   * - Same, segments from whole clock leaves (engine_scan.rst, 2e4fc26)
     - sign-off FAIL (equiv, rtl) at the engine, tile PASS
     - +64.4
     - 0
     - +5.8
     - 0
     - 0 judged markers
     - 32 tile scan inputs differ from the RTL; 52,520 top cells, 4,241 hold buffers; 34.4%
   * - Segments behind the tile chains (engine_scan.rst, 4c6261b)
     - SIGNOFF PASS at both levels
     - +129.7 (tile +43.1)
     - 0
     - +5.6 (tile +13.2)
     - 0
     - 0 judged markers
     - every own check PASS; flat +34.1 / +7.1; 52,876 top cells, 5,021 hold buffers; 34.3%
   * - Arrival targets, gates on upper taps (power_recovery.rst A, 675c43d)
     - GDS, power check
     - +105.0
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 49,446 top cells, 1,605 hold buffers; two 14.379 mW (34.5%), idle 2.555 mW
   * - Queue FIFO gates on the free clock (power_recovery.rst B, 6910ef0)
     - GDS, power check
     - +95.6
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 50,573 top cells, 1,757 hold buffers; two 14.073 mW (33.9%), idle 2.856 mW
   * - Arrival buffers, FIFO gates below the queue gate, tile adder (power_recovery.rst C, b407548)
     - GDS, power check
     - +107.0
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 51,800 top cells, 2,420 hold buffers; two 13.613 mW (32.7%), idle 2.614 mW
   * - FIFO gates stacked on the free clock, tile clock gates (power_recovery.rst D, 04babdd)
     - GDS, power check
     - +8.3
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 50,535 top cells, 1,446 hold buffers; two 13.507 mW (32.9%), idle 2.866 mW; spread 100.9 ps
   * - Group gates on early taps (power_recovery.rst, 5dc0087)
     - GDS, power check
     - +44.2
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 51,237 top cells, 2,240 hold buffers; two 13.359 mW (32.3%), idle 2.321 mW; spread 80.7 ps
   * - Release 1.2, whole run at one commit (release.rst, f8543f8)
     - SIGNOFF PASS at both levels
     - +105.2 (tile +30.3)
     - 0
     - +4.2 (tile +11.3)
     - 0
     - 0 judged markers
     - every own check PASS; flat +23.3 / +6.5; 51,182 top cells, 2,182 hold buffers; two 13.354 mW (32.3%), idle 2.323 mW (5.6%); spread 80.0 ps
   * - Spares, tied clock pins (spares.rst section 1, before fba8e5c)
     - GDS; early sign-off of the placed tile
     - +59.0 (tile +22.6)
     - 0
     - +6.3 (tile +10.2)
     - 0
     - 0
     - early constrained FAIL: 18 spare registers clocked in no mode
   * - Tile spares on the clock port net (spares.rst section 2)
     - GDS
     - tile +13.3
     - 0
     - tile +11.2
     - 0
     - 0
     - tree skew 23.8 ps against 10.3; dropped
   * - Engine, eight west groups, spares on free leaves (spares.rst section 4)
     - GDS
     - +47.9
     - 0
     - +6.6
     - 0
     - 0
     - 53,402 top cells, 3,156 hold buffers (at most 3,056)
   * - Engine, four west groups at the middle or the west edge (spares.rst section 4)
     - GDS
     - +47.3 / +29.4
     - 0
     - +7.1 / +6.6
     - 0
     - 0
     - 51,486 / 51,558 top cells; middle taken
   * - Spares on free leaves, whole run (spares.rst section 3, fba8e5c)
     - SIGNOFF PASS at both levels
     - +59.3 (tile +32.9)
     - 0
     - +6.5 (tile +13.2)
     - 0
     - 0 judged markers
     - own power check: idle 2.810 mW (6.7%), two 13.753 mW (33.03%), over release 1.2's targets
   * - Spares on gated leaves, whole run with record (spares.rst section 6, 5d1a74f)
     - SIGNOFF PASS at both levels
     - +60.0 (tile +44.5)
     - 0
     - +5.1 (tile +8.4)
     - 0
     - 0 judged markers
     - 51,424 top cells with 870 spares; idle 2.346 mW (5.7%), two 13.239 mW (32.2%)
   * - Release 1.3, first run (release.rst section 5, a45d282)
     - SIGNOFF PASS at both levels
     - +60.0 (tile +44.5)
     - 0
     - +5.1 (tile +8.4)
     - 0
     - 0 judged markers
     - own checks PASS but flat timing in the shift mode (spare SE pins; check corrected in 78dc1c2); 1,087 hold buffers; flat +31.1 / +6.6
   * - Release 1.3.1, first run, ECO on release 1.3 (release.rst section 4, 78dc1c2)
     - SIGNOFF PASS at both levels
     - +60.0 (tile +44.5)
     - 0
     - +5.1 (tile +8.4)
     - 0
     - 0 judged markers
     - every own check PASS; frozen: 0 cells added, removed, resized or moved, 48 nets rerouted; 21 spares used; idle 2.347 mW (5.7%), two 13.239 mW (32.2%); 1,087 hold buffers
   * - Release 1.3, whole run at one commit (release.rst section 3, bd1354b)
     - SIGNOFF PASS at both levels
     - +60.0 (tile +44.5)
     - 0
     - +5.1 (tile +8.4)
     - 0
     - 0 judged markers
     - every own check PASS; layout byte-equal to a45d282's run; idle 2.346 mW (5.7%), two 13.239 mW (32.2%); 1,087 hold buffers; flat +31.1 / +6.6
   * - Release 1.3.1, ECO on release 1.3, whole run at one commit (release.rst section 2, 6b17c65)
     - SIGNOFF PASS at both levels
     - +60.0 (tile +44.5)
     - 0
     - +5.1 (tile +8.4)
     - 0
     - 0 judged markers
     - every own check PASS; ECO DEF and GDS byte-equal to 78dc1c2's run; frozen: 0 cells added, removed, resized or moved, 48 nets rerouted; idle 2.347 mW (5.7%), two 13.239 mW (32.2%); 1,087 hold buffers; mutant review 23 of 30 and 13 of 20 (3 of 3 in the new lines)
   * - Release 1.4 sources, spares moved, no margin (spares.rst section 8, f68c6fa with margin 0)
     - GDS, flow's own timing
     - +50.5 (flow)
     - 0
     - +6.4 (flow)
     - 0
     - -
     - 52,622 top cells; 3,032 hold buffers; idle 2.450 mW (5.9%), two 13.400 mW (32.4%)
   * - Setup margin 60 ps at placement and global routes (spares.rst section 8.2, f68c6fa)
     - GDS, sign-off slack check
     - +116.0 (flow +104.0)
     - 0
     - +6.5 (flow)
     - 0
     - -
     - 52,462 top cells; 1,963 hold buffers; idle 2.555 mW (6.2%, over release 1.2's target)
   * - Setup margin at global routes alone (spares.rst section 8.2)
     - global route; routing failed
     - -5.3 (flow, GR)
     - -10.5
     - -
     - 0
     - -
     - not kept
   * - Margin 80 ps on the routed database, far spares and reset synchronizer on near drivers (spares.rst section 8, e454757)
     - GDS, sign-off slack check
     - +90.9 (flow +79.6)
     - 0
     - +6.0
     - 0
     - -
     - 52,624 top cells; 3,033 hold buffers; idle 2.462 mW (5.9%), two 13.412 mW (32.4%); clock slew 37.8 ps at TT
   * - Release 1.4, first run (release.rst section 1, 2acb55b)
     - SIGNOFF PASS tile; engine FAIL on the record check alone
     - +90.9 (tile +44.5)
     - 0
     - +6.0 (tile +8.4)
     - 0
     - 0 judged markers
     - every own check PASS; record held release 1.3.1's setup slack and excepted endpoints
   * - Release 1.4, whole run at one commit (release.rst section 1, d55ef28)
     - SIGNOFF PASS at both levels
     - +90.9 (tile +44.5)
     - 0
     - +6.0 (tile +8.4)
     - 0
     - 0 judged markers
     - every own check PASS; layout byte-equal to 2acb55b's run; idle 2.462 mW (5.9%), two 13.412 mW (32.4%); 3,033 hold buffers; flat +31.1 / +6.7
   * - Release 1.4 rebuilt for the integration notes' figures (release.rst section 1.7, d55ef28)
     - SIGNOFF PASS at both levels
     - +90.9 (tile +44.5)
     - 0
     - +6.0 (tile +8.4)
     - 0
     - 0 judged markers
     - every own check PASS; layout byte-equal to release 1.4's run; clocks report, flat timing and chain description read into the notes
   * - Release 1.4.1, documents only (release.rst section 1.7, 628091f)
     - SIGNOFF PASS at both levels
     - +90.9 (tile +44.5)
     - 0
     - +6.0 (tile +8.4)
     - 0
     - 0 judged markers
     - every own check PASS; hand-off PASS, faults 8 of 8; layout byte-equal to release 1.4's run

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
engine_layout.rst   Engine floorplan fixes, detailed routing, gated-RTL timing, ECO, GDS
engine_signoff.rst  Whole sign-off runs of the engine: unrouted, first routed, ECO layout
own_checks.rst      Own checks: scan, reset X, SLVT, BIST, power, flat timing, floorplan
handoff.rst         Hand-off views, their read-backs and the engine model against flat timing,
                    on the landing layout and on the release layout
engine_power.rst    Two-scatter power ratio: SRAM clock gates, gated control registers
engine_hold.rst     Engine scan chains ordered by clock leaf, hold margins from extraction
engine_scan.rst     Engine scan segments behind the tile chains, free scan enable, hold
                    buffers and power against release 1.0
power_recovery.rst  Power by place, hold buffers by cause, the layouts of release 1.2's power
                    and hold changes, estimates against measured savings
spares.rst          Spare cell groups: tied and clocked spare flip-flops, the west groups,
                    the clock tree stage run twice, power of the spare clocks, release 1.4's
                    places, setup margin and clock slew
release.rst         Releases 1.0 to 1.4.1: the whole run at each release commit, both
                    verdicts, own checks, hand-off
=================== ========================================================================
