Wobble detector integration notes
=================================

These notes are for the chip team that places ``wobble_detector`` in the
column controller. The block is one hard macro of 2,754.72 x 1,719.90 um with
ten kit SRAMs inside. Its function and ports are specified in *Wobble detector
interface*, its plan in *Wobble detector plan*, and its clock arrivals in
*Wobble detector clock report*. Release 1.2 is the layout of release 1.1
changed in metal alone, so its outline, pins, power grid and cells are those of
release 1.1. The figures in these notes come from the release 1.1 layout
unless they name release 1.2, and the runs are recorded under ``runs/``.

Placement and pins
------------------

The outline is a 1.6:1 rectangle with its long side east-west. The pins lie on
the sides that face their neighbours:

========== ================================================================
Side       Pins
========== ================================================================
West       ``pix_clk``, ``pix_rst_n``, ``fe_pixel``, ``fe_marker``
East       ``acq_pixel``, ``acq_marker``
North      ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
South      ``core_clk``, ``core_rst_n``, ``lens_clk``, ``lens_rst_n``, ``lens_focus``,
           ``lens_valid``, ``lens_ack``, ``lens_phase``, ``scan_clk``, ``test_mode``,
           ``scan_en``, ``scan_in``, ``scan_out``
========== ================================================================

You must place the front end to the west and the acquisition block to the east
at the height of the bus pins, because the bus crosses the block over the SRAMs
on Metal5 without repeaters. The west and east pins are on Metal5 and the north
and south pins on Metal4, each 0.2 um wide where it meets the edge. The table
gives each port's side and layer and the lowest and highest pin centre along
its edge, from the west end of the north and south edges and from the south end
of the west and east edges. The abstract holds the exact shapes.

==================== ========= ===== ====== ========= =======
Port                 Direction Side  Layer  From (um) To (um)
==================== ========= ===== ====== ========= =======
``res_data[31:0]``   output    North Metal4 842.52    962.64
``res_ready``        input     North Metal4 889.14    889.14
``res_valid``        output    North Metal4 892.08    892.08
``res_last``         output    North Metal4 926.52    926.52
``acq_pixel[127:0]`` output    East  Metal5 625.44    712.80
``acq_marker[15:0]`` output    East  Metal5 646.08    704.16
``scan_en``          input     South Metal4 814.80    814.80
``scan_in[15:0]``    input     South Metal4 815.22    1357.02
``scan_clk``         input     South Metal4 868.14    868.14
``test_mode``        input     South Metal4 1150.80   1150.80
``scan_out[15:0]``   output    South Metal4 1269.24   1287.72
``core_clk``         input     South Metal4 1377.18   1377.18
``core_rst_n``       input     South Metal4 1397.76   1397.76
``lens_ack``         input     South Metal4 1398.18   1398.18
``lens_clk``         input     South Metal4 1398.60   1398.60
``lens_focus[23:0]`` output    South Metal4 1399.02   1408.68
``lens_phase[1:0]``  input     South Metal4 1409.10   1409.52
``lens_rst_n``       input     South Metal4 1409.94   1409.94
``lens_valid``       output    South Metal4 1410.36   1410.36
``fe_pixel[127:0]``  input     West  Metal5 625.44    712.80
``pix_clk``          input     West  Metal5 631.68    631.68
``pix_rst_n``        input     West  Metal5 633.12    633.12
``fe_marker[15:0]``  input     West  Metal5 646.56    703.20
==================== ========= ===== ====== ========= =======

Signals use Metal1 to Metal5 only, and the abstract blocks those layers over
the whole outline. TopMetal1 carries only the block's power pins, and TopMetal2
is free for the chip.

Power
-----

The power pins are TopMetal1 straps 4.0 um wide that run the full height of
the block, 35 for ``VDD`` and 36 for ``VSS``. They alternate 37.8 um apart, so
each supply repeats every 75.6 um, with the first ``VSS`` strap at x = 66.04 um
and the first ``VDD`` strap at x = 103.84 um. You must connect them from
TopMetal2 straps that cross them.

