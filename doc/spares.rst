=========================
Balta-IBUF spare cells
=========================

Release 1.4 is the production base of the 1.2 GHz grade. It holds 48
clusters of spare cells, 650 cells and 79.9 um2 in all, so that a later
change can be made in the metal layers alone. The spares add no function:
every spare input is tied low, no spare output drives anything but a scan
link, and in ``func`` each spare flop loads 0 into a register that nothing
reads. Every spare instance name starts with ``spare_`` and has the form
``spare_<cluster>_<cell>_<n>``, for example ``spare_s13_nand2_1``.

Clusters
========

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Kind
     - Cells
     - Threshold and drive
   * - full (15 cells)
     - ``sdfh`` 2, ``nand2`` 2, ``nor2`` 2, ``inv`` 2, ``buf``, ``xor2``,
       ``aoi22``, ``oai22``, ``ao22``, ``tielo``, ``tiehi``
     - gates LVT at x1 (``BUFx2``), flops ``SDFHx1`` in RVT like most of
       the block's flops
   * - gate (10 cells)
     - ``nand2`` 2, ``nor2`` 2, ``inv`` 2, ``buf``, ``ao22``, ``tielo``,
       ``tiehi``
     - SLVT at x2 (``BUFx4``)

``ao22`` serves as a multiplexer with one ``inv`` for its select. A full
cluster takes 1.92 um2 and a gate cluster 1.04 um2.

Placement
=========

The clusters are created at the floorplan stage after the tap cells, the
pins and the power grid, and placed on free sites by ``flow/spares.tcl``
with status FIRM, so that neither placement nor repair moves them. The
script finds the macro band, the channels, the row stores and the units by
query of the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Clusters
     - Place
     - Kind
     - Flops
   * - ``s00`` to ``s31``
     - an 8 by 4 grid over the cell area south of the macro band, grid
       cells of 25.8 by 13.8 um, index row times 8 plus column from the
       south-west
     - full
     - ``core_clk``
   * - ``a0``, ``a1``
     - the APB and register area between the two row-store pairs, at a
       quarter and three quarters of the band's height
     - full
     - ``apb_clk``
   * - ``c0`` to ``c7``
     - the middle of each lane-bank pin channel, west to east, where the
       read clock gates and macro ties stand
     - gate
     -
   * - ``r0``, ``r1``
     - the channel between the two copies of each row-store pair
     - gate
     -
   * - ``t0`` to ``t3``
     - the mean place of the end registers of F accept, D decision, the D
       credit loop and the P read-pointer loop
     - gate
     -

Each cluster's centre lies within 0.15 um of its place. The places of the
``t`` clusters come from the placement stage's first global placement, run
on the floorplan with these four clusters present in a session of its own
and then thrown away, because placement follows whether the clusters exist
more than where they stand. On the final layout the four clusters lie 0.5
to 9.1 um from the mean place of their classes' end registers.

Connections
===========

Every input of a spare gate and the D pin of each spare flop are on the
cluster's tie net ``spare_<cluster>_low``, driven by its ``tielo``. The
``tiehi`` output is open. The spare gates, the ties and the tie nets carry
dont_touch, so that repair neither sizes nor buffers them.

A spare flop has its SE on the scan-enable tree and its CLK on the root net
of its clock before the tree is built. The tree builder then takes it as a
sink of an ungated leaf like any other flop, and its latency counts in the
insertion delay and skew of the clock report (class ``spare flops``). The
chains are stitched by location after the first placement, so each spare
flop sits on a chain of its own clock (chains 0 to 14 for ``core_clk``,
chain 15 for ``apb_clk``), and the scan shift run passes through it. A flop
taken by a change is therefore already on a chain and already clocked.

Reach
=====

The spare check gives the greatest Manhattan distance from any site of a
standard-cell row to the nearest placed spare of each kind. South of the
band every kind reaches within 20.7 to 22.3 um and ``core_clk`` flops
within 21.6 um; in each lane pin channel the gate kinds reach within 17.6
to 18.7 um; in the APB area ``apb_clk`` flops reach within 11.9 um. The
bound is 25 um. Release 1.2's change put 34 ORs and 2 ANDs at the read clock
gates and the row stores. Each of these 36 places has a NOR2 or NAND2 and
an INV within 25 um (worst 18.6 um), so the same change could be made on
this base from spares.

Taking a spare by metal alone
=============================

