.. ----------------------------------------------------------------------------
.. engine_signoff.rst : first whole sign-off run of the engine
.. ----------------------------------------------------------------------------

==========================
Engine Sign-off, First Run
==========================

1. Design
=========

The engine (``gas_engine``, RTL of commit d249195) has no routed layout yet: global routing of its
placement overflows (engine clock tree and routing record, section 4). The first whole sign-off run
was therefore made on the flow's last database, the repaired clock tree of ``build/engine/cts.odb``
with fillers added and streamed with the tiles' own GDS and the SRAMs as black boxes
(``build/engine/work/unrouted/final``). It ran from a scratch copy of the configuration
(``build/engine/work/engine_first.toml``) that names that layout under ``[files]``, keeps the name
``engine`` and adds the entries of section 4. The run took 32 minutes on 4 threads and ended as
follows::

    SIGNOFF FAIL engine (not signed off): 13 passed; failed: structure, placement, power, drc, corners,
    parasitics, clocks, electrical, sdc, constrained, exceptions, levels, record; open: routing, ir,
    lvs, slack; not applicable: frozen, antenna, rebuilt, faults

The checks that do not need wires passed: lock, design, bench (6.883 edges per cycle), coverage,
mutants, gatesim (24 of 24 runs), size, equiv and rtl (with ``[[inserted]]``), crossings (with the
entries of section 4), grid, macros and goals. The engine holds 63,791 placed cells of its own in a
core of 73,934 um2, 73.9% used with tiles and SRAMs, and 165,588 cells at all levels.

2. Failing Items
================

2.1 Unread inputs
-----------------

Structure failed on two inputs::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]

The registers are 32-bit words at byte addresses, and the interface specification states that
``paddr[1:0]`` is ignored. An ``[[allow]]`` entry (section 4) made structure pass, 7 of 7 items, in
a run of that check alone (``build/signoff/engine-structure``).

2.2 Checks that need extracted wires
------------------------------------

Parasitics, slack, clocks, electrical, sdc, exceptions, constrained, corners (one item), power and
ir could not run::

    error run: extraction found no routed net; see .../engine-first/parasitics/SS.log

The layout has no signal wires, so nothing can be extracted. Slack and ir stand on the pending list
already. The others need rows until the engine routes (section 5). The clock skew at the port
registers, the slew limits and the IR drop at the bump feed points are therefore not judged yet,
and the run between layouts with ``--only slack,electrical,clocks`` was not made, since no second
layout exists.

2.3 Routing and LVS
-------------------

