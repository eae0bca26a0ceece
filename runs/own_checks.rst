.. ----------------------------------------------------------------------------
.. own_checks.rst : scan, reset, SLVT, power, BIST and floorplan checks
.. ----------------------------------------------------------------------------

=====================================================
Own Checks: Scan, Reset, SLVT, Power, BIST, Floorplan
=====================================================

1. Design
=========

The sign-off command does not trace scan chains, judge unknown outputs after reset, count SLVT
cells, compare power between runs or read the BIST result on a netlist. The make fragment
``flow/checks.mk`` covers these with the scripts in ``flow/checks/``, and ``make own-checks`` runs
them all. Every netlist simulation runs through ``SIM_NETLIST_RUN`` (tools/), in four states, with
every register starting at X, cell timing off and the kit's own cell models (their RVT modules
repeated under the LVT and SLVT names by ``flow/checks/cell_models.py``). The SRAMs use the
project's own models in ``rtl/macros``.

The targets are listed below.

================ ================================================================================
Target           Check
================ ================================================================================
check-scan       Every chain of the tile netlist and of the engine netlist (with the routed tile
                 in each of the eight instances) is shifted with ``scan_en`` at 1 and both clocks
                 at 10 ns. From an all-X start, each ``scan_out`` must stay X for exactly the
                 listed length, then return the stream shifted in, inverted once for each listed
                 inversion. Every scan flip-flop of the level must be listed in exactly one chain.
check-xprop      Both resets are held low from time 0 for their minimum lengths (``rst_n`` 75.264 ns,
                 ``presetn`` 40 ns) with data inputs at X. Every control output must be known at
                 both edges of every clock from 75.264 ns to 1,075 ns. Run on the engine RTL, on
                 the tile netlist (``rst_n`` alone) and on the engine netlist.
check-slvt       SLVT share of the cells at each level (``flow/common/vt_share.py``), limit 25%.
check-power      Standard-cell power at TT of the bench runs ``workload``, ``idle`` and
                 ``two_scatter`` over their FIGURE windows, on the engine netlist with the routed
                 tile in every instance. Limits: idle 15% and two tiles scattering 35% of the
                 workload's scatter window. Writes ``build/checks/power.txt``.
check-bist       The engine bench's ``bist`` run on the engine netlist. A monitor logs every
                 ``BIST_RESULT`` read from the bench's APB bus. A completed BIST must read
                 ``0x8000_0000`` (24 of 24 macros pass) and the bench must pass.
================ ================================================================================

Power uses the layout tool's power analysis (``read_vcd``, ``report_power``) in
``flow/checks/power.tcl``. A dump of the cells' own scopes made the simulation about a hundred
times slower (7 min 54 s against 4.9 s for tile 0 over the workload window), so only each module's
nets are dumped, and ``flow/checks/vcd_pins.py`` declares every pin on a scalar net as an alias of
that net. On tile 0 both dumps gave the same power in every group (3.41 mW). A scope fails unless
every alias is annotated and at least 95% of all pins are.

2. Runs
=======

The runs below were made with ``make -k -f flow/checks.mk own-checks`` on commit c58fa7c with
the scripts of this record not yet committed. The netlists are ``build/tile/final/gas_tile.v``
(routed tile, sha256 bcd212360217) and ``build/engine/place.v`` (placed engine, sha256
dd3858549d2a, synthesized from the RTL of c58fa7c), with the chain files
``build/tile/scan_chains.txt`` and ``build/engine/scan_chains_{clk,pclk}.txt``. The engine RTL
check ran on the RTL of c58fa7c. The engine is not routed yet, so every engine figure rests on the
placed netlist.

The run times of the targets on this machine are listed below.

============ ========= ===================================================================
Target       Time      Result
============ ========= ===================================================================
check-scan   4 s       PASS, 40 of 40 chains at their listed lengths and inversions
check-xprop  2 s       PASS, no unknown control output in the three runs
check-slvt   1 s       PASS, 0.0% SLVT at both levels
check-bist   2 s       PASS, ``BIST_RESULT`` 0x8000_0000, 24 of 24 macros
check-power  185 s     FAIL, idle 24.6% and two tiles 45.7% of full load
============ ========= ===================================================================

