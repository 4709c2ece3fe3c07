=============================
Sizing and first placement
=============================

The first synthesis of the whole design at READ_WIDTH = 8 gave 54,438 cells
(9,806 registers, 11,161 um2 with 4,205 um2 of macros), and placement with
scan flops and repair gave 60,512 placed cells. The specification plans about
78,000 placed cells and lets W lie between 4 and 8. The same RTL at W = 4 gave
48,543 synthesized cells against 53,835 at W = 8 (RTL of 09:25, ``make synth
READ_WIDTH=4`` and ``READ_WIDTH=8``), 10% fewer and not the third the plan
expected, because the per-thread state, the counters and the storage control
do not scale with W. W = 8, the top of the range, comes nearest 78,000, so it
stays.

.. list-table::
   :header-rows: 1

   * - W
     - Synthesized cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 48,543
     - 9,286
     - 10,370
   * - 8
     - 53,835
     - 9,814
     - 11,080

The first placement met the target of -45 ps with room: +35.6 ps at SS, ideal
clocks, scan flops and clock gates in, 5% OCV and 27 ps of uncertainty. At
commit 92d941d the placed design reads +32.6 ps. The worst ends per stage at
that commit, from ``build/pnr/2_place_timing.rpt``::

   g_group[*].u_pointers        32.6  g_group[1].u_pointers.read_hot[37]/D     P read-pointer loop
   g_group[*].u_pick            38.4  g_group[1].u_pick.p_end[1]/D             P window sizing
   u_pack                       41.0  u_pack.slot_taken[4]/D                   D decision into X selects
   u_fetch                      47.5  u_fetch.free_rows[4]/D                   F accept and free rows
   g_group[*].u_crack           65.1  g_group[0].u_crack.c_uop[241]/D          C compaction
   u_credit                     76.9  u_credit.counter[131]/D                  D credit loop
   g_group[*].u_rotate         110.7  g_group[1].u_rotate.a_valid/D            A rotator

The P and D loops are the worst paths, as review finding DR-11 expected. Early
versions had the credit-load difference subtracted inside the D loop and the
read row decoded on the P loop, at 31 to 35 cell levels. Registering the
difference a cycle ahead and keeping the read row one-hot moved both loops
from +26 to +33 and +77 ps.

The placement stage stops on an unconstrained endpoint. Its first run found
two, the first stages of the reset synchronizers, because the reset pins had
no input delay for their ``set_max_delay`` to start from. A zero input delay on
each synchronizer's clock mended it.
