===========
Worst paths
===========

The routed layout of commit b0b2319 was timed class by class, to show how
far each part of the pipeline, each port group and the macro paths stand from
failing. The layout and parasitics are those of a clean ``make signoff`` of
that commit on a fresh clone, which ended with SIGNOFF PASS (29 checks) and
passed all 10 of the project's own steps. The layout is ``build/pnr/final.def``
and the parasitics are those that the sign-off command extracted
(``build/signoff/balta_ibuf/parasitics/SS.spef`` and ``FF.spef``, one RC set,
since ASAP7 has no other).

``scripts/worst_paths.tcl`` reads the layout at one corner in one session,
with the mode's constraints and propagated clocks, and reports the worst path
of each class, for setup at SS and for hold at FF. The four sessions ran on 4 threads
each, one after another, in 472 s (func at SS 163 s, func at FF 147 s, shift
at SS 76 s, shift at FF 86 s). Each was started as follows, with ``$BUILD`` the
build folder of that run, here for func at SS::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CHECK_DEF=$BUILD/pnr/final.def \
     CHECK_MODE=func CHECK_CORNER=ss CHECK_SPEF=$BUILD/signoff/balta_ibuf/parasitics/SS.spef \
     CHECK_LIBERTY_ROOT=$BUILD/signoff/balta_ibuf/liberty REPORT_DIR=$REPORTS \
     openroad -exit -no_splash -threads 4 scripts/worst_paths.tcl > func_ss.log

Synthesis is flat and names no combinational cell, so each class is bounded
by register names, ports and macro pins alone. Flops are taken at their D
pins, which keeps the scan links, stitched by location, out of the functional
classes. The shift classes take every path and the scan inputs. A selector
that matches nothing fails the session, and so does a class without a timed
path. Only the two APB crossings are let through empty at FF, because they
have no hold check by constraint.

The worst figures agree with the sign-off command's own timing of the same
run, which gave setup +41.5 ps in func and +152.3 ps in shift at SS, and hold
+6.4 ps at FF in both modes. The sign-off sessions read their own copies of
the sequential libraries, whose clock gate arcs carry no condition, and
``CHECK_LIBERTY_ROOT`` names them. With the kit's libraries the shift sessions
chose another register for the port budgets (``u_credit.counter[197]`` instead
of ``g_group[1].u_row_table.g_thread[2].rows[194]`` at FF), so the scan port
paths moved, and the worst shift hold came out at +6.6 ps on an inner scan
link. The func sessions gave the same figures with either set.

Paths by class
==============

Slack is in ps. Levels are the cells after the launching flop or macro on the
setup path. Net delay is the RC delay of the wires alone, since their
capacitance is counted in the delay of the cell that drives them. A path is
limited by the macro when its macro arcs make a quarter or more of its delay.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 10 28

   * - Class
     - Setup, SS
     - Hold, FF
     - Levels
     - Limited by
   * - P read-pointer loop
     - +41.5
     - +30.0
     - 24
     - cells
   * - P window sizing (row masks into P)
     - +46.7
     - +95.2
     - 22
     - cells
   * - D credit loop
     - +81.5
     - +37.0
     - 18
     - cells
   * - D decision into the X selects
     - +72.0
     - +15.4
     - 25
     - cells
   * - Macro read data into the rotators
     - +185.2
     - +183.1
     - 7
     - macro read arc
   * - C compaction
     - +94.0
     - +35.2
     - 16
     - cells
   * - X packing and PC add
     - +92.5
     - +39.5
     - 20
     - cells
   * - F accept and free rows
     - +58.7
     - +20.0
     - 24
     - cells
   * - Fetch in
     - +105.1
     - +9.4
     - 10
     - cells
   * - ``fetch_ready`` out
     - +286.3
     - +72.3
     - 2
     - cells
   * - Credit and flush in
     - +183.4
     - +10.8
     - 3
     - cells
   * - Dispatch out
     - +165.5
     - +49.8
     - 4
     - cells
   * - APB in
     - +2,306.4
     - +14.8
     - 9
     - cells
   * - APB out
     - +2,625.5
     - +73.8
     - 3
     - cells
   * - APB to core crossing
     - +152.3
     - no check
     - 10
     - cells
   * - Core to APB crossing
     - +597.7
     - no check
     - 2
     - cells
   * - Flop to macro
     - +114.5
     - +14.4
     - 21
     - cells, macro hold time at FF
   * - Macro to flop
     - +185.2
     - +179.5
     - 7
     - macro read arc
   * - Shift mode, any path
     - +152.3
     - +6.4
     - 10
     - cells
   * - Shift mode, scan inputs
     - +6,763.8
     - +6.4
     - 3
     - cells

Wire is never the limit. On the setup paths of the pipeline (P, C, D, X, F
and the read data) net delay is 1.0% to 2.4% of the delay inside the block,
and on the port, crossing and macro input paths at most 10% (61.5 ps on the
APB input path from the north pins). The largest share is at FF, 31.4 ps of
147 ps on the flop-to-macro hold path, whose last net runs into the macro band.

