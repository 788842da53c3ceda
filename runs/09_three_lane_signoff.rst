Whole sign-off at three lanes
=============================

The whole sign-off ran with ``--record`` on the routed layout of the flow at
commit ba24f97, which is also the commit of the pending list (empty) and the
IR feed points. Command::

    signoff run signoff/wobble_detector.toml -j 8 --record --out build/signoff/full9

It took 45 minutes at ``-j 8``. An earlier whole run on the layout of commit
97b73f4 failed the electrical check: 17 scan-enable pins of lane 1 at up to
2.758 ns of slew against 2.507, and three bus output buffers (``sg13g2_buf_1``
at up to 336.9 fF against 300). That run was stopped after its timing checks,
and the fixes of commit ba24f97 followed (run record "Three lanes:
synthesis, floorplan and closure", section Timing). Excerpt of the report::

    PASS  lock, design, size, structure, bench, placement, grid, coverage,
          crossings, equiv, antenna, electrical, parasitics, corners, slack,
          macros, exceptions, clocks, constrained, sdc, gatesim, power,
          routing, drc, lvs, mutants, ir, rtl, goals
    PASS  ir    note: static, with ideal supplies: VDD at the 315 points of
                power.sources; VSS at the 324 points of power.sources
    PASS  drc   note: the kit's extra rules were not run: decks.extra_rules is
                false in a design of over 10,000 cells
                note: density was not checked
    figures: bench_pass_cycles=1408 bench_round_gap_cycles=0 bench_loop_cycles=1514
             synth_cells=1.1106e+05 die_area_um2=4.7378e+06 core_area_um2=4.4709e+06
             cell_area_um2=2.1724e+06 wire_length_um=8.969e+06 power_mw=84.329
             period_ns=6.45 setup_slack_ns=0.177 hold_slack_ns=0.048371
    SIGNOFF PASS wobble_detector: 29 passed; not applicable: frozen, rebuilt,
                 levels, faults, record

Worst slack by mode and corner from the same report (ns):

====== ============ ======= =======
Mode   Corner       Setup   Hold
====== ============ ======= =======
func   slow         +0.177  +0.190
func   typical      +1.874  +0.106
func   fast         +2.531  +0.054
shift  slow         +3.950  +0.175
shift  typical      +4.746  +0.097
shift  fast         +5.189  +0.048
====== ============ ======= =======

Static IR drop, fed at the crossings of TopMetal2 straps every 200 um with the
TopMetal1 pins: 1.02 mV (0.085%) on VDD and 1.72 mV (0.143%) on VSS, against 3%.

The mutant check passed with four survivors, each argued to change no output:
``all`` 1 (``lane_in_use`` never clears, so a lane's clock runs on over idle
inputs), ``all`` 20 (lane 2's gate with its test enable inverted, which only
the netlist scan simulation could see), ``all`` 32 (``stored_valid`` without a
reset, which its only reader masks with the fresh flag; a k-induction proof
on the writer alone passed during the work and is not kept as a project
check) and ``control`` 103 (the reference window shifting on every cycle,
which each round's first issue reloads). Only the proof for ``all`` 32 was
run; the others rest on the arguments given.

Not run by this sign-off: the kit's extra DRC rules and the density check, as
the notes above say. The SRAMs are black boxes to DRC and LVS. The global
router's 28 tracks over its adjusted capacity are not judged by the sign-off.
