===========
Release 1.1
===========

Release 1.1 is commit 4bb07d6. It changes the macros' read enables, so that
each read clocks only the macros that the window can use (specification,
section *Read clocks*), and repairs hold to 15 ps. ``make signoff`` ran once
on a fresh clone of it, with no build folder and the specification's locked
limits beside the clone, on 8 threads. It synthesized the RTL, built the
layout to GDS, ran ``signoff run signoff/balta_ibuf.toml --release``, the
project's own checks, the hand-off views and their checks. It took 37
minutes and ended::

   PASS  slack        36 of 36 items passed, 376 s
   PASS  power        4 of 4 items passed, 686 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  drc          3 of 3 items passed, 815 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  clocks       16 of 16 items passed, 1258 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 100 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balta_ibuf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   == views against the layout: pass
   == south pins of the final layout: pass
   == south pins of the LEF abstract: pass
   13 passed, 0 failed

The sign-off report holds ``"verdict": "PASS"`` and ``"release": true``
with no check left out. The ``goals`` check judged the power goal of this
release (``power_mw`` 87.577 against at most 95) beside the throughput,
latency and outline goals. The ``faults`` check planted the two patches that
``signoff/balta_ibuf.toml`` lists and saw the bench catch both: the PR-1
rule of design review (``a_lane_reads`` fired in ``workload``) and the read
clock gate held open by its test enable (the wrapper assertion fired). The
``record`` check found every figure within 2% of ``runs/signoff.csv``, which
a ``signoff run --record`` on the same layout wrote before the release
commit. The release run rebuilt that layout byte for byte (the same DEF, GDS
and synthesized netlist), and its report equals that run's in every figure
but the simulation time.

Release 1.0 against 1.1
=======================

Release 1.0's figures are those of its release run (commit 10d2212, run
record *Release 1.0*). Read clock pulses are counted by
``scripts/read_clocks.py`` from each run's own power activity, and the bump
drop by ``make ir-bumps`` on each release's layout. Power and every macro
figure rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power at TT in the ``workload`` run
     - 121.3 mW
     - 87.6 mW
   * - of it in the 36 macros (with 1.2 mW each added)
     - 107.4 mW
     - 73.9 mW
   * - read clock pulses per cycle, lane macros and row stores
     - 15.65 (13.91 and 1.74)
     - 4.35 (3.48 and 0.87)
   * - write clock pulses per cycle
     - 4.35
     - 4.35
   * - setup slack, func at SS and at FF
     - +41.5 ps, +267.3 ps
     - +45.9 ps, +242.5 ps
   * - hold slack, func at SS and at FF
     - +14.2 ps, +6.4 ps
     - +37.1 ps, +15.2 ps
   * - setup slack, shift at SS
     - +152.3 ps
     - +139.5 ps
   * - cells after synthesis, placed cells
     - 53,292 and 63,020
     - 54,327 and 65,827
   * - cell area, utilization of the same core
     - 9,070 um2, 70.3%
     - 9,286 um2, 72.1%
   * - hold buffers
     - 2,208, 1.92% of cell area
     - 4,431, 3.82% of cell area
   * - SLVT share
     - 17.4%
     - 13.8%
   * - IR drop fed over the M9 pins, VDD and VSS
     - 0.68%, 1.02%
     - 0.47%, 0.69%
   * - IR drop fed at 16 um bumps on a 50 um grid, VDD and VSS
     - 2.17%, 3.96%
     - 1.46%, 2.74%
   * - worst flop-to-macro hold at FF
     - +14.4 ps
     - +17.9 ps
   * - clock insertion, worst at SS; skew at SS
     - 254.5 ps; 37.5 ps
     - 261.9 ps; 31.8 ps
   * - throughput and latency
     - 8.00 uops per cycle, 6 cycles
     - 8.00 uops per cycle, 6 cycles
   * - coverage, mutants caught
     - 100% and 100%, 28 of 30 and 20 of 20
     - 100% and 100%, 28 of 30 and 20 of 20

The block saves 33.7 mW, 33.5 mW of it in the macros, which agrees with its
11.3 fewer read clock pulses per cycle at 2.96 mW each (33.4 mW). Row r+1
never joins a window in the ``workload`` run, so row-store copy 1 is never
read there, and each group reads in 43.5% of the cycles.

