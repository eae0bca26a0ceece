.. ----------------------------------------------------------------------------
.. release.rst : release runs
.. ----------------------------------------------------------------------------

============
Release Runs
============

Each release is built from a clean checkout of its commit with an empty build folder, and the
record of each run is kept below, newest first. Releases 1.3.1 and 1.3 were each run twice: the
runs of sections 1 and 2 are the releases, and the first runs (sections 3 and 4), which ran
partly side by side on one machine, are kept for their records.

1. Release 1.3.1
================

The run of commit 6b17c65, which adds the late ``irq`` check to the ECO's testbench and the
mutant review target, had not ended when this record was written. The first run of release
1.3.1 is recorded in section 3.

2. Release 1.3
==============

2.1 Run
-------

Release 1.3 is commit bd1354b. It is a45d282, the commit of the first run (section 4), with the
own flat timing check of 78dc1c2, on a branch of its own that 06ecdca joins to main. It changes
no design, flow or constraint file. It was built from a clean checkout of that commit (no
uncommitted path) with an empty build folder, in three make calls one after the other, at 4
layout threads. A first start at 17:39 stopped at 18:13 when the machine's disk filled during
the engine's sign-off, and the run was started again with an empty build folder.

==================================== ============== ======== ==========================================
Call                                 Time (UTC)     Exit     Result
==================================== ============== ======== ==========================================
``make signoff RELEASE=1``           18:24 to 19:32 0        both levels rebuilt to GDS, bump feed
                                                             points equal to the grid, engine floorplan
                                                             check PASS, SIGNOFF PASS at both levels in
                                                             release mode, every own check PASS, hold
                                                             report
``make handoff``                     19:32 to 19:38 0        every read-back PASS, model against flat
                                                             timing within 1.25 ps (tolerance 3 ps),
                                                             manifest of 25 files with both chain
                                                             descriptions, commit bd1354b, clean
                                                             checkout
``make handoff-faults``              19:38 to 19:38 0        all eight checks failed on their spoiled
                                                             views, as they must
==================================== ============== ======== ==========================================

The layout is that of the first run, byte for byte: the engine's DEF and GDS and the tile's GDS
have the same SHA-256 (``c5c51b35575aefa8``, ``d71149d97138ba6a`` and ``66efa753283891b0``), and
every figure of both sign-off reports is equal but the RTL simulation time.

2.2 Sign-off Command
--------------------

Each level was judged once, with ``signoff run signoff/LEVEL.toml --release``. The verdicts are
given below, as the command printed them.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures that the two runs gave are listed below, with release 1.2's in brackets.

=============================== ==================================== ====================================
Figure                          Tile                                 Engine
=============================== ==================================== ====================================
Setup slack, worst (SS)         +44.5 ps (+30.3)                     +60.0 ps (+105.2)
Hold slack, worst (FF)          +8.4 ps (+11.3)                      +5.1 ps (+4.2)
Port register skew, worst       6.1 ps (9.7)                         45.5 ps on ``clk`` (52.0; at most
                                                                     58.8)
Clock slew, worst (TT)          29.6 ps (28.7)                       52.8 ps (34.9)
Static IR drop                  0.187% (0.203%)                      1.009% (1.010%)
Power at full load (TT)         3.104 mW (3.124)                     130.1 mW (130.3)
Cells synthesized               15,745 (15,745)                      40,641 (top; 40,664)
Cells placed, spares included   18,309 (18,016)                      51,424 (top; 51,182)
Wire length                     78,525 um (78,468)                   946,908 um (965,772)
Mutants, all and control        27 of 30, 16 of 20 (same)            26 of 30, 17 of 20 (same)
=============================== ==================================== ====================================

The engine's setup slack fell by 45.2 ps: the east spare group of each band slot stands among its
output queue's logic, whose read pointer to update register paths now bind (spare cells record,
section 7). The tile's hold slack fell by 2.9 ps. No other slack fell by more than 10 ps.

2.3 Own Checks
--------------

``make -k own-checks`` and the hold report ran after the command in the same call. Every check
passed.

=============================== ================================================================
Check                           Result
=============================== ================================================================
Scan shift                      PASS, 4 tile chains and 40 engine chains; longest clk chain 978
                                against a mean of 976.2 (bound 5%)
Scan capture                    PASS, tile 11,404 and engine 153,312 positions over four rounds
Unknown outputs after reset     PASS on the engine RTL (5 outputs), the tile netlist (12) and the
                                engine netlist (5)
