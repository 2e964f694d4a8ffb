.. ============================================================================
.. integration.rst : datasheet for the chip integrator
.. ============================================================================

==================================
Caxito-TPE integration datasheet
==================================

1 Design
========

Caxito-TPE is the triggered-send and reassembly engine of one 800 Gb/s NIC
port. It is delivered as the hard block ``tpe_top`` in ASAP7, closed for
800 MHz at the slow corner (SS, 0.63 V, 100 C) and, on the same layouts, for
a 1 GHz speed grade (section 8.1). The block holds the spine, an AHB-Lite
slave on the 400 MHz fabric clock, and four placements of the hardened
partition ``tpe_slice``. This datasheet describes release 1.5, whose ID
register reads 0x54504505: the function of release 1.4 with a new counter
slot (section 2). Both levels sign off at both grades. Ports, data
formats, registers, resets and ordering are given in the interface
specification (Caxito-TPE interface), and the design itself in the
specification (Caxito-TPE specification). This datasheet gives what is
needed to place, supply, clock, constrain and test the block.

Every figure measured on a layout comes from the recorded run "release 1.5
run", ``make signoff SIGNOFF_ARGS=--record RUN_NAME='release 1.5 run'``
with its hand-off (``make handoff``), from a clean checkout of commit
70ef94c with an empty build folder, unless a section names another run. In
that run all four sign-off configurations gave ``SIGNOFF PASS``
(``tpe_slice`` and ``tpe_slice_1ghz`` with 28 checks each, ``tpe_top`` and
``tpe_top_1ghz`` with 29 each), and every project check passed, the
baseline included, so ``make signoff`` ran to its end. Release 1.5 is
commit ed36572, whose release run is described in the README, section 3.
Each section or table names the reports of the recorded run that it was
read from, with paths inside its build folder.
Figures that rest on the SRAMs' typical-only views are estimates
(section 9).

2 Deliverables
==============

Release 1.5 has the function of release 1.4 at every port except in the
counter slot of each slice. A release gives the next cycle to a waiting
increment, post or configuration access. A counter whose release burst
waits for its turn joins a waiting list that is linked through the free
bits of the counter words, and the lists are served in rounds, so N
descriptors that become due together leave within 15 + 2(N - 1) cycles of
the first due arrival, plus its wait in the input buffers (at most 16
cycles) and 2 cycles for each post that joins them, however long the
arrivals go on. Every post waits while the compare after
a walk is due (Caxito-TPE interface, sections 7.3, 7.4 and 11). It is
built anew from the RTL at the same outlines, pins, clocks and modes as
release 1.2, closed for 1 GHz as well as
800 MHz, with the slice budgets of section 10. Each of the 28 SRAMs is clocked through a
clock gate that its chip enable opens (section 7), and each word of a
slice's release queue through a clock gate of its own. Both levels hold
spare cells (section 3.4), and ID bits 7:0 come from tie cells that a via
change can set (section 3.5). Releases 1.0 to 1.3 are described by this
datasheet at their own commits, f10114b, 43c0332, 6b52776 and 652141d, and
release 1.4 at 5a067d4, from which their views are rebuilt (README,
section 3). ``make handoff`` collects
the views of each level, ``tpe_slice`` and ``tpe_top``, in
``build/handoff/tpe_slice`` and ``build/handoff/tpe_top``. Each folder holds
the views listed below, every file named after its level (``tpe_top.gds``,
``tpe_top_SS.lib``, ``tpe_top.func.sdc`` and so on).

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
   * - GDS
     - routed layout merged with the kit's cell layouts (the top also with
       the slice's GDS), SRAMs as empty cells
     -
   * - abstract LEF
     - outline, pins and routing blockages
     -
   * - Liberty
     - timing model written from the routed layout and its parasitics
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - netlist
     - Verilog of the routed layout, without fillers and taps
     -
   * - SPEF
     - parasitics of the routed layout, extracted with the kit's RC rules
     - one set for every corner
   * - SDC
     - written by OpenROAD from the mode's constraints on the final layout,
       with each clock's mean arrival resolved to a reference pin at SS; it
       sources no file (times in ps, loads in fF)
     - ``func`` and ``shift`` at each grade, one file each
       (``tpe_top.func.sdc`` at 800 MHz, ``tpe_top_1ghz.func.sdc`` at 1 GHz)
   * - manifest
     - ``MANIFEST.csv``: every file of the folder with its kind, corner or
       mode, the flow stage that wrote it, its size, SHA-256 and the commit
     -

The spare cells and the revision byte's tie cells of both levels are
listed in ``build/handoff/spares``, one CSV file a level with a picture of
where the clusters and the ID cells stand (sections 3.4 and 3.5). Each row
gives a cell's place, orientation and the net on each pin, and each ID
bit's rows give its value, the tie cell that drives the read mux and the
via at that cell's pin, which a metal change moves to flip the bit.

The corners' voltages and temperatures are those of the Liberty views. The
views of each level are then read back in a fresh timing session for each
mode of each grade (``make readback``), with the kit's LEF and Liberty and,
for the top, the slice's hand-off views. The target fails on a view that is
missing, differs from its manifest entry or does not load, on an unlinked
cell, on any warning of the session, on a driver with loads but without
parasitics, and on more unloaded drivers without parasitics than the
release 1.0 layouts had (17 in the slice, 4 at the top). The outputs of the
spare cells and of the unused tie cell of each ID bit drive nothing and are
counted apart. The read-back of the recorded run at 70ef94c is listed
below, at SS, from the flow's SPEF (sign-off extracts its own), as
``build/handoff/readback/tpe_slice/report.txt`` and
``build/handoff/readback/tpe_top/report.txt`` give it.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS
     - Hold WNS
     - Cells
     - Unloaded drivers, spare outputs
   * - ``tpe_slice``
     - ``func``, 800 MHz / 1 GHz
     - +52.9 / +50.9 ps
     - +14.8 ps
     - 18,346
     - 14, 224
   * - ``tpe_slice``
     - ``shift``, both grades
     - +6,706.3 ps
     - +24.5 ps
     - 18,346
     - 14, 224
   * - ``tpe_top``
     - ``func``, 800 MHz / 1 GHz
     - +276.9 / +126.9 ps
     - +42.3 ps
     - 19,679
     - 4, 120
   * - ``tpe_top``
     - ``shift``, 800 MHz / 1 GHz
     - +457.7 / +207.7 ps
     - +47.9 ps
     - 19,679
     - 4, 120

