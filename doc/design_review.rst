.. ============================================================================
.. design_review.rst : plan review findings and their tests
.. ============================================================================

======================
Caxito-TPE plan review
======================

1 Scope
=======

The implementation plan was reviewed before design work against the
requirements alone. Each finding below was shown with a failing case, and the
plan was changed for each. A second review of the plan, also by reading only,
raised cases DR-14 to DR-18, and each of them also held for the plan. The
later change that leaves the egress stations to the placer instead of the
mid region had the same review, which raised DR-19 to DR-25. The plan of
release 1.1's ECO was reviewed in the same way and raised ECO-01 to ECO-05,
and the change itself was then read against the specification and worked
through the RTL, which raised ECO-06 to ECO-08. The plan that folds release
1.1 into the sources, builds it fresh and measures the baseline of the power
and area recovery was reviewed once by reading, which raised FD-01 to FD-05.
The plan of release 1.2, a new implementation of the same function that
recovers hold cells and power and adds spare cells and a metal-programmable
revision byte, was reviewed once by reading against the requirements, the
sign-off manual, the baseline run record and the repository at the fresh
build, which raised RC-01 to RC-05. The plan of release 1.3, two changes of function and
a new revision taken by a metal-only ECO on spare cells of the routed release
1.2, was reviewed once by reading, which raised MO-01 to MO-05, and the
change itself was then read against the specification and worked through
the RTL and a patched copy of the bench, which raised ECO2-01 to ECO2-04.
The plan of release 1.4, which folds the 1.3 function into the sources and
builds one set of layouts closed for a 1 GHz speed grade and signed off at
800 MHz and 1 GHz, was reviewed once by reading against the requirements,
the locked limits of both grades, the sign-off manual and the repository at
release 1.3, which raised SG-01 to SG-05. The same reading found that the
1 GHz limits took each SRAM at the 800 MHz figure of 3 mW, which understates
the drop, and the grade's limits take 3.75 mW.
The change of the counter slot after release 1.4, in which a release gives
the next cycle to a waiting increment, post or configuration access, with a
park of 4 counters and a sweep, was reviewed once against the requirements,
the specification and the RTL, with cases run in a copy of the slice's unit
bench, which raised SL-01 to SL-05.
Its successor, which serves the counters that the park could not hold at
the turn rate instead of in idle cycles, was reviewed twice against the
requirements, the plan, the specification and the RTL, with cases run in
copies of the burst bench. The first review, of a map of all 256 counters
beside the park, raised RV-01 to RV-04, and the map gave way to waiting
lists linked through the counter words, whose review raised the RW
findings.
Tests are named by their
bench run and case (run ``arrivals``, case ``aba_state_gap0``), by a model in
``model/`` or by a flow check.

2 Findings
==========

