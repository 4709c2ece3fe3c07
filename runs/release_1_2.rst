===========
Release 1.2
===========

Release 1.2 is commit 9b9baac. It adds the CONTROL register with its bit
FULL_READ, which restores release 1.0's read clocks (specification, section
*Release 1.2*), as a functional change on release 1.1's routed database.
``make signoff`` ran once on a fresh clone of it, with no build folder and
the specification's locked limits beside the clone, on 8 threads. It rebuilt
release 1.1 to GDS, checked that database against release 1.1's release run,
applied the change, signed off both configurations with ``--release``, ran
the project's own checks and the change's variants on the change's layout,
and wrote and checked the views from it. It took 82 minutes and
ended::

   == release 1.1 database as released: pass
   SIGNOFF PASS balta_ibuf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == sign-off of release 1.1: pass
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  frozen       7 of 7 items passed, 235 s
   PASS  power        4 of 4 items passed, 1656 s
   PASS  bench        16 of 16 items passed, 1836 s
   PASS  mutants      2 of 2 items passed, 1998 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 454 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS balta_ibuf_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   == sign-off of release 1.2: pass
   ...
   named u_regs.full_read$_DFF_P_/CLK: 246.9 ps (flops gated, rest of class 230.1 to 249.2)
   PASS skew_core_ss     31.9 ps over 9797 flops and macro clock pins of core_clk, ... (limit 60)
   ...
   == change variants stopped by their checks: pass
   == views against the layout: pass
   == south pins of the LEF abstract: pass
   17 passed, 0 failed

Both sign-off reports hold ``"verdict": "PASS"`` and ``"release": true``
with no check left out. The ``record`` check of each configuration found
every figure within 2% of ``runs/signoff.csv``, whose release 1.2 rows a
``signoff run signoff/balta_ibuf_eco1.toml --record`` on a development build
of the same commit's layout wrote. The release run rebuilt that layout byte
for byte: the change's DEF, GDS and netlist and the patched RTL's synthesis
have the same md5 sums as the development build (DEF 9f71dd29...). The views
agreed with the block within 2.9 ps at every port, as in release 1.1.

``.ci/run`` on a fresh clone of commit 15eea2d, with an empty ``HOME`` and
``CI=true``, passed 22 of 22 steps of ``make ci`` in 32 minutes, the function
checks of both designs, the change, its equivalence and its variants among
them.

Start database
==============

The first own step compares release 1.1's routed database, as make rebuilt
it from the frozen sources, with the sums that ``eco/release_1_1.md5`` holds
from release 1.1's release run (commit 4bb07d6)::

   build/pnr/final.def: OK
   build/pnr/final.gds: OK
   build/pnr/final.v: OK

The sign-off of ``signoff/balta_ibuf.toml`` on that database passed as in
release 1.1, so the frozen start is release 1.1 as released.

The change
==========

``flow/eco_full_read.tcl`` ran in one session of 27 s on the development build. Each register output
that the new logic reads was taken from its copy behind the buffer tree that
lies nearest the register logic (the core reset, for example, both as
``net3023`` and, through an inverter of the tree, as ``net2830``). The 34
read enables were found as the nets whose buffer trees end exactly at a
wrapper's ``ENA`` and ``ren_in``, and after the edit and again after the
repair the script printed::

   read-enable ORs: 34 drive exactly their clock gate and macro
   scan link g_group[0].u_rotate.a_instr[153]$_DFF_P_ -> u_regs.full_read$_DFF_P_ -> g_group[0].u_rotate.a_instr[199]$_DFF_P_
   full_read joins scan chain 4
   placed core_clk at ss: new flop 234.1 ps, sinks 218.4 to 250.5 ps, skew 32.0 ps
   placed core_clk at ff: new flop 136.4 ps, sinks 126.1 to 156.0 ps, skew 29.9 ps