The GDS handed over is byte for byte the GDS that sign-off read, at both
levels (SHA-256 of ``build/handoff/tpe_*/tpe_*.gds`` against the inputs of
each ``report.json``). Every manifest row names ``70ef94c-dirty``, since a
recorded run writes its rows of ``runs/signoff.csv`` and the generated
tables into its checkout before the hand-off. A release run's manifests
must name a clean commit (README, section 3).

3 Outline and pins
==================

3.1 Outline and slices
----------------------

The top is 228.096 um wide and 387.45 um high (88,375.8 um2). Two mirrored
pairs of slices stand either side of a vertical spine 48.384 um wide, with
a plain channel of 9.99 um between the near and the far pair. Each slice
is 89.856 x 188.73 um (16,958.5 um2) and keeps a halo of 1.08 um. The sizes
follow from the slice's outline (Caxito-TPE specification, section 5.1),
and the recorded run at 70ef94c measured the same outlines and channel
(both levels' ``report.json`` and ``build/checks/targets.log``). In that
run the slice's cells, spare cells included, take 3,141.6 um2, a
utilization of 53.1% against the target of 53% (``targets.log``), and its
placed layout holds 18,339 cells against 19,675 at the top
(``report.json``). Synthesis gives 15,561 cells in the slice and 12,232 at
the top. The floorplan stage
places the slice instances at the origins listed below and stops if one
lands elsewhere. MY is written as FN in the DEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Position
   * - ``u_slice0``
     - 0, 0
     - R0
     - south-west, near pair
   * - ``u_slice1``
     - 138.24, 0
     - MY
     - south-east, near pair
   * - ``u_slice2``
     - 0, 198.72
     - R0
     - north-west, far pair
   * - ``u_slice3``
     - 138.24, 198.72
     - MY
     - north-east, far pair

The top routes signals on M2 to M7, and M7 crosses the slices, which keep
M1 to M6. M8 and M9 carry only the supply mesh (section 4). The channels
have no rows and hold no cells.

3.2 Pins
--------

Every signal pin of the top lies on the south edge or in one of the two
channel mouths, as listed below. Pins in a mouth follow port order from
south to north, spread evenly between 1 um above the near pair and 1 um
below the far pair, and alternate between the two layers.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layers
     - Place
   * - south
     - ``arr_*``, ``cpl_*``, ``post_*``, ``rel_*`` (712 pins), ``clk``,
       ``rst_n``
     - M5 and M7 alternating, ``clk`` and ``rst_n`` on M7
     - the spine's foot, ``clk`` and ``rst_n`` at its centre line
       (section 3.3)
   * - east
     - ``hclk``, ``hresetn``, ``ahb_sel``, ``ahb_trans``, ``ahb_write``,
       ``ahb_size``, ``ahb_addr``, ``ahb_wdata``, ``ahb_ready``,
       ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata`` (92 pins)
     - M4 and M6
     - east channel mouth
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[25:0]``, ``scan_out[25:0]``
       (54 pins)
     - M4 and M6
     - west channel mouth

The floorplan stage of each level places every signal pin from its settings
and the port list, so no pin moves with the netlist or the layout. The pin
spans of the top are listed below. The south span is read from the routed
top of the recorded run at 70ef94c (section 3.3), and the mouths' spans
follow from the floorplan stage's settings at 70ef94c. Every signal pin of
both levels stands where it stood in release 1.0, on the same layer.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Span (um)
   * - south
     - 714
     - x from 91.024 to 137.004
   * - east
     - 92
     - y from 189.756 to 197.648
   * - west
     - 54
     - y from 189.804 to 197.648

The top's abstract LEF gives VDD and VSS
as the ends of the M8 straps at its east and west edges. The block is fed
from above through the bump lattices of section 4, which the abstract does
not show.

Inside the top each slice has its pins on M6 along its spine edge, on every
second M6 track clear of the straps, and its supply pins are its own M6
straps. The slice's pin groups, as its floorplan stage places them at
70ef94c (slice coordinates with R0), are listed below from south to north.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - y span (um)
   * - ``rel_*``
     - 258
     - 1.040 to 42.832
   * - ``post_*``
     - 258
     - 43.984 to 85.840
   * - ``clk``, ``rst_n``
     - 2
     - 94.416, 94.544
   * - ``arr_*``
     - 130
     - 95.696 to 116.688
   * - ``cpl_*``
     - 66
     - 118.416 to 128.976
   * - ``cfg_*``
     - 78
     - 130.128 to 142.800
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 12
     - 186.192 to 187.600

3.3 South pin field
-------------------

The south field follows the NIC pipeline's order. Byte groups run from west
to east, each holding one byte of every interface that is that wide, in the
order arrivals, completions, posts and releases, with each interface's
valid and ready ahead of its byte 0. Each pair of pins takes two M7 tracks
(0.128 um), one pin on M7 and the next on M5. The field is split at the
spine's centre line for ``clk`` and ``rst_n``, which falls inside byte
group 11. Arrival bits 127 to 59 are not read and completion bit 63 is 0
(Caxito-TPE interface, section 5), but every bit has its pin.

The table below is generated by ``scripts/south_pins.py`` (``make
south-pins``) from a routed top, and the generator fails when a south port
is missing or the pins are out of order.

.. include:: south_pins.rst

3.4 Spare cells
---------------

Each slice holds 16 spare clusters and the spine 8, each of the 15 cells
listed below, so the block holds 1,080 spare cells. A cell is named after
its cluster and kind (``spare_05_nand2_b``), inside a slice instance in the
top. Every input of a spare cell is tied to its own cluster's TIELO
(``spare_NN_low``), and every output but that TIELO's is open. The two
flops of a cluster are clocked from a leaf of ``clk`` and stand on no scan
chain, with D, SI and SE on the TIELO. Their clock pins draw the spare
cells' power of section 4.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``INVx2_ASAP7_75t_R``, ``NAND2x1_ASAP7_75t_R``,
       ``NOR2x1_ASAP7_75t_R``
     - 2 each
   * - ``AO222x2_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``,
       ``OAI22x1_ASAP7_75t_R``, ``XOR2x1_ASAP7_75t_R``,
       ``BUFx4_ASAP7_75t_R``
     - 1 each
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each

The clusters stand as listed below. The flow puts each cluster at a point of
its grid or line, and legalization then moves its cells to free sites
nearby, so the cell origins are given by the spare lists of each run
(``build/handoff/spares/tpe_slice.csv`` and ``tpe_top.csv``). In the recorded
run at 70ef94c the lists found every cell on its master and every input on
its cluster's TIELO. No spare cell is used in release 1.5, and the read-back of
section 2 counts every spare output as open: 224 in the slice, and 120 at
the top with the unused tie cell of each ID bit.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells, flops
     - Where
   * - ``tpe_slice``
     - 16, ``spare_00`` to ``spare_15``
     - 240, 32
     - a grid of 2 columns by 8 rows over the logic east of the macro
       band's halos, 6 um clear of the port buffers along the spine edge
       and 4 um clear of the south and north rows
   * - ``tpe_top``
     - 8, ``spare_00`` to ``spare_07``
     - 120, 16
     - at equal steps up the spine's rows, alternately at one third and
       two thirds of the spine's width

3.5 Revision byte
-----------------

ID bits 7:0 come from 16 tie cells of the AHB slave, a
``TIEHIx1_ASAP7_75t_R`` (``u_ahb_slave.u_revision.g_bit[i].u_high``) and a
``TIELOx1_ASAP7_75t_R`` (``u_low``) for each bit. Both cells of a bit are
fixed side by side next to the bit's read data register and mux. Only the
cell of the bit's value drives the read mux, and the other cell's output is
open. Each bit is set by the V1 via (``VIA12``) on the output pin of the
cell that drives the mux, so a revision moves that via, with the short wire
at it, to the pin of the other cell of the pair.

The bits of release 1.5 are listed below. In the recorded run at 70ef94c
the spare list of the top (``build/handoff/spares/tpe_top.csv``) read 0x05
from the tie cells (ID 0x54504505), and it gives the place of each bit's
cells and the V1 via at the pin that drives the mux, in top coordinates.

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Cell driving the read mux
     - V1 via (um)
   * - 0
     - 1
     - ``g_bit[0].u_high``
     - 132.111, 196.209
   * - 1
     - 0
     - ``g_bit[1].u_low``
     - 132.651, 196.065
   * - 2
     - 1
     - ``g_bit[2].u_high``
     - 131.031, 197.019
   * - 3
     - 0
     - ``g_bit[3].u_low``
     - 131.517, 196.713
   * - 4
     - 0
     - ``g_bit[4].u_low``
     - 130.977, 199.989
   * - 5
     - 0
     - ``g_bit[5].u_low``
     - 130.707, 201.339
   * - 6
     - 0
     - ``g_bit[6].u_low``
     - 131.031, 198.531
   * - 7
     - 0
     - ``g_bit[7].u_low``
     - 130.869, 200.529

4 Power
=======

The block is supplied from bumps over an M8 and M9 mesh. Both mesh layers
have straps 1.6 um wide that alternate between VDD and VSS. The M8 straps
run east to west every 10 um from 5 um above the south edge (VSS first),
so each net has one every 20 um. The M9 straps run south to north every
20 um from 14.048 um (VDD first), so each net has one every 40 um. M7
straps 0.544 um wide, one pair every 10.8 um, connect the mesh to the
slices' M6 straps and to the spine's own grid of M1 and M2 rails and M5 and
M6 straps.

Each bump stands over a crossing of an M9 strap and an M8 strap of its own
net, so that the via array between them takes its current straight down.
Each net's bumps form a lattice of 40 um pitch whose lowest row lies next
to the south edge. The static drop analysis takes these bumps as its feed
points, as listed below.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 60 (6 by 10)
     - 14.048 to 214.048, every 40
     - 15 to 375, every 40
   * - VSS
     - 50 (5 by 10)
     - 34.048 to 194.048, every 40
     - 5 to 365, every 40

The limit of 3% static drop per rail is split between the levels, with
1.0% inside a slice, from its M6 pins, and 2.0% at the top, from the bumps
to the slice pins. The drops and the power of the recorded run at 70ef94c
at both grades are listed below, from the ``ir`` and ``power`` checks of each
configuration's sign-off (``build/signoff/CONFIG/report.json``, with CONFIG
one of ``tpe_slice``, ``tpe_top``, ``tpe_slice_1ghz`` and ``tpe_top_1ghz``)
and the targets of each grade (``build/checks/targets.log`` and
``targets_1ghz.log``). The power is at TT on the bench's workload run and
counts each SRAM at its Liberty power and at a fixed 3 mW on top of it at
800 MHz, or 3.75 mW at 1 GHz, since an SRAM's power follows its access
rate. All of these figures are estimates, because the SRAM views are
typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (limit 1.0%)
     - Top (limit 2.0%)
     - Sum (limit 3%)
   * - static drop, VDD, 800 MHz
     - 0.16%
     - 0.71%
     - 0.87%
   * - static drop, VSS, 800 MHz
     - 0.13%
     - 0.75%
     - 0.88%
   * - static drop, VDD, 1 GHz
     - 0.20%
     - 0.88%
     - 1.08%
   * - static drop, VSS, 1 GHz
     - 0.16%
     - 0.93%
     - 1.09%
   * - power, TT, 800 MHz
     - 24.32 mW
     - 99.15 mW, the four slices included
     -
   * - power, TT, 1 GHz
     - 30.04 mW
     - 122.43 mW, the four slices included
     -

