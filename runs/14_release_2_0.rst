Release 2.0, the 175 MHz grade
==============================

Release 2.0 runs ``core_clk`` at 5.714 ns (175 MHz) with a setup uncertainty
of 0.171 ns, on the outline, pins and memory places of release 1.1. Everything
else in the specification is unchanged. Its layout is made by the whole flow
from synthesis; release 1.2, the 155 MHz part made in metal, stays buildable
with ``make release-1.2``.

First placement at 5.714 ns
---------------------------

The RTL of release 1.2 (commit 1e95505) was synthesized and placed at the new
period with the constraints of commit 6d3ba84, before any other change. The
placement stage's report (ideal clocks, slow corner, 5% late derate) had 647
failing endpoints, in these classes:

============================================ ========== ========= =============================================== ================================
Class (start to end)                         Worst (ns) Endpoints Cause and fix                                   After the fix
============================================ ========== ========= =============================================== ================================
``strip_writer.queue_head`` to a strip       -0.658     6         Small drivers on long wires that synthesis      +0.165 ns
memory's ``pin_data``                                             had timed as met. Synthesis now derates late
                                                                  delays by 10% (5% above the sign-off) at high
                                                                  effort (commit 9f7fd72).
Demodulator ``item_shift`` to                -0.505     11        A 16 x 16 product in one stage. Split into four +0.223 ns
``partial_low``                                                   16 x 4 digit products added in the next stage
                                                                  (commit fc1d6be).
Demodulator ``weight`` to ``weighted_low``   -0.319     11        The same, for the weight product (fc1d6be).     +0.464 ns
State memory reads                           -0.245     64        The read budget: 5.15 to 5.30 ns from A_CLK.    +0.170 ns
                                                                  Planned clock leads of 0.45 to 0.6 ns.
Strip memory reads                           -0.241     512       As above.                                       +0.136 ns
Calibration memory reads                     -0.234     32        As above.                                       +0.199 ns
Demodulator stage to ``state_write_data``    -0.192     1         The single adder stage after the products;      +1.084 ns
                                                                  fixed with the digit split (fc1d6be).
Lane ``even_product``                        -0.122     5         Multiplier placement across the lane; met with  +0.076 ns
                                                                  the synthesis margin and the clock tree's
                                                                  repair.
Lane ``odd_product``                         -0.044     5         As above.                                       +0.125 ns
============================================ ========== ========= =============================================== ================================

The slack after the fix is the worst of the class on the release layout's
hand-off views at the slow corner and maximum RC, from ``make class-slacks``
(the memory reads there are routed, with the clock leads in place). The peak
search's compare, the worst path of release 1.1 (+0.534 ns at 6.451 ns), did
not fail at the first placement and needed no change; it has +0.238 ns on the
release layout. Why synthesis built it faster at this grade was not looked
into. A lane's accumulate (``product_first`` to
``correlation``) did not fail at placement either, but missed by 0.003 ns in the
sign-off of a later layout: the select of the accumulator or zero for 400
adder inputs led the carry chain through a buffer tree of 1.1 ns. Each
accumulator now loads zero as a round's first operands are registered
(commit 8c28c30), and the class has +0.219 ns.

Those first-placement figures come from the placement report of that run,
whose build folder was not kept. ``make path-classes`` now writes the same
grouping for any placed design.

RTL changes
-----------

============================== ================================================ ========================================
Change                         Path that called for it                          Report
============================== ================================================ ========================================
Demodulator products in 4-bit  ``item_shift`` to ``partial_low`` -0.505 ns,     placement report, first 5.714 ns run
digits (fc1d6be)               ``weight`` to ``weighted_low`` -0.319 ns
Lane accumulator cleared at    ``g_lane[2].u_lane.product_first`` to            sign-off slack check, func, slow, of the
its input (8c28c30)            ``correlation[249]`` -0.003 ns                   third 5.714 ns layout
============================== ================================================ ========================================

Neither change moves a cycle: the locked testbench gives a pass of 1,408 and a
loop of 1,516 cycles, as it does with the RTL of release 1.2 at 5.714 ns. The
loop was 1,514 cycles at 6.451 ns; the two extra cycles come from the period,
since the lens and pixel clocks keep their periods and their crossings land on
other core cycles. The model is unchanged. The lane window proof follows the
accumulator change: its miter keeps its own first-product flag and proves the
accumulators zero with it.

Layout changes
--------------

- Crossing bounds follow the periods: the faster clock's period less its setup
  uncertainty, 5.543 ns for every crossing, the core reset and the static scan
  pins in functional mode, 9.7 ns for the pixel reset and 19.4 ns for the lens
  reset and every reset in shift mode (commit 6d3ba84). Synthesis applies the
  FIFO bounds by the names that the kept ``strip_fifo`` module gives its words
  and pointer stages.
