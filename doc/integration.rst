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
a 1 GHz speed grade (section 13). The block holds the spine, an AHB-Lite
slave on the 400 MHz fabric clock, and four placements of the hardened
partition ``tpe_slice``. This datasheet describes release 1.4, whose ID
register reads 0x54504504: the function of release 1.3 built anew from the
RTL. Section 12 gives what release 1.3 changed against release 1.2. Both
levels sign off at both grades, and the RTL is frozen. Ports, data formats,
registers, resets and ordering are given in the interface specification
(Caxito-TPE interface), and the design itself in the specification
(Caxito-TPE specification). This datasheet gives what is needed to place,
supply, clock, constrain and test the block.

Every figure measured on a layout comes from the release run of release
1.4, ``make signoff RELEASE_RUN=1 RUN_NAME='release 1.4 run'`` followed by
``make handoff RELEASE_RUN=1``, from a clean checkout of commit 5a067d4
with an empty build folder, unless a section names another run. Its
layouts, sign-off figures and tables equal those of the release's recorded
run at 2215078 (run record "Release 1.4 at two speed grades"). Each section
or table names the reports of that run that it was read from, with paths
inside its build folder. Figures that rest on the SRAMs' typical-only views
are estimates (section 9).

2 Deliverables
==============

Release 1.4 has the function of release 1.3 at every port (Caxito-TPE
interface, section 13) in a new implementation at the same outlines, pins,
clocks and modes as release 1.2, closed for 1 GHz as well as 800 MHz, with
the slice budgets of section 13. Each of the 28 SRAMs is
clocked through a clock gate that its chip enable opens (section 7), and
each word of a slice's release queue through a clock gate of its own. Both
levels hold spare cells (section 3.4), and ID bits 7:0 come from tie cells
that a via change can set (section 3.5). Releases 1.0 to 1.3 are
described by this datasheet at their own commits, f10114b, 43c0332,
6b52776 and 652141d,
from which their views are rebuilt (README, section 3). ``make handoff``
collects the views of each level, ``tpe_slice`` and ``tpe_top``, in
``build/handoff/tpe_slice`` and ``build/handoff/tpe_top``.
Each folder holds the views listed below, every file named after its level
(``tpe_top.gds``, ``tpe_top_SS.lib``, ``tpe_top.func.sdc`` and so on).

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
mode of each grade (``make readback``), with the kit's LEF and Liberty and, for the top,
the slice's hand-off views. The target fails on a view that is missing,
differs from its manifest entry or does not load, on an unlinked cell, on
any warning of the session, on a driver with loads but without parasitics,
and on more unloaded drivers without parasitics than the release 1.0
layouts had (17 in the slice, 4 at the top). The outputs of the spare
cells and of the unused tie cell of each ID bit drive nothing and are
counted apart. The read-back of the release run is listed below, at SS,
from the flow's SPEF (sign-off extracts its own).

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
     - +57.0 / +48.1 ps
     - +6.6 ps
     - 19,264
     - 10, 224
   * - ``tpe_slice``
     - ``shift``, both grades
     - +6,705.9 ps
     - +28.1 ps
     - 19,264
     - 10, 224
   * - ``tpe_top``
     - ``func``, 800 MHz / 1 GHz
     - +286.6 / +137.3 ps
     - +42.1 ps
     - 19,625
     - 4, 120
   * - ``tpe_top``
     - ``shift``, 800 MHz / 1 GHz
     - +544.2 / +294.2 ps
     - +53.9 ps
     - 19,625
     - 4, 120

The GDS handed over is byte for byte the GDS that sign-off read, at both
levels, and every manifest row names commit 5a067d4.

3 Outline and pins
==================

3.1 Outline and slices
----------------------

The top is 228.096 um wide and 387.45 um high (88,375.8 um2). Two mirrored
pairs of slices stand either side of a vertical spine 48.384 um wide, with
a plain channel of 9.99 um between the near and the far pair. Each slice
is 89.856 x 188.73 um and keeps a halo of 1.08 um. These are the figures
of the release run of 1.2 (both levels' ``report.json`` and
``build/checks/targets.log``). The slice instances, as placed in the
routed top's DEF, are listed below. MY is written as FN in the DEF.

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

