.. ----------------------------------------------------------------------------
.. tile_signoff.rst : first whole sign-off run of the routed tile
.. ----------------------------------------------------------------------------

========================
Tile Sign-off, First Run
========================

1. Design
=========

The routed tile of the first layout (clock gates moved by the tree builder, tile clock tree and
routing record, section 2) was run through the whole sign-off with
``signoff run signoff/tile.toml -j 4``. The run took 12 minutes and ended as follows::

    SIGNOFF FAIL tile (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, power,
    ir, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every layout, timing and deck check passed: placement and taps, grid, routing (0 router
violations), drc (0 markers beyond the stock classes), lvs, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions. The failures lie in the configuration and in the engine bench,
not in the layout. The layout was then rebuilt and checked again by groups (sections 3 and 4).

2. Failing Items
================

2.1 Equivalence with the synthesized netlist and the RTL
---------------------------------------------------------

Both checks failed on every register and on the scan outputs::

    fail outputs: 4 of 388 outputs differ from the synthesised netlist: scan_out[0], scan_out[1], ...
    fail registers: 2849 of 2849 registers' next states differ from the synthesised netlist: ...

The scan flip-flops are swapped in after the floorplan and the chains stitched after placement,
so neither the synthesized netlist nor the RTL has them, and the configuration did not say so. An
``[[inserted]]`` entry that holds ``scan_en`` at 0 and names the scan ports (section 5) made both
pass in a scratch copy of the configuration: equiv 5 of 5 items, rtl 6 of 6. The rtl check rests
128 of its 8,931 points (apply's multiplier) on random runs.

2.2 Unread inputs
-----------------

Structure failed on nine inputs::

    fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": edge_data[44],
    edge_data[45], edge_data[46], edge_data[56], edge_data[57] and 4 more

Bits 46 to 44 of an edge word are the low bits of the source vertex, which name the tile that
receives the stream, and bits 61 to 56 are zero by the word's format. The RTL reads neither. An
``[[allow]]`` entry (section 5) made structure pass in the scratch copy.

2.3 Gate simulation, power and IR drop
--------------------------------------

Every run of the final netlist failed, from all four starts, and power and IR could not run::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 201 errors in
    workload, after: ERROR at 0.588 ns: scan_out is 00c1cd25c2, not 0
    error run: the workload test=workload fails on the final netlist: BENCH FAIL: 201 errors in
    workload, after: ERROR at 0.588 ns: scan_out is 00ffffffff, not 0

The engine bench checks in every cycle that ``scan_out`` is 0 (its section "Reset rules at the
ports"). That holds for the RTL, which ties the scan outputs low, but in the scanned netlist each
chain ends on a flip-flop, whose output reaches ``scan_out`` in the functional mode too. The
layout cannot change this, and the interface specification states the value of ``scan_out`` only
for the RTL. With that check taken out of a scratch copy of the bench (outside the repository),
gatesim passed 24 of 24 runs, and power and IR passed (section 4). The bench must change.

2.4 Record
----------

The record check could not run::

    error run: runs/signoff.csv has no row for tile: run once with --record, and commit it

The tile has no recorded figures yet. A whole run with ``--record`` on the layout that lands will
write the row.

3. Final Layout
===============

The layout was then rebuilt with the clock gates held at the clock pin and a clock tree of smaller
buffers (tile clock tree and routing record, section 2). Between layouts
``--only slack,electrical,clocks`` was run, each time to its own output folder. The final layout's
figures are compared with those of the first below.

=============================== ================ ================
Figure                          First layout     Final layout
=============================== ================ ================
Setup slack, SS                 +42.2 ps         +45.5 ps
Hold slack, SS                  +37.0 ps         +33.6 ps
Hold slack, FF                  +9.8 ps          +12.4 ps
Clock pin slew, TT              31.5 ps          31.0 ps
Register skew                   9.9 ps           10.0 ps
Port register skew              5.2 ps           4.8 ps
Mean clock arrival, SS          163.8 ps         177.6 ps
Placed cells                    17,835           18,017
Utilization (cells)             66.2%            66.9%
Wire length                     81,409 um        81,977 um
Router violations, DRC markers  0, 0             0, 0
=============================== ================ ================

The worst hold path at FF in the final layout is a shift path (``u_scatter.u_multiply.product_q2[4]``
to the scan input of ``u_apply.partial[0][0]``), which the flow repairs with ``scan_en`` free.

4. Checks of the Final Layout
=============================

The final layout was not run again as one whole run. Its checks were run in the groups listed
below, each with its own output folder. The checks of the RTL and bench alone (lock, design, bench,
coverage, mutants) were not run again, because neither changed since the whole run.

================================================ ========================= ===========================
Checks                                           Configuration             Result
================================================ ========================= ===========================
slack, electrical, clocks                        signoff/tile.toml         pass, 3.5 min
placement, size, grid, routing, crossings,       signoff/tile.toml         pass, 7.5 min
corners, parasitics, sdc, constrained,
exceptions, drc, lvs
equiv, rtl, structure                            scratch, with section 5   pass
gatesim, power, ir                               scratch, with section 5   pass, 3.418 mW, 0.217% drop
                                                 and the bench check out
power over the idle run                          the same                  pass, 1.009 mW
================================================ ========================= ===========================

The power window of the scratch runs was the sustained scatter (687 to 4,678 ns), as the plan's
power section asks. The IR drop of 0.217% is within the tile's share of 0.4%. The drc check ran the
deck on 36 of the die's 49 windows of 10 um, as it samples a die of this size, so 13 windows were
not checked in any of these runs.

5. Entries for the Configuration
================================

These entries were tested in the scratch copy and belong in ``signoff/tile.toml``::

    [[inserted]]
    hold   = { scan_en = 0 }
    ports  = ["scan_in*", "scan_out*"]
    stage  = "layout"
    reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

    [[allow]]
    what   = "unread_input"
    names  = ["edge_data[44]", "edge_data[45]", "edge_data[46]", "edge_data[56]", "edge_data[57]",
              "edge_data[58]", "edge_data[59]", "edge_data[60]", "edge_data[61]"]
    reason = "the source vertex's low three bits name the tile that receives the stream, and bits 61 to 56 of an edge word are zero"

    # Power over the sustained scatter of tile 0, as the plan's power section asks.
    [power]
    from_ns = "scatter_start_ns"
    to_ns   = "scatter_end_ns"

The tile needs no ``[[crossing]]`` entry (crossings found 0) and no ``[power]`` sources, since it
is fed over its 14 M6 pin shapes of each supply.

6. Second Whole Run
===================

After the entries of section 5 were committed and the engine bench's check of ``scan_out`` was
dropped (commit cfef1cd and later; the specification now leaves ``scan_out`` unspecified in the
functional mode of the netlist), the whole sign-off ran again on the layout of commit 778fb89 with
``signoff run signoff/tile.toml -j 4 --record``. It took 14 minutes and ended::

    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

The figures of that run are listed below. They were written to ``runs/signoff.csv``.

=============================== =============== =============================================
Figure                          Value           Limit or note
=============================== =============== =============================================
Setup slack, worst mode, corner +45.5 ps        0
Hold slack, worst mode, corner  +12.4 ps        0
Clock skew, latency at SS       10.0, 177.6 ps
Clock pin slew at TT            31.0 ps         60 ps
Power, scatter window           3.379 mW        tile 0 of the engine workload, TT
IR drop                         0.216%          0.4%
Cells placed, utilization       18,017, 66.9%
Mutants                         90% and 75%     engine bench alone; 85% and 70%
=============================== =============== =============================================

The rtl check rests 129 of its 8,931 compare points on 20,000 random cycles, and drc ran on 36 of
the die's 49 windows; both are notes of the run, not failures. Nothing is pending at the tile
level.

7. Third Whole Run
==================

The tile was laid out again after two changes: its command, configuration and residual pins moved
to the inner edge with the scan pins alone on M6 at the west edge (commit 5c27bad), and the
accumulate stages, read-data registers, adder and scatter multiplier were put behind their own
clock gates (commits 2f97c5b and 5c45585). The whole sign-off then ran on the new layout with
``signoff run signoff/tile.toml -j 4 --record``. It took 15 minutes and ended::

    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

The figures of that run are listed below against those of the second run. They were written to
``runs/signoff.csv``.

=============================== =============== =============== ==============================
Figure                          Second run      Third run       Limit or note
=============================== =============== =============== ==============================
Setup slack, worst mode, corner +45.5 ps        +43.7 ps        0
Hold slack, worst mode, corner  +12.4 ps        +12.0 ps        0, at FF
Clock skew, latency at SS       10.0, 177.6 ps  22.7, 181.1 ps
Power, scatter window           3.379 mW        3.206 mW        tile 0 of the engine workload, TT
IR drop                         0.216%          0.197%          0.4%
Cells placed, utilization       18,017, 66.9%   17,996, 66.8%
Synthesized cells, registers    15,781, 2,849   15,766, 2,851
Coverage, lines and branches    99.2%, 98.0%    99.2%, 98.1%    90%
Mutants, own bench alone        90% and 75%     90% and 80%     85% and 70%, all and control
Mutants, with the tile bench    .               96.7% and 85%
=============================== =============== =============== ==============================

The skew grew because the twelve accumulate gates stand beside their stages and their branches
are balanced by the tree builder, not held at the clock pin like the two root gates. The four
surviving mutants are those of the second run (tests/README.rst, section 7). The drc check ran on
36 of the die's 49 windows, which is a note of the run, not a failure.
