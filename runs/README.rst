Runs
====

One line for each run of the flow that decided something. Timing is the slow corner setup
slack after detailed placement, with placement parasitics, scan flops, the 5% derates and
the clock uncertainties, or sign-off's own slack where the row says so. Hold, overflow and
DRC count only once the tree and the routing exist. Area is that of the standard cells and
the SRAMs.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `first_synthesis.rst <first_synthesis.rst>`_
     - synthesis
     - -1.02 (estimate)
     - -181
     - n/a
     - n/a
     - n/a
     - 1,321,844
   * - `first_placement.rst <first_placement.rst>`_
     - detailed placement
     - +0.361 (core_clk)
     - 0
     - not built
     - n/a
     - n/a
     - 1,527,045
   * - `grid_sizing.rst <grid_sizing.rst>`_
     - power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `cts_global_route.rst <cts_global_route.rst>`_
     - global route
     - +0.128
     - 0.000
     - +0.10
     - 1,637 tracks on 1,405 edges
     - n/a
     - 2,213,859
   * - `first_signoff.rst <first_signoff.rst>`_
     - full sign-off
     - +0.147 (sign-off)
     - 0.000
     - -0.612 (shift, slow)
     - n/a
     - 0 (main and extra rules)
     - 1,649,381
   * - `layout_closure.rst <layout_closure.rst>`_
     - views, full sign-off
     - +0.146 (sign-off)
     - 0.000
     - +0.131
     - 1,598 tracks on 1,375 edges
     - 0
     - 1,656,145
   * - `signoff_pass.rst <signoff_pass.rst>`_
     - full sign-off, SIGNOFF PASS
     - +0.146 (sign-off)
     - 0.000
     - +0.131
     - 1,598 tracks on 1,375 edges (global route)
     - 0
     - 1,656,145
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run gr1
     - global route
     - +0.528 (global route estimate)
     - 0.000
     - n/a
     - 85 tracks, 69 after repair
     - n/a
     - n/a
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run gr7
     - global route
     - +0.504 (global route estimate)
     - 0.000
     - n/a
     - 57 tracks, 29 after repair
     - n/a
     - n/a
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run 10
     - final, sign-off slack, clocks and electrical only
     - +0.372 (sign-off)
     - 0.000
     - +0.117 (func, fast)
     - 34 tracks, 40 after repair
     - 0 (router)
     - n/a
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run final2
     - full sign-off, SIGNOFF FAIL (crossings, clocks)
     - +0.251 (sign-off)
     - 0.000
     - +0.047 (func, fast)
     - n/a
     - 0
     - n/a
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run final4
     - full sign-off from an empty build, SIGNOFF PASS
     - +0.284 (sign-off)
     - 0.000
     - +0.077 (func, fast)
     - 32 tracks, 33 after repair
     - 0
     - 1,700,592