A change cuts the input of a spare from its tie net and routes the new net
to it in metal, and connects the spare's output to its loads. Drive,
threshold and place are base layers, so a spare can be neither sized,
swapped nor moved. A spare flop keeps its clock, scan enable and chain
links. Its D is cut from the tie and its QN gains loads beside its scan
link. The instance names, cells, places, clocks and chain positions of all
650 spares are listed in ``doc/spare_list.csv``, which ``scripts/spare_list.py``
writes from the routed DEF and netlist (``make spare-list``), and which
``make check-spare-list`` compares with the layout.

What a change can reach
=======================

A spare gate adds its own delay and two wires to a path. The table gives,
for each class of the worst-path table, its setup slack at SS on the base
and the cost of one spare gate with an input wire and an output wire of
25 um each, measured by the timer on the base's layout
(``scripts/spare_envelope.tcl``, ``make spare-envelope``). A class fits a
gate of a drive when its slack covers the cost. A class without room needs
new cells or a new base.

On release 1.4's base one NAND2 costs 21 to 97 ps in LVT at x1 and 4 to
77 ps in SLVT at x2, more than the 35 to 50 ps that the plan estimated,
because the 25 um input wire loads the driver and the output wire slows
the gate. The loops of P's read pointer and D's decision, C's compaction,
F's accept and the fetch inputs take no spare gate of either drive. P's
window sizing, D's credit loop, flop to macro (SLVT only), the read
clock-gate enables, the macro read paths and the output ports do. The cost
is taken at the net into each class's worst end on placement estimates,
so another end of a class or a stage inside its logic can cost more, and
the other loads of the driving net are not timed.

.. include:: spare_envelope.rst

Checks
======

``make check-spares`` reads the final DEF and netlist and fails on a
missing cell, a spare input that is open or on a signal, a spare flop off
its clock or its chain, a spare output with a load other than its scan
link, or a reach over 25 um. ``make check-spares-variants`` runs it on a
copy with cluster ``s13`` removed and on a copy with one NAND2 input moved
to a signal net, and both must fail. ``make replay-change`` replays release
1.2's 36 ORs and ANDs (``eco/release_1_2_change_sites.csv``, written by
``scripts/change_sites.py`` from release 1.2's routed DEF) against the spare
list.

Release 1.5
===========

Release 1.5 is the first change made with the spares: COUNT_STOP, bit 1 of
CONTROL, holds the 40 event counters (*Balta-IBUF specification*). It takes
96 of the 650 spares, 94 gates and two flops, and leaves every cell of
release 1.4 in its place with its master. ``doc/spare_list_1_5.csv`` lists
every spare with its use, which the change's plan writes
(``flow/eco_count_stop_plan.py``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Use
     - Spares
     - Where
   * - COUNT_STOP
     - ``spare_s13_sdfh_0`` and three gates
     - the flop loads the write data with the reset as a term of D, and
       holds through its own AOI22 otherwise
   * - read-back of bit 1
     - ``spare_s22_sdfh_0`` and three gates
     - loaded at every access, and joined to ``prdata[1]``'s input after
       the read data register
   * - counters' clock-gate enables
     - 44 gates on the 24 enables of the instruction, uop and parity
       counters
     - each enable passes COUNT_STOP's inverse ORed with the counter's own
       write or the core reset, one to three gates beside the counter
   * - flush and stall events
     - 24 gates on 16 nets
     - held where they enter the counters' logic, on their paths to the
       enables only
   * - COUNT_STOP's fan-out
     - the trunk buffer of ``t2`` and the drivers of 19 groups
     - beside the gates that they drive

The east clusters (``s06``, ``s07``, ``s14``, ``s15``, ``s22``, ``s23``,
``s30`` and ``s31``), which stand beside the counters, gave most of their
gates, so a later change there reaches its gates from further off. The
spare check on release 1.5 reports the reach of the 554 spares left free
without a bound: every flop and tie kind still reaches the south area within
21.6 um and every gate kind the lane channels within 18.7 um, but south of
the band the gate kinds now reach the east edge only within 26.7 to 72.0 um
(AO22 at worst).

The envelope of release 1.5's layout, with the classes of the change, and
the cost that the sign-off timer measures for each taken gate on the changed
layout beside it, are in ``doc/spare_envelope_1_5.rst`` and
``doc/spare_costs_1_5.rst`` (``make spare-envelope-1-5``, ``make
spare-costs-1-5``).

Release 1.6
===========

Release 1.6 takes no spare. Its change moves six inputs of the APB
crossing's synchronizers onto nets of release 1.5, one of them onto a
tie-low net of the block's own logic, not of a spare cluster. The spare
check, with release 1.5's list of uses, passes on release 1.6's layout, and
the spare list of that layout is row for row ``doc/spare_list_1_5.csv``.
