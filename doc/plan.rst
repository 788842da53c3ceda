Wobble detector plan
====================

The wobble detector measures defocus in a multibeam SEM column. The
objective lens is wobbled about focus, so a defocused beamlet shows its image
shifted one way in wobble half A and the other way in half B. The block taps the
front-end image bus, keeps a 4-row by 64-pixel strip of every beamlet in each
half, correlates the live strip (half B) against the reference (half A) at 16
lags, fits the sub-pixel shift, demodulates it against the wobble sign and
sends a weighted focus word to the lens driver. Results also leave on a 32-bit
link to the host. One instance serves all 32 beamlets.

The block is ``wobble_detector``, one flat level in IHP SG13G2 with ten kit
SRAMs, about 105,000 cells, with a 155 MHz core clock. Everything that you see
at the ports is specified in *Wobble detector interface*. This document gives
the units, the memory map and schedule, clocking, resets, the floorplan and the
budgets that follow from them.

Data flow
---------

=================== ========== ===========================================================
Unit                Clock      Function
=================== ========== ===========================================================
``bus_stage``       pix        The two pass-through stages. Stage 1 also feeds the tap.
``pixel_tap``       pix        Line and column counts, strip window, window packets, marks, FIFO write, drop count.
``strip_fifo``      pix, core  Asynchronous FIFO of 8 words of 78 bits with Gray pointers.
``strip_writer``    core       Strip rules, strip addresses, half and sign of each strip, strip means, burst request.
``config_regs``     core       Packet decode, registers, counters, calibration write queue, read request queue.
``strip_memory``    core       Eight ``strip_ram`` wrappers with pin registers and the slot rule.
``lane_crossbar``   core       Read data to the lanes, with the strip mean as a tag.
``burst_sequencer`` core       Rounds, read addresses, lane controls, validity, regional gate enables.
``correlator_lane`` core       Mean removal, 16 lags of two-pixel multiply-accumulate, peak search. Four instances.
``subpixel_fit``    core       Parabola fit through the peak with one shared ``divider``.
``demodulator``     core       Sign, gain and integration, defocus, focus word, the state and calibration SRAMs.
``result_link``     core       Result queue, read-backs, packet arbiter, valid/ready port.
``lens_port``       core, lens Focus-word handshake and phase-marker crossing.
=================== ========== ===========================================================

The wrappers ``strip_ram``, ``state_ram``, ``clock_gate``, ``clock_mux``,
``sync_cell`` and ``reset_sync`` hold every kit cell and every synchronizer, so
that the units contain plain logic only.

Front end
---------

``bus_stage`` registers the 144-bit bus twice on ``pix_clk``, so the
acquisition block receives it exactly two cycles later. ``pixel_tap`` reads
stage 1. It counts lines and per-beamlet word columns, selects the window words,
keeps the upper byte of each pixel and writes one FIFO entry per window word or
packet. Window packets are decoded here, on ``pix_clk``, and a new window
applies at the next frame start, so a strip is never split between two windows.

Two marks travel through the FIFO in order with the words: the frame end and
the window change. A pending mark rides on the next entry that is written, or on
an entry of its own when no word is written in that cycle. A word that finds the
FIFO full is dropped and counted, but a mark is never dropped.

==== ======= ===========================================================
Bits Field   Use
==== ======= ===========================================================
63:0 data    Eight upper bytes (byte k from pixel k), or a packet payload
68:64 beamlet Strip word's beamlet
70:69 row     Strip row r
73:71 word    Strip word w in the row
75:74 kind    0 marks only, 1 strip word, 2 packet
76   end     A frame end precedes this entry
77   window  A window change precedes this entry (after the frame end)
==== ======= ===========================================================

Strip memory
------------

A strip word (beamlet b, half h, row r, word w) is stored in strip memory
``m = (b mod 4) + 4 (w mod 2)`` at address ``{h, b div 4, r, w div 2}``. The
four beamlets of a group (``b mod 4``) share a pair of memories, even words in
memory g and odd words in memory g + 4. Each memory holds 8 beamlets x 2 halves
x 16 words, exactly its 256 words.

