.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan and their fixes
.. ----------------------------------------------------------------------------

===================================
Quilting-GAS Design Review Findings
===================================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases through it: pipeline
hazards, reset and clock-domain behaviour, area against the floorplan, and the power and timing
budgets. A second reading added five cases (R2-1 to R2-5), and a reading of the test structure
after release 1.0 added three (T-1 to T-3), and a reading of release 1.1's power and hold
figures added two (P-1 and P-2). A reading of release 1.2 for late changes and for repeatable
builds added five (L-1 to L-5), the release runs of releases 1.3 and 1.3.1 three more (L-6
to L-8), and a reading of release 1.3.1 for the next full-layer spin six (L-9 to L-14). Each row
gives the failing case, its severity, the fix taken or the reason for none, and the test or run that covers it. Run names
refer to the engine bench (tests/README.rst), the tile bench and the protocol models (formal/).

2. Findings
===========

The findings are listed below in the order they were raised.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Local index 4 enters at cycle n and is written at edge n+5. Index 6 (same bank and row,
       other half) enters at n+4 and its read is clocked at edge n+5. No index match is found,
       the row reads as X and X is added into vertex 6.
     - high
     - A row read in its write cycle is never used. Every update carries the other half of its
       row, kept current from the writes ahead of it, and a row match at distance 4 takes both
       halves from the writing update. No update waits.
     - Accumulate protocol model; tile bench distances 1 to 5 for the same index and the other
       half, and run latency with the model's mutant sequences; SRAM model returning X for a row
       read at its write edge.
   * - DR-2
     - Three updates to one index arrive back to back. The second must wait, but ready was
       registered a cycle earlier, so the third is taken while A0 is full and is lost.
     - medium
     - Superseded by R2-1: the output queue never delivers one index in two consecutive cycles,
       so nothing waits inside the tile and every update is written 5 cycles after it moves.
     - Crossbar protocol model (picker rule); tile bench chains of two to five updates with the
       latency assertion; engine runs workload and exact_one_tile.
   * - DR-3
     - Exact checks only on representable sums cannot see a truncating adder, which stays
       within any order-free bound.
     - medium
     - The tile bench checks full-mantissa sums bit for bit in the order it drives; the engine
       bench checks bit for bit when one tile scatters (order is kept per tile pair) and on
       representable graphs; other runs use the bound of the interface specification, section 5.
     - Runs exact_one_tile and representable; a truncating adder must fail a run.
   * - DR-4
     - Counted per tile, updates delivered never equal updates sent. Counted at the queue pop,
       scatter ends about six cycles before the last bank write.
     - medium
     - Engine-wide totals: updates moved into the crossbar input stages against write pulses
       returned by the tiles, plus the done of every enabled tile.
     - Run uneven (uneven lengths, a stream that is only an end word), every sum checked after
       apply.
   * - DR-5
     - The throughput window was undefined; one that includes apply gives 5.6 edges per cycle.
     - medium
     - Edges over the cycles from the scatter command to scatter end, every stream always valid.
     - Run workload, figure edges_per_cycle against the specification's 6.0.
   * - DR-6
     - Per-source queues put the top near 25,000 cells at depth 3 against the estimate of 16,000.
     - high
     - None to the structure, since a shared queue reached only 6.3 edges per cycle. The top's
       planned size is corrected from the first synthesis and ``XBAR_DEPTH`` set within 3 to 6.
     - First synthesis cell counts in runs/.
   * - DR-7
     - The locked cell count was read as a plan rather than a ceiling.
     - none
     - Not adopted: the locked value is a ceiling. Planned sizes are tracked against 20,000,
       16,000 and 176,000 in the README.
     - Cell-count table in runs/.
   * - DR-8
     - Macros turned R90 to face the tile need 109 um against a 68 um tile, and their M4 stripes
       run parallel to the M5 straps.
     - medium
     - Macros are placed R0 or MY only, pin edges on a corridor toward the tile, M5 straps across
       the stripes.
     - Floorplan check (macro orientation); sign-off macros and grid.
   * - DR-9
     - The tile's power came from its port-level bench and the window averaged init and apply;
       with one feed point a bump the 2.0% share holds only at high density.
     - medium
     - Both levels take power from the engine workload over the sustained scatter, each bump is
       fed at the strap points under its pad, and the 2.4% is split 0.4% tile and 2.0% top.
     - Sign-off ir at both levels.
   * - DR-10
     - After scatter starts, rst_n alone returns the core's toggle copy to 0 while the APB toggle
       stays 1, and the core restarts scatter unasked. presetn alone makes the core read a command.
     - high
     - Both ends of every toggle are cleared by either reset, the receiving end is blocked by the
       synchronized other reset, commands during core reset are refused, and busy is set at the
       accepted write.
     - Runs reset_core and reset_apb, sweeping each cycle of both transfers.
   * - DR-11
     - From a random start a closed gate passes no edge, so valid bits and enables stay set
       through reset; in four states the gated clock is X.
     - high
     - The synchronized reset is ORed into every gate enable; valid bits and SRAM enables are on
       ungated clocks.
     - Gate-level simulation from random starts; the four-state reset run.
   * - DR-12
     - BIST started during scatter drops writes in flight while the counts still match; scatter
       started during BIST writes nowhere.
     - medium
     - BIST falls under the busy rule both ways, and init must follow BIST.
     - Runs commands and bist.
   * - DR-13
     - With synchronous assertion, edge_ready stays 1 for three edges after rst_n falls.
     - medium
     - Reset synchronizers assert asynchronously; edge_ready, result_valid and pready are gated
       by their outputs.
     - Runs reset_core, reset_apb and reset_both (transfers offered during and just after reset).
   * - DR-14
     - A plain split of the adder loop puts about 1.3 ns in A3 against about 0.99 ns usable.
     - medium
     - Leading-zero anticipation and a compound rounding adder in A3.
     - Placed timing of the accumulate loop at SS.
   * - R2-1
     - The port offers P and then Q for one index in consecutive cycles. A registered ready,
       set before Q was visible, takes Q, which then adds to the old sum and overwrites P's write.
     - high
     - The output queue's picker never selects a FIFO whose head has the index it delivered in
       the previous cycle (interface specification, section 6). The tile's ready is 1 out of
       reset and its latency is always 5 cycles.
     - Crossbar protocol model; accumulate model variant without the rule (expected to fail,
       counterexample C2); tile assertion; runs workload and exact_one_tile; run backpressure,
       scatter "lanes 1 and 2 to one vertex at once" (case of C2).
   * - R2-2
     - presetn alone falls near a clk edge. The last toggle stage in the core resets, the edge
       detector does not, and the running core sees a command.
     - high
     - The other domain's reset is synchronized on both edges, blocks the receiving end, and the
       sending toggle returns to 0 only after the block is active (interface specification,
       section 9).
     - Run reset_apb, sweeping the assertion over each cycle of a transfer.
   * - R2-3
     - rst_n alone in mid-scatter leaves busy at 1 for ever; presetn alone clears busy while the
       core still runs, and the next init meets a running core.
     - medium
     - rst_n clears busy and the command is abandoned; after presetn, busy is held from the
       core's busy level until the core is idle (interface specification, section 2.2).
     - Runs reset_core and reset_apb.
   * - R2-4
     - The last edge and the end word arrive back to back after a pause. The end word is
       reported from the input register while the last edge is still in the multiplier, and the
       counts agree, so scatter ends early.
     - high
     - The end word passes every scatter stage and done is raised only after the last update has
       moved to the crossbar input stage.
     - Run uneven (pause before the last edge).
   * - R2-5
     - An apply on tile 0 alone adds the stale residuals of the other tiles.
     - medium
     - A tile that is not enabled contributes +0 to the engine residual.
     - Run uneven (apply with all tiles, then with tile 0 alone).
   * - M-1
     - Found by the crossbar protocol model after R2-1. Source 0's head has index 0; source 1
       streams index 1 and source 2 index 0, each every other cycle. Every delivery of index 0
       bars source 0, and round robin reaches source 2 first after each index-1 delivery, so
       source 0 waits for ever.
     - high
     - A FIFO passed over for the index rule is reserved and picked as soon as it is eligible,
       one at a time in turn (interface specification, section 6). A plain next-cycle priority
       was tried first and still starved a FIFO in the RTL.
     - Crossbar unit bench phase "barred head" (fails on the earlier picker); run backpressure,
       scatter "lanes 0 and 2 to one index of tile 0 and lane 1 to another" (case of C1), held to
       the lane wait limit; crossbar protocol model runs of three sources.
   * - T-1
     - Release 1.0's four top clk chains hold 3,816 and 3,817 flip-flops against 712 and 713 in
       each tile chain, so every pattern shifts for 3,817 cycles while the tile chains sit idle
       after 713.
     - medium
     - A segment of the top's clk flip-flops from each tile's band slot runs behind each tile
       chain, the rest of the top's clk flip-flops form seven chains and the pclk flip-flops one
       (plan, section 8.1). The longest clk chain is held to 5% over the mean.
     - Own scan shift check, which reads the traced chain description, shifts every chain at its
       listed length and polarity and fails over the 5% bound; its fault run fails on a chain one
       flip-flop off.
   * - T-2
     - Both timing modes hold scan_en constant, so its net, which reaches every scan flip-flop
       and clock gate of both levels, has no timed arrival before a capture edge.
     - medium
     - The shift mode leaves scan_en free on both clocks with the shift budget, the tile's views
       carry its arcs, and the flow repairs hold from it (plan, section 8.2).
     - Sign-off slack in the shift mode at both levels; own flat timing check in the shift mode
       (scan enable arrival, slack and tree cells), which fails on an SE pin that the tree does
       not reach.
   * - T-3
     - Capture is never simulated, and the hand-off gives each chain's length and polarity but
       not the flip-flop at each position, which chip-level pattern generation needs.
     - medium
     - The hand-off gains a chain description of each level, traced from the final netlists
       (plan, section 8.3).
     - Own capture check on the final netlists of both levels, which fails on a description with
       two positions swapped and on one with a flip-flop left out.
   * - P-1
     - With tiles 0 and 1 scattering, every output queue's gate opens the pointers, flags and
       entry gates of all eight source FIFOs though six never receive (0.674 mW of gated clock
       buffers in the queues), and an accumulating-only tile clocks its adder a third cycle and
       its selects a second one per isolated update (0.100 and 0.033 mW against 0.060 and 0.022
       at the workload's rate). The window reads 34.3% of full load.
     - medium
     - Each queue FIFO has a gate of its own below the queue gate, and the tile's adder clock runs
       in A2 and A3 only and its selects load only for an entry leaving A1 (plan, sections 5 and
       6.2). The early clock wires of P-2 run behind group gates.
     - Own power check of the release run: 13.354 mW with two scattering (32.3%) and 2.323 mW
       idle (5.6%); engine and tile benches, coverage and mutants in the sign-off command.
   * - P-2
     - The SRAM clock gates tap the tree a set number of levels above their leaf, so the macros
       of tile 7 are clocked up to 60 ps after the tile registers that drive their inputs, which
       need 50 ps of hold, and the edge port registers sit after the ports' reference: 2,695 and
       1,455 of the top's 5,021 hold buffers.
     - medium
     - Each tile's SRAM group gate and each edge port gate climbs the tree to an arrival target,
       30 ps ahead of the tile's registers and 25 ps ahead of the mean (plan, section 5).
     - Hold report on the release layout (2,182 hold buffers, 437 and 912 in those groups);
       own clocks report of the release run (top clk registers spread over 80.0 ps against
       85.6); sign-off slack at both levels and own flat timing.
   * - L-1
     - A late functional change at either level, such as a new status bit, finds no cell in the
       base layers to build it from, so every mask must be made again.
     - medium
     - Groups of spare cells in both floorplans, fixed and tied, with flip-flops of the design's
       kinds and the gates that small changes map onto, named by place (plan, section 10).
     - Release 1.3's run with SIGNOFF PASS at both levels and every own check; the ECO of release
       1.3.1, which the sign-off command's frozen check judges against release 1.3.
   * - L-2
     - A spare flip-flop with a tied clock pin is a register clocked in no mode, which the sign-off
       timing fails (early run of the first placed tile with spares).
     - medium
     - The clock tree stage moves each spare flip-flop's clock pin to the nearest free leaf once
       the tree stands, so the tree is built as without spares (plan, section 10.1).
     - Sign-off constrained, clocks and slack checks at both levels in release 1.3's run; the
       placed tile's tied spares stand as early-only open rows.
   * - L-3
     - The engine's clock tree stage, run a second time on one placement, started from the chain
       order that its first run had written over the placement's files, so its result depended on
       its own earlier output and an ECO's start database could not be rebuilt with certainty.
     - medium
     - The stage reads the placement's chain files and writes its own (cts_*).
     - ``make engine-cts-repeat``: two runs of the stage on one placement wrote byte-equal
       databases and chain files (runs/spares.rst, section 5).
   * - L-4
     - One figure of release 1.2's table, the top's hold-buffer count, came from the layouts of an
       earlier run, not from the release run.
     - low
     - The hold report runs inside ``make signoff`` on the layouts that it signs off.
     - Release 1.3's run (runs/release.rst).
   * - L-5
     - Engine mutants 8 (a power-only change of an SRAM group gate's enable) and 17 (band 1's BIST
       mode held through a core reset) rested on reading alone.
     - low
     - Both are proved to change no output by ``make equal`` on cuts of the design, each proof seen
       failing on a bad input (tests/README.rst, section 7).
     - ``make equal``: jobs ``sram_gate``, ``tile_reset`` and ``bist_mode`` pass.
   * - L-6
     - The own flat timing check of the shift mode wanted every SE pin reached from ``scan_en``,
       so the spare flip-flops' SE pins, tied low off the chains, failed release 1.3's first run
       (commit a45d282) although its timing met.
     - low
     - The check counts the spares' SE pins apart and reports them. Release 1.3 is commit
       bd1354b, a45d282 with that check and no other change.
     - Release 1.3's run of bd1354b (runs/release.rst, section 3).
   * - L-7
     - The sign-off command's draw over all modules puts no mutant in release 1.3.1's new lines,
       and a hand mutant that loads ``irq`` from the flag registers, one ``pclk`` cycle late,
       passed the patched testbench.
     - medium
     - The patched testbench checks ``irq`` in the first ``pclk`` cycle after each access that
       changes it. ``make eco-mutant-review`` draws from the register block and the top's own
       logic alone.
     - Release 1.3.1's run: the mutant review caught the three mutants that it drew in the new
       lines; the hand mutants, 39 of 39 caught (tests/README.rst, section 8).
   * - L-8
     - The engine testbench meets its mutant bar of 26 of 30 with the draw that the release runs
       use, but a second draw (``--seed 1``) caught 23 of 30, and the mutant review's draw of
       the top's own logic left 12 survivors there, most in the BIST data path to
       ``collar_fail`` and in resets of the band registers.
     - medium
     - Superseded by L-11.
     - L-11.
   * - L-9
     - Release 1.3.1's function stood only in a patch of eco/, while rtl/, model/ and tb/ held
       release 1.3's. New base layers would have started from the function before the one that
       shipped, and the equivalence checks took release 1.3's RTL as their reference.
     - high
     - The patch is folded into the RTL, the model and the bench. ``make signoff`` builds every
       level from the sources and runs no ECO stage. The ECO stages stay and take a late change's
       patch as ``ECO_PATCH``.
     - Release 1.4's run (runs/release.rst, section 1): sign-off equivalence and bench checks on
       the folded sources.
   * - L-10
     - With ``+period_ns`` at 1.111, 1.052 or 1.000 ns, the engine bench's run ``reset_core``
       failed every time: its ``STATUS`` read and refused ``COMMAND``, placed by ``pclk`` counts,
       no longer fit inside the 64-cycle minimum core reset. A faster speed grade holds the bench
       fixed.
     - high
     - The refused ``COMMAND`` follows the first read of ``core_reset`` 1. Time-outs, the
       watchdog and the lane checks count ``clk`` cycles, and the crossing sweep scales with the
       period.
     - ``make bench-periods``: every run of both benches passes at 1.000, 1.052, 1.111 and
       1.176 ns (tests/README.rst, section 9).
   * - L-11
     - The whole-engine draw at seed 1 caught 23 of 30, below the bar of 26, and the draw held to
       the register block and the top's own logic 23 of 30 and 13 of 20. Nine survivors of the
       release draws rested on reading alone.
     - medium
     - New checks in five runs (tests/README.rst, section 10), each seen failing on its mutant,
       and proofs by ``make equal`` of survivors that change no output. What no check or proof
       reaches is listed with its reason.
     - The release draws of release 1.4's run and ``make mutant-review`` (README, section 4).
   * - L-12
     - The east spare group of each band slot stood among its output queue's logic, and the
       engine's setup slack fell from +105.2 to +60.0 ps.
     - medium
     - The groups move to the pocket beside the sum macros. The queue paths still bound, 12 to
       23 um from any group, since their data delay came out of synthesis 47 ps longer than in
       release 1.2; the ECO stage repairs setup to an 80 ps margin on the routed database.
     - Spare cells record (runs/spares.rst), section 8; release 1.4's run.
   * - L-13
     - A ``pclk`` spare flip-flop of ``west3`` stood 111 um from the only gated ``pclk`` leaf, and
       the engine's clock slew at TT reached 52.8 ps in release 1.3 (55.0 ps in release 1.3.1)
       against 60 ps.
     - medium
     - Only ``west1``, moved beside that leaf, carries ``pclk`` spares. Spares far from any gated
       leaf, and the reset synchronizer's early clock, take near drivers on the routed database.
     - Spare cells record, section 8.3; release 1.4's run.
   * - L-14
     - The two registers that release 1.3.1's ECO put on spare flip-flops were not scanned, so the
       capture check did not reach ``IRQ_STATUS.refused`` and ``IRQ_ENABLE[1]``.
     - low
     - With the function in the RTL they are ordinary registers on the ``pclk`` chain.
     - Release 1.4's run: own scan shift and capture checks.
