.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour of the engine and tile
.. ----------------------------------------------------------------------------

===========================================
Quilting-GAS Engine Interface Specification
===========================================

1. Overview
===========

The Quilting-GAS engine runs one PageRank iteration over a partition of 4,096 vertices. It
contains eight identical tiles (module ``gas_tile``), each owning 512 vertices, and a top level
(module ``gas_engine``) that holds the crossbar, the 24 SRAM macros, the APB registers, phase
control, the residual reduction and memory BIST. This document states what is seen at the ports
and registers of both levels. Behaviour that it does not state is not guaranteed.

Software runs an iteration by writing the damping factor and teleport term, issuing init once,
then scatter and apply for each iteration, and reading the residual after each apply. During
scatter every tile reads its edge stream and sends one contribution per edge through the
crossbar. During apply every tile computes its new ranks, streams them out and returns its share
of the residual.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The engine has two clocks, which are asynchronous to each other.

======== =========== ================================================
Clock    Period      Domain
======== =========== ================================================
clk      1.176 ns    Tiles, crossbar, phase control, BIST, SRAMs, streams
pclk     10 ns       APB registers and ``irq``
======== =========== ================================================

In the scan shift mode both clocks run at 10 ns. ``scan_en`` is 1 while the chains shift and 0 for
a capture cycle.

2.2 Resets
----------

Each reset input is active low and asserts asynchronously. Inside, it is released through a
two-stage synchronizer in its own domain, so the logic leaves reset on the second rising edge of
its clock after the input rises.

The minimum reset lengths are listed below. They cover the synchronizers, the clearing of every
pipeline and clock gate, and the round trip of the reset indication to the other domain.

========= =================================================== ===============================
Reset     Minimum low time                                    Clears
========= =================================================== ===============================
rst_n     64 ``clk`` periods and 4 ``pclk`` periods (75.3 ns)  every ``clk`` flip-flop
presetn   4 ``pclk`` periods (40 ns)                          every ``pclk`` flip-flop
========= =================================================== ===============================

While a domain is in reset, no port of that domain accepts or offers a transfer:
``edge_ready`` and ``result_valid`` are 0 from the moment ``rst_n`` falls until the core
synchronizer releases, and ``pready`` is 0 from the moment ``presetn`` falls until the first
rising ``pclk`` edge after the APB synchronizer releases. An APB access that starts while
``pready`` is held low, or is under way when ``presetn`` falls, is held and completes with one
wait state, at the second rising edge after the release. A held access is decoded after the
release, against the registers as the reset left them, so a held ``COMMAND`` write is accepted or
refused by section 4.1 and runs with ``INIT_RANK``, ``TELEPORT`` and ``DAMPING`` at their reset
values. The SRAM contents are not cleared by either reset.

**Core reset alone** (``rst_n`` low, ``presetn`` high). Every core-domain flip-flop is cleared.
A running command is abandoned and does not complete: no ``done`` is reported for it, and
``STATUS.busy`` reads 0 once ``STATUS.core_reset`` reads 1. Updates in flight are lost and
the sums and ranks are undefined until an init completes. ``STATUS.core_reset`` reads 1 from at
most 3 ``pclk`` periods after ``rst_n`` falls until at most 4 ``pclk`` periods after it rises.
A write to ``COMMAND`` while ``STATUS.core_reset`` is 1 is refused with ``pslverr``. A
``COMMAND`` write accepted in the 3 ``pclk`` periods after ``rst_n`` falls, before
``STATUS.core_reset`` is seen, is discarded in the same way. A completion already passing to the
APB domain when ``rst_n`` falls may be reported or lost; when it is reported, the registers that
it updates hold its correct values. APB registers keep their values.

