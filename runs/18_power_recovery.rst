Power recovery: entry clock gates
=================================

Release 2.1 drew 88.64 mW on the workload run in the sign-off's power check.
Most of it was in flops that take every edge of their region's clock while
they load one table entry at a time. The power recovery puts 190 entry clock
gates on those tables (plan, section Power recovery). This record gives the
first routed trial of the gated RTL, judged by the sign-off's power check
before any closure work, and the clock tree work that followed.

First routed trial
------------------

The gated RTL was merged from the unit commits and laid out by the flow as it
stood, with the regional gates found by their taps and every other gate hung in
its region's tree. Synthesis gave 106,609 cells against release 2.1's 113,172 (the sign-off's
count), since the hold multiplexers of the gated registers went. Each trial was judged
with ``signoff run signoff/wobble_detector.toml --only power`` and an output
folder of its own (``build/signoff/power_trial1`` and ``power_trial2``).

=============================== ============ ============ ============
Class (mW, typical corner)      Release 2.1  Trial 1      Trial 2
=============================== ============ ============ ============
Sequential                      52.97        33.27        33.23
Clock network                   21.58        16.40        15.38
Combinational                   13.47        12.76        12.72
SRAM                            0.61         0.61         0.61
Leakage                         0.08         0.08         0.08
Total (``power_mw``)            88.64        63.04        61.94
=============================== ============ ============ ============

Trial 1 met the goal of 75.0 mW at once, so no further RTL work was needed
for power. Its layout had a broken reset tree (below), and trial 2 is the same
RTL with that fixed. Flop power by unit, from the check's instance report
(``power/instances.tsv``), summed over each unit's registers:

=================== ====== ============ ======== ====================================================
Unit                Flops  Release 2.1  Trial 2  Gated
=================== ====== ============ ======== ====================================================
``strip_writer``    2,267  12.36        3.87     Means, sums, strip state, buffer, word stage, queues
Three lanes         9,108  16.10        16.09    None (regional gates only)
``strip_memory``    1,120  5.52         1.09     Address, write and read data of each memory
``burst_sequencer`` 461    3.22         3.22     None
``result_link``     446    3.03         0.37     Result queue, packet words, read-back
``strip_fifo``      656    2.44         1.08     Eight entries
``pixel_tap``       509    2.43         2.07     Word and entry fields
``bus_stage``       288    2.32         2.31     None (loads every pixel edge)
``config_regs``     267    2.02         0.43     Queues and event counters
``lane_crossbar``   222    1.27         0.40     Word data and mean of each lane
``demodulator``     844    1.20         1.20     None
=================== ====== ============ ======== ====================================================

The 195 clock gates themselves draw 0.49 mW. What stayed on the clocks, and
why, is listed in the plan (section Power recovery, Entry gates): flags with
several load and clear conditions, the bus stages, the port registers, the
sequencer's read addresses and the lanes.

The reset tree
--------------

Trial 1's routed layout ended 2.12 ns short at a recovery check of the state
memory's read register. Its reset pin was reached through a chain of 40 slew
buffers. Each entry gate's enable takes the inverted domain reset, so
synthesis now drove the reset pins through an inverter, and the flow's search
for the reset nets stopped at the net ahead of it. That net, with 100 loads,
got a tree, and the inverted net behind it, with 15,120 reset pins, got none,
so the repairs strung buffers along it. The placement stage now also builds a
tree behind such an inverter (3,207 reset tree nets, against 266 in trial 1),
and trial 2 closed with +0.074 ns of setup and +0.072 ns of hold.

Clock tree
----------

The entry gates first hung on the leaves of their region's tree beside the
plain registers, as any register does. Their registers then came through the
gate and the gate's own tree, 0.4 to 1.1 ns after the plain registers of the
same leaves. On trial 2's routed layout the clock report read:

========================= ============= ========= ======================
Figure                    Trial 2, tree Target    Release layout, routed
========================= ============= ========= ======================
``core_clk`` latest       3.178 ns      3.0 ns    2.984 ns
``core_clk`` skew         1.305 ns      0.6 ns    0.440 ns
``pix_clk`` skew          0.973 ns      0.5 ns    0.152 ns
========================= ============= ========= ======================

Trial 2's figures are those of its clock tree stage (``make clock-report``),
and the release layout's those of the routed layout at nominal RC. Each step below was judged on the clock tree stage's own
report (``build/flow/cts/cts.log``) and the clock report of the routed layout.

