=============================
Balta-IBUF integration notes
=============================

Balta-IBUF is delivered as one hardened block for the core's floorplan:
an outline of 210.72 um by 95.85 um with 36 register file macros along its
north edge, the fetch, credit and dispatch ports on its south edge facing the
decode and rename block, and an APB slave for its settings. It runs at
1.1 GHz at the SS corner on ``core_clk`` and at 200 MHz on ``apb_clk``.
Release 1.3 is the block's 1.2 GHz grade for the core's faster bin,
release 1.4 is the grade's production base with spare cells, release 1.5
adds COUNT_STOP to it by a change in the metal layers alone, and release 1.6
mends the APB crossing of release 1.5 in the same way. Their notes are in
the next four sections. Release 1.2 is commit 9b9baac. Every other
figure in these notes comes from its release run, in which ``make signoff``
rebuilt the block from a clean checkout and an empty build folder (run
record *Release 1.2*), unless a section names another run. Release 1.1 is
commit 4bb07d6 and release 1.0 is commit 10d2212 (run records *Release 1.1*
and *Release 1.0*).

Release 1.6, the APB crossing mended by metal alone
===================================================

Release 1.6 is release 1.5 with the synchronizers of the APB crossing
without reset. In release 1.5, an APB write made as the APB side left a
reset that overlapped a core reset could end with ``apb_pslverr`` and still
take effect, or complete while ``core_rst_n`` was still low. In release 1.6
such a write ends with ``apb_pslverr`` and has no effect, as *Balta-IBUF
interface*, section *Requests that meet*, gives it. Software that repeated
every refused write at power-on sees no difference. The synchronizers rely
on both clocks running through every reset: ``apb_clk`` may stop while no
APB access is in progress, but never during a reset (*Balta-IBUF
specification*, section *Clocking*).

The change was made in the metal and via layers alone on release 1.5's
layout. Every cell of release 1.5 keeps its master, place and orientation,
no spare is taken, and 12 nets are routed again; the sign-off ``frozen``
check holds everything else with no exception. The masks that the change
alters, and that a metal-only tape-out of it must make again, are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Layers
   * - changed
     - M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   * - as in release 1.5
     - every base layer, V6, M7, V7, M8, V8, M9

Its views are written into ``build/g12f/views`` (``make eco3-views``). The
budgets and clocks of the grade hold for release 1.6, and its timing, clock
and power figures equal release 1.5's to the figures given there: worst
setup +18.1 ps and hold +15.3 ps at FF, insertion delay 257.6 ps and skew
25.7 ps at SS, power 90.5 mW with FULL_READ at 0 and 124.0 mW at 1
(estimates), and IR drop over the M9 pins 0.70% and 1.03% on VSS (run
record *Release 1.6*).

Release 1.5, COUNT_STOP by metal alone
======================================

Release 1.5 is release 1.4 with one more bit in CONTROL. COUNT_STOP (bit 1,
0 after a core reset and kept by an APB reset alone) holds all five
counters of all eight threads while it is 1, so that software can read a
consistent set one APB access at a time (*Balta-IBUF interface*, section
*Registers*). A write to a counter still loads it while the bit is 1, and a
core reset still clears it. Bits 31:2 of CONTROL read 0 and ignore writes.
In releases 1.2 to 1.4 bit 1 read 0 and ignored writes, so software that
wrote ones into CONTROL's ignored bits now stops the counters: it must write
bit 1 as 0 unless it means to stop them.

The change was made in the metal and via layers alone. Every cell of
release 1.4, fill included, keeps its master, place and orientation, and the
base layers, footprint, pins and their order, the M9 supply pins, the clock
tree and the scan chains' ends are release 1.4's, which the sign-off
``frozen`` check holds with no exception (0 cells added, removed, resized
or moved; 197 nets routed again). ``make check-lef-pins`` finds the LEF
abstract equal to release 1.2's. The change takes 96 of the 650 spares, 94
gates and two flops, and leaves 554 free (``doc/spare_list_1_5.csv``,
*Balta-IBUF spare cells*, section *Release 1.5*). The masks that the change
alters, and that a metal-only tape-out of it must make again, are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Layers
   * - changed
     - M1 (at the landings of new V1 vias only), V1, M2, V2, M3, V3, M4, V4,
       M5, V5, M6, V6, M7
   * - as in release 1.4
     - every base layer, V7, M8, V8, M9