The bump-fed drop of 1.0 was measured once more with ``make ir-bumps`` on
that release's layout, with the same feed points as 1.1: 3.96% on VSS, where
the run record *Clean sign-off* gave 3.99% with feed points that were not
kept. The bump-fed VSS drop of 1.1, 2.74%, stays over the 2.5% limit, at the
same westmost lane macro (``u_storage.g_group[0].g_lane[0].u_bank.u_even``)::

   fail drop/VSS: 2.7351 % (at most 2.5), 19.1 mV at u_storage.g_group[0].g_lane[0].u_bank.u_even.u_macro (5.2, 85.704)

Own checks
==========

All own steps passed on the same layout, with the sign-off run's extracted
parasitics where they time a path::

   PASS skew_core_ss     31.8 ps over 9796 flops and macro clock pins of core_clk, ... (limit 60)
   PASS latency_ss       worst 261.9 ps at u_storage.g_group[0].g_lane[6].u_bank.u_even.u_macro/wclk over 9880 sinks (limit 380)
   PASS latency_ff       worst 159.1 ps at u_storage.g_group[0].g_lane[1].u_bank.u_even.u_macro/wclk over 9880 sinks (limit 380)
   PASS flop_to_macro_ff   2168 paths into 2168 pins, 0 negative, worst 17.9 ps from u_fetch.write_address[12]$_DFF_P_/QN to ...
   PASS macro_to_flop_ff   984 paths from 1720 pins into 984 flops, 0 negative, worst 177.0 ps from ...
   PASS hold_buffers   4431 buffers, 355.0 of 9285.9 um2 of cell area, 3.82% (limit under 7%), BUFx2 3336, BUFx4 1095
   PASS slvt           9062 of 65827 cells, 13.8% (limit 35%), with RVT 46090 and LVT 10675
   PASS south_order    1314 south pins match flow/south_pins.txt pin for pin
   PASS read           DEF build/pnr/final.def: 1432 pins, outline 210.720 x 95.850 um
   PASS south_order    1314 south pins match flow/south_pins.txt place for place, west to east
   PASS read           LEF build/views/balta_ibuf.lef: 1432 pins, outline 210.720 x 95.850 um
   PASS south_order    1314 south pins match flow/south_pins.txt place for place, west to east

The three exit criteria thus held on one run: sign-off with every target and
goal, the clock report with every sink within limits and no negative hold
slack on the 3,152 flop-to-macro and macro-to-flop paths at SS and FF, and
the south pins against the order file on the placed layout, the final DEF
and the LEF abstract.

The view check read the LEF and the five timing models into a parent of one
instance and timed each port group against the routed block. The functional
model at FF gave::

   group                    timed  setup block     model   diff   hold block     model   diff
   fetch in               440/440        242.2     242.1   -0.1         28.2      28.1   -0.1  PASS
   fetch_ready out            8/8        415.3     415.0   -0.3         76.2      76.4   +0.1  PASS
   credit and flush in      56/56        264.9     265.0   +0.2         26.2      26.0   -0.2  PASS
   dispatch out           808/808        354.2     354.1   -0.2         49.6      49.9   +0.3  PASS
   APB in                   45/45       2669.3    2671.5   +2.1         29.8      27.2   -2.5  PASS
   APB out                  34/34       2816.2    2813.3   -2.8         75.3      77.5   +2.2  PASS
   scan                     32/32        355.9     356.0   +0.1         19.0      18.8   -0.2  PASS
   largest difference at one port: -2.9 ps, setup of apb_prdata[20]

Every group agreed within 2.8 ps in all five models, and no single port
differed by more than 2.9 ps (setup of ``apb_prdata[20]``). On a development
build of this layout, before the models were written with gate inputs timed
one at a time, the APB in group differed by 9.1 ps of hold at FF and the
check failed; the tools commit 5a332e2 gives the cause.

Not checked
===========

The sign-off command's notes on this run say what its checks left out. LVS
traced the GDS's metal and vias to the cells' pins without extracting
devices, because the kit has no LVS deck, and took the macros as their LEF
pins. The DRC deck ran on 44 of the die's 220 windows. Equivalence was
compared with ``scan_en`` at 0 and without the scan outputs. Power comes from
a run without cell delays, so glitch power is left out. The timing models
were checked against the block, not in the core's own top level. Two mutants
survive as in 1.0: the read clock gate's test enable held high (caught by
the wrapper assertions and by the ``faults`` check, but the ``mutants`` check
simulates without assertions) and a window-sizing constant proved equal
(test record *Proof of the window-sizing mutant*).

CI
==

``.ci/run`` ran on another fresh clone of commit 4bb07d6 with an empty
``HOME`` and ``CI=true``. All 16 steps passed in 12 minutes, the views
check, both south pin checks and the sign-off ``faults`` check among them.