**APB reset alone** (``presetn`` low, ``rst_n`` high). Every APB register returns to its reset
value and ``irq`` falls. The core is not disturbed: a running command continues with the
settings that it sampled when it started. A command accepted less than 2 ``clk`` periods before
``presetn`` falls may be lost. It then never starts, and ``STATUS.busy`` reads 0 after the
release. A completion that falls while the APB domain is in
reset, or within 4 ``pclk`` periods after ``presetn`` rises, may be lost; one after that window
is reported. After the APB
domain leaves reset, ``STATUS.busy`` reads 1 until the core is idle, and ``COMMAND`` writes are
refused until then.

**Both resets.** From any state, both resets held for their minimum lengths, in either order of
release, leave the engine idle with ``STATUS.busy`` 0, ``IRQ_STATUS`` 0 and no command pending.

2.3 Modes
---------

======== ====================================================================
Mode     Description
======== ====================================================================
func     Both clocks at their functional periods, ``scan_en`` 0
shift    Both clocks at 10 ns; the chains shift with ``scan_en`` at 1 and capture at 0
======== ====================================================================

Every flip-flop except the reset synchronizers is a mux-D scan flip-flop. The engine has 40 scan
chains: chain 4t+k passes tile t's chain k and then a segment of the top's ``clk`` flip-flops,
chains 32 to 38 lie in the top level on ``clk`` and chain 39 on ``pclk``. Clock gates are transparent while ``scan_en`` is 1. The chains
are inserted after synthesis. In the RTL ``scan_out`` is 0; in the netlist each ``scan_out`` is
the last flip-flop of its chain, and its value in the functional mode is not specified.

3. Engine Ports
===============

The engine's ports are listed below. Stream buses are packed by tile: lane t uses bits
[64t+63:64t] of the data bus and bit t of the valid and ready buses.

==================== ===== ====== ===============================================
Port                 Dir   Width  Description
==================== ===== ====== ===============================================
clk                  in    1      Core clock
rst_n                in    1      Core reset, active low
pclk                 in    1      APB clock
presetn              in    1      APB reset, active low
edge_valid           in    8      Edge stream valid, one bit a tile
edge_ready           out   8      Edge stream ready
edge_data            in    512    Edge words, 64 bits a tile
result_valid         out   8      Result stream valid
result_ready         in    8      Result stream ready
result_data          out   512    Result words, 64 bits a tile
paddr                in    12     APB address
psel                 in    1      APB select
penable              in    1      APB enable
pwrite               in    1      APB write
pwdata               in    32     APB write data
prdata               out   32     APB read data
pready               out   1      APB ready
pslverr              out   1      APB error
irq                  out   1      Interrupt, level, ``pclk`` domain
scan_en              in    1      Scan enable
scan_in              in    40     Scan chain inputs
scan_out             out   40     Scan chain outputs
==================== ===== ====== ===============================================

3.1 Streams
-----------

Both streams follow the valid and ready rule: a word moves on a rising ``clk`` edge at which
valid and ready are both 1. Once valid is 1 the sender holds the word until it moves. Ready may
rise and fall freely.

``edge_ready[t]`` is 1 only while tile t is enabled in a running scatter and has not yet taken
its end word. Words offered at other times wait. ``result_valid[t]`` is 1 only during an apply in
which tile t is enabled.

3.2 Edge word
-------------

An edge word carries one edge, or the end mark of a stream.

====== ======================================================================
Bits   Field
====== ======================================================================
63     end: the last word of this tile's stream for the iteration, carrying no edge
62     head: the first edge of a source run
61:56  zero
55:44  source vertex
43:32  destination vertex
31:0   inverse out-degree of the source (FP32), read only when head is 1
====== ======================================================================

Vertex v (12 bits) is owned by tile ``v[2:0] ^ v[5:3] ^ v[8:6] ^ v[11:9]`` at local index
``v[11:3]``. The source of an edge on lane t must be owned by tile t. The tile does not check
this and reads the rank at local index ``source[11:3]``. A non-head edge uses the product of the
last head edge of the same scatter; an edge before the first head of a scatter uses +0.

