===========
Release 1.5
===========

Release 1.5 adds COUNT_STOP, bit 1 of CONTROL, to release 1.4 by a change
in the metal and via layers alone, at commit 940ad9c. ``make signoff`` ran once on a fresh clone of that
commit, with no build folder and the specification's locked limits beside
the clone, on 8 threads. It built release 1.4 and found it equal to its
sums, made the change on it and found that equal to ``grade/release_1_5.md5``
(DEF 1b47acea...), signed release 1.5 off with ``--release`` while it rebuilt
releases 1.1, 1.2 and 1.3 against their sums, ran the project's own checks
and the spare checks on release 1.5's layout and release 1.4's committed
spare files on release 1.4's, and wrote and checked the views. It took
115 minutes and ended::

   == release 1.4 database as released: pass
   == release 1.5 database as committed: pass
   == release 1.3 database as released: pass
   PASS  frozen       10 of 10 items passed, 293 s
   PASS  slack        36 of 36 items passed, 532 s
   PASS  faults       4 of 4 items passed, 1082 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS balta_ibuf_1g2_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   == sign-off of release 1.5: pass
   ...
   == router violations and slack: pass
   == spares taken by the change and spares left free: pass
   == cost of each taken spare against the envelope: pass
   == release 1.4's envelope table equal to its layout's: pass
   == LEF pins equal to release 1.2's: pass
   36 passed, 0 failed, 0 listed open