The power of each level by cell group at 800 MHz, from ``make power-groups``
on the same sign-off runs (``build/checks/baseline/power_tpe_slice.txt`` and
``power_tpe_top.txt``), is listed below in mW. The top counts each slice at
the 24.32 mW of the slice's own sign-off. At 1 GHz the slice's own cells draw
1.387 mW and the top's 2.265 mW, of which the top's clock tree takes
0.926 mW (``power_tpe_slice_1ghz.txt`` and ``power_tpe_top_1ghz.txt``).

.. list-table::
   :header-rows: 1

   * - Group
     - Slice
     - Top
   * - clock tree
     - 0.555
     - 0.754
   * - registers
     - 0.359
     - 0.420
   * - clock gates
     - 0.082
     - 0.044
   * - hold cells
     - 0.004
     - 0.063
   * - spare cells
     - 0.031
     - 0.016
   * - port buffers
     - 0.005
     - 0.042
   * - other buffers and inverters
     - 0.037
     - 0.437
   * - other logic
     - 0.055
     - 0.097
   * - the level's own cells
     - 1.128
     - 1.872
   * - seven SRAMs, Liberty power
     - 2.192
     -
   * - seven SRAMs, fixed 3 mW each
     - 21.000
     -
   * - four slices
     -
     - 97.280
   * - total
     - 24.320
     - 99.152

