.. ============================================================================
.. eco1_bench.rst : release 1.1 testbench on the RTL of both releases
.. ============================================================================

=====================
Release 1.1 testbench
=====================

1 Bench
=======

The release 1.1 bench is the release 1.0 bench with one patch, applied in the
patched copy of release 1.1 by ``make eco1-source``. The patch sets the ID to
0x54504501, and both the bench's slice model and the reference model count
an arrival that finds its slot done with an equal generation in DUPLICATES
(Caxito-TPE interface, sections 6.1, 8.2 and 13). The patched reference model
writes the three case files of release 1.0 again at build time, with the
same stimulus and the expectations of release 1.1, under the prefix ``r11_``.
It also writes the random case ``resend_mix``, which holds 2,028 arrivals, of
which 911 find their slot done with an equal generation. The slice status
counters come first in every register list of release 1.1, so that a
miscount is the first difference that a case file shows. The unit benches of
the top and of the scoreboard get the same ID and scoreboard model in the
copy.

The ten runs of release 1.0 are kept, with the expectations of release 1.1.
Two runs are added. ``+test=resend`` holds the directed cases and
``+test=resend_mix`` the random ones, and ``+case=NAME`` runs one case alone.

2 Cases
=======

The new cases are listed below with the finding of the review table
(Caxito-TPE plan review, section 2) or the hazard of the change that each
covers, and with the first failure that each gives on the RTL of release
1.0. Every case
passes on the RTL of release 1.1, in the bench runs of both 1.1
configurations and in the simulator's four-state runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus, on each slice
     - Covers
     - First failure on release 1.0
   * - ``resend_done``
     - every packet of a finished message again, resends with another count,
       ctr or tag, a one-packet message three more times, both bank words of
       a 66-packet message
     - ECO-08 (b), field checks on a done slot
     - DUPLICATES[0] reads 0x00, expected 0x0c
   * - ``done_equal_bit_clear``
     - a done slot (gen 3, count 2) gets pkt 3 of count 4 and pkt 200 of
       count 256, back to back and 2 cycles apart, then pkt 0 and pkt 3
       again and a newer generation
     - ECO-06
     - DUPLICATES[0] reads 0x00, expected 0x08
   * - ``resend_older``
     - generations 1, 2, 127, 128 and 200 behind a done slot, some right
       behind the last packet, and one resend
     - section 6.1, done and older
     - DUPLICATES[0] reads 0x00, expected 0x01
   * - ``resend_pipeline``
     - resends 0 to 3 cycles behind the arrival that finishes the message,
       with another message between, and held in U behind a full completion
       path
     - completion in the same or the cycle before (U, pending write, U to U)
     - DUPLICATES[0] reads 0x00, expected 0x1c
   * - ``resend_between``
     - two messages interleaved, A0 B0 A1 B1 A1 B2 A0 B2
     - two messages in turn on the state SRAM
     - DUPLICATES[0] reads 0x00, expected 0x03
   * - ``resend_stall_capture``
     - a resend read from the SRAM stalls in R behind another message's
       event, with an older generation behind it
     - state word captured in a stall
     - DUPLICATES[0] reads 0x00, expected 0x04
   * - ``resend_abort_complete``
     - one arrival aborts and completes, then is sent again 0 to 3 cycles
       later, then the aborted generation
     - abort and completion from one arrival
     - DUPLICATES[0] reads 0x00, expected 0x08
   * - ``resend_reopen``
     - a done slot reopened by a newer generation, then the old and the new
       generation on the open and the done slot
     - ECO-08 (a), done slot reopened
     - DUPLICATES[0] reads 0x01, expected 0x05
   * - ``resend_generation_wrap``
     - one-packet messages at generations 255, 255, 0, 255, 0, 128, 127,
       127, back to back and one cycle apart
     - generation wrap
     - DUPLICATES[0] reads 0x00, expected 0x06
   * - ``resend_banks``
     - a finished 200-packet message sent again into all four bank words
     - every bank word
     - DUPLICATES[0] reads 0x00, expected 0x0c
   * - ``resend_status_read``
     - 320 arrivals on a done slot, one in eight older, while DUPLICATES and
       STALE are read in turn
     - status counter read while it counts
     - STALE[0] reads 58 during resends, outside 4 to 9
   * - ``resend_bad_count``
     - six field errors on a done slot with an equal generation among three
       resends
     - field checks first on a done slot
     - DUPLICATES[0] reads 0x00, expected 0x03
   * - ``id_revision``
     - ID as the core reset falls, while it is held, in initialization,
       behind ERROR responses, after fabric resets and after one that cuts a
       core access
     - ID before the core is ready and after a fabric reset
     - ID as the core reset falls answered 0x54504500
   * - ``resend_mix``
     - the random case file of the 1.1 model
     - ECO-07, random mix
     - DUPLICATES[0] of the case file reads 0x11, expected 0x113
   * - ``resend_mix_held``
     - the same file with cpl_ready high in 40% of the cycles
     - random mix
     - DUPLICATES[0] of the case file reads 0x11, expected 0x113