2.1 Scan chains
---------------

Each measured delay equals the listed length, with the listed polarity. The chains are listed
below. Chains 0 to 31 were shifted through the engine's ports into the eight tile instances, and
the tile's own four chains also alone.

============ ========= ============ ===============================================
Chains       Length    Inversions   Measured
============ ========= ============ ===============================================
4t (tile t)  713       odd          713, inverted, in each of the 8 tiles and alone
4t+1 to 4t+3 712       even         712, not inverted
32           3,817     odd          3,817, inverted
33 to 35     3,816     even         3,816, not inverted
36 to 38     64        even         64, not inverted
39           63        odd          63, inverted
============ ========= ============ ===============================================

The tile has 2,849 scan flip-flops and the engine's top 15,520, all listed. The four reset
synchronizer flip-flops of the top are not scan cells and stand in no chain.

2.2 Unknown outputs after reset
-------------------------------

No control output was X at any sampled edge after the minimum resets. The values at 1,075 ns
were: engine RTL and engine netlist ``edge_ready`` 0, ``result_valid`` 0, ``pready`` 0,
``pslverr`` 0, ``irq`` 0; tile netlist ``upd_ready`` 1 and ``edge_ready``, ``result_valid``,
``xbar_out_valid``, ``upd_written``, ``done``, ``sum0_ren``, ``sum0_wen``, ``sum1_ren``,
``sum1_wen``, ``rank_ce`` and ``rank_we`` 0. Before the first clock edge the tile's ``done`` and
``sum0_wen`` read X in a probe of the same bench, so the start is unknown.

2.3 SLVT share
--------------

The shares are listed below. Taps, fillers and decaps are not counted.

============================== ======== ====== ====== ======
Netlist                        Cells    SLVT   LVT    RVT
============================== ======== ====== ====== ======
Tile, routed                   18,017   0.0%   10.1%  89.9%
Engine top, placed             58,066   0.0%   9.6%   90.4%
============================== ======== ====== ====== ======

2.4 Power ratios
----------------

The activity of every figure comes from the engine bench on the engine netlist with the routed
tile netlist in every instance, simulated from X and dumped over the run's own FIGURE window. The
tile's power uses its extracted wires. The top is placed only, so its wires are estimated from
the placement and it has no clock tree. Standard cells are every cell but the 24 SRAMs and the
tiles' timing models. The figures are listed below (``build/checks/power.txt``).

============ ========================== ========= ========= ========== ======= ======= =========
Run          Window (ns)                Top (mW)  Tiles     Cells      Ratio   Limit   Verdict
                                                  (mW)      (mW)
============ ========================== ========= ========= ========== ======= ======= =========
workload     697.300 to 4,797.492       13.69     27.78     41.48      1.000   -       full load
idle         677.300 to 20,737.300      2.86      7.36      10.21      0.246   0.15    FAIL
two_scatter  697.300 to 4,308.276       5.51      13.46     18.97      0.457   0.35    FAIL
============ ========================== ========= ========= ========== ======= ======= =========

The windows are ``scatter_start_ns`` to ``scatter_end_ns`` (workload, 6.88 edges per cycle on
this netlist), ``idle_start_ns`` to ``idle_end_ns`` and ``two_scatter_start_ns`` to
``two_scatter_end_ns``. In two_scatter tiles 0 and 1 took 2.81 and 2.79 mW and tiles 2 to 7,
only accumulating, 1.30 to 1.32 mW each. The SRAMs took 94.6 to 95.5 mW in every run and are not
counted.

Idle power is nearly all flip-flop clock pins. At the top, sequential internal power is 2.74 of
the 2.86 mW (6.54 mW in the workload). In each tile it is 0.61 of 0.92 mW, and the clock tree
another 0.31 mW (1.70 and 0.61 mW in the workload). So most flip-flops still see every clock
edge while the engine is idle. The missing clock tree of the top adds about the same power to
every run, which raises both ratios further. Both misses are design work, and stand open.