SLVT share                      PASS, 0% at both levels
BIST on the netlist             PASS, ``BIST_RESULT`` 0x8000_0000, 24 of 24 macros
Power ratios (TT)               PASS, idle 5.7% (2.346 of 41.149 mW), two scattering 32.2%
                                (13.239 of 41.149 mW)
Flat timing, func               PASS, setup +31.1 ps at SS, hold +6.6 ps at FF
Flat timing, shift              PASS, setup +2,859.4 ps at SS, hold +6.6 ps at FF; ``scan_en``
                                hold +39.3 ps at SS and +11.9 ps at FF, 1,935 tree cells, 204
                                spare SE pins apart
Clocks and utilization          measured; top clk registers 357.4 to 439.5 ps at SS (spread 82.1)
Hold buffers at the top         1,087 (release 1.2: 2,182), worst hold at FF +6.6 ps
=============================== ================================================================

2.4 Not Run
-----------

- The command's own DRC and LVS judged the GDS; no other deck ran.
- The release was not repeated at another thread count.

3. Release 1.3.1, First Run at 78dc1c2
======================================

3.1 Run
-------

This first run of release 1.3.1, of commit 78dc1c2, was superseded by the run of section 1,
whose testbench adds the late ``irq`` check. It was built from a clean checkout of that commit (no uncommitted
path) with an empty build folder, in three make calls one after the other, at 4 layout threads.
``make signoff RELEASE=1`` rebuilt release 1.3's layouts from the frozen sources, applied the
ECO to a copy of the engine's database and signed off the tile and the ECO's engine. The
continuous-integration script (``.ci/run``, empty home folder) ran on a clean checkout of commit
8f36aa5, which differs from 78dc1c2 only in the own flat timing check, from 14:54 to 15:19, and
passed. Earlier starts of this release, of commits 52cc2f1 and 8f36aa5, were stopped while they
built their layouts and the tile's sign-off, when the own flat timing check was seen to fail on the
spares' SE pins.

==================================== ============== ======== ==========================================
Call                                 Time (UTC)     Exit     Result
==================================== ============== ======== ==========================================
``make signoff RELEASE=1``           15:49 to 17:04 0        both levels rebuilt to GDS, bump feed
                                                             points equal to the grid, the ECO on the
                                                             engine, engine floorplan check PASS,
                                                             SIGNOFF PASS at both levels in release
                                                             mode, every own check PASS, hold report
``make handoff``                     17:04 to 17:11 0        every read-back PASS, the engine's views
                                                             from the ECO's database, model against
                                                             flat timing within 1.25 ps (tolerance 3
                                                             ps), manifest of 25 files with both chain
                                                             descriptions, commit 78dc1c2, clean
                                                             checkout
``make handoff-faults``              17:11 to 17:12 0        all eight checks failed on their spoiled
                                                             views, as they must
==================================== ============== ======== ==========================================

The rebuilt start is release 1.3's layout cell for cell: its engine DEF and GDS and the tile's
GDS are byte-equal to those of release 1.3's run (SHA-256 ``c5c51b35575aefa8`` for the engine's
DEF, ``66efa753283891b0`` for the tile's GDS). The tile does not change in the ECO, so release
1.3.1's tile GDS is release 1.3's.

3.2 ECO
-------

The ECO's stages printed the lines below. The patch has two changed points (the input of
``u_apb_regs.irq_q`` and of ``u_apb_regs.prdata_q[1]``) and two new registers
(``command_refused_q`` and ``refused_enable_q``).

.. code-block:: text

   eco_patch:   changed register_d u_apb_regs.prdata_q[1]$_SDFF_PP0_
   eco_patch:   changed register_d u_apb_regs.irq_q$_DFF_P_
   eco_patch:   new register u_apb_regs.command_refused_q$_DFF_P_
   eco_patch:   new register u_apb_regs.refused_enable_q$_DFF_P_
   eco_apply: 69 pins moved, 21 new nets, 21 spares connected, 46 nets touched, 25 wires removed
   eco_route: 0 routing violations
   eco_final: stage eco_final cells 51424 fillers 723798 setup_ss_worst_ps 46.5 ...