- The core reset synchronizer's 16 stages stand in two rows beside the
  ``core_rst_n`` pin. In shift mode the pin reaches them through four buffers
  in 0.94 ns (slow corner, hand-off views), against twelve repair buffers and
  2.33 ns at release 1.1.
- Boxes of 50% density round the inner ends of the memory walls, and 150
  rounds for the global router (commit 8074e36).
- A third repair round on the routed layout, in shift mode, on the sign-off
  style extraction of the first round; the last round repairs hold on the
  second round's extraction at both corners (commit 81ea038).
- Every port is placed on its release 1.1 shape from ``flow/pins.txt`` (commit
  e2b0b7d). The whole flow had placed the pins by side with the pin placer,
  which followed the new netlist; ``make check-views`` on a clean build found
  ``res_data`` at 971.88 to 984.90 um against 842.52 to 962.64 um, and ten more
  ports moved.
- The memory lead trimming no longer delays a gate's registers after a trim
  (commit c980be6). With the pins in place, it alternated between the two for
  five rounds, delayed the memory and fit gates' registers by 0.5 ns, and the
  routed layout's core skew read 0.818 ns against 0.6 ns.

Memory clock leads
------------------

At 5.714 ns a read has ``5.714 - 5.57 - 0.30 - 0.171 = -0.33`` ns at zero skew
(clock to data out with the derate, the pin register's setup, the
uncertainty), so each memory is clocked 0.45 to 0.6 ns ahead of its pin
registers (*Wobble detector plan*, section Budgets). The low end leaves about
0.1 ns of read slack after the register's wire; the high end is the core skew
target, since the memories are the earliest core sinks and their pin registers
among the latest. The flow aims inside at 0.48 to 0.59 ns.

Release 1.2 rebuilt
-------------------

``make release-1.2`` extracted commit 1e95505 into ``build/release_1_2/tree``
and ran its own ``make final`` there at eight threads, which rebuilt release
1.1 from commit f266b9a and made the change in metal. It took under 20
minutes, and all four files equalled release 1.2's record::

    release-1.2: 44d8c738d2515bb299e565f994f25be03b4fc54056de25353b3b19d2f0727971 .../metal/final/wobble_detector.odb
    release-1.2: 0207352192b475916bfcf266cca4eec4e02dc5dbfcd4d5b7e83f76b814b45bd5 .../metal/final/wobble_detector.def
    release-1.2: 0ae6111920d73f0980078faec8859cb5faf9521e0a7bd7f5d2968d69e6b7bd85 .../metal/final/wobble_detector.v
    release-1.2: 992a8532fa2a85a9b8bc7fb24299ae6271dc9e4fa83327774ae59c156209464b .../metal/final/wobble_detector.gds
    release-1.2: rebuilt in build/release_1_2/tree/build/metal/final, equal to the release

``make pin-positions`` then wrote ``flow/pins.txt`` from that routed
database; the file equals the one written from the rebuilt release 1.1
floorplan.

Global routing
--------------

The last global route of the release layout ends 9 tracks over the router's
adjusted capacity on 9 gcell edges, all on Metal2, none short of its real
tracks. The congestion report places all of them in the die margin west of
strip memories 4 and 6 (x 0 to 31.5 um), at the lower and upper ends of the
bus band (y 617 to 724 um), where nets from the ``fe_`` pins at the band's
ends run round the wall to the rows north and south of it. The first 5.714 ns routes ended 15 and 16 over;
boxes of half density at the walls' inner ends and 150 router rounds brought
it to between 7 and 11 in the runs since. Detailed routing ended with no
violation and no antenna fault. The target of no overflow is not met.

Worst paths
-----------

From the release run's timing reports (``build/signoff/rel20/timing``), with
the clock tree lines left out.

