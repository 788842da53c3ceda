Lag cases for the correlator lanes
==================================

The release 2.0 run failed one check, mutants, where the testbench caught 25
of the 30 mutants drawn over all modules against a bar of 26 (run record
"Release 2.0, the 175 MHz grade", section Release run). Four of the five
survivors change nothing that a short test can see, and each has a check of
its own: 0 and 20 (``make check-gating``), 31 (``make check-stored-valid``) and
34 (``make check-round-final``, below). Survivor 32 is a real fault in the
data path. This record gives the test that catches it, and the runs that
show the bar met with it.

Survivor 32
-----------

The sign-off names it as bit 235 of ``g_lane[2].u_lane.even_product``
stuck at 0, which is bit 1 of an 18-bit product. ``even_product`` is declared
``[LAGS]``, an ascending array, and the front end flattens it with element 0
in the top bits, so bit 235 belongs to element 15 - 13 = 2, lag -6. Earlier
records and the pending list called it lag 13. Every lag-case result that
the mutant changes has its peak at index 1, 2 or 3, which agrees.

A lane's error at one lag reaches an output only where that lag is the peak
or one of its neighbours in the fit, and only where the fit's result is fine
enough to move. The smooth random textures of the other runs give deep peaks,
with a denominator ``D = 2b - a - e`` in the thousands or more, so the few
units that one product bit takes from a sum seldom move the fraction ``f =
sign(e - a) floor(|e - a| 128 / D)``. The mutant was caught at 6.451 ns and
missed at 5.714 ns with the same testbench.

The test
--------

The edges run now continues with the lag cases (``+then=lags
+then_seed=13``). They take their strips from a random source of their own,
made after the edges test ends, so the edges part of the run is unchanged.
``+test=lags`` runs the lag cases alone.

Each case is one strip pair. Every row holds one low bump (height 3 to 8 grey
levels of either sign, half-width 4 to 8 pixels) on a flat level, and the live
strip shows it moved by the target lag plus a fraction of 0.15 to 0.4 pixel,
the whole bump inside the row at every lag. The bench keeps a candidate only
when the model's ``measure_shift`` puts the peak at the target index with
``D`` at most 63 and ``|f|`` from 32 to 64. In that band a change of one unit
in ``a``, ``b`` or ``e`` always moves ``f``: an exhaustive count over every
numerator and denominator of the band, with each of the six unit changes,
finds the first exception at ``D = 64``. A case with its peak at index 0 or
15 has no fraction, so there the edge sum may lead its neighbour by at most
two, and a change of two in either sum moves the peak. About one candidate in
three is kept (87 to 165 candidates for the 32 cases of a burst).

Lane i correlates beamlet ``3k + i`` in round k, so a burst gives lanes 0
and 1 eleven cases and lane 2 ten. Each lane walks the 16 indices from an
offset drawn from the seed, carrying on across bursts, with the fraction's sign
drawn for the first pass and inverted for the second. Four bursts give lanes 0
and 1 44 cases and lane 2 40, so every index occurs two or three times in
every lane, as the peak and, for the indices 0 to 14 and 1 to 15, as each
neighbour, with fractions of both signs between the edges. Each burst
closes an integration window of one burst with calibration on every beamlet,
so the scoreboard compares each result's shift, edge and flat flags and each
defocus and focus word with the model. The run also fails when a lag-case
result is invalid or differs from its planned case, or when a lane misses an
index or an inner index misses a fraction sign. A copy with one burst instead
of four failed that count.

The lag cases with ``then_seed`` 1 to 12, 14 to 19, 21 and 77 also passed on
the RTL, met the count, and caught survivor 32.

Where the test stands
---------------------