1. Entry trees of their own (trials 3 to 6). The gates of each region root
   hang on a buffer beside the root's driver, and that tree is balanced
   against the plain registers at its root. This alone left the memory
   region's gate groups 2.53 to 7.08 ns in a first try, because the balancing
   loop wrote over the regional gate list. Once fixed, the groups still spread
   over 0.5 ns: the placer leaves clock nets out of its wire lengths, so some
   gates stood next to their enable logic, up to 700 um from their registers,
   and came 1.1 ns late. Each gate is now placed at the centre of its
   registers before the trees are built, and joins their fence. Gates whose
   registers still come 0.15 ns early are delayed at their clock pin. The
   routed layout of trial 6 met the skew (0.537 ns) and missed the insertion
   (3.017 ns).
2. Wide upper-layer wires for the entry trees (trial 7), 39 nets down to the
   nets that feed the gates: the memory region's entry registers came 0.04 ns
   sooner, and the routed insertion read 3.043 ns.
3. Lifting a late gate within its entry tree (trials 8 and 11). A gate whose
   registers come more than 0.1 ns late moves to a net of the same phase
   higher up, driven by a cell of drive 4 or more and with room for one more
   load. A first version of this hung gates on the regional gate's own output,
   whose weak cell then slowed the whole memory region by up to 2 ns, so that
   net is excluded. With drive 8 or more required no net qualified; with drive
   4 three gates moved, and the latest gate group came 0.08 ns sooner.
4. Trees of the gates' own, built by the flow (trials 9 and 10): clusters of at
   most 8 registers on leaf buffers, with one strong buffer after the gate.
   Gate groups came within 0.19 ns of each other, but single registers of the
   largest groups lagged their group by up to 0.4 ns, the skew read 0.685 ns at
   the clock tree stage and three memory leads went over 0.6 ns, so this was
   set aside.

The release layout carries steps 1 to 3. At its clock tree stage the report
reads ``core_clk`` from 2.538 to 2.863 ns (skew 0.325 ns), and on the routed
layout from 2.544 to 2.984 ns, every clock target met.

Memory clock leads
------------------

The pin registers behind their gates came 0.3 to 0.5 ns later than before, so
the tree stage trims each memory's own clock by four or five delay cells,
from 0.87 to 1.15 ns down to 0.50 to 0.59 ns. On the global routes and the
extracted wires the leads then moved by up to 0.07 ns, and trial 7's extracted
wires read strip memory 3 at 0.685 ns. The last repair round now trims, on the
extracted wires, any lead over 0.6 ns by one delay cell where that leaves it at
0.45 ns or more. In trial 11 it trimmed five leads (0.604 to 0.699 ns) and in
the release layout one (strip memory 7, 0.635 ns), and every lead of the routed layout lies between 0.525 and 0.595 ns at
nominal RC.

At the clock tree stage the tree stage trims once more after its hold repair.
Its own reading of the leads there is 0.02 to 0.07 ns shorter than the stage's
clock report reads from the saved database (strip memory 5: 0.603 against 0.634
ns), so it trimmed only strip memory 5; re-estimating the held clock nets first
did not change that. The cause was not found. Strip memories 0, 1, 3 and 4
read 0.621 to 0.671 ns in the stage's report and stay in ``signoff/pending``;
release 2.1's row for strip memory 2 went.

Global routing
--------------

Every layout of the gated design, trial 2 on, routed globally with no
overflow. Release 2.1's 9 tracks over the adjusted capacity lay in the west die
margin at the ends of the bus band, where nets from the ``fe_`` pins run round
the wall to crowded rows. The gated design has about 6,600 fewer synthesized
cells, nearly all hold multiplexers of the writer and memory rows, and the placement reports the
south-west region's density at 0.539 against release 2.1's 0.607, so the rows
beside the margin take those nets. This is the third attempt at that overflow,
after boxes of half density and more router rounds in release 2.0. Its cause,
the fill of the rows beside the margin, was met by the lower cell count rather
than by a change made for it.

Enable timing
-------------

``make gate-enables`` times the enable pin of each of the 190 entry gates on
the hand-off views of the release layout: the worst setup slack is +0.057 ns
(slow corner, maximum RC, the crossbar word gate of lane 1) and the worst hold
slack +0.291 ns (fast corner, a strip state gate of the writer). The check was
run once on a copy of the views whose core clock period was cut to 3.0 ns,
where it reported 179 entry gates without a met enable and exited 1.

Not done
--------

The sequencer's read addresses and the lanes' row and correlation registers
were not gated; the target was met without them. The CTS-built trees of the
largest gate groups still take up to 0.7 ns, which a flow-built tree (step 4)
could cut once its lagging registers are understood.