Worst setup, functional mode, slow corner, +0.076 ns: a lane's multiplier, from
the even pixel register to one bit of an even product, through 17 cells from
2.60 to 5.57 ns::

    Startpoint: g_lane[2].u_lane.even_pixel[2]$_DFFE_PN0P_
    Endpoint: g_lane[2].u_lane.even_product[2][16]$_DFF_PN0_
       4   26.7861    0.1114    0.4360    2.6016 v g_lane[2].u_lane.even_pixel[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
       7   37.7905    0.1143    0.1949    3.7038 v fanout32559/X (sg13g2_buf_2)
       3   21.8480    0.3113    0.3254    4.5467 ^ g_lane[2].u_lane._35655_/Y (sg13g2_nor2b_1)
       2   13.2566    0.2229    0.3016    5.1931 ^ g_lane[2].u_lane._44098_/X (sg13g2_xor2_1)
       2    9.5913    0.1124    0.1064    5.5672 v g_lane[2].u_lane._44326_/Y (sg13g2_nor2_1)

Worst setup, shift mode, slow corner, +8.761 ns, from ``u_lens_port.lens_focus[17]``
to its output port, on a 20 ns ``scan_clk``. Worst hold in shift mode, fast
corner, +0.067 ns, is the same memory write path as in functional mode.

Worst hold, functional mode, fast corner, +0.067 ns: a strip memory's write data,
from its pin register through one hold delay cell to the memory's data pin,
which the memory's own early clock makes the tightest hold in the block::

    Startpoint: u_strip_memory.g_ram[4].pin_data[35]$_DFFE_PP0P_
    Endpoint: u_strip_memory.g_ram[4].u_ram.u_macro
       3   16.1344    0.0542    0.1474    1.0046 ^ u_strip_memory.g_ram[4].pin_data[35]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       2   15.9853    0.0477    0.1127    1.1172 ^ hold38115/X (sg13g2_dlygate4sd1_1)
                      0.0637    0.0014    1.1187 ^ u_strip_memory.g_ram[4].u_ram.u_macro/A_DIN[35] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                0.3677    1.0514   library hold time
                                          0.0673   slack (MET)

The release run's slack by mode and corner (ns):

====== ============ ======= =======
Mode   Corner       Setup   Hold
====== ============ ======= =======
func   slow         +0.076  +0.106
func   typical      +1.656  +0.087
func   fast         +2.077  +0.067
shift  slow         +8.761  +0.106
shift  typical      +9.451  +0.087
shift  fast         +9.836  +0.067
====== ============ ======= =======

Memory reads
------------

``make memory-reads`` times each memory's read on the hand-off views at the
slow corner and maximum RC. The worst of each kind:

=============== ==================================== ============ ================
Kind            Memory                               Worst slack  Lead (nominal RC)
=============== ==================================== ============ ================
256 x 64        ``u_strip_memory.g_ram[5]``          +0.136 ns    0.517 ns
64 x 64         ``u_demodulator.u_state_ram``        +0.170 ns    0.565 ns
=============== ==================================== ============ ================

The eight strip memories read with +0.136 to +0.226 ns and the calibration
memory with +0.199 ns. Excerpt of the worst, with the clock tree's inner
lines left out (the launch clock is late and derated, the capture clock
early)::

    Startpoint: u_strip_memory.g_ram[5].u_ram.u_macro
    Endpoint: u_strip_memory.g_ram[5].output_data[12]$_DFF_PP0_
       0.202    0.873 ^ u_memory_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.228    1.101 ^ memory_root_86715/X (sg13g2_buf_8)
       0.001    1.661 ^ u_strip_memory.g_ram[5].u_ram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
       5.470    7.131 ^ u_strip_memory.g_ram[5].u_ram.u_macro/A_DOUT[12] (RM_IHPSG13_1P_256x64_c2_bm_bist)
       0.001    7.131 ^ u_strip_memory.g_ram[5].output_data[12]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
       0.183    6.487 ^ u_memory_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.001    7.663 ^ u_strip_memory.g_ram[5].output_data[12]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.171    7.492   clock uncertainty
      -0.326    7.267   library setup time
                0.136   slack (MET)

Allowed period
--------------

The released layout's worst setup path has +0.076 ns at 5.714 ns, so its
slowest path would allow a period of 5.638 ns (177.4 MHz) with the same
uncertainty. A further grade is limited first by the lanes' multipliers
(``even_pixel`` and ``odd_pixel`` to the products, +0.076 and +0.125 ns), which
take one cycle for a 9 x 9-bit signed product, and then by the memory reads (+0.136 ns):
clock to data out is 5.15 to 5.30 ns, and the lead that makes up for it is
capped near 0.6 ns by the core skew target. A faster part needs a pipelined
product and a read that lands in a register with less setup, or a
memory with a shorter access.

Release run
-----------

A clean clone of commit 516c1da was built with ``make final handoff
THREADS=8``. ``make check-views``, ``make check-spares``, ``make
clock-document``, ``make memory-reads`` and ``make class-slacks`` passed there.
The sign-off record was renewed in a run of its own on that build, since a
release run compares with the record and may not write it::

    signoff run signoff/wobble_detector.toml --record \
        --only bench,size,placement,exceptions,slack,power,routing,constrained -j 7

and its ``runs/signoff.csv`` and the new clock report were committed as
0c29fce. The clone was moved to that commit, where ``make final handoff`` found
every stage up to date, and judged with::

    signoff run signoff/wobble_detector.toml --release -j 8 --out build/signoff/rel20

The run took 29 minutes at ``-j 8`` and judged every check. Excerpt of the
report::

    PASS  lock, design, size, bench, structure, placement, antenna, crossings,
          grid, coverage, equiv, parasitics, electrical, corners, slack,
          macros, power, exceptions, constrained, clocks, sdc, lvs, routing,
          gatesim, drc, ir, rtl, goals, record
    PASS  coverage  lines 99.866 % (1491 of 1493), branches 99.291 % (560 of 564)
    FAIL  mutants   fail all: 83.333 % (at least 85), 25 of 30 caught
                    (4 others proved equivalent)
                    survivors 0, 19, 20, 31, 32 (all), 103 (control)
          mutants control pass 95 % (at least 70), 19 of 20 caught
    PASS  ir        drop/VDD 0.80242 % (at most 3), 9.63 mV
                    drop/VSS 0.91317 % (at most 3), 11 mV
    PASS  drc       ran 590 KLayout rules (extra rules and density not run,
                    SRAMs black boxes)
    PASS  rtl       note: not a full proof: 1509 of 52790 compare points rest
                    on 20000 random cycles
    figures: bench_pass_cycles=1408 bench_round_gap_cycles=0 bench_loop_cycles=1516
             synth_cells=1.1317e+05 cell_area_um2=2.1687e+06 wire_length_um=8.1458e+06
             power_mw=88.638 period_ns=5.714 setup_slack_ns=0.075811
             hold_slack_ns=0.067302 timed_endpoints=84876
    SIGNOFF FAIL wobble_detector (not signed off): 29 passed; failed: mutants;
                 not applicable: frozen, rebuilt, levels, faults

A release run allows no open row, so the mutants check's row in
``signoff/pending`` does not keep it open there, and the verdict is ``SIGNOFF
FAIL``. Release 2.0 is not signed off. The survivors differ from those of the
earlier runs of the same check (0, 20, 31, 32 and 34): in this run the
sign-off's analysis proved 34 equivalent and did not set 19 aside in time.

The tag ``release-2.0`` names a later commit than 0c29fce. What it adds is
this record, the README, the integration notes, the plan's grade table, the
run table and pictures, the reason text of the mutants row in
``signoff/pending`` (its key is unchanged), the tools' notes, a shared script
for the two view reports and a shared library for the two proof scripts with
their make rules. No layout stage reads any of them, and the sign-off reads
only the pending list. Both proofs and their break settings were run again
after the library change.

Hand-off views
--------------

The timer's read-back of the hand-off netlist with the hand-off parasitics
(``make check-views``)::

    readback: slow corner, func mode, worst setup slack 0.076 ns, hold slack 0.106 ns
    readback: fast corner, func mode, worst setup slack 2.070 ns, hold slack 0.067 ns
    readback: slow corner, shift mode, worst setup slack 8.760 ns, hold slack 0.106 ns
    readback: fast corner, shift mode, worst setup slack 9.826 ns, hold slack 0.067 ns

The check failed, as it must, on each of its four damaged copies of the views.

Rebuilt layout
--------------

Three builds at eight threads from committed files gave the same SHA-256
sums: the flow run in the working tree at commit aa51bb6 (``FLOW_DIR`` of its
own), the release clone, and the CI script ``.ci/run`` on a clean clone of
commit ec30e5a with an empty home folder, which passed all eight steps in 27
minutes.

=============== ================================================================
File            SHA-256
=============== ================================================================
Routed database 9ddfda81a3e20ff66d8387e381bc03ce88eef7aeb48de1a9d194ef1fced24721
DEF             bbd0e5d1d40791cef7ce503c687f796e5092b0358d82fea69de52d53703487bd
Netlist         39d9a92b12b2a96db8084f1e6b99806c7cca9eb2d33ee7f1c32bd09a5f5bf8a5
GDS             539ef496a1027b80b7081e97efeea4183d11726618fe68d7941f73df9018887b
=============== ================================================================

.. image:: layout_routed.png
   :width: 640

Project checks
--------------

- ``make check-lane-window`` with ``LANE_WINDOW_BREAK=window`` failed (the
  search found a difference at step 5) and with ``LANE_WINDOW_BREAK=schedule``
  failed on the schedule proof, as they must, after the accumulator change.
- ``make check-gating`` with ``GATING_BREAK=lane_in_use`` (75,073 errors) and
  ``GATING_BREAK=test_enable`` (30,817 errors) failed, as they must, at 5.714
  ns; these breaks are the sign-off's surviving mutants 0 and 20.
- ``make check-stored-valid`` (surviving mutant 31) and the rest of ``make
  checks`` passed in the CI run.
- ``make memory-reads`` and ``make class-slacks`` failed, as they must, on a
  copy of the views constrained at 5.5 ns (every memory's read and six classes
  missed).

Not checked
-----------

The sign-off left out the kit's extra DRC rules and the density check, as a
release of over 10,000 cells does, and it treats the SRAMs as black boxes in
DRC and LVS. The IR drop is static. The mutant that survives in a lane's
product (32) has no test, since the testbench is locked; mutant 34's
equivalence is argued from the round bases, not proved.