The repair found 14 setup ends under 0 on global routes (the worst, -33.6 ps,
at a group 1 read gate's ``ENA``) and cleared them by sizing new cells and
adding 3 buffers, and it added 2 buffers for slew. It could change only new
cells and the 111 nets that touch them, since every other cell and net was
held by dont_touch and locked in place. Its count of changes
(``eco_changes.rpt``)::

   added CORE 58
   added CORE_SPACER 32
   removed 249 (fill 249)
   moved 0

The router laid the changed nets again with no violation left. The sign-off
``frozen`` check, which leaves fill out of its counts, gave::

   PASS  frozen       7 of 7 items passed
   cells_added 58, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 180
   note: clock_tree: frozen.except allows 2 changes

The two changes are the new clock gate on the clock net of
``u_regs.u_priority_gate`` and its flop. With the refill, 90 cells were
added against the bound of 200. ``runs/layout_change.png`` shows the 58 new
cells and the wires of their nets.

.. image:: layout_change.png
   :width: 800

Release 1.1 against 1.2
=======================

Every 1.2 figure comes from the release run, the power with FULL_READ at 1
from ``signoff run signoff/balta_ibuf_eco1.toml --only power -D
power_run=+test=workload_full`` on the same layout. Power and every macro
figure rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power at TT in the ``workload`` run, FULL_READ at 0
     - 87.6 mW (73.9 mW in the macros)
     - 87.6 mW (73.9 mW)
   * - power at TT in ``workload_full``, FULL_READ at 1
     - no CONTROL register
     - 119.9 mW (106.1 mW); release 1.0: 121.3 mW
   * - setup slack, func at SS and at FF
     - +45.9 ps, +242.5 ps
     - +45.6 ps, +243.8 ps
   * - setup slack, shift at SS
     - +139.5 ps
     - +134.1 ps
   * - hold slack, func and shift at FF, and at SS
     - +15.2 ps, +37.1 ps
     - +13.8 ps, +37.1 ps
   * - cells after synthesis, placed cells
     - 54,327, 65,827
     - 54,296 (patched RTL), 65,885
   * - hold buffers
     - 4,431, 3.82% of cell area
     - 4,431, 3.82%
   * - SLVT share
     - 13.8%
     - 13.8%
   * - skew over flops and macro clock pins, SS and FF
     - 31.8 ps, 27.6 ps
     - 31.9 ps, 27.7 ps
   * - latency of ``u_regs.full_read``, SS and FF
     - no such flop
     - 246.9 ps, 143.5 ps (gated flops 230.1 to 249.2 ps at SS)
   * - static drop over the M9 pins, VSS and VDD
     - 0.69%, 0.47%
     - 0.69%, 0.47%
   * - hold on flop-to-macro paths, FF
     - +17.9 ps
     - +17.9 ps
   * - throughput, latency
     - 8.00 uops per cycle, 6 cycles
     - 8.00 (8.00 with FULL_READ at 1), 6 cycles

The worst hold slack fell from +15.2 to +13.8 ps, on the scan link from
``u_credit.difference[192]`` to ``u_credit.counter[217]`` in both modes.
That net and both flops' clock nets are the same in the DEF as in release
1.1. Of release 1.1's nets, 122 changed in the change's DEF, and only one
of them is a clock net (``clknet_leaf_47_core_clk``, which took the new
gate), so the difference comes from the extraction of rerouted neighbours.
It was not traced further. The bound of 10 ps holds.

Worst paths of the new cells
============================

``scripts/worst_paths.tcl`` on the development layout, with the release
1.2 record run's parasitics (run record *Worst paths* gives the method):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Class
     - Slack
     - Path
   * - FULL_READ fan-out, setup at SS
     - +235.3 ps
     - ``u_regs.full_read`` to a group 0 lane 0 read gate's ``ENA``, 6 cells
   * - read clock-gate enables, setup at SS
     - +61.7 ps
     - the 1.1 enables with their OR added (1.1: +86.8 ps)
   * - shift, link into FULL_READ, hold at FF
     - +24.5 ps
     - ``g_group[0].u_rotate.a_instr[153]`` to ``u_regs.full_read``
   * - shift, link out of FULL_READ, hold at FF
     - +28.9 ps
     - ``u_regs.full_read`` to ``g_group[0].u_rotate.a_instr[199]``

Bench and faults
================

The patched bench ran its twelve entries, three of them lists in which a new
test follows a 1.1 run: ``workload_pair,workload_full``,
``random,random_full`` (seed 1) and ``apb,full_read_toggle``. The sign-off
command allows a bench twelve runs, so the three new tests could not stand
as runs of their own. In a list, the 1.1 test's log equals its run alone and
the new test's log equals its own run alone, traced line for line. The
``faults`` check planted release 1.1's two faults and the change's own
(FULL_READ left out of copy 1's enable) in the patched copy, and the bench
caught each. The mutant draw on the patched design caught 28 of 30 and 20 of
20, with the two survivors of release 1.1.

Earlier runs
============

The first sign-off run of ``balta_ibuf_eco1.toml``, on the change's first
layout, passed every check but three::

   FAIL  design       13 of 14 items passed
           fail bench/runs: 15 runs (at most 12)
   FAIL  frozen       6 of 7 items passed
           fail listed: 1 frozen.except names that match no change: FILLER_*
   ERROR record       runs/signoff.csv has no row for balta_ibuf_eco1

The bench then listed the three new tests as runs of their own, which the
sign-off command does not allow, so they moved into lists behind three 1.1
runs. The frozen check does not count fill, so the exception for removed fill
cells was taken out. The record was written by the development run with
``--record``. Two faults of the change script were found by its own count of
moved cells before the first sign-off run. The refill took the names of
removed fill cells at other places, so 11 of them counted as moved, and the
refill now carries its own prefix. The repair shifted 11 fill cells to make
room for a resized cell, and every old cell is now locked around it.

What was not run
================

``make ir-bumps`` was not run on the change's layout. With FULL_READ at 1
the macros draw about release 1.0's current, whose bump-fed VSS drop was
3.96%. No power run mixes the two settings.
