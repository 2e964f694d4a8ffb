.. ============================================================================
.. eco2_bench.rst : release 1.3 testbench on the RTL of both releases
.. ============================================================================

=====================
Release 1.3 testbench
=====================

1 Bench
=======

The release 1.3 bench is the release 1.2 bench with one patch,
``eco/eco2_bench.patch``, which ``make eco-source`` applies after the RTL
patch in the patched copy ``build/eco2/`` (ECO 2's settings are in
``eco/eco2.mk``). In the bench's slice model, the reference model and the
scoreboard unit bench, an arrival on a done slot of equal generation whose
``count``, ``ctr`` or ``tag`` differs from the completed message's is a
field error, and COMPLETIONS counts only the events that leave with
``aborted`` = 0 (Caxito-TPE interface, sections 6.1, 6.2, 8.2 and 13). The
reference model gives ID 0x54504503, and the bench takes revision 8'h03 and
the copy's case folder from the ECO's design files. The top's slice
stand-in marks the event of every arrival whose two low generation bits are
set as aborted, so that the top's unit bench checks COMPLETIONS too.

The twelve runs of release 1.2 are kept, which is the most that the
sign-off bench takes, with the expectations of release 1.3. Three cases of
release 1.1 change their hand tallies, because some of their arrivals on a
done slot carry other fields: ``resend_done`` (3 errors in place of 3
duplicates), ``done_equal_bit_clear`` (6 errors and 2 duplicates in place of
8 duplicates) and ``resend_generation_wrap`` (6 errors in place of 6
duplicates). The four case files of release 1.2 are written again under
their own names with the same stimulus. ``resend_mix`` changes in eight
slice counters and COMPLETIONS, ``arrivals_mix`` in COMPLETIONS, and
``workload`` and ``counters_mix`` in their header line only. The new cases
join the runs ``resend``, ``resend_mix`` and ``registers``, and the register
run now lists its cases, so that ``+case=NAME`` runs any of them alone.

2 Cases
=======

The new cases are listed below with the first failure that each gives on
the RTL of release 1.2 (``build/eco2/bench_on_start/summary.txt``). Each
case on the done slot checks DUPLICATES, STALE and ERRORS of every slice
against counts worked out by hand, and each COMPLETIONS case checks
COMPLETIONS and ABORTS the same way, before the closing checks read the ID.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Stimulus, on each slice
     - First failure on release 1.2
   * - ``done_fields_each``
     - resend
     - finished messages of 3, 1 and 200 packets sent again with
       ``count``, ``ctr`` or ``tag`` changed alone, all three changed and
       none, into every bank word
     - DUPLICATES[0] reads 0x0f, expected 0x03
   * - ``done_fields_pipeline``
     - resend
     - changed fields 0 to 3 cycles behind the completing arrival (slot
       word from U, the pending write or the SRAM), with another message
       between, behind an arrival that aborts and completes, and held in U
       behind a full completion path
     - DUPLICATES[0] reads 0x29, expected 0x0a
   * - ``done_fields_reopen``
     - resend
     - a done slot reopened by a newer generation, then changed fields of
       the old and the new generation on the open and on the done slot
     - DUPLICATES[0] reads 0x07, expected 0x02
   * - ``done_fields``
     - resend
     - case file of the patched model, 6,460 arrivals, each variant of
       ``done_fields_each`` 0 to 3 cycles behind the completion of messages
       of 1, 3 and 70 packets, reopened slots, aborts with completions and
       the generation wrap
     - DUPLICATES[0] of done_fields reads 0x58, expected 0x16
   * - ``done_fields_mix``
     - resend_mix
     - random case file, 2,032 arrivals, of which 639 find a done slot of
       equal generation with other fields and 262 with the same fields
     - DUPLICATES[0] of done_fields_mix reads 0xef, expected 0x51
   * - ``done_fields_mix_held``
     - resend_mix
     - the same file with ``cpl_ready`` high in 40% of the cycles
     - DUPLICATES[0] of done_fields_mix reads 0xef, expected 0x51
   * - ``completions_abort_complete``
     - registers
     - one arrival aborts and completes while ``cpl_ready`` is low, then
       the two events leave one at a time, then an abort alone and a
       completion with ``cpl_ready`` toggling
     - COMPLETIONS after the aborted event left reads 0x01, expected 0x00
   * - ``completions_status_read``
     - registers
     - 240 newer generations on eight slots, each aborting, completing or
       both, with ``cpl_ready`` high in 60% of the cycles, while COMPLETIONS
       and ABORTS are read in turn
     - COMPLETIONS reads 7 during traffic, outside 0 to 6
   * - ``completion_count``
     - registers
     - case file of the patched model, aborts alone, aborts with a
       completion back to back and with gaps, and completions
     - COMPLETIONS of completion_count reads 0x3a, expected 0x16
   * - ``id_before_ready``
     - registers
     - ID read first after both resets, in the core reset and in
       initialization, with a core register read that answers ERROR
     - passes, since the check hands the start its own revision