5 Clocks
========

The block has two clocks, asynchronous to each other. Both run at 10 ns
in scan shift (section 7).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Loads
   * - ``clk``
     - 1.25 ns, or 1.0 ns at the 1 GHz grade
     - south edge, at the spine's centre line
     - every slice register, the spine, the core side of the bridge
   * - ``hclk``
     - 2.5 ns at both grades
     - east channel mouth, first pin from the south
     - the AHB-Lite slave and the fabric side of the bridge

The ``clk`` tree runs from its pin up the spine to the south I/O registers,
the egress stations, the mid stations and the four slice clock pins, which
sit near the middle of each slice's spine edge. Each slice's own tree
gathers its registers into leaf clusters that span at most 30 um, and it
uses no double-cell clock gate (``ICGx*DC``). The tree reaches the
registers some time after the slice's clock pin, and the slice's Liberty
view gives that insertion delay. The top therefore feeds each slice
pin early by about that delay, so that the slice's port registers and the
spine registers that face them are clocked within 30 ps of each other. The
tree builder balances each slice pin against the view's insertion delay,
which runs to the slice's latest register, while the port registers come
earlier. The clock stage then puts up to four delay buffers
(``BUFx4f_ASAP7_75t_SL``) ahead of a slice pin. It keeps each buffer only
while the buffer lowers the larger of the worst facing pair's skews at SS
and FF, with the slice's side taken 5 ps later for the route.

The clock gates of the south post and arrival stations hang on two taps of
their own, ``BUFx8`` cells on nets further up the tree, which lead the
gates' own leaves. The south inputs have a minimum
input delay of 0 from the mean ``clk`` arrival, and the earlier clock
shortens the hold chains that those stations' registers need (section 8.4).
The clock stage puts each tap on the net whose lead at FF comes nearest
25 ps, among the nets that lead by at most 45 ps at SS. The bound keeps the
stations' registers within the 50 ps that the top's port registers may
stand from their mean arrival at 1 GHz. In the recorded run the two taps
lead by 41.5 and 31.2 ps at SS (24.2 and 14.3 ps at FF), as the top's clock
log gives them (``build/tpe_top/clock/clock.log``). The top's port
registers then stand at most 36.8 ps from their mean arrival at SS, the
worst being a register of the south arrival station
(``build/signoff/tpe_top_1ghz/report.json``).

The mean ``clk`` arrival at each level's registers, and the mean ``hclk``
arrival at the top, are listed below from the sign-off of each level
(``build/signoff/tpe_slice/report.json`` and ``tpe_top/report.json``) in
the recorded run at 70ef94c. The arrivals are the same at both grades and
in both modes. The slice's arrival counts from its own clock pin.

.. list-table::
   :header-rows: 1

   * - Clock, level
     - SS
     - TT
     - FF
   * - ``clk``, ``tpe_slice``
     - 196.0 ps
     - 141.3 ps
     - 111.0 ps
   * - ``clk``, ``tpe_top``
     - 364.1 ps
     - 283.1 ps
     - 239.9 ps
   * - ``hclk``, ``tpe_top``
     - 125.9 ps
     - 94.4 ps
     - 77.8 ps

The limit on the boundary skew is 30 ps between facing registers, and the
worst pair of the flat runs is the boundary skew that the targets check
reports. Both grades have the same clock trees and the same pairs. The
pairs of each slice in the recorded run at 70ef94c, from the targets check
of each grade (``build/checks/targets.log`` and ``targets_1ghz.log``), are
listed below. The worst is 20.3 ps at SS, 9.7 ps inside the limit, and
23.7 ps at FF, 6.3 ps inside it, both at ``u_slice3``.

.. list-table::
   :header-rows: 1

   * - Slice
     - Pair skew, SS
     - Pair skew, FF
     - Insertion at SS, slice / spine
   * - ``u_slice0``
     - 12.3 ps
     - 11.8 ps
     - 369.6 / 363.4 ps
   * - ``u_slice1``
     - 12.1 ps
     - 12.4 ps
     - 369.4 / 363.7 ps
   * - ``u_slice2``
     - 12.0 ps
     - 12.4 ps
     - 369.3 / 363.1 ps
   * - ``u_slice3``
     - 20.3 ps
     - 23.7 ps
     - 347.6 / 363.5 ps

