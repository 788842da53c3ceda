Release 2.3, three repairs
==========================

Release 2.3 repairs three faults of release 2.2 in the RTL and lays the design
out again from synthesis, on the outline, pins and memory places of release
1.1. The RTL freeze is commit c29906a, the last change to ``rtl/``.

Faults and repairs
------------------

Calibration at the bus rate. Packets that reached the register unit on
consecutive core cycles lost the third: the fit clock started a cycle late,
the demodulator served the queue every other cycle because it waited for its
own registered grant, and a full queue refused a packet even in the cycle in
which an entry left it. The grant is now combinational, the entry leaves in
the cycle its write is issued, a packet's arrival opens the fit gate, and a
full queue takes a packet when an entry leaves in the same cycle (833656b).

Window restart. The demodulator took a pending restart and ``period_log2`` at
a burst's first result, about 187 cycles after the burst started, so a CONTROL
write or a lens reset in that stretch restarted the window at the running
burst. Both are now latched on the ungated clock in the burst's first cycle
(47caf9d). The review of the repairs then showed that a CONTROL write inside
the live frame of the next burst still mixed two sign conventions in one
window, since the strips took the sign in use when they were written. The
strips now keep the marker's own sign, and the demodulator latches
``sign_invert`` with the restart and inverts the burst sign (ca9663d).

Core reset. The memory pin registers cleared asynchronously while the
memories took clock edges through the reset, so a reset could change a
memory's inputs inside its setup and hold window. The top two stages of the
core reset synchronizer now have no asynchronous clear, so the core domain
enters reset at the second ``core_clk`` edge after ``core_rst_n`` falls and
every register and memory pin clears from one clocked source (9c133a7). No
timing check traces a clear pin's path onward, so the result link's port
registers clear synchronously instead (c29906a). Two flow scripts found the
synchronizer's stages by name and took the tie cells of the two clocked
stages for stages; the placement report stopped on it (c3e689e).

The review of the repairs before their layout added findings V1 to V13
(*Wobble detector design review*). V5, a FIFO word of mixed bits at a pixel
reset, is not mended.

Testbench
---------

The design check allows 12 runs, so each new case runs behind the first test
of an existing run:

====================== ===================== ================================================================
Case                   Run                   On the RTL before its repair
====================== ===================== ================================================================
``calibration_rate``   ``window`` seed 7     3 packets: beamlet 2 old, CONFIG_DROPS 1; 32 packets: 9 old
``window_restart``     ``held`` seed 12      burst 2 carried the window end bit, expected at burst 3
``calibration_reset``  ``resets`` seed 3     passes on release 2.2 (the SRAM model samples only at edges);
                                             with the port clear, fails on the RTL of 9c133a7
``window_convention``  ``invalid`` seed 10   burst 1's defocus -1 where the model allows -2685
``calibration_full``   ``drops`` seed 8      passes before and after, the queue being unchanged; fails on a
                                             planted fault that keeps the tail
====================== ===================== ================================================================

The gating check binds a monitor that holds the pins of all ten memories to
the rising edges of their clocks. On release 2.2's RTL it failed in the
``resets`` run (the state memory's pins changed 3.1 ns after its last edge,
and all ten memories failed), and on release 2.3's it passes. A pin change at
a core edge with the memory's clock gated off is counted apart, since no
memory edge meets it; it happens at the edge at which a core reset asserts.
The bench now takes a core reset at the second edge after the fall and
expects ``res_valid`` low from the third, and two expectations of the
``phase`` run follow the new rule for ``sign_invert``.

Core clock skew over every sink
-------------------------------

The clock report had judged the skew over the register clock pins alone.
Over every sink, the ten memory clock pins included, release 2.2 gives
2.984 - 2.029 = 0.955 ns against 0.6 ns: each memory leads its own pin
registers by 0.45 to 0.6 ns for its reads, and strip memory 1's pin registers
arrive at 2.625 ns, 0.36 ns before the latest register. The report now judges
every sink and fails on release 2.2 (5e88c4a).

Three trials delayed each memory's pin registers into a window below the
latest register and placed its clock after them:

================================= =========== =========== ================= ================
Trial                             Skew, every Latest      Worst read        Worst setup
                                  sink (ns)   (ns)        (hand-off, ns)    (ns)
