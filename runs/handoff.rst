.. ----------------------------------------------------------------------------
.. handoff.rst : hand-off views of the tile and the engine
.. ----------------------------------------------------------------------------

==============
Hand-off Views
==============

1. Design
=========

The hand-off to chip integration is built by ``make handoff`` into ``build/handoff/`` from the
final databases of both levels as they stand. The rules are in ``flow/handoff.mk``, which runs in
a make of its own and reads none of the layout's rules, so the final stage outputs are plain
sources and no layout stage can rerun. Layout work is done by the scripts in ``flow/handoff/`` and
``flow/tile/views.tcl`` in the layout tool (``PNR``), the GDS is read in KLayout, and Liberty,
netlists, SPEF and constraints are read in OpenSTA (``sta``), the timer that the sign-off command
also uses.

The folder holds the files listed below.

=================== ============================================ ==============================================
Folder              Files                                        Built from
=================== ============================================ ==============================================
``gds/``            ``gas_tile.gds``, ``gas_engine.gds``         copies of the final GDS of each level
``lef/``            ``gas_tile.lef``, ``gas_engine.lef``         abstracts written from the final databases
``lib/``            ``gas_tile_{SS,TT,FF}.lib``,                 timing models, one session a corner
                    ``gas_engine_{SS,TT,FF}.lib``
``netlist/``        ``gas_tile.v``, ``gas_engine.v``             copies of the final netlists
``spef/``           ``gas_tile.spef``, ``gas_engine.spef``       copies of the final extraction
``sdc/``            the four mode files of ``flow/sdc/``         copies
``reports/``        the five check reports of section 3          the checks
``MANIFEST.txt``    every file with its sha256 and size          the commit of the checkout, its uncommitted
                                                                 paths and the digests of the final databases
=================== ============================================ ==============================================

1.1 Abstracts
-------------

The tile's abstract is written by ``flow/tile/views.tcl`` as for the engine's own layout. Every
signal layer of the tile (M1 to M6) is closed over the die but for the pins, which also closes the
keep-out on M1 to M6, and the supply pins are the tile's M6 straps.

The engine's abstract is written by ``flow/handoff/engine_views.tcl`` in the same manner. The
engine has no supply terminals of its own, and the abstract would otherwise list every supply
shape down to the M1 rails (14 MB). The script therefore makes the supply pins in its own session,
without writing the database: one port for each bump pad (VDD at (25 + 50i, y0 + 50j), VSS half a
pitch off in both directions, 16 um pads, as ``flow/engine/pdn.tcl`` places the mesh), holding the
two M9 straps of the pad's rail under it, clipped to the pad. The sign-off feed points
(``signoff/engine_power.toml``, from ``flow/engine/bumps.py``) are three points along each of these
strap pieces, so the pins are the places where the IR-drop sign-off assumed the bumps to land.
Every layer in use (M1 to M9) is closed over the die but for the pins.

The keep-outs are given below, in um, from the tile's final DEF and the engine's placement of the
tiles (south row R0, north row MX).

==================== ========================================= =======================
Frame                Keep-out box (x1 y1 x2 y2)                Closed on
==================== ========================================= =======================
Tile                 13.932 41.310 25.932 53.310               M1 to M6, cells
Engine, u_tile0      27.324 91.038 39.324 103.038              M1 to M9 (engine OBS)
Engine, u_tile1      104.220 91.038 116.220 103.038            M1 to M9
Engine, u_tile2      181.116 91.038 193.116 103.038            M1 to M9
Engine, u_tile3      258.012 91.038 270.012 103.038            M1 to M9
Engine, u_tile4      27.324 138.018 39.324 150.018             M1 to M9
Engine, u_tile5      104.220 138.018 116.220 150.018           M1 to M9
Engine, u_tile6      181.116 138.018 193.116 150.018           M1 to M9
Engine, u_tile7      258.012 138.018 270.012 150.018           M1 to M9
==================== ========================================= =======================

1.2 Timing models
-----------------

Each model is written from the functional mode in a layout session of its own, so that no corner
takes another's delays. The tile's models come from ``flow/tile/views.tcl``, whose constraints
leave out the driving cells under ``TILE_VIEWS``. The engine's model is written from the final
engine database with the tile's model and the SRAMs' typical view of the same corner and the
engine's extracted SPEF. Its constraints are a copy of ``flow/sdc/engine_func.sdc`` without the
``set_driving_cell`` lines, written to ``build/handoff_work/``. The mode's file itself is left as
it is, because the content stamps of every engine stage include it, and an edit would rebuild the
engine from synthesis.

