====================
Balta-IBUF interface
====================

Balta-IBUF has four interfaces on ``core_clk``: fetch, dispatch, credit
return and flush. The APB slave runs on ``apb_clk``, which is asynchronous to
``core_clk``. Every output is driven from a flip-flop, except ``scan_out``,
which is tied to 0 until the scan chains are stitched. Every ``core_clk``
input is registered at the pins. The pipeline, the credit rules and the reset
lengths behind these ports are given in *Balta-IBUF specification*.

Release 1.3, the 1.2 GHz grade, has exactly the ports and registers of
release 1.2. Only the core clock, the port budgets and the minimum length of
the core reset differ, and they are given in *Balta-IBUF specification*,
section *The 1.2 GHz grade*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 909 ps (833 ps in the 1.2 GHz grade).
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``fetch_valid``
     - in
     - 1
     - ``core_clk``
     - A write is offered.
   * - ``fetch_ready``
     - out
     - 8
     - ``core_clk``
     - Bit t is high when thread t can accept a write.
   * - ``fetch_thread``
     - in
     - 3
     - ``core_clk``
     - Thread of the offered write.
   * - ``fetch_count``
     - in
     - 4
     - ``core_clk``
     - Number of instructions in the write, 1 to 8.
   * - ``fetch_address``
     - in
     - 48
     - ``core_clk``
     - Fetch address of instruction 0.
   * - ``fetch_tag``
     - in
     - 16
     - ``core_clk``
     - Prediction tag, copied into every uop of the write.
   * - ``fetch_instr``
     - in
     - 368
     - ``core_clk``
     - Eight instructions of 46 bits, instruction k in bits 46k+45 to 46k.
   * - ``dispatch_valid``
     - out
     - 8
     - ``core_clk``
     - Bit j is high when slot j holds a uop.
   * - ``dispatch_uop``
     - out
     - 768
     - ``core_clk``
     - Eight uops of 96 bits, slot j in bits 96j+95 to 96j.
   * - ``dispatch_thread``
     - out
     - 24
     - ``core_clk``
     - Thread of slot j in bits 3j+2 to 3j.
   * - ``dispatch_parity_error``
     - out
     - 8
     - ``core_clk``
     - Bit j is high when the instruction of slot j failed a parity check.
   * - ``credit_issue``
     - in
     - 12
     - ``core_clk``
     - Issue-queue credit returns, two lanes.
   * - ``credit_load``
     - in
     - 12
     - ``core_clk``
     - Load-queue credit returns, two lanes.
   * - ``credit_store``
     - in
     - 12
     - ``core_clk``
     - Store-queue credit returns, two lanes.
   * - ``credit_completion``
     - in
     - 12
     - ``core_clk``
     - Completion-table credit returns, two lanes.
   * - ``flush_valid``
     - in
     - 8
     - ``core_clk``
     - Bit t flushes thread t.
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 5 ns.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB write when high, read when low.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - APB byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - APB write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - APB read data, 0 except in the completing cycle of a read.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - APB ready, high for one cycle when an access completes.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - APB error, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate. Low in
       functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Chains 0 to 14 shift on ``core_clk`` and chain 15
       on ``apb_clk``. Unread in the RTL.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, in the same order. Tied to 0 in the RTL.


Data formats
============

Instruction
-----------

Instruction k of a write is ``fetch_instr[46k+45:46k]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Encoding.
   * - 43:32
     - Predecode.
   * - 44
     - Encoding parity. The encoding is clean when the XOR of bits 44 and
       31:0 is 0.
   * - 45
     - Predecode parity. The predecode is clean when the XOR of bits 45 and
       43:32 is 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Predecode bit
     - Meaning
   * - 0
     - The instruction gives two uops.
   * - 1
     - The instruction takes a load-queue entry.
   * - 2
     - The instruction takes a store-queue entry.
   * - 3
     - Branch. It ends its thread's share of the dispatch group.
   * - 4
     - Begins a group. It must be the first uop of a dispatch group.
   * - 5
     - Ends a group. No uop may follow it in the dispatch group.
   * - 11:6
     - Reserved. Ignored, but covered by parity.

The PC of instruction k is ``fetch_address`` + 4k. The block keeps pc[47:2] =
``fetch_address[47:2]`` + k, modulo 2^46. ``fetch_address[1:0]`` is stored and
never used.

