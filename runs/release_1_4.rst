===========
Release 1.4
===========

Release 1.4 is the production base of the 1.2 GHz grade, commit b0f1536. It
has release 1.3's sources, constraints, outline, pins, pin order, supply pins
and core clock entry, and is laid out again with 48 clusters of spare cells
for changes by metal alone (*Balta-IBUF spare cells*). ``make signoff`` ran
once on a fresh clone of that commit, with no build folder and the
specification's locked limits beside the clone, on 8 threads. It built
release 1.4 and signed it off with ``--release`` while it rebuilt releases
1.1, 1.2 and 1.3 and compared each with the sums of its release run, then
ran the project's own checks and the spare checks on release 1.4's layout,
and wrote and checked its views. It took 90 minutes and ended::

   == release 1.4 layout to GDS: pass
   == release 1.1 database as released: pass
   == release 1.2 database as released: pass
   == release 1.3 database as released: pass
   PASS  slack        36 of 36 items passed, 851 s
   PASS  power        4 of 4 items passed, 2573 s
   PASS  ir           2 of 2 items passed, 2651 s
   PASS  mutants      2 of 2 items passed, 2636 s
   PASS  faults       3 of 3 items passed, 858 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS balta_ibuf_1g2_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == sign-off of release 1.4: pass
   ...
   == spare clusters, ties, clocks, chains and reach: pass
   == a missing cluster and a spare input on a signal stop that check: pass
   == committed spare list equal to the layout's: pass
   == release 1.2's change against the spare list: pass
   == slack of each class against one spare gate, as documented: pass
   ...
   == LEF pins equal to release 1.2's: pass
   == south pins of the LEF abstract: pass
   30 passed, 0 failed, 0 listed open

The sign-off report holds ``"verdict": "PASS"`` and ``"release": true`` with
no check left out. Its ``record`` check compared every figure with the rows
of ``runs/signoff.csv`` that a ``signoff run
signoff/balta_ibuf_1g2_spare.toml --record`` on a development build of the
same layout wrote (commit aa5a1cf). The release run rebuilt that layout
byte for byte: release 1.4's DEF, GDS, netlist and synthesis have the sums
of ``grade/release_1_4.md5`` (DEF eef5a70d...), and its synthesis has the
sum of release 1.3's, since the sources and constraints are the same.

The spare array
===============

The 48 clusters (650 cells, 79.9 um2) are created and fixed at the
floorplan stage by ``flow/spares.tcl``, after the swap to scan flops and
before global placement, on free sites found by the script itself. The 32
full clusters stand on an 8 by 4 grid south of the macro band, each centre
within 0.1 um of its grid point; two full clusters with ``apb_clk`` flops
stand in the APB area between the row-store pairs; a gate cluster stands in
the middle of each of the eight lane pin channels and of both row-store
channels. The four clusters of the tightest classes stand at the mean place
of their classes' end registers in a first global placement that is then
thrown away. The first try of that placement, run on the floorplan without
those clusters, put them 35 to 47 um from where the real placement later put
the D credit loop and the P read-pointer loop, because placement follows
whether the clusters exist. With the clusters present at a provisional
place during the thrown-away placement, they land 0.5 to 9.1 um from the
mean place of the end registers in the final layout.

The spare check on the final DEF and netlist (``make check-spares``)::

   s13     full  core_clk   15/15  27/27  12/12   144.04   22.83  10.534 10.535   PASS
   c3      gate  -          10/10  15/15    9/9    67.13   76.52  -               PASS
   south      buf              790188      48     22.30       79.52 59.27  PASS
   south      sdfh core_clk    790188      64     21.55      105.33 59.27  PASS
   apb        sdfh apb_clk      15124       4     11.93      102.30 75.47  PASS
   PASS clusters 48 of 48: 32 s, 2 a, 8 c, 2 r, 4 t; 650 spare cells, 9877 flops on 16 chains

Every kind reaches every site south of the band within 22.3 um, the gate
kinds every site of the lane channels within 18.7 um, and the ``apb_clk``
flops the APB area within 11.9 um. The check failed on a copy without
cluster ``s13`` and on a copy with one NAND2 input on a signal net (test
record *Spare check bad inputs*). The replay of release 1.2's change found a
NOR2 or NAND2 and an INV within 25 um of all 36 sites, the worst at 18.6 um
(``eco_read_enable_or_g1_lane5_even``).

