Release 1.2
===========

Release 1.2 adds CONTROL bit 4 (``sign_invert``) as a change in metal alone on
the release 1.1 layout. ``make base`` rebuilt release 1.1 from commit f266b9a,
and its routed database, DEF, netlist and GDS equalled the released ones byte
for byte. ``flow/metal_eco.tcl`` then took six spare cells (a register, its
hold mux, a buffer, the sign gate, and a NAND and AND for the read-back),
rewired 19 nets and routed them in detail with no router or antenna
violation, in under two minutes. No cell was added, removed, moved or
resized.

A first trial moved every functional load of the marker's sign register behind
the sign gate, the register's own hold mux included, so the register toggled
while the bit was set. The sign-off's gatesim check failed both phase runs on
the final netlist (``burst 16 beamlet 0: valid 0, expected 1``) and its equiv
check named ``u_lens_port.phase[1]``. The stage now keeps the loads in the
register's input cone on its output, and the project's equivalence check
proved the changed layout's netlist equal to the changed RTL in 22 s.

Checks on the release layout
----------------------------

The sign-off ran on commit 9116858 with the command below. The tagged release
commit differs from it only in the clock report and spare check scripts, the
picture of the change with its make rule, and documents, none of which the
layout or the sign-off reads::

    signoff run signoff/wobble_detector.toml --release -j 6 --out build/signoff/rel12

Excerpt of the report::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (27 of 30, 19 of 20; survivors 1, 20, 32, 103)
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 1437 of 52514 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed   (extra rules and density not run, SRAMs black boxes)
    PASS  record       18 of 18 items passed
    figures: synth_cells=1.107e+05 cell_area_um2=2.169e+06 wire_length_um=8.0984e+06
             power_mw=83.625 setup_slack_ns=0.53419 hold_slack_ns=0.002786 timed_endpoints=84444
    SIGNOFF PASS wobble_detector: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` was not renewed, since every figure lies within 2% of the
release 1.1 record.

=========================== ============= =============
Figure                      Release 1.1   Release 1.2
=========================== ============= =============
Setup slack (func, slow)    +0.534 ns     +0.534 ns
Hold slack (fast)           +0.003 ns     +0.003 ns
Wire length                 8,096,140 um  8,098,400 um
Power                       83.614 mW     83.625 mW
Timed endpoints             84,441        84,444
core_clk pins, skew         15,020, 0.462 15,021, 0.462
=========================== ============= =============

``make check-metal`` found all 11 layer and datatype pairs below Metal1
equal, Metal1 to Metal5 and Via1 to Via4 changed, and the top metals equal,
and failed, as it must, on a copy with one ``sg13g2_a21o_1`` moved by 0.48 um.
The changed paths met timing in the flow's own report: the new register's hold
loop +0.16 ns, the marker register to ``u_strip_writer.frame_sign`` +0.40 ns,
the register to the read-back of bit 4 +0.38 ns.

``make check-views`` read the rebuilt views back with the sign-off's slacks
(func +0.534/+0.186 ns slow, +2.714/+0.003 ns fast; shift +3.355/+0.146 ns
slow, +4.962/+0.003 ns fast). *Wobble detector clock report* was rebuilt from
the changed layout and now counts the new register on the ungated core
branch: 15,021 core_clk pins, latest 2.458 ns, skew 0.462 ns (0.503 ns at
maximum RC), 91.5% gated.

Rebuilt layout
--------------

The CI script on a clean clone of commit 9116858, with an empty home folder,
rebuilt the base equal to release 1.1, made the change and passed all ten
steps in 35 minutes. Its changed layout has the same SHA-256 sums as the one
the release run judged:

=============== ================================================================
File            SHA-256
=============== ================================================================
Routed database 44d8c738d2515bb299e565f994f25be03b4fc54056de25353b3b19d2f0727971
DEF             0207352192b475916bfcf266cca4eec4e02dc5dbfcd4d5b7e83f76b814b45bd5
Netlist         0ae6111920d73f0980078faec8859cb5faf9521e0a7bd7f5d2968d69e6b7bd85
GDS             992a8532fa2a85a9b8bc7fb24299ae6271dc9e4fa83327774ae59c156209464b
=============== ================================================================

The picture shows the spares in use and the nets of the change:

.. image:: metal_change.png
   :width: 640

Not checked
-----------

The ``sign_invert`` register is on no scan chain, so scan neither loads nor
observes it. No mutant of the sign-off's draw fell in the new logic. The
testbench leaves a strip's sign open when its first word comes within 100 ns
of a CONTROL write that changed the bit, and sets the bit only in the phase
runs.