The baseline's boundary skew report (``build/checks/baseline/skew.txt``)
estimates the same pairs from the clock arrivals at the ports and must
agree with flat timing within 3 ps. It now times each slice's port
registers behind that slice's own early and late clock pin slews from the
top. In the recorded run its estimates agree with flat timing within
0.9 ps on all eight rows, and its worst pair is 23.5 ps at FF
(``u_slice3``, 23.7 ps in flat timing), so the report passes. The skew
stated here is that of flat timing.

Inside each slice the seven SRAM clock pins hang on a branch of their own,
with each SRAM's clock gate (section 7) on the branch ahead of the SRAM's
own buffer. The branch is aimed 64 ps ahead of the registers at SS,
because the SRAM inputs need 55 ps of hold with the derate of their
typical-only view (section 9).

6 Resets
========

Every register resets synchronously, since no ASAP7 scan flop has an
asynchronous reset. Each clock domain has its own reset. The register-level
behaviour, with the bridge's realignment after a fabric reset, is given in
the interface specification (Caxito-TPE interface, section 9).

6.1 Core reset
--------------

``rst_n`` is active low and may fall at any time. It passes a two-flop
reset synchronizer with asynchronous assertion and then two plain ``clk``
registers, so that the core reset both asserts and deasserts on ``clk``
edges and its tree is timed like data. The sequence is as follows.

#. ``rst_n`` falls and is held low for at least 4 ``clk`` cycles.
#. ``arr_ready``, ``post_ready``, ``cpl_valid`` and ``rel_valid`` are low at
   the fourth rising edge of ``clk`` after ``rst_n`` falls, so the third
   edge is the last that can complete a transfer. Transfers completed up to
   that edge are lost. After power-up the ports have no defined value
   before the fourth edge.
#. ``rst_n`` rises. Every slice clears its message-state and counter SRAMs
   in 256 cycles.
#. ``arr_ready`` and ``post_ready`` rise together at most 300 cycles after
   ``rst_n`` rises, and the first transfer may take place at that edge.

A core reset alone clears the whole engine, while the fabric side keeps
working. STATUS.CORE_READY falls within 12 ``clk`` and 4 ``hclk`` cycles
after ``rst_n`` falls. An access that was waiting on the core ends with
ERROR, and the first cycle of its ERROR response comes within the same
bound. Core registers answer ERROR until STATUS.CORE_READY is 1 again, and
STATUS.CORE_READY rises at most 4 ``hclk`` cycles after ``arr_ready`` and
``post_ready`` rise. Fabric registers answer normally throughout.

6.2 Fabric reset
----------------

``hresetn`` is active low and synchronous to ``hclk``. It is a timed input
of the AHB-Lite slave with the same budget as the AHB-Lite ports. The
sequence is as follows.

#. ``hresetn`` is sampled low at a rising edge of ``hclk``. After every
   ``hclk`` edge that samples ``hresetn`` low, the slave drives
   ``ahb_readyout`` high with OKAY.
#. ``hresetn`` rises. The slave answers a transfer in the first ``hclk``
   cycle after it rises.
#. The bridge realigns its two sides. Until the core side has completed
   or dropped any access that was outstanding at the reset and
   acknowledged, STATUS.RESYNC reads 1 and core register accesses are held
   with wait states, then served, even where STATUS.CORE_READY reads 0. A
   STATUS read whose address phase is taken at the first or second
   ``hclk`` edge that samples ``hresetn`` high returns CORE_READY 0, and
   one taken at any of the first three returns RESYNC 1.

A fabric reset alone leaves the core's state and traffic untouched. An
access made before the reset is performed, if at all, before STATUS.RESYNC
returns to 0, and its response never answers an access made after the
reset.

6.3 Resets in test mode
-----------------------

With ``test_mode`` high both resets reach their registers directly from
the pins, so ``cpl_valid`` and ``rel_valid``
are low from the first ``clk`` edge that samples ``rst_n`` low.

7 Test
======

Every register is on a scan chain except the reset synchronizer's flops and
the spare flops (section 3.4), and the SRAMs are not scanned. A chain holds
one clock domain and at most 1,200 flops. Each slice has five chains on its
own ``scan_in[4:0]`` and ``scan_out[4:0]``, which run straight to top
ports, and the top adds five ``clk`` chains and one ``hclk`` chain. Since
the kit's scan flops have only an inverted output, a chain may invert. The
test ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, 1 in shift and 0 in the functional mode
   * - ``test_mode``
     - 1
     - 1 in shift, 0 in the functional mode, resets from the pins
   * - ``scan_in``, ``scan_out``
     - 26 each
     - chain ``5s`` to ``5s+4`` in slice ``s``, chains 20 to 24 the top's
       ``clk`` chains, chain 25 the top's ``hclk`` chain

Both clocks shift at 100 MHz (10 ns). The scan shift check of the recorded
run at 70ef94c traced all 26 chains in the final netlists and shifted through each,
and its log (``build/checks/scan/tpe_top/check.log``) gives each chain's
flop count and whether it inverts.

The constraints time only the functional mode and shift (section 8), so a
capture cycle with ``scan_en`` low and ``test_mode`` high is not timed.

