Three lanes: synthesis, floorplan and closure
=============================================

The four-lane design synthesized to 135,150 cells against the planned
105,000, so ``LANES`` went to 3 (*Wobble detector plan*, section Burst
schedule). This record covers the flow runs that took the three-lane design
from its first synthesis to a routed layout that meets timing. They ran on one
host at eight threads, and each of the last ones took about 11 minutes from
the floorplan to the GDS. The whole sign-off of the result is in the next run
record.

Synthesis
---------

``make synth`` at commit cda73cf. The flat netlist has 111,067 cells, 16,507
of them registers, and 2,539,477 um2 with the SRAMs. The count by unit comes
from the second synthesis run that keeps every unit, so its total is a little
higher.

================== ========= ========= ==========================================
Unit               Cells     Plan      Note
================== ========= ========= ==========================================
correlator_lane    25,628 x3 26,400 x3 corrected lane estimate of the plan
strip_writer       9,632     5,000
demodulator        5,898     6,000
strip_memory       3,445     5,000     pin registers and the four band selects
burst_sequencer    3,344     1,000     any lane may read any beamlet's mean
strip_fifo         3,312     1,000
pixel_tap          1,948     3,000
result_link        1,922     1,000
subpixel_fit       1,734     3,000
lane_crossbar      1,155     1,000     4:1 select of 64 bits for each lane
config_regs        1,130     2,000
others             944       1,500
total              111,399   109,000   plan: about 109,000 plus the crossbar
================== ========= ========= ==========================================

With every flop counted as its scan twin the cells take 1,928,500 um2, which
fixes the core at 2,694.24 x 1,659.42 um and the die at 2,754.72 x 1,719.90
um. Utilization is 62.5% after the scan swap and the tie cells, 65.2% after
placement and 66.6% after the clock trees.

Lane regions
------------

Left to itself, global placement split lanes 0 and 1 across the wall: each
took the bands above and below one macro column, and lane 2 took the centre
south (HPWL 7.03 m). Every net between the two halves of a lane would have to
pass round the wall's end, through the hub, because Metal2 and Metal4 cannot
cross a macro. The lanes were therefore guided into regions of their own
during global placement.

With rectangular regions of equal area (0.60 mm2) each lane came out at 73%
after placement, over the plan's 70%. Timing-driven placement adds about
0.044 mm2 of buffers to each lane's nets, because the kit's sign-off holds
every net to a fanout of eight. The regions now reach 60 um further under the
centre memories in the north and 130 um into both south bands, 0.654 mm2
each, and the wall stands where the south region equals a north one, 638.8 um
above the core's south edge.

========================= ============ ============ ============
Region density            lane_0       lane_1       lane_2
========================= ============ ============ ============
Rectangles, 0.60 mm2      0.731        0.725        0.729
L shapes, 0.654 mm2       0.669        0.665        0.675
========================= ============ ============ ============

Routing
-------

The first routing of the guided layout failed in global routing (GRT-0116):
the first routes overflowed by 68,596 tracks. The congestion report put most
of the residue at the two ends of the hub, where the nets of the tap, the
FIFO, the crossbar inputs and the lane 2 corners met. Only the registers of
the hub's units had been fenced, since the other cells of a flattened unit had
no name to fence them by, so their logic stood outside the hub, against the
lane regions. The units of the hub, the lanes, the crossbar and the band
selects are now kept whole in synthesis and written flat with each cell named
by its unit (commit cda73cf).

That alone left 59,519 tracks at the first routes and a failure at 2,661. The
crossbar then took 512 wires from the four bands. Since the two memories of a
band are never read in the same cycle, a band select at each group's
wall-side memory halves them to 256 (commit b58bbbf). The next run routed with
0 router violations, but 936 tracks remained over the global router's
adjusted capacity. Most of it lay at the bus pins, where each port buffer,
which cannot stand beside its pin on the wall, had been placed above or below
the wall, so that each bus wire ran up to 200 um along the die edge.

========================================= ================== =================
Run                                       First routes       End of global
                                                             routing
========================================= ================== =================
Guided lanes, hub registers fenced        68,596 tracks      failed
Hub units whole                           59,519 tracks      2,661, failed
Band selects, clock muxes at their pins   about 1,400        936, routed
Bus port buffers beside the bus stages    -                  53, routed
Full reroute after repair, final flow     -                  28, routed
========================================= ================== =================

