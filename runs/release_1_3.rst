===========
Release 1.3
===========

Release 1.3 is the 1.2 GHz grade of release 1.2, commit bcd0464. It has
release 1.2's function, outline, pins, pin order, supply pins and core clock
entry, and is built again for an 833 ps core clock (specification, section
*The 1.2 GHz grade*). ``make signoff`` ran once on a fresh clone of that
commit, with no build folder and the specification's locked limits beside the
clone, on 8 threads. It rebuilt releases 1.1 and 1.2 and
found both equal to the sums of their release runs, built the grade, signed
it off with ``--release``, ran the project's own checks on the grade's
layout, and wrote and checked its views. It took 79 minutes and ended::

   == release 1.1 database as released: pass
   == release 1.2 database as released: pass
   == 1.2 GHz grade layout to GDS: pass
   PASS  slack        36 of 36 items passed, 1593 s
   PASS  power        4 of 4 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 1740 s
   PASS  faults       3 of 3 items passed, 799 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS balta_ibuf_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == sign-off of the 1.2 GHz grade: pass
   ...
   == LEF pins equal to release 1.2's: pass
   == south pins of the LEF abstract: pass
   == four-state reset runs on the routed netlist (listed open)
   open: four-state reset runs on the routed netlist: fails, as listed open
   22 passed, 0 failed, 1 listed open

