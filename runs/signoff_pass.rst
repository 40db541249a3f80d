Signed-off layout
=================

The layout of ``layout_closure.rst`` was signed off in full with
``signoff run signoff/chubut_ddc.toml --record`` on the configuration of
commit ``7aed1cd``, which feeds the IR-drop analysis at 63 points per rail
where the chip's TopMetal2 straps are taken to cross the block's TopMetal1
straps. The run took 26 minutes and wrote ``runs/signoff.csv``. The kit's
extra DRC rules were left out, as at a release; they had passed on the first
routed layout in the first full run.

Verdict and figures, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        19 of 19 items passed, 51 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  antenna      1 of 1 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  macros       7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 275 s
    PASS  electrical   19 of 19 items passed, 277 s
    PASS  crossings    7 of 7 items passed, 284 s
    PASS  corners      12 of 12 items passed, 285 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  mutants      2 of 2 items passed, 378 s
    PASS  gatesim      20 of 20 items passed, 447 s
    PASS  exceptions   3 of 3 items passed, 658 s
    PASS  constrained  19 of 19 items passed, 660 s
    PASS  clocks       25 of 25 items passed, 661 s
    PASS  sdc          28 of 28 items passed, 666 s
    PASS  power        8 of 8 items passed, 668 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  routing      6 of 6 items passed, 1179 s
    PASS  lvs          10 of 10 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1408 s
    PASS  rtl          7 of 7 items passed, 1558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_output_interval_cycles=64 bench_latency_ns=8026.8 bench_latency_spread_cycles=0 bench_deskew_latency_cycles=11.67 synth_cells=57872 die_area_um2=3.0278e+06 core_area_um2=2.9468e+06 cell_area_um2=1.2522e+06 wire_length_um=4.2903e+06 power_mw=139.81 period_ns=6.849 setup_slack_ns=0.14582 hold_slack_ns=0.13103 timed_endpoints=54575 exceptions=10 excepted_endpoints=250 max_delays_ns=6.85
    SIGNOFF PASS chubut_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the report that the limits do not bind, from the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop, worst rail
     - 1.97 mV (0.164%)
   * - Power on the workload, typical corner
     - 139.8 mW
   * - Placed cells, utilization
     - 70,100, 56.2%
   * - Router violations
     - 0