Closing the base
================

The base was closed class by class with the grade's synthesis, constraints
and flow, and three changes of its own:

* First layout, clusters of the tightest classes at places from a
  thrown-away placement without them: SS setup +9.1 ps and FF hold
  +16.3 ps at the flow's timer, and every sign-off check that ran before
  the run was stopped passed. Two of the four clusters stood 35 to 47 um
  from their classes, so their placement was changed as described above.
* Second layout, those clusters beside their classes: setup repair on the
  routed base stopped at -5.6 ps on the P read-pointer loop
  (``u_regs.credit_load`` to ``read_hot[24]``), reporting that further
  sizing was not worth its area at the default price with 29% of the core
  free. Release 1.4's settings price 1% of the period at 10% of cell area
  in every repair stage, which gave +17.9 ps at the flow's timer and
  +26.1 ps at sign-off, with SLVT at 26.0% of cells (23.6% in release 1.3).
* The sign-off ``electrical`` check then failed on one pin: a BUFx2 that
  hold repair in the engineering change stage had put in front of a
  row-store write data net to all four row stores, 344.5 ps of slew against
  320. The stage now ends with a slew and capacitance repair in release 1.4
  only, which resized that buffer, and the next sign-off passed every check.

Releases 1.1 to 1.3 read none of these settings, and rebuild equal to their
sums in the release run.

Release 1.3 against 1.4
=======================

The figures of release 1.4 come from the sign-off run with ``--record`` on
the development build, which the release run rebuilt byte for byte, and
from the own checks of the release run; those of release 1.3 from its
release run. The figures with FULL_READ at 1 come from the sign-off power
and ``ir`` checks on the bench's ``workload_full`` test on the same layouts
(``-D power_run=+test=workload_full``). Power and every macro figure rest on
the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack at SS in ps: D decision, P window sizing, read clock-gate enables, P read-pointer loop
     - +25.5, +33.5, +50.5, +29.4
     - +31.8, +53.4, +51.8, +42.9
   * - setup slack at SS in ps: fetch in, F accept, flop to macro, D credit loop, C compaction
     - +68.4, +15.4, +52.1, +48.8, +46.9
     - +37.7, +28.1, +59.9, +62.3, +26.1
   * - setup slack, func at SS and FF
     - +15.4 ps, +229.3 ps
     - +26.1 ps, +214.6 ps
   * - setup slack, shift at SS
     - +106.8 ps
     - +74.6 ps
   * - hold slack at FF and at SS
     - +15.2 ps, +34.6 ps
     - +15.3 ps, +35.8 ps
   * - power at TT, ``workload``, FULL_READ at 0
     - 89.9 mW (74.9 mW in the macros)
     - 90.5 mW (75.0 mW)
   * - power at TT, ``workload_full``, FULL_READ at 1
     - 123.3 mW (108.3 mW)
     - 124.0 mW (108.4 mW)
   * - cells after synthesis, placed cells
     - 56,441, 70,313
     - 56,441, 74,153 with 650 spares
   * - starting utilization in the held core
     - 63.4%
     - 63.8% with the spares' 79.9 um2
   * - hold buffers
     - 5,167, 4.28% of cell area
     - 5,890, 4.60%
   * - SLVT share
     - 23.6%
     - 26.0%
   * - insertion delay, latest sink, SS and FF
     - 261.3 ps, 159.0 ps
     - 257.4 ps, 157.5 ps
   * - spare flops' clock latency, SS and FF
     - none
     - 233.6 to 252.6 ps, 138.5 to 151.9 ps
   * - skew over flops, spare flops and macro clock pins, SS and FF
     - 34.9 ps, 31.2 ps
     - 26.4 ps, 23.3 ps
   * - worst hold on macro paths, FF
     - +16.8 ps
     - +19.9 ps
   * - IR drop fed over the M9 pins, VSS and VDD, FULL_READ at 0
     - 0.70%, 0.46%
     - 0.70%, 0.50%
   * - IR drop fed over the M9 pins, VSS and VDD, FULL_READ at 1
     - 1.03%, 0.68%
     - 1.03%, 0.68%
   * - IR drop fed at bumps (``make ir-bumps``), VSS and VDD, FULL_READ at 0
     - 2.78%, 1.49%
     - 2.75%, 1.50%

