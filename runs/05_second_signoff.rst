Second sign-off run, after the trunk rename
===========================================

The sign-off command ran on the routed layout of the CI flow at commit
6226b8c, with the trunk nets renamed, and with every check except mutants
(run separately in CI) and DRC and LVS (clean in the first run, 27 minutes
between them). It took about 12 minutes on ten cores.

Excerpt of the report::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement, grid, antenna, macros, corners
    FAIL  structure    nothing fails under the pending row wobble_detector:structure
    FAIL  parasitics   nothing fails under the pending row wobble_detector:parasitics
    FAIL  slack        nothing fails under the pending row ...:recovery/func/slow_1p08V_125C
          fail hold/shift/slow_1p08V_125C: -0.16685 ns, scan_in[6] to
               u_strip_writer.strip_sum_low[1][9]/SCD; 4 of 40065 endpoints miss
    FAIL  electrical   port_buffers: core_rst_n meets logic with no buffer or pad
          slew: u_demodulator.u_state_ram.u_macro/A_CLK 0.8816 ns (at most 0.5952)
    OPEN  crossings    1321 crossings with no [[crossing]] entry
    OPEN  equiv        19590 of 19664 registers' next states differ (scan muxes, no
          [[inserted]] entry yet)
    OPEN  gatesim      final netlist: "scan_out 0004 in functional mode"
    OPEN  power, ir    the workload fails on the final netlist on the same check
    OPEN  clocks       slew at typical: 164.79 ps (at most 150), u_demodulator.state_read[27]/CLK
    PASS  routing, sdc, constrained, exceptions

What changed against the first run. The rename cured the netlist reader, so
structure and parasitics pass, and recovery now passes as well (the layout
differs from the first run's). The netlist checks then ran and showed three
gaps in the configuration and the testbench rather than in the design: no
crossing was listed, the scan chains were not declared as inserted, and the
testbench still held ``scan_out`` low in functional mode, which the interface
no longer requires once the chains are stitched.

Fixes after the run, not yet judged by a whole run: crossing entries written
from the run's drafts, with a reason for each; an ``[[inserted]]`` entry that
holds ``scan_en`` at 0 for the scan ports; and a testbench check that
``scan_out`` is known rather than low in functional mode. The hold misses at
the scan inputs in shift mode, the state-memory clock slew and the unbuffered
``core_rst_n`` remain, listed in ``signoff/pending``.