2.5 BIST
--------

``BIST_RESULT`` read 0x0000_0000 before the BIST and 0x8000_0000 at 3,407.3 ns after it: every
macro passed, and the bench's scatter and apply after BIST passed on the netlist.

3. Failing Inputs
=================

Each check was run once on a bad input in ``build/checks/bad`` (not committed) and failed, as
listed below.

============ ========================================== =================================================
Check        Bad input                                  Result
============ ========================================== =================================================
check-scan   Tile netlist copy, chain 2's flip-flop 300 ``chain 2 listed 712: measured 711, inverted 1:
             takes its SI from flip-flop 298            FAIL``
check-scan   Engine netlist copy, SI of chain 33's      ``chain 33 listed 3816: no consistent delay
             flip-flop 1,800 tied to 0                  found: FAIL``, known value after 2,016 shifts
check-scan   Tile chain file without flip-flop 100 of   ``1 scan flip-flops on no chain``
             chain 1, length 711
check-xprop  Tile netlist copy, D of ``u_ctrl.done_q``  ``unknown done x at 75.265 ns``, 1,701 samples
             forced to X
check-xprop  Engine RTL copy, reset of ``done_q``,      ``unknown irq x at 75.265 ns``
             ``irq_enable_q`` and ``irq_q`` removed
check-slvt   Tile netlist copy, AO32x1, INVx1 and       ``FAIL, SLVT share 45.5% is over 25%``
             SDFHx1 swapped to SLVT
check-power  Real netlists: both ratios over limit      ``FAIL: idle 24.6% of full load, limit 15%;
                                                        two_scatter 45.7% of full load, limit 35%``
check-power  Tile's placed DEF in place of the routed   ``75525 pins annotated of 77177 named``
             one, against the routed netlist's activity
check-bist   Rank macro model copy, bit 5 of word 17    ``BIST_RESULT 80924924``, the eight rank banks
             stuck at 0                                 fail
============ ========================================== =================================================

The two further power runs used the engine's previous placed netlist (sha256 9e3889c7bc32), which
gave ratios of 0.246 and 0.459. With the limits set to 0.30 and 0.50 in a scratch run those figures
gave PASS, so the verdict follows the limits both ways.

4. Not Run and Weaknesses
=========================

This section describes the placed engine of the first runs. It is superseded by section 5 for the
routed engine, by section 7 for capture and the scan enable's timing, and by the release record
for every later figure.

- The engine is placed only. Its scan, reset, power and BIST figures must be repeated on the
  routed netlist, which the fragment takes from ``build/engine/final`` once it exists, with its
  extracted wires for power.
- The flows rewrote ``build/engine/place.v`` during one run, which then failed on nets missing
  from its dump. check-power now copies its inputs before it starts; the other checks read them
  directly in a few seconds.
- Power: the top has no clock tree and estimated wires. The tile's output ports drive the 5 fF of
  its constraints, not the top's wires. Glitches are not counted (zero-delay simulation). The
  SRAM power comes from their typical-only views and is excluded.
- The X check drives only idle inputs (valid, select and command at 0) and samples at clock
  edges, so it does not judge glitches or an access in the first cycle after reset, which the
  bench covers. On the RTL, an ``if`` on an X takes its else branch, which can hide an X.