Each SRAM takes ``clk`` through a clock gate (``ICGx1_ASAP7_75t_R``) that
its own chip enable opens. The gate's test enable is tied to a TIELO cell,
so ``scan_en`` never opens it, and in every mode an SRAM is clocked only in
the cycles in which its chip enable is high. The gates are listed below,
inside each slice instance, and what the SRAMs see in each test phase
follows them (Caxito-TPE interface, section 12).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Clock gate
   * - message state
     - ``fakeram_256x64``
     - ``u_scoreboard.u_state_ram.u_clock_gate.u_icg``
   * - bitmap banks 0 to 3
     - ``fakeram_256x64``
     - ``u_scoreboard.g_bank[b].g_narrow.u_ram.u_clock_gate.u_icg``
   * - counter table
     - ``fakeram_256x64``
     - ``u_counter.u_table.u_clock_gate.u_icg``
   * - store
     - ``fakeram7_64x256``
     - ``u_defer.u_store.u_clock_gate.u_icg``

.. list-table::
   :header-rows: 1

   * - Phase
     - What the SRAMs see
   * - scan shift
     - chip enables, addresses and write data follow the shifting scan
       registers, so an SRAM takes a clock edge, and may be read or
       written, in any shift cycle in which its chip enable happens to be
       high
   * - capture
     - at most one clock edge, where the captured state sets the chip
       enable
   * - core reset
     - the message-state and counter-table SRAMs take every ``clk`` edge
       and write zero at address 0, and the gates of the bitmap banks and
       the store stay closed
   * - after the core reset
     - the message-state and counter-table SRAMs are cleared in 256 cycles
       (section 6.1)

No SRAM content survives a scan test, and a core reset must follow it.

8 Constraints
=============

8.1 Modes and budgets
---------------------

The block has two speed grades on the same layouts, 800 MHz and 1 GHz. The
layouts are built with the 1 GHz constraints and signed off under the
configurations ``tpe_slice`` and ``tpe_top`` at 800 MHz and
``tpe_slice_1ghz`` and ``tpe_top_1ghz`` at 1 GHz, each top reading its own
grade's slice run. The grades differ only in the ``clk`` period, the
budgets of the south, test and slice ports and the bounds of section 8.2
(Caxito-TPE specification, section 2.2), and the hand-off has an SDC file
for each mode of each grade.

Each level has one constraint set for each mode, and the two modes differ
only in their periods, budgets and the values of ``scan_en`` and
``test_mode``, as listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 1.25 ns at 800 MHz, 1.0 ns at 1 GHz
     - 2.5 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Every port's input and output delay is taken against the mean arrival of
its clock at the block's registers, with a minimum of 0. The slice's
inputs are the exception, with a least input delay for each port group
(section 10). The budgets are listed below, input and output, with
``shift`` the same at both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, 800 MHz
     - ``func``, 1 GHz
     - ``shift``
   * - ``arr_*``, ``post_*``, ``cpl_*``, ``rel_*``
     - ``clk``
     - 500 ps, 550 ps
     - 400 ps, 440 ps
     - 3,000 ps, 3,000 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250 ps, 1,250 ps
     - 1,250 ps, 1,250 ps
     - 3,000 ps, 3,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - ``clk``
     - 500 ps, 550 ps
     - 400 ps, 440 ps
     - 3,000 ps, 3,000 ps
   * - ``scan_in[25]``, ``scan_out[25]``
     - ``hclk``
     - 500 ps, 550 ps
     - 400 ps, 440 ps
     - 3,000 ps, 3,000 ps
   * - ``rst_n``
     - ``clk``
     - no delay, bounded to 1,250 ps from the pin (section 8.2)
     - no delay, bounded to 1,000 ps from the pin
     - as in ``func`` of the grade
   * - every slice port, ``rst_n`` included (slice constraints)
     - ``clk``
     - 900 ps, 850 ps
     - 650 ps, 600 ps
     - 3,000 ps, 3,000 ps

Both levels take 30 ps of setup and 8 ps of hold uncertainty on every
clock. Inputs are driven by ``BUFx2_ASAP7_75t_R``, the clock pins by
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. The slice's timing
views are written without its drivers, so that the top's own cells drive
the slice pins.

8.2 Exceptions
--------------

The constraints hold the exceptions listed below and no others. There is
no multicycle path, and the slice has no false path or delay bound, since
every slice port is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, modes
     - Reason
   * - ``set_case_analysis`` of ``scan_en`` and ``test_mode`` to 0 or 1
     - both levels, both modes
     - both pins are static in each mode and select it
   * - ``set_timing_derate`` -early 0.95, -late 1.05
     - both levels, both modes
     - on-chip variation of every cell and wire
   * - ``set_timing_derate`` on the SRAM cells (``fakeram*``), delay
       -early 0.90 and -late 1.10, checks 1.10 both ways
     - both levels, both modes (at the top only where the slices are read
       as netlists)
     - the SRAM views are characterized at the typical corner only, so
       they take 10% each way in place of the cells' 5%
   * - ``set_max_delay`` ``-ignore_clock_latency`` from ``rst_n``,
       1,250 ps at 800 MHz and 1,000 ps at 1 GHz
     - top, both modes
     - ``rst_n`` asserts asynchronously into the reset synchronizer and,
       in test mode, straight into the registers, so its delay is bounded
       to one ``clk`` period of the grade
   * - ``set_false_path -hold`` from ``rst_n``
     - top, both modes
     - the same paths have no clock to count a hold check from
   * - ``set_max_delay`` ``-ignore_clock_latency`` from ``clk`` to
       ``hclk`` and from ``hclk`` to ``clk``, 1,250 ps at 800 MHz and
       1,000 ps at 1 GHz
     - top, both modes
     - the clocks are asynchronous, the bridge passes its handshake
       through synchronizers and holds its data registers until the far
       side has taken them, so each crossing is bounded to one ``clk``
       period of the grade
   * - ``set_false_path -hold`` from ``clk`` to ``hclk`` and from ``hclk``
       to ``clk``
     - top, both modes
     - the same crossings have no hold relation

The bounds hold in shift too, where they are far shorter than the period.

8.3 Timing results
------------------

