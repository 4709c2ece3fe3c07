========================
Balta-IBUF specification
========================

Balta-IBUF is the instruction buffer and dispatch group former of one core.
It holds the fetched instructions of eight hardware threads and forms one
dispatch group of up to eight 96-bit uops per core cycle. It is one flat
block in ASAP7, timed at 1.1 GHz at the SS corner (0.63 V, 100 C), with 36 SRAM
macros and about 66,000 placed cells. Release 1.3 is a speed grade of the same
block at 1.2 GHz (section *The 1.2 GHz grade*). The top module is
``balta_ibuf``. Its ports, data formats and registers are specified in
*Balta-IBUF interface*.


Function
========

Fetch writes one row of up to eight instructions for one thread per cycle.
Each thread owns a circular buffer of 16 rows of 8 slots. The threads form two
groups by the low bit of the thread number, so group 0 holds threads 0, 2, 4
and 6 and group 1 holds threads 1, 3, 5 and 7.

Each cycle, each group picks one thread and reads a window of consecutive
instructions from it. The window holds at most W instructions, where W is the
parameter ``READ_WIDTH`` (4 to 8, default 8). W sets the width of the
rotators, the cracking logic and the packing crossbar. The window is rotated
into program order, checked for parity and cracked into uops. The D stage
checks the uops of both windows against their threads' credits in four
classes (issue queue, load queue, store queue and completion table) and
decides how much of each window is taken. The packing crossbar places the
taken uops of both threads into one dispatch group.

A branch ends its thread's share of a dispatch group, and the uops of one
instruction never split across two groups. The block sustains eight uops per
cycle when each group offers four single-uop instructions per window with the
credits to cover them, and, at W = 8, also when one group alone offers eight
single-uop instructions.


Pipeline
========

The pipeline has seven stages, one cycle each. The edges are counted from the
edge E0 that accepts a fetch transfer.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Work done at the edge
   * - F
     - E0
     - The fetch port is sampled. An accepted write is held in the F register.
   * - W
     - E1
     - The row is written into the macros at the thread's tail. The tail, the
       row count and the row's masks are updated.
   * - P
     - E2
     - Each group picks one thread and sizes its window. The macros capture the
       read addresses of rows r and r+1. The window descriptor is registered
       and the read pointer advances by the window length.
   * - A
     - E3
     - The macro read data (about 240 ps after E2 at SS, estimate) passes the
       two-row rotator into program order and is registered with both rows'
       tag and fetch address.
   * - C
     - E4
     - Parity is checked, two-uop instructions are cracked and the uops are
       compacted to at most 8 per group. For every cut of the window the
       demand in each credit class, the legality of the cut, the head pointer
       after it and the rows it releases are registered.
   * - D
     - E5
     - The credit check and the cut choice are made for both groups' windows.
       Credit counters, blocked flags, head pointers and the first-place state
       are written.
   * - X
     - E6
     - The packing crossbar selects each slot's uop, adds the uop's slot
       number to its row's PC and loads the dispatch register, which drives
       the dispatch port during the next cycle.

An instruction accepted at E0 into an empty buffer, whose thread is picked at
E2 and whose window D takes whole, is loaded into the dispatch register at E6
and is on the port during the cycle after E6. This latency of 6 cycles is one
cycle inside the requirement of 7. The testbench measures it as the number of
edges from the accepting edge to the edge that loads the dispatch register.

The pick at P reads the row counts and masks from flip-flops, so a row
written at E1 can be picked at E2. A window moves from P to D in its group's
slot of the pipeline, and both groups' windows of one P cycle meet in D in the
same cycle.


Storage and addressing
======================

Thread t belongs to group g = t mod 2 and has the thread-in-group number
i = t div 2. A fetch write fills one row from slot 0, so a row holds one
fetch block and its count of 1 to 8 instructions.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 8 8 18 22

   * - Memory
     - Macro
     - Size (um)
     - Per group
     - Total
     - Address
     - Contents
   * - Lane bank, even
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 8
     - 16
     - {i[1:0], row[3:1]}
     - slot l of the even rows
   * - Lane bank, odd
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 8
     - 16
     - {i[1:0], row[3:1]}
     - slot l of the odd rows
   * - Row store
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 4
     - {i[1:0], row[3:0]}
     - {tag[15:0], fetch address[47:0]}

Lane bank l (0 to 7) of a group holds slot l of all rows of the group's four
threads. Splitting the rows by parity lets a lane bank read rows r and r+1 in
the same cycle, one from each macro. The two row-store copies of a group hold
the same data. Copy 0 is read for row r and copy 1 for row r+1. A fetch write
writes both copies.

A fetch write clocks only the lane macros of the slots below its count, in
the even or the odd half, and both row-store copies. A group reads in each
cycle in which it has an eligible thread. Unless FULL_READ is set, it clocks
only the macros from which its window can take slots (see Read clocks).

The 36 macros cover 4,204.9 um2 (32 x 102.1 um2 and 4 x 234.1 um2). Each macro
has a read clock ``rclk`` and a write clock ``wclk``, so the block has 72
macro clock pins. Both clocks are ``core_clk``, each gated by its own enable.

Row counts, row masks, pointers, free-row counters, credit state and settings
are flip-flops. Each thread has three pointers, each with a wrap bit so that a
full buffer and an empty one differ:

- The tail is written at W and points to the next row to be written.
- The head is written by D and marks what has been taken.
- The read pointer (row and slot) is written by P and marks what has been
  read into the pipeline.

A pointer is normalized. Its slot is below the count of its row, or the row is
the tail and the slot is 0.

Each macro is instantiated through a wrapper (``ibuf_sram_32x46``,
``ibuf_sram_64x64``) that contains the macro ``u_macro`` and two clock gates,
``u_read_gate`` for ``rclk`` (enabled by the read enable) and ``u_write_gate``
for ``wclk`` (enabled by the write enable). The write mask is tied to all
ones. The floorplan finds the macros by these instance names, which the RTL
keeps through flat synthesis:

- ``u_storage/g_group[g].g_lane[l].u_bank/u_even/u_macro``
- ``u_storage/g_group[g].g_lane[l].u_bank/u_odd/u_macro``
- ``u_storage/g_group[g].g_copy[c].u_row_store/u_macro``