- Scan is checked in shift only. Capture, the scan enable's timing and the chains' hold margins
  are not simulated here (timing is the sign-off command's). Both clocks shift in phase.
- BIST faults were injected only through the SRAM models, not into the collars.
- ``make own-checks`` stops at its first failing target unless make runs with ``-k``.

5. Runs on the Routed Engine
============================

This section records the landing layout of commit 4ecf598, whose power check failed. The power
record, section 6, and the release record supersede its figures: every own check, the power
ratios among them, passed in the release runs of 1.0, 1.1 and 1.2.

The checks ran with ``make -k own-checks`` on the routed engine of the landing layout (commit
4ecf598, ``build/engine/final/gas_engine.v``, sha256 1cce2d9f0d4b, RTL of commit 44ee9d6) with
the gated tile of commit 5c45585 (``build/tile/final/gas_tile.v``, sha256 cfdcfaf8d43c) in every
instance. Flat timing and the clock report are new. The same checks on the layout of commit
1e8ba97 gave the same verdicts, with +10.7 ps of flat hold at FF. The results are listed below.

=================== ======== ===========================================================================
Check               Verdict  Figure
=================== ======== ===========================================================================
check-scan          PASS     4 tile chains and 40 engine chains shift at their listed lengths
check-xprop         PASS     5 engine and 12 tile control outputs known at every edge after the resets
check-slvt          PASS     0.0% SLVT at both levels
check-bist          PASS     every macro passes March C- on the netlist
check-flat-timing   PASS     func SS +35.1 ps setup, func FF +8.4 ps hold; shift SS and FF pass
check-clocks        PASS     figures below
check-power         FAIL     idle 10.2% (limit 15%), two scattering 36.8% (limit 35%)
=================== ======== ===========================================================================

5.1 Flat timing
---------------

Every run linked the eight tile instances to the routed tile's netlist and read the tile's SPEF
with ``-path`` for each, with 100.00% of the top's drivers and 99.91% of the tile's annotated
(19 full-adder carry outputs of each tile have no parasitics). No endpoint was unconstrained. The
worst setup path lies inside a tile and equals the tile's own +35.1 ps at SS, and the worst hold
path at FF equals the top's +8.4 ps, so the tiles' timing models and the top's tree agree with the
flat view here.

==================== ============ ============ ============ ============
Mode and corner      Setup WNS    Setup TNS    Hold WNS     Hold TNS
==================== ============ ============ ============ ============
func, SS             +35.1        0            +37.7        0
func, FF             +353.7       0            +8.4         0
shift, SS            +4,267.9     0            +37.7        0
shift, FF            +4,616.0     0            +8.4         0
==================== ============ ============ ============ ============

The check was seen to fail on bad inputs while it was written: with the clock periods scaled by
0.9 (func SS, -85.9 ps), with one tile's SPEF left out (tile annotation 87.67%, hold -9.5 ps at
FF), with a missing tile SPEF, with a truncated SPEF, with the tile's SPEF given as the engine's
and with a tile netlist that lacks the tile (u_tile0 not linked). Those runs used an engine
netlist written from the clock-tree stage with estimated parasitics, since no routed engine
existed yet.

5.2 Clocks and utilization
--------------------------

The clock figures at SS are listed below (``build/checks/clocks.txt``). Latency is the late
arrival at register clock pins, with clock gates and SRAMs apart. The top's earliest registers are
the two stages of the core reset synchronizer, which the tree clocks one level early on purpose
(engine layout record, section 6).

=============================== ============ ============ ============ ============ ===========
Level and registers             Count        Min (ps)     Mean (ps)    Max (ps)     Spread (ps)
=============================== ============ ============ ============ ============ ===========
Tile alone, clk                 2,851        183.7        200.6        207.1        23.4
Engine top, clk                 15,267       365.1        401.6        442.9        77.8
Engine top, pclk                257          97.7         101.7        106.2        8.5
Tiles in the engine, flat, clk  22,808       368.8        392.2        407.1        38.4
=============================== ============ ============ ============ ============ ===========

Standard cells use 69.2% of the tile's free core area and 33.4% of the engine's, tiles and SRAMs
apart.

5.3 Power ratios
----------------

With the accumulate stages and the top's register groups gated (commits 2f97c5b and 44ee9d6) and
the top routed with its clock tree, the ratios are listed below (``build/checks/power.txt``). The
run on the placed engine of the same RTL, without a top clock tree, is given beside them.

============ =========== =========== =========== ========= ========= ======== =========
Run          Top (mW)    Tiles (mW)  Cells (mW)  Ratio     Placed    Limit    Verdict
============ =========== =========== =========== ========= ========= ======== =========
workload     17.040      26.163      43.203      1.000     1.000     .        full load
idle         2.858       1.527       4.386       0.102     0.062     0.15     pass
two_scatter  6.925       8.968       15.893      0.368     0.335     0.35     FAIL
============ =========== =========== =========== ========= ========= ======== =========