The patch uses 21 spares: 2 SDFHx1 (the new registers, on ``spare_west1_sdfh_0`` and ``_1``,
their clock pins moved from their gated leaves to ``clknet_leaf_6_pclk``, the leaf of the nearest
APB registers on the same clock), 5 NOR2x1, 4 NAND2x1, 4 INVx1,
3 OA21x2, one each of AO21x1, AO22x1 and OA22x2. 18 stand in group ``west1``, one in ``west0``
and two in ``west2``. It reuses 20 existing nets, each proved equal to a node of the new logic,
adds 21 nets and moves 69 pins. The patched netlist was proved equal to the new synthesis before
the layout was touched. The flow's timing of the result against its start, in ps, is listed below
(worst slack of the design, and of the paths through the patched nets).

======== ======= ================ ================ ================= =================
Mode     Corner  Setup, start     Setup, ECO       Hold, start       Hold, ECO
======== ======= ================ ================ ================= =================
func     SS      +46.5 (888.2)    +46.5 (787.9)    +23.4 (33.3)      +22.9 (42.3)
func     TT      +271.7 (990.8)   +271.7 (928.8)   +13.7 (17.1)      +12.9 (23.4)
func     FF      +374.8 (1044.2)  +374.8 (1002.9)  +6.6 (10.4)       +6.6 (14.9)
shift    SS      +2855.1          +2855.1          +23.4             +22.9
shift    TT      +3563.1          +3563.1          +13.7             +12.9
shift    FF      +3941.2          +3941.2          +6.6              +6.6
======== ======= ================ ================ ================= =================

3.3 Sign-off Command
--------------------

The tile was judged with ``signoff run signoff/tile.toml --release`` and the engine with
``signoff run signoff/engine_eco.toml --release``, the ECO's configuration, whose name is the
engine's. The verdicts are given below, as the command printed them.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 31 passed; not applicable: antenna, rebuilt, faults

The figures that the two runs gave are listed below, with release 1.3's in brackets. The engine's
figures are those of the ECO's database, and its frozen check compared it with release 1.3's
engine, rebuilt in the same call.

=============================== ==================================== ====================================
Figure                          Tile                                 Engine
=============================== ==================================== ====================================
Setup slack, worst (SS)         +44.5 ps (+44.5)                     +60.0 ps (+60.0)
Hold slack, worst (FF)          +8.4 ps (+8.4)                       +5.1 ps (+5.1)
Port register skew, worst       6.1 ps (6.1)                         45.5 ps on ``clk`` (45.5)
Clock slew, worst (TT)          29.6 ps (29.6)                       55.0 ps (52.8; at most 60)
Static IR drop                  0.187% (0.187%)                      1.009% (1.009%)
Power at full load (TT)         3.104 mW (3.104)                     130.1 mW (130.1)
Cells synthesized               15,745 (15,745)                      40,684 (top; 40,641)
Cells placed, spares included   18,309 (18,309)                      51,424 (top; 51,424)
Wire length                     78,525 um (78,525)                   947,622 um (946,908)
Frozen against release 1.3      .                                    cells added, removed, resized,
                                                                     moved 0, 0, 0, 0; nets rerouted 48
Mutants, all and control        27 of 30, 16 of 20 (same)            26 of 30, 17 of 20 (same)
=============================== ==================================== ====================================

The engine's clock slew rose by 2.2 ps, on the ``pclk`` leaf that now also drives the two new
registers. The engine's equivalence checks compared the ECO's netlist with the synthesis of the
patched RTL (equiv) and with the patched RTL (rtl), and both passed. The engine's mutant draw is
release 1.3's: survivors 1, 5, 8 and 17 over all modules, 8 and 17 proved equal by ``make equal``
(tests/README.rst, section 7).

3.4 Own Checks
--------------

``make -k own-checks`` and the hold report ran after the command in the same call, on the ECO's
engine database, netlist and patched bench. Every check passed.

=============================== ================================================================
Check                           Result
=============================== ================================================================
Scan shift                      PASS, 4 tile chains and 40 engine chains; longest clk chain 978
                                against a mean of 976.2 (bound 5%); the two new registers stand
                                on spares outside the chains
Scan capture                    PASS, tile 11,404 and engine 153,312 positions over four rounds
Unknown outputs after reset     PASS on the patched engine RTL (5 outputs), the tile netlist (12)
                                and the engine netlist (5)
SLVT share                      PASS, 0% at both levels
BIST on the netlist             PASS, ``BIST_RESULT`` 0x8000_0000, 24 of 24 macros
Power ratios (TT)               PASS, idle 5.7% (2.347 of 41.150 mW), two scattering 32.2%
                                (13.239 of 41.150 mW)