The record check compared every figure with the rows that ``signoff run
signoff/balta_ibuf_1g2_eco2.toml --record`` on the development build wrote
(commit 3b08287's tree with the same layout).

The change
==========

``make eco2-layout`` starts from release 1.4's routed database as make
builds it equal to ``grade/release_1_4.md5``. The plan
(``flow/eco_count_stop_plan.py``) reads release 1.4's netlist and DEF. It
finds the 1,280 counter flops, their 40 clock gates, the 8 valid, 8 flush
and 32 credit-flag registers, the CONTROL gate, the write data, the read
data and the APB read data by name, and fails when a pattern matches more or
fewer than that. It finds the nets of the register interface by their
function over the request, acknowledge, core reset, write and address
registers: the access (four copies and seven inverted), the CONTROL select,
and for each counter the net of its own write ORed with the core reset or
its inverse. Counted on the base, the counters' logic holds 5,353 cells.
The credit flags enter it at 32 pins, all on four-input ANDs, so no net of
release 1.4 carries ``blocked[t]`` alone, and the valid, flush and flag
registers reach 2,964, 792 and 802 of its cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Use
     - Spares
     - How
   * - COUNT_STOP
     - ``spare_s13_sdfh_0``, NAND2, INV, AOI22
     - D = enable ? (data and not reset) : COUNT_STOP, from the flop's QN,
       with the CONTROL gate's enable and ``held_write_data[1]``
   * - read-back
     - ``spare_s22_sdfh_0``, NAND2, AOI22, AO22
     - loaded at every access with select and COUNT_STOP, held otherwise;
       an AND of its QN and ``read_data[1]``'s QN replaces that QN at the
       NOR2 into ``u_apb_slave.prdata[1]``
   * - instruction, uop and parity counters' enables
     - 44 gates on 24 enables
     - enable and (not COUNT_STOP or the counter's write or the core reset)
   * - flush and stall counters
     - 24 gates on 16 nets
     - the event nets at the edge of the counters' logic, held at their
       value without an event on their loads toward the enables only
   * - COUNT_STOP's buffering
     - ``spare_t2_buf_0`` and 19 drivers
     - a trunk from the flop's QN, and one inverter or buffer for each group
       of up to eight loads within 15 um

No gate reads a tie-high: a tie-high spare of release 1.4 drives nothing,
and one that gains a connection counts as an added cell in the ``frozen``
check (``cells_added`` 10 in a first layout that used them). An input that
would be held high takes the gate's other input net.

The stage applies the plan in a session of its own, freeing only the taken
spares and their tie nets of dont_touch, and writes the edited layout. A
second session (``flow/route_touched.tcl``) makes every other signal net of
release 1.4 special with its exact shapes, leaves the 24 clock nets under
their non-default rule as plain nets untouched, routes the 197 touched
nets and splices only their wiring into the edited DEF; it fails on a router
or rule-check violation, an open touched net, a touched net whose
connections changed, a held net that differs and a new shape inside a clock
net's wider spacing. A plain incremental route of the same change rerouted
four other nets. The three sessions take about 3 minutes::

   spares taken 96, nets touched 197
   held nets: 76735, 24 of them under a non-default rule, the others as 1568616 special shapes
   route_touched: 197 nets, 0 router violations, 0 in the written layout, 13.8 s
   removed 0 (fill 0)
   moved 0

Closing the change
==================

The first plans held the event nets where they enter the counters'
increment logic, with one COUNT_STOP flop and a buffered trunk (SS setup
-287.7 ps at the flow's timer), then with a COUNT_STOP copy beside each
group of gates (-111.8 ps) and with only the loads on paths to the clock
gates moved (-119.7 ps). Those paths carried 43 to 135 ps of slack on the
base, and a spare flop is clocked at 249 ps, 45 ps after the counters, and
gives QN 110 ps later, so COUNT_STOP reached the gates after the events. A
counter whose clock gate stays shut keeps its value, and while it is written
or reset its next value does not depend on the events, so the change now
shuts the clock gates: their enables had 108 to 285 ps of slack on the base.
With every other wire held the flow's timer gives -1.3 ps on counter 6.1's
enable and the sign-off timer +18.1 ps on the same path, so the router gate
lists the flow's figure as open (``eco/release_1_5.pending``).

Release 1.4 against 1.5
=======================

The figures of release 1.5 come from the sign-off run with ``--record`` on
the development build, which the release run rebuilt byte for byte, and
from the own checks; release 1.4's from its release run. The figures with
FULL_READ at 1 come from the sign-off power and ``ir`` checks on the bench's
``workload_full`` test on the same layout
(``-D power_run=+test=workload_full``). Power and every
macro figure rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup slack at SS, worst class
     - +26.1 ps (C compaction)
     - +18.1 ps (counter clock-gate enables)
   * - setup slack at SS in ps: counter enables, events into the counters
     - +108.6, +43.6
     - +18.1, +30.6
   * - setup slack at SS in ps: F accept, C compaction, D decision, P read-pointer loop
     - +28.1, +26.1, +31.8, +42.9
     - +25.9, +26.7, +31.7, +42.3
   * - setup slack at SS, APB to core and core to APB crossings
     - +74.6 ps, +502.3 ps
     - +70.6 ps, +488.4 ps
   * - hold slack at FF and at SS
     - +15.3 ps, +35.8 ps
     - +15.3 ps, +35.8 ps
   * - power at TT, ``workload``, FULL_READ at 0
     - 90.5 mW (75.0 mW in the macros)
     - 90.5 mW (75.0 mW in the macros)
   * - power at TT, ``workload_full``, FULL_READ at 1
     - 124.0 mW (108.4 mW)
     - 124.0 mW (108.4 mW)
   * - placed cells, taken spares
     - 74,153, none
     - 74,153, 96 of 650
   * - nets rerouted, cells added, removed, resized, moved
     - none
     - 197, 0, 0, 0, 0
   * - hold buffers, SLVT
     - 4.60%, 26.0%
     - 4.60%, 26.0%
   * - insertion delay, latest sink, SS and FF
     - 257.4 ps, 157.5 ps
     - 257.6 ps, 157.8 ps
   * - skew over flops, spare flops and macro clock pins, SS and FF
     - 26.4 ps, 23.3 ps
     - 25.7 ps, 23.4 ps
   * - IR drop fed over the M9 pins, VSS and VDD, FULL_READ at 0
     - 0.70%, 0.50%
     - 0.70%, 0.50%
   * - IR drop fed over the M9 pins, VSS and VDD, FULL_READ at 1
     - 1.03%, 0.68%
     - 1.03%, 0.68%

The frozen check
================

The sign-off ``frozen`` check (SP-3's run) compared the changed layout with
release 1.4's DEF::

   PASS  frozen       10 of 10 items passed
   base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
   layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 197

A first try that also listed M1 as untouched failed on the M1 landings of
the new V1 vias (``fail layer/M1: 199 changes: ... VIA12 new at ...``), so
the change's masks are M1 and V1 to M7 (integration notes, section *Release
1.5*).

Own checks
==========

Every own step of ``make signoff`` ran on release 1.5's layout in the
release run, with the parasitics that the sign-off command extracted:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - floorplan and scan check of the routed layout
     - utilization 62.9% at the start from 54,260 netlist cells and 650
       spares, signal wires on M2 to M7, 16 chains through 9,877 of 9,877
       scan flops
   * - router gate
     - 0 router violations; the flow's own -1.3 ps at SS listed open
   * - clock insertion and skew
     - latest sink 257.6 ps at SS and 157.8 ps at FF, skew 25.7 and 23.4 ps
       over 9,861 flops, spare flops and macro clock pins, CONTROL flop 244.3
       and 142.2 ps
   * - hold on macro paths
     - 2,168 flop-to-macro and 984 macro-to-flop paths, worst +20.1 ps at FF
   * - hold buffers, SLVT
     - 5,890 buffers, 4.60% of cell area; 19,250 SLVT cells, 26.0%
   * - four-state run of bench test ``xcheck``
     - passes on the routed netlist
   * - bench tests ``reset_core`` and ``reset_apb`` on the routed netlist
     - pass at 833 ps from three random two-state starts, and in four
       states, ``reset_core`` included
   * - scan shift
     - every chain shifts, 16 of 16, through the two taken spare flops
   * - release 1.5's RTL against release 1.2's
     - equal register by register with COUNT_STOP held at 0; the variant
       differs at ``apb_prdata[1]``
   * - spare check, its variants, spare list
     - 96 taken spares connected for their use, 554 free as in release 1.4;
       four bad copies fail; the committed list equals the layout's
   * - envelope and cost of the taken gates
     - both committed tables equal the layout's
   * - release 1.4's spare check, list and envelope
     - pass on release 1.4's layout, its committed files unchanged
   * - views and their check
     - every port group within 2.1 ps of the block, single ports within
       2.6 ps, at every corner of both modes
   * - LEF pins against release 1.2's
     - size 210.72 x 95.85 um, 1,432 pins and 1,506 shapes equal
   * - south pins
     - 1,314 pins in order on the final DEF and the LEF

Not checked or still open
=========================

* The flow's own timer gives -1.3 ps at SS on counter 6.1's clock-gate
  enable, where sign-off gives +18.1 ps on the same path.
* The gate kinds of the 554 free spares reach the east edge beside the
  counters only within 26.7 to 72.0 um.
* 24 of the 94 taken gates cost more than the envelope's figure for their
  class (``doc/spare_costs_1_5.rst``), all on paths with 130 ps or more.
  The envelope times one net of each class on placement estimates.
* The bench's ``count_stop`` run bounds the edge at which a COUNT_STOP write
  takes effect by the APB access's window. Copies of the RTL that apply it
  one cycle early or one cycle late pass it, while copies in which one
  counter kind ignores the bit, the read-back sticks at 0 or a core reset
  leaves the bit set fail it. STALL_COUNT is checked as a held value and by
  bounds, not counted exactly, and only seed 1 runs in sign-off. No drawn
  mutant lands in the COUNT_STOP logic.
* The spare check is structural: it does not see a taken gate whose inputs
  give the wrong function, which the equivalence proof covers.
* The two mutant survivors of release 1.1 survive on release 1.5's copy.
* Fed at bumps, release 1.4 drops 2.75% on VSS; release 1.5 was not fed at
  bumps.
* The views have been checked against the block, but not read into the
  core's own top level.

CI
==

A dry run of ``.ci/run`` on a fresh clone of 940ad9c, with an empty home
folder, passed 34 of 34 steps in 57 minutes: releases 1.1, 1.2 and 1.4
equal to their sums (release 1.4 built from synthesis with its early
sign-off and router gate), release 1.5's change with its router gate, the
sign-off ``frozen`` and ``equiv`` checks, the spare check and the RTL proof,
and the function checks of releases 1.1, 1.2, 1.4 and 1.5. Release 1.3 was
rebuilt equal to its sums in the release run above, and releases 1.1, 1.2
and 1.4 in both runs. The clone's release 1.5 DEF, GDS, netlist and
synthesis also matched ``grade/release_1_5.md5``.