Simulation uses behavioral macro models of the project's own, because the
kit's models do not match its Liberty and LEF views. A model writes at the
rising edge of ``wclk`` when ``wen_in`` is high, masked by ``wmask_in``. It
reads at the rising edge of ``rclk`` when ``ren_in`` is high, and its read data
holds otherwise.


Window sizing
=============

Three masks are written with each row at W and kept in flip-flops:

- The two-uop mask holds predecode bit 0 of each slot.
- The stop mask has stop[k] set when instruction k is a branch or ends a
  group, or when instruction k+1 of the same row begins a group.
- begin0 is set when instruction 0 of the row begins a group.

The masks use the predecode bits as received. An instruction with a parity
error is found only in C (see Parity).

Pick
----

A thread is eligible in its group when it has unread instructions (read
pointer not equal to tail), none of its blocked flags is set and its flush
register bit is clear. A thread whose window D has just cut short is
eligible again in the next cycle. Each group picks among its eligible threads
by strict priority of the thread's level in PRIORITY (3 highest). Within a
level the
thread picked least recently goes first. The picked thread moves behind the
other three threads of its group, which keep their order. A pick that D drops
at the same edge (section *Write-back*) moves the thread all the same. After a
core reset
the order is by thread number, lowest first. A thread may be picked in
consecutive cycles.

Window
------

The window starts at the read pointer (row r, slot s). Its candidates are
slots s to cnt(r) - 1 of row r, followed by slots 0 to cnt(r+1) - 1 of row r+1.
Row r+1 joins only when it is written (r+1 is not the tail), stop[cnt(r) - 1]
of row r is clear and begin0 of row r+1 is clear. The window is the longest
prefix of the candidates that meets all of these rules:

- No instruction before its last one has a stop bit.
- It holds at most L uops counted by the two-uop mask, where L is 4 when the
  other group also has an eligible thread in this cycle and 8 otherwise.
- It holds at most W instructions.

A window always holds at least one instruction. Because each window holds at
most four uops whenever both groups pick, the two windows that meet in D fit
in the eight slots of a dispatch group.

The read pointer advances past the window. Past the end of row r it becomes
(r+1, 0), and past the end of row r+1 it becomes (r+2, 0).

Read clocks
-----------

Since release 1.1 a read clocks only the macros that the window can use,
while FULL_READ is 0. Let
N = min(L, W) be the most instructions that the window can hold (4 when the
other group also has an eligible thread, W otherwise) and last(r) =
cnt(r) - 1. In the read of a window at row r, slot s, lane l clocks:

- the macro of row r's parity when s <= l <= last(r) and l < s + N;
- the macro of row r+1's parity when row r+1 joins and l < s + N - cnt(r).

Row-store copy 0 is clocked in every read and copy 1 only when row r+1 joins.
When row r is partial, a lane can clock both of its macros. A group so
clocks at most N lane macros and two row stores per read, where release 1.0
clocked all 16 and two.

The enables are formed per thread beside the arbiter from flip-flops alone:
the read pointer, the row count, the stop mask and begin0. Only the winner
select and the AND with the group's eligible flag follow. They never come
from the sized window, which lies on the read-pointer loop. A stop inside the
window, or a uop limit, can leave a clocked lane unused, which costs power
only.

A macro that is not clocked keeps its last read data. The slots that the
rotator takes from it lie outside the window, and parity, predecode and the
uop counts ignore them, as they already ignore the data of an unwritten row.
Two assertions hold the rule: a group clocks at most N lane macros per read
(``a_lane_reads`` in ``ibuf_pick``), and every slot that A takes into a
window came from a macro clocked in P (``a_slots_clocked`` in
``balta_ibuf``).

Bit FULL_READ of the CONTROL register restores the read clocks of release
1.0. While it is 1, every read of a group with an eligible thread clocks all
16 lane macros and both row-store copies. FULL_READ is ORed into each lane
enable and the copy-1 enable ahead of the AND with the group's eligible
flag. Each enable drives both the wrapper's clock gate and the macro's
``ren_in``. The dispatch, ``fetch_ready`` and credit ports, the counters and
STATUS are the same for either value in every cycle, and only the read of
CONTROL and the macros' read clocks differ. The bit may change at any core
edge in traffic, because the enables with FULL_READ at 0 are a subset of
those with FULL_READ at 1. A window therefore never takes a slot from a
macro that was not clocked. ``a_lane_reads`` holds only while FULL_READ is 0,
and ``a_full_reads`` in ``ibuf_pick`` holds that with FULL_READ at 1 every
read of a group with an eligible thread clocks all 16 lane macros and both
copies. FULL_READ is 0 after a core reset. CONTROL is specified in
*Balta-IBUF interface*, section *Registers*.

Bit COUNT_STOP of CONTROL, added in release 1.5, holds all five counters of
all eight threads while it is 1. Counter writes and a core reset act on the
counters as before, and the ports, STATUS and the macros' reads are the same
for either value. COUNT_STOP is 0 after a core reset and is kept by an APB
reset alone. Bit 1 of CONTROL read 0 and ignored writes in releases 1.2 to
1.4, so software that wrote ones there now stops the counters. The cycle at
which the bit takes effect is specified in *Balta-IBUF interface*, section
*Registers*.

Rotation
--------

Each lane bank returns slot l of rows r and r+1. The rotator moves row r left
by s and row r+1 right by cnt(r) - s. Output slot j takes row r when j is
below cnt(r) - s, and row r+1 otherwise. The rows' tags and fetch addresses
travel with the data. Each uop keeps its row and slot, and X forms its PC
from them.


Credits
=======

Each thread has a credit counter and a limit in each of the four classes.
Counters are 9-bit signed, limits 8-bit unsigned, and both are zero after a
core reset. The charges per uop and the return lanes are given in *Balta-IBUF
interface*, sections Credit lanes and Credit charges. A return is registered at the pins and is
added to its counter one cycle later.

D stage
-------

In C, each window gets for each cut k (its first k instructions, k = 0 to
the window length) the demand in each class, a legality bit, the head pointer
after the cut and the number of rows the cut releases. The demand for issue is
the number of uops, for load and store the charged uops and for completion k.
Cut 0 is always legal. A cut k of 1 or more is legal when no instruction among
0 to k-2 is a branch, ends a group or has a parity error, and no instruction
among 1 to k-1 begins a group. The predecode bits of an instruction with a
parity error count as zero.

In D, for the window of thread t and each class c::

   avail(c) = counter[t][c] + return[t][c] + load_adjust[t][c]
   check(0) = true
   check(k) = legal(k) and avail(c) - demand(c, k) >= 0 for every class c