3.3 Result word
---------------

During apply, tile t sends 256 result words on lane t in ascending k. Word k holds the new rank
of local index 2k in bits 31:0 and of local index 2k+1 in bits 63:32.

4. Registers
============

The APB interface is APB3 with no wait states once out of reset, except the one of an access
held across a reset (section 2.2). The access is decoded in its setup phase, and ``prdata`` and
``pslverr`` come from registers loaded then, so a read returns the register's value at the setup
phase. ``prdata`` and ``pslverr`` are valid only in the access phase. A write takes effect at the
rising ``pclk`` edge that ends its access phase. Addresses are
byte addresses of 32-bit registers, and ``paddr[1:0]`` is ignored. ``pslverr`` is 1 in the access
phase of a refused access. A refused write changes nothing, except that a refused write to
``COMMAND`` sets ``IRQ_STATUS.refused`` (section 4.1). A read of an unmapped address returns 0
with ``pslverr``. A write to a read-only register or an unmapped address is refused.

The registers are listed below. Bits that the table does not list read 0, and writes to them are
ignored.

======= ============= ====== ============ =================================================
Offset  Name          Access Reset        Description
======= ============= ====== ============ =================================================
0x000   ID            RO     0x47A5_0001  Block identifier
0x004   COMMAND       WO     (reads 0)    [1:0] op: 0 init, 1 scatter, 2 apply, 3 BIST;
                                          [15:8] tile mask (bit t enables tile t)
0x008   STATUS        RO     0x0000_0000  [0] busy, [1] core_reset, [3:2] op of the last
                                          accepted command
0x00C   IRQ_STATUS    RW1C   0x0000_0000  [0] done: set when a command completes;
                                          [1] refused: set when a ``COMMAND`` write is
                                          refused (from release 1.3.1)
0x010   IRQ_ENABLE    RW     0x0000_0000  [0] done interrupt enable; [1] refused interrupt
                                          enable (from release 1.3.1)
0x014   INIT_RANK     RW     0x0000_0000  FP32 rank written to every vertex by init
0x018   TELEPORT      RW     0x0000_0000  FP32 teleport term of apply
0x01C   DAMPING       RW     0x0000_0000  FP32 damping factor of apply
0x020   RESIDUAL      RO     0x0000_0000  FP32 residual of the last completed apply
0x024   BIST_RESULT   RO     0x0000_0000  [23:0] fail flag per macro of the last completed
                                          BIST, [31] a BIST has completed
0x028   UPDATES       RO     0x0000_0000  Updates written in the last completed scatter,
                                          engine-wide, modulo 2^32
======= ============= ====== ============ =================================================

``irq`` is (``IRQ_STATUS.done`` AND ``IRQ_ENABLE[0]``) OR (``IRQ_STATUS.refused`` AND
``IRQ_ENABLE[1]``), from a register. ``irq`` changes at the same edge as the bits that it
follows. ``IRQ_STATUS.refused`` and ``IRQ_ENABLE[1]`` exist from
release 1.3.1. In earlier releases both bits read 0 and writes to them have no effect, and
``irq`` follows ``done`` alone.

4.1 Commands
------------

A write to ``COMMAND`` is accepted when ``STATUS.busy`` is 0, ``STATUS.core_reset`` is 0, and,
for ops 0 to 2, the tile mask is not zero. Otherwise it is refused with ``pslverr``. An accepted
write sets ``STATUS.busy`` in the same ``pclk`` cycle, so a second command never overlaps the
first, whatever its op. BIST is refused while any command runs, and every command is refused
while BIST runs. Writes to ``INIT_RANK``, ``TELEPORT`` and ``DAMPING`` are also refused while
``STATUS.busy`` is 1, so the core reads them as static.

