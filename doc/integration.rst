.. ----------------------------------------------------------------------------
.. integration.rst : placing, timing, powering and testing one engine
.. ----------------------------------------------------------------------------

======================================
Quilting-GAS Engine Integration Notes
======================================

1. Design
=========

The Quilting-GAS engine (module ``gas_engine``) runs one PageRank iteration over a partition of
4,096 vertices at 850 MHz in the ASAP7 kit. It is one hard block that holds eight hardened tiles
(``gas_tile``), 24 SRAM macros, the 8x8 crossbar, the APB registers on their own clock, phase
control, the residual reduction and memory BIST. Software controls it through APB3, edge words
enter on eight 64-bit valid/ready streams, and the new ranks leave on eight result streams. The
chip carries sixteen engines, each an instance of the same layout with its own bumps. What is seen
at the ports and registers is specified in the Quilting-GAS Engine Interface Specification, and
the implementation is described in the Quilting-GAS Implementation Plan.

The design is signed off. One ``make signoff`` from an empty build folder, the release run
(release 1.4, commit d55ef28), rebuilt both levels to GDS, gave SIGNOFF PASS at both levels in the
sign-off command's release mode, and passed every check of the project's own (release record).
Unless a row names another run, the figures below come from that run and its layouts, the release
layout. The run records stand in runs/ and are indexed in its run table.

2. Outline and Layers
=====================

The outline of the release layout is listed below. Sizes come from the Implementation Plan,
section 9, and pin counts and places from the engine's final DEF
(``build/engine/final/gas_engine.def``).

=========================== ======================================================================
Item                        Value
=========================== ======================================================================
Die                         322.056 x 241.920 um (77,911.8 um2), origin at the lower left corner
Core                        319.896 x 239.760 um, 1.08 um inside the die edge
Tiles                       8 of 65.016 x 64.800 um in two rows of four, the south row R0 and the
                            north row MX, with 12 um channels
SRAMs                       24, in a band south of the south row and a band north of the north row
South edge pins             1,056 on M5 for the eight stream lanes, lane t in front of tile
                            column t mod 4
West edge pins              167 on M4 for APB, ``irq``, both clocks, both resets, ``scan_en``,
                            ``scan_in`` and ``scan_out``
North and east edges        no pins
``clk`` pin                 west edge at y = 120.732 um, in the channel between the rows
=========================== ======================================================================

The layers in use are listed below (``flow/engine/settings.tcl``, ``flow/engine/pdn.tcl``,
``flow/tile/settings.tcl``).

=========================== ======================================================================
Layers                      Use
=========================== ======================================================================
M1, M2                      Cell rails of the top and the tiles
M2 to M7                    Signals of the top, clock tree on M4 to M7
M1 to M6                    Everything inside each tile, its supply pins on M6
M1 to M4                    Closed by each SRAM, its pins and supply stripes on M4
M5, M6, M7                  Supply straps down to the SRAMs, the top's rows and the tiles
M8, M9                      Supply meshes over the whole core, the bumps landing on M9
=========================== ======================================================================

The engine uses all metal layers from M1 to M9 across its outline. M7 carries the top's
signals over the tiles, and M8 and M9 carry the meshes over the whole core, so the chip routes
nothing across an engine. Only the chip's bump pads and their cuts to M9 stand above it, and the
engine draws neither (section 7).

3. Ports and Timing Budgets
===========================

The ports are listed in the Interface Specification, section 3, and their behaviour in its
sections 3 and 4. The budgets that the engine was signed off with are listed below by interface
(``flow/sdc/engine_func.sdc``). A maximum input delay is the time after the clock edge at which
the chip delivers a signal to the port. A maximum output delay is the time before the next edge
that the chip needs from the port to its capturing register, setup included. The minimum delays
are 0.

============== =================== ==================== ====== ========== ===========
Interface      Inputs              Outputs              Clock  Input (ps) Output (ps)
============== =================== ==================== ====== ========== ===========
Edge streams   ``edge_valid``,     ``edge_ready``       clk    530        470
               ``edge_data``
