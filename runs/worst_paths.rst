===========
Worst paths
===========

The routed layout of release 1.1 was timed class by class, to show how far
each part of the pipeline, each port group, the macro paths and the new read
clock-gate enables stand from failing. The layout is ``build/pnr/final.def``
of the release run (commit 4bb07d6, run record *Release 1.1*), and
the parasitics are those that the sign-off command extracted
(``build/signoff/balta_ibuf/parasitics/SS.spef`` and ``FF.spef``, one RC set,
since ASAP7 has no other). The sessions were run on a development build of
the same layout, whose DEF, GDS and netlist the release run rebuilt byte for
byte, and on the parasitics of that build's sign-off run.

``scripts/worst_paths.tcl`` reads the layout at one corner in one session,
with the mode's constraints and propagated clocks, and reports the worst path
of each class, for setup at SS and for hold at FF. The four sessions ran on 3
threads each, two at a time: func at SS 144 s, func at FF 127 s, shift at SS
79 s and shift at FF 80 s. Each was started as follows, with ``$BUILD`` the
build folder, here for func at SS::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CHECK_DEF=$BUILD/pnr/final.def \
     CHECK_MODE=func CHECK_CORNER=ss CHECK_SPEF=$BUILD/signoff/balta_ibuf/parasitics/SS.spef \
     CHECK_LIBERTY_ROOT=$BUILD/signoff/balta_ibuf/liberty REPORT_DIR=$REPORTS \
     openroad -exit -no_splash -threads 3 scripts/worst_paths.tcl > func_ss.log

Synthesis is flat and names no combinational cell, so each class is bounded
by register names, ports and macro pins alone. Flops are taken at their D
pins, which keeps the scan links, stitched by location, out of the functional
classes. The new class ends at the ``ENA`` pin of the 36 read clock gates
(``u_read_gate`` in each SRAM wrapper), and its selector fails unless it
finds all 36. The shift classes take every path and the scan inputs. A
selector that matches nothing fails the session, and so does a class without
a timed path. Only the two APB crossings are let through empty at FF, because
they have no hold check by constraint.

The worst figures agree with the sign-off command's own timing of the same
layout: setup +45.9 ps in func and +139.5 ps in shift at SS, and hold +15.2 ps
at FF in both modes.

Paths by class
==============

Slack is in ps. Levels are the cells after the launching flop or macro on the
setup path. A path is limited by the macro when its macro arcs make a quarter
or more of its delay. The last two columns are release 1.0's, from the clean
run of commit b0b2319, whose layout the 1.0 release run rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 8 18 11 11

   * - Class
     - Setup, SS
     - Hold, FF
     - Levels
     - Limited by
     - 1.0 setup
     - 1.0 hold
   * - P read-pointer loop
     - +65.5
     - +25.9
     - 28
     - cells
     - +41.5
     - +30.0
   * - P window sizing (row masks into P)
     - +60.2
     - +89.9
     - 19
     - cells
     - +46.7
     - +95.2
   * - D credit loop
     - +78.0
     - +38.4
     - 22
     - cells
     - +81.5
     - +37.0
   * - D decision into the X selects
     - +65.9
     - +20.3
     - 28
     - cells
     - +72.0
     - +15.4
   * - Macro read data into the rotators
     - +170.0
     - +196.1
     - 6
     - macro read arc
     - +185.2
     - +183.1
   * - C compaction
     - +83.7
     - +32.4
     - 15
     - cells
     - +94.0
     - +35.2
   * - X packing and PC add
     - +88.9
     - +33.7
     - 20
     - cells
     - +92.5
     - +39.5
   * - F accept and free rows
     - +45.9
     - +26.4
     - 10
     - cells
     - +58.7
     - +20.0
   * - Fetch in
     - +45.9
     - +25.0
     - 10
     - cells
     - +105.1
     - +9.4
   * - ``fetch_ready`` out
     - +294.9
     - +75.7
     - 2
     - cells
     - +286.3
     - +72.3
   * - Credit and flush in
     - +146.6
     - +24.1
     - 3
     - cells
     - +183.4
     - +10.8
   * - Dispatch out
     - +186.4
     - +50.9
     - 3
     - cells
     - +165.5
     - +49.8
   * - APB in
     - +2,364.6
     - +29.7
     - 7
     - cells
     - +2,306.4
     - +14.8
   * - APB out
     - +2,643.5
     - +74.0
     - 3
     - cells
     - +2,625.5
     - +73.8
   * - APB to core crossing
     - +139.5
     - no check
     - 10
     - cells
     - +152.3
     - no check
   * - Core to APB crossing
     - +650.1
     - no check
     - 1
     - cells
     - +597.7
     - no check
   * - Flop to macro
     - +80.0
     - +17.9
     - 19
     - cells, macro hold time at FF
     - +114.5
     - +14.4
   * - Macro to flop
     - +170.0
     - +177.0
     - 6
     - macro read arc
     - +185.2
     - +179.5
   * - Read clock-gate enables (new)
     - +86.8
     - +120.8
     - 17
     - cells
     - none
     - none
   * - Shift mode, any path
     - +139.5
     - +15.2
     - 10
     - cells
     - +152.3
     - +6.4
   * - Shift mode, scan inputs
     - +6,706.9
     - +15.2
     - 3
     - cells
     - +6,763.8
     - +6.4