The table lists every finding with the change that answers it and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - Arrivals for messages A, B and A back to back. The second A skips its
       read because A was in U, but by its update the first A has drained to
       the SRAM and no stage holds A's word, so it updates from B's word. Each
       bitmap bank has the same hole.
     - Every SRAM reader takes the newest copy from a later stage, the
       pending-write register or the SRAM, and an arrival that skips its read
       captures the copy at the edge where it would have read.
     - Pipeline model; runs ``arrivals``, cases ``aba_state_gap0`` to
       ``aba_state_gap2`` and ``aba_bank_gap0`` to ``aba_bank_gap2``
   * - DR-02
     - high
     - Two completions on one counter one or two cycles apart. The second
       read of the counter precedes the first write-back, so an increment is
       lost and a descriptor can be released twice.
     - One read-modify-write slot for every counter change, with K2 feeding
       K1 for the same counter.
     - Pipeline model; run ``counters``, cases ``same_counter_gap1`` to
       ``same_counter_gap3``, ``post_race_increment`` and
       ``count_write_race_increment``
   * - DR-03
     - high
     - Generation 7 completes, then 8. A late packet of 7 reopens the slot
       and increments the counter again, or leaves a slot open for ever. A
       count of 300 opens a message that can never complete.
     - Serial-number generations, stale duplicates on a done slot, an
       aborted completion when a newer generation meets an open slot, and
       counts of 0 or above 256 rejected as errors.
     - Protocol model; run ``arrivals``, cases ``stale_generation``,
       ``generation_wrap``, ``abort`` and ``bad_count``
   * - DR-04
     - high
     - Descriptors with thresholds 8 and then 4 on one counter. At a count of
       4 the head (8) blocks the second one.
     - Lists in threshold order, posting order among equal thresholds, and
       the armed threshold always the smallest.
     - Protocol model; run ``counters``, case ``thresholds_out_of_order``
   * - DR-05
     - high
     - A descriptor posted after its count is met, or a COUNT write above the
       armed threshold, is never released, because the compare followed only
       increments.
     - The compare follows every counter change, posts and configuration
       writes included.
     - Run ``counters``, cases ``post_after_threshold`` and
       ``count_write_release``
   * - DR-06
     - high
     - A slave held in reset by a synchronizer after ``hresetn`` rises
       answers OKAY to the first transfer and loses it. A ready that stays
       high in the cycle the core reset starts takes a transfer and drops it.
     - ``hresetn`` is a timed synchronous input of the slave. The core's
       readies are registers cleared by the same timed reset as the logic
       behind them (see DR-16).
     - Runs ``fabric_reset``, case ``first_access_after_hresetn``, and
       ``core_reset``, case ``reset_falls_with_valid``
   * - DR-07
     - high
     - A core reset during an AHB-Lite write leaves the fabric request
       toggle set. After initialization the core performs the write that was
       answered ERROR, and every later access is one response behind.
     - The fabric side ends the access with ERROR, returns its handshake to
       reset values and answers ERROR until the core is ready again.
     - Run ``core_reset``, case ``core_reset_ahb_pending``
   * - DR-08
     - high
     - A fabric reset while a counter read waits in a slice. The old response
       returns after the reset and answers the next access.
     - The core side marks the access abandoned, discards its response and
       takes no request until then (see DR-17 for the realignment).
     - Run ``fabric_reset``, case ``fabric_reset_read_held``
   * - DR-09
     - high
     - A post whose threshold is met gets entry e during a release burst.
       Its release read returns e's old descriptor before the post's write
       lands.
     - The newest-copy rule of DR-01 applies to the store.
     - Pipeline model; run ``counters``, case ``post_met_during_burst``
   * - DR-10
     - high
     - Merging ahead of the mid stations makes each slice's output ready
       depend on all four valids, a combinational path up and down the spine
       that leaves about 220 ps for two crossings and an arbiter.
     - A station for each slice output, and the round-robin merge between
       those stations and the south output registers. The stations were
       planned at mid height and are left to the placer since DR-19.
     - Flat timing of the completion and release paths in the four
       contexts; run ``backpressure``, case ``merge_fairness``
   * - DR-11
     - medium
     - The top's stations hold about 5,000 ``clk`` flops, which two chains of
       at most 1,200 cannot hold.
     - The chain count of each level follows from its counted flops.
     - Scan shift simulation through every chain; floorplan and scan check in
       CI
   * - DR-12
     - medium
     - An outline that is only a multiple of rows and of the M5 and M7 pitches
       puts mirrored copies 24 nm off the site and M1/M3 grid.
     - Slice width a multiple of 1.728 um; slice origins on 1.728 um across
       and 8.64 um up; height and channel chosen together.
     - Floorplan and scan check in CI (outline and origins)
   * - DR-13
     - medium
     - 708 SRAM inputs per slice need 55 ps of hold, more than a register's
       clock-to-output at FF, so hold repair can add over a thousand cells to
       an outline with no headroom.
     - SRAM clock pins on an earlier branch; the outline is set at freeze
       from the routed area of the first full pass.
     - Hold at FF after the slice's clock tree, with the hold cell count in
       the run record
   * - DR-14
     - high
     - Counter 5 has count 9 and the list A(10), B(30). Post P(20) walks and
       picks A as its predecessor. A completion raises the count to 10 and A
       is released, so the link next[A] = P leaves P unreachable and never
       released.
     - While a post walks a counter's list, releases of that counter wait.
       Other changes go on, and the compare is made again once the post is
       linked.
     - Protocol model; run ``counters``, case ``walk_against_release``
   * - DR-15
     - high
     - An open message (generation 5, 3 of 10 packets) meets an arrival of
       generation 6 with a count of 1. The arrival aborts one message and
       completes another, but U passes one event to C.
     - The arrival stays in U for a second cycle. The aborted event leaves
       first, then the completion with its single increment.
     - Protocol model; run ``arrivals``, case ``abort_single_packet``
   * - DR-16
     - high
     - ``rst_n`` asserts asynchronously into registers that sample it
       synchronously. Skew can clear part of a descriptor before its valid,
       and a ready gated by ``rst_n`` at the pin can fall inside the
       neighbour's setup window.
     - The synchronized reset passes two more ``clk`` registers, so that it
       also asserts on a clock edge and is timed. Readies and valids are
       registers cleared by that reset.
     - Setup and hold of the reset tree in sign-off timing; run
       ``core_reset``, cases ``reset_falls_with_valid`` and
       ``core_reset_mid_traffic``
   * - DR-17
     - high
     - A COUNT write leaves both bridge toggles at 1. A fabric reset with
       nothing outstanding drops the request toggle, which the core reads as
       a new request, so it repeats the old write. With a one-cycle
       ``hresetn`` an old response toggle still in flight answers the next
       access.
     - The fabric side holds a resync request until the core side has
       discarded any outstanding access, realigned both toggles and
       acknowledged. Core accesses wait until then.
     - Run ``fabric_reset``, cases ``fabric_reset_toggle_alignment`` and
       ``fabric_reset_mid_traffic``
   * - DR-18
     - medium
     - Slice 0 holds 64 descriptors waiting on one counter. A 65th post to
       slice 0 stops in the single mid station, and a post to slice 1 waits
       behind it. If the peer's messages that would advance the counter
       depend on that second post, the engine hangs.
     - A credit rule for the user: at most 64 posted and unreleased
       descriptors per slice, stated in the interface specification.
     - Run ``credits``, case ``credit_rule``; the bench's own monitor of the
       rule in every run
   * - DR-19
     - medium
     - The release stations cannot stand beside their pins, because the foot
       (0 to 30 um) and mid regions keep other cells out and hold most of
       the release pins' height. The near pair's release bits cross the
       foot's top edge twice (about 870 of its 2,605 crossings, which use
       about 84% of the spine's vertical tracks there), and the far pair's
       cross the mid region's top edge twice.
     - Not made. The routed top has no overflow and no router violations,
       so this is lost headroom. Two other placements were tried and not
       kept. Near release stations in a foot of 45 um and far ones in the
       mid region cut the global route's wire by 7% and its tightest area
       from 123% to 116%, but let 749 of the 1,284 south registers rise
       above 30 um. Slice release pins moved above both regions (42 to
       86 um from the slice's south end) cut the tightest area from 124% to
       117 or 118% and the release crossings of the foot's top edge by a
       third, but the boundary pair skew rose to 35 to 52 ps at global
       route, because the top balances each slice's clock in steps of one
       buffer, and with the posts at the north end their inputs missed the
       750 ps budget. The top's step is now a ``BUFx4f_ASAP7_75t_SL`` of
       about 13 ps at SS, and a shift of the slices' port registers from
       -12 to +14.5 ps keeps the pair skew within 30 ps with no step, so
       the skew no longer rules the move out. The post inputs' 750 ps budget,
       which the first trial missed, remains.
     - Top sign-off ``routing`` and ``drc``; global route overflow in the
       run record of top pass 2; the release stations' third attempt in its
       own run record; the boundary skew baseline in the run record "Fresh
       build of the 1.1 function and recovery baseline"
   * - DR-20
     - low
     - The completion stations stand 41 to 70 um south of their pins, not
       beside them, and no check holds their place.
     - The specification states where the placer puts them (section 5.2)
       and that they belong to no region.
     - Top sign-off ``slack``; flat timing of every slice port
   * - DR-21
     - low
     - Synthesis folds each merge's data select into the south output
       station, so only the arbiters stand at mid height, and the reason
       given for the change counted one slice's outputs (320 bits) where
       the near pair has 640.
     - Sections 4.1 and 5.2 and the bus plan describe the arbiters and the
       select as built, and the reason counts both slices.
     - Top netlist; run record of top pass 2
   * - DR-22
     - low
     - DR-10's fix still places the stations at mid height, and this table
       had no rows for the change.
     - DR-10 and this table are brought up to date.
     - None needed
   * - DR-23
     - low
     - Section 6.1 leaves the egress stations, 2,576 of the top's 4,747
       ``clk`` registers, out of the trunk's loads.
     - Section 6.1 names them and their bands.
     - Top sign-off ``clocks``; flat timing of the boundary registers
   * - DR-24
     - low
     - The latency table puts the release transfer at edge 11, but the bench
       measures 12 cycles. The release decision is written into the release
       queue, which is read in the next cycle.
     - The table lists the queue read, and the release margin is three
       cycles.
     - Run ``latency``
   * - DR-25
     - low
     - The build folder held stages of the mid-region trial beside the final
       stage of the earlier layout, so the change's figures could not be
       reproduced from it, and the scan shift simulation had not run on the
       layout.
     - The whole sign-off pass ran from a clean checkout, with the scan shift
       simulation on its final netlists.
     - ``make signoff`` (run record of top pass 2)
   * - ECO-01
     - high
     - An incremental route of the changed nets also moves neighbouring wires
       and clock trunks, so the count of rerouted nets runs past its goal and
       the 26.1 ps boundary skew margin can be spent.
     - The changed nets are routed with every other wire loaded, tried first
       on a copy. Nets that only gain or lose a pin keep their wires. Every
       other net whose wire moves is counted, and the boundary skew is
       checked again.
     - ECO run record (nets rerouted against the plan); ``make targets`` on
       release 1.1 (boundary skew)
   * - ECO-02
     - high
     - The bench checks ID 0x54504500 and counts resent packets of finished
       messages as stale, so 1.0's cases fail on 1.1, and regenerating them
       in place breaks 1.0's bench.
     - The 1.1 bench is a patched copy that runs 1.0's cases with 1.1's
       expectations from cases of its own names. 1.0's bench stays.
     - Both benches in CI; ``make eco1-bench-on-1.0`` (each new case fails on
       the 1.0 RTL)
   * - ECO-03
     - high
     - The project's checks pick the newest stage from a fixed list and read
       1.0's sign-off folders, so they judge 1.0's layouts and pass.
     - Each check takes its release's databases and sign-off folders as
       settings (``RELEASE``) and logs what it read.
     - Check logs of the 1.1 release run naming the 1.1 databases
   * - ECO-04
     - high
     - From an empty build, a later make call re-synthesizes the top once the
       slice views exist, and 1.1's slice views written over 1.0's change
       what the 1.0 configurations sign off.
     - ``make signoff`` runs 1.0, then the ECO and 1.1's sign-offs in make
       calls of their own, with every 1.1 file under ``build/eco1``.
     - Release run from a clean checkout with verdicts of both releases
   * - ECO-05
     - medium
     - Timing repair resizes and legalization moves cells, and new cells
       displace fillers, so ``[frozen]`` placement fails on cells that the
       plan did not list.
     - No cell is resized or moved, and new cells take filler runs. Removed
       cells are listed under ``except`` with the reason. The sign-off
       command does not count displaced fillers as placement changes and
       refuses them in ``except``, so they are listed in the ECO run record.
     - The frozen check of both 1.1 configurations
   * - ECO-06
     - medium
     - No stimulus sends an arrival that finds its slot done with an equal
       generation and its bit clear, so a change that counted only such
       arrivals with the bit set (``duplicate = !field_error && !is_idle &&
       gen_equal && bit_set``) would pass the bench. Slot 0x160 done with
       gen 3 and count 2, then gen 3, pkt 3, count 4: 1.1 counts a
       duplicate, that change nothing.
     - A directed case. No RTL change.
     - Run ``resend``, case ``done_equal_bit_clear``
   * - ECO-07
     - medium
     - The 1.1 copy carried only the RTL patch, so its bench, model and cases
       kept 1.0's expectations, and every run of both 1.1 configurations
       ended in BENCH FAIL (``ID (0x0000) reads 0x54504501, expected
       0x54504500``).
     - The bench patch joins the copy, with the bench's slice model, the
       reference model, its generated cases and the unit benches.
     - The bench runs of both 1.1 configurations
   * - ECO-08
     - low
     - Sections 8.2 and 13 named the counters by intent. A resend of a
       completed gen 10 message after gen 11 reopened the slot is counted
       stale in 1.1, and an arrival on a done slot of equal generation with
       another ``ctr`` or ``tag`` is no resend, yet is counted a duplicate.
     - Sections 8.2 and 13 name the counters by slot state and generation,
       and section 6.2 says that a done slot's fields are not compared.
     - Run ``resend``, cases ``resend_reopen`` and ``resend_bad_count``
   * - FD-01
     - high
     - The folded bench checked ID 0x54504501 in five runs, and the register
       case files carried it. Locked for the recovery, it would fail a
       release 1.2 that reads 0x54504502, and every later metal-only
       revision.
     - The bench checks ID bits 31:8 exactly and bits 7:0 against
       ``TPE_REVISION``, which the top's design file hands it. The case
       files leave bits 7:0 at 0, and the top's unit bench takes the same
       define.
     - ``make revision-test``: the register run passes with the design
       file's revision and fails on the ID with another one. In CI.
   * - FD-02
     - medium
     - A release run with ``--record`` rewrites ``runs/signoff.csv`` and the
       generated tables in the checkout, so its hand-off manifests name a
       dirty commit, as those of release 1.1 do.
     - A release is two runs: a recorded whole run whose records and tables
       are committed, then the release run from that commit without
       ``--record``, in which the record check must pass, and the hand-off
       from it (README, section on releases).
     - Open until the release 1.2 run, whose manifests must name a clean
       commit.
   * - FD-03
     - medium
     - A fresh synthesis can move thin margins (flat hold +1.0 ps on a south
       input, boundary skew 26.1 of 30 ps at FF), and the plan allowed no
       setting change to mend a miss.
     - The smallest setting change at a failure's cause is allowed, named
       with its reason in the run record, and the baseline is measured after
       it.
     - Run record "Fresh build of the 1.1 function and recovery baseline",
       with the project's checks on its layouts.
   * - FD-04
     - medium
     - The ECO's make rules and its equivalence test lived in release 1.1's
       make include, and once the sources are 1.1 the test that refused the
       1.0 netlist has nothing to refuse.
     - ``eco/eco.mk`` keeps the ECO rules with the ECO's name, patches,
       start build and levels as settings. Only 1.1's instance left main.
       The equivalence check's test runs on a planted difference.
     - ``make equiv-test``: a copy of the placed slice netlist with one AND
       gate before a flip-flop made an OR gate is found to differ. In CI and
       in ``make signoff``.
   * - FD-05
     - medium
     - Each SRAM's power is the fixed 3 mW that the limits take, about half
       of the slice's total, so a breakdown would rank the SRAMs first and
       dilute every real saving.
     - The SRAMs are listed apart as the fixed estimate, and the groups and
       the recovery's targets are stated on the rest.
     - The power table of the run record "Fresh build of the 1.1 function
       and recovery baseline".
   * - RC-01
     - high
     - Both scan stitch stages sweep every cell whose output reaches
       nothing, and only the clock gates were kept. The unused tie cell of
       each ID bit and every unloaded spare gate would be deleted (8 of 16
       ID cells, 192 of 240 spare cells a slice), and a spare flop would
       stop the stitch as unclocked or join a chain.
     - The ID tie cells are kept through synthesis and marked do-not-touch
       as soon as the netlist is linked, and the sweep leaves do-not-touch
       cells. The spare clusters are made after the stitch, their gates and
       tie nets do-not-touch, and their flops clocked, free for the tree
       builder and on no chain.
     - The spare and revision-cell list from the final DEF and netlist of
       each level, which fails on any missing cell (``make spare-list``),
       and its own test (``make spare-list-test``).
   * - RC-02
     - high
     - One minimum input delay of 90 ps on every slice input, taken from
       the functional groups' flat hold slack, over-promises ``scan_in`` by
       about 39 ps. The scan group has only 65.0 to 75.5 ps, the slices'
       ``scan_in`` pins come straight from top ports whose minimum is 0, and
       the boundary skew change takes about 13 ps more at FF. The slice
       configuration's port entries would no longer match the constraints.
     - The minimum input delay is set per port group from the top's
       earliest arrival at the group's slice inputs in both modes over the
       four contexts, measured after the skew change (the flat hold slack
       that the slice's own input chains leave out), less a margin that the
       budget section derives.
       ``scan_in`` and the test inputs stay at 0. The slice configuration's
       port entries carry the same minimums.
     - Flat hold in both modes at FF in all four contexts, the slice budget
       check (``make slice-budgets``) and sign-off ``sdc`` of the slice.
   * - RC-03
     - high
     - An ICGx1 at the SRAM clock pin drives 25 fF with a 329 ps edge,
       beyond its table's 227 ps, and takes the SRAM-to-counter path from
       +73 ps to about -90 ps. Ahead of the SRAM's own buffer the gate adds
       about 38 ps, so the same-cycle chip enables lose 50 to 60 ps, or the
       SRAM input hold loses about 23 ps at FF.
     - The gate stands on the SRAM's clock branch ahead of its buffer, and
       the branch is aimed at the SRAM pin with the gate in it. The enable
       setup at each gate and the SRAM input hold cells are read at global
       route before the change is kept.
     - Global-route timing of the gating checks and the slice's hold table
       in the release 1.2 run record, and the slice's sign-off ``slack``
       and ``electrical``.
   * - RC-04
     - medium
     - The release run rewrote ``doc/slice_budgets.rst`` and
       ``doc/south_pins.rst`` with the run's commit, so the checkout was
       dirty and the manifest read ``-dirty`` even with the two-run
       procedure.
     - In the release run the generated documents go to the build's checks
       folder and are compared with the committed copies apart from their
       run and commit lines.
     - The release 1.2 run's manifests, which must name a clean commit, and
       the comparison's log.
   * - RC-05
     - medium
     - The slice loses 8.3 ps of hold from the repair's estimate to flat
       sign-off, so a 5 ps shift repair margin would leave about -3 ps of
       flat shift hold at FF, or the route stage would pad again and give
       the cells back.
     - Scan shift has a repair margin of its own, at least the measured
       loss (10 ps), judged by flat shift hold at FF, and the expected
       cells are recounted at that margin.
     - Flat timing in shift at FF, and the hold tables of both levels in
       the release 1.2 run record.
   * - MO-01
     - high
     - The check that each new bench case fails on the start hands the 1.2
       RTL the start's revision (8'h02), and the bench takes its expected ID
       from the revision it is handed, so a case that reads only the ID
       passes on 1.2 and the check stops there.
     - Cases that test only the ID stay out of the new-case list. The ID
       change is shown by the 1.3 bench at revision 8'h03 failing on the
       1.2 RTL on its ID check, and by the spare list reading bit 0 from its
       tie-high cell.
     - The recorded failure of the 1.3 bench on the 1.2 RTL (run record
       "Release 1.3 bench") and the 1.3 spare list of the top.
   * - MO-02
     - high
     - The spare list fails on any spare input off its cluster's tie-low
       net and on any spare output with a load, and takes its revision from
       the 1.2 design file. The read-back fixes the unloaded drivers at 17
       and 4 and exempts only spare and revision cells. Every used spare and
       every old driver left open fails the hand-off.
     - The spare list and the read-back take the ECO's change list. Used
       spares are listed as used, the revision comes from the ECO's design
       file, and the unloaded-driver limit is the start's count plus the
       cells that the change list names.
     - The 1.3 hand-off's spare lists and read-back passing, and each
       failing once on a change list with one cell left out.
   * - MO-03
     - medium
     - Every 1.2 layout stage hashes ``flow/common/*.tcl``. ECO code there
       would rebuild 1.2 from changed inputs in the release run, and
       ``frozen`` would compare 1.3 with a start that need not be the
       released 1.2.
     - The ECO's code stays under ``eco/``, which no 1.2 stage reads. The
       SHA-256 of each level's 1.2 final DEF and GDS is committed
       (``eco/start_sums.txt``) and compared before the ECO starts, which
       stops on a difference.
     - The release run's start comparison log (``build/eco2/start_check.txt``).
   * - MO-04
     - medium
     - In ECO 1 the new gates kept over 300 ps of setup, but the load of one
       on an existing scoreboard net cost the slice's worst path 9.1 ps.
       Change 1 taps nets of the one-cycle update loop, with spares up to
       about 11 um away, and a plan that estimates only the new paths misses
       that loss.
     - The plan estimates the change in SS slack of every path through each
       tapped net with the new pin and wire, and each tapped net is chosen
       by its slack, its distance and its layers, with a floor of 150 ps of
       its own slack.
     - The plan stage's log, the slice's sign-off ``slack``, and flat
       timing of the one-cycle loop paths.
   * - MO-05
     - medium
     - The bus plan puts up to 41% of spine bus wire on M3 and 14% on M4,
       whose masks the ECO makes again, and a tapped net with wire on M5 or
       above, routed again whole, changes a held layer.
     - The bus wires are held, not their layers. Every net that the ECO
       does not change is held as special wiring while the changed nets are
       routed on M2 to M4, and a net whose held layer must change goes under
       ``except`` with its reason. The held layers are judged by each
       level's own ``frozen`` check.
     - ``frozen`` in both ECO 2 configurations with the held layers listed.
   * - ECO2-01
     - medium
     - A one-packet message completes and leaves its slot done, and the
       same arrival then comes again with another ``ctr``. Sections 6.1 and
       6.2 called it a duplicate, since a done slot compared no field, while
       the 1.3 RTL counts it in ERRORS. Section 8.2 still counted aborted
       events in COMPLETIONS and gave no 1.3 ID, and section 13 had no 1.3
       rows.
     - Sections 6.1, 6.2, 8.2 and 13 give the 1.3 rules beside those of 1.2
       and earlier.
     - Runs ``resend`` (cases ``done_fields_each``,
       ``done_fields_pipeline``, ``done_fields_reopen``, ``done_fields``)
       and ``registers`` (case ``completion_count``) of the 1.3 bench.
   * - ECO2-02
     - medium
     - With only the RTL patched, the 1.2 bench fails three 1.1 cases of run
       ``resend`` (``done_equal_bit_clear``, ``resend_done``,
       ``resend_generation_wrap``), the 1.2 case file ``arrivals_mix`` reads
       COMPLETIONS 0xE7 for 0x160, the scoreboard unit bench fails its
       random rounds, and 5 of the model's 47 unit tests fail.
     - The bench patch of ECO 2 changes the bench's slice model, the
       reference model and its unit tests, the case generator, the
       scoreboard unit bench and the top unit bench's slice stand-in, and
       the copy's case files are generated from the patched model.
     - The bench, coverage and mutants of both ECO 2 configurations, the
       unit benches on the copy (``make eco-unit-bench``) and the new-case
       check on the 1.2 RTL (``make eco-bench-on-start``).
   * - ECO2-03
     - low
     - A design file of ECO 2 that sets the revision but not the copy's case
       folder leaves the patched bench on the 1.2 case files, and run
       ``arrivals`` fails on COMPLETIONS.
     - Both ECO 2 design files hand the bench ``TPE_CASES`` and take their
       data from the copy's case folder.
     - Run ``arrivals`` (case ``arrivals_mix``) of both ECO 2
       configurations.
   * - ECO2-04
     - low
     - With ``cpl_ready`` low, an arrival that aborts an open message and
       completes a new one steps ABORTS[s] when the slice processes it,
       while COMPLETIONS steps only when the completion leaves, so for a
       while ABORTS reads 1 and COMPLETIONS 0. The specification did not say
       when either counter steps.
     - Section 8.2 says that ABORTS[s] counts when the slice processes the
       arrival and COMPLETIONS at the event's transfer.
     - Run ``registers``, case ``completions_abort_complete``, which holds
       ``cpl_ready`` low, reads both counters, then lets both events leave,
       aborted first.
   * - SG-01
     - high
     - Both slice configurations judge the same GDS, and a top's ``levels``
       check with no ``report`` key takes the newest complete slice report on
       that GDS, so ``tpe_top_1ghz`` can pass on the 800 MHz slice run and
       take its power into the drop, and ``tpe_top --release`` fails if an
       open 1 GHz slice run finished last.
     - Each top configuration names its own grade's slice report in the
       slice macro's ``report`` key.
     - The ``levels`` check of ``tpe_top`` and ``tpe_top_1ghz`` in the
       release run, each naming its grade's slice report.
   * - SG-02
     - high
     - The bench runs at its default ``clk`` of 1.25 ns, exactly half of
       ``hclk``'s period, so no crossing, fabric-reset resynchronization or
       register case is simulated at 1.0 ns against 2.5 ns, and the power
       check's workload runs slower than the mode's clock.
     - The 1 GHz design files give ``clk`` 1.0 ns, so every bench run of
       ``tpe_top_1ghz`` and ``tpe_slice_1ghz``, the power workload and the
       core reset, fabric reset, register, credit and model-case runs
       included, runs at 1.0 ns against the 2.5 ns ``hclk``, on the RTL and
       on both netlists.
     - The ``bench``, ``gatesim`` and ``power`` checks of both 1 GHz
       configurations.
   * - SG-03
     - medium
     - The plan promised the same cycle counts yet let a station add cycles
       up to the bounds of 10 and 15, and the 800 MHz part shares the RTL,
       so 2 completion and 3 release cycles could be added to both grades
       with every check passing.
     - No cycle was added, and all four configurations carry goals of 8
       completion and 12 release cycles, the counts measured on the 1.4 RTL.
     - The bench's latency figures and the ``goals`` check of all four
       configurations.
   * - SG-04
     - medium
     - The outline is fixed and the targets check holds slice utilization to
       53% within half a point. At 52.8% the grade's closure has about
       120 um2 of cells a slice, less than one rank of 256 scan flops, so the
       check fails or its tolerance is widened quietly.
     - The grade is closed by sizing and threshold voltage, with the area
       counted against that budget in the what-if's run record, and the
       check's tolerance is unchanged.
     - The targets check of the 1.4 layouts at both grades; the run record
       "1 GHz what-if on release 1.3", section 4.
   * - SG-05
     - high
     - The slice would be repaired under the 1 GHz budgets and signed off
       under the 800 MHz ones. A minimum input delay taken higher from the
       new top leaves the 800 MHz slice failing hold at FF while flat hold
       passes, and any 1 GHz maximum under 500 ps gives the 800 MHz slice
       more inside time than its budget.
     - One set of minimum input delays stands in the slice's shared
       constraints and in both slice configurations, derived again on the
       1.4 layouts (specification, section 7.1), and each 800 MHz maximum is
       the 1 GHz one plus 250 ps (900 and 850 ps against 650 and 600 ps).
     - The ``slack`` check of both slice configurations; the slice budget
       check at both grades in all four placements.
   * - SL-01
     - high
     - 60 posts on counters 200 to 215 in turn beside 120 arrivals of
       different messages on other counters, outputs ready: the arrivals take
       334 cycles against 2N + 16 = 256 (331 with no descriptor due). Each
       post to a counter outside the result and pending registers takes a
       table read and a write-back, as an increment does, and posts and
       increments take turns. Release 1.4 gives the same figures, so the
       slot change did not cause it.
     - No change of the design. The interface, section 11, states that the
       rule holds while the slice takes no post, with the figure; the
       README lists it as open.
     - The case run on the 1.4 and the new slot (334 and 331 cycles on
       both); not in CI, since it fails
   * - SL-02
     - medium
     - Two counters bursting with tails at 9, and a post at 3 to the parked
       counter 10 cycles into the stream: the post is sent back 14 times,
       each time in the cycle after a release, which is the increments'
       turn, and 20 arrivals take 58 cycles against 56.
     - A post that would walk into a waiting counter's due burst is sent
       back and then waits until that counter's turn has come.
     - Slice unit bench, case ``arrival_rate_walker`` (234 cycles for 122
       arrivals; fails on the slot without the fix)
   * - SL-03
     - medium
     - Eight counters bursting with a steady stream of arrivals of different
       messages: two counters find the park full, and the sweep never takes
       a step while increments wait, so their due descriptors wait for as
       long as the stream lasts (4,044 cycles with 2,000 arrivals).
     - The park and the sweep gave way to waiting lists that are served at
       the turn rate, so the descriptors leave within the bound of the
       interface, section 7.4, while the stream runs, and each waiting
       counter costs the arrivals a read and a write of the table
       (section 11, RV-01).
     - Burst bench, groups ``stream`` (2,000 arrivals) and ``overflow``;
       slice unit bench, cases ``arrival_rate_eight`` and
       ``arrival_rate_spread``
   * - SL-04
     - low
     - A sweep step on a counter that is not due still writes its unchanged
       word back, so each step takes two cycles of the table's port and the
       sweep 512 cycles.
     - The sweep is gone with the waiting lists.
     - Burst bench, group ``overflow``
   * - SL-05
     - low
     - The interface said "up to 5 counters" are served without a sweep, and
       did not say that the park is first in, first out or when the sweep
       runs, so the text could not be verified from.
     - The interface, section 7.4, states the waiting lists, their rounds,
       the bound on a burst's releases and the posts that wait.
     - Slice unit bench, cases ``arrival_rate_two`` to
       ``arrival_rate_walker``
   * - RV-01
     - medium
     - Sixteen counters with four descriptors each bursting beside a
       stream of 120 arrivals of different messages: arrivals 3 to 61 take
       135 cycles against 2N + 16 = 134, and the tightest part is 11 cycles
       over. Each counter that the park takes costs the stream a read and a
       write of the table, so the release bound of section 7.4 and the
       arrival rule of section 11 cannot both hold for any number of
       counters with one table port. Twelve, fourteen, twenty and
       twenty-one counters give 3, 5, 4 and 6 cycles over.
     - No change of the design. The interface, section 11, gives the
       arrivals 2(K - 8) more cycles while bursts are due on K > 8
       counters. The waiting lists give the same figures as the map.
     - Burst bench, group ``overflow``, the cases of 12 to 64 counters
   * - RV-02
     - low
     - Ten counters bursting and a post that walks into marked counter 94:
       the post is sent back in its first cycle, then again once the park
       has taken 94 and its repeated release yields, against the
       interface's "at most once".
     - The interface, section 7.4, says that such a post is sent back and
       then waits for the counter's turn, and the cost of each send-back
       (2 cycles) is given with the burst rate.
     - Burst bench, group ``walks``, case ``walk_waiting`` (the ports show
       only the release bound; a send-back is not counted)
   * - RV-03
     - high
     - The map's search for the next marked counter above the last one
       was a ripple of about 70 cells and missed 1 GHz by 1.2 ns in the
       synthesis estimate (slack -1,228 ps), with the late ``park_push``
       fanning out to all 256 flops.
     - The map gave way to waiting lists of 20 flops, with no search.
     - Slice trial at afc84e4 (setup +52.2 ps at SS, 1 GHz); the sign-off
       runs
   * - RV-04
     - high
     - The map took the counter unit from 2,104 to 4,518 cells and the
       slice's cells from 9,041.6 to 9,466.9 um2, 56.0% of the fixed
       outline against 53% within 0.51.
     - The waiting lists: the counter unit has 1,862 cells and the slice
       trial places at 53.1%.
     - ``make targets`` (slice utilization)
   * - RW-01
     - high
     - A 30-descriptor burst on counter 8 beside 60 arrivals, a post that
       walks counter W while an arrival on W makes W's head due, and a
       second walking post on W + 1: the running burst holds W's compare
       out of the slot, the second walk overwrites it, and W's head is
       never released (19 of 160 trials on the 1.5 slot, with the park and
       with the lists; none on release 1.4, whose bursts never yield).
     - Every post waits while the compare after a walk is due (interface,
       section 7.3).
     - Burst bench, group ``walks``, case ``walk_recheck``
   * - RW-02
     - medium
     - The burst bench held twelve counters bursting to 2N + 16, which the
       interface, section 11, no longer gives, so ``make burst-bench``
       failed on a design that meets the specification.
     - The bench's arrival rule takes the allowance of 2(K - 8) cycles.
     - Burst bench, group ``overflow`` (run with ``+strict_arrivals``,
       which takes the allowance away, ``twelve_spread`` fails)