Result streams ``result_ready``    ``result_valid``,    clk    530        470
                                   ``result_data``
APB3           ``paddr``,          ``prdata``,          pclk   5,000      5,000
               ``psel``,           ``pready``,
               ``penable``,        ``pslverr``
               ``pwrite``,
               ``pwdata``
Interrupt                          ``irq``              pclk              5,000
Scan, core     ``scan_in[38:0]``   ``scan_out[38:0]``   clk    5,000      5,000
Scan, APB      ``scan_in[39]``     ``scan_out[39]``     pclk   5,000      5,000
============== =================== ==================== ====== ========== ===========

The delays count from the clock's arrival at the engine's registers, taken at the register nearest
the mean arrival (the sign-off command's ``at_mean_arrival``), so they hold for chip registers
that are clocked together with the engine's. The inputs are driven by BUFx2_ASAP7_75t_R, and the
outputs drive 5 fF. In the functional mode ``scan_en`` is held at 0, and setup from ``scan_in``
and to ``scan_out`` is not checked, because scan data carries nothing there. Hold on those ports
stays checked. ``rst_n`` and ``presetn`` are asynchronous, and only the wire from each to its
synchronizer is bounded, to 1,176 ps (10 ns in the shift mode).

In the shift mode (``flow/sdc/engine_shift.sdc``) all ports take 5,000 ps in and out. The
streams and chains 0 to 38 are timed on ``clk``, and APB, ``irq`` and chain 39 on ``pclk``.
``scan_en`` takes its 5,000 ps on both clocks, so its switching is timed there.

The timing of the release layout against these budgets is listed below.

=================================== ============ ==============================================
Figure                              Value        Check
=================================== ============ ==============================================
Setup slack, worst, at SS           +90.9 ps     sign-off command, slack
Hold slack, worst, at FF            +6.0 ps      sign-off command, slack
Port register skew                  58.0 ps      sign-off command, clocks (at most 58.8 ps)
Flat setup and hold, func           +31.1 ps SS, own flat timing check
                                    +6.7 ps FF
=================================== ============ ==============================================

The flat check takes the ports' reference from the mean clock arrival over the tiles' registers
too, which lies about 9 ps ahead of the top's own at FF. The clk-side input ports are repaired
against that earlier reference, so their hold holds in both views (engine sign-off record,
section 11).

4. Clocks and Resets
====================

4.1 Clocks
----------

The engine has two clocks, asynchronous to each other in both modes. Their constraints are listed
below (``flow/sdc/engine_func.sdc``, ``flow/sdc/engine_shift.sdc``).

====== ============= ============= ================= ============================================
Clock  func          shift         Uncertainty       Domain
====== ============= ============= ================= ============================================
clk    1.176 ns      10 ns         35 ps setup,      tiles, crossbar, phase control, BIST, SRAMs,
       (850 MHz)     (100 MHz)     8 ps hold         streams, scan chains 0 to 38
pclk   10 ns         10 ns         35 ps setup,      APB registers, ``irq``, scan chain 39
       (100 MHz)     (100 MHz)     8 ps hold
====== ============= ============= ================= ============================================

Cell delays carry 5% derates each way, and the SRAMs 10% (section 11). Each transfer between
the domains passes a two-stage synchronizer, and the data beside each toggle is held static
(Interface Specification, section 9). The constraints bound each path between the domains to
1,176 ps in the functional mode and to 10 ns in the shift mode, with no hold check.

The clock arrival at the register clock pins, late at SS from the engine's clock pins, is listed
below (own clocks report of the release run). The counts include the reset synchronizers and the
spare flip-flops (section 12). The tiles' registers were timed flat, with each instance's
extracted wires. Each tile's SRAMs and the edge port stages hang on early taps of the tree (plan,
section 5); each tile's SRAM clock pins stand 21 to 91 ps ahead of the mean of its registers.