The pin spans read from the routed top's DEF of the release run of 1.2
(``build/tpe_top/final/tpe_top.def``) are listed below. Every signal pin
of both levels stands where it stood in release 1.0, on the same layer.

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
straps. The slice's pin groups, read from the routed slice's DEF of the
release run of 1.2 (``build/tpe_slice/final/tpe_slice.def``, slice
coordinates with R0), are listed below from south to north.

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

The clusters of the release run of 1.2 stand as listed below, from the
spare lists (``build/handoff/spares/tpe_slice.csv`` and ``tpe_top.csv``),
which found every cell on its master and every input on its cluster's
TIELO. Places are cell origins.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells, flops
     - Where (um)
   * - ``tpe_slice``
     - 16, ``spare_00`` to ``spare_15``
     - 240, 32
     - a 2 by 8 grid east of the macro band, in columns at x 50.4 to
       55.0 and 72.4 to 77.2, rows from y 15.4 to 173.3 (slice
       coordinates with R0)
   * - ``tpe_top``
     - 8, ``spare_00`` to ``spare_07``
     - 120, 16
     - along the spine from y 24.0 to 363.7, alternately at x 105.2 to
       110.8 and 121.7 to 126.4

3.5 Revision byte
-----------------

ID bits 7:0 come from 16 tie cells of the AHB slave, a
``TIEHIx1_ASAP7_75t_R`` (``u_ahb_slave.u_revision.g_bit[i].u_high``) and a
``TIELOx1_ASAP7_75t_R`` (``u_low``) for each bit. Both cells of a bit are
fixed side by side beside the AHB read data registers, with their
origins within x 130.8 to 132.3 um and y 196.3 to 198.7 um of the top.
Only the cell of the bit's value drives the read mux, and the other cell's
output is open. Each bit is set by the V1 via (``VIA12``) on the output
pin of the cell that drives the mux, so a revision moves that via, with
the short wire at it, to the pin of the other cell of the pair.

The bits of the release run of 1.2 are listed below, from the spare list
of the top (``build/handoff/spares/tpe_top.csv``), which reads 0x02 from
the tie cells (ID 0x54504502).

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Cell driving the read mux
     - V1 via at (um)
   * - 0
     - 0
     - ``g_bit[0].u_low``
     - 132.327, 196.947
   * - 1
     - 1
     - ``g_bit[1].u_high``
     - 132.273, 196.407
   * - 2
     - 0
     - ``g_bit[2].u_low``
     - 131.733, 197.523
   * - 3
     - 0
     - ``g_bit[3].u_low``
     - 131.355, 198.225
   * - 4
     - 0
     - ``g_bit[4].u_low``
     - 132.057, 197.559
   * - 5
     - 0
     - ``g_bit[5].u_low``
     - 131.679, 198.297
   * - 6
     - 0
     - ``g_bit[6].u_low``
     - 131.193, 198.765
   * - 7
     - 0
     - ``g_bit[7].u_low``
     - 131.085, 197.685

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
to the slice pins. The drops and the power of the release run of 1.4 at
800 MHz are listed below, and section 13 gives them at 1 GHz, from the ``ir`` and ``power`` checks of each level's
sign-off (``build/signoff/LEVEL/report.json``) and the targets
(``build/checks/targets.log``). The power is at TT on the bench's workload
run and counts each SRAM at its Liberty power and at a fixed 3 mW on top
of it. All of these figures are estimates, because the SRAM
views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (limit 1.0%)
     - Top (limit 2.0%)
     - Sum (limit 3%)
   * - static drop, VDD
     - 0.13%
     - 0.72%
     - 0.84%
   * - static drop, VSS
     - 0.13%
     - 0.75%
     - 0.88%
   * - power, TT
     - 24.35 mW
     - 99.22 mW, the four slices included
     - 

Release 1.2 gave 24.42 mW for the slice and 99.62 mW for the top.

The power of each level by cell group, from ``make power-groups`` on the
same sign-off runs (``build/checks/baseline/power_tpe_slice.txt`` and
``power_tpe_top.txt``), is listed below in mW. The top counts each slice
at the 24.35 mW of the slice's own sign-off.

