.. ============================================================================
.. slice_freeze.rst : slice on the frozen outline
.. ============================================================================

==================================
Slice on the frozen outline
==================================

1 Run
=====

The slice's fourth whole run passed sign-off at 54.3% utilization, above the
specification's 53%. Its routed cells (3,175 um2 with 1,419 hold buffers),
taps (54 um2) and macros (5,770 um2) need a core of 16,978 um2 at 53%. With
697 core rows of 188.19 um that is a core 90.2 um wide, so the outline grew
by one 1.728 um step to 52 steps, 89.856 x 188.73 um. The RTL and every
other setting were unchanged (commit fa5efc6). The whole flow and sign-off
ran from a clean build in 20 minutes with 4 threads.

2 Results
=========

The figures before and after the change are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 51 steps (pass 4)
     - 52 steps
   * - die area
     - 16,632 um2
     - 16,958 um2
   * - placed cells
     - 19,485
     - 19,277
   * - cell area
     - 3,175.0 um2
     - 3,155.1 um2
   * - utilization
     - 54.3%
     - 53.1%
   * - setup slack, func, SS
     - 75.6 ps
     - 84.5 ps
   * - hold slack, worst corner
     - 8.9 ps
     - 8.5 ps
   * - clock skew, port skew
     - 37.5 ps, 21.3 ps
     - 27.4 ps, 15.2 ps
   * - static drop
     - 0.27%
     - 0.25%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The report's last lines were these::

    PASS  drc          3 of 3 items passed, 972 s
    PASS  gatesim      20 of 20 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1119 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The run was made in a separate checkout, where the lock check has no locked
folder to compare and reads not applicable. The same run is repeated in the
project's own checkout for the record. The SRAM paths, the power and the drop
rest on the SRAMs' typical-only abstract views, so those figures are
estimates.
