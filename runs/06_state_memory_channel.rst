State memory channel
====================

Third whole sign-off run, its diagnosis, two flow runs that followed it (one
failed at global routing) and the sign-off checks on the result. All flow runs
at eight threads.

Third whole sign-off run (before)
---------------------------------

The whole sign-off ran on the routed layout of commit e124756 with the
shift-mode hold stage added (70 um channel under the state memory). It took
33 minutes at ``-j 8``. Excerpt::

    PASS  crossings, equiv, rtl, gatesim, power, ir, drc, lvs   (only stale pending rows failed)
    OPEN  slack        hold/shift/fast_1p32V_m40C: -0.029302 ns, scan_in[2] to
                       u_strip_memory.g_ram[2].output_data[40]/SCD; 2 of 40065 endpoints miss
    OPEN  electrical   slew/func/slow_1p08V_125C: u_demodulator.u_state_ram.u_macro/A_CLK
                       0.9131 ns (at most 0.5952), .../A_ADDR[3] 0.7624 ns
                       slew/func/fast_1p32V_m40C: .../A_BIST_BM[28] 0.4238 ns (at most 0.38)
                       port_buffers: core_rst_n
    OPEN  clocks       slew/func/typ_1p20V_25C: 167.93 ps (at most 150),
                       u_demodulator.state_write_data[30]/CLK; 3 of 19662 pins over
    figures: setup_slack_ns=0.48485 hold_slack_ns=-0.029302 power_mw=88.154

The flow's global routing of that layout ended with 613 tracks of overflow,
tightest at (1839.6, 1751.4) um at 140%, and 780 of the overflow's congestion
units lay at the two ends of the channel between the state and calibration
memories (x near 1,100 and 1,800 um, y near 1,700 um). The detailed router
still finished with no violation.

Diagnosis
---------

- The state memory's pins face down into the channel, and the calibration
  memory below it blocks Metal2 to Metal4, so every wire of the state memory's
  pin registers leaves by the channel's two ends. At 70 um, less the 40 um pin
  keep-out, the ends could not carry them.
- The channel is all fence and keep-out, and the state register fence admits
  only the pin registers. The clock delay cell ahead of the state memory's
  ``A_CLK``, the tie cells on its BIST pins and a repair buffer on ``A_ADDR[3]``
  belong to no fence, so the legalizer put them south of the calibration
  memory (``clock_delay30162`` at (1471.7, 1561.1) um), with 1,467 um of wire
  back to the clock pin. That wire gave the 0.91 ns of slew; the wire to
  ``A_ADDR[3]`` was 952 um.
- Timing repair had rebuffered ``core_rst_n`` so that the two flops of its
  reset synchronizer hung on the port itself.
- The shift stage repaired the scan inputs to +0.100 ns of fast-corner hold on
  the placement estimate; the extracted wires took 0.13 ns of it.

Fixes
-----

- The channel grows from 70 to 100 um (the floorplan row of the specification
  says so now).
- A tie, buffer or delay cell that feeds a memory input and serves only that
  memory and its fence joins the fence of the memory's pin registers, after
  placement, after the tree, in the shift stage and on the global routes; a
  clock delay cell at a memory's clock pin joins that fence as it is inserted.
- After the last repair every data input port whose loads are not one buffer
  gets a new buffer at its pin (``core_rst_n``, ``scan_en`` and six scan
  inputs in this run). ``test_mode`` meets the held clock muxes and keeps its
  buffering; it is a constant in every mode.
- The shift stage repairs the scan inputs with their ``-min`` input delay
  0.2 ns lower for that repair only.
- The memory leads are trimmed again on the global routes.

Failed flow run
---------------

The first version of the fence rule moved every cell on any memory pin into
the fence, logic on the memory outputs included (2,177 cells after placement,
among them 38 ``inv_16`` and the read-mux ``a22oi`` gates). Those cells' other
inputs come from outside, so more wires crossed the channel ends: global
routing stopped with GRT-0232 at 2,249 tracks of overflow, up to 187% near
(1827.0, 1764.0) um. The rule was narrowed to ties, buffers and delay cells
that serve only the memory.

Flow run at commit 7415967 (after)
----------------------------------

====================================== ================= =================
Figure                                 70 um, before     100 um, after
====================================== ================= =================
Global-route overflow (tracks)         613               6
Router violations, antenna nets        0, 0              0, 0
Setup, slow, flow extraction (ns)      +0.540            +0.353
Hold, fast, flow extraction (ns)       +0.077            +0.035
Design area, flow report (um2)         3,397,422 (65%)   3,413,951 (65%)
core_clk insertion, latest (ns)        2.561             2.306
core_clk skew (ns)                     0.347             0.230
pix_clk mean insertion (ns)            2.693             2.610
SRAM clock leads (ns)                  0.493 to 0.601    0.436 to 0.580
====================================== ================= =================

The clock-tree stage's own report reads the pixel tree at 2.804 ns mean
insertion, 0.004 ns over its window: it was padded to 2.737 ns and the stage's
last repair and legalization added the rest. The routed design meets it, and
the reading is listed in the pending list as a flow item.

Sign-off checks on the same layout (``slack``, ``clocks``, ``electrical``,
``routing``, ``antenna``; 12 minutes). The three failures are the pending rows
of the misses above, which nothing failed under any more; every judged item
passed::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   19 of 21 items passed
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    FAIL  slack        39 of 40 items passed
            fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=8.8432e+06 period_ns=6.45 setup_slack_ns=0.32211 hold_slack_ns=0.026457

The rows were removed. The whole sign-off run on this layout is recorded in
the next run record.
