.. ----------------------------------------------------------------------------
.. engine_power.rst : two-scatter power ratio, three gating attempts
.. ----------------------------------------------------------------------------

====================================
Two-Scatter Power Ratio, Three Steps
====================================

1. Design
=========

The specification limits standard-cell power with two tiles scattering and six only accumulating
to 35% of full load, both measured at TT from bench activity. The layout of commit 4ecf598 gave
36.8% (own checks record, section 5.3), the one miss left in ``signoff/pending``. Its figures fit
two = F + r x (full - F) with a floor F of about 4.4 mW, the idle figure, so the miss was power
that runs in every cycle whatever the traffic. This record follows three changes, each aimed at a
part of that floor that a per-instance power dump of the idle and two-scatter windows named, and
each measured on a routed engine with ``make check-power`` (``flow/checks/power_ratios.py``:
engine bench runs on the final netlists, four-state, TT, extracted wires). Every change passed the
engine and tile benches on the RTL (``signoff run --only design,bench``) before its layout.

The per-instance dumps were scratch runs of the same power session that also wrote each
instance's power. They classed each cell of the top by whether a clock gate stands between it and
the ``clk`` port. Their figures are quoted below and were not kept.

2. Floor of the Layout of 4ecf598
=================================

The top's power in the two-scatter window by kind of cell is listed below (mW).

=============================== ======= =================================================
Cells of the top                Two     Note
=============================== ======= =================================================
Free clock tree buffers         1.574   293 buffers, the same in every run
Flip-flops on the free clock    0.738   858 registers (611 on ``clk``), 0.667 when idle
SRAM clock buffers              0.542   24 buffers, one a macro, in every cycle
Gated flip-flops                1.265
Logic                           0.926
Gated clock tree buffers        0.738
Repair buffers                  0.524
Hold buffers                    0.383   13,787 buffers
=============================== ======= =================================================

An idle tile took 0.191 mW: 0.099 mW in 15 free clock buffers and 0.082 mW in 79 registers on its
free clock, most of them the scatter and apply units' valid bits and counters.

3. Attempts
===========

3.1 SRAM clock gates (commit fcd0661)
-------------------------------------

Each rank macro takes its clock through a gate enabled by its chip enable, and each sum macro its
read and write clocks through gates enabled by their own enables, in the bank wrappers, with BIST
through the same enables. The layout hangs each gate, sized to ICGx5, where the SRAM's clock
buffer stood, two levels above the nearest ungated leaf (``flow/engine/cts.tcl``).

3.2 Gated control registers at the top (commits 230bbfa and ab2711c)
--------------------------------------------------------------------

The valid bits, credit returns, occupancy and skid control of the crossbar's input stages and
queues, the hop valid bits, the stream stages' control and the BIST input registers moved to
gated clocks that stop while each register's next value equals its present one (an enable of
the OR of their inputs and their own state, and reset). A trial tree without those registers had
115 free buffers instead of 274 and about 40% less power at SS.

The first layout (230bbfa) also hung the stream stages' data gates and the input stages' credit,
broadcast and skid entry gates under the new gates. That second gate level delayed their clocks
by about 40 ps against the ports, hold repair added some 14,000 buffers (72,014 top cells at
routing) and setup read -15.8 ps at SS on ``edge_data`` into the skid registers. It was stopped
at routing, and commit ab2711c kept those data gates on the free clock.

3.3 Gated control registers in the tile (commits fbfbeee and 0c7addd)
---------------------------------------------------------------------

The scatter and apply units' control registers take a gate of their own per unit, enabled while
the unit is busy and in the cycle of its start command. They are idle and hold from the edge
after the unit's finish to its next start. The tile grew by one site (65.070 to 65.178 um, 57.95%
starting utilization), which moved its M5 pins beside the ends of the top's M5 straps: detailed
routing kept 53 spacing faults and 9 shorts there. The top's grid now stops a halo (0.54 um) short
of each tile, as at the SRAMs (commit 0c7addd), and the engine routes clean.

4. Results
==========

The ratios after each step are listed below (mW, TT; the limit is 35%). Cells is top plus tiles.

======================= ======= ======= ======= ======= ======= ======= ====== ====== ======
Layout                  Top     Top     Top     Tiles   Tiles   Cells   Idle   Two    Hold
                        idle    two     full    idle    two     full    ratio  ratio  buffers
======================= ======= ======= ======= ======= ======= ======= ====== ====== ======
4ecf598 (before)        2.858   6.925   17.040  1.527   8.968   43.203  10.2%  36.8%  13,787
fcd0661 (3.1)           2.234   6.094   15.849  1.527   8.968   42.012  9.0%   35.8%  10,061
ab2711c (3.1, 3.2)      1.593   6.353   17.480  1.527   8.968   43.644  7.2%   35.1%  16,448
0c7addd (3.1 to 3.3)    1.546   6.238   17.416  1.008   8.464   43.162  5.9%   34.1%  13,761
======================= ======= ======= ======= ======= ======= ======= ====== ====== ======

