.. ============================================================================
.. whatif_1ghz.rst : 1 GHz timing of the release 1.3 layouts
.. ============================================================================

=================================
1 GHz what-if on release 1.3
=================================

1 Run
=====

The routed layouts of release 1.3 (the release run's build of commit 652141d,
both levels after ECO 2) were timed with the 1 GHz mode files before any RTL
or flow change. The run is flat, the top's netlist with four copies of the
slice's, each level with its own extracted parasitics and propagated clocks,
in both modes at SS and FF, with 5% OCV, the 10% SRAM derate and the
uncertainties of 30 ps and 8 ps::

    make whatif GRADE=_1ghz WHATIF_INPUTS=<1.3 build>/eco2/checks/export WHATIF_SLACK=300
    make flat-timing GRADE=_1ghz LAYOUT_BUILD=<1.3 build>/eco2

The first writes the worst path of every endpoint with less than 300 ps of
setup slack at SS and classes it (``scripts/path_classes.py``). The second
gives the four runs' verdicts and the slice port figures. Both ran at commit
66266d0, whose mode files are those of commit 7e41eb5.

.. code-block:: text

    flat timing func_SS: FAIL
      worst setup -188.3 ps, from u_slice3/u_scoreboard.u_state_ram.u_macro/rd_out[53]
                             to u_slice3/u_scoreboard.stat_duplicate$_DFF_P_/D
    flat timing func_FF: PASS   worst hold 6.8 ps (rel_ready to the south station)
    flat timing shift_SS: PASS  worst setup 243.5 ps (rst_n to u_bridge.rsp_toggle)
    flat timing shift_FF: PASS  worst hold 6.8 ps

2 Classes
=========