Power rises by 0.6 mW: the 68 spare flops are clocked, and the base holds
more SLVT cells. Skew falls because the clock tree was built again over a
different placement.

Own checks
==========

Every own step of ``make signoff`` ran on release 1.4's layout in the
release run, with the parasitics that the sign-off command extracted:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - floorplan and scan check
     - utilization 63.8% of the 18,885.8 um2 core from 56,477 netlist cells
       and 650 spare cells, 16 chains through 9,877 of 9,877 scan flops
   * - router gate
     - 0 router violations, slack positive at SS and FF
   * - clock insertion and skew
     - latest sink 257.4 ps at SS and 157.5 ps at FF, skew 26.4 and 23.3 ps
       over 9,861 flops, spare flops and macro clock pins, CONTROL flop 243.7
       and 141.9 ps
   * - hold on macro paths
     - 2,168 flop-to-macro and 984 macro-to-flop paths, worst +19.9 ps at FF
   * - hold buffers, SLVT
     - 5,890 buffers, 4.60% of cell area; 19,250 SLVT cells, 26.0%
   * - four-state run of bench test ``xcheck``
     - passes on the RTL and the routed netlist
   * - bench tests ``reset_core`` and ``reset_apb`` on the routed netlist
     - pass at 833 ps from three random two-state starts, and in four states
   * - scan shift
     - every chain shifts, 16 of 16, through all 68 spare flops
   * - grade RTL against release 1.2's
     - equal register by register; the variant differs at ``apb_pslverr``
   * - spare check, its variants, spare list, replay
     - as above; the committed list equals the layout's
   * - envelope of a metal-only change
     - the committed table equals the layout's (*Balta-IBUF spare cells*)
   * - views and their check
     - every port group within 1.5 ps of the block, single ports within
       2.0 ps, at every corner of both modes
   * - LEF pins against release 1.2's
     - size 210.72 x 95.85 um, 1,432 pins and 1,506 shapes equal
   * - south pins
     - 1,314 pins in order on the final DEF and the LEF

The four-state run of bench test ``reset_core``, which fails on release
1.3's netlist, passes on release 1.4's. Placement repair rebuilt the
``OR3`` that loses the value there (``_095965_``, an OR of a flag, the same
flag and its inverse) as an ``OR4`` of other terms (``remap21450``), so the
x of the unwritten storage rows no longer reaches a compared output. This
rests on one repair's choice, so a later layout can show it again.

Not checked or still open
=========================

* One spare gate costs 21 to 97 ps on a class's worst path (LVT x1) and 4
  to 77 ps (SLVT x2), more than the plan's 35 to 50 ps. The P read-pointer
  loop, D's decision, C's compaction, F's accept and the fetch inputs can
  take no spare gate. The cost is measured at one net of each class on
  placement estimates, and the other loads of the driving net are not
  timed.
* SP-3 is a matter of release 1.5's ``frozen`` check, which has not run.
* Fed at bumps (``make ir-bumps``), VSS drops 2.75%, over the 2.5% limit as in
  releases 1.1 and 1.3. Fed over the M9 pins it drops 0.70%.
* The two mutant survivors of release 1.1 survive on release 1.4's copy.
* The views have been checked against the block, but not read into the
  core's own top level.

CI
==

A dry run of ``.ci/run`` on a fresh clone of b0f1536, with an empty home
folder, passed 25 of 25 steps in 42 minutes: releases 1.1 and 1.2 equal to
their sums, release 1.4 to GDS with its early sign-off, router gate,
equivalence of the routed netlist, the spare checks and variants, the spare
list and the replay, the RTL proof, and the function checks of releases
1.1, 1.2 and 1.4. Release 1.3 was rebuilt equal to its sums in the release
run above, and releases 1.1 and 1.2 in both runs.
