Release 2.1
===========

Release 2.1 is the 175 MHz layout of release 2.0, unchanged, judged with the
testbench that holds the lag cases (run record "Lag cases for the correlator
lanes"). No RTL, constraint or flow file changed. The release run on a clean
build of commit fe27847 ended ``SIGNOFF PASS``, so release 2.1 is signed off.
The tag ``release-2.1`` names commit fe27847, the commit that the release run
judged.

Testbench
---------

The lock now holds the testbench with the lag cases. Commit fe27847 applied
the lag patch to the project: the three files under ``tb/`` (93, 158 and 2
lines added, none removed or changed), the edges run of ``design.json``
(``+test=edges +seed=11 +then=lags +then_seed=13``) and the mutants row out of
``signoff/pending``. The files under ``tb/`` then equal the locked ones. The
patch file went with it, and ``make tb-patch TB_PATCH=...`` keeps the
mechanism of ``make lag-bench`` for the next change to the testbench: a copy
of the tracked files in a repository of its own, a check that the patch only
adds lines under ``tb/`` (a new file counts as added), a failure unless the
files changed are exactly those that the patch names, then the sign-off's
function checks there. It failed as it must with no patch named, with the old
lag patch (which no longer applies) and with a patch that only removes lines
under ``tb/``.

A trial patch that adds a line to the testbench module and a new file under
``tb/`` found a fault in the guard as committed in fe27847: it compared the
index with the copy repository's head, which has no commit, and so listed
every file. The guard now marks new files with ``git add --intent-to-add``
and compares the working files with the index. With it the trial patch passed
to the design check (14 of 14), and a stray file in the copy was listed among
the changed files.

On fe27847, ``signoff run signoff/wobble_detector.toml --only
lock,design,bench -j 8`` passed: lock 3 of 3, design 14 of 14, bench 18 of 18
items, in 60 s.

Clean build
-----------

A clean clone of fe27847, with ``build/`` a link to an empty folder under
``/var/cache``, was built with ``make final handoff THREADS=8`` in 12 minutes.
The four files equal release 2.0's (run record "Release 2.0, the 175 MHz
grade"):

=============== ================================================================
File            SHA-256
=============== ================================================================
Routed database 9ddfda81a3e20ff66d8387e381bc03ce88eef7aeb48de1a9d194ef1fced24721
DEF             bbd0e5d1d40791cef7ce503c687f796e5092b0358d82fea69de52d53703487bd
Netlist         39d9a92b12b2a96db8084f1e6b99806c7cca9eb2d33ee7f1c32bd09a5f5bf8a5
GDS             539ef496a1027b80b7081e97efeea4183d11726618fe68d7941f73df9018887b
=============== ================================================================

The hand-off views of that build (``build/handoff/SHA256SUMS``)::

    539ef496a1027b80b7081e97efeea4183d11726618fe68d7941f73df9018887b  gds/wobble_detector.gds
    0cac5338e4204a62c1ff09328871e3405b4ded7181083f39b2c4dfc443df7f81  lef/wobble_detector.lef
    39d9a92b12b2a96db8084f1e6b99806c7cca9eb2d33ee7f1c32bd09a5f5bf8a5  verilog/wobble_detector.v
    78ef8e7fe75cd6440243d5ccae42db02d0894c4664162ec02ad9cee4acd18454  verilog/wobble_detector_power.v
    336d623768821b49349b105333f5e479f4c51d07cd8e016f98247d6f65e1770b  spef/wobble_detector_slow.spef
    054728a8a3b227b9f0e3034960e991917c81da5595c784f5712153f66fb60508  spef/wobble_detector_fast.spef
    37b3d758d8c0480802051a2db5175d8042c39fa132640cc880c73907b649b337  sdc/wobble_detector_func.sdc
    f8540fca6642673f890151b67f58abc3f5313256c37cc34c6f0190836bab9b9a  sdc/wobble_detector_shift.sdc
    73a2e8a553cd3417868fb000f5e1318acd8f8e4f2504867921f56563b8055206  lib/wobble_detector_func_slow.lib
    58454d46ed67ef3d1ec1c13dabcb369aedbef9d2ebccf6bfc34e37beb51091f7  lib/wobble_detector_func_fast.lib
    e9a4cca94b71f40277bb8a1c68813a307b4f8a7a32b57bb2417bbf085e037004  lib/wobble_detector_shift_slow.lib
    8ebdb2b98788f1cfe9d06ec8434ba7480e5e7ac686fee17fac3551b457f582c3  lib/wobble_detector_shift_fast.lib

No earlier release recorded the sums of its views, so these were not compared.

On that build, at four threads:

- ``make check-views`` passed, and failed as it must on each of its four
  damaged copies of the views. The read-back of the hand-off netlist with the
  hand-off parasitics::

      readback: slow corner, func mode, worst setup slack 0.076 ns, hold slack 0.106 ns
      readback: fast corner, func mode, worst setup slack 2.070 ns, hold slack 0.067 ns
      readback: slow corner, shift mode, worst setup slack 8.760 ns, hold slack 0.106 ns
      readback: fast corner, shift mode, worst setup slack 9.826 ns, hold slack 0.067 ns

- ``make check-spares`` passed: 2,387 spare cells, and the self-test caught a
  spare moved by 0.48 um.
- ``make memory-reads`` passed. The worst reads are strip memory 5 at +0.136
  ns (256 x 64) and the state memory at +0.170 ns (64 x 64), as for release
  2.0.
- ``make clock-document`` wrote a clock report equal to the committed *Wobble
  detector clock report*: at nominal RC, core_clk latest 2.259 ns, skew
  0.224 ns, 91.5% of core flops gated, pix_clk mean 2.630 ns, skew 0.049 ns,
  memory leads 0.517 to 0.589 ns, every figure met; at maximum RC, strip
  memories 0, 1 and 3 lead by 0.604, 0.602 and 0.616 ns, reported only, as
  before.

Release run
-----------

::

    signoff run signoff/wobble_detector.toml --release -j 8 --out build/signoff/rel21

The run took 34 minutes (real time 33 min 51 s) at ``-j 8`` on that build
while the checks above ran beside it. Excerpt of the report::

    PASS  lock, design, size, structure, bench, placement, crossings, coverage,
          antenna, equiv, grid, parasitics, electrical, corners, slack, macros,
          power, exceptions, clocks, constrained, sdc, lvs, gatesim, drc,
          routing, mutants, ir, rtl, goals, record
    PASS  bench        18 of 18 items passed
    PASS  coverage     lines 99.866 % (1491 of 1493), branches 99.291 % (560 of 564)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught
                       (4 others proved equivalent, 1 set aside)
                       control: 95 % (at least 70), 19 of 20 caught
                       (2 others proved equivalent)
            note: all: set aside by rule, without proof, and redrawn: 19
            note: survivors 0, 20, 31, 34 (all), 103 (control)
    PASS  drc          note: the kit's extra rules were not run: this is a
                       release of over 10,000 cells; density was not checked
    PASS  record       18 of 18 items passed
    figures: bench_pass_cycles=1408 bench_round_gap_cycles=0 bench_loop_cycles=1516
             synth_cells=1.1317e+05 cell_area_um2=2.1687e+06 power_mw=88.638
             period_ns=5.714 setup_slack_ns=0.075811 hold_slack_ns=0.067302
    SIGNOFF PASS wobble_detector: 30 passed; not applicable: frozen, rebuilt,
                 levels, faults

The mutants check passed at its bar, 26 of 30. Survivor 32 of release 2.0 is
caught by the lag cases. The survivors are 0 and 20 (the lane clock gating,
caught by ``make check-gating``), 31 (proved harmless by ``make
check-stored-valid``) and 34 (proved equal by ``make check-round-final``);
the sign-off set 19 aside by its rule. Control 103 survives as before and is
proved equivalent by ``make check-lane-window``.

Every figure of the record check lies within 2% of ``runs/signoff.csv``; the
figures above equal release 2.0's, so the record was not renewed.
``signoff/pending`` keeps only the two rows of the clock-tree-stage memory
leads, which a release run does not judge.

Not run or open
---------------

- The mutants check is at its bar, not above it. Whether 19 is set aside or 34
  proved in time depends on the sign-off's own analysis; a run that settles
  neither would reach 25 of 30. That has not been seen with the lag cases.
- Global routing ends 9 tracks over the adjusted capacity on 9 edges, as in
  release 2.0.
- The kit's extra DRC rules and density check were not run, the SRAMs are
  black boxes to DRC and LVS, and the IR drop is static only.
- ``make release-1.2`` was not run for this release.
