=============================
Balta-IBUF integration notes
=============================

Balta-IBUF is delivered as one hardened block for the core's floorplan. The
views below are written from the final routed database by ``make views`` into
``build/views``. The figures in these notes come from the layout of the clean
sign-off run recorded in ``runs/clean_signoff.rst``.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``balta_ibuf.gds``
     - Layout, with the cells of the kit merged in. The register file macros
       have no layout of their own and stay as empty cells.
   * - ``balta_ibuf.lef``
     - Abstract with the outline, every signal pin, the M9 supply pins and an
       obstruction over each layer in use.
   * - ``balta_ibuf.v``
     - Final netlist, without fill and tap cells.
   * - ``balta_ibuf.spef``
     - Parasitics extracted after routing with the kit's extraction rules.
   * - ``balta_ibuf_func_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the functional mode, one corner each, with
       ``scan_en`` held at 0.
   * - ``balta_ibuf_func.sdc``, ``balta_ibuf_shift.sdc``
     - Constraints of the netlist in each mode, as the flow read them.
   * - ``clock_report.txt``
     - Insertion delay per sink class and skew at SS and FF.

Each timing model is written in a session that loads one corner only,
because with several corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the top. The models are
written without the input driving cells of the block's SDC, so that the top
times its own drivers once. Macro delays in every view rest on the typical-only
SRAM model, derated by 10%, and are estimates.

The models have not been read into a top-level timing run, and the LEF has
not been placed in a parent floorplan. Both are left to the first integration.

Outline and pins
================

The outline is 210.72 um by 95.85 um. Signal pins alternate between M5 and
M7 on the north and south edges, and none lie on the east or west edges.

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
     - ``apb_*``, ``scan_*``

The south order is frozen with the RTL and is listed pin for pin in
``flow/south_pins.txt``. The neighbour's pins must follow the same order.

Clocks
======

``core_clk`` enters at the middle of the south edge and ``apb_clk`` on the
north edge. The insertion delays below are measured from the clock pins with
the extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock and sinks
     - SS (ps)
     - FF (ps)
   * - ``core_clk``, flops and macro clock pins
     - 215.7 to 254.5
     - 121.3 to 148.3
   * - ``apb_clk``, flops
     - 119.7 to 121.6
     - 65.3 to 67.5

The port constraints refer to the mean arrival of the block's own registers
at each port group, so the top balances its registers against these
insertion delays. The budgets of each port are given in the specification,
section *Timing budget*.

Supply
======

VDD and VSS are on 39 M9 straps each, 1.6 um wide at a pitch of 5.4 um across
the whole outline. The block's static drop is 1.0% of the supply when the
straps are held ideal along their length, so 1.5% of the 2.5% limit remains
for the parent. Fed only at bumps of 16 um on a 50 um grid per net, the drop
inside the block rose to 4.0% on VSS, so the parent must feed the straps
along their length or place its bumps closer. These figures use the
typical-only SRAM model and are estimates.

Test
====

Sixteen scan chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
14 shift on ``core_clk`` and chain 15 on ``apb_clk``. ``scan_en`` opens every
clock gate and selects the scan input of every flop. The shift SDC times
shift at a period of 10 ns with 3 ns outside the block on each scan port.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are asynchronous and each passes a
synchronizer of its own clock. Their minimum lengths are given in the
specification, section *Minimum lengths*.