In the final flow every bus port buffer stands beside its stage register, so
each bus wire runs straight over its wall on Metal5. Global routing ends 28
tracks over the adjusted capacity on 26 gcell edges, which the router reports
as all having free tracks, and no edge short of tracks. Of these, 17 lie in
the corner between strip 6, the hub and lane 2's west reach. The detailed
router ends with 0 violations and 0 antenna faults.

Clock trees
-----------

The first clock trees read a core insertion of 2.87 to 2.98 ns by branch,
near the 3.0 ns limit. The south lane's region kept the core and lens clock
muxes out of the centre of the south edge, and the placer had put each about
700 um from its pin, so the clock ran that far out and back before the trunk.
The muxes are now fixed beside their pins before global placement.

The pixel tree is padded until its mean insertion reaches the low end of its
window. In the four-lane flow the padding aimed at the window's middle,
overshot by up to one delay cell and then gained up to 0.07 ns in the later
repairs, so the clock-tree stage read 2.804 ns against 2.8 (the flow item
``flow_clock_cts_pix_insertion``). The routing stage pads it again on the
global routes, and the extracted wires of this floorplan read 0.015 ns below
them.

============================= ============ ============ ==============
Figure                        Target       Clock tree   Routed
============================= ============ ============ ==============
core_clk latest insertion     3.0 ns       2.432 ns     2.476 ns
core_clk skew                 0.6 ns       0.279 ns     0.414 ns
Core flops gated              85%          91.5%        91.5%
pix_clk mean insertion        2.7 +/- 0.1  2.636 ns     2.668 ns
pix_clk skew                  0.5 ns       0.044 ns     0.066 ns
SRAM clock leads              0.4 to 0.6   0.454 to     0.433 to
                                           0.564 ns     0.583 ns
============================= ============ ============ ==============

By region on the routed layout (slow corner, ns):

=============================== ====== ===== ===== ===== =====
Region                          Flops  Min   Mean  Max   Skew
=============================== ====== ===== ===== ===== =====
lane 0 gate                     3,037  2.062 2.095 2.136 0.074
lane 1 gate                     3,037  2.121 2.151 2.174 0.053
lane 2 gate                     3,037  2.148 2.183 2.228 0.081
fit gate                        1,032  2.156 2.196 2.476 0.320
memory gate                     3,601  2.368 2.411 2.473 0.104
core_clk ungated                1,276  2.126 2.172 2.264 0.137
pix_clk                         1,443  2.635 2.668 2.701 0.066
lens_clk                        44     2.247 2.250 2.252 0.005
=============================== ====== ===== ===== ===== =====

The five gate enables meet setup and hold at their gates with no exception, by
``report_checks`` on the extracted routed layout:

============== ============ ============ ============
Gate           Setup, slow  Hold, fast   Hold, slow
============== ============ ============ ============
lane 0         +4.312 ns    +0.656 ns    +1.609 ns
lane 1         +4.307 ns    +0.657 ns    +1.614 ns
lane 2         +3.951 ns    +0.804 ns    +1.939 ns
fit            +4.053 ns    +0.757 ns    +1.888 ns
memory         +3.180 ns    +1.019 ns    +2.606 ns
============== ============ ============ ============

Timing
------

On the extracted wires of the routing stage, hold missed by 0.115 ns at the
slow corner and 0.072 ns at the fast one, on scan links into the pin
registers of strip 4, whose clock comes late for the memory's lead. The
repair on the global routes had kept 0.1 ns in hand. A hold repair on the
extracted routed layout (``flow/eco.tcl``) now unroutes the nets of the cells
it adds or resizes and routes them again. It also repairs slew and
capacitance on the extracted wires, which the first whole sign-off of this
layout found over the kit's limits (next run record). A first attempt lifted the
test controls' case analysis in the routing stage's repair as well. That
repair put 2,056 buffers behind tie cells, the memory leads then had to be
padded, and the memory region's mean insertion rose from 2.41 to 2.86 ns with
a core skew of 0.875 ns, so the lifted repair stays in the last stage alone.

The crossbar read from the farthest memory meets the clock with 1.406 ns to
spare, from strip 0's output register to the crossbar register of lane 1, and
the path from the crossbar register into a lane with 2.774 ns. The plan
estimated about 2.2 ns for the first, and the reason for the difference was
not looked into.

Not done in these runs: no run swept a setting, and the global router's 28
tracks over its adjusted capacity are recorded here, not removed.