Flat timing, func               PASS, setup +31.1 ps at SS, hold +6.6 ps at FF
Flat timing, shift              PASS, setup +2,859.5 ps at SS, hold +6.6 ps at FF; ``scan_en``
                                hold +11.9 ps at FF, 1,935 tree cells, 204 spare SE pins apart
Clocks and utilization          measured; top clk registers 357.5 to 439.5 ps at SS (spread 82.1)
Hold buffers at the top         1,087, worst hold at FF +6.6 ps
=============================== ================================================================

3.5 Not Run
-----------

- The command's own DRC and LVS judged the GDS; no other deck ran.
- The release was not repeated at another thread count.
- The command's mutant draw holds no mutant in the ECO's new lines; the hand-made mutants of
  them (tests/README.rst, section 8.2) ran outside this run.

4. Release 1.3, First Run at a45d282
====================================

4.1 Run
-------

This first run of release 1.3, of commit a45d282, was superseded by the run of section 2, because
one own check failed on a fault of the check. It was built from a clean checkout of that commit (no uncommitted
path) with an empty build folder, in three make calls one after the other, at 4 layout threads.
The continuous-integration script (``.ci/run``, empty home folder) ran on a clean checkout of
commit 8f36aa5, which holds a45d282, from 14:54 to 15:19, and passed.

==================================== ============== ======== ==========================================
Call                                 Time (UTC)     Exit     Result
==================================== ============== ======== ==========================================
``make signoff RELEASE=1``           14:54 to 16:11 2        both levels rebuilt to GDS, bump feed
                                                             points equal to the grid, engine floorplan
                                                             check PASS, SIGNOFF PASS at both levels in
                                                             release mode, every own check PASS but flat
                                                             timing in the shift mode (section 4.3), hold
                                                             report written
``make handoff``                     16:11 to 16:18 0        every read-back PASS, model against flat
                                                             timing within 1.25 ps (tolerance 3 ps),
                                                             manifest of 25 files with both chain
                                                             descriptions, commit a45d282, clean
                                                             checkout
``make handoff-faults``              16:18 to 16:19 0        all eight checks failed on their spoiled
                                                             views, as they must
==================================== ============== ======== ==========================================

A first run of release 1.3, of commit 12980b4, was stopped during the tile's sign-off, when a
whole run on the same layout had shown that the own flat timing check counted the spares' open
outputs as unannotated drivers. a45d282 corrects that count and changes nothing else.

4.2 Sign-off Command
--------------------

Each level was judged once, with ``signoff run signoff/LEVEL.toml --release``. The verdicts are
given below, as the command printed them.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures that the two runs gave are listed below, with release 1.2's in brackets.

=============================== ==================================== ====================================
Figure                          Tile                                 Engine
=============================== ==================================== ====================================
Setup slack, worst (SS)         +44.5 ps (+30.3)                     +60.0 ps (+105.2)
Hold slack, worst (FF)          +8.4 ps (+11.3)                      +5.1 ps (+4.2)
Port register skew, worst       6.1 ps (9.7)                         45.5 ps on ``clk`` (52.0; at most
                                                                     58.8)
Clock slew, worst (TT)          29.6 ps (28.7)                       52.8 ps (34.9)
Static IR drop                  0.187% (0.203%)                      1.009% (1.010%)
Power at full load (TT)         3.104 mW (3.124)                     130.1 mW (130.3)
Cells synthesized               15,745 (15,745)                      40,641 (top; 40,664)
Cells placed, spares included   18,309 (18,016)                      51,424 (top; 51,182)
Wire length                     78,525 um (78,468)                   946,908 um (965,772)
Mutants, all and control        27 of 30, 16 of 20 (same)            26 of 30, 17 of 20 (same)
=============================== ==================================== ====================================

The engine's setup slack fell by 45.2 ps: the east spare group of each band slot stands among its
output queue's logic, whose read pointer to update register paths now bind (spare cells record,
section 7). The tile's hold slack fell by 2.9 ps. No other slack fell by more than 10 ps.

4.3 Own Checks
--------------

``make -k own-checks`` and the hold report ran after the command in the same call. Every check
passed but flat timing in the shift mode.

=============================== ================================================================
Check                           Result
=============================== ================================================================
Scan shift                      PASS, 4 tile chains and 40 engine chains; longest clk chain 978
                                against a mean of 976.2 (bound 5%)