Uop
---

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 95
     - Last. Set on the last uop of an instruction.
   * - 94
     - Index. 0 for the first uop of an instruction, 1 for the second.
   * - 93:78
     - Tag, the ``fetch_tag`` of the write that carried the instruction.
   * - 77:32
     - pc[47:2].
   * - 31:0
     - Encoding.

A clean instruction with predecode bit 0 set gives two uops, index 0 with
last 0 and then index 1 with last 1, with the same encoding, PC and tag. Any
other instruction gives one uop with index 0 and last 1. An instruction that
fails either parity check gives one uop with index 0, last 1 and its encoding
as received, with ``dispatch_parity_error`` set in its slot.

Credit lanes
------------

Each credit port carries one return lane per group. Lane g of the port for
class C is ``credit_C[6g+5:6g]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of the lane
     - Field
   * - 5:2
     - Count, the number of credits returned (0 to 15).
   * - 1:0
     - Thread in group. The credits belong to thread 2 x (thread in group) + g.

Credit charges
--------------

Every uop that appears on the dispatch port has been charged to its thread.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Charge
   * - issue queue
     - 1 for every uop.
   * - load queue
     - 1 for a single-uop clean instruction with the load bit, or for uop 0
       of a two-uop clean instruction with the load bit.
   * - store queue
     - 1 for a single-uop clean instruction with the store bit, or for uop 1
       of a two-uop clean instruction with the store bit.
   * - completion table
     - 1 for every instruction, charged with its last uop.

An instruction with a parity error is charged 1 issue-queue and 1
completion-table credit. The back end returns exactly the credits of every
uop that appeared on the port, including uops that it discards after a flush.


Transfers
=========

Fetch
-----

A write is transferred at a rising edge of ``core_clk`` at which
``fetch_valid`` and ``fetch_ready[fetch_thread]`` are both high. An offer that
is not accepted has no effect, and the fetch unit may change or withdraw it.
The write fills the thread's next row with instructions 0 to n-1, where n is
the count. Slots at or above n are ignored. A ``fetch_count`` of 0 acts as 1,
and 9 to 15 act as 8.

A row stays occupied until D has taken its last instruction. Each thread has
16 rows. ``fetch_ready[t]`` is a register loaded at every edge with "the
thread's free-row count after this edge is not zero", where the count falls
by one at each accepted write of t and rises by the rows that D releases at
that edge. A write accepted at an edge is therefore counted at once, and the
fetch unit never overfills a buffer by following ``fetch_ready``.

Dispatch
--------

The dispatch port carries one dispatch group in every cycle and has no ready
signal. Valid slots are contiguous from slot 0. The first thread's uops come
first, then the second thread's, each in program order. In an invalid slot
the uop, thread and parity-error bits are all 0. The uops of one thread
appear in program order across groups, and the two uops of an instruction
are always in the same group.

Credit return
-------------

In each cycle each lane of each class may return up to 15 credits for one
thread of its group. A return is registered at the pins and is added to the
thread's counter one cycle later, in the same write-back as that cycle's
charges. A count of 0 returns nothing. The back end must never return more
credits than are outstanding for a thread and class.

Flush
-----

``flush_valid[t]`` high at an edge (the flush edge) flushes thread t. Any
number of threads may flush at one edge. Uops of t that D charged at or
before the flush edge still appear on the port, in the two cycles that follow
the flush edge. Every other instruction of t accepted at or before the flush
edge is discarded, and a write of t accepted at the next edge is kept. A
flush changes no credit counter, limit or blocked flag.

APB
---

The slave follows the APB protocol with wait states. ``apb_pready`` is low
from the first cycle of the access phase until the access completes, and is
then high for one cycle together with ``apb_pslverr`` and, for a read,
``apb_prdata``. Each access crosses into ``core_clk`` by a four-phase
request and acknowledge handshake and is performed there once. At the
functional clocks an isolated access takes 5 ``apb_clk`` cycles, the setup
cycle and 4 access-phase cycles with ``apb_pready`` high in the last. An
access that follows another at once takes 6, because the previous
acknowledge must first be seen low. A synchronizer that resolves late can add
a cycle. An access that ends with ``apb_pslverr`` because the APB side sees the
core in reset takes 3 cycles, and the count of an access that follows it at
once is free.

An access ends with ``apb_pslverr`` high and has no effect when its offset is
not in the register map, when it writes STATUS or CREDIT_LIMIT, or when the
APB side sees the core in reset. Its read data is then 0.


Registers
=========

