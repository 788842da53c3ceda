Release 1.0
===========

Release 1.0 is commit 40e2330. Its layout was built from a clean checkout of
that commit with ``make final handoff THREADS=8`` and judged there with::

    signoff run signoff/wobble_detector.toml --release -j 6 --out build/signoff/release

A second clean checkout of the same commit was built with ``make final
THREADS=8``, and its routed database, DEF, netlist and GDS equal the release
run's, byte for byte. A CI run of ``.ci/run`` on a third clean checkout of
the commit, with an empty home folder, passed in 30 minutes. The runs below
led to the release, in order.

Core clock pin
--------------

The first hand-off abstract showed the ``core_clk`` pin from y = -0.36 to
0.36 um, half of it below the die, and the abstract's outline and
obstructions followed it out. The floorplan placed the pin by its centre on
the south edge. It is now moved onto the edge's track (commit 4b6a167), 0.18
um east, and the layout was rebuilt from the floorplan.

Whole sign-off of that layout (``build/signoff/full10``) failed one check::

    FAIL  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst
               u_strip_memory.g_ram[4].pin_data[40]$_DFFE_PP0P_/D 2.529 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _34223_/Y 383.3 fF (at most 300)
    SIGNOFF FAIL wobble_detector (not signed off): 28 passed; failed: electrical

The net is one ``sg13g2_inv_1`` driving a pin register of strip memory 4.
The detailed router had led its wire round the memory, 974 um against 370 um
between the pins. The repair on the routed layout did not see it, because
once the incremental global router is started the timer takes the net's
global route again (0.17 pF against 0.34 pF extracted at nominal RC).

Two-round repair on the routed layout
-------------------------------------