The lock holds the testbench of release 1.2. The sign-off's lock check wants
the project's copy equal to it and does not take a pending row for itself
(``the lock can't be left open``), and its design check allows twelve
testbench runs (``13 runs (at most 12)``), which ``design.json`` already has.
So the test is a patch, ``tests/lags/lag_cases.patch``, which adds 93 lines to
the bench package, 158 to the scenarios and 2 to the testbench module, and
removes none there. It changes one entry of ``design.json`` (the edges run
gains ``+then=lags +then_seed=13``) and takes the mutants row out of
``signoff/pending``. ``make lag-bench`` checks that the patch only adds lines
under ``tb/`` (``scripts/check_patch_adds.py``, which failed on a copy of the
patch with one context line made a removal), applies it to a copy of the
tracked files and runs the sign-off's function checks there. The testbench
is ready to be locked from the patched copy.

The lock now holds the patched testbench, and the project's ``tb/``,
``design.json`` and ``signoff/pending`` carry the patch's changes; the patch
file is gone. ``make tb-patch TB_PATCH=...`` keeps the mechanism of ``make
lag-bench`` for the next testbench change (run record "Release 2.1").

The first CI dry run with this step judged the unpatched testbench. In a
clean clone ``build/`` is a folder of the clone's repository, and ``git
apply`` run there skipped every file (``Skipped patch 'design.json'``) and
exited 0, so the step ran the locked testbench and ended open on the mutants
row. The copy now gets a repository of its own, and the step fails unless the
files changed are exactly those the patch names; it failed when run on the
skipping copy.

Run times of the twelve runs on the RTL, with the bench binary before and after
the patch, on an otherwise idle machine:

==================== ============ ============
Run                  Before (s)   After (s)
==================== ============ ============
workload, 1          0.257        0.260
resets, 2            0.291        0.292
resets, 3            0.299        0.295
phase, 4             0.568        0.591
phase, 5             0.561        0.595
overlap, 6           0.282        0.298
window, 7            0.131        0.139
drops, 8             0.141        0.149
backpressure, 9      0.187        0.198
invalid, 10          0.292        0.358
edges, 11            0.095        0.280 (with the lag cases)
held, 12             0.103        0.110
Total                3.21         3.57
==================== ============ ============

The edges run's simulated time grows from 83 us to 219 us. Coverage with the
patch is 99.866% of lines and 99.291% of branches, as before.

Mutants runs
------------

Three runs of ``make lag-bench THREADS=8`` (``signoff run
signoff/wobble_detector.toml --only design,bench,coverage,mutants -j 8`` in
the patched copy), one after another on an otherwise idle machine, each with
its own ``--out``:

=== ============== ======================== ============== ============= ==========
Run All            Survivors (all)          Control        Mutants check Whole run
=== ============== ======================== ============== ============= ==========
1   26 of 30, pass 0, 20, 31, 34 (19 set    19 of 20, pass 376 s         377 s
                   aside)                   (103)
2   26 of 30, pass 0, 19, 20, 31 (34        19 of 20, pass 401 s         402 s
                   proved equivalent)       (103)
3   26 of 30, pass 0, 20, 31, 34 (19 set    19 of 20, pass 397 s         398 s
                   aside)                   (103)
=== ============== ======================== ============== ============= ==========

Survivor 32 was caught in every run, by the edges run with the lag cases.
Design, testbench and coverage passed in each, with coverage at 99.866% of
lines and 99.291% of branches. Which of 19 and 34 survives still depends on
the sign-off's own analysis, as before, so every run is at the bar and none
above it.

Before the patch, a run of the same checks on the project at 8 threads
caught 25 of 30 (survivors 0, 20, 31, 32 and 34, with 19 set aside) and 19 of
20 (survivor 103), in 344 s for the mutants check.

The sign-off's repeat command for survivor 32 in the first run
(``mutants/runs/32.log.cmd``, the edges run with the lag cases and
``+signoff_mutant=32``) fails::

    %Error: wobble_bench_pkg.sv:12: Assertion failed in wobble_bench_pkg.fail:
    burst 4 beamlet 8: shift -1843 edge 0 flat 0, expected shift -1826 edge 0 flat 0 (peak 1)

The same command without ``+then=lags +then_seed=13`` ends ``BENCH PASS``.

On the patched copy, ``make check-gating`` passed all twelve runs (the
edges run with the lag cases checks 7 bursts and 28,672 issues), and the
sign-off's gatesim check passed 24 of 24 items in 221 s (``signoff run ...
--only gatesim -j 8``), every run on the synthesized and the final netlist of
the layout that the CI run below rebuilt with release 2.0's sums.