``apb_paddr[11:2]`` selects a 32-bit register and ``apb_paddr[1:0]`` is
ignored. Every register is 0 after a core reset. An APB reset alone changes
none of them. Thread t is 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - PRIORITY
     - RW
     - Bits 2t+1 to 2t hold the level of thread t (0 to 3, 3 highest). Bits
       31:16 read 0 and ignore writes.
   * - 0x004
     - CREDIT_LOAD
     - W
     - A write starts a credit load of the threads selected by bits 7:0.
       Bits 31:8 are ignored. A read returns 0 without error.
   * - 0x008
     - STATUS
     - R
     - Bit t is high when any blocked flag of thread t is set. Bits 31:8
       read 0.
   * - 0x00C
     - CONTROL
     - RW
     - Bit 0 (FULL_READ) makes every read of a group with an eligible thread
       clock all 16 lane macros and both row-store copies, as in release
       1.0 (*Balta-IBUF specification*, section *Read clocks*). The ports,
       counters and STATUS are the same for either value. Bit 1
       (COUNT_STOP, release 1.5) holds every counter while it is 1. Bits
       31:2 read 0 and ignore writes.
   * - 0x020 + 4t
     - INIT_CREDIT[t]
     - RW
     - Initial credits of thread t, with issue in bits 7:0, load in 15:8,
       store in 23:16 and completion in 31:24. Used only by a credit load.
   * - 0x040 + 4t
     - CREDIT_LIMIT[t]
     - R
     - The limits in force for thread t, in the layout of INIT_CREDIT.
   * - 0x100 + 0x20t
     - INSTR_COUNT[t]
     - RW
     - Instructions of t on the dispatch port (uops with last = 1).
   * - 0x104 + 0x20t
     - UOP_COUNT[t]
     - RW
     - Uops of t on the dispatch port.
   * - 0x108 + 0x20t
     - STALL_COUNT[t]
     - RW
     - Core cycles in which a blocked flag of t is set.
   * - 0x10C + 0x20t
     - FLUSH_COUNT[t]
     - RW
     - Flushes of t. A flush is an event of the cycle that begins at the edge
       at which ``flush_valid[t]`` is sampled high.
   * - 0x110 + 0x20t
     - PARITY_COUNT[t]
     - RW
     - Uops of t on the dispatch port with ``dispatch_parity_error`` set.

Release 1.1 has no CONTROL register. Offset 0x00C is unmapped there, and an
access to it ends with ``apb_pslverr``. No other offset differs. In releases
1.2 to 1.4 bit 1 of CONTROL reads 0 and ignores writes.

The counters are 32 bits wide and wrap at 2^32. Each counter adds, at the
edge that ends a cycle, the events of that cycle, counted on the values that
the dispatch port carries in it. A write to a counter loads the written
value.

A counter adds the events of a cycle only when COUNT_STOP is 0 in that
cycle. While it is 1 every counter holds, a write to a counter still loads
the written value, which then holds, and a core reset still clears it.

A write to PRIORITY or CONTROL takes effect at the core edge at which the
access is performed. Picks and first-place decisions after that edge use the
new levels, and macro reads after it follow the new FULL_READ. The cycle that
begins at that edge is the first whose events follow the new COUNT_STOP. A
read returns the value at the core edge at which it is performed. Where that
edge falls in the core's traffic is not fixed.

A credit load takes effect at one core edge after the CREDIT_LOAD write is
performed and before the APB side completes it, so a read of CREDIT_LIMIT
that starts after the write has completed returns the new limits. After a
core reset every limit is 0 and every window is refused, so the credits must
be loaded before fetch traffic starts, or the threads stay blocked until
then.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - While the core is in reset
     - While the APB side is in reset
   * - ``fetch_ready``
     - Held at 0 from one edge before the core logic enters reset.
     - Unaffected.
   * - dispatch ports
     - Held at 0.
     - Unaffected.
   * - credit and flush ports
     - Ignored up to and including the edge at which ``fetch_ready`` rises.
     - Unaffected.
   * - APB
     - Accesses end with ``apb_pslverr`` and have no effect.
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0, and an
       access waits.


Requests that meet
==================