Scan capture                    PASS, tile 11,404 and engine 153,312 positions over four rounds
Unknown outputs after reset     PASS on the engine RTL (5 outputs), the tile netlist (12) and the
                                engine netlist (5)
SLVT share                      PASS, 0% at both levels
BIST on the netlist             PASS, ``BIST_RESULT`` 0x8000_0000, 24 of 24 macros
Power ratios (TT)               PASS, idle 5.7% (2.346 of 41.149 mW), two scattering 32.2%
                                (13.239 of 41.149 mW)
Flat timing, func               PASS, setup +31.1 ps at SS, hold +6.6 ps at FF
Flat timing, shift              FAIL: setup +2,859.4 ps at SS and hold +6.6 ps at FF met, and
                                ``scan_en`` hold +11.9 ps at FF over 1,935 tree cells, but the
                                check also wanted the SE pins of the 204 spare flip-flops (tied
                                low, off the chains) reached from ``scan_en``
Clocks and utilization          measured; top clk registers 357.4 to 439.5 ps at SS (spread 82.1)
Hold buffers at the top         1,087 (release 1.2: 2,182), worst hold at FF +6.6 ps
=============================== ================================================================

The shift-mode failure is a fault of the check, not of the design: the spares' SE pins are tied
low by design (plan, section 10.1). Commit 78dc1c2 counts them apart. The corrected check, run
afterwards on this run's build (``make check-flat-timing``, after the hand-off), passed in all
four runs with the same figures as above, the shift mode's ``scan_en`` hold +39.3 ps at SS and
+11.9 ps at FF.

4.4 Not Run
-----------

- The command's own DRC and LVS judged the GDS; no other deck ran.
- The release was not repeated at another thread count. The corrected check's release run is
  that of section 2.

5. Release 1.2
==============

5.1 Run
-------

Release 1.2 is commit f8543f8. It was built from a clean checkout of that commit (no uncommitted
path) with an empty build folder, in three make calls one after the other, at 4 layout threads.
The continuous-integration script (``.ci/run``, empty home folder) ran on a clean checkout of
commit 07d3930, which differs from f8543f8 only in documents, a picture and ``runs/signoff.csv``,
from 06:46 to 07:11, and passed. It ran again on the commit that states this record.

==================================== ============== ======== ==========================================
Call                                 Time (UTC)     Exit     Result
==================================== ============== ======== ==========================================
``make signoff RELEASE=1``           08:18 to 09:23 0        both levels rebuilt to GDS, bump feed
                                                             points equal to the grid, engine floorplan
                                                             check PASS, SIGNOFF PASS at both levels in
                                                             release mode, every own check PASS
``make handoff``                     09:23 to 09:29 0        every read-back PASS, model against flat
                                                             timing within 1.21 ps (tolerance 3 ps),
                                                             manifest of 25 files with both chain
                                                             descriptions, commit f8543f8, clean
                                                             checkout
``make handoff-faults``              09:29 to 09:30 0        all eight checks failed on their spoiled
                                                             views, as they must
==================================== ============== ======== ==========================================

A first release run, of commit 07d3930, was stopped after its layouts, since its ``runs/signoff.csv``
came from a build whose clock-tree stage had run twice on one placement and gave another layout
(power recovery record, section 4). The engine's figures of f8543f8 were recorded from that clean
build, whose layouts the release run repeated cell for cell, and the layout pictures that the run
wrote equal the committed ones.

5.2 Sign-off Command
--------------------

Each level was judged once, with ``signoff run signoff/LEVEL.toml --release``. The verdicts are
given below, as the command printed them.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures that the two runs gave are listed below, with release 1.1's in brackets.

=============================== ==================================== ====================================
Figure                          Tile                                 Engine
=============================== ==================================== ====================================
Setup slack, worst (SS)         +30.3 ps (+43.1)                     +105.2 ps (+129.7)
Hold slack, worst (FF)          +11.3 ps (+13.2)                     +4.2 ps (+5.6)
Port register skew, worst       9.7 ps (4.0)                         52.0 ps on ``clk`` (42.1; at most
                                                                     58.8)
