Releases
========

Each release is named by its commit on branch ``main``. Its release run was made on a
clean clone with an empty build folder by ``make release``, at the commit given as the
run's commit, and the commits between that and the release commit change only documents
and run records. The repository holds no tags.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 12 50

   * - Release
     - Release commit
     - Run's commit
     - Run
     - Content
   * - 1.0
     - ``57976d0``
     - ``d4c60e8``
     - rel1
     - The signed-off block with its hand-off views and integration notes.
       The run record is ``release.rst``.
   * - 1.1
     - ``f877be0``
     - ``8d30efc``
     - rel2
     - Clock gating: 114 gates, 101.6 mW on the workload run against 152.8 mW. The run
       record is ``release_1v1.rst``, and the gating's is ``clock_gating.rst``.
   * - 1.2
     - ``e068b5b``
     - ``3305d07``
     - rel3
     - Constant register ECO on release 1.1's layout: 667 registers, 3 clock gates and
       1,399 cells in all removed, 97.9 mW on the workload run against 101.6 mW. The run
       record is ``release_1v2.rst``, and the ECO's is ``eco_constant_registers.rst``.
   * - 1.3
     - ``c8f4e12``
     - ``aa9882b``
     - rel4
     - Canceller centre phase and AXI response port copies, an ECO on release 1.2's
       layout: 876 cells added, none removed or moved, -54.6 and -55.4 dB of each spur
       after a retune and over a drift against -26.6 and -21.9 dB, 98.2 mW. The run
       record is ``release_1v3.rst``, and the ECO's is ``eco_canceller_axi_reset.rst``.