Its views are written into ``build/g12e/views`` (``make eco2-views``). The
budgets and clocks of the grade hold for release 1.5, and its figures against
release 1.4's are these (run record *Release 1.5*):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4
     - Release 1.5
   * - worst setup slack, SS
     - +26.1 ps
     - +18.1 ps (a counter's clock-gate enable)
   * - worst hold inside the block, FF
     - +15.3 ps
     - +15.3 ps
   * - insertion delay, latest sink, SS and FF
     - 257.4 ps, 157.5 ps
     - 257.6 ps, 157.8 ps
   * - skew over flops, spare flops and macro clock pins, SS and FF
     - 26.4 ps, 23.3 ps
     - 25.7 ps, 23.4 ps
   * - power, ``workload``, COUNT_STOP at 0, FULL_READ at 0 and at 1
       (estimates)
     - 90.5 mW, 124.0 mW
     - 90.5 mW, 124.0 mW
   * - IR drop over the M9 pins, VSS, FULL_READ at 0 and at 1
     - 0.70%, 1.03%
     - 0.70%, 1.03%

The spares that release 1.5 leaves free reach every site south of the macro
band, but the gate kinds now reach the east edge beside the counters only
from 26.7 to 72.0 um, since the clusters there gave their gates to the
change. A later change near the counters should plan for those distances.

Release 1.4, the production base of the grade
==============================================

Release 1.4 is release 1.3 laid out again with 48 clusters of spare cells,
so that a later change can be made in the metal layers alone. Its
footprint and pins are those of releases 1.2 and 1.3: the outline, the
pins with their shapes, layers and order, the M9 supply pins, the entry of
``core_clk``, the ports, the APB map, the scan chains' ends and the timing
budgets are unchanged, and ``make check-lef-pins`` finds its LEF abstract
equal to release 1.2's in size and in all 1,432 pins and 1,506 shapes. The
integrator can take it as a drop-in for release 1.3. Its views are written
into ``build/g12s/views`` (``make spare-views``), and every port group of
its timing models agreed with the block within 1.5 ps. The budgets and
clocks in the table of the next section hold for release 1.4, and its
clock arrivals, latencies and power are these (run record *Release 1.4*):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.3
     - Release 1.4
   * - mean ``core_clk`` arrival at the registers, SS, TT, FF
     - 217.1, 159.0, 126.5 ps
     - 221.7, 164.1, 131.9 ps
   * - mean ``apb_clk`` arrival at the registers, SS, TT, FF
     - 109.9, 79.8, 63.3 ps
     - 113.0, 81.7, 64.6 ps
   * - insertion delay, latest sink, SS and FF
     - 261.3 ps, 159.0 ps
     - 257.4 ps, 157.5 ps
   * - skew over flops and macro clock pins, SS and FF
     - 34.9 ps, 31.2 ps
     - 26.4 ps, 23.3 ps
   * - power, ``workload``, FULL_READ at 0 and at 1 (estimates)
     - 89.9 mW, 123.3 mW
     - 90.5 mW, 124.0 mW
   * - worst hold inside the block, FF and SS
     - +15.2 ps, +34.6 ps
     - +15.3 ps, +35.8 ps

Fed over the M9 pins, release 1.4 drops 0.70% on VSS with FULL_READ at 0
and 1.03% with FULL_READ at 1. Fed at bumps of 16 um on a 50 um grid per net
(``make ir-bumps``) it drops 2.75% on VSS and 1.50% on VDD with FULL_READ at
0, so the parent must feed the M9 straps along their length, as for
releases 1.1 and 1.3 (estimates on the typical-only macro model).

The spare cells are described in *Balta-IBUF spare cells*, and listed with
their cells, places, clocks and chain positions in ``doc/spare_list.csv``.
A change takes a spare by metal alone: it cuts the spare's inputs from the
cluster's tie net, routes its new nets to them and connects the spare's
output. A spare flop keeps its clock, scan enable and chain links, so it is
already clocked by an ungated leaf and already on a chain of its clock.
Drive, threshold and place cannot change, so a path whose slack does not
cover the cost of one spare gate needs new cells or a new base. The table
below gives that cost for each class of the worst-path table on the base's
layout, for a NAND2 and an inverter of each drive with wires of 25 um into
and out of the gate.

.. include:: spare_envelope.rst

Release 1.3, the 1.2 GHz grade
==============================

The grade is a drop-in for release 1.2 in the core's floorplan. Its outline,
its pins with their shapes, layers and order, the M9 supply pins and the
entry of ``core_clk`` are release 1.2's, and ``make check-lef-pins`` finds
its LEF abstract equal to release 1.2's in size and in all 1,432 pins and
1,506 shapes. Its ports and registers, the APB map with CONTROL and
FULL_READ, and the scan chains' ends are release 1.2's (*Balta-IBUF
interface*). The block was synthesized, placed and routed again, so its
netlist, its cells' places and its scan chains' order inside differ. The
figures of this section come from the grade's release run (run record
*Release 1.3*), but for those with FULL_READ at 1 and those fed at bumps,
which the sign-off power and ``ir`` checks gave on the same layout, and the
views are written from the grade's layout into
``build/g12/views`` (``make grade-views``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``core_clk`` at SS
     - 909 ps
     - 833 ps
   * - ``fetch_*`` inputs, outside delay in func
     - 410 ps
     - 376 ps
   * - ``fetch_ready`` and ``dispatch_*``, outside delay in func
     - 365 ps
     - 335 ps
   * - ``credit_*`` and ``flush_*``, outside delay in func
     - 500 ps
     - 458 ps
   * - core-clock scan ports and ``scan_en`` in func
     - 410 ps in, 365 ps out
     - 376 ps in, 335 ps out
   * - reset pins and APB crossing, bound in both modes
     - 909 ps
     - 833 ps
   * - APB ports, shift mode, uncertainty, derates
     - as in section Port budgets
     - the same
   * - core reset, minimum length
     - 36 ``core_clk`` and 6 ``apb_clk`` cycles
     - 36 ``core_clk`` and 5 ``apb_clk`` cycles
   * - mean ``core_clk`` arrival at the registers, SS, TT, FF
     - 223.4, 165.1, 132.3 ps
     - 217.1, 159.0, 126.5 ps
   * - mean ``apb_clk`` arrival at the registers, SS, TT, FF
     - 105.7, 75.8, 59.1 ps
     - 109.9, 79.8, 63.3 ps
   * - insertion delay, latest sink, SS and FF
     - 262.0 ps, 159.1 ps
     - 261.3 ps, 159.0 ps
   * - skew over flops and macro clock pins, SS and FF
     - 31.9 ps, 27.7 ps
     - 34.9 ps, 31.2 ps
   * - power, ``workload``, FULL_READ at 0 and at 1 (estimates)
     - 87.6 mW, 119.9 mW
     - 89.9 mW, 123.3 mW
   * - worst hold inside the block, FF and SS
     - +13.8 ps, +37.1 ps
     - +15.2 ps, +34.6 ps

The timing models of the grade (``balta_ibuf_func_ss.lib`` and the rest,
in ``build/g12/views``) are written from ``constraints/func_1g2.sdc`` and
``constraints/shift_1g2.sdc``, one session for each mode and corner, as in
section Views, and the view check times them against the grade's block at
833 ps. Every port group agreed with the block within 1.7 ps at SS, TT and FF in the functional mode and at SS and FF in shift mode, for setup and, at FF, for hold, and no single port differed by more than 1.9 ps. The three points about the models in section Views hold for
the grade as well.

The grade draws more than release 1.2 because it runs faster and holds more
SLVT cells (23.6% of cells against 13.8%). Fed at bumps of 16 um on a 50 um
grid per net (``make ir-bumps``), VSS drops 2.78% and VDD 1.49% with FULL_READ at 0, so the parent must feed the M9 straps along their length, as for release 1.1 (2.74%). Release 1.2 with FULL_READ at 1 drops 3.95% on VSS when fed at the bumps. Fed over the M9 pins, the grade drops 0.70% on VSS with FULL_READ at 0 and 1.03% with FULL_READ at 1 (estimates on the typical-only macro model).

Changes in release 1.2
======================

For the integrator one thing changes: the CONTROL register at APB offset
0x00C (*Balta-IBUF interface*, section *Registers*). Its bit FULL_READ, 0
after a core reset, makes every read of a group clock all 16 lane macros and
both row-store copies, as in release 1.0. Release 1.1 lacks CONTROL, and an
access to 0x00C there ends with ``apb_pslverr``. The ports, pins, pin order,
outline, grid and budgets are those of release 1.1, and every cell of
release 1.1 keeps its place. What the top sees of the change:

* Power. The block draws 87.6 mW with FULL_READ at 0, as release 1.1, and
  119.9 mW with FULL_READ at 1, near release 1.0's 121.3 mW, in the sign-off
  power run of ``workload`` and of ``workload_full`` (estimates on the
  typical-only macro model). A supply sized for release 1.1 alone is short
  by that difference when software sets the bit.
* Scan. The CONTROL flop joins chain 4, which holds 649 flops and now
  delivers the complement of what is shifted in (section Test).
* Timing. The worst hold slack inside the block is +13.8 ps at FF (+15.2 ps
  in 1.1), on a scan link whose wires are unchanged. The views change only
  in the new register's paths, and their check agreed as before (section
  Views).

