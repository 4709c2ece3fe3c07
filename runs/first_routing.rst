=============
First routing
=============

The clock tree, routing, ECO and finishing stages were first run on the
placement of 08:43. Three faults showed and were mended.

Global routing with the platform's flat capacity adjustment of 0.25 left 84
tracks over capacity on 82 edges of M4 and M6. An adjustment of 0.2 on M2 and
M3, 0.15 on M4 and M5 and 0.1 on M6 and M7 gave no overflow, and detailed
routing took 25 s instead of 11.

Detailed routing left six metal spacing violations on M1 to M3, all between
the group 1 row store copy 1 and lane bank 0, whose edges stood 10 nm apart::

   violation type: Metal Spacing
     srcs: inst:u_storage.g_group\[1\].g_copy\[1\].u_row_store.u_macro inst:u_storage.g_group\[1\].g_lane\[0\].u_bank.u_odd.u_macro
     bbox = (131.5880, 62.6400) - (131.5980, 74.0400) on Layer M1

The floorplan now keeps the row stores 1 um clear of the lane banks
(``ROW_STORE_GAP``), and routing has had no violation since.

A partial sign-off run on that layout (placement, grid, macros, routing,
slack, clocks and electrical) passed all but one check::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 483 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.032805 hold_slack_ns=0.001788

Placement now buffers every port, and the ECO stage repairs hold when FF hold
falls under 5 ps, since the sign-off extraction read 1.8 ps where the flow read
2.1 ps on the row store write data.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL of 09:20)
     - After (commit 92d941d)
   * - Setup at SS
     - +22.9 ps
     - +33.4 ps
   * - Hold at SS / FF
     - +23.4 / +2.1 ps
     - +14.3 / +6.7 ps
   * - Hold buffers, share of cell area
     - 3,113, 2.81%
     - 2,208, 1.92%
   * - SLVT share
     - 12.3%
     - 17.4%
   * - Skew, flops and macro clock pins, SS
     - 27.1 ps
     - 32.9 ps
   * - Router violations
     - 0
     - 0

The stage run times at commit 92d941d were 24 s for the clock tree, 34 s for
routing, 3 s for the ECO stage and 6 s to finish. Power, IR drop, DRC and LVS
on the GDS were not run before this record was written.
