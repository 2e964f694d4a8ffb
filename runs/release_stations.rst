.. ============================================================================
.. release_stations.rst : slice release pins moved above the regions
.. ============================================================================

=================================
Release stations, third attempt
=================================

1 Runs
======

The release stations of each pair cannot stand beside their slice's release
pins, because those pins lie within the foot's height for the near pair and
within the mid region's height for the far pair (DR-19). The third attempt
moved the pins instead of the stations. Two trials changed only the slice's
pin groups, rebuilt the slice from its floorplan to its views, and took the
top through its clock tree to the global route and its repair, which is
where the decision was made. Neither trial was detail-routed. Both ran at 6
threads from the inputs of commit 83b3289 in a build of their own, and the
baseline is the clean pass's top routed again to the same point. The figures
come from ``tools/route_log.py`` (wire, tightest area, overflow) and
``scripts/route_figures.py`` (crossings, pair skew, release slack from flat
timing on global-route estimates), the same way for all three.

2 Trials
========

Trial 1 moved the release group to 42 to 84 um from the slice's south end
and the post group to the north end. Trial 2 swapped the two groups, so that
posts take 1 to 43 um and releases 44 to 86 um. The figures at global route
are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Trial 1
     - Trial 2
   * - wire
     - 536,738 um
     - 531,096 um (-1.05%)
     - 531,498 um (-0.98%)
   * - tightest area, share of the die over 100%
     - 124%, 0.7%
     - 117%, 0.4%
     - 118%, 0.6%
   * - overflow after the last call (first call)
     - 0 (1,895 tracks)
     - 0 (890)
     - 0 (799)
   * - nets across the foot's top edge (release bits)
     - 2,700 (1,412)
     - 2,303 (977)
     - 2,505 (1,016)
   * - nets across the mid region's top edge (release bits)
     - 1,691 (990)
     - 1,257 (437)
     - 991 (478)
   * - south registers above 30 um
     - 0 of 1,284
     - 0
     - 0
   * - boundary pair skew, SS and FF (at most 30 ps)
     - 22.5 and 28.3 ps
     - 35.0 and 45.4 ps
     - 43.1 and 51.8 ps
   * - release slack at SS, slice pins and stations
     - +524.1 and +247.9 ps
     - +663.6 and +191.1 ps
     - +644.1 and +259.4 ps
   * - worst slice input arrival at SS (budget 750 ps)
     - 698.6 ps
     - 912.9 ps (``u_slice2`` posts)
     - 627.6 ps
   * - slice setup and hold after its route, SS and FF
     - +68.5 and +9.8 ps
     - +101.0 and +13.0 ps
     - +89.2 and +12.1 ps

The crossings are counted at the global router's cell edge nearest each
region edge (30.21 and 238.83 um), so the baseline reads 2,700 where the
routed top's count of pass 2 gave 2,605.

3 Cause and decision
====================

With the release pins above 42 um the near pair's release bits cross the
foot's top edge once, and the far pair's no longer cross the mid region's
top edge twice. The tightest area falls from 124% to 117 or 118% and the
first call's overflow by half or more, but the wire shrinks by only 1%,
since most release wire runs between the stations and the merge. Trial 1
put the posts at the slice's north end, about 100 um further from their
dispatch station, and the far pair's post inputs then arrived 163 ps after
their budget. Trial 2 keeps the posts near the dispatch, but its near pair's
post bits now come down into the foot, so its saving there is about half of
trial 1's.

Both trials broke the boundary pair skew. The top's clock stage delays a
slice's clock pin in steps of one buffer, about 26 ps at SS, and keeps a
step only while the slice's port registers stay no later than the spine's
mean. With the slice's own tree rebuilt around the moved pins, that step
left the slices 8 to 10 ps early at SS and 18 ps early at FF, and in
trial 2 the spine's registers read 18 ps later at global route than at
placement. A rebuild of each trial from its committed settings gave
byte-identical databases, so the change follows from the pins.

Neither trial is kept, and the pins stay as they were. DR-19 stays open
with these figures. Trial 2's order is the candidate once the top balances
each slice's clock in finer steps than one buffer (a smaller delay cell, or
a balance that judges the fast corner and the worst pair as well as the
mean).

4 Unchecked
===========

The trials were not detail-routed or extracted, and sign-off did not run on
them. Skew at global route reads pessimistic here: the baseline's routed
and extracted skew is 25.0 and 13.0 ps against 22.5 and 28.3 ps at global
route. Flat hold at FF on global-route estimates is negative in all three
runs (-8.2 ps in the baseline) and was not judged. Shift mode was not timed.