Changes in release 1.1
======================

For the integrator only two things change, and neither touches a port, a
pin, a budget, the outline or the grid:

* The read enables of the macros. Each read clocks only the lane macros and
  row stores that the window can use (specification, section *Read
  clocks*), so the block draws 87.6 mW instead of 121.3 mW in the sign-off
  power run of ``workload`` (estimate on the typical-only macro model).
  The lower macro current lowers the drop in the block (section Supply).
* The hold margin. The flow repairs hold to 15 ps instead of 5 ps, so the
  block's worst hold slack is +15.2 ps at FF and +37.1 ps at SS (1.0: +6.4
  and +14.2 ps), which leaves room for the few picoseconds that flat timing
  at the top reads worse inside a block. It costs 4,431 hold buffers
  (3.82% of cell area) against 2,208 (1.92%).

The timing models are also written differently: the place-and-route timer
now times the inputs of a gate that carry one signal one at a time, as the
sign-off timer does, which brought the APB data inputs' hold in the models
from up to 12 ps worse than the block to within 2.7 ps (section Views).

Views
=====

``make views`` writes the views from the final routed database into
``build/views``, and ``make check-views`` checks them against the layout.
Release 1.2's views come from its layout (``VIEW_SOURCE_DIR`` set to
``build/eco/pnr``) in ``make signoff-release-1-2``, and the grade's from its
own in ``make signoff`` (``make grade-views grade-check-views``, into
``build/g12/views``), so the views of a release come from the same layout
that the sign-off command passed. Nothing in ``build/`` is committed,
and every view is rebuilt from the commit.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content and how it is made
   * - ``balta_ibuf.gds``
     - Layout of the final database, streamed with the kit's cell layouts
       merged in. The register file macros have no layout of their own and
       stay as empty cells named after the macro.
   * - ``balta_ibuf.lef``
     - Abstract written by the router from the final database: the outline,
       every signal pin with its shape and layer, the M9 supply pins and an
       obstruction over each routing layer in use.
   * - ``balta_ibuf.v``
     - Final netlist from the router, scan chains included, without fill
       and tap cells.
   * - ``balta_ibuf.spef``
     - Parasitics that the flow extracted after routing with the kit's
       extraction rules.
   * - ``balta_ibuf_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``
     - Timing models of the functional mode, written from the final database
       and its SPEF with ``scan_en`` held at 0.
   * - ``balta_ibuf_shift_ss.lib``, ``_shift_ff.lib``
     - Timing models of shift mode, with ``scan_en`` held at 1 and both
       clocks at 10 ns.
   * - ``balta_ibuf_func.sdc``, ``balta_ibuf_shift.sdc``
     - Constraints of the netlist in each mode, as the flow read them.
   * - ``clock_report.txt``
     - Insertion delay per sink class and skew at SS and FF, from the
       flow's SPEF.