The pairing follows the lanes: at four lanes, lane i handles only beamlets of
group i, so it reads only memories i and i + 4, and both face its band. The
even/odd split lets the writer keep up during a burst. A lane reads each of its
two memories once every four cycles (slot rule below), and successive strip
words of any beamlet alternate between the two memories. The writer therefore
loses at most one cycle in four on each memory, while the bus delivers at most
100 / 155 = 0.65 words per core cycle. Storing a whole strip in one memory, as
a first draft did, left the writer two slots in four on a memory that a lane
reads, 77.5 Mwords/s against the bus's 100, and an 8-word FIFO overflowed
within one strip.

Every SRAM input comes from a register and every output goes straight into a
register, at the macro's pin edge. A read requested in cycle t is in the output
register at the end of t + 2 and reaches the lane's input register at the end
of t + 3. A lane read always wins its cycle. The writer offers one word per
cycle and it is taken only in a cycle in which no read goes to that memory.

Writer
------

The writer takes FIFO entries in order and handles an entry's marks before
its content. For each beamlet it keeps one open strip (half, sign, expected
word, byte sum, an error flag) and, for each half, the status of the stored
strip (valid, sign, mean, fresh).

* Strip word 0 opens a strip in the half that is current at that moment, with
  the current sign. Opening a strip abandons one that was still open.
* A word other than the expected one is a gap. It is counted, the word is
  dropped, the strip is marked in error and the expected word moves past it,
  so one lost word counts one gap. A word with no open strip is a gap too.
* A word that arrives after the half has changed marks the strip in error.
* A word whose strip the running burst has not yet read (its round has not
  ended) is an overrun. It is counted and dropped and the strip is marked in
  error.
* A stored strip stays valid until the first word of its successor reaches
  the memory.
* Word 31 closes the strip. The stored status becomes valid when there was no
  error, the mean is ``(sum + 128) >> 8``, and the strip is fresh.
* A frame-end mark closes every open strip in error. If the frame's first
  strip word was taken in half B, the writer requests a burst with that word's
  sign.
* A window mark, or a pixel reset seen in the core, makes every stored and
  every open strip invalid.

A burst consumes the fresh flags of the strips it reads. A burst request that
arrives while a burst runs waits. One request is held and a later one
replaces it.

Burst schedule
--------------

A burst correlates all 32 beamlets in ``R = ceil(32 / L)`` rounds of 128
cycles, L being the lane count (``LANES``). In round k, lane i handles beamlet
``k L + i``. The schedule runs in frames of eight cycles. In each frame a lane
reads two live words (phases 0 and 2, even then odd memory) and two reference
words (phases 4 and 6), the reference one row ahead of the live strip. The
reference of the next round's first row is read during the last row of the
current one, so rounds follow each other without a gap. Four lead frames before
round 0 read the first reference row.

================ ============================= ==================================
Burst cycle      Event                         At L = 4
================ ============================= ==================================
4                first reference read          4
37               first operand issue           37
37 + 128 R - 1   last operand issue            1,060
37 + 128 R       one past the last issue       1,061
================ ============================= ==================================

The pass therefore takes ``128 R`` cycles (1,024 at four lanes), which
PASS_CYCLES records. Operand issue j (0 to 7) of a frame comes 5 + j cycles
after the frame starts, one cycle after the live word has reached the lane.

At four lanes every memory is read once every four cycles during a burst, at
phases 0 and 4 for the even memory of a pair and 2 and 6 for the odd one.

Correlator lane
---------------

A lane subtracts the strip mean from each byte as a word arrives, giving 9-bit
two's complement pixels. The next reference row fills a row buffer while the
current row is correlated from a 72-entry shift register (8 zeros ahead of the
64 pixels, zeros shifted in behind), which moves two pixels per issue. Each
issue multiplies two live pixels by the 17 reference taps they need, giving 32
products, and adds them into 16 accumulators. The pipeline registers the
operands, then the products, then the sums. The accumulators restart at each
round's first issue while the finished sums move to a result bank, and the peak
search and neighbour selection run on that bank.