Every one of the 8,436 failing endpoints lies inside a slice. The classes are
listed below with the endpoints failing and read (under 300 ps of slack), the
worst slack, and for the worst path its depth in cells and its delay in
cells (the SRAM's clock to output included), wires and clock, where the clock
is the launch latency less the capture latency and the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing / read
     - Worst (ps)
     - Depth
     - Cell / wire / clock (ps)
     - Worst path
   * - Bank loop (bit set, received count, completion compare)
     - 1,516 / 1,772
     - -188.3
     - 21
     - 1,135.9 / 34.3 / -47.2
     - state SRAM to ``stat_duplicate`` through the ECO 2 spares; the
       loop's own paths reach ``u_state`` and ``pw_state_data`` at -159 ps
   * - Counter read to the release decision and the store's clock-gate
       enables
     - 1,704 / 2,600
     - -169.1
     - 26
     - 967.7 / 25.4 / 28.9
     - counter SRAM to ``g_entry[40].u_entry_gate`` enable
   * - Defer unit's list walk and insertion
     - 4,364 / 4,412
     - -111.3
     - 24
     - 997.0 / 16.3 / 31.9
     - ``walk_cursor`` to ``g_entry[11].entry_threshold``
   * - Release queue
     - 72 / 296
     - -38.8
     - 15
     - 952.5 / 8.8 / 11.8
     - ``queue_read_ptr`` to ``free[10]``
   * - Counter loop (K1, K2)
     - 244 / 600
     - -136.4
     - 22
     - 863.3 / 6.4 / 170.9
     - ``result_word`` to the table's clock-gate enable
   * - Ingress decode to the SRAM enables and addresses
     - 536 / 788
     - -153.1
     - 26
     - 1,085.9 / 5.3 / 0.2
     - ``fill[0]`` to ``arr_ready``
   * - Other paths inside the slice
     - 0 / 232
     - +30.8
     - 16
     - 862.2 / 12.7 / 27.6
     - ``r_state_from_u`` to ``u_show_abort``
   * - Slice inputs (spine to slice)
     - 0 / 24
     - +79.5
     - 7
     - 317.5 / 84.2 / 61.9
     - ``scan_in[16]`` to the store's entry gate
   * - Slice outputs (slice to spine)
     - 0 / 37
     - +44.3
     - 6
     - 369.9 / 61.0 / 54.7
     - store entry of ``u_slice1`` to the spine
   * - Spine stations, dispatch, merge and the port field
     - 0 / 785
     - +37.4
     - 11
     - 760.1 / 30.7 / 60.7
     - ``g_egress[2].u_cpl_station``
   * - South input ports (0.4 ns)
     - 0 / 203
     - +165.6
     - 4
     - 174.4 / 13.0 / 139.1
     - ``arr_valid`` to the south station
   * - South output ports (0.44 ns)
     - 0 / 152
     - +235.7
     - 4
     - 255.6 / 9.2 / 29.2
     - post station to ``post_ready``
   * - Test ports in the functional mode
     - 0 / 4
     - +170.7
     - 3
     - 220.5 / 70.9 / 62.4
     - ``scan_in[20]`` to the south registers
   * - Clock-domain crossings and the reset (1.0 ns bound)
     - 0 / 26
     - +177.6
     - 18
     - 768.6 / 1.9 / 0.0
     - ``u_cfg`` status counters
   * - AHB-Lite ports and the fabric side (2.5 ns)
     - 0 / 0
     - above +300
     -
     -
     -

The slice port budgets of 650 ps in and 600 ps out hold at every slice: the
latest arrival at a slice input is 620.0 ps (``u_slice3``), and the latest
slice output leaves its driver at 310.7 ps against the 370 ps that the output
budget and the uncertainty leave. Scan shift passes at 100 MHz in both
corners, and no endpoint misses hold at FF.

3 Planned fixes
===============

Every failing class is a path of 15 to 26 cells of which more than 95% of the
delay is in cells, with wires under 35 ps and the clock helping or costing
less than 35 ps (the counter loop's 171 ps of clock is the table's clock
gate, timed against its own early clock). The layouts of release 1.3 were
sized for 800 MHz: 93.5% of the slice's cells are RVT and 0.6% SLVT, and the
repairs stopped at 76 ps of slack. The plan for every class is therefore
sizing and threshold voltage, by the flow's repairs under the 1 GHz mode
files, with no RTL, placement or clock change, and an RTL change only for a
class that the first 1 GHz layout leaves failing. The area budget is the
slice's utilization target of 53% within half a point in the fixed outline,
about 120 um2 of cells above release 1.2's 3,092.1 um2. LVT and SLVT keep a
cell's footprint, so their cost is in the upsized cells and the hold cells.

4 Result
========

The first 1 GHz layouts were built from commit c8efcfb, with the 1.3 function
folded into the sources and no other RTL change. Every class closes, so no
RTL change follows from the what-if. The table below gives each failing
class's worst slack before (release 1.3 layouts) and after (first 1 GHz
layouts, flat at SS), with the depth of the worst path.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 (ps, depth)
     - First 1 GHz layout (ps, depth)
   * - Bank loop
     - -188.3, 21
     - +57.9, 17
   * - Counter read to the release decision and the enables
     - -169.1, 26
     - +40.9, 19
   * - Defer unit's list walk and insertion
     - -111.3, 24
     - +76.6, 19
   * - Release queue
     - -38.8, 15
     - +129.4, 9
   * - Counter loop (K1, K2)
     - -136.4, 22
     - +49.7, 19
   * - Ingress decode
     - -153.1, 26
     - +53.9, 20

The flat runs of the first layouts pass in both modes and corners: setup
+40.9 ps at SS and hold +3.5 ps at FF in the functional mode, and setup
+237.1 ps at SS in scan shift. At placement, with ideal clocks, the slice's
worst slack was +48.2 ps. The slice's cell area rose by 71.1 um2 to
3,163.2 um2 and its utilization from 52.8% to 53.2%, inside the budget. Its
share of LVT cells rose from 5.8% to 7.5% and of SLVT from 0.6% to 2.0% at
the final stage, and the top's SLVT share is 2.4%.

5 Not run
=========

The what-if did not run the sign-off command on the release 1.3 layouts at
1 GHz, and it times only setup in the functional mode path by path; hold and
scan shift were judged by the flat runs' worst figures alone.
