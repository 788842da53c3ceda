Release 2.4, resets at a clock edge
===================================

Release 2.4 mends review finding V5 of release 2.3 and the faults that its
review found next to it, and lays the design out again from synthesis on the
outline, pins and memory places of release 1.1. The RTL freeze is commit
db67e61, the last change to ``rtl/``.

Faults and repairs
------------------

FIFO word of mixed bits. A pixel reset cleared the strip FIFO's entries
asynchronously while the core could still take a visible entry, so a
calibration or register-write packet could reach the register unit with some
payload bits cleared, and its write pointer returned to zero at the same
instant. The entries and the write pointer now keep their values through a
pixel reset, and the core sets its read pointer to the synchronized write
pointer while the synchronized reset is high, so an entry is taken whole or
skipped and none is taken twice (949d4e6). Registers without a reset must not
load from registers that clear between edges, so the pixel domain now enters
reset at the second ``pix_clk`` edge after ``pix_rst_n`` falls, as the core
has since release 2.3, and the acquisition bus port registers clear at an
edge. A lens reset cleared the held phase marker while the core could take it,
so the marker lost its reset.

The review of these changes (findings W1 to W9 in *Wobble detector design
review*) found a core reset with ``pix_clk`` stopped that left the write
pointer in place while the core cleared its read pointer, so the core replayed
old packets; the read pointer now follows the write pointer through a core
reset as well. It found FIFO_DROPS losing the drops at a pixel reset; the
pixel count now keeps its value and the core adds every step. It found the
lens reset's asynchronous assertion still able to load a half-cleared marker;
the lens domain now also takes its reset at an edge, and ``lens_valid`` clears
at an edge (0d74f7a). Without their reset the FIFO entries of an unpacked
array were read by the sign-off's RTL synthesis as a memory, which maps to no
kit cell, so they are held in one packed vector (db67e61).

Testbench
---------

The design check allows 12 runs, so each new case runs behind the first test
of an existing run:

======================= ======================== ===============================================================
Case                    Run                      Before its repair
======================= ======================== ===============================================================
``pixel_reset_phases``  ``resets`` seed 2        passes on release 2.3 (a two-state simulation clears every bit at
                                                 once); the FIFO hold monitor fails there, 23 visible entries changed
``lens_reset_marker``   ``phase`` seed 5         passes on release 2.3; the phase marker monitor fails there, 18
                                                 changes of a marker in flight
``lens_reset_window``   ``phase`` seed 4         a copy that restarts at the end of the lens clear fails at burst 24
``core_reset_replay``   ``overlap`` seed 6       949d4e6 replays the FIFO in five of six stopped parts (CONTROL
                                                 reads 0000000f and others, expected 00000001)
``drops_reset``         ``backpressure`` seed 9  release 2.3 reads FIFO_DROPS 0 in all three parts, 949d4e6 reads
                                                 6 of 13 and 6 of 16
======================= ======================== ===============================================================

``pixel_reset_phases`` resets the pixel domain 32 times, twice in each
sixteenth of the ``core_clk`` period, in a run of 857 calibration and CONTROL
packets, and reads every beamlet and CONTROL back. ``make check-gating`` binds
two new monitors. One fails when an entry of the strip FIFO that the core may
take changes, the other when the held phase marker changes while it crosses to
the core. Two planted faults for the sign-off's faults check give the FIFO
entries back their pixel reset and the marker its lens reset, and each makes
the gating check fail (``GATING_BREAK=fifo_clear`` and ``phase_held``).

The bench and the four-state check now expect the bus outputs zero, and
``res_valid`` and ``lens_valid`` low, from the third edge of their clock after
the reset port falls, and the model leaves open what the interface leaves
open: a word for either of the two pixel edges before a pixel reset, a packet
near a reset, and the burst that takes a lens reset between 20 ns before and
100 ns after the word that ends its strips. Each looser rule is named in its
commit.

Not reached: the setup and hold cases of the edge at which a reset is taken
(the bench drops each reset port at a falling clock edge), a change of a FIFO
entry while ``core_clk`` is stopped (the monitor judges an entry only once the
core runs), and the held phase marker fault at the ports (only the monitor
catches it). Scratch runs outside the testbench showed three cases in which a
reset does not reach a domain whose clock is stopped through it (review
finding W9); the interface now states that condition.

Layout
------

The first layout of the repaired RTL, from synthesis with the flow of release
2.3, missed two targets. The memory region's entry tree, 158 gates over 2 mm,
came out with cells of drive 4 and 8 on its branches, so the region's entry
registers came at 2.87 ns on the clock tree stage against release 2.3's
2.72 ns. Every other branch is padded to that region's mean, so the domain's
latest register reached 3.207 ns, over the 3.0 ns insertion, and the lead
trims at the memory clocks cost a read its margin:

::

    core_insertion  MISSED latest 3.207 ns, at most 3.0
    setup  -0.04 ns  u_strip_memory.g_ram[6].u_ram.u_macro to output_data[62]

