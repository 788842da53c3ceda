Fourth whole sign-off
=====================

The whole sign-off ran with ``--record`` on the routed layout of the flow at
commit 88d3821 (the layout of commit 7415967; the later commit changes only
how the flow's clock and utilization reports are run). Command::

    signoff run signoff/wobble_detector.toml -j 8 --record --out build/signoff_full5

It took 65 minutes at ``-j 8`` (LVS 56 and DRC 65 minutes from the start).
``signoff/pending`` held only the flow item ``flow_clock_cts_pix_insertion``,
which the sign-off command does not read. Excerpt of its report::

    PASS  lock, design, size, bench, structure, placement, coverage, grid,
          antenna, equiv, crossings, parasitics, electrical, slack, corners,
          macros, gatesim, power, exceptions, clocks, constrained, sdc,
          routing, ir, mutants, lvs, drc
    PASS  ir           note: static, with ideal supplies: VDD over its 114 pin
                       shapes on TopMetal1; VSS over its 117 pin shapes on TopMetal1
    PASS  drc          note: the kit's extra rules were not run: decks.extra_rules
                       is false in a design of over 10,000 cells
                       note: density was not checked
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_cycles=1024 bench_round_gap_cycles=0 bench_loop_cycles=1160
             synth_cells=1.3515e+05 cell_area_um2=2.5675e+06 wire_length_um=8.8432e+06
             power_mw=87.471 period_ns=6.45 setup_slack_ns=0.32211
             hold_slack_ns=0.026457 timed_endpoints=1.0022e+05 exceptions=18
    SIGNOFF PASS wobble_detector: 29 passed; not applicable: frozen, rebuilt,
                 levels, faults, record

Static IR drop from the same run's reports: 2.70 mV (0.23%) worst on VDD and
1.33 mV (0.11%) on VSS.

Surviving mutants named in the report, each still owed a better test (listed
in the README's Status): ``all`` 1, 19, 32 and 34 (a constant bit in the lane
release of the burst sequencer, a lane clock gate's test enable, the reset of
``stored_valid`` in the strip writer, a constant bit in the fit's beamlet
base) and ``control`` 106 (a lane's ``issue`` stuck at 1 in the window load).
The mutants check passed at its locked thresholds with these survivors.

Not run by this sign-off: the kit's extra DRC rules and the density check,
as the notes above say. The routed layout's figures (clock tree, overflow)
are those of the flow run in the previous run record.