A COMPLETIONS read during traffic must lie between the completions that
had left the port 16 cycles before its issue and those that had left at
its answer, and an ABORTS read between the aborted events that had left
and the aborts that the bench had accepted. ``completions_status_read``
fails unless some read of each lands while its count moves.
``id_before_ready`` is left out of ECO_NEW_CASES, because it tests only the
ID. The ID change is shown by the register run of the 1.3 bench at revision
8'h03 on the RTL of release 1.2, whose first failure is::

    CASE register_map FAIL ID (0x0000) reads 0x54504502, expected 0x54504503

Every new case passes on the RTL of release 1.3, alone in the simulator with
the options of the check, with revision 8'h03. The cases were also run on
one wrong version of the 1.3 RTL, in which a done slot compares only
``count``. ``done_fields_each``, ``done_fields_pipeline``,
``done_fields_reopen``, ``done_fields`` and ``done_fields_mix`` fail there,
the first with ``DUPLICATES[0] (0x0100) reads 0x00000009, expected
0x00000003``.

3 Runs
======

The runs below were made with the bench patch of commit 04126dd and the
configurations of commit b32cd6a, and the last three on the sources of
commit 187c2af, in which the patch is the same. Each ``make`` command took
ECO 2's settings from ``eco/eco2.mk`` (``ECO=eco2``, ``ECO_PATCHES`` and
``ECO_NEW_CASES``). The two sign-off runs were made one after the other with
4 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Simulation, s
     - Wall time
   * - ``signoff run signoff/tpe_top_eco2.toml -j 4 --only
       lock,design,bench,coverage,mutants``
     - every check passes, one mutant survives
     - 15.4
     - 4 min 26 s
   * - ``signoff run signoff/tpe_slice_eco2.toml -j 4 --only
       lock,design,bench,coverage,mutants``
     - every check passes
     - 14.4
     - 3 min 11 s
   * - ``make eco-bench-on-start``
     - 9 of 9 new cases fail on 1.2 with their word
     - 
     - 7 s
   * - ``make eco-bench-on-start ECO_BASE_FILES='$(ECO_TOP_FILES)'
       ECO_ON_REVISION="8'h03" ECO_ON_START=build/eco2/bench_on_eco``
     - 9 of 9 pass on 1.3, so the target fails as it must
     - 
     - 7 s
   * - ``make eco-bench-on-start ECO_NEW_CASES='registers:register_map:ID'
       ECO_ON_REVISION="8'h03" ECO_ON_START=build/eco2/id_on_start``
     - register_map fails on 1.2 on the ID, as quoted in section 2
     - 
     - 1 s
   * - ``make eco-unit-bench``
     - 8 of 8 unit runs pass on the copy
     - 
     - 2 s
   * - ``make ci-eco2 THREADS=2``
     - the four configurations, the copy's unit benches and the new-case
       check all pass
     - 
     - 12 min 7 s

The simulation figure is the sum of the processor time of the bench's runs
(12 of them), against a limit of 40 s, and it was 11.7 s for release 1.2.
The patched scoreboard bench fails on the RTL of release 1.2
(``done_fields_gap0: duplicates 7/2 stale 0/0 errors 0/5``), and so do the
spine and register runs of the patched top unit bench (``read 0018 gave
0000138d resp 0, expected 00000eaa``).

``make ci-eco2`` builds the copy and runs ``ci-bench``, which now takes the
four configurations two at a time, and then the copy's unit benches and the
new-case check, which take about 10 s. With 2 threads a configuration, so
that the run kept within 4 threads, it took 12 min 7 s, and the mutants took
291 to 418 s a configuration. CI gives each configuration 4 threads, with
which the 1.2 pair took about 6 minutes side by side before this change and
the ECO 2 configurations took 4 min 26 s and 3 min 11 s alone, so CI's bench
part should grow from about 6 to about 12 minutes, within the aim of 20. CI
itself was not run at its own thread count.

4 Mutants
=========

Every mutant of the slice of release 1.3 was caught, proved equivalent or
set aside by rule (40 caught, 10 hung, 1 equivalent, 2 set aside). At the
top one mutant survived, the one of release 1.2::

    note: survivor 110 (control): tpe_slice_defer.sv:413: the value after
    'if (!rst_n) begin' stuck at 1, in the logic of u_slice1.u_defer.post_held

It lies outside the change and is answered in the run record "Post_held
reset mutant at top". Both changed lines were drawn, and both mutants were
caught::

    15 (slice): tpe_slice_scoreboard.sv:392: 'is_open || is_done' inverted
       in '(is_open || is_done) && gen_equal', caught by test=backpressure
    18 (top):   tpe_io_south.sv:141: u_io_south.cpl_fields[53] inverted in
       '!cpl_fields[CPL_ABORT_BIT]', caught by test=latency

5 Not checked
=============

The bench was not run on netlists of release 1.3, and the frozen check was
not run, since the ECO's layouts are not built yet. Its held layers come from
the kit's technology LEF and the layers that the 1.2 DEFs name, so the
slice's list holds no via above V5, and a wrong layer name would show only
when the check runs. The scoreboard with two banks, and core or fabric resets
in the same cycle as a changed arrival on a done slot, are not tested. The
COMPLETIONS read on the edge where the count changes is reached only by the
reads of ``completions_status_read``.