ECO-07 is answered by the patch as a whole. Every new case checks its slice's
DUPLICATES, STALE and ERRORS against counts worked out by hand before the
closing checks read the ID, and ``resend_status_read`` fails unless some read
lands while the count moves. ECO-08 is also answered by the wording of
sections 6.2, 8.2 and 13 of the interface specification.

The cases were also seen to fail on two wrong versions of the 1.1 RTL. The
alternative duplicate term of ECO-06, which counts only a done slot with its
bit set, fails ``resend_done``, ``done_equal_bit_clear``, ``resend_mix`` and
``resend_mix_held``. A scoreboard that does not capture the state word in a
stalled cycle fails ``resend_stall_capture`` with a false aborted event
(``completion of slice 0 is 004016c000602424, expected 004016c000602426``)
and both random cases.

3 Runs
======

The runs below were made at commit 01414b3. The failure of each new case on
release 1.0 comes from ``make eco1-bench-on-1.0``, which runs each case alone
in the simulator on the RTL of release 1.0 and fails unless every case fails
there with the word that its entry names. The same target on the RTL of
release 1.1 (``ECO1_BASE_FILES='$(ECO1_TOP_FILES)'``) gave PASS for all 15
cases and failed, as it must. The bench runs are listed below with their
figures and wall times.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Result
     - Simulation, s
     - Wall time
   * - ``tpe_top``
     - lock, design, bench, coverage, mutants
     - every check passes
     - 12.0
     - 5 min 40 s
   * - ``tpe_slice``
     - lock, design, bench, coverage, mutants
     - every check passes
     - 11.9
     - 4 min 1 s
   * - ``tpe_top_eco1``
     - lock, design, bench, coverage, mutants
     - every check passes, one mutant survives
     - 17.6
     - 7 min 39 s, beside the slice
   * - ``tpe_slice_eco1``
     - lock, design, bench, coverage, mutants
     - every check passes
     - 17.0
     - 5 min 5 s, beside the top
   * - ``eco1-bench-on-1.0``
     - 15 cases on the RTL of release 1.0
     - 15 of 15 fail as expected
     - 
     - 10 s

The simulation figure is the sum of the processor time of the bench's
runs, against a limit of 40 s. The two added runs take about 1.2 s each, and
the figures of release 1.1 were taken with its two configurations running
side by side. ``make ci-bench`` took 17 min 21 s, of which the two
configurations of release 1.1 took 7 min 39 s side by side, so CI grows by
about 8 minutes. One after the other they had taken 10 min 10 s in an earlier
run. The bench runs alone (``--only lock,design,bench``) took 37 s for each
level of release 1.0 and 32 to 34 s for each level of release 1.1.

4 Mutants
=========

Every mutant of the slice of release 1.1 was caught, proved equivalent or set
aside by rule. At the top of release 1.1 one mutant survived::

    note: survivor 110 (control): tpe_slice_defer.sv:393: the value after
    'if (!rst_n) begin' stuck at 1, in the logic of u_slice1.u_defer.post_held

It sets ``post_held`` in the core reset, so the store writes the post
register's word into the entry that the post register names, during the
reset and in the first cycle after it. The reset frees every entry, and a
post always writes its entry before its release reads it, so no port can
show the write and no test can catch it. The mutant lies outside the change
of release 1.1. It is in the draw of release 1.1 and not in that of release
1.0, whose other 53 mutants are the same. The check passes with the survivor
within its bar, but the aim that every mutant of release 1.1 is caught is not
met.

5 Not checked
=============

The unit benches of the 1.1 copy passed by hand in the simulator (the
scoreboard bench and the four runs of the top's), and the release 1.0
versions of both fail there, but no target runs them. The bench was not run
on the netlists of release 1.1. The scoreboard with two banks, and core or
fabric resets in the same cycle as a resend to a done slot, are not tested.
The status counter read that samples on the edge where the count changes is
reached only by the reads of ``resend_status_read``, not by a case aimed at
that edge.