The sums fit 25 bits: ``|c| <= 256 x 255 x 255 = 16,646,400 < 2^24``.

Fit and divider
---------------

The fit unit takes the lane results of each round in lane order. The fraction
``f = sign(e - a) floor(|e - a| 128 / D)`` with ``D = 2b - a - e`` comes from a
restoring divider that produces one quotient bit a cycle. Because b is the
largest sum, ``|e - a| <= D``, so the quotient needs 8 bits (0 to 128). Every
result gets a slot of 14 cycles, whether or not it needs a division, so each
result leaves the fit unit a fixed time after its round ends. D is zero only
when ``a = b = e``, a flat correlation, and the result is then flagged flat.

Demodulator
-----------

The demodulator holds per beamlet the running sum, the window's validity and
the last defocus in the state SRAM, and the calibration words in the
calibration SRAM. For each result it reads both entries, forms the term, writes
the state back and passes the result packet to the link. At the window's last
burst it adds ``weight x defocus`` into the focus sum as each beamlet closes,
so the focus word is ready a few cycles after the last result of the burst.
The rules are given in *Wobble detector interface*, section Integration and
focus word. An invalid beamlet with a non-zero weight makes the window send no
focus word, because a normalized sum over the remaining beamlets would need a
division and would hide the fault from the lens driver.

Where requests meet
-------------------

============================== ============================================================
Resource                       Outcome
============================== ============================================================
Strip memory, read and write   The lane read wins. The writer retries the same word next cycle.
Strip being read, new word     The word is an overrun: dropped, counted, its strip in error.
Strip FIFO full                The word is dropped and counted. Its strip has a gap and is invalid.
Window packet in a strip row   Applied at the next frame start. No strip mixes two windows.
Window change between halves   Every stored strip becomes invalid. Results stay invalid until both halves are taken again.
Calibration memory             Demodulator reads first, then read-backs, then the calibration write queue (2 entries, a full queue drops the packet and counts it).
State memory                   Demodulator first, then read-backs.
Result link                    Focus packet, then result packet, then read-back. Packets never interleave.
Result queue full              The result packet is dropped whole and counted. The focus loop is not stalled.
Read queue full                The request is dropped and counted.
Focus word while one is shown  The newer word waits and replaces any older waiting word.
Burst request while running    Held, one deep.
============================== ============================================================

Clocks and gates
----------------

========== ======== =================================== ================================
Clock      Period   Source                              Tree target (slow corner)
========== ======== =================================== ================================
core_clk   6.45 ns  South-centre pin                    Insertion 3.0 ns at most, skew 0.6 ns, 85% of flops gated
pix_clk    10.0 ns  West pin at wall height             Mean insertion 2.7 ns, skew 0.5 ns
lens_clk   20.0 ns  South pin                           Padded to the core's insertion
scan_clk   20.0 ns  South pin                           Through each domain's clock mux, balanced across domains
========== ======== =================================== ================================

The core trunk runs north from the south-centre pin and carries six regional
gates (``sg13g2_slgcp_1`` behind ``clock_gate``): one per lane, one for the
strip memories, writer and crossbar, and one for the fit unit and demodulator.
Each enable is a register in ``burst_sequencer`` placed beside its gate, with
no logic after it, and it is decided one cycle ahead. The lanes run only during
a burst. The memory region runs while the FIFO holds a word, the writer is busy,
a burst runs or the phase is unknown (so that the writer marks open strips
invalid at once). The fit region runs during a burst, while a calibration write
or a memory read-back waits, and while its own units are busy. Each enable
stays high for four cycles after the last activity, and every signal that
leaves a gated region is registered and idle before its clock stops.

The gated share is estimated at over 90% of the core flops: the lanes hold
about 11,000, the memory region about 3,000 and the fit region about 1,300,
against about 1,300 ungated ones (sequencer, configuration, link, FIFO read
side, lens port and synchronizers).

Gate enable timing. A regional gate sits at the trunk and sees the clock about
1.5 ns before the registers do. Its enable register is clocked at the leaf
level, so the enable path has ``6.45 - 1.5 = 4.95`` ns less the register's
clock to output and the gate's setup and uncertainty, about 4.2 ns, and its
hold check gains the same 1.5 ns. Any logic after the register would eat into
that margin, so there is none.

