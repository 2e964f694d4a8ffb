.. ============================================================================
.. top_pass2.rst : bump lattice, egress trial and the clean sign-off pass
.. ============================================================================

====================
Top sign-off, pass 2
====================

1 Runs
======

Three runs decided this pass. The ``ir`` check alone was run on the routed
top of pass 1 with two new bump lattices, a trial layout held the egress
stations at mid height and ended at global route, and the whole sign-off
pass then ran from a clean checkout, slice first and top second, with the
project's own checks on both final layouts.

2 Static drop
=============

Pass 1 left VSS at 3.67% against the top's 2.0%. Its VSS bumps stood on a
lattice moved half a pitch both ways from the VDD lattice, and the cause was
taken to be their lowest row, 33.7 um from the south edge. With both rails
in the same rows and both lowest rows next to the south edge, VSS still
dropped 2.98%, and every VSS cell, even beside a bump, sat at least 9.2 mV
above ground. The current map showed why. pdngen alternates the VDD and VSS
M8 straps every 10 um, and the VDD rows lay 1.3 um from a VDD M8 strap
while the VSS rows lay 8.7 um from the nearest VSS M8 strap. Each VSS
bump's current (up to 5.3 mA) ran that far along an M9 strap of 0.25 ohm
per um before it reached a via array.

The power grid stage now puts each bump over a crossing of an M9 strap and
an M8 strap of its own net, every second M8 strap of the net from the
lowest, so each rail keeps a 40 um lattice and both lattices start next to
the south edge (VDD at 15 um, VSS at 5 um). The grid itself is unchanged.
The drops of the routed top are listed below.

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
     - Least VSS rise
   * - VSS lattice moved half a pitch both ways (pass 1)
     - 1.23%
     - 3.67%
     - not read
   * - both rails in the same rows
     - 1.23%
     - 2.98%
     - 9.2 mV
   * - each bump over its net's M9 and M8 crossing
     - 1.23%
     - 1.20%
     - 1.3 mV

3 Egress stations at mid height
===============================

The region list named ``g_egress`` among the mid region's members, but the
database escapes the brackets of generate blocks, so the stations had joined
no region and stood between their slices' pins and the south edge. With the
match corrected, the mid region grew from 2,879 to 8,101 cells at the
floorplan, placement kept +77.4 ps with ideal clocks and the clock stage
+117.8 ps, and global routing ended short of tracks. The lines of that run
are these::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 142% near (93.5, 148.2) um.
    [INFO GRT-0018] Total wirelength: 707626 um
    [ERROR GRT-0116] Global routing finished with congestion.