Each timing model is written in a session that loads one corner only,
because with several corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the top. The models are
written from the constraints without their input driving cells, so that the
top counts its own drivers once.

The view check reads the LEF abstract and each timing model into a fresh
timing session with a parent netlist of one instance of the block. It checks
that every port of the RTL and every scan port has exactly one LEF pin, that
each LEF pin has a Liberty pin of the same direction and width, and that the
supply pins lie on M9 alone. It then times the parent with the port budgets
below and compares the worst slack of each port group with the block's own
timing of the routed layout at the same corner.
In the release run every group agreed within 2.8 ps at SS, TT and FF in the
functional mode and at SS and FF in shift mode, for setup and, at FF, for
hold. At single signal ports the models read at most 2.9 ps of setup and
2.7 ps of hold worse than the block. The models are written with the inputs
of a gate that carry one signal timed one at a time, as the sign-off timer
times them; timed as switching together, the default of the place-and-route
timer, each APB data input, which drives two inputs of one AO32 cell, read
8 to 12 ps less hold at FF in its model than in the block.

Three points about the models must be known at the top:

* The models' setup and hold arcs carry the block's 5% derates, but their
  clock-to-output arcs do not. The top must derate the block instance like a
  cell, or its outputs read about 25 ps better than the block at SS.