An idle tile now takes 0.191 mW (was 0.92), an accumulating-only tile 0.77 to 0.80 mW (was 1.30)
and a scattering tile about 2.1 mW. The miss of 0.77 mW stands open in ``signoff/pending``.

The top's power by kind of cell is listed below, from a scratch run of the same check on the
layout of commit 1e8ba97 that also wrote each instance's power (TT, extracted wires, the dump of
each run's window).

=============================== ========== ============ ==========
Cells of the top                Idle (mW)  Two (mW)     Full (mW)
=============================== ========== ============ ==========
Clock tree buffers              1.580      2.311        3.678
SRAM clock buffers (24)         0.542      0.542        0.542
Repair and hold buffers         .          0.895        3.622
Unnamed logic                   .          0.923        3.202
Output queues                   0.143      0.727        1.916
Input stages                    0.183      0.477        1.239
Stream port registers           0.025      0.237        0.942
Clock gates                     0.054      0.230        0.540
All cells of the top            2.855      6.873        16.936
=============================== ========== ============ ==========

Two causes stand out. The SRAM clock buffers drive the macros' clock pins in every cycle, bank in
use or not. The top holds 13,787 hold buffers in 8,139 chains, and 5,387 of those chains end on the
scan input of a flip-flop, where they switch with the data of the flip-flop before it in the chain
in every functional cycle. Gating each SRAM clock by
its bank's enable would save up to about 0.5 mW in the two-tile run, and fewer hold buffers on the
chains the rest; neither has been tried.

6. Engine Floorplan Check
=========================

``flow/common/check_engine_floorplan.py`` holds the engine's placed DEF and its final DEF to the
floorplan of the plan (section 4.1), the pin sides and signal layers of the specification and the
bumps and meshes of the plan (section 6). ``make check-engine-floorplan`` runs it in about 10 s,
and ``make signoff`` runs it after the engine's final layout, before the sign-off command, so that
a floorplan fault stops the run early. The channel limit and the bump pitch and pad come from the
engine flow's settings (``engine_channel``, ``engine_bump_pitch``, ``engine_bump_pad``) and the top
signal layer from the engine's limits file. The check fails where a setting differs from the
figure that the plan states. Tiles and SRAMs are found by master and by the instance names of each
DEF's own netlist, ports by the groups of the top-level RTL header, and layers and vias by the
technology LEF. A missing file, section or object, or a line that it cannot read, fails the check.

Its targets are listed below. Each line of its output names the target and the DEF and gives the
figures.

============== =================================================================================
Target         Rule
============== =================================================================================
targets        ``engine_channel`` and ``engine_bump_pitch`` equal the plan's 12 um and 50 um, and
               ``engine_signal_layers`` ends at the limits' top layer (M7)
instances      8 ``gas_tile``, 8 ``fakeram_256x64`` and 16 ``fakeregfile_128x64``, with the same
               instance names as the netlist, every one placed or fixed
orientation    South row tiles N (R0), north row tiles FS (MX), every SRAM N or FN (MY)
channels       Two rows of four tiles, ``u_tile0`` to ``u_tile3`` south and ``u_tile4`` to
               ``u_tile7`` north, west to east. Every gap between the outlines of neighbouring
               tiles in a row, and between the stacked tiles of the two rows, lies between 0 and
               the channel limit. Every SRAM stands in the band beside its own tile's row, outside
               every channel and tile.
pins           Every bit of the ``Edge streams`` and ``Result streams`` ports has its shape on the
               south edge of the die, and every bit of the ``APB3`` group (``irq`` included) on
               the west edge
signal layers  No wire or via of a regular net reaches above M7 (final DEF only, the placed DEF
               holds no wiring)
bumps          Every feed point of ``signoff/engine_power.toml`` lies on a strap of its own rail.
               Points within a pad (16 um) of each other form one bump. Each rail's bumps form a
               full array at the pitch both ways, every pad lies on the die, and no further column
               or row of pads would fit on it.
