Release 1.1
===========

Release 1.1 is commit f266b9a (tag ``release-1.1``). Its layout differs from
release 1.0 by the work of run record "Spare cells, decap fill and routing
room". The RTL, the outline and the pin positions are unchanged.

The release checkout was cloned at commit bc1ebe6, whose flow inputs equal the
release commit's, and built with ``make final handoff THREADS=8``. It was then
moved to commit f87250b, where ``make final handoff`` found every stage up to
date, and judged there with::

    signoff run signoff/wobble_detector.toml --release -j 6 --out build/signoff/release

The run took 70 minutes at ``-j 6`` and judged every check, the lock and the
record against ``runs/signoff.csv`` included, with nothing open. Excerpt of the
report::

    PASS  lock, design, size, structure, bench, coverage, crossings, equiv,
          antenna, placement, grid, parasitics, electrical, slack, corners,
          macros, exceptions, clocks, constrained, sdc, power, lvs, drc,
          gatesim, routing, mutants, ir, rtl, goals, record
    PASS  drc   note: the kit's extra rules were not run: this is a release of
                over 10,000 cells
                note: density was not checked
    PASS  mutants  all: 27 of 30 caught (4 others proved equivalent, 1 set aside)
                   control: 19 of 20 caught (2 others proved equivalent)
    PASS  record       18 of 18 items passed
    figures: bench_pass_cycles=1408 bench_round_gap_cycles=0 bench_loop_cycles=1514
             synth_cells=1.1106e+05 cell_area_um2=2.169e+06 power_mw=83.614
             wire_length_um=8.0961e+06 setup_slack_ns=0.53407 hold_slack_ns=0.002787
    SIGNOFF PASS wobble_detector: 30 passed; not applicable: frozen, rebuilt,
                 levels, faults

The release commit f266b9a differs from f87250b only in the floorplan check
script, which neither the flow nor the sign-off reads. The CI run on f87250b
stopped there, because the check took the 308 spare registers for flops
missing from the scan chains. It now counts them apart and still requires
every other flop to be a scan flop.

Rebuilt layout
--------------

Five builds at eight threads gave the same SHA-256 sums: the flow run whose
layout the ``--record`` sign-off judged, a clean checkout of commit 415c6fc,
the release checkout, and the CI runs of ``.ci/run`` on clean checkouts of
f87250b and of the release commit f266b9a, each with an empty home folder. The
CI run on the release commit passed all eight steps in 34 minutes.

=============== ================================================================
File            SHA-256
=============== ================================================================
Routed database 051d68353127d34a51cc65eaa703039866c87e2e3c869379f0311f84eb7ea5fe
DEF             35c87483f671d57104d861b9065a608eaf0fc0c479816affa5f096a70612707a
Netlist         80705efaae167bc90000683f22ce1f0ed14d77a68d05897d706f6c28cf26ed84
GDS             48d9e10536ab5ffba47fdb5e2b4ded31f13c68415212259f183535effdaed276
=============== ================================================================

Hand-off views
--------------

``make check-views`` in the release checkout read the views back and passed.
The netlist with supplies now keeps the 83,718 decap cells, whose devices a
chip's LVS sees, and the check takes them off its instance count. The timer's
read-back of the hand-off netlist with the hand-off parasitics gives the
sign-off's slacks::

    readback: slow corner, func mode, worst setup slack 0.534 ns, hold slack 0.186 ns
    readback: fast corner, func mode, worst setup slack 2.714 ns, hold slack 0.003 ns
    readback: slow corner, shift mode, worst setup slack 3.355 ns, hold slack 0.146 ns
    readback: fast corner, shift mode, worst setup slack 4.962 ns, hold slack 0.003 ns

The read-back fails below ``READBACK_LIMIT`` (0 ns by default). Run with a
limit of 1.0 ns it stopped at the slow corner, as it must::

    readback: worst slack below 1.000 ns at the slow corner in func mode

``make check-spares`` passed in the release checkout, and ``make
clock-document`` there wrote *Wobble detector clock report* unchanged from the
committed copy.

Worst paths
-----------

Worst setup, functional mode, slow corner, +0.534 ns. The path runs from
``g_lane[2].u_lane.correlation[275]`` to
``g_lane[2].u_lane.u_peak_search.group_value[1][7]`` through the peak search's
magnitude compare, a ripple of 22 ``a221oi`` stages of 0.09 to 0.20 ns each
(3.3 ns in all). Largest steps::

     2  12.74  0.107  0.379  2.559 ^ g_lane[2].u_lane.correlation[275]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     6  56.98  0.190  0.275  2.833 ^ fanout25264/X (sg13g2_buf_2)
     1   5.42  0.206  0.199  3.428 ^ g_lane[2].u_lane._23652_/Y (sg13g2_a221oi_1)
     5  31.67  0.209  0.264  6.898 ^ g_lane[2].u_lane._32225_/X (sg13g2_or2_1)
     6  21.80  0.166  0.222  7.120 v g_lane[2].u_lane._32228_/Y (sg13g2_inv_1)
                              7.482   data arrival time,  8.016 required

Next to try: build the compare as a tree of four-bit groups, or upsize the
ripple's cells on the routed database.

Worst setup, shift mode, slow corner, +3.355 ns. It is the bound of 6.0 ns
from ``core_rst_n`` to the first stage of the core reset synchronizer, through
twelve repair buffers along the wire from the south pin (arrival 2.33 ns). Next
to try: place the synchronizer's first stages beside the pin.

Worst hold, both modes, fast corner, +0.003 ns. The path runs from
``u_burst_sequencer.select_reference[2]`` straight into
``u_lane_crossbar.word_is_reference[2]``. The launch register is on the
ungated core branch (clock at 0.829 ns) and the capture register behind the
memory region's gate (1.115 ns)::

     2  45.86  0.103  0.189  1.017 v u_burst_sequencer.select_reference[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                    0.104  0.007  1.024 v u_lane_crossbar.word_is_reference[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                  1.022   data required time (hold 0.111, uncertainty 0.050)

The flow's hold repair judged it on the place-and-route tool's extraction at
+0.052 ns. Next to try: repair hold on the routed layout against the sign-off's
extraction with a margin of 0.03 ns, or bring the memory region's insertion
(2.376 ns mean) closer to the ungated branch (2.112 ns).

Reset trees
-----------

The core reset reaches its latest pin 3.23 ns after the synchronizer through
13 cells, against 4.55 ns through 30 at release 1.0. The worst recovery slack is
+2.030 ns (slow corner, ``u_demodulator.result_defocus[2]``) and the worst
removal slack +0.356 ns (fast corner, lens reset).

Worst slack by mode and corner from the release run (ns):

====== ============ ======= =======
Mode   Corner       Setup   Hold
====== ============ ======= =======
func   slow         +0.534  +0.186
func   typical      +2.180  +0.101
func   fast         +2.698  +0.003
shift  slow         +3.355  +0.146
shift  typical      +4.385  +0.091
shift  fast         +4.962  +0.003
====== ============ ======= =======

Static IR drop, fed at the crossings of TopMetal2 straps every 200 um with the
TopMetal1 pins: 11.1 mV (0.92%) on VDD and 11.6 mV (0.97%) on VSS, against
3%. Power 83.61 mW.

Not checked
-----------

The sign-off left out the kit's extra DRC rules and the density check, as a
release of over 10,000 cells does, and it treats the SRAMs as black boxes in
DRC and LVS. The drop is static. The final global route still ends 8 tracks
over the router's adjusted capacity (run record "Spare cells, decap fill and
routing room").