Both found every signal net open, as expected of an unrouted layout::

    fail opens: 69070 of 69072 signal nets open: clk (clkbuf_0_clk/A on M1 at 6.507 116.235 um does
    not reach port clk), edge_data[0] (hold172103/A on M1 at 16.065 2.565 um ...
    error rules: the layout holds no routed net; give the database from after detailed routing

Their pending rows cover them. LVS traced the tiles to their pins and took the SRAMs as black boxes
from their LEF pins.

2.4 Pending rows under which nothing fails
-------------------------------------------

Placement and drc failed only on their own rows::

    fail pending/*: nothing fails under the pending row engine:placement: remove the row
    fail pending/*: nothing fails under the pending row engine:drc: remove the row

Placement, taps and legality pass on the repaired tree. The deck ran on 159 of the die's 792
windows of 10 um and found no marker beyond the 126,447 of the 14 rules that stock blocks break, so
the engine grid (M6 to M7 cuts at 0.078 um, M8 to M9 at 0.114 um) and the merged tiles pass there.
Both rows must go, and a routed layout can bring drc back.

2.5 Levels
----------

The tile's run no longer counts::

    fail gas_tile: build/signoff/tile-full/report.json says PASS, but changed since: rtl/xbar/gas_xbar_queue.sv

The tile's run of 00:38 passed on the same tile GDS, but the crossbar queue's RTL, which the engine
bench around the tile compiles, changed at commit d249195 after it. The tile must be run again on
the current RTL (its layout need not change).

2.6 Record
----------

``runs/signoff.csv`` has no row for the engine. A whole run with ``--record`` on the layout that
lands will write it.

3. Figures
==========

The run's figures that rest on the layout are listed below. Timing, power and IR figures were not
produced.

=============================== ======================================
Figure                          Value
=============================== ======================================
Die, core                       322.056 x 233.280 um, 73,934 um2 of core
Placed cells, cell area         63,791, 10,407 um2 (tiles and SRAMs apart)
Macro area                      43,929 um2 (8 tiles, 24 SRAMs)
Cells at all levels             165,588
Synthesized cells               40,038 (15,524 registers)
Crossings found                 437, all listed
DRC markers judged, stock       0, 126,447 (159 of 792 windows)
Wire length                     0 (unrouted)
=============================== ======================================

4. Entries for the Configuration
================================

These entries were tested in the scratch copy, crossings, equiv, rtl and structure passing with them,
and belong in ``signoff/engine.toml``. The ``[power]`` sources were read and validated but not
exercised, since power and ir could not run. Their points are the 180 VDD and 144 VSS lines of
``build/engine/power_sources.toml``, written there for this table, and stand in full in the scratch
copy::

    [[crossing]]
    scheme = "synchroniser"
    from   = ["u_command_cdc.toggle_q", "u_status_cdc.toggle_q", "u_phase_ctrl.busy_q"]
    reason = "the command and completion toggles and the core's busy level each enter a two-stage synchronizer in the other domain"

    [[crossing]]
    scheme = "synchroniser"
    from   = ["u_apb_reset_sync.second_stage", "u_core_reset_sync.second_stage",
              "u_apb_reset_to_core.second_stage", "u_core_reset_to_apb.second_stage"]
    reason = "each synchronized reset, and its copy returned to its own domain, is read in the other domain through a two-stage synchronizer"

    [[crossing]]
    scheme = "qualified"
    from   = ["u_command_cdc.data_q", "u_apb_regs.teleport_q", "u_apb_regs.init_rank_q", "u_apb_regs.damping_q"]
    reason = "command and configuration words are held static from the command toggle on, and the core takes them only in the cycle that its synchronized toggle flags the command"

    [[crossing]]
    scheme = "qualified"
    from   = ["u_status_cdc.data_q"]
    reason = "completion data is held from the completion toggle on, and the APB registers take it only in the cycle that its synchronized toggle flags the completion"

    [[crossing]]
    scheme = "other"
    from   = ["scan_in"]
    to     = ["u_tile*.scan_in"]
    modes  = ["func"]
    reason = "scan data is not taken in the functional mode: scan_en at 0 holds every scan multiplexer, the tiles' too, on functional data"

    [[allow]]
    what   = "unread_input"
    names  = ["paddr[0]", "paddr[1]"]
    reason = "the registers are 32-bit words at byte addresses, and the interface ignores paddr[1:0]"

    [[inserted]]
    hold   = { scan_en = 0 }
    ports  = ["scan_in*", "scan_out*"]
    stage  = "layout"
    reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

    [power]
    from_ns = "scatter_start_ns"
    to_ns   = "scatter_end_ns"
    sources.VDD = [["M9", 30.000, 19.000], ...]   # the sources.VDD line of build/engine/power_sources.toml
    sources.VSS = [["M9", 55.000, 44.000], ...]   # the sources.VSS line

The existing ``[[crossing]]`` of the raw resets stays. No ``[[allow]]`` is needed beyond the one
above.

5. Pending Rows
===============

The rows below are drafted for what still fails with the entries of section 4 in place. The
existing rows ``engine:placement`` and ``engine:drc`` must be removed, and ``engine:slack``,
``engine:routing``, ``engine:lvs`` and ``engine:ir`` stay with new reasons::

    engine:slack        global routing of the placed engine overflows (42,388 tracks, M6 23,010), so nothing is extracted; after the tree +31.7 ps setup at SS and +13.4 ps hold at FF on placement estimates
    engine:routing      global routing overflows by 42,388 tracks (bands along their length, the channel between tiles 0 and 1, the tiles' west pin clusters); 69,070 of 69,072 signal nets are unrouted
    engine:lvs          the engine is not routed: 69,070 of 69,074 nets open
    engine:ir           the engine is not routed, so nothing is extracted; the bump feed points (180 VDD, 144 VSS) are in place
    engine:power        the engine is not routed, so nothing is extracted and the workload's power is not computed
    engine:parasitics   the engine is not routed: extraction finds no routed net
    engine:clocks       the engine is not routed; the tree stands (register arrival 367.0 to 411.5 ps at SS on estimates), but clock slew and port register skew need extracted wires
    engine:electrical   the engine is not routed, so slew and capacitance are not judged on extracted wires
    engine:sdc          the engine is not routed, so the constraints are not read on an extracted layout
    engine:constrained  the engine is not routed, so check_setup is not run on an extracted layout
    engine:exceptions   the engine is not routed, so the exceptions are not matched on an extracted layout
    engine:corners      the engine is not routed: one of six corner items needs extracted wires
    engine:levels       the tile's passing run predates the crossbar queue's RTL of commit d249195; the tile must be run again on the current RTL
    engine:record       runs/signoff.csv has no row for the engine; a whole run with --record on the routed layout writes it

6. Not Run or Open
==================

Timing, clock slew and skew, electrical limits, power and IR drop were not judged, so the hold into
the SRAMs, the port register skew and the IR feed at the bumps stay open. The ``[power]`` sources
were validated only. The drc deck sampled 159 of 792 windows, and a routed layout is still to be
checked. The run used a scratch configuration and a layout that the flow's own targets do not
make, because the flow stops at global routing. No fault of the sign-off command itself was seen.

7. First Run on a Routed Layout
===============================

The routed engine of commit 810247c (engine layout record, section 3) was run whole with
``signoff run signoff/engine.toml -j 6 --record``, on the configuration in the repository, with
the RTL of commit 44ee9d6 and the tile of the tile's third whole run. It took 36 minutes and ended::

    SIGNOFF FAIL engine (not signed off): 15 passed; failed: mutants, routing, power, lvs, corners,
    parasitics, slack, sdc, constrained, exceptions, levels, record; open: ir, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults

Nine of the failures were the pending rows of the unrouted layout, under which nothing failed any
more: lvs, parasitics, slack (+115.1 ps setup, +9.9 ps hold), corners, power, sdc, constrained,
exceptions and routing. Levels and record failed only on their rows too. The real misses are
listed below.

=============== ================================================================ =====================
Check           Report line                                                      Fix
=============== ================================================================ =====================
electrical      ``slew/func/SS: 22 pins over; worst _51943_/B2 0.6065 ns (at     ECO stage on the
                most 0.32)``                                                      extracted wires
clocks          ``slew/func/TT: 126.1 ps (at most 60),                          the same stage splits
                u_residual_sum.operand_q[0]$_SDFFE_PP0P_/CLK; 10 of 15524 pins   the slow clock leaf
                over``
ir              ``drop/VSS: 2.3374 % (at most 2), 16.4 mV at u_mem1.u_sum0.u_macro bump rows symmetric
                (129.676, 26.064)``                                              about the die's middle
mutants         ``fail all: 83.333 % (at least 85), 25 of 30 caught``            a rounding case under
                                                                                 backpressure
=============== ================================================================ =====================

The mutants check ran on the bench as it stood when the run began, before the third iteration of
the representable run was added; a run of that check alone on the new bench passed at 26 of 30 and
18 of 20. The VDD drop was 1.62%. Power at full load was 189.2 mW with the macros' 172.7 mW, from
Liberty and the stated macro figures, so it is an estimate. The drc deck ran on 165 of 825
windows and found no marker beyond the 14 rules that stock blocks break too.

8. Run on the ECO Layout
========================

The engine with the ECO stage and the symmetric bump rows (layout of commit 1e8ba97, feed points
of commit a33488f) ran whole in 37 minutes and ended::

    SIGNOFF FAIL engine (not signed off): 16 passed; failed: routing, power, ir, lvs, corners,
    parasitics, slack, electrical, sdc, constrained, exceptions, levels, record; open: clocks;
    not applicable: frozen, antenna, rebuilt, faults

Every failure but one was a pending row of the unrouted layout under which nothing failed; the
ECO had cleared every slew fault, the clock pins' slew, and the IR drop, and the mutants passed on
the new bench. The one real miss is listed below::

    fail port_skew/func/SS/clk: 0.070239 ns (at most 0.0588),
    u_core_reset_sync.second_stage$_DFF_PN0_/CLK at 0.3002, mean 0.3704; 1 of 1593 port registers over

The core reset synchronizer takes the ``rst_n`` port, so it counts as a port register, and the
tree had clocked it two levels above its leaf to speed the reset tree. With the layout tool's noise
cures off the reset paths had +150 ps, so one level now serves, and the pending rows were cleared.
The figures of the run are listed below.

=============================== ============== ==============================================
Figure                          Value          Limit or note
=============================== ============== ==============================================
Setup slack, worst              +83.5 ps       func at SS
Hold slack, worst               +8.7 ps        func and shift at FF
IR drop                         1.61%          2.0%; VDD and VSS at 180 feed points each
Clock skew, port register skew  112.4, 70.2 ps port register window 58.8 ps
Cells at all levels             165,652
DRC markers judged              0              165 of 825 windows; stock classes not judged
=============================== ============== ==============================================

9. Run on the Landing Layout
============================

With the synchronizer one level early and the pending rows cleared, the landing layout of commit
4ecf598 ran whole with ``signoff run signoff/engine.toml -j 6 --record`` in 35 minutes and
ended::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of that run are listed below. They were written to ``runs/signoff.csv``.

=============================== ============== ==============================================
Figure                          Value          Limit or note
=============================== ============== ==============================================
Setup slack, worst              +63.6 ps       all modes at SS, TT and FF
Hold slack, worst               +6.4 ps        at FF
Port register skew              30.2 ps        58.8 ps
IR drop                         1.61%          2.0%; 180 feed points on each rail
Power at full load              189.4 mW       172.7 mW of it the SRAMs and the tiles, as macros
Coverage, lines and branches    99.4%, 97.8%   90%
Mutants, all and control        86.7%, 90.0%   85% and 70%
Cells at all levels             165,652        top 61,540 placed, 40,222 synthesized
DRC markers judged              0              165 of 825 windows; stock classes not judged
=============================== ============== ==============================================

The deck sampled 165 of the die's 825 windows, which the command sets, and the SRAMs stay black
boxes taken as their LEF pins, since the kit has no layout for them. Power and IR drop rest on
the SRAMs' typical-only Liberty and the stated macro figures, so they are estimates. The levels
check read the tile's third whole run on the same GDS and RTL.

10. Clean Run at 22bb3e1
========================

``make signoff`` ran once from an empty build folder at commit 22bb3e1, with the SRAM clock
gates, the gated control registers of the top and the tile (power record) and the scan chains
ordered by clock leaf (hold record). A first start at 9b72cb6 stopped at global routing, because
the engine's rules were read before the tile's views existed and took the stand-in views
(setup -89.5 ps); ``make signoff`` now makes the engine in a make of its own (823c077). A second
start at 823c077 was stopped after the engine's layout showed hold at FF -5.5 ps in the flow on
four scan ends behind split clock leaves; 22bb3e1 adds a hold stage after the ECO.

The run's results are listed below.

=============================== ================================================================
Item                            Result
=============================== ================================================================
Tile sign-off                   SIGNOFF PASS, 28 checks passed (tile 17,978 cells)
Engine floorplan check          PASS, placed and final layout
Engine sign-off                 SIGNOFF FAIL, 28 passed, slack and record failed
Engine slack                    setup +48.1 ps; hold at FF -0.8 ps on one end, both modes
Engine record                   cell area 9,344.9 um2 (recorded 10,237), power 130.97 mW
                                (recorded 189.45), wire 945,661 um (recorded 918,874)
Own checks                      not started, since the command failed first
=============================== ================================================================

The failing path runs from ``band_init_rank_q[1][12]`` to the scan input of
``u_residual_sum.operand_q[7]``, two gated branches 49 ps apart, with no cell between the
flip-flops. The flow, with both corners loaded, read that end about 4 ps over. Commit 94c1ea5
repairs hold in the stage after the ECO with the hold uncertainty raised by 5 ps (15 buffers,
+7.0 ps at FF in the flow) and writes this run's area, power and wire figures into
``runs/signoff.csv``. The command's slack check alone (``signoff run --only slack``) on the
layout of 94c1ea5 passes with setup +48.1 ps and hold +1.1 ps. That commit has not been through
a whole run.

11. Whole Run at b75cd2a
========================

``make signoff`` ran once from an empty build folder at commit b75cd2a, from 15:32 to 16:09 (37
minutes, 4 layout threads). Both levels were rebuilt to GDS, the engine floorplan check passed on
the placed and final layout, and the command was run on both levels. The results are listed
below.

=============================== ================================================================
Item                            Result
=============================== ================================================================
Tile sign-off                   SIGNOFF PASS, 28 checks passed
Engine sign-off                 SIGNOFF PASS, 30 checks passed
Engine slack                    setup +48.1 ps (func, SS), hold +1.1 ps (func, FF)
Scan shift                      pass, 4 tile chains and 40 engine chains at their listed lengths
Unknown outputs after reset     pass, engine RTL, tile netlist and engine netlist
SLVT share                      pass, 0% at both levels
BIST on the netlist             pass, 24 of 24 macros
Power ratios                    pass, idle 6.1%, two scattering 34.2% (14.395 of 42.053 mW)
Flat timing                     fail, hold at FF -0.3 ps in both modes, one end
Clocks and utilization          measured (tile 69.1%, engine 30.6% of the die)
=============================== ================================================================

The flat miss runs from ``scan_in[35]`` through two hold buffers to the scan input of
``u_xbar.g_destination[4].u_queue.g_fifo[1].u_fifo.g_entry[1].data[24]``. The command timed the
same path at +4.0 ps. The difference lies in the port's reference: the command takes the mean clock
arrival over the top's own registers (reference pin at 202.4 ps at FF), while flat timing reads the
same constraints with the tiles' registers in the mean (191.7 ps), so every clk-side input port has
10.7 ps less hold there. The flat figure is the one that the engine's ports show to the chip, so
the layout was changed and the check was left as it is.

Commit 771669d repairs the clk-side input ports' hold in the stage after the ECO against an edge
16 ps ahead of the constraints' reference (10.7 ps and the 5 ps guard band). Hold repair added 308
buffers and rerouted 719 nets with no routing violation. The engine was laid out again from the
clock tree on, and the checks below were run on that layout.

=============================== ================== ==================
Figure                          Layout of b75cd2a  Layout of 771669d
=============================== ================== ==================
Flow hold at FF (ps)            +5.0               +7.0
Flow setup at SS (ps)           +32.9              +32.9
Flat hold at FF (ps)            -0.3               +7.0
Flat setup at SS (ps)           +27.5              +27.5
Command's slack check           pass               pass
Two-scatter ratio               34.2%              34.2%
Top cells                       50,961             51,254
=============================== ================== ==================

The slack check ran alone (``--only slack,electrical,clocks``) on the new layout. A whole run at one
commit with every own check follows in the release record.