=============================== ========= ========== =========== ==========
Registers                       Count     Min (ps)   Mean (ps)   Max (ps)
=============================== ========= ========== =========== ==========
Top, clk                        15,355    353.9      413.9       457.4
Tiles in the engine, clk        22,952    380.3      395.0       407.1
Top, pclk                       261       96.0       97.7        104.7
=============================== ========= ========== =========== ==========

4.2 Resets
----------

Both resets are active low, assert asynchronously and are released through a two-stage
synchronizer in the domain of the reset. The logic leaves reset on the second rising edge of its
clock after the input rises. The minimum lengths are those of the Interface Specification,
section 2.2, listed below. The flip-flops behind the synchronizers clear on clock edges, so both
clocks must run while a reset is held.

========= ====================================================== ============================
Reset     Minimum low time                                       Clears
========= ====================================================== ============================
rst_n     64 ``clk`` periods and 4 ``pclk`` periods (75.3 ns)    every ``clk`` flip-flop
presetn   4 ``pclk`` periods (40 ns)                             every ``pclk`` flip-flop
========= ====================================================== ============================

Either reset may be asserted alone at any time, and the outcome is specified in the Interface
Specification, section 2.2. A core reset alone abandons a running command without a completion,
loses the updates in flight and leaves sums and ranks undefined until an init. The APB registers
keep their values, and ``COMMAND`` writes are refused with ``pslverr`` while ``STATUS.core_reset``
reads 1. An APB reset alone returns the APB registers to their reset values and drops ``irq``,
while the core finishes its running command. Neither reset clears the SRAMs. No port accepts or
offers a transfer while its domain is in reset, and both resets together leave the engine idle.

5. Scan
=======

All flip-flops are mux-D scan flip-flops, except the four flip-flops of the two reset
synchronizers. The engine has 40 chains, one clock domain each, with clock gates transparent
while ``scan_en`` is 1. Chain 4t+k enters tile t at its ``scan_in[k]`` from ``scan_in[4t+k]``,
passes the tile's chain k of 712 or 713 flip-flops, leaves the tile at its ``scan_out[k]``, passes
263 or 264 flip-flops of the top in the band slot of tile t and leaves at ``scan_out[4t+k]``. Chains 32 to 38 hold the rest of the
top's ``clk`` flip-flops, and chain 39 holds every ``pclk`` flip-flop. The chains are listed
below, from the chain description of the release layout (section 5.1).

=============== ======= ========= ===========================================
Chains          Clock   Length    Stream at ``scan_out``
=============== ======= ========= ===========================================
0 to 31         clk     976       as shifted in, but 24 inverted
32, 33          clk     978       as shifted in
34 to 38        clk     977       inverted
39              pclk    257       inverted
=============== ======= ========= ===========================================

A pattern shifts in 978 cycles, against 3,817 in release 1.0, and the longest ``clk`` chain is
0.2% over the mean of the 39 ``clk`` chains (976.2). The scan flip-flops have an inverted output
only, and each takes its scan input from the inverted output of the one before. Chain 24 also
passes an inverter that repair put on the way to its ``scan_out`` port.

Two modes are constrained, ``func`` and ``shift``. The functional mode holds ``scan_en`` at 0. The
shift mode leaves it free with an input delay of 5 ns on both clocks, so it times the shift
paths, a capture cycle at the 10 ns test clock and the switching of ``scan_en`` itself. The
enable reaches 16,004 SE pins at the top and 2,867 in each tile through 517 buffers and inverters
at the top and 129 in each tile. Its latest arrival at SS is 1,995.4 ps after the port, at an SE
pin of the top, and its worst setup slack is +2,837.8 ps against the 5 ns budget. Its hold slack
at FF is +22.4 ps (own flat timing check of the release run). In the netlist each ``scan_out`` is
the last flip-flop of its chain, and its value in the functional mode is not specified.

5.1 Chain Description
---------------------

