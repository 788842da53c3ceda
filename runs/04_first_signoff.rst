First whole sign-off run
========================

The sign-off command ran once on the routed layout of the flow at commit
f0c9d15 (a copy of ``build/flow/final`` taken at the end of that flow run,
judged with ``-D layout=...``), with every check except mutants, which had
their own run (``runs/03_mutants.rst``). It took 27 minutes on six cores.

Excerpt of the report::

    PASS  bench        17 of 17 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  placement    3 of 3 items passed, 102 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  antenna      1 of 1 items passed, 193 s
    PASS  macros       11 of 11 items passed, 239 s
    PASS  lvs          11 of 11 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1615 s
    ERROR rtl          yosys exited with 1: ... Cannot add cell `\core_trunk_middle'
          because a signal with the same name was already created
    FAIL  slack        35 of 39 items passed
          fail recovery/func/slow_1p08V_125C: -0.42302 ns, u_core_reset_sync.stage[15]
               to u_demodulator.state_address[2]/RESET_B; 2 of 19600 endpoints miss
          fail hold/shift/slow_1p08V_125C: -0.12848 ns, scan_in[3] to
               g_lane[2].u_lane.window[0][5]/SCD; 3 of 40065 endpoints miss
    FAIL  electrical   slew: u_demodulator.u_state_ram.u_macro/A_ADDR[4] 0.9891 ns
          (at most 0.5952)
    FAIL  clocks       slew at typical: 207.17 ps (at most 150), 12 of 19662 pins
    FAIL  constrained  16 inputs have no set_input_delay: scan_in[0] ... (functional mode)
    FAIL  exceptions   1 of 15 exceptions match no path: set_false_path at func.sdc:30
    SIGNOFF FAIL wobble_detector (not signed off): 15 passed

================================ ===================================
Figure                           Value
================================ ===================================
Setup, functional, slow          +0.361 ns
Hold, functional, fast           +0.051 ns
Recovery, functional, slow       -0.423 ns
Hold, shift, slow                -0.128 ns
Line and branch coverage         99.87%, 99.10%
Synthesized cells                135,150
Utilization                      64.8%
Router and DRC violations        0, 0
Wire length                      9.23 m
================================ ===================================

Causes and fixes. The routed netlist named each core trunk buffer and its
output net alike (``core_trunk_middle``), which the netlist reader refuses.
That stopped rtl, structure, equiv, crossings, power, ir and the netlist half
of gatesim, and left the trunk nets without parasitics. The nets were renamed
in the flow (commit b265cc1). The functional constraints gave the scan pins no
bound, and the false path to ``scan_out`` matched nothing, because ``scan_out``
had no output delay. The scan pins are now bounded as static pins, and an
early run on the placed design passed constrained, exceptions and sdc with
that change.

Still open, in ``signoff/pending``: the recovery miss on the core reset net,
which is a chain of repair buffers rather than a planned tree; hold at the
scan inputs in shift mode, which hold repair does not yet cover; the slew of
four state-SRAM pins and twelve demodulator clock pins in the crowded north
centre; and the netlist checks, power and IR drop, which have not been run
since the rename.