The worst slacks of the recorded run at 70ef94c are listed below, from the
sign-off of
each configuration (``build/signoff/CONFIG/report.json`` and the path
reports under ``timing``) and from flat timing of the top with its four
slices at each grade (``build/checks/flat/*/figures.txt`` and
``build/checks/flat_1ghz/*/figures.txt``). Where a cell gives two figures,
the first is at 800 MHz and the second at 1 GHz. Hold is the same at both
grades, since no hold check depends on the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - setup, ``func``, SS
     - +58.2 / +55.3 ps
     - +270.9 / +120.9 ps
     - +246.4 / +56.3 ps
   * - setup, ``shift``, SS
     - +6.71 ns at both grades
     - +454.9 / +204.9 ps
     - +457.5 / +207.5 ps
   * - hold, FF
     - +5.8 ps
     - +10.0 ps
     - +9.95 ps, both modes
   * - hold, worst corner
     - +5.8 ps, at FF
     - +10.0 ps, at FF
     -
   * - TNS, setup
     - 0
     - 0
     - 0

The slice's worst ``func`` setup path at 800 MHz is a port path, from
``post_valid`` to the register ``u_defer.post_ready``. Its ports keep the
same time inside the slice at both grades, so its slack does not change
with the period. At 1 GHz a path from the counter table's SRAM to the
enable of the clock gate ``u_defer.g_entry[10].u_entry_gate`` is worse.
The slice's worst hold path runs from ``scan_in[2]`` to the scan input of
the register ``u_defer.g_entry[54].entry_next[4]`` at FF. In flat timing the
worst ``func`` setup path at 800 MHz runs from a threshold register of
``u_slice2`` to the output ``scan_out[11]``, and at 1 GHz from the counter
table's SRAM in ``u_slice3`` to the enable of the clock gate
``u_defer.g_entry[10].u_entry_gate``. The worst ``shift`` setup path, at
the top and in flat timing, runs from ``rst_n`` to a completion egress
station (``g_egress[2].u_cpl_station``). The worst flat hold path runs
from ``post_valid`` to its south station register at FF.

8.4 Hold cells
--------------

The hold cells of the recorded run at 70ef94c are listed below by path
class, from the
hold tables of both levels (``build/checks/baseline/hold_tpe_slice.txt`` and
``hold_tpe_top.txt``). Both grades share them, since they share the
layouts. The tables judge each chain against a hold margin of 15 ps in the
slice, 10 ps at the top and 10 ps in shift at both levels.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
   * - scan shift
     - 43
     - 89
   * - inputs to registers (south inputs at the top)
     - 3
     - 366
   * - registers to SRAM inputs
     - 317
     -
   * - registers to registers
     - 0
     - 0
   * - all
     - 363
     - 455

Of the top's 366 input cells, 362 stand on chains that would fail hold
without them, and of the slice's 317 SRAM input cells, 106 (section 11).

9 SRAM views
============

The kit's SRAM macros (``fakeram_256x64`` and ``fakeram7_64x256``, seven in
each slice) come with abstract views and typical-only timing and power, and
with no layout. The figures and views listed below therefore rest on those
views and must be made again once characterized SS, TT and FF views and
layouts of the SRAMs are at hand.

.. list-table::
   :header-rows: 1

   * - Item
     - What rests on the typical-only views
     - To run again
   * - SRAM paths in the slice
     - setup and hold of every path into and out of an SRAM, with 10% of
       derate each way in place of corner data
     - the slice's sign-off, with the SRAM derate set for the new views
   * - SRAM input hold
     - 55 ps of hold at every corner, met by the SRAM clock branch's lead,
       aimed at 64 ps at SS, and by 317 hold cells
     - the slice's clock tree and hold repair, if the real hold differs
   * - slice timing views
     - the slice's Liberty views at SS, TT and FF, and so the top's
       sign-off at both grades, which reads them
     - the slice's views and the top's sign-off
   * - flat timing
     - the flat runs, the boundary skew and the slice budget tables
     - the project's checks (``make checks``, and ``make grade-checks
       GRADE=_1ghz`` at 1 GHz)
   * - power and static drop
     - each SRAM at its Liberty power and a fixed 3 mW, or 3.75 mW at
       1 GHz, the slice's power and both levels' drops
     - the ``power`` and ``ir`` checks of both levels' sign-off
   * - GDS
     - the SRAMs are empty cells in both levels' GDS, so DRC and LVS do
       not see inside them
     - the GDS merge, DRC and LVS of both levels

10 Slice budgets
================

The slice is constrained in ``func`` with 900 ps of input delay and 850 ps of
output delay on every port at 800 MHz, and 650 ps and 600 ps at 1 GHz,
against the mean ``clk`` arrival at its registers, and with 3,000 ps each
way in ``shift`` at 10 ns. The slice thereby keeps 350 ps of each input path
and 400 ps of each output path at both grades, and leaves the rest of the
period to the top. The minimum output delay is 0 in both modes. Each input
group has a least input delay of its own in both modes and at both grades,
the earliest arrival that the top gives at the group's pins in its four
placements less a margin (Caxito-TPE specification, section 7.1), as listed
below.

.. list-table::
   :header-rows: 1

   * - Input group
     - Least input delay
   * - ``arr_valid``, ``arr_data``
     - 30 ps
   * - ``post_valid``, ``post_data``
     - 40 ps
   * - ``cpl_ready``
     - 5 ps
   * - ``rel_ready``
     - 15 ps
   * - ``cfg_req_*``
     - 30 ps
   * - ``rst_n``
     - 25 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 0

One set of budgets must hold in all four placed contexts at each grade. The
slice budget check of the recorded run at 70ef94c
(``build/checks/slice_budgets.log`` and ``slice_budgets_1ghz.log``) found
each of the 208 group slacks of the two modes at 0 ps or more at each
grade, the least being 19.7 ps (``u_slice3``, release outputs, ``func`` at
FF). The top gave every input group at least its least input delay, with
38.3 ps of margin at the least (posts). The reset arrives at 123.0 ps at
FF at the earliest (``u_slice0``), 98.0 ps more than its least input delay
of 25 ps. Section 12 gives the slack of each port group of each slice in
the flat runs of both grades.