Each level's chains are given in a chain description, a text file traced from the level's final
netlist. The hand-off folder holds both, as ``scan/gas_tile.chains`` and
``scan/gas_engine.chains``. The tracer starts at each bit of ``scan_in`` and follows its net
through buffers and inverters to the SI pin of a flip-flop, from that flip-flop's QN output to the
next SI pin, and at the engine through each tile instance's scan pins and the tile's own chain,
until it reaches ``scan_out``. The clock of every flip-flop is traced back through the clock
tree's buffers, inverters and clock gates, and through the tile's ``clk`` pin, to a clock port of
the level. A description is written only when every chain ends at its own ``scan_out`` bit and
every scan flip-flop of the netlist lies on exactly one chain.

The lines of a description are listed below. Other lines that begin with ``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Content
   * - ``# top MODULE``
     - Module between whose ports the chains run
   * - ``# netlist DIGEST PATH``
     - One line for each netlist traced, with its SHA-256 digest
   * - ``chain N in scan_in[N] out scan_out[N] clock CLOCK length L inverted P``
     - Chain N, clocked by the port CLOCK, with L flip-flops. P is 1 when the bit seen at
       ``scan_out`` after L shift cycles is the complement of the first bit shifted in.
   * - ``POSITION C NAME``
     - One line for each flip-flop of the chain above, position 0 nearest ``scan_in``. C is 1 when
       the flip-flop holds the complement of the bit shifted in for it.

Names are those of the netlist without the escape character. At the engine a tile's flip-flop is
named by its instance and its name in the tile, as in ``u_tile0/u_scatter.skid_word[37]$_DFFE_PP_``.
C changes at every position unless an inverter lies between two flip-flops. To load state S into
position p of a chain of length L, the bit S xor C is applied at ``scan_in`` before shift cycle
L - p, counting from 1, of a load of L cycles. After a capture, the state of position p is seen at
``scan_out`` after L - 1 - p further shift cycles, as S xor C xor P.

5.2 Scan Checks
---------------

The project's two scan checks read the descriptions and simulate the final netlists of both
levels, with every tile instance simulated as the tile's netlist, ``scan_en`` at 1 while shifting
and both clocks at 10 ns in phase. Each refuses a description whose digests do not match the
netlists that it is given. The checks are listed below.

=========== ======================================================================================
Check       Passes when
=========== ======================================================================================
Shift       Each chain returns a known stream exactly after its listed length, with its listed
            polarity, and every scan flip-flop of the netlist is named in the description. At
            the engine the longest ``clk`` chain is at most 5% longer than the mean of the
            ``clk`` chains.
Capture     Every position, in each of four rounds, unloads through the ports the state that the
            flip-flop named there captured, and no compared position is unknown.
=========== ======================================================================================

The capture check simulates each netlist twice. In the first run every round draws a state for
each position, loads it through the ports, gives one capture cycle with ``scan_en`` at 0 and
unloads the chains while the next round loads. The second run reaches the same state directly.
At one load edge it forces every flip-flop's SI pin to the state that the description gives its
position, it takes the SRAM models' contents as the first run left them before that capture, and
it gives the same capture cycle. The state of every flip-flop is then read from its output. Each
position's unloaded value, corrected by the description's polarities, is compared with the state
that the named flip-flop captured in the second run. The check also compares the loaded state of
every flip-flop with the drawn one in both runs, and the four reset-synchronizer flip-flops
between the runs.

Both runs start every cell flip-flop and latch from values drawn from one seed, and the first run
starts the SRAM models from drawn words. A read of the row that is written in the same cycle
leaves an SRAM model's read register unknown. Such a register is given a drawn value before the
capture in both runs, so that the unknown cannot hide the flip-flops that capture it, and the
check counts these registers in its output. Both checks and the tracer were seen to fail on
spoiled copies of the tile's description and netlist, and the tracer on an engine netlist with a
chain of two clocks (``make check-scan-faults``).

The capture check shows that the description names the flip-flop and the polarity of every
position. It does not grade the chains' test coverage, the resets are held inactive in it, and
captures of SRAM read data rest on the project's SRAM models.

6. Memory BIST
==============

BIST runs March C- on all 24 SRAMs in parallel on ``clk`` (Interface Specification, section 10)
and is started and read over APB. The registers that it uses are listed below.