meshes         VDD and VSS each have at least two straps on each mesh layer that the plan names
               (M8 and M9)
============== =================================================================================

6.1 Run
-------

The check ran with ``make check-engine-floorplan`` on the engine layout of commit ab2711c (every
source file stamped by its stages equal to that commit's), with the tile abstract of the same
build and the committed feed points, which equal those that the build wrote. Every target passed. Some of its lines are given below::

    pass  channels: gas_engine.def between columns 11.826 to 11.826 um, between rows 12.000 to
          12.000 um, limit 12 um, 0 over, overlapping or unpaired
    pass  pins: gas_engine.def 82 of 82 pins of irq, paddr, penable, prdata, pready, psel,
          pslverr, pwdata, pwrite on the west edge, 0 missing or unplaced, 0 elsewhere
    n/a   signal layers: place.def holds no signal wiring, so the layers are judged on the final DEF
    pass  signal layers: gas_engine.def 1518369 wires and vias on M2 to M7, limit M7, 0 reach above
    pass  bumps: gas_engine.def VDD 30 bumps in 6 columns x 5 rows, pitch x 50.000 to 50.000 um,
          y 50.000 to 50.000 um, target 50 um
    pass  bumps: gas_engine.def VSS centres x 50.000 to 300.000 of 0 to 322.056, y 33.460 to
          233.460 of 0 to 241.920, edge gaps west 50.000 east 22.056 south 33.460 north 8.460 um
          within 8 to 58 um
    pass  meshes: gas_engine.def VSS 31 straps on M9, vertical, centres 15.000 to 315.000 um
    check_engine_floorplan.py: PASS

6.2 Failing inputs
------------------

``make check-engine-floorplan-bad`` runs ``tests/unit/run_engine_floorplan_bad.sh``, which writes
broken copies of the same layout with ``tests/unit/break_engine_floorplan.py`` into
``build/checks/floorplan_bad`` and passes only if the check exits 1 on each with the expected
lines. The faults are listed below, with the check's verdict on the layout of ab2711c.

======================================================================== ===================
Fault                                                                    Target that failed
======================================================================== ===================
Westmost north-row tile turned from FS to N (placed DEF)                 orientation
``irq`` moved to the middle of the south edge (placed DEF)               pins
Second south-row tile moved 4 um east (placed DEF)                       channels
First R0 sum macro turned to R90 (placed DEF)                            orientation
Westmost north-band rank macro moved into the channel between the rows   channels
First M7 wire of a signal net moved to M8 (final DEF)                    signal layers
Every M8 strap of VSS removed (final DEF)                                meshes
Feed points of one VDD bump in the middle of the die removed             bumps, both DEFs
Feed points of the east column of VSS bumps removed                      bumps, both DEFs
Final DEF missing                                                        cannot check
Placed DEF cut off before its PINS section                               cannot check
======================================================================== ===================

The broken layout gave 11 failed targets. Some of the lines are given below::

    FAIL  orientation: place.def 4 north row tiles FS, 1 otherwise (u_tile4 N)
    FAIL  pins: place.def 81 of 82 pins of irq, paddr, penable, prdata, pready, psel, pslverr,
          pwdata, pwrite on the west edge, 0 missing or unplaced, 1 elsewhere (irq)
    FAIL  channels: place.def between columns 7.826 to 15.826 um, between rows 12.000 to 12.000 um,
          limit 12 um, 1 over, overlapping or unpaired (u_tile0-u_tile1 15.826)
    FAIL  signal layers: gas_engine.def 1518369 wires and vias on M2 to M8, limit M7, 1 reach
          above (net _00037_ on M8)
    FAIL  bumps: place.def VDD 29 bumps in 6 columns x 5 rows (not a full array), pitch x 50.000
          to 50.000 um, y 50.000 to 50.000 um, target 50 um
    check_engine_floorplan.py: FAIL, 11 of the targets missed
    check_engine_floorplan.py: FAIL, cannot check: build/checks/floorplan_bad/truncated/place.def
          lacks the section PINS, SPECIALNETS, NETS

With the north row's orientation in the check set to N, or with the bump array's completeness
test removed, the target failed on the missing expected lines.

6.3 Not checked
---------------

- The bumps are not drawn in the DEF, so their centres are taken from the committed feed points.
  ``make signoff`` compares those with the points written from the grid just built before the
  check runs.
- Only N and FN are required of the SRAMs, not the slot's own order (rank FN, first sum N, second
  sum FN), and the contents of the channels and of the west end are not judged.