Clock slew, worst (TT)          28.7 ps (29.9)                       34.9 ps (27.9)
Static IR drop                  0.203% (0.177%)                      1.010% (1.006%)
Power at full load (TT)         3.124 mW (3.157)                     130.3 mW (131.3)
Cells synthesized               15,745 (15,798)                      40,664 (top; 40,534)
Wire length                     78,468 um (78,392)                   965,772 um (930,642)
Mutants, all and control        27 of 30, 16 of 20 (same)            26 of 30, 17 of 20 (28, 17)
Coverage, lines and branches    99.20%, 97.41% (99.20%, 98.06%)      99.45%, 97.49% (99.45%, 97.85%)
=============================== ==================================== ====================================

The engine's mutants stand at the bar of 26: survivors 8 and 17 are new in this draw
(tests/README.rst, section 7.1).

5.3 Own Checks
--------------

``make -k own-checks`` ran after the command in the same call. Every check passed.

=============================== ================================================================
Check                           Result
=============================== ================================================================
Scan shift                      PASS, 4 tile chains and 40 engine chains (38,328 flip-flops) of
                                the chain descriptions; longest clk chain 978 against a mean of
                                976.2 (bound 5%)
Scan capture                    PASS, tile 11,404 and engine 153,312 positions over four rounds
Unknown outputs after reset     PASS on the engine RTL (5 outputs), the tile netlist (12) and the
                                engine netlist (5)
SLVT share                      PASS, 0% at both levels
BIST on the netlist             PASS, ``BIST_RESULT`` 0x8000_0000, 24 of 24 macros
Power ratios (TT)               PASS, idle 5.6% (2.323 of 41.340 mW), two scattering 32.3%
                                (13.354 of 41.340 mW)
Flat timing, func               PASS, setup +23.3 ps at SS, hold +6.5 ps at FF
Flat timing, shift              PASS, setup +2,707.8 ps at SS, hold +6.5 ps at FF; ``scan_en``
                                hold +21.4 ps at FF, 1,879 tree cells
Clocks and utilization          measured; top clk registers 363.9 to 443.8 ps at SS (spread 80.0)
=============================== ================================================================

The accumulate loop's worst setup slacks at SS in flat timing are 211.7 ps on the sum banks'
read address and enable, 447.9 ps through their read data and 23.7 ps into the accumulate unit's
registers. ``make report-hold-groups`` on the same layout counts 2,182 hold buffers at the top.

5.4 Not Run
-----------

- The command's own DRC and LVS judged the GDS; no other deck ran.
- The release was not repeated at another thread count.
- The hold report is not part of ``make signoff``; it ran on the layouts of the first release run,
  which equal these.

6. Release 1.1
==============

6.1 Run
-------

Release 1.1 is commit 63844b3. It was built from a clean checkout of that commit (no uncommitted
path) with an empty build folder, in three make calls one after the other, at 4 layout threads.
The continuous-integration script (``.ci/run``, empty home folder) ran on a clean checkout of
commit 4c6261b, which differs from 63844b3 only in documents, run records, pictures and
``runs/signoff.csv``, and passed. It ran again on the commit that states this record.

==================================== ============== ======== ==========================================
Call                                 Time (UTC)     Exit     Result
==================================== ============== ======== ==========================================
``make signoff RELEASE=1``           00:36 to 01:43 0        both levels rebuilt to GDS, bump feed
                                                             points equal to the grid, engine floorplan
                                                             check PASS, SIGNOFF PASS at both levels in
                                                             release mode, every own check PASS
``make handoff``                     01:43 to 01:48 0        every read-back PASS, model against flat
                                                             timing within 1.08 ps (tolerance 3 ps),
                                                             manifest of 25 files with both chain
                                                             descriptions, commit 63844b3, clean
                                                             checkout
``make handoff-faults``              01:48 to 01:48 0        all eight checks failed on their spoiled
                                                             views, the stale chain description among
                                                             them, as they must
==================================== ============== ======== ==========================================

The layouts equal those of the run that recorded ``runs/signoff.csv`` at 4c6261b, cell for cell,
and the layout pictures that the run wrote equal the committed ones.

6.2 Sign-off Command
--------------------

Each level was judged once, with ``signoff run signoff/LEVEL.toml --release``. The verdicts are
given below, as the command printed them.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures that the two runs gave are listed below, with release 1.0's in brackets.

=============================== ==================================== ====================================
Figure                          Tile                                 Engine
=============================== ==================================== ====================================
Setup slack, worst (SS)         +43.1 ps (+36.2), ``u_accumulate``   +129.7 ps (+48.1), residual operand
                                ``u_add.subtract_q`` to ``sum[13]``  to ``small_aligned_q[0]``
