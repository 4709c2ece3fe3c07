===========
Release 1.6
===========

Release 1.6 mends the APB crossing of release 1.5 by a change in the metal
and via layers alone, at commit 3ceac4f. ``make signoff`` ran once on a fresh
clone of that commit, with no build folder and the specification's locked
limits beside the clone, on 8 threads. It built release 1.4 and release
1.5's change on it, each equal to its sums, made release 1.6's change on
release 1.5 and found it equal to ``grade/release_1_6.md5`` (DEF
7b6bd94f...), signed release 1.6 off with ``--release`` while it rebuilt
releases 1.1, 1.2 and 1.3 against their sums, ran the project's own checks
and the spare checks on release 1.6's layout, and wrote and checked the
views. It took 113 minutes and ended::

   == release 1.5 database as released: pass
   == release 1.6 database as released: pass
   PASS  frozen       12 of 12 items passed, 242 s
   PASS  slack        36 of 36 items passed, 471 s
   PASS  faults       5 of 5 items passed, 1219 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS balta_ibuf_1g2_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   == sign-off of release 1.6: pass
   ...
   == reset_core, reset_apb and reset_both from random two-state starts: pass
   == LEF pins equal to release 1.2's: pass
   33 passed, 0 failed, 0 listed open

The record check compared every figure with the rows that ``signoff run
signoff/balta_ibuf_1g2_eco3.toml --record`` on the development build wrote.
A dry run of ``.ci/run`` on the same commit, with an empty home folder,
passed 37 of 37 steps in 59 minutes, beside the release run.

The fault
=========

After both resets, an APB write that the slave answered with
``apb_pslverr`` could still take effect, and one that began while
``core_rst_n`` was still low could complete normally. The APB side's
synchronizer of the core's reset (``u_core_reset_sync``) was cleared by the
APB reset, and 0 means the core is out of reset. For the two ``apb_clk``
edges after the APB side left its reset it therefore took the core for out
of reset whatever its state, raised the request, and the core performed the
access once it left its own reset. When the synchronizer caught up, the
access ended with ``apb_pslverr``; when the core's reset ended first, it
completed.

The bench's new ``reset_both`` run asserts both resets at their minimum
lengths, starts the APB reset from 12 core cycles before to 20 after the
core reset, and writes eleven registers back to back from the cycle in which
``apb_rst_n`` rises until after the core is out of reset (*Balta-IBUF
specification*, section *Verification*). On release 1.5's RTL it failed in
both forms, 17 errors::

   ERROR edge 519: offset -12: register 020 reads a24b6d01 after a write of a24b6d01 that ended with pslverr
   ERROR edge 9463: offset -1: a write of 020 begun at 7557.50 ns, while core_rst_n was low until 7559.26 ns, completed
   reset_both: 11 writes ended with pslverr and 352 completed; 17 began while core_rst_n was low
   BENCH FAIL 17 errors

The mend
========

Every state on either side of the crossing was read for a reset value that
claims something about the other domain. Three synchronizers had one: the
APB side's ``u_core_reset_sync`` (core out of reset) and
``u_acknowledge_sync`` (acknowledge low), and the core side's
``u_request_sync`` (no request). The request and acknowledge registers
reset to their own side's idle state, and the holding registers have no
reset. ``eco/reset_crossing.patch``, applied after the COUNT_STOP patch,
takes the reset off ``ibuf_sync``, so that all three follow the other
domain through every reset; both clocks run through every reset, and the
APB reset's minimum of four cycles fills both stages. The specification's
*Resets* section says so. On the mended RTL ``reset_both`` passed::

   reset_both: 28 writes ended with pslverr and 335 completed; 17 began while core_rst_n was low
   BENCH PASS

The three synchronizers' old form stands as a planted fault
(``tests/cases/reset_crossing_sync_reset.patch``), which the sign-off
``faults`` check must see the bench fail on.

The change
==========