The SRAM gates took 0.62 mW off the idle floor and also most of the macros' own clock power in
their typical-only view (95.6 to 38.3 mW at full load, an estimate, not counted in the ratio).
The top's control gates took a further 0.64 mW off the idle floor, but in the two-scatter run the
crossbar queues run most cycles, the moved registers still toggle their clocks, and the new gates'
timing drew 6,400 more hold buffers, so the two-scatter figure rose by 0.26 mW. The tile's control
gates took 0.065 mW off each idle tile and 0.07 mW off each accumulating one, which brought the
ratio under the limit.

The accumulate loop's worst setup slacks at SS from flat timing (``make check-flat-timing``,
func mode) are listed below (ps). The add and forwarding inside the tile close the loop.

======================= ========== ========= ===========
Layout                  Address    Read      Add
======================= ========== ========= ===========
4ecf598 (before)        228.4      528.8     36.6
fcd0661 (3.1)           175.9      495.4     36.6
ab2711c (3.1, 3.2)      288.5      494.3     36.6
0c7addd (3.1 to 3.3)    217.4      482.0     28.0
======================= ========== ========= ===========

The add's slack fell by 8.6 ps with the tile's new layout. The scatter and apply gates touch no
accumulate register, so the loss is the new placement's, and 28.0 ps stands above the limit.

5. Probes and Open Points
=========================

A trial of the free tree with sink clusters of 60 and 100 um across instead of 30 (tree only, on
the placement of ab2711c) left it at 163 to 178 buffers and 1.02 mW at SS, against 166 and 1.02
mW. Its power is the trunk's, which carries the top's sinks to the tiles' insertion delay (about
420 ps at SS), not the leaves', so clustering was not taken further.

The top's free tree (1.33 mW after step 3.2) is now the largest part of the floor. Moving the
band slots' gates ahead of the balancing buffers would take it further, untried. The hold
buffers rose with the gated registers. Their count at the top is taken up in the hold record.

6. Final Layout
===============

The scan chains ordered by clock leaf and the hold stages after the ECO took the top's hold buffers
from 13,761 to 2,763 (layout of b75cd2a) and 3,056 (layout of 771669d, with the port hold repair of
the sign-off record, section 11). Both full load and the two-scatter window lost part of their
figure, and the ratio came to 34.2%, under the limit, so no fourth change was made. The figures
below come from ``make check-power`` on each routed engine (TT, extracted wires, mW).

======================= ======= ======= ======= ======= ======= ======= ====== ====== ======
Layout                  Top     Top     Top     Tiles   Tiles   Cells   Idle   Two    Hold
                        idle    two     full    idle    two     full    ratio  ratio  buffers
======================= ======= ======= ======= ======= ======= ======= ====== ====== ======
0c7addd (section 4)     1.546   6.238   17.416  1.008   8.464   43.162  5.9%   34.1%  13,761
b75cd2a                 1.544   5.931   16.307  1.008   8.464   42.053  6.1%   34.2%  2,763
771669d                 1.544   5.948   16.367  1.008   8.464   42.113  6.1%   34.2%  3,056
======================= ======= ======= ======= ======= ======= ======= ====== ====== ======

The check now also prints the top's power by kind of cell. It walks the clock nets from ``clk`` and
``pclk`` to class clock buffers and flip-flops as free or gated, and names the other buffers by the
prefix that each layout stage gives them. The kinds must add to the top's figure within 0.5%, and
the check failed on a kind list that missed a cell and on an unparsed line. The table below gives
the layout of 771669d (mW).

=========================== ======== ======= ============ =======
Kind                        Full     Idle    Two          Cells
=========================== ======== ======= ============ =======
Flip-flops, gated clock     5.327    0.005   1.582        15,162
Logic                       2.928    0.006   0.847        24,618
Clock buffers, gated        2.498    0.006   0.959        1,496
Repair buffers              2.394    0.001   0.525        4,766
Clock buffers, free         1.288    1.288   1.288        181
Clock gates                 0.717    0.070   0.297        362
Hold buffers                0.510    0.000   0.126        3,056
Port buffers                0.296    0.001   0.084        1,211
SRAM clock gates            0.208    0.016   0.073        40
Flip-flops, free clock      0.200    0.151   0.168        362
=========================== ======== ======= ============ =======

The free clock tree, 181 buffers that carry the trunk and the free leaves, is 1.29 mW in every
window and most of the idle floor. Gating each band slot's clock ahead of its balancing buffers
would take part of it, and was not tried, since the ratio meets the limit with 0.8 points to spare.