From release 1.3.1 every refused write to ``COMMAND``, for any of the reasons above, sets
``IRQ_STATUS.refused`` in its access phase. An accepted write leaves it unchanged, and so does a
refused write to any other register. A ``COMMAND`` write that is accepted and then discarded by
a core reset (section 2.2) is not refused and does not set it.

At completion the core reports done, which sets ``IRQ_STATUS.done`` and clears ``STATUS.busy`` in
the same ``pclk`` cycle, and updates ``RESIDUAL`` (apply), ``BIST_RESULT`` (BIST) or ``UPDATES``
(scatter) in that cycle. A completion at the edge of a write that clears ``done`` leaves ``done``
set.

The commands are described below.

========= =====================================================================================
Op        Work
========= =====================================================================================
init      Every enabled tile writes ``INIT_RANK`` to its 512 ranks and +0 to its 512 sums.
scatter   Every enabled tile takes its edge stream up to and including its end word. The command
          completes when every enabled tile has passed its end word and every update sent has
          been written to its sum.
apply     Every enabled tile computes each new rank, sends its 256 result words, rewrites its
          ranks, clears its sums to +0 and returns its residual. ``RESIDUAL`` is the sum of the
          residuals of the enabled tiles. A tile that is not enabled contributes +0.
BIST      March C- on all 24 macros in parallel. It destroys the contents of every macro, so an
          init must follow before scatter or apply. The mask is ignored.
========= =====================================================================================

Every tile accumulates the updates that reach it in any scatter, whether or not it is enabled.
A tile that is not enabled in a scatter sends nothing and takes nothing from its edge stream.

4.2 Macro numbering
-------------------

In ``BIST_RESULT``, bit 3t is sum bank 0 of tile t, bit 3t+1 is sum bank 1 and bit 3t+2 is the
rank bank.

5. Arithmetic
=============

Values are IEEE-754 binary32. A subnormal input is read as zero of its sign. The exact result of
each operation is rounded to 24 significant bits, to nearest with ties to even, with an
unbounded exponent. A rounded magnitude below 2^-126 is replaced by zero of its sign, and one
above the largest finite value becomes infinity of its sign. An exact zero sum of operands of
opposite sign is +0. NaN and infinity are not produced from finite ranks and are not specified
further.

The operations of an iteration are these, each rounded on its own.

============================ ==================================================================
Result                       Operations
============================ ==================================================================
Contribution of a run        ``product = rank[source] * inverse_out_degree``
Sum of vertex i              ``sum = sum + contribution``, once for each update, from +0
New rank                     ``new = TELEPORT + (DAMPING * sum)``, two roundings
Change of vertex i           ``change = abs(new + (-old))``
Tile residual                ``p[i mod 4] = p[i mod 4] + change`` for i = 0 to 511 in order,
                             each p from +0; residual = ``(p0 + p1) + (p2 + p3)``
Engine residual              ``r = +0``, then ``r = r + residual_t`` for t = 0 to 7 in order,
                             with +0 for a tile that is not enabled
============================ ==================================================================

The order in which the updates of one vertex are added is free, because it depends on crossbar
arbitration. It is fixed for each pair of source and destination tiles: updates from one source
tile to one destination tile are added in the order of the source's edge stream. So when only
one tile scatters, every sum is exact to the model bit for bit. When several tiles scatter, a
sum of n positive contributions x1 to xn may differ from the model's by at most
``2 * (n - 1) * 2^-24 * (x1 + ... + xn)``, and each new rank by at most
``DAMPING * (1 + 2^-23)`` times that bound plus two units in the last place of the model's rank.
The bound holds for an iteration that starts from ranks known exactly, for example after init. The residual is exact, bit for bit, when it is
computed from the ranks that the result stream returned.

6. Crossbar and Update Ordering
===============================

Each tile's contributions enter an input stage with a two-entry skid buffer and one credit
counter per destination tile, which starts at ``XBAR_DEPTH``. The oldest update is sent once it
has a credit for its destination. Each destination holds one FIFO of ``XBAR_DEPTH`` entries per
source tile and picks one update a cycle round robin, in order within each FIFO. Popping a FIFO
returns one credit to its source.

