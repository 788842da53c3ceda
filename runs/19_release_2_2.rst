Release 2.2, the power recovery
===============================

Release 2.2 is the 175 MHz grade with entry clock gates on the tables that
load one entry at a time (plan, section Power recovery; run record "Power
recovery: entry clock gates"). The outline, pins, memory places, ports,
register map, latencies and the locked testbench are those of release 2.1. The
RTL freeze is commit e087e3d, the last change to ``rtl/``.

Build
-----

A clean clone of the repository, with ``build/`` linked to an empty folder
under ``/var/cache``, ran ``make final handoff THREADS=8``. Its flow scripts
were those of commit e1d1a22; the next commit, e87e67e, added only the renewed
sign-off record, the clock report document and the pending rows, and the clone
was moved to it before the release run, with every stage up to date. The
record was renewed in a run of its own on that build::

    signoff run signoff/wobble_detector.toml --record \
        --only bench,size,placement,exceptions,slack,power,routing,constrained -j 7

================ ================================================================
File             SHA-256
================ ================================================================
Routed database  230a5c118269447fc46e1601396784c0aa74e28fd492c12c9ff73e9b6c06dc70
DEF              7e861d91d3c5aca66f25ee21d9f0f2ddbeb1b84221b0166faa4a79332910c304
Netlist          1e13e83b55691d88f959dec750c68d655ca69215d224601e5f52a822c000ad11
GDS              fb392d5c0c2a8325b334ef8c3f916d3090bd5a7e67ff4b24f0db47fb5d0d6d51
================ ================================================================

A CI run (``.ci/run`` with an empty home folder) on a clean clone of commit
65eca86 passed all 9 steps in 33 minutes and rebuilt the same four sums.

On the release build ``make check-flow`` passed with the four clock tree stage leads
of ``signoff/pending``, and ``make check-views``, ``make check-spares``, ``make
memory-reads``, ``make class-slacks``, ``make gate-enables`` and ``make
clock-document`` passed.

Release run
-----------

::

    signoff run signoff/wobble_detector.toml --release -j 8 --out build/signoff/rel22

It ended ``SIGNOFF PASS`` with 30 checks passed in 33 minutes; lock, frozen,
rebuilt and levels were not applicable. The lock was not applicable because the
clone has no locked copy beside it; ``--only lock`` with one in place passed 3
of 3 on the same tree. Excerpt::

    PASS  goals        4 of 4 items passed
          goals power_mw pass 63.13 (at most 75)
    PASS  mutants      2 of 2 items passed
          all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
          survivors 1, 8, 15, 33 (all); 91, 102 (control)
          control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    PASS  coverage     lines 99.869 % (1519 of 1521), branches 99.473 % (566 of 569)
    PASS  slack        39 of 39 items passed
          setup/func/slow   +0.057 ns, reset synchronizer to the gate enable of crossbar lane 1
          hold/func/fast    +0.068 ns
          hold/shift/fast   +0.054 ns
    PASS  faults       3 of 3 items passed (each gating fault makes make check-gating print GATING FAIL)
    PASS  ir           drop/VDD 0.630 % (7.56 mV), drop/VSS 0.646 % (7.76 mV)
    PASS  drc          590 KLayout rules, clean
    PASS  lvs          259005 instances, 134546 nets and 394 ports compared

Power
-----

======================= ============ ============
Class (mW)              Release 2.1  Release 2.2
======================= ============ ============
Sequential              52.97        33.26
Clock network           21.58        16.94
Combinational           13.47        12.32
SRAM                    0.61         0.61
Leakage                 0.08         0.08
Total                   88.64        63.13
======================= ============ ============

The clock network drew 1.56 mW more than in power trial 2, whose entry gates
hung on the trees' leaves, for the delay cells that now balance the entry trees
and the gates. The table by unit is in the plan (section Power recovery).

Figures
-------

=============================== ================= =================================
Figure                          Release 2.2       Source
=============================== ================= =================================
Entry gates                     190, 4,825 flops  synthesis, clock report
Gated share of core clock pins  95.6%             clock report
core_clk latest, skew           2.984, 0.440 ns   clock report (nominal RC)
pix_clk mean, skew              2.638, 0.152 ns   clock report
SRAM leads                      0.525 to 0.595 ns clock report
Worst enable, setup at slow     +0.057 ns         ``make gate-enables``
Worst enable, hold at fast      +0.291 ns         ``make gate-enables``
Worst memory read, 256 x 64     +0.079 ns         ``make memory-reads`` (strip memory 7)
Worst memory read, 64 x 64      +0.103 ns         ``make memory-reads``
Hand-off views, func            +0.057 / +0.068   ``make check-views``
Global routing overflow         0                 flow log
=============================== ================= =================================

At maximum RC the latest core register reads 3.055 ns and five leads 0.608 to
0.662 ns; these are reported, not judged, as for release 2.1.

Mutant survivors
----------------

- 1 (``lane_in_use`` never cleared) is release 2.1's survivor 0, planted as a
  sign-off fault that ``make check-gating`` catches.
- 8 (``u_pixel_tap.entry_beamlet`` without reset) is new. The field is read
  only with an entry of kind pixel or packet, which loads it first. It was not
  proved.
- 15 (an entry gate's test enable held at 0) changes only scan mode, where the
  gate would stop the shift clock of its registers. ``make check-scan`` shifts
  through every chain of the netlist, but no check runs this fault.
- 33 (``stored_valid`` without reset) is release 2.1's survivor 31, which
  ``make check-stored-valid`` proves harmless.
- Control 91 (the stored fresh flags' write select held at 1) is new and not
  caught. Control 102 is the lane window fault that ``make check-lane-window``
  proves equivalent.

Release 2.1
-----------

``make release-2.1`` extracted commit fe27847 into ``build/release_2_1``, ran
its own ``make final`` at eight threads in 17 minutes, and all four files
equalled release 2.1's sums (routed database 9ddfda81, DEF bbd0e5d1, netlist
39d9a92b, GDS 539ef496; full sums in run record "Release 2.1").

Not run or not met
------------------

- The four clock tree stage leads of ``signoff/pending`` (run record "Power
  recovery: entry clock gates"); every lead of the routed layout is in range.
- The kit's extra DRC rules and the density check; the SRAMs are black boxes
  to DRC and LVS; IR is static.
- The sign-off's RTL check rests 1,513 of 52,814 compare points on random
  cycles, as its note says.