.. list-table::
   :header-rows: 1

   * - Group
     - Slice
     - Top
   * - clock tree
     - 0.577
     - 0.693
   * - registers
     - 0.337
     - 0.423
   * - clock gates
     - 0.105
     - 0.037
   * - hold cells
     - 0.007
     - 0.068
   * - spare cells
     - 0.032
     - 0.016
   * - port buffers
     - 0.008
     - 0.040
   * - other buffers and inverters
     - 0.039
     - 0.437
   * - other logic
     - 0.056
     - 0.098
   * - the level's own cells
     - 1.160
     - 1.811
   * - seven SRAMs, Liberty power
     - 2.192
     - 
   * - seven SRAMs, fixed 3 mW each
     - 21.000
     - 
   * - four slices
     - 
     - 97.409
   * - total
     - 24.352
     - 99.220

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
     - 1.25 ns
     - south edge, at the spine's centre line
     - every slice register, the spine, the core side of the bridge
   * - ``hclk``
     - 2.5 ns
     - east channel mouth, first pin from the south
     - the AHB-Lite slave and the fabric side of the bridge

The ``clk`` tree runs from its pin up the spine to the south I/O registers,
the egress stations, the mid stations and the four slice clock pins, which
sit near the middle of each slice's spine edge. Each slice's own tree
reaches its registers some time after its clock pin, and the slice's
Liberty view gives that insertion delay. The top therefore feeds each slice
pin early by about that delay, so that the slice's port registers and the
spine registers that face them are clocked within 30 ps of each other. The
tree builder balances each slice pin against the view's insertion delay,
which runs to the slice's latest register, while the port registers come
earlier. The clock stage then puts up to four delay buffers
(``BUFx4f_ASAP7_75t_SL``) ahead of a slice pin. It keeps each buffer only
while the buffer lowers the larger of the worst facing pair's skews at SS
and FF, with the slice's side taken 5 ps later for the route.

The clock gates of the south post and arrival stations hang on two taps of
their own, ``BUFx8`` cells on nets further up the tree. The south inputs
have a minimum input delay of 0 from the mean ``clk`` arrival, and the
earlier clock shortens the hold chains that those stations' registers
need (section 8.4). In the release run of 1.2 the clock stage's log
(``build/tpe_top/clock/clock.log``) gives the taps a lead over the gates'
own leaves of 45.6 and 49.2 ps at SS and 27.8 and 25.3 ps at FF.

The clock arrivals of the release run of 1.2 are listed below. They were
read from the final stage's clock report
(``build/tpe_top/final/clocks.txt``) and, for the worst pairs, from the
targets check on the flat timing runs (``build/checks/targets.log``).
``u_slice0``, ``u_slice1`` and ``u_slice2`` each carry one delay buffer,
and ``u_slice3`` none. A negative offset means that the slice's port
registers are clocked before the spine's registers that face them.

.. list-table::
   :header-rows: 1

   * - Slice
     - Pin arrival, SS
     - Port registers, SS
     - Facing spine registers, SS
     - Offset, SS and FF
     - Worst facing pair, flat, SS and FF
   * - ``u_slice0``
     - 178.8 ps
     - 359.4 ps
     - 354.8 ps
     - +4.6 ps, -1.2 ps
     - 23.5 ps, 13.9 ps
   * - ``u_slice1``
     - 178.2 ps
     - 358.8 ps
     - 355.6 ps
     - +3.2 ps, -2.8 ps
     - 12.3 ps, 14.4 ps
   * - ``u_slice2``
     - 179.7 ps
     - 360.3 ps
     - 353.5 ps
     - +6.8 ps, +0.1 ps
     - 16.6 ps, 13.7 ps
   * - ``u_slice3``
     - 162.4 ps
     - 343.0 ps
     - 353.2 ps
     - -10.2 ps, -10.7 ps
     - 23.5 ps, 21.4 ps

The limit on the boundary skew is 30 ps between facing registers, and the
worst pair of the flat runs is the boundary skew that the targets check
reports. Its margin is 6.5 ps at SS and 8.6 ps at FF. The insertion delays
of the release run of 1.2, from the same clock report and the top's
sign-off report (``build/signoff/tpe_top/report.json``), are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - slice port registers after the slice's clock pin (mean)
     - 180.6 ps
     - 110.5 ps
   * - ``clk`` at the top's 4,763 registers, spare flops included (mean)
     - 346.5 ps
     - 236.3 ps
   * - ``hclk`` at the top's registers (mean)
     - 125.9 ps
     - 78.1 ps