The picker never selects a FIFO whose head has the same local index as the update that it
delivered in the previous cycle. If every non-empty FIFO's head has that index, it delivers
nothing in that cycle. So a tile never receives two updates to one index in consecutive cycles,
and only back-to-back updates to one index lose a cycle.

Without a further rule, three sources can hold one FIFO back for ever, each delivery in turn
barring its head. So a FIFO passed over for the index rule is reserved, and the reserved FIFO is
picked before the round-robin order as soon as it is eligible, which is the next cycle. One FIFO
is reserved at a time; when several are passed over, the reservation takes them in turn by a
round robin of its own.

7. Tile Ports
=============

The tile is hardened and placed eight times. Its ports connect only to the top level. All its
flip-flops are on ``clk`` (through its own clock gates) and reset synchronously from ``rst_n``,
which the top drives from its core reset synchronizer.

The tile's ports are listed below.

================== ===== ===== ===================================================================
Port               Dir   Width Description
================== ===== ===== ===================================================================
clk                in    1     Core clock
rst_n              in    1     Synchronized core reset, active low
scan_en            in    1     Scan enable
scan_in            in    4     Scan chain inputs
scan_out           out   4     Scan chain outputs (0 in the RTL)
cmd_valid          in    1     Command pulse, one cycle
cmd_op             in    2     0 init, 1 scatter, 2 apply
cfg_init_rank      in    32    INIT_RANK, static during a command
cfg_teleport       in    32    TELEPORT, static during a command
cfg_damping        in    32    DAMPING, static during a command
done               out   1     One-cycle pulse when the command's work is finished
residual           out   32    Tile residual, valid from apply's done until the next apply starts
edge_valid         in    1     Edge stream valid
edge_ready         out   1     Edge stream ready
edge_data          in    64    Edge word
result_valid       out   1     Result stream valid
result_ready       in    1     Result stream ready
result_data        out   64    Result word
xbar_out_valid     out   1     Update to the crossbar input stage, valid
xbar_out_ready     in    1     Input stage ready
xbar_out_dest      out   3     Destination tile
xbar_out_index     out   9     Destination local index
xbar_out_value     out   32    Contribution
upd_valid          in    1     Update from the output queue, valid
upd_ready          out   1     Update ready: 1 out of reset
upd_index          in    9     Local index
upd_value          in    32    Contribution
upd_written        out   1     One-cycle pulse for each sum-bank write of an update
sum0_ren           out   1     Sum bank 0 read enable
sum0_raddr         out   7     Sum bank 0 read row
sum0_rdata         in    64    Sum bank 0 read data
sum0_wen           out   1     Sum bank 0 write enable
sum0_waddr         out   7     Sum bank 0 write row
sum0_wmask         out   2     Sum bank 0 half mask (bit 0: bits 31:0)
sum0_wdata         out   64    Sum bank 0 write data
sum1_*             -     -     Sum bank 1, as sum bank 0
rank_ce            out   1     Rank bank enable
rank_we            out   1     Rank bank write
rank_addr          out   8     Rank bank word
rank_wdata         out   64    Rank bank write data
rank_rdata         in    64    Rank bank read data
================== ===== ===== ===================================================================

7.1 Tile commands
-----------------

A command pulse starts one command. The top never sends a command to a tile whose previous
command has not reported ``done``. ``done`` comes at these points:

======== =================================================================================
Op       done
======== =================================================================================
init     After the last rank and sum write
scatter  After the end word has passed every scatter stage and the last update before it
         has moved to the crossbar input stage. It is never earlier than that update's move.
apply    After the last result word has moved, the last bank write is done and ``residual``
         holds its final value
======== =================================================================================