The last step ran the bench tests ``reset_core`` and ``reset_apb`` from an
all-x start, and stopped at the failing ``reset_core``, so ``reset_apb`` did
not run in four states in that step. It passes when run alone on the same
netlist (``make grade-reset-four-state RESET_FOUR_STATE_TESTS=reset_apb``,
run on the development build, whose netlist has the release's sum), and
``make signoff-release-1-3`` now reports the two tests as separate steps.

The sign-off report holds ``"verdict": "PASS"`` and ``"release": true`` with
no check left out. Its ``record`` check found every figure within 2% of
``runs/signoff.csv``, whose grade rows a ``signoff run
signoff/balta_ibuf_1g2.toml --record`` on a development build of the same
layout wrote. The release run rebuilt that layout byte for byte: the
grade's DEF, GDS, netlist and synthesis have the sums of
``grade/release_1_3.md5`` (DEF d46860d9...).

``.ci/run`` on a fresh clone of commit d4f5089, which holds the same
``scripts/ci.sh`` and flow, with an empty ``HOME`` and ``CI=true``, passed 21
of 21 steps of ``make ci`` in 39 minutes. ``make signoff-release-1-2`` on a
fresh clone of commit 3a33195 repeated release 1.2's release run with the
configurations now built on the shared part: SIGNOFF PASS under
``--release`` for ``signoff/balta_ibuf.toml`` (30 checks) and
``signoff/balta_ibuf_eco1.toml`` (31 checks), and 17 of 17 own steps, in
89 minutes.

Sums of releases 1.1 and 1.2
============================

Before the grade is built, the release run rebuilds release 1.1 to GDS and
release 1.2's change on it, and compares each database with the sums of its
own release run. Release 1.2's sums (``eco/release_1_2.md5``) were taken from
a clean rebuild of release 1.2's sources, whose four files matched the sums
of release 1.2's clean release run, the DEF beginning ``9f71dd29`` as run
record *Release 1.2* gives it::

   build/pnr/final.def: OK
   build/pnr/final.gds: OK
   build/pnr/final.v: OK
   build/eco/pnr/final.def: OK
   build/eco/pnr/final.gds: OK
   build/eco/pnr/final.v: OK
   build/eco/synth/balta_ibuf.v: OK

Closure
=======

The grade was closed by physical means alone: no grade patch was written,
no macro moved, and the grade's settings (``flow/settings_1g2.tcl``) change
only the constraints that the checks read. Two runs decided it.

First run: the flow at 833 ps
-----------------------------

Synthesis for ``constraints/func_1g2.sdc`` estimated the clock missed by
50 ps before layout, against 2 ps to spare at 909 ps, and
took 56,441 cells (54,296 for release 1.2's patched RTL) with 5.5% SLVT
instead of 2.3%. The floorplan, held at release 1.2's 339 rows of 3,821
sites, started at 63.4% (7,761.1 um2 of cells and 4,204.9 um2 of macros),
under the check's bound of 64% by 121 um2. Placement repair reached +22.2 ps
on estimated wires with 27.3% SLVT, and the stages gave at SS and FF on the
flow's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - SLVT
   * - clock tree
     - +10.6 ps
     - +33.3 ps
     - +15.0 ps
     - 21.8%
   * - routed
     - +11.9 ps
     - +32.1 ps
     - +8.5 ps
     - 24.0%
   * - ECO stage (hold repair)
     - +11.8 ps
     - +35.9 ps
     - +16.2 ps
     - 23.6%

The sign-off run of this layout then passed every check but ``record``,
which had no row yet, with setup +15.4 ps at SS and hold +15.2 ps at FF.
The worst-path table of the grade (run record *Worst paths*, section
*Release 1.3, the 1.2 GHz grade*) was read class by class against release
1.2's. Every class meets 833 ps, the four that the plan expected to fail
among them (D decision +25.5 ps, P window sizing +33.5 ps, read clock-gate
enables +50.5 ps, P read-pointer loop +29.4 ps). With no failing class there
was no path to justify an RTL change, a moved macro or a change of the
flow's settings, so none was made.

Second run: synthesis with equal arms
-------------------------------------

The four-state ``reset_core`` run on the grade's routed netlist at 833 ps
failed at edge 503::

   ERROR edge 503: slot 5 thread 2: uop 8802fbacdc629d1XXxXXXXXX error x, expected 8802fbacdc629d12403758ca error 0 (row 11, instruction 54)

The same run passes on the RTL and on release 1.2's netlist at 909 and
833 ps. Synthesis warned of the kind of cause: from power-up the cells can
give x where the RTL has a value, because both arms of a choice agree while
its select is x. A silicon register holds 0 or 1, so the case is one of
four-state simulation.

The x was traced later, on this netlist, back to one cell. At edge 501 the
crack stage of group 0 builds uop 5 from a window of four instructions, and
slots 4 and 5 hold storage rows that have not been written since power-up,
whose macros return x. The RTL tests whether slot 5 fills uop 5
(``ibuf_crack.sv``, ``if (uops[p] == 4'(u))``), and the count of uops before
slot 5 is 7 or 8 whatever slot 4's two-uop flag is, so the test is false.
Synthesis for 833 ps built the test from a full adder of that flag, and the
flag reaches ``OR3x1_ASAP7_75t_L _095965_`` as the carry, again through an
``AO21``, and inverted as the sum. The OR of c, c and not c is 1 for both
values of c, but four-state simulation gives x, and the x passes through
``g_group[0].u_crack.c_uop[231]`` and ``u_pack.first_uop[231]`` to
``dispatch_uop`` and ``dispatch_parity_error[5]`` at edge 503. Release 1.2's
synthesis, for 909 ps, built the same test as an AND whose other input, the
flags of slots 0 to 3, is a known 0, so it keeps the value. No register
without a reset is in the cone (``u_crack.c_begin_first``, which the
synthesis note named, is reset and is not on this path), and every
two-state content of the storage gives the RTL's uop, so the x is a
pessimism of four-state simulation and no hazard on silicon.

The synthesis rule that builds such choices as gates (its messages are
in ``tools/README.rst``) was tried on the
grade's RTL. It rebuilt the design with 58,897 cells, an
estimate 127 ps short of the clock and a starting utilization of 64.6%,
over the floorplan check's bound of 64% in the held outline, so it was
not taken. The reset runs that judge the netlist start the block from
random two-state values instead (``make grade-reset-runs``, three seeds,
``reset_core`` and ``reset_apb``), and the four-state run stays as an open
item that ``make signoff`` runs and reports.

Release 1.2 against 1.3
=======================

The release 1.3 figures come from the release run, and the release 1.2 figures from its own
(run record *Release 1.2*). The
figures with FULL_READ at 1 come from the sign-off power check on the
bench's ``workload_full`` test on the same layouts (``-D
power_run=+test=workload_full``). Power and every macro figure rest on the
typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2, 909 ps
     - Release 1.3, 833 ps
   * - setup slack at SS in ps: D decision, P window sizing, read clock-gate enables, P read-pointer loop
     - +58.1, +60.2, +61.7, +65.5
     - +25.5, +33.5, +50.5, +29.4
   * - setup slack at SS in ps: fetch in, F accept, flop to macro, D credit loop
     - +45.6, +45.6, +80.0, +77.9
     - +68.4, +15.4, +52.1, +48.8
   * - setup slack, func at SS and FF
     - +45.6 ps, +243.8 ps
     - +15.4 ps, +229.3 ps
   * - setup slack, shift at SS
     - +134.1 ps
     - +106.8 ps
   * - hold slack at FF and at SS
     - +13.8 ps, +37.1 ps
     - +15.2 ps, +34.6 ps
   * - power at TT, ``workload``, FULL_READ at 0
     - 87.6 mW (73.9 mW in the macros)
     - 89.9 mW (74.9 mW)
   * - power at TT, ``workload_full``, FULL_READ at 1
     - 119.9 mW (106.1 mW)
     - 123.3 mW (108.3 mW)
   * - cells after synthesis, placed cells
     - 54,296, 65,885
     - 56,441, 70,313
   * - starting utilization in the held core
     - 62.4% (release 1.1's netlist)
     - 63.4%
   * - hold buffers
     - 4,431, 3.82% of cell area
     - 5,167, 4.28%
   * - SLVT share
     - 13.8%
     - 23.6%
   * - insertion delay, latest sink, SS and FF
     - 262.0 ps, 159.1 ps
     - 261.3 ps, 159.0 ps
   * - CONTROL flop's clock latency, SS and FF
     - 246.9 ps, 143.5 ps
     - 237.3 ps, 137.2 ps
   * - skew over flops and macro clock pins, SS and FF
     - 31.9 ps, 27.7 ps
     - 34.9 ps, 31.2 ps
   * - IR drop fed over the M9 pins, VSS and VDD, FULL_READ at 0
     - 0.69%, 0.47%
     - 0.70%, 0.46%
   * - IR drop fed over the M9 pins, VSS and VDD, FULL_READ at 1
     - not measured
     - 1.03%, 0.68%
   * - IR drop fed at bumps (``make ir-bumps``), VSS and VDD
     - 3.95%, 2.13% with FULL_READ at 1
     - 2.78%, 1.49% with FULL_READ at 0

Own checks
==========

Every own step of ``make signoff`` ran on the grade's layout in the release
run, with the parasitics that the sign-off command extracted:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - floorplan and scan check
     - utilization 63.4% of the 18,885.8 um2 core from 56,477 netlist cells,
       aspect 2.198, 16 chains through 9,809 of 9,809 scan flops
   * - router gate
     - 0 router violations, slack positive at SS and FF
   * - clock insertion and skew
     - latest sink 261.3 ps at SS and 159.0 ps at FF, skew 34.9 and 31.2 ps,
       CONTROL flop 237.3 and 137.2 ps
   * - hold on macro paths
     - 2,168 flop-to-macro and 984 macro-to-flop paths, worst +16.8 ps at FF
   * - hold buffers, SLVT
     - 5,167 buffers, 4.28% of cell area; 16,608 SLVT cells, 23.6%
   * - four-state run of bench test ``xcheck``
     - passes on the RTL and the routed netlist
   * - bench tests ``reset_core`` and ``reset_apb`` on the routed netlist
     - pass at 833 ps from three random two-state starts, and on the RTL
   * - scan shift
     - every chain shifts, 16 of 16
   * - grade RTL against release 1.2's
     - equal register by register, 9,947 registers paired by name; the
       variant differs at ``apb_pslverr``, as planted
   * - views and their check
     - every port group within 1.7 ps of the block, single ports within
       1.9 ps, at every corner of both modes
   * - LEF pins against release 1.2's
     - size 210.72 x 95.85 um, 1,432 pins and 1,506 shapes equal
   * - south pins
     - 1,314 pins in order on the final DEF and the LEF

Not checked or still open
=========================

* The four-state run of bench test ``reset_core`` on the routed netlist
  fails as described above. Bench test ``reset_apb`` passes in four states
  when run alone.
* Fed at bumps (``make ir-bumps``), VSS drops 2.78% in the grade, over the
  2.5% limit as in release 1.1 (2.74%). Fed over the M9 pins, as the
  sign-off ``ir`` check does, it drops 0.70%.
* The two mutant survivors of release 1.1 survive on the grade's copy.
* The views have been checked against the block, but not read into the
  core's own top level.