Modes and scan
--------------

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` 1), each held by case analysis. In shift mode the
``clock_mux`` at each domain root selects ``scan_clk``, every gate's test
enable is on and every reset is held released. The 16 chains each stay within
one clock domain (13 core, 2 pixel, 1 lens). They are stitched by location
after global placement, no chain ends on the first stage of a synchronizer, and
the first and last flop of each chain are the shift mode's port registers.
``scan_clk`` is delayed ahead of each mux so that every domain's shift arrival
is within 0.25 ns of the core's.

Resets
------

Each domain has its own reset port, asserted asynchronously and released
through ``reset_sync``, a shift register of 16 (core), 4 (pixel) or 3 (lens)
stages. Another domain's reset reaches a domain only through a ``sync_cell``,
as a synchronous clear, so the logic that keeps running sees no asynchronous
change. These four synchronizers have no reset of their own: they keep
sampling while their own domain is in reset, so that a domain leaving reset
sees the other domain's true state at once.

The regional gate enables are registers without a reset that load 1 while the
core is in reset, so every gated region is clocked during a core reset. A flop
with an asynchronous reset in a stopped region would otherwise keep its
power-up value in simulation when the reset never has an edge. Silicon would
reset it without a clock, but the netlist simulations must agree with it. The lengths make each domain's reset long enough for the others to see
it before it ends:

========== ============================== ===================================
Domain     Shortest internal reset        Slowest observer (two stages + one)
========== ============================== ===================================
core       (2 + 16) x 6.45 = 116 ns       lens, 3 x 20 = 60 ns
pixel      (2 + 4) x 10 = 60 ns           core, 3 x 6.45 = 19 ns
lens       (2 + 3) x 20 = 100 ns          core, 19 ns
========== ============================== ===================================

The FIFO side of the domain in reset clears at once and the other side clears
within three of its own cycles, before the first side is released. Neither
side can then read a stale pointer, and the first word after the release lands
at its own address. The table in *Wobble detector interface*, section Resets of
one domain, gives what the ports see.

On the lens side the focus hold register has no reset, and it stays fixed while
the request is high. A core reset that arrives just after a request rose
therefore gives the lens driver either no word or the whole word. A lens reset
makes the core withdraw its request and discard the waiting word, and the lens
side takes a new request only after seeing the request low, so a word is never
shown twice. During a lens reset the core keeps the last marker but treats the
phase as unknown, so no strip taken then is valid and the integration
restarts. The lens side sends its marker again after each core reset.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, at 62% starting
utilization (standard cells after scan insertion plus macros, over the core).
With about 1.9 mm2 of cells and 0.846 mm2 of macros (8 x 784.48 x 118.78 um
plus 2 x 784.48 x 64.36 um) the core needs ``(1.9 + 0.846) / 0.62 = 4.43``
mm2, which at 1.6:1 is about 2,680 x 1,650 um inside a die of about 2,740 x
1,710 um. The final figures are set from the first full synthesis and recorded
in the run records.

==================== ======================= =============================================== =======================
Row                  West (x 0 to 785)       Centre                                          East (x 1,895 to 2,680)
==================== ======================= =============================================== =======================
North edge           strip 0, R0             state SRAM R0 at the edge, calibration SRAM R0  strip 1, R0
                                             under it with a 100 um channel
Middle wall          strip 4 MX over         open (the hub)                                  strip 5 MX over
                     strip 6 R0                                                              strip 7 R0
South edge           strip 2, MX             open                                            strip 3, MX
==================== ======================= =============================================== =======================

The channel between the two centre memories was planned at 70 um and widened
to 100 um: the state memory's pin registers stand in it and all their wires
leave by its two ends, since the calibration memory below blocks Metal2 to
Metal4, and at 70 um global routing overflowed at both ends (run record "State
memory channel").

The three rows take 475 um of the 1,650 um height, leaving two lane bands of
about 587 um. Lane i sits in the band between memories i and i + 4, whose pins
both face it. A lane band of 785 x 587 um plus about 220 um of the centre strip
offers about 0.59 mm2 for a lane of about 0.36 mm2 of cells. The centre strip
holds the trunk with its gates and the sequencer, the hub at wall height, the
fit unit, demodulator and result link at the north and the writer, lens port,
clock muxes and test logic at the south.

The bus runs east-west over the middle wall on Metal5, the only layer that can
cross a macro, in a band of tracks that the power grid leaves free. Its west and
east pins lie within the wall's height. The pix clock mux, stage 1, the tap and
the FIFO sit at the west end of the hub and stage 2 at its east end, so each
785 um run over the wall is a single unbuffered wire, and nothing else is
placed in the hub. The floorplan holds for four lanes. At another lane count a
lane reads every memory pair, so a change of ``LANES`` brings a new floorplan
with a central crossbar.

Power and layers
----------------

Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps across
the rows and over each SRAM's Metal4 power pins, and TopMetal1 straps running
north-south, which are the block's power pins. TopMetal2 is left to the chip.
The static IR drop limit is 3% of the supply on each rail, with the grid fed
where the chip's TopMetal2 straps, assumed every 200 um, cross the TopMetal1
pins.

Budgets
-------

SRAM read. Clock to data out is 5.23 ns at the slow corner, 5.49 ns with the
5% derate. Against a scan flop's setup of about 0.30 ns and 0.19 ns of
uncertainty, the read has ``6.45 - 5.49 - 0.30 - 0.19 = 0.47`` ns at zero
skew. The skew target of 0.6 ns would allow a miss, so each SRAM's clock pin is
placed 0.4 to 0.6 ns ahead of its own pin registers, which raises the read
margin to about 0.9 ns.

SRAM input hold. The inputs need about 1.07 ns of hold at the slow corner
against about 0.36 ns of clock to output. The early SRAM clock recovers 0.4 to
0.6 ns of that, and the rest, about 0.3 ns, is one delay cell at each input,
added by hold repair.

Ports. The budgets count from the mean clock arrival at the port registers.

=============== ========== ========== ======================================================
Ports           Clock      Budget     Remaining inside the block
=============== ========== ========== ======================================================
``fe_``         pix_clk    in 4.5 ns  5.5 ns less uncertainty for 785 um of wire to stage 1
``acq_``        pix_clk    out 5.0 ns 5.0 ns less uncertainty from stage 2 over 785 um of wire
``res_``        core_clk   in 2.6 ns  3.66 ns for ``res_ready`` into the link registers
``res_``        core_clk   out 2.9 ns 3.36 ns from the link's output registers
``lens_``       lens_clk   in 8.0 ns  11.4 ns
``lens_``       lens_clk   out 9.0 ns 10.4 ns
``scan_``       scan_clk   8.0 ns     11.4 ns each way, shift mode only
=============== ========== ========== ======================================================

Focus loop. The loop runs from the last phase-B strip pixel at the west pins
to ``lens_valid``, within 300 core cycles beyond the pass.

================================================== ============ ===========
Step                                               Pix cycles   Core cycles
================================================== ============ ===========
Bus stage 1, tap and FIFO write                    5            8
Pointer synchronizer and FIFO read                              4
Writer, frame end, burst request and start                      6
Lead: first reference row and first issue                       37
Last round's drain and peak search                              8
Four fit slots of 14 cycles                                     56
Demodulator and focus sum                                       20
Lens handshake (two lens synchronizer stages + one)             14
Total beyond the pass                                           153
================================================== ============ ===========

The plan thus leaves about 147 cycles of the 300 unused. Pipelining the
pass-through stages or the loop would not help, because the neighbours fix the
two-cycle bus latency and the servo fixes the loop bound.

Verification
------------

The reference model and the testbench are written from this document and the
interface document. The workload runs full wobble periods for 32 beamlets and
prints ``FIGURE pass_cycles``, ``FIGURE round_gap_cycles`` and ``FIGURE
loop_cycles``. The other runs are listed with the review findings they answer in
*Wobble detector design review*.