Hold slack, worst (FF)          +13.2 ps (+11.8),                    +5.6 ps (+6.0), crossbar queue 3,
                                ``cfg_damping[18]`` to ``damping``   FIFO 0 to FIFO 5, entry 2 data
Port register skew, worst       4.0 ps (SS)                          42.1 ps on ``clk`` at SS (at most 58.8)
Clock slew, worst (TT)          29.9 ps                              27.9 ps
Static IR drop                  0.177% VSS, 0.174% VDD               1.006% VSS, 1.002% VDD
Power at full load (TT)         3.157 mW                             131.3 mW
Cells synthesized               15,798                               40,534 (top)
Wire length                     78,392 um                            930,642 um
Mutants, all and control        27 of 30, 16 of 20                   28 of 30, 17 of 20
Coverage, lines and branches    99.20%, 98.06%                       99.45%, 97.85%
=============================== ==================================== ====================================

As in release 1.0, release mode counts only the design's own bench for mutants, so the tile's
figures leave out the two mutants that only its port-level bench catches (28 of 30 and 17 of 20
outside release mode).

6.3 Own Checks
--------------

``make -k own-checks`` ran after the command in the same call. Every check passed.

=============================== ================================================================
Check                           Result
=============================== ================================================================
Scan shift                      PASS, 4 tile chains and 40 engine chains (38,328 flip-flops) of
                                the chain descriptions at their lengths and polarities; longest
                                clk chain 978 against a mean of 976.2 (bound 5%)
Scan capture                    PASS, tile 11,404 and engine 153,312 positions over four rounds
                                unloaded as the described flip-flops captured them
Unknown outputs after reset     PASS on the engine RTL (5 outputs), the tile netlist (12) and the
                                engine netlist (5)
SLVT share                      PASS, 0% at both levels (tile 18,000 cells, 16.7% LVT; top 52,876
                                cells, 7.7% LVT)
BIST on the netlist             PASS, ``BIST_RESULT`` 0x8000_0000 at 3,407.3 ns, 24 of 24 macros
Power ratios (TT)               PASS, idle 6.0% (2.542 of 42.358 mW), two scattering 34.3%
                                (14.549 of 42.358 mW)
Flat timing, func               PASS, setup +34.1 ps at SS, hold +7.1 ps at FF
Flat timing, shift              PASS, setup +2,468.4 ps at SS, hold +7.1 ps at FF; ``scan_en``
                                setup +2,468.4 ps at SS and hold +23.5 ps at FF, latest arrival
                                2,363.5 ps after the port, 1,546 tree cells
Clocks and utilization          measured: tile 69.2%, engine 31.4% of the core
=============================== ================================================================

The accumulate loop's worst setup slacks at SS in flat timing are 245.3 ps on the sum banks' read
address and enable, 433.9 ps through their read data, and 34.1 ps into the accumulate unit's
registers. The top holds 5,021 hold buffers (3,056 in release 1.0), which take 0.248 mW of the
two-scattering window (0.126 mW); the engine scan record, section 2, gives the cause as far as it
was read.

6.4 Not Run
-----------

- The command's own DRC and LVS judged the GDS; no other deck ran.
- The release was not repeated at another thread count.
- No test pattern set was generated from the chain descriptions; the capture check uses drawn
  patterns.

7. Release 1.0
==============

7.1 Run
-------

Release 1.0 is commit e8541be. It was built from a clean checkout of that commit (``git clean
-xfd``, no uncommitted path) with an empty build folder, in three make calls one after the other,
at 4 layout threads. The continuous-integration script (``.ci/run``, empty home folder) ran on a
second clean checkout of the same commit from 19:07 to 19:33, beside the first call, and passed.

==================================== ============== ======== ==========================================
Call                                 Time (UTC)     Exit     Result
==================================== ============== ======== ==========================================
``make signoff RELEASE=1``           18:37 to 19:44 0        both levels rebuilt to GDS, bump feed
                                                             points equal to the grid, engine floorplan
                                                             check PASS, SIGNOFF PASS at both levels in
                                                             release mode, every own check PASS
``make handoff``                     19:45 to 19:50 0        every read-back PASS, model against flat
                                                             timing within 1.16 ps (tolerance 3 ps),
                                                             manifest of 23 files, commit e8541be,
                                                             clean checkout
``make handoff-faults``              19:50 to 19:50 0        all seven checks failed on their spoiled
                                                             views, as they must
