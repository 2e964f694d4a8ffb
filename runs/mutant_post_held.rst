.. ============================================================================
.. mutant_post_held.rst : the post_held reset mutant of the top
.. ============================================================================

=============================
Post_held reset mutant at top
=============================

1 Mutant
========

The mutants check of the top leaves one control mutant alive. It sets the
reset value of ``post_held`` in the defer unit of slice 1 to 1. The run below
was made on commit 1a58650 with
``signoff run signoff/tpe_top.toml -j 4 --only design,bench,mutants --out
build/signoff/tpe_top.mut``, and it drew the same survivor as the release
1.1 run::

    PASS  mutants      2 of 2 items passed, 314 s
            note: survivor 110 (control): rtl/tpe_slice_defer.sv:393: the value
            after 'if (!rst_n) begin' stuck at 1, in the logic of
            u_slice1.u_defer.post_held

The mutant is equivalent at the ports. No test can catch it, so it stays a
listed survivor, and neither the RTL nor the bench is changed for it.

2 Why no port shows it
======================

``post_held`` feeds only the store's write enable (``write_post``) and its own
next value, which also gates ``post_ready``. In the slice reset, the queue
pointers are 0 and ``post_new`` is 0, so the mutant writes the post register's
word into the entry that ``post_entry`` names, at every edge after the first
one of the reset and at the first edge after it. Neither register is reset,
so the word and the entry are those of the last post before the reset, or of
a post accepted at the edge that cuts the reset. At that first edge
``post_ready`` is still 0 from the reset, so ``post_held`` falls to 0 in both
designs and ``post_ready`` takes the same value. From the second cycle after
the reset every register of the mutant equals the original's, and only that
one store word can differ. The word differs after power-up, when the last
post before the reset had not yet been written, or when a post was accepted
at the cut.

The store is read only by a release, for the head of the release queue. The
reset frees every entry, and the counter table is cleared in the 256 cycles
before ``post_ready`` rises (Caxito-TPE interface, section 9.1), so a release
can only name an entry that a post took after the reset. That post writes its
entry at most three cycles after the take, since release reads hold the
write off for at most two cycles in a row, and the design's assertion in the
defer unit keeps a read away from the held post's entry until then. The
changed word is therefore written over with the same data in both designs
before any read. A write leaves the store's read data as it is, and the
egress takes the read data only with ``release_load``. The RTL ties every
scan output low, and the functional mode holds ``scan_en`` and
``test_mode`` at 0 (section 12).

3 Sequences tried
=================

The sequences that the task named are covered as follows. Each ran with the
mutated defer unit in every slice and the original beside it in lockstep
(section 4).

.. list-table::
   :header-rows: 1

   * - Sequence
     - Where
     - Outcome
   * - core reset while a post is held, and right after a post
     - stress case, 24 posts in flight, reset 0 to 39 cycles later, 40 rounds
     - store word changed in 266 spans, never read
   * - post offered as the reset falls and taken at the cut
     - ``reset_falls_with_valid``
     - no output differs
   * - first post at the edge where the readies rise
     - ``first_transfer_after_reset``
     - no output differs
   * - posts to the entry that the last post before the reset named
     - stress case, all 64 entries of each slice taken, written and released
       after every reset
     - every changed word written again before its read
   * - release and drain right after initialization
     - stress case, posts with threshold 0 released at once
     - no output differs
   * - back-to-back resets, a reset during initialization, a reset right
       after the readies rise
     - stress case, every fifth and every seventh round
     - no output differs

A post cannot be accepted in the first cycle after the reset, because
``post_ready`` stays low until initialization ends.

4 Lockstep runs
===============

``make mutant-post-held`` runs the mutated defer unit in every slice with the
original beside it on the same inputs, and compares every output of the two
at each cycle. It also counts the cycles in which a store word differs, the
reads of such a word, and any release or read that breaks the rules of
section 5. The runs are the ten bench runs with ``+seed=`` 1 to 3 and the
stress case of ``tests/mutant_post_held/stress.py`` with seeds 1 to 10, on
the RTL and bench of 1a58650 and the scripts of f72170f. The totals are
given below. The run was repeated at cf7e82b, once both design files held
the bench's ``resend`` and ``resend_mix`` runs, over the twelve bench runs
with the same seeds. Its 36 bench runs gave 0 output differences, 11,264
extra writes, 3 spans with a changed word (``core_reset``), 0 reads of a
changed word, 11,515 releases checked and 0 rule breaks, and its stress
runs the figures below.

.. list-table::
   :header-rows: 1

   * - Runs
     - Output differences
     - Mutant's extra writes
     - Spans with a changed word
     - Reads of a changed word
     - Releases checked
     - Rule breaks
   * - 30 bench runs
     - 0
     - 8,616
     - 3 (``core_reset``)
     - 0
     - 11,209
     - 0
   * - 10 stress runs
     - 0
     - 15,904
     - 266
     - 0
     - 106,350
     - 0

Every bench run and every stress run passes. ``make mutant-post-held-visible``
puts a mutant that the ports show (``landing`` reset to 1) into the same
lockstep, which reports 884 output differences in ``core_reset``, so the
comparison is seen to fail.

5 Proof
=======

``make mutant-post-held-proof`` proves by k-induction (depth 1) that the
mutant and the original agree at every output of the defer unit. The
mutant's ``post_held``, ``post_ready``, store and read data are kept beside
the original's, and the other registers are shared, because they do not
depend on ``post_held``. The inductive relation is:

- ``post_held`` is equal in both, or only the mutant's is set while the
  queue is empty, every entry free and ``post_new``, ``post_ready`` and
  ``landing`` are low.
- A store word differs only in a free entry or in the held post's entry.
- ``post_new`` implies ``post_held`` and no ``post_ready``, and
  ``post_ready`` implies no ``post_held``.
- The read data are equal while ``landing`` is set.

It rests on two rules, which are assumed while the core is out of reset:

- A release read takes an entry in use (``free[queue_head]`` is 0).
- No release read takes the held post's entry. This is the design's own
  assertion in the defer unit.

Both rules were checked at every cycle of the runs of section 4 and never
broke, but they are not proved. The proof took 11 s. With the second rule left
out, the same set-up fails at step 1, and a cover run reached a changed word
with a release read in the same cycle, so the assumptions leave such states
open.

6 Mutants check
===============

The run of section 1 gives the figures below (report
``build/signoff/tpe_top.mut/report.json``). Nothing was changed, so no
further run was needed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Result
   * - all
     - at least 85%
     - 100%, 30 of 30 caught, 2 proved equivalent, 1 set aside
   * - control
     - at least 70%
     - 95%, 19 of 20 caught, 1 proved equivalent, survivor 110

7 Not checked
=============

The two rules of section 5 are checked in simulation only. The proof covers
the defer unit alone, with the data word cut to 30 bits, because bits 30 and
up only pass from the post register through the store to the read data, each
on its own. The run with the full 256 bits had not finished after 20 minutes.
In the proof the clock gates are modelled as load enables, and the store as
the project's behavioural model. A relation that tracked the release queue
itself, in place of the first rule, had not finished either. Scan shift with
``scan_en`` high is outside the functional mode and was not considered.