``edge_ready`` is 0 outside a scatter and after the end word has moved. From the cycle after a
scatter command until the end word moves it is 1, except while the tile is held back by the
crossbar input stage (``xbar_out_ready`` at 0). ``xbar_out_*`` keeps the valid and ready rule of
section 3.1. ``upd_written`` pulses for one cycle within two cycles after each update's write.
Every port handshake output (``edge_ready``, ``result_valid``, ``xbar_out_valid``, ``upd_ready``)
is 0 while ``rst_n`` is 0, including the first cycle of the reset.

7.2 Update port and latency
---------------------------

An update moves when ``upd_valid`` and ``upd_ready`` are both 1. Two updates that move in
consecutive cycles never have the same index (section 6). Every update is written to its bank 5
cycles after it moves: an update that moves at edge e is written at edge e+5. The limit is 7.

Local index i is held in sum bank ``i[0]``, row ``i[8:2]``, half ``i[1]`` (half 0 is bits 31:0).
The tile adds updates by read, add and write. An update that meets an earlier update to the same
index still in flight takes that update's sum in place of the bank's. A bank read of a row in the
cycle that the row is written is never used: each update carries the other half of its row, kept
current from the writes ahead of it, and an update whose row is written at its read edge takes
both halves from the writing update. The write mask holds only the update's own half.

7.3 SRAM use
------------

Every SRAM enable (``sumN_ren``, ``sumN_wen``, ``rank_ce``) is 0 in every cycle in which the bank
is not read or written. A read result is used only in the cycle after the read.

8. Memories
===========

Each tile has three macros at the top, behind wrappers that also hold the BIST multiplexers.
The project uses its own simulation models of these macros.

==================== ======== ===============================================================
Macro                Per tile Behaviour of the model
==================== ======== ===============================================================
fakeregfile_128x64   2        Read on rising ``rclk`` with ``ren_in``: ``rdata_out`` takes the row;
                              if that row is written at the same edge the whole word is X.
                              ``rdata_out`` holds without ``ren_in``. Write on rising ``wclk``
                              with ``wen_in``: each bit with its ``wmask_in`` bit 1 is written.
fakeram_256x64       1        On rising ``clk`` with ``ce_in``: with ``we_in`` the word is
                              written and ``rd_out`` holds, else ``rd_out`` takes the word.
==================== ======== ===============================================================

The models treat unknown inputs pessimistically, so that a gate-level run shows them. An X on a
write enable, or an X address with the write enabled, makes the whole array X. The rank macro's
read data is then X too. An X on the register file's read enable or read address makes only its
read data X. An X mask bit writes X into its bit.

9. Clock-Domain Transfers
=========================

Commands pass from ``pclk`` to ``clk`` by a toggle with static data (op, mask, ``INIT_RANK``,
``TELEPORT``, ``DAMPING``). Completions pass from ``clk`` to ``pclk`` by a toggle with static data
(op, residual, BIST flags, update count). The receiving end synchronizes the toggle in two stages
and detects its change.

Both ends of each toggle are cleared by either reset. Each domain synchronizes the other's reset
in two stages, and the receiving end of a toggle is held clear while either its own reset or the
synchronized other reset is active. A sending toggle returns to 0 only after the synchronized
indication shows that the receiving domain is already blocked. So neither reset alone is ever
read as a command or a completion. The core also sends a level that is 1 while it is busy; the
APB side uses it only after an APB reset, to hold ``STATUS.busy`` until the core is idle.

10. Memory BIST
===============

BIST runs March C- on every macro in parallel, on the core clock, with the backgrounds all zeros
and all ones: up (write 0); up (read 0, write 1); up (read 1, write 0); down (read 0, write 1);
down (read 1, write 0); up (read 0). Each macro's collar compares every read and sets its fail
flag on a mismatch. The rank macros run over 256 words and the sum macros over 128 rows. The
flags are reported at completion in ``BIST_RESULT``.