``flow/eco_reset_crossing_plan.py`` reads release 1.5's netlist and DEF,
finds the six synchronizer flops by name, and checks that each flop's D is
one gate of its source register's state and its own domain's reset, equal
to the source AND NOT the reset. It fails on any other structure. Where a
copy of the source of the right polarity exists (a buffer or inverter of
the source register's output), the flop's D moves to the nearest one. The
acknowledge synchronizer's first stage has none, since the core reads the
acknowledge register only from its inverted output, so the reset input of
its NOR2 moves to the nearest tie-low net instead, which leaves the NOR2 an
inverter of that output::

   u_apb_slave.u_core_reset_sync.first_stage$_DFF_P_: D from _020610_ (_067898_) to net3229, a copy of u_core_reset.stage[3]$_DFF_P_
   u_apb_slave.u_acknowledge_sync.first_stage$_DFF_P_: _059563_/A from _011997_ to net11426 of g_group[0].u_crack.c_stores[10]$_DFF_P__11426 (24.7 um away)
   u_regs.u_request_sync.first_stage$_DFF_P_: D from _020611_ (_067899_) to _011952_, a copy of u_apb_slave.request$_DFFE_PP_

The second stages take the first stages' true outputs. No spare is taken
and no cell is added. The gates that fed the old D inputs stay in place and
drive nothing. The three sessions of release 1.5 (``make eco3-layout``)
apply the plan, route the 12 touched nets with every other wire held, and
write the layout::

   spares taken 0, nets touched 12
   held nets: 76920, 24 of them under a non-default rule, the others as 1577670 special shapes
   route_touched: 12 nets, 0 router violations, 0 in the written layout, 12.6 s

The first layout left the six nets that the moved pins joined open, because
the edit session routed again only the nets that a pin left
(``RCX-0577 6 faults of the layout``). The session now also routes the net
that a moved pin joins; release 1.5 rebuilt equal to its sums with that
edit, since its moves all joined nets that it created.

The new wires lie on M1 to M6 and V1 to V5. The sign-off ``frozen`` check
holds the base layers, ports, pins, pin order, outline, clock tree, V6, M7
and everything above at release 1.5's::

   PASS  frozen       12 of 12 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

The router gate
===============

The flow's own timer gives the same two setup misses on release 1.6 as on
release 1.5, -1.3 ps and -0.9 ps at SS on the clock-gate enables of counters
6.1 and 7.1, which the change does not touch. Release 1.5's pending row
named only the first and let any SS setup miss through. Each timing row now
gives its figure and endpoint, and the gate fails on an unlisted endpoint,
on a slack worse than its row and on a total worse than the listed paths'
sum (test record *Routing gate*). ``eco/release_1_6.pending`` lists both::

   open  route_setup_ss   u_regs.g_thread[6].g_counter[1].u_gate.u_cell -1.3 ps (listed at -1.3 ps)
   open  route_setup_ss   u_regs.g_thread[7].g_counter[1].u_gate.u_cell -0.9 ps (listed at -0.9 ps)
   open  route_setup_ss   total -2.2 ps, violating paths in the report sum to -2.2 ps
   PASS

CI now also checks releases 1.5 and 1.6 against their sums.

Release 1.5 against 1.6
=======================

The figures of release 1.6 come from ``signoff run
signoff/balta_ibuf_1g2_eco3.toml --record`` on the development build, which
the release run rebuilt byte for byte, and from the own checks on that
layout; release 1.5's from its release run. The figures with FULL_READ at 1
come from the sign-off power and ``ir`` checks on the bench's
``workload_full`` test on the same layout (``-D
power_run=+test=workload_full``). Power and every macro figure
rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup slack at SS, ``func``
     - +18.1 ps (counter 6.1's clock-gate enable)
     - +18.1 ps (the same path)
   * - hold slack at FF and at SS
     - +15.3 ps, +35.8 ps
     - +15.3 ps, +35.8 ps
   * - power at TT, ``workload``, FULL_READ at 0
     - 90.5 mW (75.0 mW in the macros)
     - 90.5 mW (75.0 mW in the macros)
   * - power at TT, ``workload_full``, FULL_READ at 1
     - 124.0 mW (108.4 mW)
     - 124.0 mW (108.4 mW)
   * - IR drop fed over the M9 pins, VSS and VDD, FULL_READ at 1
     - 1.03%, 0.68%
     - 1.03%, 0.68%
   * - IR drop fed over the M9 pins, VSS and VDD
     - 0.70%, 0.50%
     - 0.70%, 0.50%
   * - insertion delay, latest sink, SS and FF
     - 257.6 ps, 157.8 ps
     - 257.6 ps, 157.8 ps
   * - skew over flops, spare flops and macro clock pins, SS and FF
     - 25.7 ps, 23.4 ps
     - 25.7 ps, 23.4 ps
   * - hold buffers, SLVT
     - 4.60%, 26.0%
     - 4.60%, 26.0%
   * - nets routed again, cells added, removed, resized, moved
     - 197, 0, 0, 0, 0 (against release 1.4)
     - 12, 0, 0, 0, 0 (against release 1.5)
   * - crossings judged by the sign-off ``crossings`` check
     - 8 of 8
     - 8 of 8, 16,637 crossings
   * - planted faults, mutants, coverage
     - 4 of 4, 28 of 30 and 20 of 20, 100%
     - 5 of 5, 28 of 30 and 20 of 20, 100%

The sign-off run ended::

   PASS  faults       5 of 5 items passed, 983 s
   SIGNOFF PASS balta_ibuf_1g2_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

and its ``faults`` check saw the bench fail on the old synchronizers::

   reset_crossing_sync_reset pass caught by bench:run/test=reset_core,reset_both: BENCH FAIL 17 errors

Own checks
==========

On release 1.6's layout, the floorplan and scan check, the router gate
above, clock insertion and skew, hold on every flop-to-macro and
macro-to-flop path, the hold-buffer and SLVT shares, the four-state
``xcheck`` run, ``reset_core``, ``reset_apb`` and ``reset_both`` on the
routed netlist from three random two-state starts and in four states, the
scan shift through every chain, the spare check with its four failing
copies and the spare list all passed. The spare list check now compares the
rows without the generator's header, which names the layout that it read.
Not run on release 1.6: the spare envelope and cost tables, which stay
release 1.5's, since no spare was taken.
