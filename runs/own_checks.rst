.. ----------------------------------------------------------------------------
.. own_checks.rst : scan, reset, SLVT, power and BIST checks, first runs
.. ----------------------------------------------------------------------------

==========================================
Own Checks: Scan, Reset, SLVT, Power, BIST
==========================================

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