Two changes of release 1.1 move these figures:

* The read enables add the class of the read clock-gate enables. Its worst
  setup path (+86.8 ps) starts at a read-row flop of group 0
  (``u_pointers.read_row[18]``), passes 17 cells, the last two of them
  inverters that the repair put in to reach the macro band, and ends at the
  gate of lane 3's even macro in group 0, whose clock comes about 90 ps
  before the flops' and which takes 43.2 ps of setup. Its worst hold is
  +120.8 ps.
* Hold is repaired to 15 ps instead of 5 ps. Every hold figure at FF is now
  at least +15.2 ps (1.0: +6.4 ps), the worst on a scan link from
  ``u_credit.difference[190]`` to ``u_credit.counter[44]``. The margin costs
  setup where a port path gets a hold buffer: ``fetch_thread[1]`` now passes
  a 31.2 ps buffer (``hold18495``) ahead of its input buffer on its way to the
  free-row counters, and this path is the block's worst setup path at
  +45.9 ps (1.0: +105.1 ps on the same class).

The P read-pointer loop, which failed first in 1.0 (+41.5 ps), has +65.5 ps
in this layout. With the same layout, uncertainty and port budgets the clock
could shorten by 45.9 ps, to 863.1 ps, before the fetch-thread path fails,
since a register-to-register or port slack falls with the period ps for ps.

