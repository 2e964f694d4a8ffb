.. ============================================================================
.. slice_pass1.rst : first whole sign-off run of the routed slice
.. ============================================================================

==========================
Slice sign-off, pass 1
==========================

1 Run
=====

The first routed slice (18,010 synthesized cells, before the RTL fixes of the
defer store) was taken through clock tree, global and detailed route, fill
and GDS merge, and the sign-off command ran every check on it. The layout
checks and timing passed in both modes at SS, TT and FF. The run failed on
the unread-input rule and on the checks that run the top's testbench.

2 Results
=========

The checks that did not pass are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - 80 unread inputs
     - ``arr_data[127:59]`` and ``cfg_req_wdata[31:21]``, which the
       interface specification ignores
   * - bench
     - 8 of 13 runs pass
     - testbench and RTL fixes still in progress
   * - coverage, mutants
     - not measured
     - a testbench run fails with no mutant on
   * - gatesim
     - 0 of 20 runs pass
     - the same testbench faults
   * - record
     - no row
     - ``runs/signoff.csv`` had no row for the slice

The main figures of the layout are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - 49.7 ps
   * - hold slack, func and shift, FF
     - 12.3 ps
   * - clock skew
     - 18.5 ps
   * - port skew
     - 10.9 ps
   * - router violations, DRC markers
     - 0, 0
   * - IR drop
     - 0.24%
   * - utilization
     - 54.8%

3 Fix
=====

The ignored bits were listed under ``[[allow]]`` with the sections of the
interface specification that ignore them, together with ``test_mode``,
which the slice does not read. The testbench checks are pending on the
testbench's own work. The report's lines were these::

    FAIL  structure    6 of 7 items passed, 46 s
            fail unread_input: 80 unread inputs not listed under [[allow]] what = "unread_input": arr_data[100], ...
    PASS  slack        36 of 36 items passed, 566 s
    PASS  routing      6 of 6 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 2221 s
    FAIL  bench        8 of 13 items passed, 1597 s
    SIGNOFF FAIL tpe_slice (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, structure, record