return[t][c] is the return registered in the previous cycle and load_adjust
is the credit-load adjustment (see Credit load). The thread's own cut is the
largest k with check(k). The checks are monotone in k, so the own cut is the
last passing cut. Cut 0 passes even when a counter is negative after a
lowered limit, so the thread is then held and its counters keep their
values. D forms avail minus demand for all cuts and classes in
parallel and uses the sign as the check.

First place
-----------

When both groups have a window in D, the windows meet and one of them goes
first:

#. The thread of the higher PRIORITY level goes first.
#. At equal levels, if exactly one of the two threads has its cut-short flag
   set, that thread goes first.
#. Otherwise the group that was second at the previous meeting goes first.

Every meeting records which group was second, and after a core reset the
record says group 0, so group 0 is first at the first meeting decided by the
third rule. Without a meeting the single window is first. A window dropped by
a flush at the D edge takes no part, so there is then no meeting.

The first window keeps its own cut. The second window's cut is 0 when the
first cut is above 0 and either the first window's last taken instruction
ends a group or the second window's instruction 0 begins a group (both
without parity error). Otherwise the second keeps its own cut. To close in one
cycle, D precomputes the second window's result for each possible first cut,
and only a select follows the first choice.

Write-back
----------

At the D edge, each thread t with a window in D is updated as follows:

- Every counter becomes avail - demand(cut).
- The head moves to the head after the cut, and the rows released are added
  to the thread's free-row counter.
- The cut-short flag is set when the cut is shorter than the window, and
  cleared otherwise.

For a thread without a window in D every counter becomes counter + return +
load_adjust.

When the cut is shorter than the window, the read pointer is set to the new
head and the thread's windows in the P, A and C registers are dropped,
including a pick of the same thread registered at this edge. The group then
loses up to three cycles.

Blocked flags
-------------

Each thread has a blocked flag per class. The flag of class c is set at the D
edge when the thread's own cut is 0 (before the rules of First place apply)
and class c fails at k = 1, that is avail(c) - demand(c, 1) < 0. A cut of 0
caused only by the rules of First place sets no flag. A flag is cleared by a
return of count 1 or more in its class for the thread, at the edge at which
that return is added to the counter. When D sets the flag at that same edge,
the flag stays set, because D has already counted the return. The pick skips
a thread with any flag set. STATUS shows the flags per thread.

Credit load
-----------

Writing CREDIT_LOAD with a thread mask starts a credit load. At one core edge,
for each selected thread and class, the limit becomes the value in
INIT_CREDIT, the counter gains (new limit - old limit) as load_adjust in D's
write-back of that edge, and all four blocked flags of the thread are cleared.
The clearing wins over a flag set by D at the same edge. Because the load adds
the difference of the limits, credits still outstanding are neither lost nor
counted twice. A lowered limit can make the counter negative, and the thread
is then refused until enough returns arrive.


Flush
=====

``flush_valid[t]`` is registered at the pins at edge E0. At E1 the flush
acts as follows:

- The head and read pointers of t are set to the current tail, wrap bit
  included, so the buffer is empty.
- The windows of t in P, A, C and D are dropped. The D decision at E1 takes
  nothing from t, charges nothing, sets no blocked flag and leaves the
  cut-short flag of t as it was.
- A fetch write of t accepted at E0 (in F from E0 to E1) is discarded, with
  no macro write and no tail move.
- The free-row counter of t is loaded with 16, or with 15 when a write of t is
  accepted at E1.

A write of t accepted at E1 is kept. A flush and a D decision of t at the same
edge resolve in favour of the flush. Uops of t that D charged before E1 are in
the D or dispatch register and still appear on the port. The pick does not
choose t while its flush register bit is set.


Parity
======

Bit 44 of an instruction is even parity over the encoding and bit 45 even
parity over the predecode. C checks both. An instruction that fails either
check becomes one uop (index 0, last 1) with its encoding as received and
``dispatch_parity_error`` set. It is charged one issue-queue and one
completion-table credit, its predecode bits are treated as zero and it ends
its thread's share like a branch. The check sits in C, because the macro
access and the rotator take most of A.


Resets
======

Each reset pin passes a synchronizer of its own clock, and every flip-flop
then resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. The clock-gate enables include the reset, so gated registers are reset
too. Synchronizer flops of signals from the other domain have no reset. Both
clocks run through every reset, so these flops hold the other domain's state
when their own domain leaves its reset. The holding registers of the APB crossing (address, write
data and write flag on the APB side, read data and error on the core side)
have no reset, so a reset on one side never changes them while the other side
samples them.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Synchronizer
     - Effect of this reset alone
   * - ``core_rst_n``
     - ``ibuf_reset_sync`` on ``core_clk``, 3 flops
     - Empties every buffer and zeroes credits, limits, settings and counters.
       Holds ``fetch_ready`` and ``dispatch_valid`` low. APB accesses end with
       ``apb_pslverr``.
   * - ``apb_rst_n``
     - ``ibuf_reset_sync`` on ``apb_clk``, 2 flops
     - Abandons the APB access in progress. The core keeps running, and the
       reset itself changes no setting or counter.

The core synchronizer's stage 2 (``reset_early``) clears ``fetch_ready``, and
stage 3 (``reset``) resets every other core flop. ``fetch_ready`` therefore
falls one edge before the logic enters reset, and no transfer is accepted at
that edge. A first stage would be too early, because it can be metastable.

Minimum lengths
---------------

Both clocks must run during a reset.

``core_rst_n`` must stay low for at least 36 ``core_clk`` cycles and at least
6 ``apb_clk`` cycles. The core reset must last until the APB side has dropped
any request and the core has seen it low, or the core would take a stale
request as a new access when its reset ends. The steps are these:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bound
   * - The core synchronizer raises ``reset``. All core flops, the
       pipeline included, reset at the next edge.
     - 3 ``core_clk`` edges
   * - The APB side sees the core reset and drops the request at the next
       edge.
     - 4 ``apb_clk`` edges
   * - The core's request synchronizer sees the request low.
     - 3 ``core_clk`` edges