The macro figures rest on the typical-only SRAM model and are estimates. The
model gives a read arc of 218 ps (239.8 ps at SS with the 10% late derate, and
196.2 ps at FF with the early one) and 50 ps of setup and of hold at every
input pin. The worst flop-to-macro hold (+17.9 ps, ``u_fetch.write_address[12]``
into a row store's ``wdata_in[12]``) is set by that hold time.

Path reports
============

The worst path of every class, setup at SS and hold at FF in both modes, is
given in trimmed form in *Worst path excerpts*, which
``scripts/path_excerpts.py`` generates from the reports. The full reports,
with the ten worst endpoints of each class and clock group and the clock
paths expanded, were kept outside the repository.

Limits of the classes
=====================

Three classes do not stand apart from their neighbours:

* Macro to flop and the macro read data into the rotators give the same setup
  path, because every read bit ends in the A register. They differ at FF,
  where the row store's tag and PC go into the A register without logic.
* The worst free-row update and the worst fetch input path are the same path
  in this layout, from ``fetch_thread[1]`` to ``u_fetch.free_rows[4]``.
* The D decision class ends at every input of the packing unit's D register,
  so its worst hold is the uop data (``c_uop`` into ``first_uop``) and not a
  select.

Window sizing is bounded from the row masks and shares its ends with the
read-pointer loop. The data clock gates of the pipeline registers are in no
class.

A layout in which the credit counters were renamed (``u_credit.counter`` to
``u_credit.tally`` in the DEF and the SPEF) ended the func session at SS with
``FAIL D credit loop: no register matches ^u_credit\.counter\[``, the other
classes timed, a last line of ``FAIL`` and exit status 1 (release 1.0 run of
the script).

Release 1.2
===========

Release 1.2's layout was timed the same way, on the development build of
commit 9b9baac, which its release run rebuilt byte for byte, with the
parasitics of the release 1.2 record run (``build/signoff/balta_ibuf_eco1``).
The three classes of the change's cells are added: the fan-out of
``u_regs.full_read`` in func, and its two scan links in shift. The last two
columns are release 1.1's, from the table above. Trimmed paths are in
*Worst path excerpts* of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup, SS
     - Hold, FF
     - 1.1 setup
     - 1.1 hold
   * - P read-pointer loop
     - +65.5
     - +25.9
     - +65.5
     - +25.9
   * - P window sizing (row masks into P)
     - +60.2
     - +89.9
     - +60.2
     - +89.9
   * - D credit loop
     - +77.9
     - +38.4
     - +78.0
     - +38.4
   * - D decision into the X selects
     - +58.1
     - +20.3
     - +65.9
     - +20.3
   * - Macro read data into the rotators
     - +169.9
     - +196.1
     - +170.0
     - +196.1
   * - C compaction
     - +82.4
     - +32.4
     - +83.7
     - +32.4
   * - X packing and PC add
     - +88.9
     - +33.7
     - +88.9
     - +33.7
   * - F accept and free rows
     - +45.6
     - +27.8
     - +45.9
     - +26.4
   * - Fetch in
     - +45.6
     - +26.3
     - +45.9
     - +25.0
   * - ``fetch_ready`` out
     - +295.2
     - +74.3
     - +294.9
     - +75.7
   * - Credit and flush in
     - +146.3
     - +24.2
     - +146.6
     - +24.1
   * - Dispatch out
     - +186.6
     - +49.4
     - +186.4
     - +50.9
   * - APB in
     - +2,364.2
     - +29.7
     - +2,364.6
     - +29.7
   * - APB out
     - +2,643.6
     - +74.0
     - +2,643.5
     - +74.0
   * - APB to core crossing
     - +134.1
     - no check
     - +139.5
     - no check
   * - Core to APB crossing
     - +650.1
     - no check
     - +650.1
     - no check
   * - Flop to macro
     - +80.0
     - +17.9
     - +80.0
     - +17.9
   * - Macro to flop
     - +169.9
     - +177.1
     - +170.0
     - +177.0
   * - Read clock-gate enables
     - +61.7
     - +130.2
     - +86.8
     - +120.8
   * - FULL_READ fan-out (new)
     - +235.3
     - +28.9
     - none
     - none
   * - Shift mode, any path
     - +134.1
     - +13.8
     - +139.5
     - +15.2
   * - Shift mode, scan inputs
     - +6,706.9
     - +13.8
     - +6,706.9
     - +15.2
   * - Shift mode, link into FULL_READ (new)
     - +9,803.3
     - +24.5
     - none
     - none
   * - Shift mode, link out of FULL_READ (new)
     - +9,786.6
     - +28.9
     - none
     - none

The fan-out of FULL_READ has +235.3 ps, because the flop is launched at the
latency of the configuration registers and its worst path, six cells across
the band, takes 463 ps of cell delay. The ORs on the read enables cost the
read clock-gate enables 25.1 ps of setup (+61.7 ps against +86.8 ps). The
two new scan links hold by +24.5 and +28.9 ps at FF in shift. The worst hold
of the block, +13.8 ps on the scan link from ``u_credit.difference[192]`` to
``u_credit.counter[217]``, lies outside the change: that net and its clocks
are unchanged in the DEF, and its figure moved with the extraction of
rerouted neighbours (run record *Release 1.2*). The other classes moved by
at most 7.8 ps, in the D decision class at SS.


Release 1.3, the 1.2 GHz grade
==============================

The grade's layout was timed the same way at 833 ps, with
``constraints/func_1g2.sdc`` and ``constraints/shift_1g2.sdc``, on the
development build of commit e264cc2 (DEF md5 d46860d9...) and the
parasitics of the grade's first sign-off run
(``build/signoff/balta_ibuf_1g2``). The sessions ran with
``GRADE_SETTINGS=flow/settings_1g2.tcl`` in the environment, which selects
the grade's constraints. The last two columns are release 1.2's, from the
table above, at 909 ps. Trimmed paths are in *Worst path excerpts* of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup, SS
     - Hold, FF
     - 1.2 setup
     - 1.2 hold
   * - P read-pointer loop
     - +29.4
     - +22.7
     - +65.5
     - +25.9
   * - P window sizing (row masks into P)
     - +33.5
     - +73.5
     - +60.2
     - +89.9
   * - D credit loop
     - +48.8
     - +38.1
     - +77.9
     - +38.4
   * - D decision into the X selects
     - +25.5
     - +23.1
     - +58.1
     - +20.3
   * - Macro read data into the rotators
     - +109.5
     - +206.4
     - +169.9
     - +196.1
   * - C compaction
     - +46.9
     - +24.8
     - +82.4
     - +32.4
   * - X packing and PC add
     - +54.9
     - +35.1
     - +88.9
     - +33.7
   * - F accept and free rows
     - +15.4
     - +27.5
     - +45.6
     - +27.8
   * - Fetch in
     - +68.4
     - +22.8
     - +45.6
     - +26.3
   * - ``fetch_ready`` out
     - +235.2
     - +72.2
     - +295.2
     - +74.3
   * - Credit and flush in
     - +121.5
     - +23.2
     - +146.3
     - +24.2
   * - Dispatch out
     - +154.8
     - +53.1
     - +186.6
     - +49.4
   * - APB in
     - +1,888.5
     - +21.8
     - +2,364.2
     - +29.7
   * - APB out
     - +2,645.6
     - +63.7
     - +2,643.6
     - +74.0
   * - APB to core crossing
     - +106.8
     - no check
     - +134.1
     - no check
   * - Core to APB crossing
     - +472.8
     - no check
     - +650.1
     - no check
   * - Flop to macro
     - +52.1
     - +16.8
     - +80.0
     - +17.9
   * - Macro to flop
     - +109.5
     - +178.1
     - +169.9
     - +177.1
   * - Read clock-gate enables
     - +50.5
     - +117.5
     - +61.7
     - +130.2
   * - FULL_READ fan-out
     - +162.7
     - +41.0
     - +235.3
     - +28.9
   * - Shift mode, any path
     - +106.8
     - +15.2
     - +134.1
     - +13.8
   * - Shift mode, scan inputs
     - +6,699.5
     - +15.2
     - +6,706.9
     - +13.8
   * - Shift mode, link into FULL_READ
     - +9,802.5
     - +26.0
     - +9,803.3
     - +24.5
   * - Shift mode, link out of FULL_READ
     - +9,749.7
     - +41.0
     - +9,786.6
     - +28.9

Every class meets 833 ps without a change to the RTL. The four classes that
the plan expected to fail by 10 to 20 ps (D's decision, P's window sizing,
the read clock-gate enables and the P read-pointer loop) hold +25.5, +33.5,
+50.5 and +29.4 ps. Synthesis for 833 ps built them again for the
shorter period and took SLVT cells where the paths needed them (5.5% of cells after
synthesis against 2.3% for release 1.2, 23.6% after layout against 13.8%).
The worst setup class is now F's accept and free-row update, +15.4 ps, from
``u_regs.credit_load`` through 32 levels. The worst hold at FF is +15.2 ps on
a scan link inside the group 1 rotator, and flop to macro holds +16.8 ps.

Release 1.4, the base with spare cells
======================================

Release 1.4's base was timed the same way at 833 ps, on the development
build of commit 1cde6b9 (DEF md5 eef5a70d...), which the release run
rebuilt byte for byte, and the parasitics of its sign-off run with
``--record`` (``build/signoff/balta_ibuf_1g2_spare``). The sessions ran with
``GRADE_SETTINGS=flow/settings_1g2_spare.tcl`` in the environment. The last
two columns are release 1.3's, from the table above. Trimmed paths are in
*Worst path excerpts* of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup, SS
     - Hold, FF
     - 1.3 setup
     - 1.3 hold
   * - P read-pointer loop
     - +42.9
     - +23.7
     - +29.4
     - +22.7
   * - P window sizing (row masks into P)
     - +53.4
     - +73.1
     - +33.5
     - +73.5
   * - D credit loop
     - +62.3
     - +35.7
     - +48.8
     - +38.1
   * - D decision into the X selects
     - +31.8
     - +24.7
     - +25.5
     - +23.1
   * - Macro read data into the rotators
     - +105.8
     - +208.4
     - +109.5
     - +206.4
   * - C compaction
     - +26.1
     - +25.0
     - +46.9
     - +24.8
   * - X packing and PC add
     - +64.1
     - +31.2
     - +54.9
     - +35.1
   * - F accept and free rows
     - +28.1
     - +36.1
     - +15.4
     - +27.5
   * - Fetch in
     - +37.7
     - +20.0
     - +68.4
     - +22.8
   * - ``fetch_ready`` out
     - +235.2
     - +73.7
     - +235.2
     - +72.2
   * - Credit and flush in
     - +117.0
     - +23.5
     - +121.5
     - +23.2
   * - Dispatch out
     - +158.8
     - +48.7
     - +154.8
     - +53.1
   * - APB in
     - +2,342.5
     - +17.9
     - +1,888.5
     - +21.8
   * - APB out
     - +2,613.6
     - +42.5
     - +2,645.6
     - +63.7
   * - APB to core crossing
     - +74.6
     - no check
     - +106.8
     - no check
   * - Core to APB crossing
     - +502.3
     - no check
     - +472.8
     - no check
   * - Flop to macro
     - +59.9
     - +19.9
     - +52.1
     - +16.8
   * - Macro to flop
     - +105.8
     - +180.2
     - +109.5
     - +178.1
   * - Read clock-gate enables
     - +51.8
     - +112.8
     - +50.5
     - +117.5
   * - FULL_READ fan-out
     - +94.3
     - +47.0
     - +162.7
     - +41.0
   * - Shift mode, any path
     - +74.6
     - +15.3
     - +106.8
     - +15.2
   * - Shift mode, scan inputs
     - +6,734.8
     - +15.3
     - +6,699.5
     - +15.2
   * - Shift mode, link into FULL_READ
     - +9,803.5
     - +20.2
     - +9,802.5
     - +26.0
   * - Shift mode, link out of FULL_READ
     - +9,728.4
     - +47.0
     - +9,749.7
     - +41.0

Every class meets 833 ps. The placement of the base differs from release
1.3's, so the core classes moved by up to 31 ps either way: the worst setup class
is now C's compaction, +26.1 ps, and F's accept went from +15.4 to
+28.1 ps. The repair price of the base (1% of the period worth 10% of cell
area) raised the SLVT share from 23.6% to 26.0% of cells. The worst hold at
FF is +15.3 ps on a scan link inside the group 1 rotator, and flop to macro
holds +19.9 ps.

Release 1.5, COUNT_STOP
=======================

Release 1.5 is a change by metal alone on release 1.4's routed database. Its
layout was timed the same way at 833 ps, on the development build of the
change whose DEF ``grade/release_1_5.md5`` holds (1b47acea...), with the
parasitics and library copies of a sign-off run of its slack
(``build/signoff/eco2_try``). Release 1.4's base was timed
again by the same script, with the parasitics and library copies of
``build/signoff/balta_ibuf_1g2_spare``, and gave every class of the 1.4
section exactly the figure given there. The sessions ran with
``GRADE_SETTINGS=flow/settings_1g2_spare.tcl`` and ``CHECK_CHANGE_CLASSES=1``
in the environment. Trimmed paths of the changed layout are in *Worst path
excerpts* of release 1.5.

Classes of the change
---------------------

``CHECK_CHANGE_CLASSES=1`` adds six func classes. Without it the script
prints what it printed before, and the func sessions on the base gave the
summary and reports of the 1.4 run unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Class
     - From
     - To
     - Stand-in on the base
   * - Events into the counters
     - event registers ``u_pack.dispatch_valid``, ``flush`` and
       ``u_credit.flag``
     - ``D`` of the counter flops ``u_regs.g_thread[*].g_counter[*].value``
     - none needed
   * - Counter clock-gate enables
     - any
     - ``ENA`` of the 40 gates ``u_regs.g_thread[*].g_counter[*].u_gate.u_cell``
     - none needed
   * - Into COUNT_STOP
     - any
     - ``D`` of the COUNT_STOP flop
     - to ``u_regs.u_control_gate.u_cell/ENA`` and the ``D`` of
       ``u_regs.full_read``
   * - COUNT_STOP read-back in
     - any
     - ``D`` of the read-back flop
     - to the ``D`` of ``u_regs.read_data[1]``
   * - COUNT_STOP read-back out
     - the read-back flop
     - ``D`` of ``u_apb_slave.prdata[1]``
     - from ``u_regs.read_data[1]``
   * - COUNT_STOP fan-out
     - the COUNT_STOP flop
     - any
     - no class

Both flops of the change are spares and are found by their data nets.
COUNT_STOP is the SDFH whose ``D`` is on ``eco_count_stop_next``
(``spare_s13_sdfh_0``), and the read-back is the one on
``eco_read_count_stop_next`` (``spare_s22_sdfh_0``). The selector fails
unless it finds exactly one, and the enable selector fails unless it finds
40 gates. A layout with ``eco_count_*`` nets is taken as the changed layout,
and any other as the base. On the base, FULL_READ is written from CONTROL
through the control clock gate as COUNT_STOP is, so its flop and that gate's
enable stand in for the paths into COUNT_STOP, and bit 1 of the read data
register stands in for the read-back. The read-back out class crosses from ``core_clk`` to ``apb_clk``
and has no hold check by constraint.

A copy of the changed layout with ``eco_count_stop_next`` renamed in the DEF
and the SPEF ended the func session at SS with ``FAIL into COUNT_STOP: 0 SDFH
flops have their D pin on eco_count_stop_next, not one``, the same line for
the fan-out class, the other classes timed, a last line of ``FAIL`` and exit
status 1.

Sessions
--------

Each session ran on 3 threads, two at a time, while other runs shared the
machine. The times are therefore longer than those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Session
     - Release 1.4 base
     - Release 1.5
   * - func at SS
     - 349 s
     - 174 s
   * - func at FF
     - 288 s
     - 144 s
   * - shift at SS
     - 133 s
     - 81 s
   * - shift at FF
     - 144 s
     - 82 s

The session of release 1.5 in func mode at SS was started as follows::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 GRADE_SETTINGS=flow/settings_1g2_spare.tcl \
     CHECK_CHANGE_CLASSES=1 CHECK_DEF=build/g12e/pnr/final.def CHECK_MODE=func CHECK_CORNER=ss \
     CHECK_SPEF=build/signoff/eco2_try/parasitics/SS.spef \
     CHECK_LIBERTY_ROOT=build/signoff/eco2_try/liberty REPORT_DIR=$REPORTS \
     openroad -exit -no_splash -threads 3 scripts/worst_paths.tcl > func_ss.log

The excerpts were generated by ``scripts/path_excerpts.py`` from the reports
of the four sessions on the changed layout, with the six classes of the
change added to its class list.

Paths by class
--------------

Slack is in ps. The first two columns are release 1.5's, on the parasitics
of ``build/signoff/eco2_try``. The last two are release 1.4's base, on
the parasitics of ``build/signoff/balta_ibuf_1g2_spare``, and for the
paths into COUNT_STOP and the read-back they are the figures of the
stand-ins above. The macro
figures rest on the typical-only SRAM model and are estimates. None of the
change's classes passes a macro.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup, SS
     - Hold, FF
     - 1.4 setup
     - 1.4 hold
   * - P read-pointer loop
     - +42.3
     - +23.7
     - +42.9
     - +23.7
   * - P window sizing (row masks into P)
     - +53.5
     - +73.1
     - +53.4
     - +73.1
   * - D credit loop
     - +61.4
     - +35.7
     - +62.3
     - +35.7
   * - D decision into the X selects
     - +31.7
     - +24.9
     - +31.8
     - +24.7
   * - Macro read data into the rotators
     - +105.8
     - +208.3
     - +105.8
     - +208.4
   * - C compaction
     - +26.7
     - +24.9
     - +26.1
     - +25.0
   * - X packing and PC add
     - +64.0
     - +31.2
     - +64.1
     - +31.2
   * - F accept and free rows
     - +25.9
     - +36.2
     - +28.1
     - +36.1
   * - Fetch in
     - +38.0
     - +18.7
     - +37.7
     - +20.0
   * - ``fetch_ready`` out
     - +235.2
     - +74.5
     - +235.2
     - +73.7
   * - Credit and flush in
     - +116.8
     - +22.7
     - +117.0
     - +23.5
   * - Dispatch out
     - +158.7
     - +49.5
     - +158.8
     - +48.7
   * - APB in
     - +2,342.4
     - +17.9
     - +2,342.5
     - +17.9
   * - APB out
     - +2,613.6
     - +42.5
     - +2,613.6
     - +42.5
   * - APB to core crossing
     - +70.6
     - no check
     - +74.6
     - no check
   * - Core to APB crossing
     - +488.4
     - no check
     - +502.3
     - no check
   * - Flop to macro
     - +59.9
     - +20.1
     - +59.9
     - +19.9
   * - Macro to flop
     - +105.8
     - +180.1
     - +105.8
     - +180.2
   * - Read clock-gate enables
     - +51.7
     - +112.8
     - +51.8
     - +112.8
   * - FULL_READ fan-out
     - +93.5
     - +47.3
     - +94.3
     - +47.0
   * - Events into the counters (new)
     - +30.6
     - +32.4
     - +43.6
     - +32.5
   * - Counter clock-gate enables (new)
     - +18.1
     - +117.6
     - +108.6
     - +81.0
   * - Into COUNT_STOP (new)
     - +288.5
     - +36.7
     - +279.5
     - +81.7
   * - COUNT_STOP read-back in (new)
     - +314.6
     - +36.2
     - +184.1
     - +37.1
   * - COUNT_STOP read-back out (new)
     - +607.2
     - no check
     - +632.5
     - no check
   * - COUNT_STOP fan-out (new)
     - +132.7
     - +28.7
     - none
     - none
   * - Shift mode, any path
     - +70.6
     - +15.3
     - +74.6
     - +15.3
   * - Shift mode, scan inputs
     - +6,734.5
     - +15.3
     - +6,734.8
     - +15.3
   * - Shift mode, link into FULL_READ
     - +9,803.5
     - +20.2
     - +9,803.5
     - +20.2
   * - Shift mode, link out of FULL_READ
     - +9,727.3
     - +47.3
     - +9,728.4
     - +47.0

Every class meets 833 ps on the changed layout. The change costs the
counters' clock-gate enables 90.5 ps of setup (+18.1 ps against +108.6 ps),
which makes them the block's worst setup class. Their worst path starts at
the core reset synchronizer (``u_core_reset.stage[3]``), passes 13 cells of
release 1.4 and the spare AO22 of counter 6.1's enable
(``spare_s14_ao22_0``, 51.5 ps), and ends at an LVT gate
(``ICGx8DC_ASAP7_75t_L``) that takes 91.4 ps of setup for a rising enable.
Their worst hold is +117.6 ps, through the spare AO22 of counter 5.4's
enable, where the base had +81.0 ps on two cells from ``flush[0]``. The
paths into the counter flops keep release 1.4's cells, but the nets at the
edge of their logic that also reach a flush or stall counter's enable now
load a spare gate too. Their worst, from ``u_credit.flag[18]`` to bit 31 of
counter 4.2, lost 13.0 ps (+30.6 against +43.6 ps).

The COUNT_STOP flop and its read-back are clocked from leaves of the core
clock tree, not through the control clock gate, and each feeds its output
back through its own AOI22. Their worst hold is that loop (+36.7 and
+36.2 ps), and their worst setup paths start at the core reset (+288.5 and
+314.6 ps). The read-back reaches ``u_apb_slave.prdata[1]`` through its AO22
and a NOR2 of release 1.4 (``_068610_``) with +607.2 ps. The fan-out of
COUNT_STOP has +132.7 ps at SS, through the trunk buffer
(``spare_t2_buf_0``) to counter 6.3's enable. Its worst hold is the scan
link to ``spare_s13_sdfh_1`` (+28.7 ps), because the class ends at every
pin.

Release 1.4's classes moved by up to 2.2 ps inside the core clock, from the
extraction of the new wires beside their nets, and more where a net of the
change's reset or address decode gained a spare gate's input: the APB to
core crossing lost 4.0 ps (+70.6 against +74.6 ps) and the core to APB
crossing 13.9 ps (+488.4 against +502.3 ps). The worst setup outside the
change's classes is F's accept at +25.9 ps, and the
worst hold of the block is +15.3 ps on the scan link inside the group 1
rotator. In func mode the worst hold is APB in at +17.9 ps.

Both spare flops sit on the scan chains, ``spare_s13_sdfh_0`` behind a hold
buffer and ``spare_s22_sdfh_0`` behind ``u_credit.limit[116]``. No shift
class names them, so their links are timed only within the shift mode's
any-path class.
