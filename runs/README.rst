.. ============================================================================
.. README.rst : table of the layout and sign-off runs
.. ============================================================================

====
Runs
====

1 Table
=======

Every run that decided something is listed below, failed ones included. Setup
is the worst slack at SS in the functional mode, hold the worst slack over
all corners, overflow the global route's, and DRC the router's violations
with the sign-off deck's counted markers. Slack before a clock tree is taken
with ideal clocks, and hold is then not judged. Each run's record gives its
report lines, cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, utilization
     - Record
   * - slice placement 1
     - 556bfdb
     - global placement
     - +56.8 ps
     - 0
     - not judged
     - 0
     - not run
     - 16,585 um2 core, 53.7%
     - ``sizing.rst``
   * - top placement 1
     - 80a0c20
     - global placement
     - +250.3 ps
     - 0
     - not judged
     - 0
     - not run
     - 87,037 um2 die, 80.2% with the slices
     - ``sizing.rst``
   * - slice pass 1
     - 9da80d3
     - sign-off, FAIL
     - +49.7 ps
     - 0
     - +12.3 ps
     - 0
     - 0, 0
     - 16,632 um2 die, 54.8%
     - ``slice_pass1.rst``
   * - slice pass 2
     - 03a1526
     - sign-off, FAIL
     - +68.6 ps
     - 0
     - +12.3 ps
     - 0
     - 0, 0
     - 16,632 um2 die, 54.8%
     - ``slice_pass2.rst``
   * - slice pass 3 and 4
     - 448c5e7
     - sign-off, PASS
     - +75.6 ps
     - 0
     - +8.9 ps
     - 0
     - 0, 0
     - 16,632 um2 die, 54.3%
     - ``slice_pass3.rst``
   * - slice on the frozen outline
     - fa5efc6
     - sign-off, PASS
     - +84.5 ps
     - 0
     - +8.5 ps
     - 0
     - 0, 0
     - 16,958 um2 die, 53.1%
     - ``slice_freeze.rst``
   * - top pass 1 and 2
     - 9ea4cca
     - sign-off, FAIL, then OPEN
     - +220.1 ps
     - 0
     - +6.0 ps
     - 0
     - 0, 0
     - 88,376 um2 die, 80.8% with the slices
     - ``top_pass1.rst``
   * - top bump lattices (``ir`` check alone)
     - a772761
     - sign-off ``ir``, PASS
     - not run
     - not run
     - not run
     - 0
     - not run
     - VSS drop 3.67% to 1.20%
     - ``top_pass2.rst``
   * - top with the egress stations at mid height
     - 014b14e
     - global route, FAIL
     - +117.8 ps (estimate)
     - 0
     - +10.0 ps (estimate)
     - 2 edges, 142% at the tightest
     - not run
     - 88,376 um2 die
     - ``top_pass2.rst``
   * - slice, clean pass
     - a772761
     - sign-off, PASS
     - +84.5 ps
     - 0
     - +8.5 ps
     - 0
     - 0, 0
     - 16,958 um2 die, 53.1%
     - ``top_pass2.rst``
   * - top, clean pass, first build
     - e6836c2
     - sign-off, PASS; targets FAIL
     - +202.5 ps
     - 0
     - +7.5 ps
     - 0
     - 0, 0
     - 88,376 um2 die
     - ``top_pass2.rst``
   * - top, clean pass, final
     - e162071
     - sign-off, PASS; targets PASS
     - +207.2 ps
     - 0
     - +8.9 ps
     - 0
     - 0, 0
     - 88,376 um2 die, 80.6% with the slices
     - ``top_pass2.rst``
   * - top with the release stations in the regions (trial)
     - b7baa67
     - detailed route
     - +150.0 ps (estimate)
     - 0
     - +8.9 ps (estimate)
     - 0, 116% at the tightest
     - 0, not run
     - 88,376 um2 die
     - ``top_pass2.rst``
   * - top with the slice's release pins above the regions (trial 1,
       posts at the north end)
     - 83b3289
     - global route, FAIL
     - +121.3 ps (estimate)
     - 0
     - not judged
     - 0, 117% at the tightest
     - not run
     - 88,376 um2 die
     - ``release_stations.rst``
   * - top with the slice's post and release pins swapped (trial 2)
     - 83b3289
     - global route, FAIL
     - +122.3 ps (estimate)
     - 0
     - not judged
     - 0, 118% at the tightest
     - not run
     - 88,376 um2 die
     - ``release_stations.rst``
   * - release pass, first run, both levels (hand-off GDS merged again)
     - 61e1142
     - sign-off, PASS
     - same as the release pass
     - 0
     - same
     - 0
     - 0, 0
     - same
     - ``release.rst``
   * - release pass, slice
     - f10114b
     - sign-off, PASS, hand-off
     - +59.4 ps
     - 0
     - +10.4 ps
     - 0
     - 0, 0
     - 16,958 um2 die, 53.1%
     - ``release.rst``
   * - release pass, top
     - f10114b
     - sign-off, PASS, hand-off
     - +164.8 ps
     - 0
     - +9.6 ps
     - 0
     - 0, 0
     - 88,376 um2 die, 80.7% with the slices
     - ``release.rst``
   * - hold cell table without one class (own test)
     - fadbbac
     - hold cell table, FAIL as it should
     - 
     - 
     - 
     - 
     - 
     - 
     - ``hold_cells_test.rst``
   * - release 1.1 bench, both levels, and its cases on the 1.0 RTL
     - 01414b3
     - bench, coverage, mutants; 15 of 15 new cases fail on 1.0
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco1_bench.rst``
   * - ECO 1 slice, first try on a copy (every touched wire destroyed)
     - before 6a3c3a6
     - ECO stage
     - +40.9 ps (layout tool)
     - 0
     - +9.1 ps
     - 0
     - 0, not run
     - 16,958 um2 die
     - ``eco1.rst``
   * - ECO 1 top, first try on a copy (wires of the removed gate's inputs
       destroyed)
     - before 6a3c3a6
     - ECO stage
     - +194.0 ps (layout tool)
     - 0
     - +9.7 ps
     - 0
     - 0, not run
     - 88,376 um2 die; 5 other nets moved
     - ``eco1.rst``
   * - release 1.1 run, slice ECO (release 1.0 signed off in the same run)
     - 43c0332
     - sign-off, PASS, hand-off
     - +50.3 ps
     - 0
     - +10.6 ps
     - 0
     - 0, 0
     - 16,958 um2 die, 53.1%
     - ``eco1.rst``
   * - release 1.1 run, top ECO
     - 43c0332
     - sign-off, PASS, hand-off
     - +164.8 ps
     - 0
     - +9.6 ps
     - 0
     - 0, 0
     - 88,376 um2 die, 80.7% with the slices
     - ``eco1.rst``
   * - trial build of the 1.1 function, slice
     - 7c8d5c9
     - sign-off, PASS
     - +73.3 ps
     - 0
     - +10.2 ps
     - 0
     - 0, 0
     - 16,958 um2 die, 53.3%
     - ``fresh_build.rst``
   * - trial build of the 1.1 function, top (slice pins without a delay
       buffer)
     - 7c8d5c9
     - sign-off, FAIL on record; targets FAIL on boundary skew (37.6 ps)
     - +199.3 ps
     - 0
     - +8.6 ps
     - 0
     - 0, 0
     - 88,376 um2 die
     - ``fresh_build.rst``
   * - top trial with a BUFx4f delay buffer at each slice pin
     - 7c8d5c9 and the cell change
     - flat timing and targets, boundary skew 17.7 to 21.7 ps
     - +64.0 ps, flat
     - 0
     - +6.7 ps flat
     - 0
     - not run
     - 88,376 um2 die
     - ``fresh_build.rst``
   * - fresh build run of the 1.1 function, slice (same figures in the
       first run at 28e387d, whose bench ran 10 of its 12 runs)
     - cf7e82b
     - sign-off, PASS
     - +73.3 ps
     - 0
     - +10.2 ps
     - 0
     - 0, 0
     - 16,958 um2 die, 53.3%
     - ``fresh_build.rst``
   * - fresh build run of the 1.1 function, top (same figures at 28e387d)
     - cf7e82b
     - sign-off, PASS
     - +222.1 ps
     - 0
     - +8.6 ps
     - 0
     - 0, 0
     - 88,376 um2 die
     - ``fresh_build.rst``
   * - slice of release 1.2
     - 9700fd7
     - sign-off ``slack``, ``electrical``, ``clocks``, ``placement`` and
       ``power``, PASS
     - +80.9 ps
     - 0
     - +10.8 ps
     - 0
     - 0, not run
     - 16,958 um2 die, 52.6%
     - ``slice12.rst``
   * - top on the 1.2 RTL with the flow of main (fresh build's slice)
     - 859c2ac
     - final stage
     - +209.5 ps
     - 0
     - +5.4 ps
     - 0
     - 0, not run
     - 88,376 um2 die
     - ``top12.rst``
   * - top flow of release 1.2 (fresh build's slice)
     - b1fcf28
     - sign-off subset PASS (placement, electrical, slack, clocks)
     - +236.8 ps
     - 0
     - +8.1 ps
     - 0
     - 0, not run
     - 88,376 um2 die
     - ``top12.rst``
   * - release 1.2 recorded run
     - 5ab498d
     - sign-off; slice PASS, top FAIL on ``electrical`` (slew of
       ``scan_en``), targets FAIL on the boundary skew (31.6 ps)
     - +83.1 ps slice, +189.6 ps top
     - 0
     - +6.9 ps slice, +6.9 ps top
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%
     - ``release12.rst``
   * - release 1.2 recorded run, top continued
     - 3e434de
     - sign-off, both PASS; every project check passes
     - +210.3 ps top, +80.9 ps flat
     - 0
     - +0.2 ps top, +1.7 ps flat
     - 0
     - 0, 0
     - 88,376 um2 die
     - ``release12.rst``
   * - top hold stage trial on the continued run's build
     - 3d2b9da
     - top hold and final stages, sign-off ``timing`` group PASS
     - +210.3 ps top
     - 0
     - +7.9 ps top
     - 0
     - 0, not run
     - 88,376 um2 die
     - ``release12.rst``
   * - release 1.2 recorded run at 3d2b9da
     - 3d2b9da
     - sign-off, both PASS; every project check passes
     - +83.1 ps slice, +210.3 ps top, +80.9 ps flat
     - 0
     - +6.9 ps slice, +7.9 ps top, +6.7 ps flat
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%; 88,376 um2 die
     - ``release12.rst``
   * - release 1.2 release run at 9a4318d
     - 9a4318d
     - sign-off, both PASS with ``--release``; the table comparison and the
       slice's hand-off read-back FAIL
     - +83.1 ps slice, +210.3 ps top, +80.9 ps flat
     - 0
     - +6.9 ps slice, +7.9 ps top, +6.7 ps flat
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%; 88,376 um2 die
     - ``release12.rst``
   * - release 1.2 release run
     - 6b52776
     - sign-off, both PASS with ``--release``; every project check, the
       table comparison and the hand-off with its read-back pass
     - +83.1 ps slice, +210.3 ps top, +80.9 ps flat
     - 0
     - +6.9 ps slice, +7.9 ps top, +6.7 ps flat
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%; 88,376 um2 die
     - ``release12.rst``
   * - release 1.3 bench, both levels, and its cases on the 1.2 RTL
     - 187c2af
     - bench, coverage, mutants; 9 of 9 new cases fail on 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco2_bench.rst``
   * - release 1.3 ECO, first development run on a copy of the 1.2 build
     - 2f360f6
     - slice ECO routed and signed off; ``equiv``, ``rtl`` and
       ``gatesim`` FAIL on ``stat_duplicate`` and ``stat_error``
     - +78.1 ps slice
     - 0
     - +6.0 ps slice
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%
     - ``eco2.rst``
   * - release 1.3 ECO, development run with every match proved
     - 42a3a89
     - both ECO levels signed off, PASS but for the record check; every
       project check passes
     - +78.1 ps slice, +210.3 ps top, +61.7 ps flat
     - 0
     - +6.0 ps slice, +7.9 ps top, +6.8 ps flat
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%; 88,376 um2 die
     - ``eco2.rst``
   * - release 1.3 recorded run
     - 277c44a, then 13a37d4
     - sign-off of 1.2 and of ECO 2, both levels each, with ``--record``
     - +78.1 ps slice, +210.3 ps top, +61.7 ps flat (1.3)
     - 0
     - +6.0 ps slice, +7.9 ps top, +6.8 ps flat (1.3)
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%; 88,376 um2 die
     - ``eco2.rst``
   * - release 1.3 release run
     - 652141d
     - sign-off of 1.2 and of ECO 2, all four PASS with ``--release``;
       every project check, the table comparison and both hand-offs pass
     - +78.1 ps slice, +210.3 ps top, +61.7 ps flat (1.3)
     - 0
     - +6.0 ps slice, +7.9 ps top, +6.8 ps flat (1.3)
     - 0
     - 0, 0
     - 16,958 um2 slice die, 52.8%; 88,376 um2 die
     - ``eco2.rst``
   * - 1 GHz what-if on the release 1.3 layouts
     - 66266d0
     - flat timing, both modes at SS and FF, 1 GHz mode files
     - -188.3 ps flat
     - 8,436 endpoints failing, all inside the slice
     - +6.8 ps flat
     - not run
     - not run
     - as release 1.3
     - ``whatif_1ghz.rst``
   * - first 1 GHz layouts
     - c8efcfb
     - final stage of both levels, flat timing at 1 GHz
     - +34.6 ps slice, +92.5 ps top (flow); +40.9 ps flat
     - 0
     - +12.5 ps slice, +10.1 ps top (flow); +3.5 ps flat
     - 0
     - 0, not run
     - 3,163.2 um2 slice cells, 53.2%
     - ``whatif_1ghz.rst``
   * - release 1.4 recorded run
     - 2215078
     - sign-off of all four configurations with ``--record``, both PASS
       at each grade
     - +57.3 ps slice, +280.0 ps top, +252.6 ps flat at 800 MHz; +54.3,
       +133.9 and +51.0 ps at 1 GHz
     - 0
     - +6.8 ps slice, +9.9 ps top, +7.4 ps flat
     - 0
     - 0, 0
     - 16,958 um2 slice die, 53.2%; 88,376 um2 die
     - ``release14.rst``
   * - release 1.4 release run
     - 5a067d4
     - sign-off of all four configurations, all PASS with ``--release``,
       and the hand-off
     - as the recorded run
     - 0
     - as the recorded run
     - 0
     - 0, 0
     - as the recorded run
     - ``release14.rst``
   * - counter slot change, first layouts
     - a759e52
     - sign-off of both slice configurations (record check failing, as
       expected before a recorded run) and the targets check
     - +49.8 ps slice (flow, 1 GHz)
     - 0
     - +12.4 ps slice (flow)
     - 0
     - 0, not run
     - 3,245.2 um2 slice cells, 53.7% (target check FAIL)
     - ``release15.rst``
   * - slice clock tree trials on the same netlist
     - a759e52 with the flow changed in a scratch checkout
     - final stage of the slice, then the top and the targets check
     - +30.9 ps (span 30 um), +32.5 ps (double-cell gates barred), +28.6 ps
       (both), slice flow at 1 GHz
     - 0
     - +11.0, +11.7 and +7.6 ps slice (flow)
     - 0
     - 0, not run
     - 53.6%, 53.5% and 53.4%; boundary skew 20.2 ps at SS with both
     - ``release15.rst``
   * - release 1.5 recorded run, first attempt
     - 14eb54f
     - sign-off of all four configurations with ``--record``, all PASS;
       the slice budget check then FAIL
     - +60.0 ps slice, +252.6 ps top at 800 MHz; +49.6 and +112.6 ps at
       1 GHz
     - 0
     - +8.7 ps slice, +7.7 ps top
     - 0
     - 0, 0
     - 3,207.1 um2 slice cells, 53.4%; the reset reached ``u_slice1`` at
       72.2 ps at FF against its minimum of 80 ps
     - ``release15.rst``
   * - reset minimum of 25 ps, trial on a copy of that build
     - 915795f before its commit, in a scratch checkout
     - final stage of both levels, flat timing, the slice budgets and the
       targets
     - flow figures only
     - 0
     - not judged by sign-off
     - 0
     - 0, not run
     - 3,210.9 um2 slice cells, 53.5%; reset 119.2 ps at FF (margin
       94.2 ps), least group margin 39.9 ps, targets PASS
     - ``release15.rst``
   * - 1.5 recorded run
     - 915795f
     - sign-off of all four configurations with ``--record``, all PASS;
       every project check passed, then the baseline's skew report FAIL on
       its agreement with flat timing
     - +60.9 ps slice, +260.2 ps top, +232.6 ps flat at 800 MHz; +60.9,
       +115.3 and +60.4 ps at 1 GHz
     - 0
     - +13.6 ps slice, +7.8 ps top, +5.7 ps flat
     - 0
     - 0, 0
     - 3,210.9 um2 slice cells, 53.5%; 88,376 um2 die
     - ``release15.rst``
   * - slice with the map of dropped counters, first trial
     - ba09afc
     - global route FAIL (87 setup misses)
     - -1,100.3 ps at global route
     - not recorded
     - not judged
     - 0
     - not run
     - the map's search built as a chain of 256 muxes
     - ``release15_lists.rst``
   * - slice with the map, search as a tree
     - ba09afc with the tree, in the working tree
     - final stage of the slice
     - +30.5 ps slice (flow, 1 GHz)
     - 0
     - +10.6 ps slice (flow)
     - 0
     - 0, not run
     - 9,466.9 um2 of cells and macros, 56.0% against 53% within 0.51
     - ``release15_lists.rst``
   * - slice with the waiting lists
     - afc84e4
     - final stage of the slice
     - +52.2 ps slice (flow, 1 GHz)
     - 0
     - +7.6 ps slice (flow)
     - 0
     - 0, not run
     - 8,974.9 um2 of cells and macros, 53.1%
     - ``release15_lists.rst``
   * - release 1.5 recorded run with the waiting lists, first attempt
     - b13ed74
     - sign-off of the slice configurations PASS; the top's FAIL on
       ``gatesim`` (a list assertion before the first reset) and, at 1 GHz,
       on ``clocks`` (port skew)
     - flow figures only
     - 0
     - not judged
     - 0
     - not judged
     - port registers 51.3 ps from the mean at 1 GHz against 50 ps
     - ``release15_lists.rst``
   * - top with the south taps' lead bounded, on a copy of that build
     - 70ef94c, in a scratch checkout
     - top layout, sign-off ``clocks`` and ``slack`` of ``tpe_top_1ghz``
     - +120.9 ps top at 1 GHz (sign-off)
     - 0
     - +10.0 ps top
     - 0
     - not run
     - port skew 36.8 ps at 1 GHz (limit 50)
     - ``release15_lists.rst``
   * - release 1.5 recorded run
     - 70ef94c
     - sign-off of all four configurations with ``--record``, all PASS,
       and the hand-off
     - +58.2 ps slice, +270.9 ps top, +246.4 ps flat at 800 MHz; +55.3,
       +120.9 and +56.3 ps at 1 GHz
     - 0
     - +5.8 ps slice, +10.0 ps top, +10.0 ps flat
     - 0
     - 0, 0
     - 3,141.6 um2 slice cells, 53.1%; 88,376 um2 die
     - ``release15_lists.rst``
   * - release 1.5 release run
     - ed36572
     - sign-off of all four configurations, all PASS with ``--release``,
       and the hand-off
     - as the recorded run
     - 0
     - as the recorded run
     - 0
     - 0, 0
     - as the recorded run
     - ``release15_lists.rst``