The sum is 6 core cycles and 4 APB cycles, 25.5 ns at the functional
clocks. The pair of bounds covers it at any ratio of the clock periods. When the APB
period is at least three core periods, 6 APB cycles cover 4 APB cycles and 6
core cycles. Otherwise 6 core cycles and 4 APB cycles are less than 18 core
cycles. At the functional clocks the 36 core cycles (32.7 ns) govern. The
1.2 GHz grade has a minimum of its own (section *The 1.2 GHz grade*).

``apb_rst_n`` must stay low for at least 4 ``apb_clk`` cycles. The
synchronizer takes up to 3 edges, and at the next the APB flops reset and
the request drops. The core sees the request low within 3 core edges and
lowers its acknowledge at the next edge. At the functional clocks this fits
well inside the two APB edges for which the synchronizer still holds the APB
side in reset after the pin rises.

Release
-------

After ``core_rst_n`` rises, ``fetch_ready`` rises within 4 core cycles. The
APB side sees the core out of reset at most 3 core cycles and 3 APB cycles
after the rise. An APB access whose access phase begins before that ends with
``apb_pslverr``. After ``apb_rst_n`` rises, the APB side leaves reset within 3
APB cycles.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 909 ps, 833 ps in the 1.2 GHz grade
     - All core registers and the 72 macro clock pins. Enters at the middle
       of the south edge.
   * - ``apb_clk``
     - 5 ns
     - The APB slave. Asynchronous to ``core_clk``.
   * - shift mode
     - 10 ns
     - Both clocks, with ``scan_en`` = 1.

``apb_clk`` may stop while no APB access is in progress, but never during a
reset.

One tree on ``core_clk`` serves the flops, the clock gates and all 72 macro
clock pins, so that the macros sit at the flops' depth and the paths between
them close hold at FF without extra skew. Insertion delay is at most 380 ps
for each sink class (flops, macro clock pins and gated branches), and skew is
at most 60 ps over flops and macro clock pins together.

Clock gates are ``ibuf_clock_gate`` instances of the kit's ICG, with their
test enable on ``scan_en``. They gate both clocks of each macro, because the
macro Liberty charges energy on each clock edge, and they gate the F
register, the pipeline registers by their valid bits, and the settings and
counters.

The APB crossing carries the request, the held address, write flag and write
data into ``core_clk``, and the acknowledge, the held read data and error and
the core's internal reset into ``apb_clk``. The request, the acknowledge and
the core reset pass two-flop synchronizers. The held words are read only
after their qualifying handshake signal, so each path between the clocks is
bounded by a maximum delay of one ``core_clk`` period (909 ps, or 833 ps in
the 1.2 GHz grade) and has no hold check. The reset pins have the same bound
to their synchronizers' first stages. No multicycle path is used.


Test
====

Every flip-flop is a scan flop after synthesis. There are 16 scan chains,
15 on ``core_clk`` (``scan_in[14:0]``, ``scan_out[14:0]``) and one on
``apb_clk`` (``scan_in[15]``, ``scan_out[15]``). The chains are stitched by
location after the first global placement. The core flops are cut into 15
stripes of equal count from west to east, and each chain runs south through
the west half of its stripe and back north through the east half, so that
both its ends lie at the north edge beside the scan ports. The APB chain is
ordered the same way. No chain ends on a synchronizer's first stage, which
can hold a metastable value. The ASAP7 scan flop has only
an inverted output, so a chain may invert. In the RTL ``scan_in`` is unread
and ``scan_out`` is tied to 0.

In shift mode both clocks run at 10 ns and ``scan_en`` is 1, which opens all
clock gates. The flow's constraints leave ``scan_en`` free, so that the shift
paths behind the clock gates are timed and get hold repair. Sign-off's shift
mode sets it to 1.


Floorplan
=========

The die is a rectangle of aspect 2.2 to 1, with the long edges north and
south and a margin of 2.16 um around the core. It is sized from the
synthesized cell area and the macros to 62% utilization. The floorplan check
accepts an aspect within 0.05 of 2.2 and a starting utilization within 2
points of 62%.

Macros
------

The macros form a band along the north edge, group 0 in the west half and
group 1 in the east half. In each group the lane banks stand in lane order,
each bank's even macro above its odd macro. Banks 2p and 2p+1 form a pair
whose signal pins (on the left edge of each macro, on M4) face a shared
channel 10 um wide, so bank 2p is mirrored. The two row-store copies are
stacked at the inner end of the group with their pins towards the centre.
Every macro has a keep-out of 2 um on each side. Soft blockages cover each
lane pair's channel and a 6 um channel beside each row-store stack, so that
the placer leaves the pin channels to the router.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Item
     - Width (um)
   * - lane bank (6.08 um on the 0.054 um site grid)
     - 6.10
   * - lane pair (two banks and a channel)
     - 22.19
   * - group (four pairs and a row store)
     - 97.15
   * - both groups
     - 194.3
   * - centre between the row-store stacks
     - about 33

The lane banks are 33.6 um deep and the row-store stacks 56 um.

Logic
-----

The logic is placed by the timing-driven placer, without fences or regions.
Only the macro keep-outs and the soft blockages over the pin channels steer
it. In the routed layout, the rotators and cracking logic of both groups lie
directly south of the macro band around its centre, next to the row-store
stacks. The packing crossbar lies in the south centre under the dispatch pins,
with the credit logic east of it. The pointers and pick logic of both groups
lie in the west half among the fetch logic and the row table, and the
settings registers and the APB slave at the east end. The README's layout
picture shows the cells shaded by unit.

Pin edges
---------

The fetch, dispatch, credit and flush ports, ``core_clk`` and ``core_rst_n``
are on the south edge, in the decode and rename block's pin order, which is
frozen with the RTL and checked pin for pin on the placed layout.
``core_clk`` is on M7 at the exact middle of the south edge with
``core_rst_n`` beside it, and the other south pins are spread evenly over
each half. The APB and scan ports are on
the north edge, over the centre between the groups. Pins alternate between M5
and M7, and two pins on one layer are never closer than two tracks.

Power grid and layers
---------------------

Signals are routed on M2 to M7, and the clock on M4 to M7. M8 and M9 carry
power alone, and the block's supply pins are on M9.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - row
     - Rails along the cell rows.
   * - M5
     - 0.12
     - 5.4
     - Straps over the logic.
   * - M5
     - 0.504
     - 2.0
     - Straps over the macros, to their M4 supply stripes.
   * - M6
     - 0.288
     - 5.4
     - Straps.
   * - M7
     - 0.288
     - 5.4
     - Straps.
   * - M8, M9
     - 1.6
     - 5.4
     - Mesh. The M9 straps are the supply pins.