======= ============= ====================================================================
Offset  Register      Use in BIST
======= ============= ====================================================================
0x004   COMMAND       Op 3 starts BIST, and the tile mask is ignored
0x008   STATUS        ``busy`` (bit 0) and ``core_reset`` (bit 1) must read 0 before the start
0x00C   IRQ_STATUS    ``done`` (bit 0) is set at completion and cleared by writing 1;
                      from release 1.3.1 ``refused`` (bit 1) is set by a refused start
0x010   IRQ_ENABLE    Bit 0 lets ``done`` raise ``irq``, from release 1.3.1 bit 1 ``refused``
0x024   BIST_RESULT   Bit 31 set once a BIST has completed, bits 23:0 one fail flag a macro
======= ============= ====================================================================

A run takes these steps:

1. Read ``STATUS`` until ``busy`` and ``core_reset`` are 0.
2. Write 0x0000_0003 to ``COMMAND``. A write while any command runs is refused with ``pslverr``,
   and from release 1.3.1 it also sets ``IRQ_STATUS.refused``, which can raise ``irq`` where
   ``IRQ_ENABLE`` bit 1 is set.
3. Wait for ``irq`` (with ``IRQ_ENABLE`` bit 0 set), or read ``IRQ_STATUS`` until ``done`` is 1.
4. Read ``BIST_RESULT``. The value 0x8000_0000 means that every macro passed. Bit 3t is sum bank 0
   of tile t, bit 3t+1 sum bank 1 and bit 3t+2 the rank bank (Interface Specification,
   section 4.2).
5. Clear ``IRQ_STATUS.done``, and issue an init before the next scatter or apply, because BIST
   destroys the contents of all macros.

The project's BIST check ran the bench's BIST run on the engine netlist of the release layout and
read ``BIST_RESULT`` as 0x8000_0000 at 3,407.3 ns, 24 of 24 macros passing. It ran on the project's own models of the SRAMs, because the kit's behavioural models
are wrong (Interface Specification, section 8).

7. Supply and IR Drop
=====================

VDD and VSS come in through bumps at a 50 um pitch over the whole engine, each rail's bumps 50 um
apart. The positions below are in the engine's coordinates with the outline in R0, for pads of
16 um (``flow/engine/bumps.py``, ``flow/engine/settings.tcl``, ``signoff/engine_power.toml``).
The rows stand symmetric about the channel between the tile rows, so each band has a row of each
rail.

====== ============================== ============================== ========= ============
Rail   x (um)                         y (um)                         Bumps     Feed points
====== ============================== ============================== ========= ============
VDD    25 + 50i, i = 0 to 5           8.46 + 50j, j = 0 to 4         30        180
VSS    50 + 50i, i = 0 to 5           33.46 + 50j, j = 0 to 4        30        180
====== ============================== ============================== ========= ============

The chip places its pads and their cuts to M9 at these positions, moved with the engine's origin
and orientation. Two M9 straps of the pad's rail pass under each pad, 5 um either side of its
centre. Sign-off feeds each rail at three points along each of those two straps under each pad,
not at one point a bump and not over every strap. The grid is listed below
(``flow/engine/pdn.tcl``, ``flow/engine/settings.tcl``).

======== =========== ========== ===========================================================
Layer    Width (um)  Pitch (um) Use
======== =========== ========== ===========================================================
M9       1.600       10.0       Mesh along y, VDD and VSS 5 um apart, under the bump pads
M8       1.600       10.0       Mesh along x, VDD and VSS 5 um apart
M7       0.544       10.8       Straps over the tiles' M6 supply pins and the top's rows
M6       0.288       5.4        Straps between M5 and M7 over the top's cells
M5       0.120       2.16       Straps across the SRAMs' M4 stripes and the rows
M1, M2   0.018       rows       Cell rails
======== =========== ========== ===========================================================

