==============
First sign-off
==============

The whole sign-off command ran once, in both modes and at SS, TT and FF, on
the layout of commit 92d941d with the testbench of commit 947663d. The layout
was built by ``make gds`` in the working folder, not by a clean ``make
signoff``. Every check passed but ``record``, which needs a row of figures in
``runs/signoff.csv`` that did not exist yet::

   PASS  equiv        6 of 6 items passed, 174 s
   PASS  crossings    7 of 7 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 473 s
   PASS  slack        36 of 36 items passed, 474 s
   PASS  rtl          6 of 6 items passed, 865 s
   PASS  routing      6 of 6 items passed, 1106 s
   PASS  clocks       16 of 16 items passed, 1154 s
   PASS  power        4 of 4 items passed, 1338 s
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1574 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for balta_ibuf: run once with --record, and commit it
   SIGNOFF FAIL balta_ibuf (not signed off): 28 passed; failed: record

The run was repeated with ``--record`` to write that row. The figures of the
first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +41.5 ps
   * - setup slack, shift, SS
     - +152.3 ps
   * - hold slack, FF (both modes)
     - +6.4 ps
   * - clock latency, core_clk, SS (mean)
     - 212 ps
   * - clock skew at port registers
     - 20.6 ps
   * - clock slew at TT
     - 34.0 ps
   * - power on the workload run
     - 121.3 mW, of which 107.4 mW in the macros (estimate)
   * - static IR drop
     - 7.1 mV, 1.02% of 0.7 V
   * - DRC violations beyond a stock block's
     - 0
   * - placed cells, synthesized cells
     - 63,020, 53,292
   * - die, core
     - 210.7 x 95.9 um, 206.3 x 91.5 um

The drop was computed with the grid fed over all of its M9 pins, the sign-off
command's default, and with each macro at 1.2 mW on top of its Liberty power.
No bump positions of the core's package are known to the block, so the drop
with real feed points is not measured. The macro power rests on the macros'
typical-only Liberty and is an estimate.

Two mutants of the draw survive. One holds a macro read clock gate's test
enable high, which changes power alone. The other changes a constant in the
window-sizing test that is always true, so no port can show it, but the
prover did not settle it in time. Both are within the mutant bars.

The project's own checks ran on the same layout, with the sign-off run's
extracted parasitics where they time a path, and all passed::

   PASS south_order      1314 south pins match flow/south_pins.txt pin for pin
   PASS latency_ss       worst 254.5 ps at ...g_lane[5].u_bank.u_even.u_macro/wclk over 9880 sinks (limit 380)
   PASS skew_core_ss     37.5 ps over 9796 flops and macro clock pins of core_clk (limit 60)
   PASS latency_ff       worst 148.7 ps at ...g_lane[2].u_bank.u_even.u_macro/rclk over 9880 sinks (limit 380)
   PASS skew_core_ff     27.3 ps over 9796 flops and macro clock pins of core_clk (limit 60)
   PASS flop_to_macro_ss 2168 paths into 2168 pins, 0 negative, worst 79.5 ps
   PASS macro_to_flop_ss 984 paths from 1720 pins into 984 flops, 0 negative, worst 176.0 ps
   PASS flop_to_macro_ff 2168 paths into 2168 pins, 0 negative, worst 14.4 ps
   PASS macro_to_flop_ff 984 paths from 1720 pins into 984 flops, 0 negative, worst 179.5 ps
   PASS hold_buffers     2208 buffers, 174.3 of 9070.4 um2 of cell area, 1.92% (limit under 7%)
   PASS slvt             10944 of 63020 cells, 17.4% (limit 35%)
   PASS netlist          no unknown control output after reset
   PASS coverage         9808 of 9808 scan flops on a chain

The clock latencies of the own report are late arrivals with the 5% derate
and the port's driving cell, so they read higher than the sign-off command's
mean of 212 ps. All 16 chains shifted their pattern through in simulation.