* The reset pins are bounded inside the block by a maximum delay of one
  ``core_clk`` period to their synchronizers, which the models turn into a
  setup arc against the clock. The top must keep its own bound on the reset
  nets.
* The check judges hold at FF only. At SS and TT, read from the same
  sessions, hold agrees within 2.5 ps at every signal port.

Rebuilding
==========

From a checkout with the tools that *Tools* names installed::

   make gds THREADS=8                  # release 1.1: synthesis, layout and GDS
   make eco-gds eco-synth THREADS=8    # release 1.2's change and the patched RTL's synthesis
   make views check-views VIEW_SOURCE_DIR=build/eco/pnr THREADS=8    # release 1.2's views
   make grade-gds THREADS=8            # release 1.3, the 1.2 GHz grade, in build/g12
   make grade-views grade-check-views THREADS=8                      # the grade's views
   make signoff                        # releases 1.1 and 1.2 against their sums, the grade signed off
   make signoff-release-1-2            # release 1.2's own release run
   make ir-bumps THREADS=8             # drop with the supplies fed at bumps

``make ir-bumps`` takes ``IR_BUMPS_DEF``, ``IR_BUMPS_CONFIG`` and
``IR_BUMPS_FLAGS`` for another layout, configuration or power run, for
example ``IR_BUMPS_DEF=build/g12/pnr/final.def
IR_BUMPS_CONFIG=signoff/balta_ibuf_1g2.toml``.

Release 1.0 rebuilds the same way from a checkout of commit 10d2212.

The flow runs at a fixed thread count and repeats exactly at it. A stage runs
again only when the content of its inputs changes.

Outline and pins
================