Each pitch holds one strap of each net.


Sizes and margins
=================

Area
----

The outline was sized from the synthesized design of release 1.0 and is
held since (``CORE_ROWS`` and ``CORE_SITES`` in the flow's settings). At
READ_WIDTH = 8, synthesis of release 1.0 gave 53,292 cells (9,808 registers)
of 6,844 um2. With the scan
flops swapped in, the cells take 7,494 um2, and with 4,204.9 um2 of macros at
62% starting utilization::

   (7,494 + 4,205) / 0.62 = 18,869 um2

A core of aspect 2.2 would be 203.7 um by 92.6 um. On the site and row grid
the core is 206.3 um by 91.5 um (18,886 um2, 61.9%), and with the 2.16 um
margin the die is 210.7 um by 95.9 um (20,198 um2). The lane banks take a
little over a third of the height and the row-store stacks a little under
two thirds.

Scan, the clock tree, hold buffers and timing repair brought release 1.0 to
63,020 placed cells of 9,070 um2, so the core ended at 70% utilization.
Release 1.1 adds the per-lane read enables, 1,035 more synthesized cells
(54,327 of 6,936 um2), and the flow repairs hold to 15 ps instead of 5. In
the same outline it ends at 65,827 placed cells of 9,286 um2 and 72%
utilization, with 4,431 hold buffers against 2,208.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Cells, 1.0
     - Cell area, 1.0 (um2)
     - Cells, 1.1
     - Cell area, 1.1 (um2)
   * - synthesis
     - 53,292
     - 6,844
     - 54,327
     - 6,936
   * - floorplan, scan flops in
     - 53,292
     - 7,494 (61.9%)
     - 54,327
     - 7,587 (62.4%)
   * - routed and repaired
     - 63,020
     - 9,070 (70.3%)
     - 65,827
     - 9,286 (72.1%)

W moves only about a tenth of the cells. At W = 4 the RTL of the first
sizing synthesized to 48,543 cells against 53,835 at W = 8, 10% fewer (run
record *Sizing and first placement*), because the per-thread
state (row counts, masks, pointers and free-row counters), the credit
counters and the storage control do not depend on W, and the macros do not
change. W only narrows the window registers, the rotators, the cracking logic
and the packing crossbar. W = 8 is used, since a window of eight lets one
group alone fill a dispatch group.

Pin counts
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Interface
     - Pins
     - Edge
   * - fetch
     - 448
     - south
   * - dispatch
     - 808
     - south
   * - credit return
     - 48
     - south
   * - flush
     - 8
     - south
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south
   * - APB (``apb_clk``, ``apb_rst_n`` and bus)
     - 83
     - north
   * - scan
     - 33
     - north

The south edge carries 1,314 pins along about 227 um, an average pitch of
173 nm. With alternating layers, neighbours on one layer stand about 346 nm
apart, 7 tracks of M5 (48 nm) or 5 tracks of M7 (64 nm). The 116 north pins
share about 33 um, 280 nm apart.

Timing budget
-------------

A register-to-register path has 909 - 27 = 882 ps after setup uncertainty,
and about 882 / 1.05 = 840 ps of path delay under the 5% late derate. Port
budgets count from the mean clock arrival at the port registers. The macros
have a typical view only, so their delays carry a 10% derate and their
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Path
     - Budget
     - Contents
   * - fetch pins to F
     - 450 ps
     - (909 - 410 - 27) / 1.05. Input buffer, wire to the register under the
       pin, and the accept logic.
   * - credit and flush pins
     - 364 ps
     - (909 - 500 - 27) / 1.05. Input buffer and wire to the pin register.
   * - dispatch and ``fetch_ready`` registers to pins
     - 492 ps
     - (909 - 365 - 27) / 1.05. Clock to output and wire.
   * - APB pins
     - 2.83 ns
     - (5,000 - 2,000 - 27) / 1.05, in and out.
   * - P
     - 840 ps
     - Pick, window sizing from the masks, read-pointer advance, and the wire
       to the 18 macros of the group, whose address setup is 50 ps (estimate).
       The read-pointer advance is a loop and is built like D.
   * - A
     - 611 ps after the macro
     - Macro access of 240 ps (218 ps in the typical model plus 10%,
       estimate), then the wire from the farthest lane bank and the rotator:
       (882 - 240) / 1.05.
   * - C
     - 840 ps
     - Parity trees, cracking, compaction, and the per-cut demands and
       legality.
   * - D
     - 840 ps
     - For each cut and class, counter plus return plus adjustment minus
       demand, the sign as check, the first choice, the select of the
       precomputed second choice and the write-back. Built in LVT and SLVT
       cells.
   * - X
     - 840 ps
     - Uop selects from the registered decision and the 46-bit PC add.

The macro inputs need 50 ps of hold time (estimate) on about 2,170 pins
(58 per lane macro, 78 per row store), at both corners. Hold buffers are
limited to 7% of cell area, about 630 um2 of the routed cells. This is why
the macro clock pins share the flops' tree and its skew limit, and why the
flops that drive the macros sit close to them.

Macro clock power
-----------------

The macro Liberty charges 1.345 pJ on each rising and each falling edge of
``rclk`` and ``wclk``. An ungated clock pin draws 2 x 1.345 pJ x 1.1 GHz =
2.96 mW, so an ungated macro draws 5.9 mW and the 36 macros 213 mW. With the
gates, an idle block draws none of it. One fetch write of eight instructions
per cycle clocks 8 lane macros and 2 row stores (10 write clocks).

Release 1.0 read all 16 lane macros and both row stores of a group in each
cycle in which the group had an eligible thread, 36 read clocks per cycle
with both groups reading. Release 1.1 clocks only the macros that the window
can use (see Read clocks): with both groups reading, at most 4 lane macros
and 2 row stores per group, 12 read clocks per cycle. At full rate that
saves 24 read clocks, 24 x 2.96 = 71 mW.

The sign-off power run of the ``workload`` test measures less, because a
group reads in only 43.5% of its cycles there, and row r+1 never joins a
window in that run, so row-store copy 1 is never read. The read clock
pulses per cycle below are counted from the run's own activity by
``scripts/read_clocks.py``; the power is the run's ``power`` check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off power run of ``workload``
     - Release 1.0
     - Release 1.1
     - Saving
   * - Read clock pulses per cycle, lane macros
     - 13.91
     - 3.48
     - 10.43
   * - Read clock pulses per cycle, row stores
     - 1.74
     - 0.87
     - 0.87
   * - Liberty power of the 36 macros
     - 64.2 mW
     - 30.7 mW
     - 33.5 mW
   * - Macro power with 1.2 mW per macro added
     - 107.4 mW
     - 73.9 mW
     - 33.5 mW
   * - Block power
     - 121.3 mW
     - 87.6 mW
     - 33.7 mW

The run's saving, 33.5 mW in the macros, agrees with its 11.3 fewer read
clock pulses per cycle at 2.96 mW each (33.4 mW). The write clocks are the
same in both releases (4.35 pulses per cycle). All macro figures rest on the
typical-only SRAM model and are estimates.

In release 1.2 the read clocks are those of release 1.1 while FULL_READ is 0
and those of release 1.0 while it is 1, so the block draws about the power of
release 1.1 or of release 1.0. The figures below are estimates on the
typical-only macro model. The power with FULL_READ at 1 comes from the
sign-off power check on ``workload_full`` (``-D
power_run=+test=workload_full``), the same workload with the bit set.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off power run, release 1.2
     - FULL_READ = 0
     - FULL_READ = 1
   * - Block power
     - 87.6 mW
     - 119.9 mW

IR drop
-------

The static IR drop limit is 2.5% of the supply on each rail. Sign-off computes
power at the typical corner (0.7 V), so the limit is 17.5 mV. Each macro is
counted at 1.2 mW on top of its Liberty power. The grid over the macro band is
sized for the ungated case, 5.9 + 1.2 = 7.1 mW per macro, or about 10 mA per
macro and rail at 0.7 V, and 360 mA per rail over the band.

Each 32x46 macro has 11 supply stripes per net on M4, 1.536 um apart, which
draw its current evenly along its 16.8 um height. Three M5 straps per net,
0.504 um wide, cross every stripe with 264 V4 cuts per net, and the M6 straps
feed the M5 straps every 5.4 um. An M5 strap fed at both ends of a span p
drops I p^2 R / (8 h w), where I / h is the macro current per unit height, R
the M5 sheet resistance of 0.46 ohm per square and w the total M5 width per
net over the macro. With 10 mA, p = 5.4 um and w = 1.51 um the M5 drop is
0.7 mV. Each V4 cut (11.8 ohm) carries about 38 uA and drops 0.45 mV.
Together that is about 1.1 mV of the 17.5 mV, which leaves the rest for the
V5 cuts and the M6 to M9 mesh. The 32x46 macro is the worst case, because the
64x64 macro draws the same current over 28 um. These figures are estimates.

The drop is computed with the supply held ideal along the M9 straps, which
are the block's supply pins. The parent level must feed them along their
length. Fed only at bumps of 16 um on a 50 um grid per net (``make
ir-bumps``), the drop is 1.46% on VDD and 2.74% on VSS in release 1.1,
against 2.17% and 3.96% for release 1.0's layout measured the same way (run
record *Release 1.1*). The lower read clock power does not bring VSS under
the limit, so bumps alone at that pitch do not meet it, and the parent's
share of the drop comes on top of the block's.


