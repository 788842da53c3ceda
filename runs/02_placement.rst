First placement at full size
============================

The outline was frozen from the first synthesis: 2,406,000 um2 of standard
cells with every flop counted as its scan twin, 62% utilization with the
macros, a 1.6:1 die and a 30 um margin. That gives a core of 2,915.04 x
1,799.28 um inside a die of 2,975.52 x 1,859.76 um, larger than the plan's
2,680 x 1,650 um because the lanes are larger than planned.

The first placement (commit fb0c701) left the worst SRAM read path at
-0.20 ns, because one pin register of a strip memory landed on the far side
of the wall. Fencing each SRAM wrapper's 138 registers into a 22.7 um strip
just outside its pin keep-out cured that. A state-memory enable gate placed
below the calibration memory gave ``A_REN`` a 3 ns slew, so the 70 um channel
under the state memory holds only that memory's pin registers.

============ =============== =============== ===========
Clock        Before fences   After fences    Target
============ =============== =============== ===========
core_clk     -0.20 ns        +0.111 ns       -0.32 ns
pix_clk      +2.55 ns        +2.554 ns       -0.50 ns
lens_clk     +8.5 ns         +8.509 ns       -1.00 ns
============ =============== =============== ===========

Slacks are at the slow corner with 5% derates, the 3% uncertainties and scan
flops in, with ideal clocks. Region density after placement was 0.62 to 0.63
in the lane bands and the centre strip and 0.30 in the hub, under the 0.70
limit. The floorplan check passed.
