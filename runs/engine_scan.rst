.. ----------------------------------------------------------------------------
.. engine_scan.rst : balanced scan chains and the timed scan enable
.. ----------------------------------------------------------------------------

==============================================
Balanced Scan Chains and the Timed Scan Enable
==============================================

1. Design
=========

Release 1.0 shifted every pattern for 3,817 cycles, the length of the top's four ``clk`` chains,
while the 32 tile chains of 712 and 713 flip-flops sat idle after their last bit. Its two timing
modes held ``scan_en`` constant, so the enable's own tree had no timed figure. The layout of this
record puts a segment of the top's ``clk`` flip-flops from each tile's band slot behind each
tile chain, and gives the shift mode a free ``scan_en`` (plan, section 8). The RTL, the tile's
own chains and the 40 scan ports are unchanged. Every run below used 4 layout threads on the
engine RTL of release 1.0.

2. Chains
=========

The lengths below come from the chain description of the final layout.

=========================== ==================================== ====================================
Chains                      Release 1.0                          This layout
=========================== ==================================== ====================================
Tile chains at the ports    32 of 712 or 713                     32 of 976 (tile + 263 or 264 top)
Top's own clk chains        4 of 3,816 or 3,817                  7 of 977 or 978
pclk chains                 4 of 63 or 64                        1 of 255
Longest clk chain           3,817                                978 (mean 976.2, 0.2% over)
=========================== ==================================== ====================================

Three layouts were made. The first put each segment ahead of its tile chain and kept the
segment members that placement chose through the clock-leaf order at the tree. Its chains
changed clock leaf 2,349 times, against 1,462 in release 1.0, because about 900 leaves were
shared between a segment and a top chain. The second formed each tile's segments again at the
tree from the whole leaves that they touch, nearest the pins first (commit 2e4fc26). Sign-off
of the second layout passed every check but equivalence:

.. code-block:: text

   FAIL  equiv  5 of 6 items passed
         fail macros: 32 of 6192 macro inputs differ from the synthesised netlist:
         u_tile7/scan_in[0], u_tile7/scan_in[1], u_tile7/scan_in[2], ...
   FAIL  rtl    4 of 6 items passed

Ahead of the tile, the segment's last flip-flop drove the tile's ``scan_in`` pin in place of the
port that the RTL ties to it, and both checks compare the tiles' inputs. The third layout puts
the segment behind the tile chain, from the tile's ``scan_out`` pin to the engine's ``scan_out``
port, which both checks leave out as rewired scan data (commit 4c6261b). Its equivalence and RTL
checks pass.

=============================== ============ ================ ================ ================
Figure                          Release 1.0  Ahead, kept      Ahead, leaves    Behind, leaves
=============================== ============ ================ ================ ================
Leaf changes along the chains   1,462        2,349            1,488            1,368
Wire between flip-flops (um)    52,771       57,774           56,579           54,948
Hold buffers on scan inputs     185          418              248              181
Hold buffers at the top         3,056        4,297            4,241            5,021
Cells at the top                51,254       52,651           52,520           52,876
Two-scatter power ratio         34.2%        34.5%            34.4%            34.3%
=============================== ============ ================ ================ ================

The hold buffers on scan inputs are those whose chain ends on an SI pin, counted in the final
netlist. Most of the hold buffers added against release 1.0 stand on functional inputs, at the
crossbar queues' and the stream port registers' D pins, and their count moves from one layout to
the next with the clock tree that each placement gives. The top's ``clk`` registers are clocked
between 334.9 and 420.6 ps at SS in the third layout, against 358.3 to 433.7 ps in release 1.0.
That was read from the netlists and the own clocks report and not traced further in the timer.
The layout was not tuned further, because every figure below meets its limit.

3. Scan Enable
==============

The shift mode now leaves ``scan_en`` free with the shift budget of 5 ns on both clocks. The flat
timing check reports the enable tree across both levels on the final layout.

=============================== ==================================================
Figure (flat timing, shift)     Value
=============================== ==================================================
SE pins reached                 15,922 at the top, 22,936 in the tiles, none missed
Tree cells                      426 at the top, 140 in each tile, 1,546 in all
Latest arrival at SS            7,744.2 ps (5 ns budget and the clock reference),
                                2,363.5 ps from the port, an SE pin in ``u_tile6``
Setup slack at SS               +2,468.4 ps
Hold slack at FF                +23.5 ps
=============================== ==================================================

The delay from the engine's port to each tile's ``scan_en`` pin was not reported apart from the
tile's own tree, so whether it stays inside the 2 ns that the tile's budget of 7 ns leaves the top
was not checked. The flat figures above, which bind, do not depend on that split.

4. Power and Timing
===================

The power check on the final layout gave the figures below (mW, standard cells, TT), against
those of release 1.0.

=============================== ================ ================
Figure                          Release 1.0      This layout
=============================== ================ ================
Full load                       42.113           42.358
Idle                            2.552 (6.1%)     2.542 (6.0%)
Two scattering                  14.412 (34.2%)   14.549 (34.3%)
Hold buffers, two scattering    0.126            0.248
=============================== ================ ================

Flat timing on the same layout met setup with +34.1 ps at SS and hold with +7.1 ps at FF in the
functional mode, and setup with +2,468.4 ps and hold with +7.1 ps in the shift mode.

5. Not Run
==========

- A lockup latch between a tile and its segment was not tried; hold repair serves, as the plan,
  section 8.1, gives.
- The top's ``scan_en`` tree is the one that electrical repair builds for fanout and slew. It was
  not balanced, because it meets its budget with over 2 ns to spare.