The repair now runs in two rounds (commit da36a3c). Each round first reads
the extracted wires at the sign-off's slow corner, with the capacitance
scaled by 1.18 (the corner's 1.12 and a margin), upsizes the driver of every
net over its slew or capacitance limit by one step beside the existing
repairs, and reroutes the changes. The second round repairs what the first
round's rerouting breaks. From the flow's log::

    eco: 17 drivers of nets over their slew or capacitance limit at the slow corner
    eco: 1 nets over their slew or capacitance limit at the slow corner after round 1
    eco: 1 drivers of nets over their slew or capacitance limit at the slow corner
    eco: 0 nets over their slew or capacitance limit at the slow corner after round 2
    eco: round 2, extracted, slow  setup worst 0.124 ns, total 0.000 ns
    eco: round 2, extracted, fast  hold  worst 0.056 ns, total 0.000 ns

The first round's list is longer because it lifts the test controls' case
analysis, so the scan enable tree is counted as well, which the existing
repair then mends. The last full global route of the routing stage ends 46
tracks over the router's adjusted capacity on 44 gcell edges, all with free
tracks, and detailed routing ends with 0 violations and 0 antenna faults.

The whole sign-off with ``--record`` of this layout (``build/signoff/full11``)
passed, and ``runs/signoff.csv`` holds its figures::

    SIGNOFF PASS wobble_detector: 29 passed; not applicable: frozen, rebuilt,
                 levels, faults, record

Release run
-----------

The release run took 56 minutes at ``-j 6`` on the clean checkout, after the
flow and the hand-off views had taken 15 minutes at eight threads. It judged
every check, the lock and the record against ``runs/signoff.csv`` included,
and ended with nothing open. Excerpt of the
report::

    PASS  lock, design, size, structure, bench, coverage, crossings, equiv,
          antenna, placement, grid, parasitics, electrical, slack, corners,
          macros, exceptions, clocks, constrained, sdc, power, lvs, routing,
          gatesim, drc, ir, mutants, rtl, goals, record
    PASS  drc   note: the kit's extra rules were not run: this is a release of
                over 10,000 cells
                note: density was not checked
    PASS  ir    note: static, with ideal supplies: VDD at the 315 points of
                power.sources; VSS at the 324 points of power.sources
    PASS  record       18 of 18 items passed
    figures: bench_pass_cycles=1408 bench_round_gap_cycles=0 bench_loop_cycles=1514
             synth_cells=111057 cell_area_um2=2.1598e+06 power_mw=83.761
             wire_length_um=8.8347e+06 setup_slack_ns=0.0955 hold_slack_ns=0.0280
    SIGNOFF PASS wobble_detector: 30 passed; not applicable: frozen, rebuilt,
                 levels, faults

Worst slack by mode and corner from the release run (ns):

====== ============ ======= =======
Mode   Corner       Setup   Hold
====== ============ ======= =======
func   slow         +0.096  +0.158
func   typical      +2.088  +0.083
func   fast         +2.656  +0.028
shift  slow         +3.818  +0.158
shift  typical      +4.660  +0.083
shift  fast         +5.123  +0.028
====== ============ ======= =======

Static IR drop, fed at the crossings of TopMetal2 straps every 200 um with the
TopMetal1 pins: 1.17 mV (0.097%) on VDD and 1.74 mV (0.145%) on VSS,
against 3%.

Rebuilt layout
--------------

The GDS writer stamps the library and every cell with the time of writing,
and the flow now clears those dates after streaming. With that, the two clean
builds gave these SHA-256 sums:

=============== ================================================================
File            SHA-256 (release run and second build)
=============== ================================================================
Routed database 4d798f44a83f6e78dbf4231e029b55a18235e4dcf57abec587418b5bfc3905f7
DEF             62d61c8d1f88206db3b602d69aa93a55350d790d7bd36e39b14d0291c69c16f9
Netlist         9ae2b78e571687488913414acb8d4ed461b820e552808687c8bc30e4e5f91ddf
GDS             8667babd8d987096ebf0ed7291c5dcca8a54d3f9a3383a2b7cafec81b24a9913
=============== ================================================================

Hand-off views
--------------

``make handoff`` in the release checkout wrote the views below. ``make
check-views`` in the same checkout read them back and passed, and the check
failed as it must on each of the four damaged copies::

    check-views: the check fails on the damaged views (side): views: FAIL sides:
        integration.rst:41: pins not on the North edge: res_valid
    check-views: the check fails on the damaged views (arc): views: FAIL liberty:
        wobble_detector_func_fast.lib: no setup_rising arc to core_clk on res_ready
    check-views: the check fails on the damaged views (fast): views: FAIL liberty:
        func: 222 arcs not faster at the fast corner
    check-views: the check fails on the damaged views (port): views: FAIL lef:
        1 RTL bit without a pin: lens_ack
    check-views: PASS

====================================== ================================================================
View                                   SHA-256
====================================== ================================================================
``gds/wobble_detector.gds``            8667babd8d987096ebf0ed7291c5dcca8a54d3f9a3383a2b7cafec81b24a9913
``lef/wobble_detector.lef``            46cbeace0a9803f8a393558cf0274067688ebb63e7fad82740664ce6b4282803
``verilog/wobble_detector.v``          9ae2b78e571687488913414acb8d4ed461b820e552808687c8bc30e4e5f91ddf
``verilog/wobble_detector_power.v``    3edfd139f491d9e0117fea462f4db2e8e72b1c7d0fd14edbf2dc8e8c175e9698
``spef/wobble_detector_slow.spef``     ed4b9a8676e4a51c2e36f1fa98d408b0f967e69f3061397614b482efd1c02178
``spef/wobble_detector_fast.spef``     5f7ee4d3eec4a3b865b0301b19e4117935b35a6e74684ccb1f2b19c95681756a
``sdc/wobble_detector_func.sdc``       c71c4e17814b17edab0f7a2f86101594402e4fb1dbc9e40b9a6ef3868c70ecff
``sdc/wobble_detector_shift.sdc``      ee6739bdc035ad37dd766458270e3da55012b797d6b5362aeb451549c195f069
``lib/wobble_detector_func_slow.lib``  fbf6a1d5b82e3b73b3a12620406ca1105bc05f8912282af68a5bf702a16c2547
``lib/wobble_detector_func_fast.lib``  ac1eea829a62e0393f734def326e03cbf8de381fcaa65dca9894e44f515491e0
``lib/wobble_detector_shift_slow.lib`` bf8cb05dcfcaf81dbf7cab07c849dd031809cc635edfa19729ffd4c398b8a977
``lib/wobble_detector_shift_fast.lib`` b6aee440e2802a05387e543adaba8d32a8a8cda45f39218ab8d8355608cfc8d4
====================================== ================================================================

The timer's read-back of the netlist with the hand-off parasitics and the
functional constraints gives a worst setup slack of +0.013 ns at the slow
corner and a worst hold slack of +0.031 ns at the fast corner, against +0.096
and +0.028 ns in the sign-off. The hand-off parasitics come from the
place-and-route tool's extraction and the sign-off's from its own, with the
same rules and the same scaling, so the setup difference lies between the two
extractions. You should time the block with the hand-off parasitics, which are
the more pessimistic at the slow corner.

Not run
-------

The release run leaves out the kit's extra DRC rules and the density check, as
a release of over 10,000 cells does, and the SRAMs are black boxes to DRC and
LVS. No dynamic IR drop was run. The views were read back by the tools named
above, not placed in a chip.
