==========================
Balta-IBUF design review
==========================

The plan was reviewed against the requirements before design work. Each
finding below comes with a concrete case that fails, and each fix is part of
the plan and of *Balta-IBUF specification*. A second review of the fixed plan
gave cases SR-1 to SR-5, which are fixed the same way. Testbench runs are
named by their plusargs. A run marked open has not been made yet. Each run
that the table names was seen to fail on a copy of the design without the
fix, except where a row says otherwise (test records *Cut-short thread first
on a bad design*, *Meeting order on a bad design*, *Windows that end at
stops, on a bad design*, *Review rows DR-1 and DR-3 to DR-9 on bad designs*
and *Review rows DR-10 to DR-16, SR-1, SR-3 and SR-5 on bad designs*).
DR-11, DR-13 and DR-16 are cases of timing or of the flow, which no
simulation shows, and DR-14 has no logic to take out. The review of the
release 1.1 read enables (specification, section *Read clocks*) gave PR-1
and PR-2 (test record *Review row PR-1 on a bad design*). The review of the
release 1.2 ECO plan (specification, section *Release 1.2*) gave five
findings, ER-1 to ER-5, all serious. In these rows a run was seen failing
only where the row says so. The review of the plan for the 1.2 GHz grade
(specification, section *The 1.2 GHz grade*) gave GR-1 to GR-5, also all
serious. Their rows name the runs that cover each case and record no run on
a design without the fix. The review of the plan for the spare cells of
release 1.4 (*Balta-IBUF spare cells*) gave SP-1 to SP-4, all
serious. SP-1's check was seen failing on two bad copies of the base (test
record *Spare check bad inputs*); the other rows name runs on the base. The
review of the plan for release 1.5's change by metal alone gave MO-1 to MO-4,
three serious and one moderate, whose rows name the runs on release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One thread per group. T0 offers 4 uops ending in a branch and T1
       offers 8. D gives T1 four slots of its eight, so T1 replays and its
       group is empty for three cycles, about 5 uops per cycle. If T0 always
       offers 8, T1 is refused every time and misses the 7-cycle latency.
     - Serious
     - P sizes each window in uops from two-uop masks in flip-flops, at
       most 4 when the other group also picks and 8 otherwise. D cuts only
       for credits and group rules.
     - ``workload_pair`` (bursts with at most four uops beside another
       share), ``random``, ``parity``. ``workload`` and ``latency`` pass on
       a design without the fix.
   * - DR-2
     - All threads run straight-line code. First place alternates with a
       period of 2 cycles while replay and round robin repeat every 4, so
       four threads are always second behind a full share and never
       dispatch.
     - Serious
     - A thread that was cut short goes first the next time its window
       meets the other group's window in D.
       Otherwise equal levels alternate, as refined by SR-2.
     - ``parity`` (meeting order after its core reset, meetings with one
       thread cut short). ``random`` seed 2 passes on a design without the
       cut-short rule, so it does not cover it.
   * - DR-3
     - T0 and T1 each take 4 issue and 4 completion credits per cycle. A
       2-bit return field gives back at most 3, so output falls to 6 uops per
       cycle.
     - Serious
     - One return lane per group and class with a 4-bit count (0 to 15),
       48 pins.
     - ``workload``, ``workload_pair``, ``credits``
   * - DR-4
     - Row r holds 5 instructions, the read slot is 2 and row r+1 is full.
       One shift of the pair by 2 gives slots 2 to 7 of row r, and slots 5
       to 7 are stale.
     - Serious
     - Row r moves left by s and row r+1 right by cnt(r) - s. Each output
       slot selects by position.
     - ``random`` (both seeds), ``parity``, ``full``, ``flush``. ``workload``
       passes on a design without the fix.
   * - DR-5
     - T0's share ends on an ends-group instruction in slot 1 and T1 fills
       slots 2 to 5 behind it. Or T1's window starts with a begins-group
       instruction and lands in slot 2.
     - Serious
     - The second thread takes nothing in either case.
     - ``random`` (both seeds), with an assertion on every dispatch group,
       and ``parity``. ``workload_pair`` passes on a design without the
       fix.
   * - DR-6
     - Thread 4 has one free row and writes are offered at three
       consecutive edges. All three are accepted because the tail moves only
       at W, and unread rows are overwritten. With 4-bit pointers a full
       buffer reads as empty.
     - Serious
     - A free-row counter per thread, decremented at acceptance.
       ``fetch_ready`` is loaded from the next count. Pointers carry a wrap
       bit.
     - ``full``, ``random``, ``parity``
   * - DR-7
     - Limit 32, 20 load credits outstanding, counter 12. A credit load
       writes 32, and the 20 returns then raise the counter to 52.
     - Serious
     - The credit load adds the new limit minus the old one in D's
       write-back. Counters are 9-bit signed.
     - ``credits``, ``random`` seed 2. Seed 1 passes on a design without the
       fix.
   * - DR-8
     - A load with a flipped encoding bit is charged a load credit from its
       predecode, but the back end decodes another opcode and returns none.
       Each error leaks a credit, and a flipped predecode bit changes the
       charge.
     - Serious
     - An instruction with a parity error becomes one uop, charged 1 issue
       and 1 completion credit, and ends its thread's share. The back end
       returns exactly those.
     - ``parity``, ``random``
   * - DR-9
     - The core acknowledges a read and its reset then clears the read data
       while the acknowledge is in the APB synchronizer, so the read returns
       0 or a mix. A write during a core reset waits and then completes,
       because the APB side cannot see the reset.
     - Serious
     - Holding registers without reset. The core's internal reset is
       synchronized into ``apb_clk`` and ends accesses with
       ``apb_pslverr``. The core reset's minimum length covers the
       handshake.
     - ``reset_core``
   * - DR-10
     - T0 at level 3 has no store credit and a store at its head. The pick
       takes T0 every cycle and D refuses it, so T2 never dispatches
       although it has credits.
     - Serious
     - A registered blocked flag per thread and class, set when D takes
       nothing for lack of that class and cleared by a return in it. The
       pick skips blocked threads.
     - ``credits``, ``apb``
   * - DR-11
     - The credit loop as planned is about 24 logic levels, about 1.29 ns in
       RVT at SS against 882 ps.
     - Serious
     - Every cut's credit result is formed in parallel with the sign as the
       check, the second choice is precomputed for each first cut, and the
       loop uses LVT and SLVT cells. The P read-pointer loop is built the
       same way.
     - Run records *Sizing and first placement* (placed timing at SS, D
       and P loops among the worst ends) and *First sign-off* (routed setup
       +41.5 ps at SS). A design with the serial credit sum drives the same
       outputs and passes every run, and no layout of it was made, so no run
       covers the case.
   * - DR-12
     - The macro Liberty charges 1.345 pJ per edge on ``rclk`` and ``wclk``,
       about 5.9 mW per macro at 1.1 GHz before the 1.2 mW that sign-off
       adds, about 260 mW over the macro band.
     - Serious
     - Each macro clock is gated by its enable. Straps and via arrays over
       the band are sized for about 10 mA per macro.
     - Every run, for example ``workload``, on the SRAM wrappers' clock
       assertion, which stops a design with free-running macro clocks at its
       first edge. Run record *First sign-off*: 121 mW on the workload, 107 mW
       of it in the macros (estimate), and a static drop of 1.02%; the power
       of a design without the fix was not measured.
   * - DR-13
     - The 240 ps macro access, the rotator and a 33-bit parity tree do not
       fit in A.
     - Minor
     - Parity is checked in C.
     - Not covered. A design that checks parity in A drives the same
       outputs and passes every run, ``parity`` included. The case is one of
       timing, and no layout of that design was made.
   * - DR-14
     - The plan miscounted the macro clock pins and the APB pins.
     - Minor
     - Corrected to 72 macro clock pins (``rclk`` and ``wclk``) and 83 APB
       pins. The clock reports count all 72.
     - The own clock report counts 72 macro clock pins (36 ``rclk`` and 36
       ``wclk``), run record *First routing*.
   * - DR-15
     - A write can be accepted at the edge at which the core logic enters
       reset.
     - Minor
     - ``fetch_ready`` is cleared from an earlier synchronizer stage.
     - ``reset_core``, ``parity``, ``reset_apb``
   * - DR-16
     - With ``scan_en`` held at 1 in the flow, paths behind the kit's clock
       gate are untimed in shift and get no hold repair.
     - Minor
     - The flow leaves ``scan_en`` free. Sign-off's shift mode sets it to 1.
     - Run record *First sign-off*: shift mode setup +152 ps at SS and hold
       +6.4 ps at FF. A flow that holds ``scan_en`` was not run.
   * - SR-1
     - After a core reset every limit is 0. A thread is picked, D finds no
       credit and sets its blocked flags. The credit load that follows raises
       the counters, but no uop is outstanding, so no return ever clears the
       flags and the thread is never picked again.
     - Serious
     - A credit load clears all four flags of each selected thread, and
       wins over a flag set at the same edge.
     - ``credits``, ``workload_pair``, ``full``, ``apb``, ``reset_core``,
       ``reset_apb``
   * - SR-2
     - Two threads of equal level that were both cut short are not ordered.
       When the two groups' windows meet in D only every second cycle,
       alternation by cycle puts the same group first each time, and the
       other thread is refused whenever the first share ends a group.
     - Serious
     - The thread that was cut short goes first only when it alone was.
       Otherwise the group that was second the last time two windows met
       goes first.
     - ``parity`` (meeting order after its core reset). ``random`` seed 2
       passes on a design that alternates by cycle, so it does not cover it.
   * - SR-3
     - With two reset synchronizer flops, the only earlier stage for
       ``fetch_ready`` is the first, which samples the pin and can be
       metastable. The fetch unit and the block can then disagree on whether
       a write was accepted.
     - Serious
     - Three flops. ``fetch_ready`` is cleared from stage 2 and every other
       flop resets from stage 3.
     - ``reset_core``, which sees a two-flop synchronizer only because
       ``fetch_ready`` then changes one edge early. The synchronizer structure
       is checked by the sign-off crossing check, which passed in the run of
       *First sign-off*; it was not run on the two-flop design.
   * - SR-4
     - Straight-line code with an ends-group instruction every third
       instruction. P ends windows only at branches, so it sizes windows of
       four and D cuts each at three, and every cut costs the group up to
       three cycles.
     - Serious
     - A stop mask and a begin0 bit are written with each row, and P ends
       windows at stops.
     - ``workload_pair`` (bursts of one thread whose windows end at
       ends-group and begins-group instructions), ``random`` and ``parity``
       (group rules). ``workload`` has neither kind of instruction and passes
       on a design without the fix.
   * - SR-5
     - A write of t is accepted at the edge at which a flush of t acts. The
       write is kept, but the free-row count is loaded with 16, so the
       buffer accepts a 17th write, which overwrites an unread row.
     - Serious
     - The flush loads 15 when a write of t is accepted at that edge, and
       16 otherwise.
     - ``full``, ``random`` (both seeds)
   * - PR-1
     - Lane l clocks the macro of row r when l >= s and that of row r+1
       otherwise. Row r holds 4 instructions, s = 2 and row r+1 joins: the
       window takes row r+1's slots 0 to 5 from lanes 0 to 5, but lanes 2
       to 5 clocked the macro of row r, so four slots dispatch the
       instructions that an earlier read left in row r+1's macros.
     - Serious
     - Lane l clocks row r's macro when s <= l <= last(r) and l < s + N,
       and row r+1's when row r+1 joins and l < s + N - cnt(r), so a lane
       of a partial row can clock both. Assertions ``a_slots_clocked``
       (every slot taken came from a macro clocked in P) and
       ``a_lane_reads`` (at most N lane macros per read).
     - ``random`` (both seeds), ``workload_pair``, ``full``, ``flush``,
       ``parity``, ``reset_core``, ``reset_apb``, and both assertions.
       ``workload``, ``latency``, ``credits`` and ``apb`` pass on a design
       without the fix when the assertions are left out. The sign-off
       command plants the bad rule as a fault that its bench check must
       catch.
   * - PR-2
     - The saving is stated at full rate, 36 read clocks per cycle cut to
       12, about 65 mW in the plan. The sign-off power run averages the
       read clocks over the ``workload`` run, in which a group reads in
       43.5% of the cycles, so a full-rate figure overstates what sign-off
       measures.
     - Minor
     - The specification states the saving as the sign-off power run
       measures it, beside the full-rate figure, both estimates on the
       typical-only macro model.
     - The sign-off power runs of release 1.0 and release 1.1: 121.3 mW
       and 87.6 mW, 15.65 and 4.35 read clock pulses per cycle, a saving of
       33.7 mW against 71 mW at full rate (specification, section *Macro
       clock power*; estimates on the typical-only macro model). The fix
       is to a statement, so there is no design without it to run.
   * - ER-1
     - The ``apb`` run of release 1.1 lists 0x00C among the unmapped
       offsets. It reads and writes there and expects ``apb_pslverr``. In
       release 1.2 the read returns without it, and the write of
       0xFFFF_FFFF leaves FULL_READ at 1.
     - Serious
     - The testbench of the patch takes 0x014 in its place and checks the
       reset value and read-back of CONTROL. This is the only run of
       release 1.1 that changes.
     - The patched ``apb`` run on the ECO's design. The unchanged testbench
       of release 1.1 was seen failing on the RTL of release 1.2. Its
       ``apb`` run reports ``APB read of 00c ended without pslverr`` and
       ``APB write of 00c ended without pslverr`` and ends ``BENCH FAIL 2
       errors``.
   * - ER-2
     - An OR on the clock gate's ``ENA`` alone gives a clock pulse with
       ``ren_in`` low, so with FULL_READ at 1 the macro keeps its old data.
       Equivalence with the patched RTL fails on 34 ``ren_in`` pins.
     - Serious
     - Each OR is placed on the net whose buffer tree feeds both pins, and
       its output drives exactly those two. The ECO script checks this by
       query.
     - ``equiv`` and ``rtl`` of the sign-off run on the ECO's netlist, and
       the script's pin check. The check was seen failing on the variant
       ``enable_only`` (``make eco-variants``), which stops with
       ``FAIL eco_read_enable_or_... drives {...u_read_gate.u_cell/ENA},
       not {...u_macro/ren_in} {...u_read_gate.u_cell/ENA}``.
   * - ER-3
     - Chain 15 holds every ``apb_clk`` flop and passes the middle of the
       band. Stitched into it, the new flop's two links cross between
       ``apb_clk`` and ``core_clk``, where the shift timing cuts hold, and
       the crossing check does not judge scan paths.
     - Serious
     - The flop is stitched only into the core-clock chain of the stripe
       that holds it (0 to 14). The ECO script checks that every flop of
       the chosen chain is clocked by ``core_clk``.
     - Scan shift through every chain on the ECO's netlist (``make
       scan-shift``), hold on both new links in shift at FF (worst-path
       table), and the variant ``apb_chain``, which stops with ``the chosen
       scan chain holds u_apb_slave.prdata[16]$_SDFF_PP0_, clocked by
       apb_clk, not core_clk``.
   * - ER-4
     - The routed database has fill in every free site, so legalization
       with every cell of release 1.1 fixed finds no room. Removing and
       refilling all fill would count thousands of cells against the
       bounds.
     - Serious
     - Only the fill under the chosen sites is removed, and only those gaps
       are refilled, with refill cells named apart from the old fill. The
       frozen check lists the removed fill cells among its exceptions, with
       the reason.
     - The ``frozen`` check of the ECO's configuration (run record
       *Release 1.2*): 58 cells added, none removed, resized or moved, 180
       nets rerouted. The check leaves fill out of its counts. The ECO
       script's own count, in ``build/eco/pnr/eco_changes.rpt``, gives 249
       fill cells removed and 32 refilled, so 90 cells were added with the
       refill, against the bound of 200. A design without the fix cannot be
       built, since the legalizer finds no free site.
   * - ER-5
     - The macro clock gates take the clock at about 145 to 218 ps and the
       flops at about 200 to 262 ps, with 31.8 ps of skew. Hung on an early
       macro-gate leaf, the new flop would take it near 175 ps, and with
       the tree frozen the skew would grow to about 87 ps against the limit
       of 60 ps.
     - Serious
     - The new clock gate joins the clock net that feeds
       ``u_regs.u_priority_gate``. Latency and skew are checked before
       routing.
     - The clock report per sink class on the ECO's layout, which names
       the new flop's latency, and the variant ``clock_root`` (the new gate
       on the net of the ``core_clk`` port), which stops before routing with
       ``core_clk skew over 60 ps with the new flop`` (new flop at 76.1 ps,
       skew 208.2 ps at SS on placement estimates). The case itself did not
       arise on this layout. With the new gate on the clock net of the
       macro gate that takes the clock earliest (``clknet_leaf_21_core_clk``,
       164.7 ps at SS), a development run of the ECO script put the new flop
       at 225.2 ps and the skew at 37.8 ps, because the gate and its gated
       net add about 60 ps where the case assumed 25.
   * - GR-1
     - The grade has the function of release 1.2, but its closure estimate
       took 76 ps off each class of release 1.1's worst-path table. Taken
       from release 1.2's table, the decision of D into the X selects
       (+58.1 ps) comes out near -18 ps rather than -10 ps, the read
       clock-gate enables with the FULL_READ OR (+61.7 ps) come out near
       -14 ps and were missing from the list, and flop to macro (+80.0 ps)
       is left with about +4 ps.
     - Serious
     - Every class is estimated from release 1.2's table, and the four
       classes expected to fail are listed. The loops of D and P already
       use LVT and SLVT cells, and the skew inside the P bank costs the
       read-pointer loop only about 9 ps, so neither a threshold swap nor
       useful skew closes them. Logic restructuring is expected, under the
       grade's rule for RTL changes (specification, section *The 1.2 GHz
       grade*).
     - The grade's worst-path table in run record *Worst paths*, section
       *Release 1.3, the 1.2 GHz grade*, with every class at SS setup and FF
       hold beside its release 1.2 figure. Synthesis and layout for 833 ps
       closed every class without an RTL change: D's decision +25.5 ps, P's
       window sizing +33.5 ps, the read clock-gate enables +50.5 ps, the P
       read-pointer loop +29.4 ps, and the worst, F's accept, +15.4 ps.
   * - GR-2
     - The core is held at 339 rows of 3,821 sites (18,886 um2). Release
       1.2's netlist starts it at 62.4%, and the floorplan check accepts up
       to 64%, so only 0.64 x 18,886 - 11,792 = 295 um2 (about 2,100 cells)
       remain. The die-area goal passes for any netlist in a held outline
       and would not flag a grade that outgrows it.
     - Serious
     - The specification states the headroom (section *The 1.2 GHz
       grade*). Threshold-voltage swaps, which keep the footprint in ASAP7,
       come before upsizing, and a grade that needs more area is no longer
       a drop-in and needs its own review.
     - The floorplan and scan check (``make grade-check-floorplan``) on the
       grade's placed design, with its starting utilization against the
       bound of 64%: 63.4% from 56,477 netlist cells. A synthesis of the
       grade with choices built as gates started at 64.6%, which the check
       would fail, and was not taken (run record *Release 1.3*).
   * - GR-3
     - The core reset must last at least 36 ``core_clk`` cycles and at least
       6 ``apb_clk`` cycles. At 833 ps the 36 cycles take 29.988 ns, 12 ps
       short of 30 ns, so the testbench's 36-cycle reset runs would drive a
       reset below the stated minimum.
     - Serious
     - The grade's minimum is derived again from the steps that the reset
       must clear, 6 core cycles and 4 APB cycles (25.0 ns at the grade's
       clocks). It is at least 36 ``core_clk`` cycles and at least 5
       ``apb_clk`` cycles, which 36 core cycles at 833 ps meet. Releases
       1.1 and 1.2 keep their rule.
     - ``reset_core`` and ``reset_apb`` at the grade's 833 ps clock in the
       sign-off run of ``signoff/balta_ibuf_1g2.toml``, and on the grade's
       routed netlist from three random two-state starts (``make
       grade-reset-runs``), all passing. In four states on the routed
       netlist (``make grade-reset-four-state``) ``reset_apb`` passes and
       ``reset_core`` fails on an x that synthesis lets through where both
       arms of a choice agree, an open item (run record *Release 1.3*).
   * - GR-4
     - The sign-off part shared by the 1.1 GHz configurations brings in the
       909 ps limits and constraints, the 95 mW goal and the shift-mode port
       entry. Included files add up, so a grade configuration that included
       it would fail the constraint check on ``fetch_*`` (0.376 ns against
       the 0.410 ns of the 1.1 GHz limits) and would still be held to
       95 mW.
     - Serious
     - The grade's configuration includes only its own limits and the part
       that every configuration of the block shares. In shift mode every
       port keeps the budgets of releases 1.1 and 1.2.
     - ``signoff validate`` and the grade's sign-off run of
       ``signoff/balta_ibuf_1g2.toml``, which includes the grade's limits
       and ``signoff/balta_ibuf_block.toml`` but not
       ``signoff/balta_ibuf_common.toml``.
   * - GR-5
     - Only the sums of release 1.1 were committed, and run record
       *Release 1.2* gives just the start of its DEF sum. A release run that
       is to show release 1.2 unchanged then has nothing to compare with,
       and a check that cannot run counts as failed.
     - Serious
     - Release 1.2's DEF, GDS, netlist and synthesis sums are committed from
       a clean rebuild of its commit, whose DEF sum must begin as run record
       *Release 1.2* gives it. The release run compares releases 1.1 and 1.2
       before it builds the grade.
     - ``eco/release_1_2.md5``, the sums of release 1.2's DEF, GDS, netlist
       and synthesis, checked in ``make signoff`` and ``make ci`` before the
       grade is built.
   * - SP-1
     - Release 1.2's change put about 14 of its 36 ORs and ANDs in the lane
       pin channels and beside the row stores, 20 to 55 um from a 6 by 4
       grid that stands only south of the band, and a grid cell of 34 by
       14 um leaves corners about 28 to 33 um from the nearest spare with
       the tolerance and the cluster's spread. Two ``apb_clk`` clusters
       could also meet a flop reach that ignores the clock.
     - Serious
     - An 8 by 4 grid of full clusters, each within 1.5 um of its point;
       gate clusters in each lane pin channel and beside each row-store
       pair; reach measured from the placed spares per kind and, for
       flops, per clock.
     - ``make check-spares`` on release 1.4's routed base: south of the
       band every kind within 22.3 um and ``core_clk`` flops within
       21.6 um, the gate kinds within 18.7 um in each lane channel,
       ``apb_clk`` flops within 11.9 um of the APB area. It fails on a
       copy without cluster ``s13`` and on a copy with a NAND2 input on a
       signal net (``make check-spares-variants``). ``make replay-change``
       finds a NOR2 or NAND2 and an INV within 25 um of each of release
       1.2's 36 sites (worst 18.6 um), and only 31 of 36 on a list without
       the channel clusters.
   * - SP-2
     - The grade's tight paths end in SLVT cells, and one LVT x1 spare gate
       with two connections of up to 25 um costs about 35 to 50 ps at SS,
       against +15.4 to +52.1 ps on the seven tightest classes. Release
       1.2's change needed sizing and three buffers to recover -33.6 ps at a
       read gate, which a change by metal alone cannot do.
     - Serious
     - SLVT gate clusters at twice the drive in the channels and beside the
       tightest classes, and the reach of a change stated per class.
     - ``make spare-envelope`` on the base's layout, whose table of each
       class's slack and the cost of one spare gate of each drive stands in
       *Balta-IBUF spare cells* and the integration notes.
   * - SP-3
     - A planned frozen check with ``except = ["spare_*"]`` exempts the
       cells that a later change alters, so a spare resized or swapped to
       another threshold would pass, and keeping only the base layers
       leaves pins, order and outline unchecked.
     - Serious
     - Release 1.5 keeps ``base_layers``, ``ports``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree`` frozen with no
       exception and holds cells added, removed, resized and moved at 0.
     - Release 1.5's ``frozen`` check itself, with its figures (run record
       *Release 1.5*). No variant of it is made, because the check belongs
       to the sign-off command, which the project does not test. Release
       1.4 gives the base: its spares carry dont_touch and FIRM places.
   * - SP-4
     - The floorplan check took the starting utilization from the
       synthesized netlist, which holds no spares, so it would report
       63.4% whatever they take, and it stopped when the layout's cell
       count differed from the netlist's.
     - Serious
     - The spares are created at the floorplan stage, and the check adds
       the area of the ``spare_`` cells and expects the netlist's cells
       plus the spares.
     - ``make spare-check-floorplan`` on release 1.4's floorplan and placed
       design: 63.8% from 56,477 netlist cells and 650 spare cells of
       79.9 um2, against the bound of 64%.
   * - MO-1
     - Release 1.2's bench writes ``{31'($urandom), value}`` with every
       FULL_READ write, so about half of them would stop every counter in
       release 1.5 and the ``workload``, ``random`` and
       ``full_read_toggle`` runs would fail in their counter checks. Its
       ``apb`` run writes 0xFFFF_FFFF and expects 0x1, and reads 0x3.
       Software written for releases 1.2 to 1.4 may write ones there too.
     - Serious
     - Release 1.5's patch keeps bit 1 at its intended value in those
       writes, with junk in bits 31:2 only, and the ``apb`` run expects
       0x3. The integration notes say that bit 1 now acts.
     - Every run of release 1.2's bench on release 1.5's copy, and the
       ``count_stop`` run (sign-off ``bench`` of
       ``signoff/balta_ibuf_1g2_eco2.toml``).
   * - MO-2
     - The grade's configuration part held three planted faults whose
       patches change release 1.3's copy under ``build/g12``. Release 1.5's
       bench reads its own copy, so none of the three would change what it
       runs, and included files cannot drop an entry.
     - Serious
     - The three faults stand in the configurations of releases 1.3 and
       1.4, and release 1.5 plants them against its own copy beside its
       own fault, which leaves FLUSH_COUNT counting while COUNT_STOP is 1.
     - The ``faults`` check of all three configurations.
   * - MO-3
     - The read data path ends in the APB to core crossing, whose worst
       path in the base holds +74.6 ps at SS, while one spare gate costs 63
       to 97 ps there. Bit 1 passes the same multiplexer.
     - Serious
     - Bit 1's read-back joins after the read data register through a
       second spare flop, loaded at every access and without a reset, and
       an AND of the two inverted outputs on the way to ``prdata[1]``.
     - The change's classes timed on the base and on the changed layout
       (*Worst paths*, section *Release 1.5*).
   * - MO-4
     - The spare list and envelope checks compare committed files made
       from release 1.4's layout, which one file cannot match for both
       layouts, and the proof of the grade's RTL against release 1.2's
       pairs registers by name and fails on a new register.
     - Moderate
     - Release 1.5 has its own spare list and envelope table, and its RTL
       is proved against release 1.2's with COUNT_STOP held at 0.
     - ``make check-spare-list-1-5``, ``make check-spare-envelope-1-5`` and
       ``make eco2-rtl-equivalence`` on release 1.5, with release 1.4's
       ``make check-spare-list`` and ``make check-spare-envelope`` on its
       own layout. ``make eco2-rtl-equivalence-variant`` (read-back held
       at 1) ends in a difference at ``apb_prdata[1]``.