The tree builder's own sizes are left as they come on the regional trees. On
the entry trees every branching cell now takes drive 16 (42 to 56 cells), and
the gates' own trees take drive 4 where the builder left drive 1 or 2
(ed14e73). A trial on the clock tree stage's database, resizing those cells
alone, brought the memory region's gates 0.315 ns earlier (drive 8 gave
0.145 ns).

================================ ============ ============ ============ ============
Figure                           Release 2.3  First layout Second RTL   Release 2.4
================================ ============ ============ ============ ============
Commit                           d73f359      949d4e6      0d74f7a      db67e61
Entry registers, clock tree (ns) 2.718        2.866        2.880        2.440
Latest register, routed (ns)     2.924        3.207        not read     2.654
Skew over every sink (ns)        0.813        0.834        not read     0.815
Setup, flow's view (ns)          +0.040       -0.037       -0.020       +0.016
Setup, sign-off (ns)             +0.024       not run      not run      +0.046
================================ ============ ============ ============ ============

On the layout of ed14e73, with the entry trees upsized but the FIFO entries
still an unpacked array, 20 of the sign-off's layout and netlist checks passed
(+0.015 ns setup, 64.10 mW). Its RTL check failed on the memory, which db67e61
mends, and its goals check for want of the testbench's figures, which were
left out of that run.

Build
-----

A clean clone of commit 75f360a, with ``build/`` linked to an empty folder
under ``/var/cache``, ran ``make final handoff THREADS=8`` in 14 minutes.

================ ================================================================
File             SHA-256
================ ================================================================
Routed database  44b6902334c928bf3cf49999b193dc2cca6588f2e0999f8c6c87673a1b4168dc
DEF              a2a6338ef5387339d37c97c5472f4e01f53df870ccb65ab1d5d322e096a3f9f2
Netlist          6f323201856f9ecd34391b7bdf117d0f32437277891eaadfccd959f78a840bfd
GDS              2a6aa0f7f4d296732c8cf0fa380430bf3a6049f2f02439b2790549e9a0ebd1c8
================ ================================================================

The worktree build of db67e61, which the figures of the layout section and the
sign-off record come from, and the flow step of a CI run (``.ci/run`` with an
empty home folder) on another clean clone of 75f360a gave the same four sums.
``make release-2.3`` took 12 minutes and gave release 2.3's four sums.

Release run
-----------

::

    signoff run signoff/wobble_detector.toml --release -j 8 --out build/signoff/rel24

It ended ``SIGNOFF PASS`` with 31 checks passed in 28 minutes; frozen, rebuilt
and levels were not applicable, and the lock, with the locked copy beside the
clone, passed 3 of 3. Excerpt::

    PASS  mutants      2 of 2 items passed
          all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
          survivors 1, 8, 15 (all); 91, 102 (control)
          control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    PASS  coverage     lines 99.869 % (1525 of 1527), branches 99.308 %
    PASS  slack        39 of 39 items passed
          setup/func/slow         +0.046 ns, strip memory 4 to its read register
          hold/func/fast          +0.073 ns, state memory address
          hold/shift/fast         +0.073 ns
          output_setup/func/slow  +1.007 ns, res_valid
          recovery/func/slow      +0.977 ns, u_core_reset_sync.stage[15] to a calibration read register
    PASS  power        64.05 mW on the workload run, typical corner
    PASS  faults       5 of 5 items passed
    PASS  ir           drop/VDD 0.557 % (6.68 mV), drop/VSS 0.764 % (9.17 mV)
    PASS  drc          590 KLayout rules, clean
    PASS  lvs          260231 instances, 135447 nets and 394 ports compared

Power by class, in mW (release 2.3 in brackets): sequential 33.02 (33.28),
clock network 17.82 (16.66), combinational 12.60 (12.34), SRAM 0.61 (0.61),
leakage 0.08 (0.08), total 64.05 (62.89). The clock network's 1.16 mW more
are mostly the entry trees' cells at drive 16. The new control survivor 102
(lane 1's window shifting on every cycle that its clock runs) changes nothing
that a run can reach, since a present lane issues on every running cycle and
each row start reloads the window, but no proof covers it.

On the same layout, built from the same files in a worktree, ``make
check-flow`` passed with the rows of ``signoff/pending`` (the two skew rows
and the clock tree stage's leads of strip memories 1, 3 and 7), and ``make
check-views`` (func +0.046 / +0.073 ns), ``make check-spares``, ``make
memory-reads`` (+0.046 ns, strip memory 4; +0.086 ns, the state memory),
``make gate-enables`` (+0.490 ns setup, +0.276 ns hold), ``make
class-slacks`` and ``make clock-document`` passed. The CI run on the clean
clone of 75f360a passed all 9 of its steps in 33 minutes.

Not run: the kit's extra DRC rules and the density check, dynamic IR drop, a
timed simulation of the reset edges, and a testbench case that reaches a
calibration packet dropped by a full queue.