Verification
============

The reference model and this specification come before the RTL. The
testbench is self-checking and written from this specification. It runs the
reference model beside the design, compares each dispatch group with it, and
acts as the back end, which returns the credits of each uop after a delay.
A run is selected with ``+test=NAME`` and the random runs take ``+seed=N``.
In release 1.2 ``+test=`` also takes a list of tests, run one after the
other in one simulation with one verdict. Each test of a list starts as a run
of its own, from the same seed, and the first behaves exactly as when run
alone. The sign-off command allows a testbench twelve runs, so release 1.2's
run list keeps the twelve runs of release 1.1 and adds its three tests after
three of them: ``workload_pair,workload_full``, ``random,random_full`` (seed
1) and ``apb,full_read_toggle``. Release 1.5 adds ``count_stop`` after
``reset_apb``, and release 1.6 ``reset_both`` after ``reset_core``, in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it exercises
   * - ``workload``
     - All eight threads with 32 credits in every class and a back end that
       returns credits 4 cycles after dispatch. Over 1,000 cycles it requires
       8 uops in every cycle, prints ``FIGURE dispatch_uops_per_cycle`` and
       gives the activity for power.
   * - ``workload_pair``
     - The same with one thread per group (threads 0 and 1). Prints
       ``FIGURE pair_dispatch_uops_per_cycle``. Then bursts of patterned
       rows, with each group alone and both together, check the uops of
       every cycle against the window sizes. Three bursts of one thread
       have windows that end at ends-group and begins-group instructions.
   * - ``workload_full``
     - The ``workload`` run with FULL_READ at 1. It prints
       ``FIGURE full_read_dispatch_uops_per_cycle`` (8.00) and gives the
       activity for the power with FULL_READ at 1.
   * - ``latency``
     - Rows written into empty buffers of one group while two threads of the
       other group keep it busy, at equal and at unequal levels. Prints the
       worst case as ``FIGURE fetch_to_dispatch_cycles`` (at most 7).
   * - ``random`` (seed 1, seed 2)
     - Mixed code on all threads with random counts, thread order, refused
       offers, flushes and junk in unused slots, first at equal levels with a
       check that every thread keeps dispatching, then at random levels.
       Even seeds also change the levels and reload the credits in
       mid-traffic. The group rules are asserted on every dispatch group, and
       the counters and credit totals are checked at the end.
   * - ``random_full`` (seed 1)
     - The ``random`` run with FULL_READ at 1.
   * - ``full_read_toggle`` (seed 1)
     - Random traffic with about 40 writes of CONTROL at random times,
       read back now and then. Then an APB reset alone must keep CONTROL and
       a core reset must clear it.
   * - ``credits``
     - Credit loads in mid-traffic, lowered limits, a thread starved of one
       class while the others keep full rate, and a back end that checks
       that no queue is ever overfilled.
   * - ``flush``
     - Flushes under full traffic, so that the flushed thread has windows in
       every stage, and writes offered at the flush edge and at the edge
       after it.
   * - ``full``
     - A thread without credits that blocks and fills its buffer with
       back-to-back writes, a full buffer held for many cycles, and flushes
       of a full buffer with writes offered at the flush edge and after it.
   * - ``parity``
     - Errors injected on both parity bits, in single-uop and two-uop
       instructions, with the credit totals checked at the end. It also
       checks the pick order of a group whose threads stand at different
       levels. After a core reset of its own, two threads of equal level, one
       in each group, meet in D several hundred times, every cycle and every
       second cycle, with neither, one or both cut short by parity errors,
       and the first place at each meeting is checked against the rules of
       *First place*, the first meeting after each core reset included.
   * - ``apb``
     - All registers, unmapped offsets, writes to read-only registers, and
       APB writes to counters while they count.
   * - ``reset_core``
     - Core reset alone and with the APB reset, in mid-traffic and in every
       cycle of an APB read and write handshake, at the minimum length, with
       a write offered in every cycle around the reset and an access in the
       first cycle after it.
   * - ``reset_apb``
     - APB reset alone in mid-access at the minimum length, with an access in
       the first cycle after it.
   * - ``count_stop``
     - Both bits of CONTROL from reset and read back. In traffic with parity
       errors, flushes and a thread blocked without credits, COUNT_STOP is
       set and every counter must then hold, across writes of FULL_READ and
       of counters and an APB reset. A restart in traffic is bounded as a
       counter write in traffic, a restart at a quiet port must give exact
       counts, and a core reset while stopped must clear both bits and every
       counter.
   * - ``reset_both``
     - Both resets at their minimum lengths, the APB reset begun from 12 core
       cycles before to 20 after the core reset, with writes of eleven
       registers back to back from the cycle in which ``apb_rst_n`` rises
       until after the core is out of reset. A write whose access phase
       begins while ``core_rst_n`` is low must end with ``apb_pslverr``, one
       that begins 3 core and 3 APB cycles after the core reset must complete,
       and each register must then read 0 after a refused write and the
       written value after a completed one. A write that waits through the
       APB reset counts as begun when the APB side leaves that reset.