The kit gives M8 and M9 no resistance, so the flow sets the values of the kit's extraction rules
for them (``flow/engine/pdn.tcl``). The drop is shared between the levels, because their drops
add. The specification's 3% a rail at 1.25 times full load is 2.4% at full load, 0.4% of it inside
the tile and 2.0% from the bump feed points to the tiles' pins. The drop in the package and the
bumps is not part of either figure. The measured static drops at full load are listed below.

=========== ========== =========== ==========================================================
Level       Share      Drop        Run
=========== ========== =========== ==========================================================
Tile        0.4%       0.187%      tile sign-off of release 1.4's run, worst rail
Top         2.0%       1.011%      engine sign-off of release 1.4's run, worst rail
Sum         2.4%       1.20%
=========== ========== =========== ==========================================================

The top's drop rests on estimated SRAM currents (section 11). The same run gives 130.3 mW for the
whole engine at full load, 114.5 mW of it the SRAMs and the tiles taken as blocks, which is also
an estimate.

8. Power-ratio Figures
======================

Standard-cell power is measured at TT from bench activity by the project's power check,
``make check-power`` (``flow/checks.mk``), which writes ``build/checks/power.txt``. The figures
below come from its run in release 1.4's run (commit d55ef28), on the routed engine with the routed
tile in all eight instances. Each window runs between the two FIGURE lines that its bench run prints. Full load is
the ``workload`` run, in which all eight tiles scatter at the sustained rate. In ``two_scatter``
tiles 0 and 1 scatter 3,000 edges each at full rate while all eight accumulate, and ``idle`` holds
20 us of APB reads of ``STATUS`` and ``ID`` after an init, with all streams quiet.

================ ============================ ====== ====== ====== ====== ====== ===== =======
Condition        Bench run and window (ns)    Tile 0 Tiles  Top    Engine Ratio  Limit Verdict
                                              (mW)   (mW)   (mW)   (mW)
================ ============================ ====== ====== ====== ====== ====== ===== =======
Full load        ``workload``,                3.135  25.360 16.027 41.387 1.000
                 697.300 to 4,797.492
Idle             ``idle``,                    0.129  1.034  1.428  2.462  0.059  0.15  pass
                 677.300 to 20,737.300
Two scattering   ``two_scatter``,             2.032  7.959  5.453  13.412 0.324  0.35  pass
                 697.300 to 4,308.276
================ ============================ ====== ====== ====== ====== ====== ===== =======

