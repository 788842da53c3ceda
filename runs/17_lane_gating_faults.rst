Lane clock gating as sign-off faults
====================================

In every mutants run of the 175 MHz RTL, survivors 0 and 20 are the same two
faults in the lane clock gating:

- 0, ``rtl/burst_sequencer.sv``: ``lane_in_use[i] <= 1'b0`` made ``1'b1``, so
  a lane never leaves use once a burst has taken it;
- 20, ``rtl/clock_gate.sv``: the test enable inverted at pin ``SCE`` of
  ``g_lane[2].u_lane_gate.u_cell``, so lane 2's gate passes every core clock
  in the functional mode.

Neither changes a port, but both break the lane gating of the plan (section
Clocks and gates), on which the gated share of the core clock and the power
figure rest. ``make check-gating`` binds a monitor to the lane clocks in each
of the twelve testbench runs and catches both. The aim of this work was to
move that monitor into the testbench, so that the sign-off's mutants check
catches 0 and 20 and passes above its bar of 26 of 30 rather than at it.

The testbench may not look inside the design
---------------------------------------------

The sign-off's rules for the testbench (``signoff help function``, section
design) say that it "doesn't override parameters, reach inside dut, use DPI
or write files". A lane clock is an internal net, and a lane clock that runs
while its lane is idle changes no port: the lane window proof shows that a
lane whose window shifts on every cycle gives the same results. So the monitor
can only see the lane clocks from inside the design.

A trial copy of the project (the locked testbench, the monitor of
``tests/gating/lane_gate_check.sv`` as a new file under ``tb/`` and named in
the bench files of ``design.json``) was judged with ``signoff run
signoff/wobble_detector.toml --only design``::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/lane_gate_check.sv:142 bind wobble_detector

A testbench patch that carries the monitor would therefore fail the design
check and, once locked, every sign-off run. It was not written, and the
testbench is unchanged. The mutants check stays at its bar, with 0 and 20
among its survivors; a run in which the sign-off's own analysis settles
neither 19 nor 34 would reach only 25 of 30.

The same trial with the monitor in an ``[[extra_bench]]`` entry of the
sign-off configuration instead passed the design check. It is not used: the
rule above applies to a bench of the design, and an extra bench does not count
at a release, so it could not give the release run a margin either.

The gating check as sign-off faults
-----------------------------------

The sign-off's faults check (``signoff help project``, section faults) plants
each ``[[fault]]`` of the configuration in a copy of the project and requires
its command to pass on a clean copy and fail on the planted one. The two
survivors are now such faults, so every whole and release run of the sign-off
judges the gating check against them:

=========================== =============================================== ============================
Fault                       Patch                                           Command, printed on failure
=========================== =============================================== ============================
``lane_in_use_held``        ``tests/faults/lane_in_use_held.patch``         ``make check-gating``,
                            (mutant 0)                                      ``GATING FAIL``
``lane_gate_test_inverted`` ``tests/faults/lane_gate_test_inverted.patch``  ``make check-gating``,
                            (mutant 20)                                     ``GATING FAIL``
=========================== =============================================== ============================

``GATING_BREAK=lane_in_use`` and ``GATING_BREAK=test_enable`` of ``make
check-gating`` now apply the same two patches to their copy of the RTL, in
place of the text edits that stood there, so each fault is written once.

Runs
----

On commit 71ef44c:

- ``make check-gating`` passed the twelve runs in 12 s. With
  ``GATING_BREAK=lane_in_use`` it failed at the first run with 75,073 errors,
  and with ``GATING_BREAK=test_enable`` with 30,817, the counts of the text
  edits before (run record "Release 2.0, the 175 MHz grade"). An unknown
  ``GATING_BREAK`` value fails with a message.
- ``signoff run signoff/wobble_detector.toml --only faults -j 4`` passed 2
  of 2 items in 19 s: the clean copy's check passed its twelve runs
  (``GATING PASS`` in each), and each fault made it exit 2 with ``GATING
  FAIL`` (75,073 and 30,817 errors in the workload run). A first run of the
  same check on the same files, before the break settings took the patches,
  passed in 14 s.
- CI runs the faults check after the function checks, before the flow.

Not done
--------

- The monitor is not in the testbench, and the sign-off's mutants check does
  not catch 0 or 20. Its count is unchanged, at the bar in every run so far.
- The testbench, the RTL and the layout did not change, so the function
  checks, the gate-level simulation and the testbench's run times were not
  run again for this work; release 2.1's run gives them (run record "Release
  2.1").
- The faults check was not part of the release 2.1 run, whose configuration
  listed no fault.