The models carry the constraints' 5% derates in their setup and hold checks but not in their
clock-to-output arcs. A scratch run of the comparison of section 3.2 that timed the SS model
without derates matched the inputs within 0.6 ps but read the clock-to-output figures 25 to 38 ps
short (late) and 23 to 33 ps long (early), about 5% of their 450 to 810 ps. Timed under the mode's
global derates, which act on cell and net delays and not on checks, the model meets flat timing
(section 3.2). The engine's own timing treats the tile's model the same way. The manifest says
so for the chip.

1.3 Extraction corners
----------------------

The flow extracts each level once, with the kit's only rules file (``rcx_patterns.rules``, one
density model), and the layout tool's extraction has no corner to choose from it. The sign-off
command reads the same single set for its slow, typical and fast corners. Each level therefore
has one SPEF, and it serves SS, TT and FF. ``flow/handoff/manifest.py`` counts the models in the
rules file and stops if there is more than one, so the statement in the manifest cannot go stale.

2. Runs
=======

The figures of this record come from ``make handoff THREADS=3`` on commit b1634db with the files
of this record not yet committed, from an empty ``build/handoff/``, on the final databases of the
engine layout of commit 4ecf598 with the tile layout of commit 5c45585 in every instance (the
netlists' sha256 1cce2d9f0d4b and cfdcfaf8d43c, the same as in the own-checks record, section 5).
The run took 2 min 54 s and every check passed. The steps are listed below with their times.

======================================== ======== ============================================
Step                                     Time     Result
======================================== ======== ============================================
Copies of GDS, netlists, SPEF and SDC    1 s      10 files
Tile models SS, FF, TT and abstract      7 s      equal byte for byte to ``build/tile/views``
Engine models SS, FF, TT and abstract    25 s     60 bump-pad ports, 30 for each rail
Abstract read-back                       1 s      PASS
GDS read-back                            15 s     PASS at both levels
Timing read-back, five sessions          104 s    PASS in every session
Model against flat timing, six sessions  21 s     PASS, worst difference 1.16 ps
Manifest                                 2 s      23 files
======================================== ======== ============================================

3. Checks
=========

Each check writes its report to ``build/handoff_work/`` and the report is copied to
``build/handoff/reports/`` only when the check passes. A read error, a warning while reading a
hand-off file, an unparsed line or a missing report fails the target.

3.1 Read-backs
--------------

The read-backs are listed below.

======================= =========== ===========================================================================
Report                  Tool        Check and result
======================= =========== ===========================================================================
``tile_views.txt``      make        The hand-off's tile abstract and three models equal the views in
                                    ``build/tile/views``, which the engine was laid out with and which its
                                    sign-off configuration names. All four equal.
``readback_lef.txt``    layout tool Both abstracts read with the technology LEF. Each macro is a BLOCK of its
                                    die's size, with a pin of the same direction for every port bit of its
                                    netlist (795 and 1,223) and no other, and VDD and VSS on M6 (tile) or M9
                                    (engine) alone. The keep-out is closed on M1 to M6 in the tile's abstract
                                    and at all eight instances in the engine's. All 360 feed points lie on a
                                    pin shape of their rail, and each of the 120 shapes holds some.
``readback_gds.txt``    KLayout     One top cell of the die's size at each level. The engine's ``gas_tile``
                                    cell has the tile GDS's shapes layer by layer, and its eight instances
                                    stand where the DEF places them, mirrored in the north row. The 16
                                    regfile and 8 rank macros are empty cells (the kit has no layout).
``readback_timing.txt`` OpenSTA     The six models read clean, each with a pin for every port bit
                                    (1,580 tile and 2,402 engine arc sets). Each netlist links at SS (the
                                    engine with the tile's SS model), its SPEF reads clean, and each of its
                                    mode files reads on it. Unannotated drivers: 16 in the tile and 2 in
                                    the top, all full-adder carry outputs on nets that reach no other pin.
======================= =========== ===========================================================================

3.2 Model against flat timing
-----------------------------

Each corner is timed twice in the layout tool by ``flow/handoff/port_timing.tcl``. The flat session
links the engine with the tile's netlist and SPEF in every instance (``read_spef -path``), as the
flat timing check does. The model session times one instance of the engine's model in a top of the
same ports. Both read the functional mode's constraints without driving cells and port delays, set
every port delay to 0 against the ideal clock edge and the uncertainty to 0, and keep the mode's
derates (section 1.2). Then for every budget port, per port bit:

- inputs (``edge_valid``, ``edge_data``, ``result_ready`` on ``clk``; ``paddr``, ``psel``,
  ``penable``, ``pwrite``, ``pwdata`` on ``pclk``): setup is the period less the worst setup slack
  from the port to registers of its clock, hold is the worst hold slack negated;
- outputs (``edge_ready``, ``result_valid``, ``result_data`` on ``clk``; ``prdata``, ``pready``,
  ``pslverr``, ``irq`` on ``pclk``): late and early clock to output.

``flow/handoff/compare_model.py`` fails the target where a port has a path on one side only or
where the model and flat figures differ by more than the tolerance. The tolerance is 3 ps, under
half the engine's worst hold slack at sign-off (+6.4 ps), so that the model's error alone can
never take that margin. The figures of the run are listed below (ps; difference is model less
flat). ``paddr[1:0]``, which the interface ignores, have no path on either side.

====== ===== ======== ====== ====== =================== ================ =================
Corner Clock Ports    Check  Count  Flat range          Difference       Worst port
====== ===== ======== ====== ====== =================== ================ =================
SS     clk   inputs   setup  528    -142.47 to 151.03   -0.01 to +0.07   edge_data[191]
SS     clk   inputs   hold   528    159.25 to 263.75    0.00 to +0.27    edge_valid[3]
SS     clk   outputs  late   528    535.12 to 807.13    +0.10 to +1.16   result_valid[7]
SS     clk   outputs  early  528    453.34 to 633.85    -0.60 to +0.01   result_data[159]
SS     pclk  inputs   setup  45     44.81 to 601.79     -0.01 to +0.51   paddr[10]
SS     pclk  inputs   hold   45     -58.70 to 16.74     0.00             paddr[10]
SS     pclk  outputs  late   35     239.89 to 525.64    +0.04 to +0.80   pready
SS     pclk  outputs  early  35     200.53 to 231.61    -0.11 to -0.09   prdata[4]
TT     clk   inputs   setup  528    -127.38 to 70.39    -0.01 to +0.03   edge_data[191]
TT     clk   inputs   hold   528    134.75 to 205.27    0.00 to +0.14    edge_valid[0]
TT     clk   outputs  late   528    388.60 to 599.50    -0.29 to +0.47   result_data[307]
TT     clk   outputs  early  528    331.56 to 446.50    -0.40 to 0.00    result_data[156]
TT     pclk  inputs   setup  45     22.15 to 401.49     -0.01 to +0.33   paddr[10]
TT     pclk  inputs   hold   45     -34.04 to 18.64     0.00             paddr[10]
TT     pclk  outputs  late   35     163.15 to 349.99    +0.09 to +0.19   pready
TT     pclk  outputs  early  35     138.70 to 159.94    -0.06 to -0.04   prdata[12]
FF     clk   inputs   setup  528    -112.19 to 23.16    0.00 to +0.03    edge_data[191]
FF     clk   inputs   hold   528    122.87 to 173.16    0.00 to +0.11    edge_valid[1]
FF     clk   outputs  late   528    303.99 to 482.14    +0.06 to +0.61   edge_ready[7]
FF     clk   outputs  early  528    261.24 to 340.66    -0.33 to 0.00    result_data[114]
FF     pclk  inputs   setup  45     12.70 to 293.78     -0.01 to +0.21   paddr[10]
FF     pclk  inputs   hold   45     -18.01 to 18.99     0.00             paddr[10]
FF     pclk  outputs  late   35     120.09 to 251.51    +0.11 to +0.28   pready
FF     pclk  outputs  early  35     103.38 to 119.60    -0.01 to 0.00    prdata[26]
====== ===== ======== ====== ====== =================== ================ =================

Every port path of the budget starts or ends at a register of the top's bands, so the tiles enter
only through their clock pins' load on the top's tree. The largest difference, +1.16 ps on the
late clock to ``result_valid[7]`` at SS, is pessimistic in the model.

3.3 Checks on bad inputs
------------------------

``make handoff-faults`` runs each check once on a spoiled copy and passes only if each comes to its
verdict FAIL in its report. All seven failed, for the reasons below.

==================== ================================================ =========================================
Case                 Spoiled input                                    First fault reported
==================== ================================================ =========================================
lef_truncated        engine abstract cut after 100,000 bytes          error while reading the abstract
lef_open_keepout     tile abstract without its M3 obstruction         keep-out open on M3
lef_moved_feed       one VDD feed point moved 2 um off its strap      feed point (M9 32.000 2.660) on no shape
gds_truncated        tile GDS cut after 10 MB                         unexpected end of file
liberty_truncated    engine SS model cut after 1 MB                   unterminated string constant
spef_short           tile SPEF ending after its first 1,000 nets      ``cfg_damping[0]`` drives a load unannotated
model_other_corner   the SS flat figures against the FF model         ``edge_data[0]`` hold -53.19 ps off
==================== ================================================ =========================================

The first version of the SPEF case ended the run with a script error on an unannotated input port
instead of a verdict. The annotation check was mended, and each case now has to end with its
report's FAIL, not only with a failing exit.

4. Open Points
==============

The points below were not checked or stay open.

- The model comparison reads the checks and arcs at zero input and clock slew and at the mode's
  5 fF load. Their slew and load tables are not compared with flat timing.
- Scan ports, resets, the clock pins' own arcs (pulse width, period, clock tree paths of 394 ps at
  SS on ``clk``) and the shift mode are not compared. The models are written for the functional
  mode only.
- When it writes the engine's model, the layout tool warns that exceptions given with ``-to`` or
  ``-through`` are left out, so the model may be tighter than the constraints. In this mode that
  touches the setup false path to ``scan_out`` and the bounds between ``clk`` and ``pclk``, none of
  which is a budget path above.
- The abstracts carry no antenna values, as the layout tool writes none.
- The engine's abstract closes M1 to M9 over the whole die, the keep-outs too. A sensor in a
  keep-out can be placed by the chip only with the engine's own layout, at the boxes of section 1.1.
- No DRC or LVS runs on the hand-off. The GDS files are copies of the final GDS that the sign-off
  command judges, and the manifest gives their sha256.
- The SDC files source the sign-off command's helper ``/opt/signoff/sdc.tcl``, which the chip's
  timer needs beside them.
- The manifest names the commit of the checkout that built the folder and lists its uncommitted
  paths. The commits of the layouts (4ecf598 and 5c45585) are known from the run records, and the
  manifest ties them to the digests of the final databases.

5. Release Layout
=================

``make handoff`` and ``make handoff-faults`` ran after ``make signoff RELEASE=1`` on a clean
checkout of commit e8541be with an empty build folder, on the databases of that run (release
record). Here the manifest names the same commit as the layouts: ``commit e8541be, clean
checkout``, 23 files. The hand-off took 4 min 42 s and the fault cases 23 s. Every check passed,
and every fault case failed as it must.

5.1 Read-backs
--------------

==================== =======================================================================
Report               Result on the release layout
==================== =======================================================================
``tile_views``       The hand-off's tile abstract and three models equal ``build/tile/views``.
``readback_lef``     Tile 65.178 x 64.800 um, 795 signal pins of 795 ports, VDD and VSS with
                     14 shapes each on M6. Engine 322.056 x 241.920 um, 1,223 signal pins of
                     1,223 ports, 30 VDD and 30 VSS bump-pad ports of 60 M9 shapes each rail.
                     Keep-out closed on M1 to M6 at (13.986, 41.310) to (25.986, 53.310) in the
                     tile and at all eight instances in the engine (doc/integration.rst,
                     section 9). All 360 feed points on a pin shape of their rail.
``readback_gds``     One top cell of the die's size at each level, the engine's eight tiles
                     with the tile GDS's shapes where the DEF places them, the 24 SRAMs as
                     empty cells.
``readback_timing``  Six models with a pin for every port bit (1,580 and 2,402 arc sets). The
                     tile netlist (17,978 instances) and the engine netlist (51,286 instances,
                     the 24 SRAMs and 8 tiles among them) link and read their SPEF and both
                     mode files. Unannotated drivers: 19 in the tile and none at the top, none
                     of them with a load.
==================== =======================================================================

5.2 Model against flat timing
-----------------------------

The comparison of section 3.2 on the release layout is summarised below (ps; difference is model
less flat). No port has a path on one side only, and ``paddr[1:0]`` have none on either.

====== ===== ======== ====== ====== =================== ================ =================
Corner Clock Ports    Check  Count  Flat range          Difference       Worst port
====== ===== ======== ====== ====== =================== ================ =================
SS     clk   inputs   setup  528    -146.12 to 170.75   0.00             edge_data[0]
SS     clk   inputs   hold   528    161.09 to 263.81    0.00 to +0.44    edge_valid[3]
SS     clk   outputs  late   528    514.94 to 840.24    +0.47 to +1.16   edge_ready[1]
SS     clk   outputs  early  528    435.83 to 680.16    -0.50 to +0.01   result_valid[0]
SS     pclk  inputs   setup  45     33.57 to 542.11     -0.01 to +0.50   paddr[10]
SS     pclk  inputs   hold   45     -68.03 to 29.22     0.00             paddr[10]
SS     pclk  outputs  late   35     242.37 to 452.86    +0.05 to +0.24   prdata[24]
SS     pclk  outputs  early  35     203.93 to 251.82    -0.04 to -0.02   prdata[31]
TT     clk   inputs   setup  528    -120.11 to 78.65    -0.01 to 0.00    edge_data[383]
TT     clk   inputs   hold   528    144.63 to 198.69    0.00 to +0.31    edge_valid[3]
TT     clk   outputs  late   528    367.55 to 611.36    +0.15 to +0.66   result_valid[0]
TT     clk   outputs  early  528    314.78 to 497.87    -0.40 to 0.00    edge_ready[6]
TT     pclk  inputs   setup  45     13.74 to 359.28     -0.01 to +0.32   paddr[10]
TT     pclk  inputs   hold   45     -38.00 to 28.42     0.00             paddr[10]
TT     pclk  outputs  late   35     167.19 to 304.77    +0.22 to +0.34   pready
TT     pclk  outputs  early  35     142.76 to 173.86    -0.01 to +0.01   prdata[13]
FF     clk   inputs   setup  528    -102.28 to 32.45    -0.01 to +0.04   edge_valid[0]
FF     clk   inputs   hold   528    131.05 to 165.46    0.00 to +0.20    edge_valid[3]
FF     clk   outputs  late   528    284.39 to 482.19    +0.25 to +0.66   edge_ready[1]
FF     clk   outputs  early  528    245.10 to 374.65    -0.31 to 0.00    result_data[394]
FF     pclk  inputs   setup  45     5.85 to 258.60      0.00 to +0.21    paddr[10]
FF     pclk  inputs   hold   45     -19.22 to 27.59     0.00             paddr[10]
FF     pclk  outputs  late   35     125.25 to 223.33    +0.11 to +0.18   prdata[10]
FF     pclk  outputs  early  35     108.03 to 130.05    -0.01 to +0.01   irq
====== ===== ======== ====== ====== =================== ================ =================

The largest difference is again +1.16 ps, on the late clock to ``edge_ready[1]`` at SS, and
pessimistic in the model. The tolerance of 3 ps is half the engine's worst hold slack at the
release sign-off (+6.0 ps), so the model's error alone cannot take that margin.

5.3 Checks on bad inputs
------------------------

The seven cases of section 3.3 failed on the release layout with the faults below.

==================== =========================================================================
Case                 First fault reported
==================== =========================================================================
lef_truncated        error while reading the abstract (ODB-0292)
lef_open_keepout     the tile's abstract leaves the keep-out 13.986 41.31 25.986 53.31 open on M3
lef_moved_feed       the VDD feed point (M9 32.000 2.660) lies on no shape of the pin
gds_truncated        unexpected end of file at byte 9,999,996 in ``gas_tile``
liberty_truncated    unterminated string constant at line 24,808 of the SS model
spef_short           ``gas_tile`` driver ``cfg_damping[0]`` has no parasitics but drives a load
model_other_corner   SS ``edge_data[0]`` hold: model 155.81 ps, flat 231.25 ps, -75.44 ps off
==================== =========================================================================

The open points of section 4 stand for the release layout too.