==================================== ============== ======== ==========================================

The layout pictures that the run wrote equal the committed ones (no path changed in the checkout
after the run).

7.2 Sign-off Command
--------------------

Each level was judged once, with ``signoff run signoff/LEVEL.toml --release``. The verdicts are
given below, as the command printed them.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures that the two runs gave are listed below.

=============================== ==================================== ====================================
Figure                          Tile                                 Engine
=============================== ==================================== ====================================
Setup slack, worst (SS)         +36.2 ps, ``u_accumulate.u_add``     +48.1 ps, crossbar queue 7, FIFO 0
                                ``subtract_q`` to ``sum[16]``        ``read_ptr[1]`` to ``update_q[21]``
Hold slack, worst (FF)          +11.8 ps, ``cfg_damping[16]`` to     +6.0 ps, crossbar queue 3, FIFO 6,
                                ``u_apply.damping[16]``              entry 2 ``data[37]`` to entry 0
                                                                     ``data[33]`` scan input (func mode)
Port register skew, worst       5.1 ps (FF)                          46.6 ps on ``clk`` at SS (at most 58.8)
Clock slew, worst (TT)          29.8 ps                              26.5 ps
Static IR drop                  0.183% VSS, 0.174% VDD               1.007% VSS, 0.998% VDD
Power at full load (TT)         3.155 mW                             131.0 mW
Cells synthesized               15,798                               40,556 (top)
Wire length                     78,449 um                            946,070 um
Mutants, all and control        27 of 30, 16 of 20                   28 of 30, 17 of 20
Coverage, lines and branches    99.20%, 98.06%                       99.45%, 97.85%
=============================== ==================================== ====================================

In release mode the mutants check counts only the design's own bench. The tile's port-level bench
(an extra bench of the tile's configuration) does not count there, so tile mutants 25 and 107,
which only that bench catches, count as survivors at release: 27 of 30 and 16 of 20 against the
bars of 26 and 14. Outside release mode the same draw gives 28 and 17 (tests/README.rst, section
7.1).

7.3 Own Checks
--------------

``make -k own-checks`` ran after the command in the same call. Every check passed.

=============================== ================================================================
Check                           Result
=============================== ================================================================
Scan shift                      PASS, 4 tile chains (2,851 flip-flops) and 40 engine chains (15,520
                                flip-flops) at their listed lengths and polarities
Unknown outputs after reset     PASS on the engine RTL (5 outputs), the tile netlist (12) and the
                                engine netlist (5)
SLVT share                      PASS, 0% at both levels (tile 17,978 cells, 16.8% LVT; top 51,254
                                cells, 7.0% LVT)
BIST on the netlist             PASS, ``BIST_RESULT`` 0x8000_0000 at 3,407.3 ns, 24 of 24 macros
Power ratios (TT)               PASS, idle 6.1% (2.552 of 42.113 mW), two scattering 34.2%
                                (14.412 of 42.113 mW)
Flat timing, func               PASS, setup +27.5 ps at SS, hold +7.0 ps at FF
Flat timing, shift              PASS, setup +4,312.0 ps at SS, hold +7.0 ps at FF
Clocks and utilization          measured: tile 69.1%, engine 30.6% of the core
=============================== ================================================================

Flat timing annotated 100.00% of the top's drivers and 99.90% of the tile's (152 full-adder carry
outputs in all without parasitics, on nets that reach no other pin). The accumulate loop's worst
setup slacks at SS in flat timing are 210.2 ps on the sum banks' read address and enable,
478.2 ps through their read data, and 28.0 ps into the accumulate unit's registers.

The power check gave the figures below (mW, standard cells, TT).

=============== ======== ======== ======== ========= ========
Window          Top      Tiles    Cells    Ratio     SRAMs
=============== ======== ======== ======== ========= ========
Full load       16.367   25.746   42.113   1.000     38.348
Idle            1.544    1.008    2.552    0.061     3.094
Two scattering  5.948    8.464    14.412   0.342     13.120
=============== ======== ======== ======== ========= ========

The top's power by kind of cell equals the table of the power record, section 6, to the last
digit, and the clock arrivals equal those of doc/integration.rst, section 4.1.

7.4 Hand-off
------------

The hand-off record, section 5, gives the read-backs and the model's comparison with flat timing
on the release layout.

7.5 Not Run
-----------

- The command's own DRC and LVS judged the GDS; no other deck ran.
- The release was not repeated at another thread count.
