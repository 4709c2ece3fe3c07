===========
Release 1.0
===========

Release 1.0 is commit 10d2212. ``make signoff`` ran once on a fresh clone of
it, with no build folder and the specification's locked limits beside the
clone, on 8 threads. It synthesized the RTL, built the layout to GDS, ran
``signoff run signoff/balta_ibuf.toml --release``, the project's own checks,
the hand-off views and their checks. It took 35 minutes and ended::

   PASS  lvs          7 of 7 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 963 s
   PASS  clocks       16 of 16 items passed, 1228 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balta_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   == views against the layout: pass
   == south pins of the final layout: pass
   == south pins of the LEF abstract: pass
   13 passed, 0 failed

The sign-off report of the run holds ``"verdict": "PASS"`` and
``"release": true`` with no check left out. The ``goals`` check judged the
outline goal (die area 20,197.5 um2 against 19,800 to 20,600) beside the
throughput and latency goals. Every figure of the report equals that of the
clean run of commit b0b2319 (run record *Worst paths*), apart from the
simulation time, because the RTL change between them is two assertions that
synthesis ignores and the flow runs on a pinned thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup slack at SS, func and shift
     - +41.5 ps, +152.3 ps (estimate, macro paths included)
   * - hold slack at FF and at SS
     - +6.4 ps, +14.2 ps
   * - cells after synthesis, placed cells
     - 53,292 and 63,020
   * - cell area, die
     - 9,070 um2, 210.72 x 95.85 um (20,198 um2)
   * - power at TT in the ``workload`` run
     - 121.3 mW, 107.4 mW of it in the macros (estimate)
   * - static IR drop, fed over the M9 pins
     - 1.02% (estimate)
   * - DRC and router violations
     - 0 and 0
   * - line and branch coverage
     - 100% and 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20

Own checks
==========

All own steps passed on the same layout, with the sign-off run's extracted
parasitics where they time a path::

   PASS skew_core_ss     37.5 ps over 9796 flops and macro clock pins of core_clk, ... (limit 60)
   PASS latency_ss       worst 254.5 ps at u_storage.g_group[0].g_lane[5].u_bank.u_even.u_macro/wclk over 9880 sinks (limit 380)
   PASS latency_ff       worst 148.7 ps at u_storage.g_group[1].g_lane[2].u_bank.u_even.u_macro/rclk over 9880 sinks (limit 380)
   PASS flop_to_macro_ff   2168 paths into 2168 pins, 0 negative, worst 14.4 ps from u_fetch.write_address[3]$_DFF_P_/QN to ...
   PASS macro_to_flop_ff   984 paths from 1720 pins into 984 flops, 0 negative, worst 179.5 ps from ...
   PASS hold_buffers   2208 buffers, 174.3 of 9070.4 um2 of cell area, 1.92% (limit under 7%), ...
   PASS slvt           10944 of 63020 cells, 17.4% (limit 35%), with RVT 43233 and LVT 8843
   PASS south_order    1314 south pins match flow/south_pins.txt pin for pin
   PASS read           DEF build/pnr/final.def: 1432 pins, outline 210.720 x 95.850 um
   PASS south_order    1314 south pins match flow/south_pins.txt place for place, west to east
   PASS read           LEF build/views/balta_ibuf.lef: 1432 pins, outline 210.720 x 95.850 um
   PASS south_order    1314 south pins match flow/south_pins.txt place for place, west to east

The three exit criteria thus held on one run: sign-off with every target,
the clock report with every sink within limits and no negative hold slack on
the 3,152 flop-to-macro and macro-to-flop paths at SS and FF, and the south
pins against the order file on the placed layout, the final DEF and the LEF
abstract.

The view check read the LEF and the five timing models into a parent of one
instance and timed each port group against the routed block. The functional
model at FF gave::

   group                    timed  setup block     model   diff   hold block     model   diff
   fetch in               440/440        267.1     267.0   -0.2         11.0      10.7   -0.3  PASS
   fetch_ready out            8/8        409.5     409.1   -0.4         73.1      73.3   +0.2  PASS
   credit and flush in      56/56        281.6     281.9   +0.2         12.0      11.7   -0.3  PASS
   dispatch out           808/808        347.7     347.4   -0.3         49.7      50.1   +0.4  PASS
   APB in                   45/45       2630.6    2632.1   +1.5         16.1      13.0   -3.1  PASS
   APB out                  34/34       2808.8    2805.9   -2.9         76.0      78.5   +2.5  PASS
   scan                     32/32        340.3     339.9   -0.5          8.2       8.1   -0.2  PASS
   largest difference at one port: -12.5 ps, hold of apb_paddr[4]

Every group agreed within 3.1 ps in all five models. At single ports the
difference reached 5.3 ps of setup (``apb_pwdata[8]`` at SS) and 12.5 ps of
hold (``apb_paddr[4]`` at FF), the model being the more pessimistic in both.

Not checked
===========

The sign-off command's notes on this run say what its checks left out. LVS
traced the GDS's metal and vias to the cells' pins without extracting
devices, because the kit has no LVS deck, and took the macros as their LEF
pins. The DRC deck ran on 44 of the die's 220 windows. Equivalence was
compared with ``scan_en`` at 0 and without the scan outputs. Power comes from
a run without cell delays, so glitch power is left out. The timing models
were checked against the block, not in the core's own top level.

CI
==

``.ci/run`` ran on another fresh clone of commit 10d2212 with an empty
``HOME`` and ``CI=true``. All 16 steps passed in 11 minutes 55 seconds, the
views check and both south pin checks among them.
