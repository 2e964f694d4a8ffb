.. ============================================================================
.. slice_pass2.rst : second whole sign-off run of the routed slice
.. ============================================================================

==========================
Slice sign-off, pass 2
==========================

1 Run
=====

The RTL fixes of the defer store brought a new netlist (16,007 cells). Its
first global route left two gcells beside the store's entry logic one track
over a 25% reserve, and again over 15%. With 10% of each layer held back, a
full route after repair had no overflow, and the detailed route closed with
no violation. The whole run was then made with ``--record``, which wrote the
slice's first row of ``runs/signoff.csv``.

2 Results
=========

The checks that did not pass are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - electrical
     - 13 pins over the slew limit, func and shift, SS
     - the scan_en buffer tree in the store, 348 ps against 320
   * - bench
     - 11 of 13 runs pass
     - testbench runs ``counters`` and ``model_cases``
   * - coverage, mutants
     - not measured
     - a testbench run fails, and the testbench did not build for mutants
   * - gatesim
     - 0 of 20 runs pass
     - the same testbench faults

The slow pins were the inputs of the inverters that one INVx1 of the
scan_en tree drives across the store's entry registers::

    FAIL  electrical   11 of 13 items passed, 296 s
            fail slew/func/SS: 13 pins over; worst rebuffer778/A 0.3479 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 296 s
    SIGNOFF FAIL tpe_slice (not signed off): 22 passed; failed: electrical; open: bench, coverage, mutants, gatesim

3 Cause and fix
===============

In the flow both modes hold scan_en by case analysis, and the timer gives a
constant net no slew, so the repairs never saw the enable's own tree. The
repairs of slew and load now run on the shift constraints with scan_en left
free, keeping 10% of each limit in hand, and the final stage reports the
limits the same way. The same view of the design found 356 ps on the old
layout and finds no violation on the new one. The third whole run passed
electrical, with the figures listed below. Its netlist came from a later
RTL (15,914 cells), so the area moved for that reason too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 2
     - Pass 3
   * - worst slew over the limit
     - 27.9 ps
     - none
   * - setup slack, func, SS
     - 68.6 ps
     - 75.6 ps
   * - hold slack, worst corner
     - 12.3 ps
     - 8.9 ps (TT)
   * - hold buffers
     - 1,405
     - 1,419
   * - cell area
     - 3,255.8 um2
     - 3,175.0 um2
