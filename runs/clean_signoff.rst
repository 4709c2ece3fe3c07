==============
Clean sign-off
==============

``make signoff`` ran once on a fresh clone of commit 16165f7, with an empty
``build`` folder, on 8 threads for the sign-off command and the flow's pinned
4 threads. It rebuilt the layout from the RTL to GDS in 2.5 minutes, ECO stage
included, ran the whole sign-off command in both modes at SS, TT and FF, and
then the project's own checks. It took 21 minutes and ended::

   PASS  equiv        6 of 6 items passed, 282 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 532 s
   PASS  routing      6 of 6 items passed, 533 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 650 s
   PASS  ir           2 of 2 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 786 s
   PASS  clocks       16 of 16 items passed, 860 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balta_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   9 passed, 0 failed

The ``record`` check compared the run's figures with the row of
``runs/signoff.csv`` that the run of *First sign-off* wrote, and all 18 agreed.
The rebuilt layout repeated that run's figures exactly (setup +41.5 ps at SS,
hold +6.4 ps at FF, 63,020 placed cells, 121.3 mW), because the flow runs on a
pinned thread count.

The own checks gave the same lines as in *First sign-off*: worst insertion
254.5 ps at SS and 148.7 ps at FF, core skew 37.5 ps and 27.3 ps, flop to
macro hold +14.4 ps at FF over 2,168 paths, hold buffers 1.92% of the cell
area, no unknown control output after reset in the RTL or the netlist, and
all 16 chains shifting. Coverage reached 100% of lines and branches, and 28 of
30 mutants and 20 of 20 control mutants were caught.

Later clean runs
================

Two more clean runs followed on fresh clones, with the same layout, because
later commits changed what ``make signoff`` runs. The run at commit 80a512d
added the hand-off views step and ended with SIGNOFF PASS (29 checks) and 10
of 10 own steps. The run at commit 5b6f3ec, whose testbench ends the
``parity`` run with the meeting-order check, was the sign-off record until
release 1.0 (run record *Release 1.0*). It ended with ``SIGNOFF PASS balta_ibuf: 29 passed``, ``record`` 18
of 18, the same figures, and 28 of 30 and 20 of 20 mutants caught.

IR drop with bumps
==================

The ``ir`` check feeds each supply over its M9 pins, which are whole straps,
so the M9 straps count as ideal. To see what the parent must provide, the
``ir`` check was run once more on the same layout with ``power.sources`` set
to bumps, in a configuration that is not kept. Each net had 8 bumps of 16 um
on a 50 um grid (VDD at x = 25 to 175 um, VSS at x = 50 to 200 um, both at
y = 23 and 73 um), each bump fed at three points on every M9 strap of its net
under it::

   fail drop/VSS: 3.9879 % (at most 2.5), 27.9 mV at u_storage.g_group[0].g_lane[0].u_bank.u_even.u_macro (5.2, 85.704)

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
   * - M9 straps along their length (sign-off)
     - 0.67%, 4.7 mV
     - 1.02%, 7.1 mV
   * - bumps at 50 um per net
     - 2.16%, 15.1 mV
     - 3.99%, 27.9 mV

The worst VSS point is the westmost lane macro, 45 um from the nearest VSS
bump, in the band that draws 107 mW of the block's 121 mW. The M8 and M9
mesh already fills each 5.4 um pitch with one 1.6 um strap of each net, so the
block cannot widen it. The integration notes state that the parent must feed
the straps along their length or place bumps closer. The macro power rests on
the typical-only SRAM model, so these figures are estimates.