The sign-off command (configured in ``signoff/``) checks the testbench on the
RTL and the netlists, mutants and coverage, equivalence, clock-domain
crossings, timing in both modes at SS and FF, the layout, power and IR drop.
The project's own checks cover the rest:

- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
  (the testbench run ``xcheck``)
- insertion delay per sink class, and skew over flops and macro clock pins
- hold slack on every flop-to-macro and macro-to-flop path at SS and FF
- hold-buffer area and SLVT share
- the south pin order against the neighbour's order
- the placed design and the flow's settings against the floorplan and scan
  targets (utilization, keep-outs, pin sides, macro orientation, chains and
  routing layers)

RTL freeze
==========

The RTL is frozen at commit a980031, after the whole sign-off run on its
layout asked for no further RTL change. The south pin order of
``flow/south_pins.txt`` is frozen with it. A later RTL change needs a reason
from a report, a review or a failing test. Commit 10d2212 added assertions
on the macro clocks to the SRAM wrappers, because a mutant that holds a
macro clock gate open survived every run. Synthesis ignores them, and the
netlist is unchanged.

Release 1.1 changes the RTL once more, at commit e1d8b73, for the power
report of release 1.0: 107.4 of its 121.3 mW were in the macros, nearly all
of it read clock. The change is confined to the read enables (section *Read
clocks*) and their two assertions. Addresses, data, the rotator, the
pipeline, the ports and the pin order are unchanged, and the layout keeps the
outline, floorplan and grid of release 1.0.


Release 1.2
===========

Release 1.2 adds the CONTROL register at offset 0x00C with its bit FULL_READ
(section *Read clocks*). The read clocks of release 1.1 follow a rule that is
easy to get wrong, and a fault in it would dispatch stale instructions.
FULL_READ is a fallback to the read clocks of release 1.0. With the bit at 0
the block behaves as release 1.1. Release 1.1 lacks CONTROL, and an access to
0x00C there ends with ``apb_pslverr``. No other offset changes.

The RTL, testbench and reference model of release 1.1 stay locked. The
changes of release 1.2 to all three are one patch (``eco/full_read.patch``),
which the build applies to a copy of the sources. Of the testbench runs of
release 1.1 only ``apb`` changes. It took 0x00C as an unmapped offset and
takes 0x014 in its place.

The layout is a functional ECO on the routed database of release 1.1. It
adds 58 cells. Of these, 53 make the logic: the CONTROL flop and its clock
gate (``u_control_gate``), the word decode, the read-data and error terms,
one AND per group of FULL_READ with the group's copy-0 enable, and 34 ORs,
one on the read enable of each of the 17 wrappers per group (16 lane macros
and row-store copy 1). The other 5 are buffers of the repair. The cells are
placed on sites freed by removing only the 249 fill cells under them, and
the gaps that they leave are filled again with 32 fill cells. The outline,
floorplan, pins, the placement of every cell of release 1.1 and the buffers
of the clock tree stay as released. The new clock gate is connected to the
clock net of ``u_regs.u_priority_gate``, and the new flop joins the
core-clock scan chain of its stripe (chain 4), which grows to 649 flops and
now delivers the complement of what is shifted in. Sign-off checks the
layout against that of release 1.1 and accepts at most 200 added cells
(refill included), removed cells that are fill only, and no moved cell.
The review of the ECO plan is recorded in *Balta-IBUF design review* (rows
ER-1 to ER-5).


The 1.2 GHz grade
=================

Release 1.3 is a speed grade of release 1.2 for the core's faster bin, which
runs ``core_clk`` at 1.2 GHz at SS. Its function is that of release 1.2, the
RTL of release 1.1 with the patch of release 1.2 applied, CONTROL and
FULL_READ included. The outline, the pins and their order, the M9 supply pins
and the entry of ``core_clk`` are those of release 1.2, so the grade replaces
release 1.2 without a change to the core's floorplan or power grid. The block
is synthesized, placed and routed again for the faster clock. Releases 1.1
and 1.2 keep the rules of the sections above and rebuild unchanged from the
same sources.

Clocks and port budgets
-----------------------

``core_clk`` has a period of 833 ps at SS. ``apb_clk`` (5 ns) and the shift
clocks (10 ns) are those of release 1.2. A register-to-register path has
833 - 27 = 806 ps after setup uncertainty, and about 806 / 1.05 = 768 ps of
path delay under the 5% late derate.