The table gives the outcome wherever two requests meet on one thread,
counter, flag or register, or says that the order is free. An edge is a
rising edge of the clock of the port concerned.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Flush of t and a write of t accepted at the same edge.
     - The write is discarded. The free-row count of t becomes 16 and
       ``fetch_ready[t]`` is high after the next edge.
   * - Flush of t at one edge and a write of t accepted at the next.
     - The write is kept and is the only row of t. The free-row count becomes
       15.
   * - Flush of t at one edge and a write of t accepted at the edge before.
     - The write is discarded with the rest of the buffer.
   * - Flush of t at two consecutive edges.
     - Both act. A write of t accepted at the second edge is discarded, and
       FLUSH_COUNT[t] counts 2.
   * - Write accepted into the last free row of t.
     - ``fetch_ready[t]`` is low from that edge until D releases a row of t
       or t is flushed. If D releases a row of t at the same edge, it stays
       high.
   * - A full buffer of t (16 rows).
     - ``fetch_ready[t]`` stays low. Reads and dispatch continue, and the
       buffer never reads as empty.
   * - ``fetch_count`` of 0.
     - Acts as 1. Instruction 0 is written and dispatched.
   * - ``fetch_count`` of 9 to 15.
     - Acts as 8.
   * - Credit return and a charge of one counter in the same cycle.
     - Both apply. The return registered in the previous cycle counts for
       the check, and the counter becomes counter + return - charge.
   * - Credit load in mid-traffic.
     - At one core edge the limit becomes INIT_CREDIT and the counter gains
       the new limit minus the old one, together with that edge's returns and
       charges. The D decision at that edge already uses the new credits.
       Outstanding credits stay counted.
   * - Credit load that lowers a limit.
     - The counter falls by the difference and may become negative. The
       thread's windows are refused, and set blocked flags, until returns
       raise the counter to the demand.
   * - Credit load of t and a D decision of t that would set a blocked flag,
       at the same edge.
     - All four flags of t are clear after the edge.
   * - Credit return that would clear a blocked flag, added at the edge at
       which D sets the same flag.
     - The flag is set, because D has counted the return.
   * - Credit load with a mask of 0, or a write of INIT_CREDIT alone.
     - No limit or counter changes.
   * - Flush of t and a D decision of t at the same edge.
     - The flush wins. D takes nothing from t, charges nothing and sets no
       flag.
   * - Parity error in a two-uop instruction.
     - One uop with index 0, last 1 and ``dispatch_parity_error`` set,
       charged 1 issue-queue and 1 completion-table credit. It ends its
       thread's share. The load and store bits are not charged.
   * - Two threads of equal level meet in D, both cut short, or neither.
     - The group that was second at the previous meeting goes first.
   * - Two threads of equal level meet in D and exactly one was cut short.
     - The thread that was cut short goes first.
   * - APB write to a counter and an increment of it at the same edge.
     - The counter holds the written value. The increment is lost.
   * - APB write to PRIORITY, CONTROL or INIT_CREDIT during traffic.
     - Takes effect at the edge at which it is performed. Which traffic cycle
       that is, is free.
   * - APB access whose access phase is under way when the core reset
       begins.
     - If the APB side sees the acknowledge before the core reset, the access
       completes normally. Otherwise it ends with ``apb_pslverr``. Which one
       happens is free. A write leaves no effect after the reset, and a read
       that completes returns the value read before it.
   * - APB access during a core reset.
     - Ends with ``apb_pslverr``, prdata 0 and no effect.
   * - APB access whose access phase begins at the first ``apb_clk`` edge
       after ``core_rst_n`` rises.
     - Ends with ``apb_pslverr``.
   * - APB access whose access phase begins later, within 3 core cycles and
       3 APB cycles of the rise.
     - Ends with ``apb_pslverr`` or completes normally. Which one is free.
   * - Write offered while the core is in reset or just after.
     - Not accepted while ``fetch_ready`` is low. ``fetch_ready`` rises
       within 4 core cycles after ``core_rst_n`` rises.
   * - Credit returns for uops dispatched before a core reset.
     - Must not be sent after the reset, which zeroes every counter and
       limit. Returns sampled during the reset are ignored.
   * - Core reset and APB reset together.
     - Accesses are not served until the APB side leaves its reset, and then
       end with ``apb_pslverr`` until the APB side sees the core out of
       reset. An access that waits through the APB reset is treated as if its
       access phase began at the edge at which the APB side leaves its reset.
   * - APB access during an APB reset.
     - Is not served. ``apb_pready`` stays low.
   * - APB access in the first cycle after ``apb_rst_n`` rises.
     - Waits until the APB side leaves reset (at most 3 APB cycles after the
       rise) and then completes normally.
   * - APB reset during an access.
     - The access is abandoned and does not complete. A write takes effect
       if the core had seen the request, and otherwise not. Which one
       happens is free.