Hand-made faults
----------------

Each fault was made in a scratch clone, never in ``rtl/``, by giving
``correlator_lane`` a lane number parameter and holding one product bit in one
lane at one lag. Each clone ran ``signoff run ... --only design,bench`` without
and with the patch.

=========================================== ========================== ==========================================
Fault                                       Twelve runs without        With the lag cases
                                            the lag cases
=========================================== ========================== ==========================================
Lane 0, odd product at index 0, bit 1 at 0  pass                       fail: burst 4 beamlet 3, shift -1879,
                                                                       expected -2048 on the edge (peak 0)
Lane 1, even product at index 15, bit 1     pass                       fail: burst 4 beamlet 25, shift 1792 on
at 1                                                                   the edge, expected 716 (peak 11)
Lane 1, even product at index 15, bit 0     fail: window, seed 7,      fail: the window run, and the lag cases
at 0                                        shift 1481, expected 1482  (burst 5 beamlet 1, 1476 for 1486)
=========================================== ========================== ==========================================

Survivor 34
-----------

Mutant 34 inverts bit 0 of the constant in ``{1'b0, round_beamlet_base} +
6'(LANES)``, so the fit's ``round_final`` compares base + 2 with 32 instead
of base + 3. The sequencer sends ``finishing_round`` times ``LANES``, and a
round ends only while its number is below 11, so the base is a multiple of 3
up to 30, where both comparisons are true at 30 alone. ``make
check-round-final`` proves it on a miter of the burst sequencer, with every
input free, and two copies of the fit, as written and with ``LANES - 1``,
whose other inputs are free and shared. The fit runs on a gated copy of the
sequencer's clock and so samples the base on some of the sequencer's cycles,
which the proof covers by clocking both every cycle. A search of 8 cycles from
reset finds no difference, and a k-induction at depth 1 proves every output
and register of the two fits equal, with two lemmas (``finishing_round`` below
11, the base a multiple of 3 up to 30) and a bound on the fit's lane count,
whose out-of-range values index the lane vectors out of range. The script also
checks that the top joins the sequencer's ``round_beamlet_base`` to the fit
and to nothing else. It takes 3 s. With ``ROUND_FINAL_BREAK=free`` the fits
take a free base, and both jobs fail on ``round_final`` (the search at step 2).

Layout
------

No flow, constraint or RTL file changed. ``.ci/run`` on a clean clone of
commit d792eae, with an empty home folder, passed its eight steps in 24
minutes and rebuilt the layout with release 2.0's SHA-256 sums:

=============== ================================================================
File            SHA-256
=============== ================================================================
Routed database 9ddfda81a3e20ff66d8387e381bc03ce88eef7aeb48de1a9d194ef1fced24721
DEF             bbd0e5d1d40791cef7ce503c687f796e5092b0358d82fea69de52d53703487bd
Netlist         39d9a92b12b2a96db8084f1e6b99806c7cca9eb2d33ee7f1c32bd09a5f5bf8a5
GDS             539ef496a1027b80b7081e97efeea4183d11726618fe68d7941f73df9018887b
=============== ================================================================

Not checked
-----------

- The cases use one bump shape. The one-unit argument covers an error in one
  of ``a``, ``b`` or ``e``, and a fault that moves several sums together is
  covered only by the runs themselves.
- Release 2.0 stays not signed off until a release run of a testbench that
  holds the lag cases passes, which needs the lock renewed.