The grid inside the block was sized for a static drop of 3% of the supply on
each rail with TopMetal2 straps every 200 um, and the sign-off measures the
drop with the supply fed where such straps cross the pins. The rails reach
the straps through two-cut via stacks at every other strap of each rail, which
leaves the router room on Metal2 to Metal5. At release 1.1 the drop is
11.1 mV (0.92%) on ``VDD`` and 11.6 mV (0.97%) on ``VSS``, worst at the
north-east corner of the hub beside the east wall of SRAMs, against 1.17 mV
and 1.74 mV at release 1.0 with full stacks at every crossing. A wider
TopMetal2 pitch raises the drop inside the block, and the chip's own drop adds
to it, so the chip budget must leave the block its share.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other. Each is balanced
inside the block, and the chip's trees must deliver each clock edge to the pin
so that the block's registers see it where your neighbours' flops do. The mean
arrivals at the slow corner, nominal RC, with the 5% late derate, are:

============ ============== ===========================================================
Clock        Mean (ns)      Notes
============ ============== ===========================================================
``core_clk`` 2.133          Skew 0.462 ns, 91.5% of the clock pins behind a regional gate
``pix_clk``  2.613          Padded towards 2.7 ns to line up the bus pass-through
``lens_clk`` 2.110          Padded to the core's insertion
``scan_clk`` 3.232          Shift mode, through the clock multiplexers
============ ============== ===========================================================

*Wobble detector clock report* gives the minimum, mean and maximum of every
region, the figures at maximum RC and each SRAM's clock lead. The Liberty
models carry the clock tree paths of each clock at both corners.

Each reset may be asserted at any time and held for at least two periods of
its own clock. The block releases each domain through its own synchronizer, as
the interface document describes, so a reset needs no timing against the
clock beyond the bound of 6.0 ns from the pin to the synchronizer. Inside the
block each released reset reaches its pins through a balanced buffer tree from
the synchronizer, the core's in 1.6 to 2.2 ns at placement.

Spare cells
-----------

The block holds 77 islands of spare cells for a later fix in metal alone. Each
island is three rows of 31 cells: four ``sg13g2_dfrbpq_1`` registers with
asynchronous reset, two each of ``nand2``, ``nor2``, ``and2``, ``or2``,
``xor2`` and ``mux2``, one ``nand2_2``, ``a21oi_1`` and ``o21ai_1``, two
``inv_1``, one ``inv_4``, ``buf_2`` and ``buf_4``, and seven ``sg13g2_tielo``
cells that hold every spare input low. The registers are held in reset with
their clocks low, and every spare output is open. All 2,387 cells (34,787 um2)
carry the prefix ``spare_`` and are on no scan chain. The map shows the
islands over the routed layout:

.. image:: ../runs/spares.png
   :width: 640

``build/metal/spares/spares.txt`` lists every spare with its island, cell and
place, and ``make check-spares`` holds the routed layout to it, with the spares
that a change put to use listed apart. Every cell of
the block has an island within 200 um, except the state memory's pin
registers in the channel under it, which are within 280 um.

A fix in metal alone takes these steps on the routed database:

#. Synthesize the changed RTL and find the logic that changes, by the register
   names, which synthesis keeps.
#. Take cells of the needed kinds from the nearest islands. A new register is
   clocked from the nearest leaf of the ungated ``core_clk`` tree and reset from
   the reset tree leaf of its neighbours.
#. Start an incremental global route, move each used spare input from its tie
   net to its new net, connect the outputs, and remove the wires of every
   touched net.
#. End the incremental route and route in detail. Only Metal1 to Metal5 and
   their vias change, so antenna faults are mended with metal jumpers, not
   diodes.
