First full synthesis and the lane count
=======================================

The first synthesis of the whole RTL ran at the slow corner (1.08 V, 125 C)
with the technology LEF, every register kept and the regional gates kept, at
``LANES`` = 4 (commit 9ded9cb, ``make synth``). The flat netlist had 135,391
cells with 19,652 registers, against the plan's 105,000. The per-unit count
comes from a second run that keeps the hierarchy, so its total is a little
higher.

================== ========= ============ ==========================================
Unit               Cells     Plan         Cause of the difference
================== ========= ============ ==========================================
correlator_lane    26,371 x4 20,000 x4    1,224 reference-row flops, 32 radix-4 multipliers, product, accumulator and bank registers
strip_writer       9,645     5,000        32-entry tables of open strips and stored strip status, pipelined sums
demodulator        5,922     6,000
strip_fifo         3,257     1,000        8 x 78 bits in flops and the read multiplexer
strip_memory       2,828     5,000        hold cells are added later by repair
pixel_tap          1,983     3,000
result_link        1,924     1,000        four-packet result queue
subpixel_fit       1,835     3,000
burst_sequencer    1,797     1,000
lane_crossbar      1,198     1,000
config_regs        1,118     2,000
lens_port          325       500
bus_stage          288       1,000
================== ========= ============ ==========================================

Lane count. Each lane adds about 26,400 cells. Two lanes would give about
82,600 cells, three about 109,000 and five about 161,800, so three lanes
come nearest the 105,000-cell target. The specification's pass limit
(``bench_pass_cycles`` at most 1,024) holds only at four or more lanes,
though: a pass is 128 cycles for each of ``ceil(32 / L)`` rounds, 1,408 cycles
at three lanes. Of the lane counts that meet the pass limit, four is nearest
the target, and the floorplan is designed for four, so ``LANES`` stays 4. The
block is about 29% over the planned size at four lanes, within the locked
limit of 210,000 cells.

Cell counts after the fixes of commit 630d38b are in
``build/flow/synth/cell_counts.txt`` of any run: 135,160 flat cells and 19,662
registers.
