====
Runs
====

Each row is one run of the flow on the full design (READ_WIDTH = 8, 36 macros)
that decided something. Slack is in ps at SS after the stage named, hold at
FF. Area is the standard-cell area without macros. Runs before commit 9c4f2d7
used RTL that was not yet committed, and are kept for what they decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, RTL of 08:20
     - placement
     - +35.6
     - 0
     - not timed
     - not routed
     - not routed
     - 8,964 (69% with macros)
     - *Sizing and first placement*
   * - W = 4 against W = 8, RTL of 09:25
     - synthesis
     - not placed
     - not placed
     - not timed
     - not routed
     - not routed
     - 6,165 against 6,875
     - *Sizing and first placement*
   * - first routing trial, RTL of 08:40
     - detailed routing
     - +27.9
     - 0
     - +5.2
     - 84, then 0
     - 6
     - 8,790
     - *First routing*
   * - row stores moved 1 um apart, RTL of 09:20
     - GDS
     - +22.9
     - 0
     - +2.1
     - 0
     - 0
     - 9,145
     - *First routing*
   * - port buffers and ECO hold margin, commit 92d941d
     - GDS
     - +33.4
     - 0
     - +6.7
     - 0
     - 0
     - 9,070
     - *First routing*
   * - whole sign-off run, layout of commit 92d941d
     - sign-off
     - +41.5
     - 0
     - +6.4
     - 0
     - 0
     - 9,070
     - *First sign-off*
   * - clean ``make signoff``, commit 16165f7
     - sign-off
     - +41.5
     - 0
     - +6.4
     - 0
     - 0
     - 9,070
     - *Clean sign-off*
   * - clean ``make signoff``, commit b0b2319, outline goal judged
     - sign-off
     - +41.5
     - 0
     - +6.4
     - 0
     - 0
     - 9,070
     - *Worst paths*
   * - release 1.0, ``make signoff`` with ``--release``, commit 10d2212
     - sign-off
     - +41.5
     - 0
     - +6.4
     - 0
     - 0
     - 9,070
     - *Release 1.0*
   * - read enables, outline not yet held (die 211.49 um wide), commit e1d8b73
     - GDS, flow's own timing
     - +18.3
     - 0
     - +15.6
     - 0
     - not counted
     - 9,331
     - none; flow report only
   * - read enables, held outline, 15 ps hold repair, ``signoff run --record``
     - sign-off
     - +45.9
     - 0
     - +15.2
     - 0
     - 0
     - 9,286
     - *Release 1.1*
   * - release 1.1, ``make signoff`` with ``--release``, commit 4bb07d6
     - sign-off
     - +45.9
     - 0
     - +15.2
     - 0
     - 0
     - 9,286
     - *Release 1.1*
   * - release 1.2 change, first sign-off run on the change's layout
     - sign-off
     - +45.6
     - 0
     - +13.8
     - 0
     - 0
     - 9,292
     - *Release 1.2* (failed on the bench's 15 runs and a frozen exception)
   * - release 1.2 change, bench in twelve runs, ``signoff run --record``
     - sign-off
     - +45.6
     - 0
     - +13.8
     - 0
     - 0
     - 9,292
     - *Release 1.2*
   * - release 1.2, ``make signoff`` with ``--release``, commit 9b9baac
     - sign-off
     - +45.6
     - 0
     - +13.8
     - 0
     - 0
     - 9,292
     - *Release 1.2*
   * - 1.2 GHz grade, the flow at 833 ps, first sign-off run
     - sign-off
     - +15.4
     - 0
     - +15.2
     - 0
     - 0
     - 9,645
     - *Release 1.3* (failed only ``record``, which had no row yet)
   * - 1.2 GHz grade, synthesis with choices built as gates
     - placement
     - +9.7
     - 0
     - not timed
     - not routed
     - not routed
     - 7,989 at the start (64.6%, over the bound)
     - *Release 1.3*
   * - 1.2 GHz grade, ``signoff run --record``
     - sign-off
     - +15.4
     - 0
     - +15.2
     - 0
     - 0
     - 9,645
     - *Release 1.3*
   * - release 1.4, clusters of the tightest classes from a placement without them
     - sign-off, stopped
     - +9.1 (flow)
     - 0
     - +16.3 (flow)
     - 0
     - 0
     - 9,692
     - *Release 1.4* (every check that ran passed; two clusters 35 to 47 um from their classes)
   * - release 1.4, those clusters placed with them present
     - GDS
     - -5.6 (flow)
     - -64.3
     - +16.2 (flow)
     - 0
     - 0
     - 9,718
     - *Release 1.4*
   * - release 1.4, repair pricing 1% of period at 10% of area
     - sign-off
     - +17.9 (flow)
     - 0
     - +16.2 (flow)
     - 0
     - 0
     - 10,027
     - *Release 1.4* (failed only ``electrical``, one hold buffer at 344.5 ps of slew)
   * - release 1.4, slew repair in the change stage, ``signoff run --record``
     - sign-off
     - +26.1
     - 0
     - +15.3
     - 0
     - 0
     - 10,027
     - *Release 1.4*
   * - release 1.4, ``make signoff`` with ``--release``, commit b0f1536
     - sign-off
     - +26.1
     - 0
     - +15.3
     - 0
     - 0
     - 10,027
     - *Release 1.4*
   * - release 1.5, event nets held at the counters' increment logic, one COUNT_STOP flop
     - change
     - -287.7 (flow)
     - not kept
     - +9.3 (flow)
     - 0
     - 0
     - 10,027
     - *Release 1.5* (COUNT_STOP arrives after the events)
   * - release 1.5, a COUNT_STOP copy beside each group of gates
     - change
     - -111.8 (flow)
     - not kept
     - +16.2 (flow)
     - 0
     - 0
     - 10,027
     - *Release 1.5*
   * - release 1.5, clock-gate enables held, plain incremental route
     - sign-off
     - +23.0
     - 0
     - +15.3
     - 0
     - 0
     - 10,027
     - *Release 1.5* (four other nets rerouted, 10 tie-high spares counted as added)
   * - release 1.5, every other wire held, no tie-high, ``signoff run --record``
     - sign-off
     - +18.1
     - 0
     - +15.3
     - 0
     - 0
     - 10,027
     - *Release 1.5*
   * - release 1.6, only the nets that the moved pins left routed again
     - change
     - not timed
     - not timed
     - not timed
     - 0
     - 6 open nets
     - 10,027
     - *Release 1.6* (``RCX-0577``, no parasitics kept)
   * - release 1.6, the nets that the moved pins join routed too, ``signoff run --record``
     - sign-off
     - +18.1
     - 0
     - +15.3
     - 0
     - 0
     - 10,027
     - *Release 1.6*
   * - release 1.6, clean ``make signoff``, commit 3ceac4f
     - sign-off
     - +18.1
     - 0
     - +15.3
     - 0
     - 0
     - 10,027
     - *Release 1.6*