Signal pins alternate between M5 and M7 on the north and south edges, and
none lie on the east or west edges.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Pins
     - Ports
   * - South
     - 1,314
     - ``fetch_*``, ``dispatch_*``, ``credit_*``, ``flush_*``, ``core_clk``,
       ``core_rst_n``
   * - North
     - 116
     - ``apb_*``, ``scan_*``, ``apb_clk``, ``apb_rst_n``

The south order is the decode and rename block's pin order. It is frozen
with the RTL in ``flow/south_pins.txt``, one pin a line from west to east, and
may change only together with that block. ``core_clk`` is on M7 at the exact
middle of the south edge. The order, edge and layer of every south pin are
checked against the file on the placed layout, on the final DEF and on the
LEF abstract of every ``make signoff``.

Port budgets
============

Each port is timed against the clock in the table, with the outside delay
counted from the mean arrival of that clock at the block's registers (the
clock section gives it). The block's side of each budget is in the
specification, section *Timing budget*. Every port has a minimum outside
delay of 0, and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Clock
     - Outside, func (ps)
     - Outside, shift (ps)
     - Direction
   * - ``fetch_*`` inputs
     - ``core_clk``
     - 410
     - 410
     - in
   * - ``fetch_ready``
     - ``core_clk``
     - 365
     - 365
     - out
   * - ``credit_*``, ``flush_*``
     - ``core_clk``
     - 500
     - 500
     - in
   * - ``dispatch_*``
     - ``core_clk``
     - 365
     - 365
     - out
   * - ``apb_p*``
     - ``apb_clk``
     - 2,000
     - 2,000
     - in and out
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``
     - ``core_clk``
     - 410 in, 365 out
     - 3,000
     - in and out
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 2,000
     - 3,000
     - in and out
   * - ``core_rst_n``, ``apb_rst_n``
     - own clock
     - at most 909 to the synchronizer, no hold check
     - same
     - in

The clock period is 909 ps for ``core_clk`` and 5 ns for ``apb_clk`` in the
functional mode, and 10 ns for both in shift mode. The uncertainty is 27 ps
for setup and 8 ps for hold.

Clocks
======

``core_clk`` enters at the middle of the south edge and ``apb_clk`` on the
north edge over the centre. One tree on ``core_clk`` serves the flops, the
clock gates and the 72 macro clock pins. The insertion delays below are
measured from the clock pins with the sign-off parasitics by the project's
clock report in the release run.

.. list-table::
   :header-rows: 1
   :widths: 32 12 28 28

   * - Sink class
     - Sinks
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
   * - flops, not gated
     - 1,398
     - 238.9, 247.2, 256.5
     - 138.5, 145.3, 152.2
   * - flops behind clock gates
     - 8,327
     - 230.1, 239.7, 249.2
     - 131.4, 141.7, 150.8
   * - macro ``rclk``
     - 36
     - 232.2, 248.2, 261.3
     - 138.8, 147.3, 158.9
   * - macro ``wclk``
     - 36
     - 234.6, 254.5, 262.0
     - 139.3, 152.1, 159.1
   * - ``apb_clk`` flops
     - 84
     - 110.9, 113.2, 114.2
     - 61.5, 63.1, 64.0

The skew over the flops and macro clock pins of ``core_clk`` is 31.9 ps at SS
and 27.7 ps at FF, and over the flops of ``apb_clk`` 3.3 ps and 2.5 ps. The
macro clock pins are the latest sinks; their means lie 8 to 15 ps after that
of the gated flops. The CONTROL flop (``u_regs.full_read``) takes the clock at
246.9 ps at SS and 143.5 ps at FF, among the gated flops.

The port budgets count from the mean arrival of each clock at the
registers, as the sign-off command measures it: 223.4 ps for ``core_clk``
and 105.7 ps for ``apb_clk`` at SS, 165.1 ps and 75.8 ps at TT, and 132.3 ps
and 59.1 ps at FF. A top that clocks its own registers at these arrivals sees
the budgets as stated.

Test
====