The same step of the kept layout reads 536,654 um and 0.7% of the die over
100% (123% at the foot's top edge). The near pair's 640 output bits climbed
to the mid region and all four stations' outputs came down again to the
south output stations, which hold the merge's data select. The stations are
therefore left out of every region, and the specification and its review
(DR-19 to DR-25) now describe them where the placer puts them. The
floorplan is then the same, to the byte, as pass 1's.

4 Clean pass
============

``make signoff`` started from a clean checkout with an empty build folder.
The slice was built from its synthesis to its GDS and views and signed off
with the same figures as on its frozen outline, which the record check
confirmed item by item. The top's first build on the same folder then also
signed off, but the flat timing that followed read 45.4 ps (``u_slice2``)
and 41.8 ps (``u_slice3``) between the far pair's port registers and the
spine registers that face them, against at most 30 ps, and the targets
check failed on those two items::

    FAIL  boundary skew func_SS u_slice2     45.4 ps between facing registers, insertion 378.8 ps in the slice, 352.3 ps in the spine (at most 30)
    FAIL  boundary skew func_SS u_slice3     41.8 ps between facing registers, insertion 378.9 ps in the slice, 350.6 ps in the spine (at most 30)
    TARGETS FAIL: 2 failed

The top had been synthesized anew, against the slice views of the frozen
outline, and its tree gave the far pair's clock pins a second delay buffer.
By the placement estimate that took them from 8.0 ps early to 12.8 ps late,
which the clock stage took as the better of the two, and the routed tree
reached them 5 ps later still. A buffer is now taken back if it would make
a slice's port registers later than the spine's mean at any corner. With one
buffer on every slice pin, the top's stages from the clock tree on were
rebuilt in the same folder, and the top signed off again. The project's own
checks then passed, as listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First top build
     - Final top
   * - setup slack, SS, func and shift (sign-off)
     - +202.5 ps, not read
     - +207.2 ps, +222.9 ps
   * - hold slack, FF (sign-off)
     - +7.5 ps
     - +8.9 ps
   * - port registers from the spine's mean, SS, far pair
     - +17.5, +19.3 ps
     - -2.9, -1.5 ps
   * - worst facing pair, flat, SS and FF
     - 45.4 ps, 18.5 ps
     - 25.0 ps, 13.0 ps
   * - flat WNS at SS, func and shift (TNS 0)
     - +68.6 ps, +240.8 ps
     - +68.6 ps, +227.8 ps
   * - flat worst hold at FF, func and shift
     - +7.7 ps, +7.7 ps
     - +7.9 ps, +7.9 ps
   * - cells placed, hold cells
     - not read
     - 22,906, 3,787
   * - static drop, top VDD and VSS
     - 1.62%, 1.25%
     - 1.62%, 1.25%
   * - slice plus top, VDD and VSS
     - 1.80%, 1.50%
     - 1.80%, 1.50%

The flat WNS at SS lies on no boundary or merge path, which keep at least
+258 ps, and is 16 ps below the slice's own run. The flat report does not
name that path. The 72 drivers that the flat run finds without parasitics
are 18 in each slice copy, all with no load: eight unused SRAM read bits,
nine unused carry outputs of full adders, and one inverter (``rebuffer1028``)
that timing repair left driving nothing. The last lines of the slice's and the final top's runs were
these::

    PASS  drc          3 of 3 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1379 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

and of the final top's::

    PASS  ir           2 of 2 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 2407 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in the top's runs because they were
made with ``--record``, which wrote the figures now in ``runs/signoff.csv``.
The targets check (``make targets``) ended::

    PASS  static drop VDD                    1.80% = slice 0.18% + top 1.62% (at most 3%)
    PASS  static drop VSS                    1.50% = slice 0.25% + top 1.25% (at most 3%)
    PASS  boundary skew func_SS u_slice2     25.0 ps between facing registers, insertion 358.4 ps in the slice, 352.3 ps in the spine (at most 30)
    TARGETS PASS: 0 failed

5 Release stations in the regions
=================================

The review of the change (DR-19) proposed to hold the near pair's release
stations in the foot, deepened from 30 to 45 um, and the far pair's in the
mid region. A trial of that floorplan on the final top's inputs reached
detailed routing with no violations, and its global route read 497,732 um
of wire and 116% at the tightest area (0.4% of the die over 100%), against
536,654 um and 123% (0.7%). Setup at the route stage was +150.0 ps against
+134.7 ps. The deeper foot, however, let 749 of the 1,284 south registers
stand more than 30 um from the south edge, where the floorplan keeps them
at their pins, so the trial was not kept and DR-19 stays open.

6 Open and unchecked
====================

The release stations still cross the foot's top edge twice (DR-19), which
costs routing headroom but no overflow. The sign-off command drew the same
mutants in both runs, and one survived at each level (the slice's
``k1_from_pending`` term of ``pending_lost`` and the bridge's reset of
``resync_ack``). Two bench cases that catch them were added after these runs
(``increments_during_burst`` and ``core_reset_during_resync``), and partial
runs of ``bench``, ``coverage`` and ``mutants`` at commit 250905d then
caught 30 of 30 at each level with 100% of lines and branches. The whole
runs were not repeated with that bench. The power and drop take each
SRAM at 3 mW from its typical-only view and are estimates. The kit has no
antenna rules and no layout of the SRAMs, which are empty cells in the
merged GDS, and the DRC deck ran on 180 of the top's 897 windows. The top's
stages from the clock tree on were rebuilt in the folder of the first build,
since every earlier stage's inputs were unchanged.