The macro figures rest on the typical-only SRAM model and are estimates. The
model gives a read arc of 218 ps (239.8 ps at SS with the 10% late derate, and
196.2 ps at FF with the early one) and 50 ps of setup and of hold at every
input pin, whatever the slew and load. The worst flop-to-macro hold
(+14.4 ps, ``u_fetch.write_address[3]`` into a row store's ``wdata_in[3]``)
is set by that hold time. The worst read path would fail only with a read arc
of 425 ps at SS, 1.77 times the derated model.

At a faster clock every register-to-register slack falls with the period, ps
for ps, and the P read-pointer loop fails first. The clock can shorten by
41.5 ps, from 909 ps to 867.5 ps (1.153 GHz), before the loop fails, with the
same layout, uncertainty and port budgets. Window sizing follows at 46.7 ps and
the free-row update at 58.7 ps. Hold does not depend on the period.

Path reports
============

The read-pointer loop at SS is the block's worst setup path. It starts at the
one-hot read row, which selects the row masks through two inverters of fanout
15 and 22, and ends at the binary read row::

   Startpoint: g_group[0].u_pointers.read_hot[42]$_DFFE_PP_
   Endpoint: g_group[0].u_pointers.read_row[12]$_DFFE_PP_
                         226.2  226.2   clock network delay (propagated)
        8    9.9   91.7   90.5  316.8 v g_group[0].u_pointers.read_hot[42]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
       15   12.7   66.4   42.5  362.8 ^ rebuffer76/Y (INVx3_ASAP7_75t_SL)
       22   15.1   48.3   26.2  389.7 v rebuffer14233/Y (INVx4_ASAP7_75t_SL)
      ...
        1    0.7   19.4   50.5 1040.6 v _098083_/Y (AO332x1_ASAP7_75t_L)
                   19.4    0.1 1040.7 v g_group[0].u_pointers.read_row[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                         196.0 1105.0   clock network delay (propagated)
                         -27.0 1078.0   clock uncertainty
                          20.7 1098.7   clock reconvergence pessimism
                         -16.5 1082.2   library setup time
                                 41.5   slack (MET)

The read data path at SS is the model's arc, then the rotator's select tree.
The first gate drives four loads with a 96.5 ps slew::

   Startpoint: u_storage.g_group[0].g_lane[0].u_bank.u_even.u_macro
   Endpoint: g_group[0].u_rotate.a_instr[323]$_DFF_P_
                   39.7    0.0  246.6 ^ u_storage.g_group[0].g_lane[0].u_bank.u_even.u_macro/rclk (fakeregfile_32x46)
        3   10.0   11.2  239.8  486.4 v u_storage.g_group[0].g_lane[0].u_bank.u_even.u_macro/rdata_out[1] (fakeregfile_32x46)
        4    8.1   96.5   90.9  584.5 v _071773_/Y (AO32x1_ASAP7_75t_R)
        4    2.8   40.3   84.4  672.4 v _080900_/Y (AO32x1_ASAP7_75t_R)
      ...
                   21.4    0.3  877.7 v g_group[0].u_rotate.a_instr[323]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                         193.7 1102.7   clock network delay (propagated)
                         -19.0 1062.9   library setup time
                                185.2   slack (MET)

The worst flop-to-macro hold at FF is one inverter and a 30 ps wire against
the macro's 50 ps hold time::

   Startpoint: u_fetch.write_address[3]$_DFF_P_
   Endpoint: u_storage.g_group[1].g_copy[1].u_row_store.u_macro
        2    4.4   36.2   47.6  156.9 ^ u_fetch.write_address[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        4   41.2   68.6   18.3  176.5 v _064631_/Y (INVx4_ASAP7_75t_R)
                   87.7   30.1  206.6 v u_storage.g_group[1].g_copy[1].u_row_store.u_macro/wdata_in[3] (fakeregfile_64x64)
                         137.1  137.1   clock network delay (propagated)
                           8.0  145.1   clock uncertainty
                          -2.9  142.2   clock reconvergence pessimism
                          50.0  192.2   library hold time
                                 14.4   slack (MET)

The block's worst hold is a scan link from a port, timed in both modes,
because holding ``scan_en`` low leaves the scan input's checks in place::

   Startpoint: scan_in[5] (input port clocked by core_clk)
   Endpoint: g_group[1].u_row_table.g_thread[1].rows[175]$_DFFE_PP_
                         112.5  112.5   clock network delay (propagated)
                           0.0  112.5 v input external delay
        1    6.8   22.8   17.8  131.6 v input9030/Y (BUFx2_ASAP7_75t_R)
        1    0.6    5.7   17.6  154.1 v hold15446/Y (BUFx2_ASAP7_75t_R)
                    5.7    0.0  154.1 v g_group[1].u_row_table.g_thread[1].rows[175]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                         129.9  129.9   clock network delay (propagated)
                           8.0  137.9   clock uncertainty
                           9.7  147.7   library hold time
                                  6.4   slack (MET)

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
* The worst free-row update starts at ``u_regs.credit_load``, which reaches
  ``u_fetch.free_rows`` through the credit-load adjustment and the rows that
  D releases. The accept itself starts at the fetch port and is the worst
  fetch input path (``fetch_thread[0]``, +105.1 ps).
* The D decision class ends at every input of the packing unit's D register,
  so its worst hold is the uop data (``c_uop`` into ``first_uop``) and not a
  select.

Window sizing is bounded from the row masks and shares its ends with the
read-pointer loop. The clock gate enables are in no class.

A layout in which the credit counters were renamed (``u_credit.counter`` to
``u_credit.tally`` in the DEF and the SPEF) ended the func session at SS with
``FAIL D credit loop: no register matches ^u_credit\.counter\[``, the other
classes timed, a last line of ``FAIL`` and exit status 1.

The first runs printed six lines of the SS reports with fragments repeated
inside them, although the figures were right. Each report is one large write
to the standard output, which now has a buffer large enough to take it whole,
and the runs above printed no such line.