Every flip-flop is a scan flop. Sixteen chains run from ``scan_in[n]`` to
``scan_out[n]``, both ends at the north edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Inverting
   * - 0 to 14
     - ``core_clk``
     - 648 or 649 (chain 4 holds the CONTROL flop)
     - chains 3, 4, 7, 11 and 14 deliver the complement of what was shifted in
   * - 15
     - ``apb_clk``
     - 84
     - no

In shift mode ``scan_en`` is 1, which selects the scan input of every flop
and opens every clock gate, and both clocks run at 10 ns. In the functional
mode ``scan_en`` must be 0. The block has no separate test-mode pin, and its
scan ports are not connected to any logic outside the chains. A shift of
every chain through the final netlist is simulated in each ``make signoff``.
The chains were not given to an ATPG tool, and no fault coverage is known.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Reset
     - Clock
     - Synchronizer
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 3 flops
     - 36 ``core_clk`` cycles and 6 ``apb_clk`` cycles (5 ``apb_clk`` cycles in
       the 1.2 GHz grade)
   * - ``apb_rst_n``
     - ``apb_clk``
     - 2 flops
     - 4 ``apb_clk`` cycles

Both resets are active low and asynchronous at the pins. Each is taken in by
its synchronizer, and the block's flops reset synchronously from it, so both
clocks must run during a reset. The specification, section *Minimum lengths*,
derives the low times. After ``core_rst_n`` rises, ``fetch_ready`` rises
within 4 core cycles.

Supply
======

VDD and VSS are on 39 M9 straps each, 1.6 um wide at a pitch of 5.4 um
across the whole outline. The block's static drop is 0.69% of the supply on
VSS and 0.47% on VDD (sign-off ``ir`` check of the release run; 1.02% and
0.67% in 1.0) with the straps held ideal along their length, which is how
the parent is expected to feed them, so 1.81% of the 2.5% limit remains for
the parent's grid and bumps.

Fed only at bumps of 16 um on a 50 um grid per net (``make ir-bumps``, the
sign-off ``ir`` check with the supplies fed at three points on each M9 strap
under a bump), the drop inside the block is 2.74% on VSS and 1.46% on VDD,
against 3.96% and 2.17% for release 1.0's layout measured the same way. The
lower macro power does not close the VSS drop: the worst point is still the
westmost lane macro, about 45 um from the nearest VSS bump. The parent must
strap over the M9 pins along their length or place its bumps closer. The
drop includes 1.2 mW for each macro on top of its Liberty power and is an
estimate.

These figures come from the power run with FULL_READ at 0. With FULL_READ at
1 the macros draw about release 1.0's current, whose layout dropped 1.02% on
VSS fed over the pins and 3.96% fed at the bumps. Neither was measured on
release 1.2's layout.

Macro model
===========

The register file macros have a typical timing view only. Their delays are
derated by 10% in both directions at every corner, and every path to or from
a macro, the timing models' macro arcs and the macro power are estimates.
The macros have no layout in the GDS. A parent that uses other memories of
the same footprint and pins must time the block again with their views.

Known weaknesses
================

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Item
     - Figure
     - Run
   * - IR drop with bumps at 50 um instead of full straps
     - VSS 2.74%, over the 2.5% limit (3.96% in 1.0)
     - ``make ir-bumps`` on release 1.1's layout, not run on 1.2's
   * - Macro timing and power from a typical-only model
     - 73.9 mW of the 87.6 mW total is macro power (estimate)
     - release run, ``power`` check
   * - Smallest hold margin, flop to macro at FF
     - 17.9 ps
     - release run, project hold check
   * - Hold slack of the whole block at FF
     - 13.8 ps on a scan link (37.1 ps at SS; 15.2 ps in 1.1)
     - release run, ``slack`` check
   * - Power with FULL_READ at 1
     - 119.9 mW, 106.1 mW of it macro power (estimate)
     - sign-off power check on ``workload_full``
   * - Timing models not yet read by the core's own top-level timing
     - checked only against the block's timing by the view check
     - release run, view check
   * - Scan chains without ATPG
     - no fault coverage figure
     - none