================================= =========== =========== ================= ================
Release 2.2 placement (0c11d90)   0.658       2.974       +0.022            +0.013 sign-off
New RTL (19d9c4a)                 not read    not read    -0.004 (state)    -0.029 flow
64 x 64 read lead 0.56 ns         not read    not read    not read          -0.098 flow
Reads-only wire moves, 81f86b9    0.727       3.016       +0.023            +0.036 flow
================================= =========== =========== ================= ================

None met 0.6 ns, the reads and the setup margin fell to a few picoseconds,
and the last put the latest register over the 3.0 ns insertion target. The
release keeps the memory lead trims of release 2.2 (cd2e8c7), with a second
delay cell where one leaves a lead within 0.01 ns of 0.6 ns (ded6cb4), and
lists the skew as missed:

================================= ============= =============
Figure (nominal RC)               Release 2.2   Release 2.3
================================= ============= =============
Skew over every sink              0.955 ns      0.813 ns
Skew over the registers           0.440 ns      0.413 ns
Latest register                   2.984 ns      2.924 ns
Earliest memory clock pin         2.029 ns      2.111 ns
Memory leads                      0.525-0.595   0.487-0.597
================================= ============= =============

Build
-----

A clean clone of commit d73f359, with ``build/`` linked to an empty folder
under ``/var/cache``, ran ``make final handoff THREADS=8``.

================ ================================================================
File             SHA-256
================ ================================================================
Routed database  efe10d5b0047759b64d4c376e419a063e3685c898e18d8e34e40d258687fb399
DEF              8245722f3a5c896b56af1eab02c2d6f5b7e7ec68ca302fd9a5f7f929c8dabc1a
Netlist          09fcc58c0c6080b90732293a4cbfdfc04a54a38e2181e63a430d43fcd08ea1cb
GDS              ff60e76aafbf9eda0796897881a2f17285ddf41ab1e56294a8b4fb82f186161e
================ ================================================================

The worktree build of the same files that the figures below also come from
gave the same DEF. A CI run (``.ci/run`` with an empty home folder) on a clean
clone of commit 7b16ddb passed all 9 steps in 32 minutes and rebuilt the same
four sums.

Release run
-----------

::

    signoff run signoff/wobble_detector.toml --release -j 8 --out build/signoff/rel23

It ended ``SIGNOFF PASS`` with 31 checks passed in 26 minutes; frozen, rebuilt
and levels were not applicable, and the lock, with the locked copy beside the
clone, passed 3 of 3. Excerpt::

    PASS  mutants      2 of 2 items passed
          all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
          survivors 1, 8, 15 (all); 91 (control)
          control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
    PASS  coverage     lines 99.869 % (1526 of 1528), branches 99.302 %
    PASS  slack        39 of 39 items passed
          setup/func/slow         +0.024 ns, strip memory 6 to its read register
          hold/func/fast          +0.059 ns, state memory write data
          hold/shift/fast         +0.059 ns
          output_setup/func/slow  +1.304 ns, res_valid
          recovery/func/slow      +0.976 ns, u_core_reset_sync.stage[15] to a calibration queue entry
    PASS  power        62.89 mW on the workload run, typical corner
    PASS  faults       3 of 3 items passed
    PASS  ir           drop/VDD 0.630 % (7.56 mV), drop/VSS 0.725 % (8.70 mV)
    PASS  drc          590 KLayout rules, clean
    PASS  lvs          258900 instances, 134649 nets and 394 ports compared

Power by class, in mW (release 2.2 in brackets): sequential 33.28 (33.26),
clock network 16.66 (16.94), combinational 12.34 (12.32), SRAM 0.61 (0.61),
leakage 0.08 (0.08), total 62.89 (63.13). The mutants survivor 33 of release
2.2 (``stored_valid`` without reset) was not drawn this time.

On the same layout, built from the same files in a worktree, ``make
check-flow`` passed with the rows of ``signoff/pending`` (the two skew rows
and the clock tree stage's leads of strip memories 0, 1, 5 and 6), and ``make
check-views`` (func +0.024 / +0.059 ns), ``make check-spares``, ``make
memory-reads`` (+0.024 ns, strip memory 6; +0.058 ns, the state memory),
``make gate-enables`` (+0.438 ns setup, +0.314 ns hold), ``make
class-slacks`` and ``make clock-document`` passed. ``make release-2.2`` took
10 minutes and gave release 2.2's four sums.

Not run: the kit's extra DRC rules and the density check, dynamic IR drop,
and a testbench case that reaches a calibration packet dropped by a full
queue (no run reached one in 40 seeds).
