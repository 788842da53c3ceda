Wobble detector integration notes
=================================

These notes are for the chip team that places ``wobble_detector`` in the
column controller. The block is one hard macro of 2,754.72 x 1,719.90 um with
ten kit SRAMs inside. Its function and ports are specified in *Wobble detector
interface*, its plan in *Wobble detector plan*, and its clock arrivals in
*Wobble detector clock report*. Release 2.3 runs ``core_clk`` at 5.714 ns
(175 MHz) on the outline, pins and memory places of release 1.1, with a layout
made by the whole flow from synthesis. The figures in these notes come from
that layout, and the runs are recorded under ``runs/``.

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
leaves the router room on Metal2 to Metal5. At release 2.4 the block draws
64.0 mW on the workload run at 175 MHz (typical corner; release 2.1 drew 88.6
mW), and the drop is 6.68 mV (0.56%) on ``VDD`` and 9.17 mV (0.76%) on
``VSS``, the larger at the inner end of the east SRAM wall (x 1,891 um,
y 794 um). A wider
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
``core_clk`` 2.438          Skew 0.815 ns over every sink, the memory clock pins included (0.307 ns over the registers), 95.6% of the registers behind a regional or entry gate
``pix_clk``  2.624          Padded towards 2.7 ns to line up the bus pass-through
``lens_clk`` 2.431          Padded to the core's insertion
``scan_clk`` 3.494          Shift mode, through the clock multiplexers
============ ============== ===========================================================

Since release 2.2, 190 entry clock gates inside the regions clock the tables
that load one entry at a time (plan, section Power recovery). They are internal
and change nothing at the pins, but the insertion rose from release 2.1's
2.087 ns mean to 2.438 ns, which your tree must allow for. The memory clock
pins lead the domain's latest register by up to 0.815 ns, against the
requirements' 0.6 ns (README, section Targets and results).

*Wobble detector clock report* gives the minimum, mean and maximum of every
region, the registers behind the entry gates, the figures at maximum RC and
each SRAM's clock lead. The Liberty
models carry the clock tree paths of each clock at both corners.

Each reset may be asserted at any time and held for at least two periods of
its own clock. Each domain enters reset at the second edge of its own clock
after the port falls, so a domain's clock must run for its reset to act. Keep
``core_clk`` and ``pix_clk`` running through every core or pixel reset as
well, so that each of the two domains sees the other's reset. At power-up,
assert all three resets with the three functional clocks running.
The
block releases each domain through its own synchronizer, as the interface
document describes, so a reset needs no timing against the
clock beyond a bound from the pin to the synchronizer of one period of the
faster clock that the reset touches, less that clock's setup uncertainty:
5.543 ns for ``core_rst_n``, 9.7 ns for ``pix_rst_n`` and 19.4 ns for
``lens_rst_n`` in functional mode, and 19.4 ns for each in shift mode. The core
synchronizer stands beside its pin. Inside the block each released reset
reaches its pins through a balanced buffer tree from the synchronizer, the
core's in 2.6 to 3.2 ns at placement.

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

``build/flow/spares/spares.txt`` lists every spare with its island, cell and
place, and ``make check-spares`` holds the routed layout to it. Every cell of
the block has an island within 200 um, except the state memory's pin
registers in the channel under it, which are within 280 um (276 um at release
2.4). The spares are 1.63% of the other standard cells' area, and none is in
use. By region of the plan:

============== ======= ===== ===============
Region         In use  Left  Registers left
============== ======= ===== ===============
lane_0         0       465   60
lane_1         0       465   60
lane_2         0       310   40
hub            0       155   20
centre_north   0       326   42
south_west     0       279   36
south_east     0       279   36
other          0       108   14
============== ======= ===== ===============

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

Release 1.2 was made this way on the release 1.1 layout: CONTROL bit 4
(``sign_invert``) from six spare cells and nineteen rerouted nets (run record
"Release 1.2"). Release 2.0 is a new layout from synthesis, in which
``sign_invert`` is an ordinary register on a scan chain and every spare is
free again.

Decap fill
----------

The rows left empty are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4``
before detailed routing, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` close the
gaps that no decap fits. The keep-outs at the SRAM pins stay empty. The 77,492
decaps cover 19.9% of the core:

============== ======= =========== ===========
Region         Decaps  Area (um2)  Share
============== ======= =========== ===========
lane_0         15,036  171,085     26.2%
lane_1         15,253  173,428     26.5%
lane_2         13,305  149,585     22.9%
hub            6,869   80,846      30.2%
centre_north   12,909  150,924     23.1%
south_west     5,565   65,395      24.9%
south_east     5,059   58,897      22.4%
other          3,496   41,457      -
core           77,492  891,616     19.9%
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
each mode and are not timed as signals. Hold every reset port high in shift
mode, because the first stages of each reset synchronizer keep their
asynchronous clear and are on the chains.

========================== ============ ===========
Chains                     Domain       Flops
========================== ============ ===========
0, 3, 6 and 9              ``core_clk`` 1,163 each
1, 2, 4, 5, 7, 8, 10 to 12 ``core_clk`` 1,162 each
13 and 14                  ``pix_clk``  720 and 719
15                         ``lens_clk`` 44
========================== ============ ===========

The 16,593 flops take 1,163 shift cycles to load. ``sign_invert`` is on a
chain like every other functional register.

Open items
----------

- The core clock skew over every sink is 0.815 ns, over the requirements'
  0.6 ns, because the memory clock pins lead their pin registers by 0.45 to
  0.6 ns and those stand up to 0.25 ns before the latest registers.
- The global router ends one track over its adjusted capacity on one Metal3
  gcell edge, with no edge short of its real tracks. Detailed routing ends
  with no violation.
- The state memory's pin registers are up to 276 um from the nearest spare
  island, since their fenced channel holds no other rows.
- The worst memory read has +0.046 ns of setup slack at the slow corner on the
  hand-off views (``make memory-reads``), and it is the worst setup path.
- The kit's extra DRC rules and the density check were not run, and the SRAMs
  are black boxes to DRC and LVS.
- The IR drop is static, with ideal supplies at the assumed TopMetal2
  crossings. No dynamic drop was run.
- The views hold no power data and no noise or signal-integrity models.