Inside each slice the seven SRAM clock pins hang on a branch of their own,
with each SRAM's clock gate (section 7) on the branch ahead of the SRAM's
own buffer. The branch is aimed 64 ps ahead of the registers at SS,
because the SRAM inputs need 55 ps of hold with the derate of their
typical-only view (section 9). In the release run of 1.2 the slice's clock
stage log (``build/tpe_slice/cts/cts.log``) gives the SRAM clock pins a
lead of 36.8 to 74.9 ps over the registers' mean at SS.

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
#. From the fourth rising edge of ``clk`` after it falls, ``arr_ready``,
   ``post_ready``, ``cpl_valid`` and ``rel_valid`` are low. Transfers
   completed before that edge are lost. After power-up the ports have no
   defined value before that edge.
#. ``rst_n`` rises. Every slice clears its message-state and counter SRAMs
   in 256 cycles.
#. ``arr_ready`` and ``post_ready`` rise together at most 300 cycles after
   ``rst_n`` rises, and the first transfer may take place at that edge.

A core reset alone clears the whole engine, while the fabric side keeps
working. STATUS.CORE_READY falls within 12 ``clk`` and 4 ``hclk`` cycles after
``rst_n`` falls, an access that was waiting on the core ends with ERROR,
and core registers answer ERROR until STATUS.CORE_READY is 1 again. Fabric
registers answer normally throughout.

6.2 Fabric reset
----------------

``hresetn`` is active low and synchronous to ``hclk``. It is a timed input
of the AHB-Lite slave with the same budget as the AHB-Lite ports. The
sequence is as follows.

#. ``hresetn`` is sampled low at a rising edge of ``hclk``. The slave
   returns to idle in the same cycle with ``ahb_readyout`` high.
#. ``hresetn`` rises. The slave answers a transfer in the first ``hclk``
   cycle after it rises.
#. The bridge realigns its two sides. Until the core side has discarded
   any access that was outstanding at the reset and acknowledged,
   STATUS.RESYNC reads 1 and core register accesses are held with wait
   states, then served. STATUS.CORE_READY reads 0 for the first 3 ``hclk``
   cycles after ``hresetn`` rises.

A fabric reset alone leaves the core's state and traffic untouched. No
access made before the reset is performed after it, and no response of
such an access answers a later one.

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

Both clocks shift at 100 MHz (10 ns). The chains traced in the final
netlists of the release run of 1.2 are listed below, from its scan shift
check (``build/checks/scan/tpe_top/check.log``), which shifted through all
26 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Inverting
   * - slice chains 0 to 3 (top chains ``5s`` to ``5s+3``)
     - ``clk``
     - 904
     - no
   * - slice chain 4 (top chains ``5s+4``)
     - ``clk``
     - 901
     - yes
   * - top chains 20 to 24
     - ``clk``
     - 949
     - yes
   * - top chain 25
     - ``hclk``
     - 113
     - yes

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
     - 1.25 ns
     - 2.5 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Every port's input and output delay is taken against the mean arrival of
its clock at the block's registers, with a minimum of 0. The slice's
inputs are the exception, with a least input delay for each port group
(section 10). The budgets are listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input, output
     - ``shift`` input, output
   * - ``arr_*``, ``post_*``, ``cpl_*``, ``rel_*``
     - ``clk``
     - 500 ps, 550 ps
     - 3,000 ps, 3,000 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250 ps, 1,250 ps
     - 3,000 ps, 3,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - ``clk``
     - 500 ps, 550 ps
     - 3,000 ps, 3,000 ps
   * - ``scan_in[25]``, ``scan_out[25]``
     - ``hclk``
     - 500 ps, 550 ps
     - 3,000 ps, 3,000 ps
   * - ``rst_n``
     - ``clk``
     - no delay, bounded to 1,250 ps from the pin (section 8.2)
     - as in ``func``
   * - every slice port, ``rst_n`` included (slice constraints)
     - ``clk``
     - 750 ps, 750 ps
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
   * - ``set_max_delay`` 1,250 ps ``-ignore_clock_latency`` from ``rst_n``
     - top, both modes
     - ``rst_n`` asserts asynchronously into the reset synchronizer and,
       in test mode, straight into the registers, so its delay is bounded
       to one ``clk`` period
   * - ``set_false_path -hold`` from ``rst_n``
     - top, both modes
     - the same paths have no clock to count a hold check from
   * - ``set_max_delay`` 1,250 ps ``-ignore_clock_latency`` from ``clk``
       to ``hclk`` and from ``hclk`` to ``clk``
     - top, both modes
     - the clocks are asynchronous, the bridge passes its handshake
       through synchronizers and holds its data registers until the far
       side has taken them, so each crossing is bounded to one ``clk``
       period
   * - ``set_false_path -hold`` from ``clk`` to ``hclk`` and from ``hclk``
       to ``clk``
     - top, both modes
     - the same crossings have no hold relation