#. Compare the new GDS with the old one layer by layer below Metal1, prove the
   routed netlist against the changed RTL with the spares left out by name, and
   run the whole sign-off.

Release 1.2 change
~~~~~~~~~~~~~~~~~~

Release 1.2 adds CONTROL bit 4 (``sign_invert``), which inverts the marker's
sign bit wherever the block uses it, as *Wobble detector interface* describes.
It was made by ``flow/metal_eco.tcl`` on the routed database of release 1.1,
which ``make base`` rebuilds from the release 1.1 commit and holds to its
released checksums. No cell was added, removed, moved or resized, and only
Metal1 to Metal5 and their vias changed. The change uses six spare cells:

======================== ================= ====================== =====================================================
Cell                     Kind              Place (um)             Function
======================== ================= ====================== =====================================================
``spare_i31_dfrbpq_1_8`` ``dfrbpq_1``      1138.08, 854.28        ``sign_invert`` register, CONTROL bit 4
``spare_i31_mux2_1_23``  ``mux2_1``        1128.96, 861.84        Loads packet bit 4 on a CONTROL write, else holds
``spare_i31_buf_4_30``   ``buf_4``         1146.72, 861.84        Drives the bit to the sign gate and the read-back
``spare_i14_xor2_1_20``  ``xor2_1``        626.88, 223.02         Sign in use, behind ``u_lens_port.phase[1]``
``spare_i39_nand2_1_12`` ``nand2_1``       1318.56, 1096.20       Bit set and read address 0
``spare_i39_and2_1_17``  ``and2_1``        1329.60, 1096.20       Adds the bit to the read-back data of bit 4
======================== ================= ====================== =====================================================

The register is clocked from ``clknet_leaf_0_core_ungated_middle``, the
nearest leaf of the ungated ``core_clk`` tree, which had six sinks, and is
reset from ``clknet_leaf_606_reset_inverted_1472``, the reset tree leaf of the
CONTROL register's other bits. The sign gate takes the functional loads of the
marker's sign register, STATUS bit 2 included, while that register's own hold
path and its scan link keep its output. Nineteen nets were rerouted. The spare
cells left after the change, by region of the plan, are:

============== ======= ===== ===============
Region         In use  Left  Registers left
============== ======= ===== ===============
lane_0         0       465   60
lane_1         0       465   60
lane_2         0       310   40
hub            0       155   20
centre_north   5       321   41
south_west     1       278   36
south_east     0       279   36
other          0       108   14
============== ======= ===== ===============

Decap fill
----------