The Tiles column holds all eight instances, and Engine is the top and the tiles together. The
ratio is the engine's power over its full load. The runs clocked ``clk`` at 1.176 ns and
``pclk`` at 10 ns, and the netlists were simulated in four states from X with zero delay, so
glitches are not counted. Tile power uses the tile's extracted wires, and the top's uses the
engine's. In each run 99% of the pins of the top and of each tile were annotated from the dump
(the check's logs under ``build/checks/power/``), against the check's floor of 95%. The 24 SRAMs
and the tiles' timing models are not standard cells. The SRAMs took 38.3 mW at full load, 3.1 mW
idle and 13.1 mW with two tiles scattering, from their typical-only views, which is an estimate.

The free clock tree of the top draws 1.19 mW in every window and is most of the idle figure. The
check also breaks each window down by unit and place (``build/checks/power.txt``), and the
power recovery record, section 5, gives the top's power by kind of cell against release 1.1.

9. Keep-outs for the Thermal Sensor and Process Monitor
=======================================================

Each tile holds a 12 x 12 um keep-out for the chip's thermal sensor and process monitor, off
center toward the tile's inner edge. It holds no cells and no routing on M1 to M6, and the tile's
grid is cut around it (``flow/tile/settings.tcl``, ``flow/tile/floorplan.tcl``). The top cannot
reach M1 to M6 inside a tile either, because the tile's abstract closes those layers. The
keep-outs are listed below in the engine's coordinates, from the tile's final DEF and the tile
places in the engine's final DEF of the release layout.

=========== ============================== ==============================
Tile        x (um)                         y (um)
=========== ============================== ==============================
0, 1, 2, 3  27.378 + 76.896t to            91.230 to 103.230
            39.378 + 76.896t
4, 5, 6, 7  27.378 + 76.896(t-4) to        138.210 to 150.210
            39.378 + 76.896(t-4)
=========== ============================== ==============================

In tile coordinates the keep-out spans (13.986, 41.310) to (25.986, 53.310) um. The engine
provides no pin, route or supply for the sensor and monitor. Above each keep-out the top's M7
signals and straps and the M8 and M9 meshes pass, and no track is reserved there.

10. Hand-off Views
==================

The views are built by ``make handoff`` into ``build/handoff/``, with a manifest of the files.
They are listed below for both levels. Chip integration uses the engine's views, and the tile's
serve a check of the engine or a rebuild of it.

======== ============================================ ============================================
View     Engine                                       Tile
======== ============================================ ============================================
GDS      The routed engine, with the tile's GDS in    The routed tile
         all eight instances and the 24 SRAMs as
         black boxes
LEF      Abstract of the outline and pins             Abstract, M1 to M6 closed but for the pins
Liberty  Timing models at SS, TT and FF               Timing models at SS, TT and FF
Netlist  The routed top, with scan, which             The routed tile, with scan
         instantiates ``gas_tile`` and the SRAMs
SPEF     The top's extracted wires                    The tile's extracted wires
SDC      ``engine_func.sdc``, ``engine_shift.sdc``    ``tile_func.sdc``, ``tile_shift.sdc``
Scan     ``scan/gas_engine.chains``, the 40 chains    ``scan/gas_tile.chains``, the 4 chains
         through the tiles (section 5.1)              (section 5.1)
======== ============================================ ============================================

The SRAM cells in the GDS hold no device layout, because the kit has none. The netlists omit taps
and fillers. The kit has one set of extraction rules, so one SPEF serves every corner. The
constraints take ``at_mean_arrival`` from a Tcl file of the sign-off command's installation
(``/opt/signoff/sdc.tcl``), so a timer that reads them must find that file.

The abstract is meant for the chip's floorplan, in which the engine is placed, its bumps are
planned and its pins on the west and south edges are reached. Nothing is routed across its
outline (section 2). The timing models are meant for the chip's paths to and from the engine's
ports in the functional mode, and hold ``scan_en`` at 0, so the enable's own timing stands in the
engine's shift mode (section 5). Like the tile's models, they are meant to be written from the routed layout with its
extracted wires and propagated clock tree, one corner a session, with the functional constraints
read without a driving cell (tile clock tree and routing record, section 5). Each model then
carries the engine's clock insertion delay (section 4.1), and the chip's tree delivers ``clk`` and
``pclk`` to the engine's pins balanced against that delay. Setup is judged with the SS model, and
hold with the SS and FF models. The paths inside the engine are covered by its sign-off.
For a flat check, the engine's netlist and SPEF are read with the tile's netlist and SPEF for
each of the eight instances, as the project's flat timing check does. That check annotated
100.00% of the top's drivers and 99.93% of the tile's in the release run, where 14 full-adder
carry outputs of each tile (112 in all) drive no load and have no parasitics.

11. Estimates
=============

The SRAMs have a typical-only Liberty view and no silicon data, so the figures that rest on
their timing or power are estimates. They are listed below.

============================= ================= ==================================================
Figure                        Value             Rests on
============================= ================= ==================================================
SRAM read access              218 ps, 240 ps    The typical view, derated by 10% each way at every
                              derated           corner (``flow/sdc/engine_func.sdc``,
                                                Implementation Plan, section 3.2)
Worst setup and hold slack    +90.9, +6.0 ps    The same derated view on the paths to and from
                                                the SRAMs, which these include (sign-off of
                                                release 1.4's run)
Engine power at full load     130.3 mW          The SRAMs' typical view and the specification's
                                                2.0 mW for each sum macro and 2.5 mW for each rank
                                                macro, in the ``[power]`` table of
                                                ``signoff/engine.limits.toml`` (sign-off of
                                                release 1.4's run)
Static IR drop of the top     1.011%            The same SRAM currents (sign-off of release 1.4's
                                                run)
SRAM power in the ratio runs  3.1 to 38.3 mW    The typical view, not counted in the ratios
                                                (``build/checks/power.txt``)
============================= ================= ==================================================

The tile holds no SRAM, so its power and IR figures rest on the kit's cell libraries alone. Its
timing rests on the SRAMs only through the budgets of its bank ports (Implementation Plan,
sections 3.2 and 7). The standard-cell power ratios of section 8 exclude the SRAMs and do not
rest on their views.

12. Late Changes
================

From release 1.3 both levels carry spare cells in their base layers, so that a late functional
change can be made in the metal and via layers alone (Implementation Plan, section 10). Spares are
named ``spare_GROUP_KIND_N`` and stand in groups named by their place, listed below. Each group
lies within a stretch of 5 um of up to three rows around its centre, and the floorplan stage
writes the groups' boxes to ``spares.txt`` in each level's build folder.

=================== ====================================================================== =======
Level and place     Groups                                                                 Cells
=================== ====================================================================== =======
Tile                ``r0c0`` to ``r2c2``, a 3 x 3 grid over the core (row from the south,    252
                    column from the west), about 21 um apart
Engine, west        ``west0`` to ``west3`` at 31, 105, 151 and 211 um up the west control     116
                    region; ``west1`` stands 10 um below the channel, beside the gated
                    ``pclk`` leaf of the command crossing
Engine, bands       ``slotTw`` west of tile T's SRAMs at the band's mid-height, and           464
                    ``slotTe`` in the pocket between tile T's sum banks and the die edge,
                    outside the output queue's logic (from release 1.4)
Engine, channels    ``chan0`` to ``chan3`` between the tile rows, ``gap0`` to ``gap5``      290
                    between the tiles of each row
=================== ====================================================================== =======

Each group holds two scan flip-flops (SDFHx1), at the engine one flip-flop with asynchronous set
and reset (DFFASRHQNx1), four each of NAND2x1, NOR2x1 and INVx1, two each of BUFx2, AO21x1,
OA21x2, AO22x1, OA22x2 and XOR2x1, and one TIELOx1 and one TIEHIx1. These build a register with
set, clear and enable terms, a few gates of address decode, a two-input multiplexer (AO22 and an
inverter), compares and parity, and a delay for hold. Every input is tied, the set and reset
pins high and the rest low, and outputs are open. Each spare flip-flop's clock pin stands on the
nearest gated leaf of its clock (``pclk`` for both scan flip-flops of ``west1``, ``clk``
elsewhere), or, where that leaf's driver stands more than 30 um away (group ``chan3``), on the
leaf of the nearest register of its clock. The sign-off timing needs a clock on each, so an ECO
that uses one moves its clock pin to the leaf of the register that it joins. In release 1.3 every
west group's scan flip-flops took ``pclk``, and the farthest stood 111 um from the one gated
``pclk`` leaf. Spare flip-flops are outside the scan chains, and a spare used as a register is
not scanned.

A change is made as an ECO on the released engine by the project's ECO stages (Implementation
Plan, section 10.3): the change to the RTL and bench stands as a patch in eco/, named to the
stages as ``ECO_PATCH``. The release's ``make signoff`` rebuilds the released layout from the frozen
sources, and ``make eco-final ECO_PATCH=eco/NAME.patch`` applies the patch to a copy,
synthesizes it, maps the logic difference onto the nearest spares, proves the patched netlist
equal to the new synthesis, connects the spares in metal and vias alone and signs off the result
with ``signoff/engine_eco.toml``. The targets of such an ECO are those of the release it starts
from, with no cell added, removed, moved or resized, and the frozen check passing against the
start on ports, placement, base layers, pins, pin order and outline, and on every shape of the
layers that the router does not use (V0, and V7 to M9). Release 1.3.1 used 21 of the top's 870
spares, 18 of them in group ``west1``. Its change is part of the RTL from release 1.4, whose
``make signoff`` builds every level from the sources and runs no ECO stage; the ECO stages last
ran in release 1.3.1's run of commit 6b17c65.