- Clock, reset and scan pins are not held to a side.
- The meshes need two straps a layer and rail. Their pitch and span are printed, not judged.
- The check is not part of CI, which places only the tile.

7. Scan Checks of Release 1.1
=============================

Release 1.1 rebalances the engine's chains and adds a chain description and a capture check
(plan, section 8). The scan targets are now the ones below. Each reads the chain description of
its level, traced from the final netlists by ``flow/checks/scan_description.py``, in place of
the flow's own chain files.

=================== ============================================================================
Target              Check
=================== ============================================================================
check-scan          As before, through every chain of the description; at the engine it also
                    fails where the longest clk chain is more than 5% over the mean clk chain.
check-capture       Four rounds of load through the ports, one capture cycle with ``scan_en`` at
                    0 and unload, against a second run that forces the described state into
                    every flip-flop and gives the same capture (Engine Integration Notes,
                    section 5.2).
check-scan-faults   The tracer, the shift check and the capture check on spoiled copies of the
                    tile's description and netlist, and the tracer on an engine netlist with a
                    chain of two clocks. Passes only if each fails where it must.
=================== ============================================================================

On the final layout of commit 4c6261b, with the segments behind the tile chains, all three passed
(``make check-scan check-capture check-scan-faults``, about 100 s beside a sign-off run).

=================== ===========================================================================
Target              Result
=================== ===========================================================================
check-scan          Tile 4 chains, engine 40 chains (38,328 flip-flops) at their listed lengths
                    and polarities; longest clk chain 978, mean 976.2, ratio 1.0018
check-capture       Tile 11,404 and engine 153,312 positions compared over four rounds, none
                    different or unknown; 1,362 and 24,666 of them changed state at their
                    capture; 17 SRAM model read registers took drawn values at the engine
check-scan-faults   PASS, each spoiled case failed as listed below
=================== ===========================================================================

The spoiled cases and what each check reported are listed below.

=============================================== ===============================================
Spoiled input                                   Failure
=============================================== ===============================================
Tile description, chain 1 one flip-flop short   chain 1 listed at 712, measured 713
Tile description, chain 0 positions 0 and 54    4 positions differ after the load and 5 after
swapped                                         the unload
Tile description without chain 2 position 356   1,739 positions differ, 1 flip-flop on no
                                                described chain
Tile description, balance limit of 0%           ratio 1.0004 against at most 1.0000
Tile netlist, SI fed from another position      the chain from ``scan_in[0]`` forks after 10
                                                flip-flops
Tile netlist, chains 0 and 1 crossed            a chain ends at ``scan_out[1]``, not at its own
                                                scan output
Tile netlist, an AND gate ahead of an SI pin    the net reaches no scan input or scan output
Tile netlist, one scan flip-flop on no chain    1 scan flip-flop lies on no chain
Engine netlist, a pclk flip-flop in chain 0     the chain holds flip-flops of 2 clocks
Description of another netlist                  the description was written from other
                                                netlists
=============================================== ===============================================

The swapped positions are chosen so that their loaded values differ in a round, which makes the
failure certain. An inverter put ahead of an SI pin must pass, and did: the tracer turned the
chain's polarity, and both simulations passed on the new description.

The capture check shows that the description names the flip-flop and polarity of every position.
It does not grade test coverage. The resets are held inactive in it, and captures of SRAM read
data rest on the project's SRAM models. The second run settles four cycles and loads the SRAM
models' contents from the first run instead of repeating the whole load, because forcing every SI
pin slowed each simulated cycle about fifty times.