The rows left empty are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4``
before detailed routing, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` close the
gaps that no decap fits. The keep-outs at the SRAM pins stay empty. The 83,718
decaps cover 21.7% of the core:

============== ======= =========== ===========
Region         Decaps  Area (um2)  Share
============== ======= =========== ===========
lane_0         15,470  176,314     27.0%
lane_1         15,592  178,125     27.2%
lane_2         15,474  176,234     27.0%
hub            7,780   91,856      34.4%
centre_north   13,209  154,674     23.7%
south_west     6,078   71,926      27.4%
south_east     5,414   62,971      24.0%
other          4,701   56,375      -
core           83,718  968,476     21.7%
============== ======= =========== ===========

"Other" is the channel, the pin-register strips and the strips beside the
SRAMs, which belong to no planned region. The share is of each region's whole
area, SRAMs excluded.

Front end timing
----------------

The front end must leave time between a phase-B window and the next phase-A
window of the same beamlets. A burst starts when the phase-B strips end and
reads beamlet ``b`` in round ``floor(b / 3)``. Round ``k`` is released at the
latest ``165 + 128 k`` core cycles after the burst starts, and a strip word
that arrives before its beamlet's round is released is dropped as an overrun.
Beamlets 30 and 31 therefore need at least 1,445 core cycles (9.3 us) after
the end of the phase-B strips.

Timing views
------------

``make handoff`` builds every view from the routed database and the
committed files, under ``build/handoff``:

=========================================== =====================================================
View                                        Contents
=========================================== =====================================================
``gds/wobble_detector.gds``                 Layout, with the kit's cells and SRAMs merged in
``lef/wobble_detector.lef``                 Abstract: outline, pins, Metal1 to Metal5 blocked, TopMetal1 power pins
``verilog/wobble_detector.v``               Routed netlist without fill and decap cells
``verilog/wobble_detector_power.v``         The same with the decap cells and ``VDD`` and ``VSS`` connections
``spef/wobble_detector_slow.spef``          Parasitics at maximum RC
``spef/wobble_detector_fast.spef``          Parasitics at minimum RC
``sdc/wobble_detector_func.sdc``            Functional-mode constraints on the routed design
``sdc/wobble_detector_shift.sdc``           Shift-mode constraints on the routed design
``lib/wobble_detector_MODE_CORNER.lib``     Timing model of each mode (``func``, ``shift``) at each corner (``slow``, ``fast``)
=========================================== =====================================================

The parasitics are extracted once from the routed DEF with the kit's nominal
rules and the technology LEF's via resistance, by the same extractor as the
sign-off's, and the capacitance is scaled by 1.12 for maximum RC and by 0.88
for minimum RC, as the sign-off times its slow and fast corners. The views
therefore time the block as the sign-off does. Each timing model is written in
a session with one corner and one mode loaded, from the routed netlist and that
corner's parasitics, because with both corners loaded the fast model takes the
slow clock-to-output delays. The models are written from the mode's
constraints without the port drivers and without the 5% derates, so you must
apply your own drivers and derates to the block's arcs. The constraints files
count the port budgets from the mean clock arrival at the port registers, as
*Wobble detector interface* states.

``make check-views`` reads every view back: the abstract and both netlists in
the place-and-route tool, the models and each corner's netlist with its
parasitics and constraints in the timing tool. It then holds the views to the
RTL and to these notes: every port once with its direction in the abstract,
the netlists and the models, each pin on the side, layer and span that the
pin table gives, the setup, hold and clock-to-output arcs of each port on its
own clock in both modes, and faster delays in the fast models than in the slow
ones. The check is also run on four damaged copies of the views, and must fail
on each.

Test
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every domain runs on
``scan_clk``, and chain ``i`` shifts from ``scan_in[i]`` to ``scan_out[i]``.
Hold ``test_mode`` and ``scan_en`` at 0 in functional mode. Both are static in
each mode and are not timed as signals.

========= ============ ===========
Chains    Domain       Flops
========= ============ ===========
0 to 12   ``core_clk`` 1,155 or 1,156 each
13 and 14 ``pix_clk``  721 and 722
15        ``lens_clk`` 44
========= ============ ===========

The 16,507 flops take 1,156 shift cycles to load. The ``sign_invert``
register of release 1.2 is a spare register on no chain, so scan neither loads
nor observes it. It resets to 0, and functional mode writes it through CONTROL.

Open items
----------

- The global router ends 8 tracks over its adjusted capacity on 8 gcell edges,
  each by one track and each with free tracks, beside the ends of the SRAM
  walls, where all traffic between the north and south bands must pass.
  Detailed routing ends with no violation.
- The state memory's pin registers are up to 275 um from the nearest spare
  island, since their fenced channel holds no other rows.
- The worst hold slack is +0.003 ns (fast corner, both modes), on the direct
  path from ``u_burst_sequencer.select_reference[2]`` into the crossbar.
- The kit's extra DRC rules and the density check were not run, and the SRAMs
  are black boxes to DRC and LVS.
- The IR drop is static, with ideal supplies at the assumed TopMetal2
  crossings. No dynamic drop was run.
- The views hold no power data and no noise or signal-integrity models.
- The ``sign_invert`` register of release 1.2 and the logic that it alone
  drives are not covered by scan, since the register is on no chain.
