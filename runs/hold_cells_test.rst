.. ============================================================================
.. hold_cells_test.rst : hold cell table failing on its class totals
.. ============================================================================

=================================
Hold cell table, class total test
=================================

1 Run
=====

The hold cell table checks that its classes hold every hold cell and every
chain once. That check had not been seen to fail, because every class that
the chains of the routed slice fall into is listed in the table. ``make
hold-cells-test`` runs the same table on the routed release 1.0 slice with
``input_to_flop`` left out of the table's classes, and passes only when the
run fails with the message of that check. It was run at commit fadbbac with
4 threads and took 8 s.

2 Results
=========

The table's totals with and without the class are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - All classes
     - Without ``input_to_flop``
   * - hold cells in the classes
     - 1,067
     - 645
   * - chains in the classes
     - 846
     - 589
   * - hold cells in the chains
     - 1,067
     - 1,067
   * - exit status
     - 0
     - 2
   * - result
     - PASS
     - FAIL

The 422 cells and 257 chains that the totals miss are those of the two
``input_to_flop`` rows (functional and shift). The table's last lines and
the script's error message were these::

    problem classes hold 645 cells, the chains 1067
    problem classes hold 589 chains of 846
    result FAIL

    hold cell classes: classes hold 645 cells, the chains 1067; classes hold 589 chains of 846

With every class restored in the test's settings, the table passed and
``make hold-cells-test`` failed, as it must.

3 Unchecked
===========

The stage summary's count, which the table also compares, was seen to fail
earlier on name patterns that match too few cells (Release 1.0 pass,
section 7). A class that the path classification gives but the table does
not list can only arise from a change to the script, and the test stands
for that case.
