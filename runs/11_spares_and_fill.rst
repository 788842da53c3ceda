Spare cells, decap fill and routing room
========================================

The release 1.0 layout held no spare cells and filled its empty rows with plain
fill. Its last global route ended 46 tracks over the router's adjusted capacity
on 44 gcell edges, strip memory 1 led its pin registers by 0.620 ns at maximum
RC, and the core reset reached its farthest pin through some thirty buffers in
series. The runs below changed the layout only: the RTL, the outline and the
pin positions are those of release 1.0.

Spare cells
-----------

A new stage after the power grid fixes islands of 31 spare cells (section
Spare cells and fill of *Wobble detector plan*). The first trial put 60 islands
on a 10 x 6 grid and let an island join any fence it fell in wholly. Two
islands then stood in the state memory's pin-register fence, the legalizer
pushed a register out of it, and the memory output ``A_DOUT[41]`` drove a wire
round the calibration memory::

    eco: u_demodulator.u_state_ram.u_macro/A_DOUT[41]    0.06    0.11   -0.05 (VIOLATED)

Islands now join only the hub's fence, and an 11 x 7 grid keeps every other
cell within 200 um of an island. ``make check-spares`` on the final layout::

    spare cells 2387 in 77 islands, 34787 um2, 1.63% of the other standard cells (2134241 um2)
    region                   farthest (um)  limit  cell
    centre_north                  193.4  200    u_result_link.next_word\[1\]\[6\]$_DFFE_PP0P_
    lane_2                        194.0  200    g_lane\[2\].u_lane._29086_
    hub                           190.7  200    u_strip_fifo.entry\[6\]\[4\]$_DFFE_PN0P_
    fence state_registers         274.6  280    u_demodulator.state_read\[40\]$_DFF_PP0_

The check also moves one spare by one site in memory and must see that
caught. On a list that did not match the layout it failed as it should.

Reset trees
-----------

The placement stage removes the buffers of the placer's reset trees and lets
the tree builder build balanced ones. At release 1.0 the later repairs then
strung buffers along the long tree wires (``load_slew`` cells), 30 cells in
series on the worst recovery path. Holding the tree nets against repair in the
placement stage alone took the worst recovery slack at placement from -0.115
ns to +3.244 ns. In one run the placer had built the reset with inverters
between its buffers, and the old walk stopped at the first wide net behind an
inverter: the core reset reached 11.5 ns at placement. The stage now removes
every buffer and inverter behind the synchronizers and the test-mode OR,
keeping the polarity of each load, before the tree is built.

The sign-off of the final layout (below) times the core reset so, slow corner,
extracted wires:

=============================== ================ ================
Core reset                      Release 1.0      Release 1.1
=============================== ================ ================
Synchronizer output to the      4.55 ns          3.23 ns
latest reset pin
Cells in series on that path    30               13
Worst recovery slack            +1.098 ns        +2.030 ns
Worst removal slack (fast)      -                +0.356 ns (lens)
=============================== ================ ================

At placement the core tree reaches its pins 1.61 to 2.23 ns after the
synchronizer. The routed tree is slower because its nets stay held through
routing, and its smallest cells drive the longest wires with slews up to
0.77 ns, inside the kit's limit.

Routing room
------------

Nearly all of release 1.0's 44 overflowing edges lay in gcell columns under
TopMetal1 straps, at the west end of the hub and the east edge of the
south-west band. Each rail-to-strap stack was as wide as the 4 um strap on
Metal2 to Metal4 and took eight of the thirteen vertical tracks in its column,
and each stack's TopVia1 pad took a third of the Metal5 tracks across the
strap in its row. Partial placement blockages over those corners did not help
(16 tracks over at placement against 11 without), since the demand is traffic
through them. Two cut columns a stack, and stacks on every other strap of each
rail in a checkerboard, did:

=================================== ============ ============= ==============
Final global route                  Release 1.0  Two columns   Checkerboard
=================================== ============ ============= ==============
Edges over the adjusted capacity    44           21            8
Tracks over                         46           22            8
Detailed routing violations         0            0             0
=================================== ============ ============= ==============

The eight edges left are each one track over. Three lie beside the west end of
the wall of strip memories 4 and 6 (in the die margin and at the hub's
south-west corner), where every net between the two west bands must pass, since
the memories block Metal2 to Metal4. They carry the writer's words for memory
4, whose logic stands south of the wall, scan links between the two bands and
the band select's read data. The router reports free tracks on every one of
them.

Decap fill
----------

The rows are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` before
detailed routing, with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the gaps
that no decap fits. A first trial with the two decaps alone stopped on a gap
of ten sites. The 83,718 decaps cover 21.7% of the core, from 23.7% in the
centre north to 34.4% in the hub. None stands in a keep-out.

Memory clock leads
------------------

The tree stage and the routing stage trim a memory lead above 0.52 ns back
below it, so that the longer register wires at maximum RC keep it under
0.6 ns. The flow's clock report on the final layout gives leads of 0.419 to
0.526 ns at nominal RC.

Hand-off parasitics
-------------------

Read back with the hand-off SPEF, release 1.0 showed +0.013 ns of worst setup
slack at the slow corner against +0.096 ns in the sign-off. Timing the
hand-off netlist in OpenSTA with each SPEF and the same constraints put the
whole 0.083 ns on the parasitics. The place-and-route tool's database keeps
the platform's estimated via resistance (2.0 ohm for Via1 to Via4, a tenth of
the technology LEF's), and its extractor gives about 0.3 to 0.5 fF more
coupling capacitance a pin than the sign-off's extraction with the same rules.
The capacitance is the whole difference: with the kit's via resistance alone
the slack moved from +0.013 to +0.014 ns. Nets of the worst paths, slow
corner:

=============================== =========== =========== =========== ===========
Net                             C hand-off  C sign-off  R hand-off  R sign-off
                                (fF)        (fF)        (ohm)       (ohm)
=============================== =========== =========== =========== ===========
``core_trunk_south_net``        78.71       67.25       148.8       652.6
``core_trunk_middle_net``       59.31       49.86       123.4       520.4
``net13416`` (worst data path)  31.33       29.54       134.2       623.2
``g_lane[2].u_lane._06756_``    46.24       44.91       183.5       599.9
=============================== =========== =========== =========== ===========

The hand-off parasitics are now extracted by OpenROAD from the final DEF with
the kit's rules file. On the release 1.0 layout its SPEF equalled the
sign-off's apart from the header, and the read-back gave +0.0955 ns, as the
sign-off did. ``scripts/compare_parasitics.py`` compares two SPEFs net by net,
and it fails on a truncated file.

Whole sign-off
--------------

Two whole sign-off runs judged these layouts. The first (two-column stacks,
``build/signoff/r7full``) passed every check but the record, whose figures
still held release 1.0's. The second judged the final layout with ``--record``
(``build/signoff/r8full``) and wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.169e+06 wire_length_um=8.0961e+06 power_mw=83.614
             setup_slack_ns=0.53407 hold_slack_ns=0.002787 ...
    SIGNOFF PASS wobble_detector: 29 passed; not applicable: frozen, rebuilt,
                 levels, faults, record

The static drop rose from 0.15% to 0.97% of the supply with the thinner
stacks, against 3%. The hand-off read-back of this layout gives the sign-off's
slacks in both modes at both corners (+0.534 ns setup and +0.186 ns hold at
slow, +0.003 ns hold at fast).