11 Known weaknesses
===================

The weaknesses that remain in release 1.5 are listed below. The figures are
those of the recorded run at 70ef94c, at both grades unless a row names one.
The mutant and coverage figures come from each configuration's sign-off
(``build/signoff/CONFIG/report.json`` and ``mutants/mutants.csv``), and the
cycle counts from the burst bench's logs (``build/unit/burst_*.log``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - a mutant of the bridge survives the locked bench at 1 GHz
     - ``tpe_top_1ghz`` catches 29 of 30 mutants (bar 26), missing the
       core reset left out of ``resync_ack``
     - the bench's case counts ``clk`` edges, and at 1.0 ns the fault ends
       before ``hresetn`` is sampled high. The locked bench catches it at
       800 MHz and the top unit bench at 1 GHz (``make
       bridge-mutant-test``), and the locked bench can't change.
   * - the counter slot's logic rests on the extra benches
     - by the main bench alone the slice catches 28 of 30 mutants and 19 of
       20 control mutants, with 99.6% of lines and 99.2% of branches, and
       that is what binds at a release. It misses ``post_at_head`` stuck
       at 1 (``u_counter.post_held``), ``grant[0]`` inverted
       (``u_counter.k1_release``) and the control mutant ``grant[1]`` stuck
       at 1 (``u_counter.recheck_taken``), which the burst bench catches.
       With the burst and queue benches the slice catches 30 of 30 and 20
       of 20, with 100% of both. At the top the main bench alone also
       misses a mutant of the waiting lists (``u_counter.list_top``), so it
       catches 29 of 30 at 800 MHz and 28 of 30 at 1 GHz.
     - the main bench is locked, so the slot's bursts, waiting lists and
       walks are reached in full only by the extra benches, which do not
       count at a release. The two lines that the main bench leaves hold a
       post that walks into a waiting counter's burst. Both checks pass
       within their bars (85% and 70%).
   * - posts to several counters slow an arrival stream
     - not measured in this run, since none of its benches holds the case.
       In the plan review's case 60 posts on 16 counters beside 120
       arrivals took 334 cycles, where the rate of 2N + 16 gives 256, on
       release 1.4 and on an earlier 1.5 slot (Caxito-TPE plan review,
       SL-01).
     - a post to a counter that is not among the slot's two newest words
       takes a read and a write of the counter table, as an increment does
       (Caxito-TPE interface, section 11)
   * - bursts due on more than 8 counters slow the arrivals
     - up to 2(K - 8) cycles more than 2N + 16 while bursts are due on K
       counters of a slice. With 12 counters the tightest part of the
       stream kept 6 cycles inside its bound with 8 cycles of allowance,
       and with 64 counters 184 arrivals took 354 cycles against 496 with
       112 of allowance, while the 64 releases left within 137 cycles
       (bound 141), as ``burst_overflow.log`` gives them
     - a counter whose burst waits for its turn costs a read and a write of
       the counter table, which the arrivals' increments also need
       (Caxito-TPE interface, section 11)
   * - posts wait behind the compare after a walk
     - a post that follows one that walked waits until the walked counter
       has been compared again, and that compare waits for any release
       burst running on the slice. In the case ``walk_recheck`` (96 trials,
       none failed) a burst of 30 left within 70 cycles (bound 73) and the
       walked counter's 6 due descriptors within 82 cycles of their
       message, as ``burst_walks.log`` gives them. The posts' own wait is
       not measured in this run.
     - without the wait a second walk overwrote the compare that a running
       burst held out of the slot, and that counter's due head was never
       released (Caxito-TPE interface, section 7.3, and Caxito-TPE plan
       review, RW-01)
   * - hold chains at the south inputs
     - 366 cells, 362 of them needed
     - the taps of the south stations (section 5) do not lead far enough
       to clear the chains, and may lead by at most 45 ps at SS
   * - hold chains at the SRAM inputs
     - 317 cells in each slice, 106 of them needed
     - the SRAM clock gates stand in the SRAM branch, and 316 of the cells
       are placed by the clock tree stage, ahead of routing
   * - ``rst_n`` to the slices
     - no constraint holds it to the slices' input budget of 900 ps at
       800 MHz and 650 ps at 1 GHz
     - a setup repair may size its chain down. Flat timing and the slice
       budget check judge it in every run, and both pass, with at least
       263.8 ps of setup slack at 1 GHz and 98.0 ps above its least input
       delay.
   * - release stations kept from their pins
     - about a third of the wires across the foot's top edge
     - the foot and mid regions keep other cells out, so the near pair's
       release bits cross that edge twice (Caxito-TPE plan review,
       DR-19). The route has no overflow. Three placements were tried
       (run record "Release stations, third attempt"), and no fourth.
   * - SRAM views
     - typical only
     - the kit ships abstract SRAM views, so SRAM paths, power and drop
       are estimates, and the SRAMs are empty cells in the GDS (section 9)
   * - a control mutant of the top survives
     - 19 of 20 control mutants caught, ``post_held`` reset value stuck
       at 1 left
     - no port sequence shows it (run record "Post_held reset mutant at
       top"). The check passes within its bar.

The DRC deck ran on the sign-off command's sample of windows, with the
SRAMs as black boxes, and the kit has no antenna rules.

12 Slice budget tables
======================

The tables below give the slack of each port group of each slice in the
flat runs, first at 800 MHz and then at 1 GHz. ``make slice-budgets``
writes them from the flat timing of each grade (with ``GRADE=_1ghz`` at
1 GHz), and each names the run and commit that it was written from.

.. include:: slice_budgets.rst

.. include:: slice_budgets_1ghz.rst
