.. ============================================================================
.. slice_pass3.rst : sign-off of the routed slice
.. ============================================================================

==========================
Slice sign-off, pass 3
==========================

1 Run
=====

The third whole run, made with ``--record``, passed every layout and timing
check. It failed only on the pending rows of the testbench checks, which the
testbench's fixes had made pass, so the rows were removed. The fourth run,
on the same layout and without ``--record``, gave ``SIGNOFF PASS`` with 28
checks passed and the record within its bounds.

2 Results
=========

The main figures of the fourth run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 15,914
   * - placed cells, of them hold buffers
     - 19,485, 1,419
   * - setup slack, func, SS
     - 75.6 ps
   * - setup slack, shift, SS
     - 6.61 ns
   * - hold slack, func and shift, FF
     - 9.1 ps
   * - hold slack, worst corner
     - 8.9 ps (TT)
   * - register clock latency, SS
     - 186.5 ps
   * - clock skew, port skew
     - 37.5 ps, 21.3 ps
   * - clock slew, TT
     - 25.1 ps
   * - router violations, DRC markers
     - 0, 0
   * - cell area, utilization
     - 3,175.0 um2, 54.3%
   * - IR drop
     - 0.27%
   * - power
     - 38.6 mW

The report's last lines were these::

    PASS  slack        36 of 36 items passed, 331 s
    PASS  drc          3 of 3 items passed, 1111 s
    PASS  gatesim      20 of 20 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1257 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

3 Notes
=======

Paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical
views and are estimates. The kit has no antenna rules. The DRC deck ran on
36 of the die's 171 windows. The SRAMs have no layout and are black boxes
in DRC and LVS. The flat timing of the top with the four slices and the scan
shift simulation are separate checks and were not part of this run.

The routed utilization is 54.3%, above the 53% that the outline is to give.
An outline sized from this pass (cells, hold buffers, taps and macros over
53%) would have a core of about 16,980 um2.