Each budget of a ``core_clk`` port is that of releases 1.1 and 1.2 scaled by
833 / 909 and rounded to the picosecond, so it keeps its share of the period.
The blocks on the other side of these ports move to the faster clock with
this block, and the core's timing splits each crossing in the same
proportion at both clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port budget, functional mode
     - Releases 1.1 and 1.2
     - 1.2 GHz grade
     - Share of the period
   * - fetch inputs
     - 410 ps
     - 376 ps
     - 45.1%
   * - ``fetch_ready``
     - 365 ps
     - 335 ps
     - 40.2%
   * - credit and flush inputs
     - 500 ps
     - 458 ps
     - 55.0%
   * - dispatch outputs
     - 365 ps
     - 335 ps
     - 40.2%
   * - APB inputs and outputs
     - 2.0 ns
     - 2.0 ns
     - 40% of ``apb_clk``

The scan ports of the ``core_clk`` chains and ``scan_en`` take the fetch
port's budgets in functional mode (376 ps in, 335 ps out). In shift mode
every port keeps the budgets of releases 1.1 and 1.2 against the 10 ns
clock, and the scan ports keep their 3 ns budgets. The maximum-delay
bounds of the APB crossing, in both directions, and of the reset pins to
their synchronizers' first stages are one core period, 833 ps, in both
modes, still without a hold check.

Power
-----

The sign-off power run of ``workload`` with FULL_READ at 0 must stay at or
below 100 mW, where releases 1.1 and 1.2 are held to 95 mW. The grade's bound
scales the dynamic part of the 95 mW with the clock. Sign-off adds a fixed
1.2 mW to each of the 36 macros, 43.2 mW in all, which does not scale::

   (95 - 43.2) x 1.2 / 1.1 + 43.2 = 99.7 mW

This is rounded to 100 mW. Release 1.2 draws 87.6 mW in the same run, which
scales the same way to 91.6 mW and leaves about 8 mW for the faster cells
that the grade needs. These figures rest on the typical-only SRAM model and
are estimates.

Core reset
----------

The rule of section *Resets*, subsection *Minimum lengths*, does not fit the
grade. At 833 ps, 36 ``core_clk`` cycles take 29.988 ns, 12 ps less than the
30 ns of 6 ``apb_clk`` cycles. The grade's minimum is derived again from the
steps of that subsection, which need 6 core cycles and 4 APB cycles::

   6 x 0.833 + 4 x 5 = 25.0 ns

In the grade, ``core_rst_n`` must stay low for at least 36 ``core_clk``
cycles and at least 5 ``apb_clk`` cycles. The pair covers the steps at any
ratio of the clock periods. When the APB period is at least six core
periods, 5 APB cycles cover 4 APB cycles and 6 core cycles. Otherwise
6 core cycles and 4 APB cycles are less than 30 core cycles. At the grade's
clocks the 36 core cycles (29.99 ns) govern over the 5 APB cycles (25.0 ns)
and last 4.99 ns longer than the steps. The testbench's core reset of 36
cycles is therefore the grade's minimum length.

The minimum of ``apb_rst_n`` (4 ``apb_clk`` cycles) and the release times
of section *Resets* are counted in cycles and hold unchanged. The core drops
its acknowledge within 4 core edges (3.3 ns), well inside the two APB edges
(10 ns) for which the APB side stays in reset after the pin rises.

Every testbench run of the grade uses the 833 ps core clock. The sign-off
command passes it to the testbench as ``+period_ns`` from the grade's design
description (``grade/design.json``), and the four-state and reset runs on
the grade's routed netlist use the same period.

Layout and closure
------------------

The grade starts from the floorplan of releases 1.0 to 1.2, a core of 339
rows of 3,821 sites (18,886 um2). The macro band, the pins, the power grid
and the keep-outs stay, and a macro moves inside the outline only for a
reason that a path report gives. Release 1.2's synthesized cells with the
scan flops swapped in, and the macros, take 11,792 um2, 62.4% of the core at
the start. The floorplan check accepts at most 64%, which leaves
0.64 x 18,886 - 11,792 = 295 um2, about 2,100 cells. ASAP7's R, L and SL cells
of one function share a footprint, so threshold-voltage swaps come before
upsizing. A grade that needs more area is not a drop-in for release 1.2 and
needs its own review.

The following stay as in releases 1.1 and 1.2:

- setup uncertainty 27 ps and hold uncertainty 8 ps
- derates of 5% on cells and nets and 10% on the macros
- insertion delay at most 380 ps per sink class, and skew at most 60 ps
- hold slack at least 10 ps inside the block at SS and FF
- hold buffers under 7% of cell area, and SLVT cells at most 35% of the cells
- static IR drop at most 2.5% per rail
- the outline, the pins, their layers and order, the M9 supply pins and the
  routing layers (signals on M2 to M7, the clock on M4 to M7)

At 833 ps every path class of release 1.2's worst-path table loses about
76 ps of slack. Four classes are then expected to fail by 10 to 20 ps
(estimates): the decision of D into the X selects, the window sizing of P,
the read clock-gate enables with the FULL_READ OR, and the read-pointer loop
of P. The grade is closed first by synthesis for 833 ps, threshold-voltage
choice within the SLVT bound, placement, clock latency within the skew
limit and repair. The loops of D and P already use
LVT and SLVT cells, so logic restructuring is expected as well. An RTL
change must keep every register and its cycle behaviour. It is applied as
one more patch after that of release 1.2 and must be proven equal to
release 1.2's patched RTL by the equivalence checker, with registers matched
by name. Moving a register between stages changes the architecture and is
not part of the grade.

Sign-off
--------

The grade has its own constraints, flow settings, build folder and sign-off
configuration (``signoff/balta_ibuf_1g2.toml``). That configuration
includes the grade's limits (``signoff/balta_ibuf_1g2.limits.toml``) and the
part that every configuration of the block shares
(``signoff/balta_ibuf_block.toml``). It does not include the part of the
1.1 GHz configurations (``signoff/balta_ibuf_common.toml``), because
included files add up and cannot override each other. Every project check
of section *Verification* must also pass on the grade's layout.

Before the grade is built, the release run rebuilds releases 1.1 and 1.2 and
compares their DEF, GDS and netlists, and the synthesis of release 1.2,
with the sums of their release runs (``eco/release_1_1.md5`` and
``eco/release_1_2.md5``). Release 1.2's sums come from a clean rebuild of
its commit, whose DEF sum begins as run record *Release 1.2* gives it. The
review of the grade's plan is recorded in *Balta-IBUF design review* (rows
GR-1 to GR-5).