The bound on ``rst_n`` holds in shift too, where it is far shorter than the
period. In the release run of 1.2 it sets the top's worst setup slack in
shift, and in ``func`` it keeps +502.2 ps at SS.

8.3 Timing results
------------------

The worst slacks of the release run of 1.2, from the sign-off of each level
(``build/signoff/LEVEL/report.json`` and the path reports under
``timing``) and from flat timing of the top with its four slices
(``build/checks/flat/*/figures.txt``), are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - setup, ``func``, SS
     - +83.1 ps
     - +210.3 ps
     - +80.9 ps
   * - setup, ``shift``, SS
     - +6.65 ns
     - +500.0 ps
     - +493.5 ps
   * - hold, worst corner (FF), both modes
     - +6.9 ps
     - +7.9 ps
     - +6.7 ps
   * - TNS, setup
     - 0
     - 0
     - 0

In the top's sign-off report the worst ``func`` setup path runs from
``u_slice2`` (its ``scan_out[2]``) to the output ``scan_out[12]``, and the
worst ``shift`` path from ``rst_n`` to ``u_bridge.rsp_toggle``. The
slice's worst ``func`` path runs from a read bit of the counter table's
SRAM to a clock gate's enable (``u_defer.g_entry[40].u_entry_gate``), and
its worst hold path from ``scan_in[3]`` into the scan input of
``u_ingress.port_data[54]``. The worst hold at the top and in the flat
runs is the same path, the south input ``rel_ready`` into
``u_io_south.u_rel_station.skid_valid``, which flat timing reads 1.2 ps
lower than the top's sign-off.

8.4 Hold cells
--------------

The hold cells of the release run of 1.2 are listed below by path class,
from the hold tables of both levels
(``build/checks/baseline/hold_tpe_slice.txt`` and ``hold_tpe_top.txt``).
The tables judge each chain against a hold margin of 15 ps in the slice,
10 ps at the top and 10 ps in shift at both levels.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
   * - scan shift
     - 110
     - 119
   * - inputs to registers
     - 3
     - 401
   * - registers to SRAM inputs
     - 276
     - 
   * - register to register
     - 2
     - 0
   * - all, area
     - 391, 23.3 um2
     - 520, 38.0 um2

Of the top's 401 input cells, 377 stand on chains that would fail hold
without them, at the south inputs (section 11). The release run of 1.1
at 43c0332 left 1,067 hold cells in the slice and 4,070 at the top (run
record "Release 1.2 recorded run", section 3).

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
       aimed at 64 ps at SS, and by 276 hold cells
     - the slice's clock tree and hold repair, if the real hold differs
   * - slice timing views
     - the slice's Liberty views at SS, TT and FF, and so the top's
       sign-off, which reads them
     - the slice's views and the top's sign-off
   * - flat timing
     - the flat runs, the boundary skew and the slice budget table
     - the project's checks (``make checks``)
   * - power and static drop
     - each SRAM at its Liberty power and a fixed 3 mW, the slice's power
       and both levels' drops
     - the ``power`` and ``ir`` checks of both levels' sign-off
   * - GDS
     - the SRAMs are empty cells in both levels' GDS, so DRC and LVS do
       not see inside them
     - the GDS merge, DRC and LVS of both levels

10 Slice budgets
================

The slice is constrained with 750 ps of input and output delay on every
port in ``func``, against the mean ``clk`` arrival at its registers, and
with 3,000 ps each way in ``shift`` at 10 ns. The slice thereby keeps 40%
of the period on each port path and leaves 60% to the top. The minimum
output delay is 0 in both modes. Each input group has a least input delay
of its own in both modes, the earliest arrival that the top gives at the
group's pins in its four placements less a margin, as listed below.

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
     - 80 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 0

One set of budgets must hold in all four placed contexts. In the recorded
run of 1.2 the slice budget check (``build/checks/slice_budgets.log``)
found each of the 208 group slacks of the two modes at 0 ps or more, the
least being 19.4 ps (``u_slice3``, release outputs, hold at FF). The top
gave every input group at least its least input delay, with 7.2 ps of
margin at the least (``rst_n``). The table that follows gives the slack of
each port group of each slice in the flat runs.

.. include:: slice_budgets.rst

11 Known weaknesses
===================

The weaknesses that remain in release 1.2 are listed below, as in the
README. The figures are those of the release run of 1.2 unless a row names
another.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - hold chains at the south inputs
     - 401 cells, 377 of them needed
     - the taps of the south stations (section 5) lead by about 25 ps at
       FF, and a lead of about 45 ps would be needed to clear the chains
   * - hold chains at the SRAM inputs
     - 276 cells in each slice
     - the SRAM clock gates stand in the SRAM branch and took back what
       the delay cells saved
   * - power of the top's own cells
     - 1.925 mW, against 1.804 mW in the fresh build run (``make
       signoff`` at cf7e82b)
     - the top's clock tree draws 0.802 mW against 0.695 mW, with the
       south taps as ``BUFx8`` cells on trunk nets
   * - ``rst_n`` to the slices
     - no constraint holds it to the slices' input budget of 750 ps
     - a setup repair may size its chain down. Flat timing and the slice
       budget check judge it in every run, and both pass.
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
   * - held layer of one net in release 1.3
     - the old input net of ``u_scoreboard.stat_duplicate`` loses an M5
       jumper and two VIA45
     - its only load moves to a spare NOR2 (section 12), so its wire goes

In the release run of 1.2 the DRC deck (258 rules) ran on the sign-off
command's sample of windows, 36 of the slice's 171 and 180 of the top's
897, with the SRAMs as black boxes, and the kit has no antenna rules.

12 Release 1.3
==============

Release 1.3 changes two rules of function and the revision on the routed
layouts of release 1.2, by rewiring spare cells on M1 to M4 and V1 to V3
(Caxito-TPE interface, sections 6.1, 6.2, 8.2 and 13). A done slot of equal
generation takes an arrival whose ``count``, ``ctr`` or ``tag`` differs from
the completed message's as a field error, COMPLETIONS counts only the
completion events that leave with ``aborted`` = 0, and ID reads 0x54504503.
Every cell, pin, outline, port, clock tree, mode and constraint of this
datasheet stays as in release 1.2, and so do the base layers and the layers
above M4 and V3, but for one net of the slice (section 11). The figures
below come from the release run of 1.3 (README, section 3.2), whose
hand-off is in ``build/eco2/handoff`` beside that of 1.2 in
``build/handoff``. Each level's change list is in
``build/eco2/handoff/changes``.

The spare cells that release 1.3 uses are listed below, from the spare
lists after the change (``build/eco2/handoff/spares/tpe_slice.csv`` and
``tpe_top.csv``), which mark them as used. Every other spare stays on its
cluster's TIELO, so the slice keeps 159 free spare gates and 32 flops and
the spine 86 gates and 16 flops for later changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Clusters
     - Cells left without a load
   * - ``tpe_slice``
     - 17: 5 ``INVx2``, 2 ``NAND2x1``, 10 ``NOR2x1``
     - ``spare_06``, ``spare_08`` to ``spare_11``, ``spare_13``
     - ``u_scoreboard._3758_`` (AND2x2) and ``u_scoreboard._3760_``
       (AND3x1), the old drivers of ``stat_duplicate`` and ``stat_error``
   * - ``tpe_top``
     - 2: ``spare_00_inv_a`` and ``spare_00_nor2_a``
     - ``spare_00``, at 107 um, 24 um beside the south station
     - ``u_ahb_slave.u_revision.g_bit[0].u_low``, the old cell of ID bit 0

ID bit 0 is set to 1 by moving its via, as listed below. The other seven
bits keep their vias of section 3.5.

.. list-table::
   :header-rows: 1

   * - Release
     - Cell driving the read mux of bit 0
     - V1 via at (um)
   * - 1.2
     - ``g_bit[0].u_low``
     - 132.327, 196.947
   * - 1.3
     - ``g_bit[0].u_high``
     - 132.165, 196.983

Timing at the ports and the slice budgets are those of release 1.2, and the
slice's timing views change only inside the slice. The slice's worst setup
path at SS is now the new path from the state SRAM to ``stat_duplicate``,
at +78.1 ps, and its worst hold at FF is +6.0 ps. The top's worst setup and
hold, +210.3 ps and +7.9 ps, are those of release 1.2. Flat timing passes in
both modes at SS and FF, with +61.7 ps of functional setup at SS on the same
new path. Power, static drop and the boundary skew are within 0.01 mW,
0.01% and 0.1 ps of release 1.2's.
