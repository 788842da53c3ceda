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
SRAMs, about 105,000 cells, with a 175 MHz core clock (section Speed grade).
Everything that you see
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
``strip_memory``    core       Eight ``strip_ram`` wrappers with pin registers, the slot rule and a ``band_select`` for each group.
``lane_crossbar``   core       A 4:1 select of band data for each lane, with the strip mean as a tag.
``burst_sequencer`` core       Rounds, read addresses, lane controls, validity, regional gate enables.
``correlator_lane`` core       Mean removal, 16 lags of two-pixel multiply-accumulate, peak search. Three instances.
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

Two marks travel through the FIFO in order with the words: the end of the
frame's strips and the window change. The strips end at the first of these:
the last strip word of every beamlet, a pixel word below the window, or a frame
start (*Wobble detector interface*, section Strip window). A burst therefore
starts as soon as the window has passed, whatever lines follow it in the frame. A pending mark rides on the next entry that is written, or on
an entry of its own when no word is written in that cycle. A word that finds the
FIFO full is dropped and counted, but a mark is never dropped.

===== ======= ===========================================================
Bits  Field   Use
===== ======= ===========================================================
63:0  data    Eight upper bytes (byte k from pixel k), or a packet payload
68:64 beamlet Strip word's beamlet
70:69 row     Strip row r
73:71 word    Strip word w in the row
75:74 kind    0 marks only, 1 strip word, 2 packet
76    end     The end of the frame's strips precedes this entry
77    window  A window change precedes this entry (after the strips' end)
===== ======= ===========================================================

Strip memory
------------

A strip word (beamlet b, half h, row r, word w) is stored in strip memory
``m = (b mod 4) + 4 (w mod 2)`` at address ``{h, b div 4, r, w div 2}``. The
eight beamlets of a group (``b mod 4``) share a pair of memories, even words in
memory g and odd words in memory g + 4. Each memory holds 8 beamlets x 2 halves
x 16 words, exactly its 256 words.

The even/odd split lets the writer keep up during a burst. Successive strip
words of any beamlet alternate between the two memories of its group, and the
burst reads a memory at most twice in each eight-cycle frame (schedule below),
so the writer keeps at least three cycles in four on every memory. The bus
delivers at most 100 / 155 = 0.65 words per core cycle. Storing a whole strip
in one memory, as a first draft did, left the writer two slots in four on a
memory that a lane reads, 77.5 Mwords/s against the bus's 100, and an 8-word
FIFO overflowed within one strip.

Every SRAM input comes from a register and every output goes straight into a
register, at the macro's pin edge. A read requested in cycle t is in the output
register at the end of t + 2 and reaches the lane's input register at the end
of t + 3. A lane read always wins its cycle. The writer has two write queues,
one for the even memories and one for the odd ones, each two entries deep. Each
offers its head word every cycle, and the word is taken in any cycle in which no
read goes to its memory. A strip word waits in the writer only while the queue
of its side is full, so each side has to store 0.325 words per cycle against at
least 0.75 free cycles of its memory.

Writer
------

The writer takes FIFO entries in order and handles an entry's marks before
its content. For each beamlet it keeps one open strip (half, sign, expected
word, byte sum, an error flag) and, for each half, the status of the stored
strip (valid, sign, mean, fresh).

* Strip word 0 opens a strip in the half that is current at that moment, with
  the marker's sign bit. Opening a strip abandons one that was still open.
  CONTROL ``sign_invert`` acts only in the demodulator, which latches it with
  the window restart as each burst starts.
* A word other than the expected one is a gap. It is counted, the word is
  dropped, the strip is marked in error and the expected word moves past it,
  so one lost word counts one gap. A word with no open strip is a gap too.
* A word that arrives after the half has changed marks the strip in error.
* A word of a beamlet whose round the running burst has not yet released is
  an overrun. It is counted and dropped and the strip is marked in error. An
  overrun on word 0 still opens its strip, in error. A word that arrives
  after the strips' end but before the burst they requested has started is
  no overrun and is handled as any other word.
* A stored strip stays valid until the first word of its successor reaches
  the memory.
* Word 31 closes the strip. The stored status becomes valid when there was no
  error, the mean is ``(sum + 128) >> 8``, and the strip is fresh.
* A strips-end mark closes every open strip in error. If the frame's first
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
cycles, L being the lane count (``LANES``, 3). In round k, lane i handles
beamlet ``3k + i``, so a burst has 11 rounds, and in the last one (beamlets 30
and 31) lane 2 is idle. The schedule runs in frames of eight cycles. In each
frame a lane reads two live words (phases 0 and 2, even then odd memory) and
two reference words (phases 4 and 6), the reference one row ahead of the live
strip. The reference of the next round's first row is read during the last row
of the current one, so rounds follow each other without a gap. Four lead
frames before round 0 read the first reference row.

================ ============================= ==================================
Burst cycle      Event                         At L = 3
================ ============================= ==================================
4                first reference read          4
37               first operand issue           37
37 + 128 R - 1   last operand issue            1,444
37 + 128 R       one past the last issue       1,445
================ ============================= ==================================

The pass therefore takes ``128 R`` cycles (1,408 at three lanes), which
PASS_CYCLES records. Operand issue j (0 to 7) of a frame comes 5 + j cycles
after the frame starts, one cycle after the live word has reached the lane.

Memory reads. Lane i reads group ``g = (3k + i) mod 4`` in round k, memory g
at phases 0 and 4 and memory g + 4 at phases 2 and 6. The three groups of a
round are consecutive, so they are distinct, and the fourth group is idle.
In the last row of a round the reference reads (phases 4 and 6) are for the
next round's beamlet ``3k + 3 + i``, whose group ``(g - 1) mod 4`` is lane i -
1's group for lanes 1 and 2 and the idle group for lane 0. A memory is
therefore read at most twice in a frame, once live and once for a reference,
and never by two lanes in one cycle. The groups repeat every four rounds:

======= ============ ============ ============ ========== ========================
Round   Lane 0       Lane 1       Lane 2       Idle       Next reference, lane 0
======= ============ ============ ============ ========== ========================
0       group 0      group 1      group 2      group 3    group 3
1       group 3      group 0      group 1      group 2    group 2
2       group 2      group 3      group 0      group 1    group 1
3       group 1      group 2      group 3      group 0    group 0
10      group 2      group 3      idle         0 and 1    none
======= ============ ============ ============ ========== ========================

Writer slots. The writer takes any cycle in which no read goes to the memory
of its word. During a burst a read memory gives it six cycles of eight, an
idle memory all eight, and outside a burst every memory gives it every cycle.
Words of one strip alternate between the even and the odd memory, so the
writer stores at least 0.75 words per core cycle (116 Mwords/s) against the
bus's 100 Mwords/s, and the FIFO covers only the crossing.

Crossbar
--------

Every lane reads every memory. The two memories of a group face one band, and
the schedule reads even memories only at phases 0 and 4 and odd ones only at 2
and 6, so in any cycle at most one memory of a band is read. A ``band_select``
at the group's wall-side memory (g + 4) follows that memory's read to its
output register and passes on the read data of whichever memory of the band
was read, 64 bits a band. ``lane_crossbar`` then selects, for each lane, one of
the four bands by the group that the sequencer sends three cycles after the
request (``select_group``), and registers it with the strip mean and the
reference flag in the lane's input register. A read requested in cycle t is in
the memory's output register at the end of t + 2 and in the lane's input
register at the end of t + 3, as at any lane count.

The band selects halve the wires that run from the bands to the crossbar, from
512 to 256. The crossbar has no register stage of its own, because the read
path from the farthest memory's output register meets the clock with about
2.2 ns to spare (Budgets).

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
focus word. A pending window restart, ``period_log2`` and ``sign_invert`` are
latched on the ungated core clock in the first cycle of each burst and used at
its first result, about 187 cycles later, so a CONTROL write or a lens reset
during a burst goes to the next one. A restart that arrives in the latching
cycle goes to the burst that latches. The window index and period that a
burst's results use are loaded at its first result, so a held burst that
starts before the running burst's last results leaves them alone. An invalid beamlet with a non-zero weight makes the window send no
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
Calibration memory             Demodulator reads first, then read-backs, then the calibration write queue (2 entries). A write is issued in every free cycle whose fit clock edge is enabled and leaves the queue in that cycle, and a packet's arrival opens the fit gate. A packet that finds the queue full is taken if a write leaves in the same cycle, and is otherwise dropped and counted.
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
core_clk   5.714 ns South-centre pin                    Insertion 3.0 ns at most, skew 0.6 ns, 85% of flops gated
pix_clk    10.0 ns  West pin at wall height             Mean insertion 2.7 ns, skew 0.5 ns
lens_clk   20.0 ns  South pin                           Padded to the core's insertion
scan_clk   20.0 ns  South pin                           Through each domain's clock mux, balanced across domains
========== ======== =================================== ================================

The core trunk runs north from the south-centre pin and carries five regional
gates (``sg13g2_slgcp_1`` behind ``clock_gate``): one for each of the three
lanes, one for the strip memories, writer and crossbar, and one for the fit
unit and demodulator. The gates of lanes 0 and 1 sit at the north tap, west and
east of the trunk, the gate of lane 2 at the south tap, the memory gate at the
tap just above the hub and the fit gate on the trunk at the north tap.
Each enable is a register in ``burst_sequencer`` placed beside its gate, with
no logic after it, and it is decided one cycle ahead. The lanes run only during
a burst. The memory region runs while the FIFO holds a word, the writer is busy,
a burst runs, the synchronized pixel reset is high or the phase is unknown (so
that the writer drops or marks open strips invalid at once). The fit region runs during a burst, while a calibration write
or a memory read-back waits, and while its own units are busy. Each enable
stays high for four cycles after the last activity, and every signal that
leaves a gated region is registered and idle before its clock stops.

A lane's activity in a burst lasts from its first read to the report of its
last round (``round_done``). In functional mode the lane's clock gives its last
edge five cycles after that report and no edge until the next burst starts, so
lane 2 is also stopped through the last round. A core reset holds every gate
open, and the lane clocks stop two cycles after it ends.

The gated share is estimated at about 90% of the core flops: the three lanes
hold about 9,100, the memory region about 3,000 and the fit region about 1,300,
against about 1,300 ungated ones (sequencer, configuration, link, FIFO read
side, lens port and synchronizers).

Gate enable timing. A regional gate sits at the trunk and sees the clock about
1.5 ns before the registers do. Its enable register is clocked at the leaf
level, so the enable path has ``5.714 - 1.5 = 4.21`` ns less the register's
clock to output and the gate's setup and uncertainty, about 3.5 ns, and its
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

Each domain has its own reset port, released through ``reset_sync``, a shift
register of 16 (core), 4 (pixel) or 3 (lens) stages. In each synchronizer the
top two stages have no asynchronous clear, so every domain enters reset at the
second edge of its clock after the port falls, the first of the two stages
taking the metastability. The memory clocks run through a core reset, and a
pin register cleared between edges could change a memory's inputs inside its
setup and hold window and store a partial word or write another entry. The
pixel and lens domains hold state that the core reads through their resets
(below), and a register without a reset that loads from one that clears
between edges can load part of a word, or load at all when a decoded enable
glitches. Cleared from a clocked source, every register of a domain changes in
one cycle. The core's tree reaches its clear pins 2.6 to 3.2 ns after the
synchronizer's clock edge at placement, and the memories are clocked about
0.5 ns ahead of the synchronizer, so a memory's pins clear 3.3 to 4.1 ns
after the memory's own edge. Its hold window ends about 0.9 ns after that
edge, and its setup window at the next edge opens about 1.8 ns after the last
pin has cleared, since the memory's setup times are negative. Recovery and
removal checks time the release on these
trees, but no timing check traces the clear itself, so the port registers
whose change reaches the pins (the result link, the acquisition bus and
``lens_valid``) clear synchronously at the next edge instead.

Another domain's reset reaches a domain only through a ``sync_cell``,
as a synchronous clear, so the logic that keeps running sees no asynchronous
change. These four synchronizers have no reset of their own: they keep
sampling while their own domain is in reset, so that a domain leaving reset
sees the other domain's true state at once. The state that one domain reads
from another must not change under the other domain's reset while it may be
read:

============================= ========== ==========================================================
Crossing state                Read by    At a reset of its own domain
============================= ========== ==========================================================
FIFO entries, write pointer   core       Kept. They clear at a core reset, while the core cannot read them.
Drop count (Gray)             core       Kept. It clears at a core reset, and the core adds every step it sees.
Phase marker (``phase_held``) core       Kept, since it has no reset. It loads only while no toggle is in flight.
Focus hold register           lens       Kept, since it has no reset. It loads only while the request is low.
FIFO read pointer             pixel      Follows the write pointer through a core reset. A word that the pixel side writes or drops while it samples the jump is cleared with the rest of its side.
Handshake levels, toggles     both       Cleared. Each is one bit, and the side that reads it sees the reset in it. The core stages the toggle change of a lens reset like a marker and drops it, since the lens clear reaches it within a cycle.
============================= ========== ==========================================================

The regional gate enables are registers without a reset that load 1 while the
core is in reset, so every gated region is clocked during a core reset. A flop
with an asynchronous reset in a stopped region would otherwise keep its
power-up value in simulation when the reset never has an edge. Silicon would
reset it without a clock, but the netlist simulations must agree with it.

The lengths make each domain's reset long enough for the others to see it
before it ends:

========== ============================== ===================================
Domain     Shortest internal reset        Slowest observer (two stages + one)
========== ============================== ===================================
core       15 x 5.714 = 86 ns             lens, 3 x 20 = 60 ns
pixel      3 x 10 = 30 ns                 core, 3 x 5.714 = 17 ns
lens       2 x 20 = 40 ns                 core, 17 ns
========== ============================== ===================================

At a core reset the write side, entries included, clears within four pixel
edges, while the core is still in reset, and the read side sets its pointer to
the synchronized write pointer on every core edge of the reset. The two
therefore agree even when ``pix_clk`` stops through the core reset and the
write side keeps its pointer. At a pixel reset the write side keeps its pointer and its entries, and
the read side sets its pointer to the synchronized write pointer for as long
as the synchronized reset is high, which it sees within three core cycles.
An entry that the core takes before then is read whole, the entries still
waiting are dropped, and no entry is read twice, because the write pointer
never jumps. The read pointer's own jump comes while the pixel side is still
in reset, so its synchronizer there never samples it. In both cases the first
word after the release lands at the address that both sides expect. The
table in *Wobble detector interface*, section Resets of one domain, gives what
the ports see.

Reset distribution. Each domain's reset leaves its synchronizer's last stage
through the test-mode OR and fans out to every asynchronous reset pin of the
domain, some 15,000 in the core. Before the trees are built, every buffer and
inverter that global placement put behind a synchronizer or an OR is taken
out, and each load goes back to the OR's output or, behind an odd number of
inverters, to one inverter beside it. The tree builder then makes one balanced
tree of fanout 8 on that net, as for a clock, and the tree's nets are held
against repair until routing. Repair reads a long tree wire as a fault and
would otherwise string buffers along it: at release 1.0 thirty of them in
series brought the farthest core reset pin to 4.9 ns after the synchronizer.
Held, the core tree reaches its pins 2.6 to 3.2 ns after the synchronizer's
clock edge at placement. The sign-off times recovery and removal on every reset pin.

On the lens side the focus hold register has no reset, and it stays fixed while
the request is high. The held phase marker has no reset either, and it loads
only once the core has taken the previous marker, so a lens reset, taken at a
lens clock edge, never changes it while the core takes it. A core reset that arrives just after a request rose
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
The three-lane netlist has 1,928,500 um2 of cells with every flop counted as
its scan twin, and the macros take 846,423 um2 (8 x 784.48 x 118.78 um plus 2 x
784.48 x 64.36 um), so the core needs ``(1.929 + 0.846) / 0.62 = 4.476`` mm2.
With a 30 um margin that gives a core of 2,694.24 x 1,659.42 um inside a die of
2,754.72 x 1,719.90 um.

==================== ======================= =============================================== =======================
Row                  West (x 0 to 784)       Centre                                          East (x 1,910 to 2,694)
==================== ======================= =============================================== =======================
North edge           strip 0, R0             state SRAM R0 at the edge, calibration SRAM R0  strip 1, R0
                                             under it with a 100 um channel
Middle wall          strip 4 MX over         the hub                                         strip 5 MX over
                     strip 6 R0                                                              strip 7 R0
South edge           strip 2, MX             lane 2                                          strip 3, MX
==================== ======================= =============================================== =======================

The macro rows stay where the bus and the memory pins need them. The bus
crosses the wall on Metal5, the only layer that can pass over a macro, and the
pin edges of each group's two memories face one band: group 0 the north-west
band, group 1 the north-east, group 2 the south-west and group 3 the
south-east. Every SRAM input comes from a register and every output goes into
one, in a 22.7 um strip just beyond the 40 um pin keep-out. Each group's band
select stands in the strip of its wall-side memory, the one nearer the hub, so
the read data of all eight memories leaves the four bands there.

The channel between the two centre memories was planned at 70 um and widened
to 100 um: the state memory's pin registers stand in it and all their wires
leave by its two ends, since the calibration memory below blocks Metal2 to
Metal4, and at 70 um global routing overflowed at both ends (run record "State
memory channel").

Crossbar and hub. Each lane reads every memory, so the crossbar's 256 input
wires come from the band selects of all four bands, and the point nearest to
all of them is the middle of the core at wall height. The crossbar therefore stands in the hub,
between the pix clock mux, stage 1, the tap and the FIFO at the hub's west end
and stage 2 at its east end. The hub is 1,125 x 238 um and holds about 0.15
mm2 of cells, 59% of its rows. The bus crosses the walls on Metal5 in a band of
183 tracks (87.8 um) centred on the wall height, which the power grid keeps
free of Metal5 straps over the walls. In the hub the rails reach the TopMetal1
straps through via stacks, and the bus wires pass between them. The
crossbar's wires reach it from the bands on Metal3 and enter it from north and
south on Metal2 and Metal4, so they cross the bus at right angles on other
layers and take none of its tracks. The crossbar's 216 output wires leave the
hub northward to lanes 0 and 1 and southward to lane 2.

Lanes. A lane has about 0.395 mm2 of cells, and global placement adds about
0.044 mm2 of buffers to its nets, because the kit's sign-off holds every net to
a fanout of eight. Each lane region is sized at 0.654 mm2, 67% after placement.
Lanes 0 and 1 take the north-west and north-east bands between the pin-register
strips, 657.7 um high, from the core edge to the halo of the centre memories
(944.7 um wide), and below the calibration memory's keep-out they reach 60 um
further towards the trunk. Lane 2 takes the centre below the hub, 1,105 x 520
um, and reaches 130 um into each south band. The wall is not at mid-height but
638.8 um above the core's south edge, the height at which the south lane's
region equals a north one. The regions guide global placement only, so that the
buffers that repair adds to a lane's nets may stand beside them.

The core and lens clock muxes are fixed beside their pins at the centre of
the south edge before global placement, so the core trunk starts at its pin.
The bus pins lie beside the walls, where no cell can stand, so the buffers of
the ``fe_`` and ``acq_`` ports stand beside the stage 1 and stage 2 registers
in the hub, and each bus wire runs straight over its wall on Metal5 from the
pin.

The rest of the logic fills what the lanes leave. The fit unit, demodulator,
result link and configuration registers sit in the centre north around the
trunk, below the centre memories, and the writer, sequencer and lens port sit
in the south bands and beside the trunk. No region is planned above 70%
density after placement.

================ ================== ============================================
Region           Planned share      Contents
================ ================== ============================================
lane_0, lane_1   67% each           one lane each
lane_2           67%                lane 2
hub              59%                bus stages, tap, FIFO, crossbar
centre_north     about 62%          fit, demodulator, link, configuration
south bands      about 60%          writer, sequencer, lens port, test logic
================ ================== ============================================

Power and layers
----------------

Signals use Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps
running north-south, which are the block's power pins, and Metal5 straps over
each SRAM's Metal4 power pins. Metal5 runs parallel to the rails, so straps on
it over the rows would only cut the via stacks of the other supply. TopMetal2 is left to the chip.
The static IR drop limit is 3% of the supply on each rail, with the grid fed
where the chip's TopMetal2 straps, assumed every 200 um, cross the TopMetal1
pins.

The rails reach the TopMetal1 straps through via stacks. Each stack has two
cut columns, so its Metal2 to Metal4 pads are 0.7 um wide, and the stacks
stand in a checkerboard: a rail is joined to every other strap of its supply,
151.2 um apart, and the next rail of that supply to the straps between. Stacks
as wide as the 4 um strap took eight of the thirteen vertical tracks under a
strap, and a stack's TopVia1 pad takes a third of the Metal5 tracks across the
strap in its row. At release 1.0 global routing overflowed on 44 gcell edges,
all in strap columns at the west end of the hub and the east edge of the
south-west band, where the bus enters and the band's traffic turns towards the
hub and lane 2.

Spare cells and fill
--------------------

A later fix in metal alone needs gates already on the die. Spare cells are
placed in islands right after the power grid, before global placement, and are
fixed from then on, so that placement, repair and the tree builder work around
them. The islands sit on an 11 x 7 grid over the core (245 x 237 um), each
moved to the nearest free rows clear of the macros, the keep-outs, the trunk,
the clock pins and the pin-register fences. An island in the hub joins the
hub's fence. Every cell then has an island within 200 um, except the state
memory's pin registers, whose channel holds no other rows: they are within
280 um. An island in that fence would push a register away from its pin, and
in a trial one register's wire then ran round the calibration memory.

Each island holds 31 cells in three rows, 41.3 um wide:

==================== ===== ==============================================
Cell                 Count Use
==================== ===== ==============================================
``sg13g2_dfrbpq_1``  4     Register with asynchronous reset, no scan
``sg13g2_nand2_1``   2     Two-input gates
``sg13g2_nand2_2``   1
``sg13g2_nor2_1``    2
``sg13g2_and2_1``    2
``sg13g2_or2_1``     2
``sg13g2_xor2_1``    2
``sg13g2_mux2_1``    2     Two-input multiplexer
``sg13g2_a21oi_1``   1     AND-OR and OR-AND inverting gates
``sg13g2_o21ai_1``   1
``sg13g2_inv_1``     2     Inverters and buffers
``sg13g2_inv_4``     1
``sg13g2_buf_2``     1
``sg13g2_buf_4``     1
``sg13g2_tielo``     7     Ties, at most eight inputs each
==================== ===== ==============================================

The 77 islands hold 2,387 cells and 34,787 um2, 1.6% of the standard-cell
area. Every spare input is tied low, so a register is held in reset with its
clock low, and every output is left open. The spares draw no dynamic power,
take no clock tree and are on no scan chain. Their names begin with
``spare_``, which the equivalence check uses to leave them out. Every spare
but the registers is held against repair. The tree builder stops on a held
register, so the registers are only fixed.

The rows left empty after routing are filled with the kit's decoupling
capacitor cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) before detailed
routing, and plain fill cells take only the gaps of one to three sites that no
sum of decap widths fits. The keep-outs stay empty.

Budgets
-------

SRAM read. Clock to data out is 5.15 to 5.30 ns at the slow corner, up to
5.57 ns with the 5% derate. Against a scan flop's setup of about 0.30 ns and
0.171 ns of uncertainty, the read has ``5.714 - 5.57 - 0.30 - 0.171 = -0.33``
ns at zero skew, so it can close only with the memory clocked early. Each
SRAM's clock pin is placed 0.45 to 0.6 ns ahead of its own pin registers. The
lower end leaves about 0.1 ns of read slack after the register's wire. The core
skew target of 0.6 ns counts every sink of the domain, the memory clock pins
included. The memory pins are the earliest sinks, so the target holds only if
each memory's pin registers stand within about 0.15 ns of the domain's latest
register. The clock tree places the pin registers where their region's tree
puts them, up to 0.28 ns earlier, so the skew over every sink misses the
target (README, section Targets and results).

SRAM input hold. The inputs need about 1.07 ns of hold at the slow corner
against about 0.36 ns of clock to output. The early SRAM clock recovers 0.4 to
0.6 ns of that, and the rest, about 0.3 ns, is one delay cell at each input,
added by hold repair.

Crossbar read. The lane's input register is the crossbar's output register and
stands in the hub. The farthest read runs from the output register at the far
end of strip 1 (north-east corner), down the band to the band select at strip
5 and on to the crossbar register at the west side of the hub, up to 2.5 mm in
all. Clock to output takes about 0.45 ns, the buffered wire
about 0.6 ns per mm at the slow corner (1.5 ns) and the band select with the
two levels of the 4:1 select about 0.9 ns, 3.0 ns in all with the 5% derate.
The pin registers sit at the late edge of the 0.6 ns skew window, so the
crossbar register may see the clock 0.6 ns earlier, which leaves ``5.714 -
0.171 - 0.6 - 0.4 = 4.54`` ns against a setup of 0.4 ns, and about 1.1 ns to
spare. From the crossbar register the word runs up to 1.5 mm into a lane and
through the mean subtraction to the lane's first register, about 3.6 ns against
5.1 ns.
A register stage in the crossbar would add a cycle of read latency and about
200 registers for no gain, so there is none.

Ports. The budgets count from the mean clock arrival at the port registers.

=============== ========== ========== ======================================================
Ports           Clock      Budget     Remaining inside the block
=============== ========== ========== ======================================================
``fe_``         pix_clk    in 4.5 ns  5.5 ns less uncertainty for 785 um of wire to stage 1
``acq_``        pix_clk    out 5.0 ns 5.0 ns less uncertainty from stage 2 over 785 um of wire
``res_``        core_clk   in 2.6 ns  2.94 ns for ``res_ready`` into the link registers
``res_``        core_clk   out 2.9 ns 2.64 ns from the link's output registers
``lens_``       lens_clk   in 8.0 ns  11.4 ns
``lens_``       lens_clk   out 9.0 ns 10.4 ns
``scan_``       scan_clk   8.0 ns     11.4 ns each way, shift mode only
=============== ========== ========== ======================================================

Focus loop. The loop runs from the last phase-B strip pixel at the west pins
to ``lens_valid``, within 300 core cycles beyond the pass.

==================================================== ============ ===========
Step                                                 Pix cycles   Core cycles
==================================================== ============ ===========
Bus stage 1, tap and FIFO write                      5            8
Pointer synchronizer and FIFO read                                4
Writer, strips-end mark, burst request and start                  6
Lead: first reference row and first issue                         37
Last round's drain and peak search                                8
Two fit slots of 14 cycles (beamlets 30 and 31)                   28
Demodulator and focus sum                                         20
Lens handshake (two lens synchronizer stages + one)               14
Total beyond the pass                                             125
==================================================== ============ ===========

The plan thus leaves about 175 cycles of the 300 unused. The last round holds
only two beamlets, so it has two fit slots where a full round has three. Pipelining the
pass-through stages or the loop would not help, because the neighbours fix the
two-cycle bus latency and the servo fixes the loop bound.

Speed grade
-----------

The detector is built for ``core_clk`` at 5.714 ns (175 MHz) with 0.171 ns of
setup uncertainty. A layout that meets this grade also meets the 155 MHz part
(6.45 ns), which release 1.2 remains. The function, the outline, the pins, the
ten memories and their places, the other clocks, the port budgets and the
cycle counts are those of the 155 MHz part: the correlator pass takes 1,408
cycles and the focus loop 1,516, against goals of 1,408 and 1,708.

The shorter period is met by the following changes:

=================== ===================================== ========================================
Unit or step        Path at the first 5.714 ns placement  Change
=================== ===================================== ========================================
``demodulator``     ``item_shift`` to ``partial_low``,    The 16 x 16 gain product is built from
                    -0.505 ns                             four 16 x 4 digit products, added in
                                                          the next stage, where the stage held two
                                                          16 x 8 products.
``demodulator``     ``weight`` to ``weighted_low``,       The weight product is built from four
                    -0.319 ns                             digit products in the same way.
Synthesis           647 endpoints that synthesis had      Late delays derated 5% above the
                    timed as met, on long wires and       sign-off's in synthesis, and its high
                    small multipliers                     effort.
``correlator_lane`` ``product_first`` to ``correlation``, Each accumulator loads zero as a round's
                    -0.003 ns at sign-off on a later      first operands are registered, so no
                    layout                                select of 400 loads leads the sum.
SRAM clock leads    Every memory read, -0.24 ns with      Each memory leads its pin registers by
                    ideal clocks                          0.45 to 0.6 ns (section Budgets); the
                                                          flow aims at 0.50 to 0.59 ns.
=================== ===================================== ========================================

The peak search's compare, the longest path at 155 MHz, did not fail at the
first 5.714 ns placement and meets the period unchanged.

Each crossing is bounded by the period of the faster clock that it touches,
less that clock's setup uncertainty: 5.543 ns for every crossing, the core
reset and the static scan pins in functional mode, 9.7 ns for the pixel reset,
19.4 ns for the lens reset and 19.4 ns for every reset in shift mode. The
bits of a Gray pointer and a held word then settle within less than one
period of the faster clock.

Power recovery
--------------

Release 2.1 draws 88.64 mW in the sign-off's power check on the workload run
(typical corner, 1.20 V, 25 C). A flop that takes every core edge costs about
7.6 uW and a lane flop about 1.8 uW, because the lanes run only in bursts.
Most flops outside the lanes belong to tables that load one entry at a time,
yet take every edge of their region's clock through a hold multiplexer. The
power recovery cuts the workload power to at most 75.0 mW at the 175 MHz grade,
with the function, ports, register map, latencies, outline, pins and memory
places unchanged.

========================= ============== ============== ====================================
Class                     Release 2.1    Release 2.2    Note
========================= ============== ============== ====================================
Flops                     52.97 mW       33.26 mW       Internal power, mostly at the clock pin
Clock network             21.58 mW       16.94 mW       Release 2.1's leaf inverters 8.3 mW
Combinational             13.47 mW       12.32 mW
SRAM                      0.61 mW        0.61 mW
Leakage                   0.08 mW        0.08 mW
Total                     88.64 mW       63.13 mW       Limit 75.0 mW
========================= ============== ============== ====================================

The release 2.2 figures are those of its release run. The classes of each run
add up to a little more than its total (88.71 and 63.21 mW), as the check
reports them.

Flop power by unit in release 2.1 (from the power check's instance report),
with release 2.2's beside it:

=================== ====== ======= ======= ============================================
Unit                Flops  mW      2.2 mW  Main registers
=================== ====== ======= ======= ============================================
``strip_writer``    2,267  12.4    3.9     Stored means 512, strip sums 512, strip state
                                           288, queues 296, input buffer 156, word stage
Each lane           3,036  5.0-5.6 5.0-5.6 Window, accumulators, products, next row
``strip_memory``    1,112  5.5     1.1     SRAM pin registers: data in 512, data out 512
``burst_sequencer`` 461    3.2     3.2     Tag means, read addresses, pending flags
``result_link``     446    3.0     0.4     Result queue, skid and read-back words
``strip_fifo``      656    2.4     1.1     Eight entries of 78 bits (pixel clock)
``pixel_tap``       509    2.4     2.1     Column counts, word and entry data (pixel clock)
``bus_stage``       288    2.3     2.3     The two pass-through stages (pixel clock)
``config_regs``     267    2.0     0.4     Calibration and read-back queues, event counters
``lane_crossbar``   222    1.3     0.4     Word data, means
=================== ====== ======= ======= ============================================

Entry gates
~~~~~~~~~~~

A table whose entries load one at a time gets one clock gate for each entry,
or for each group of registers of one entry that always load together. A gate
serves 8 flops or more. It is a ``clock_gate`` (``sg13g2_slgcp_1``) with
``test_mode`` at its test enable, placed below the regional gate of its
registers, or on the ungated core clock, or on ``pix_clk`` for the FIFO and
the tap. A gated register loads on every edge of its gated clock, so its load
condition lives in the gate's enable alone and the hold multiplexer goes. A
fault in the enable of a table entry then changes the data stored in it,
which the testbench sees. Where a gate also opens for a clear that touches
only some registers of its group (a beamlet's open and good flags), the
others keep their value in that cycle through a hold multiplexer, since an
open strip's expected word, bank and sign are still read after its good flag
is cleared.

The gates as built are listed below. Each enable except the FIFO entries' is
also ORed with the inverted domain reset.

=================== ==================================== ===== ===== =============================================
Unit                Group                                Flops Gates Enable
=================== ==================================== ===== ===== =============================================
``strip_writer``    Stored mean and sign, per beamlet    9     64    Table write of a closing strip to this
                    and half                                         beamlet and half
``strip_writer``    Strip sum, per beamlet               16    32    Table write to this beamlet
``strip_writer``    Strip state (expected word, bank,    9     32    A pixel word of this beamlet in the word
                    sign, open, good), per beamlet                   stage, or any mark that clears open or good
``strip_writer``    Input buffer, per slot               78    2     A pop into the slot, or a move to slot 0
``strip_writer``    Word stage                           143   1     Advance
``strip_writer``    Sum read, sum and table stages       30,   3     A pixel word in the word stage, a word in the
                                                         37,         sum read stage, a word in the sum stage
                                                         27
``strip_writer``    Packet data                          64    1     A packet word
``strip_writer``    Write queue head and tail, per side  74    4     A free slot and a word to take: the tail to
                                                                     move, or a pixel word of that side in the
                                                                     word stage
``strip_memory``    SRAM address and write data, per     72    8     The next cycle's access (read request, or a
                    memory                                           write here)
``strip_memory``    SRAM read data, per memory           64    8     The registered read flag
``lane_crossbar``   Word data and mean, per lane         72    3     The lane's select
``result_link``     Result queue entry                   57    4     A push into that entry
``result_link``     Focus word, read-back request and    10 to 6     Their load conditions
                    data, next and result words, skid    33
``config_regs``     Calibration and read-back queue      10,   6     A push into that entry
                    entries                              37
``config_regs``     Event counters                       16    6     The counted event
``strip_fifo``      Entry                                78    8     A write into that entry, or a core reset
``pixel_tap``       Word and entry fields                103,  2     A bus word, a pixel or forwarded word
                                                         74
=================== ==================================== ===== ===== =============================================

In all, 190 entry gates clock 4,825 flops: 3,415 in the memory region, 609
on the ungated core clock and 801 on ``pix_clk``. Where an enable is wider than
the exact load (the strip state, the buffer slots, the sum read stage and the
queues), the extra loads store the same value or a value that is never read
while its valid flag is low. The FIFO entries' enable comes from the tap's write
strobe, about five levels of logic, which the 10 ns pixel period leaves ample
time for.

Registers that load on every edge by design stay on their region's clock:
the bus stages, the pipeline registers of the sequencer's tags, the valid,
fresh and pending flags (which load and clear under several conditions of
their own), the port registers, the synchronizers and the enable registers of
the regional gates. The sequencer's read addresses stay too, because their
load condition (phase, round and beamlet select) is deeper than three levels.
The lanes stay under their regional gates alone, since their flops cost a
quarter of the others' and the target was met without them. Their next
reference row (576 flops a lane, loaded once a row in eight slots) and their
correlation registers (400 flops a lane, loaded once a round) are the next
step if more power must go.

Enable timing
~~~~~~~~~~~~~

Each entry enable is a decode of registered signals (a write index and a
strobe), at most three levels of logic, or a register. The CONFIG_DROPS
counter's enable is the exception, since a drop depends on the same cycle's
grant from the demodulator. Each gate is placed
beside its register group, so its clock runs only the delay of its own
subtree, about 0.2 to 0.4 ns, ahead of its flops, and its enable path has most
of the period. Every enable meets setup and hold at its gate without a timing
exception, as the regional enables do. A gate's flops arrive later than the
flops beside it on the same leaf by the gate's delay and one buffer level, about
0.3 ns, which the core skew target of 0.6 ns has room for only if the rest of
the tree stays near release 2.1's 0.22 ns.

Clears and resets
~~~~~~~~~~~~~~~~~

Every synchronous clear of a gated register also opens its gate: the clear at
a strip start or frame end, the clear by another domain's synchronized reset,
and a table's clear at a core reset. As with the regional gates, every entry
gate is held open while its domain is in reset (its enable is ORed with the
inverted domain reset), so that the latch inside the gate holds a known value
when the reset ends and the netlist simulations, which start from unknown
values, see clocks of known value on every gated register. Every gated register
keeps its asynchronous reset, which holds it at its reset value for the whole
reset, so an edge through the open gate changes no stored value then. The FIFO
entries are the exception. The core may still read them in the cycles before
the synchronized pixel reset reaches it, so they have no reset, and their
gates stay closed through a pixel reset and open only for a write or for the
clear at a core reset. Their enables are known in reset all the same, because
the tap's write strobe is then low.

SRAM pin registers
~~~~~~~~~~~~~~~~~~

Each strip memory's address and write data registers (72 flops) load only on
an access, so they go behind an input gate whose enable is the next cycle's
access (its read request, or a write to it). The enable and write registers
(``pin_enable``, ``pin_write``) stay on the region clock and load on every
edge, because a register that loads only when it is set never clears: a held
``pin_enable`` would keep the memory reading, and ``band_select`` would take
the odd memory's word as the even one's reference. The read data registers (64
flops) go behind an output gate that opens only at the edge that takes a
read's data, from the registered read flag. The register then holds a read's
word until the next read, where release 2.1 took the memory's output on every
edge. Each memory's clock lead of 0.45 to 0.6 ns is measured against the gated
pin registers, whose clock arrives later by the gate's delay, so the flow
trims the memory's own clock to keep the lead in its window.

A pin gate that opens too often changes no port, because the memory ignores its
address and data while ``pin_enable`` is low and the lanes take band data only
when it is valid. So the gating check's monitor also watches the pin gates
and one such fault is planted for the sign-off's faults check. Outside a reset,
an input gate's clock may pulse only at an edge where ``pin_enable`` loads 1,
and an output gate's only at the edge after a read, and each such edge must
have its pulse. During a core reset the gates are held open, and the monitor
does not judge them.

Clock tree
~~~~~~~~~~

The entry gates are sinks of the regional trees, and each drives a small tree
of its own, built with the leaf cluster size of 8 that the kit's fanout limit
sets. A group of up to 64 flops has one buffer level below its gate and a
larger one two, so the flow balances the groups of a region by padding, as it
balances the regions. The tree must meet core insertion 3.0 ns, skew 0.6 ns
over every sink of the domain (section Budgets), ``pix_clk`` insertion 2.7 ns within 0.1 ns and skew 0.5 ns, and the
memory leads. The gated share counts every flop behind any gate and rises
from 91.5%. The clock network's 21.6 mW is read by buffer size and level
before the tree is rebuilt: the padding that brings ``pix_clk`` to 2.7 ns
belongs near its root, ahead of the mux, not at its leaves.

Every gate passes the clock in shift mode, the 16 chains stay, each in one
domain, and the latches inside the gates are not scanned.

Estimate
~~~~~~~~

The groups above hold about 4,600 flops behind about 190 entry gates. In
release 2.1 these flops draw about 24 mW: 11.3 mW in the writer, 5.4 mW at
the SRAM pins, 2.3 mW in the FIFO and 5 mW in the crossbar, link,
configuration, sequencer and tap. The FIFO and table entries load once in 8
to 64 cycles, and the writer's buffer, word stage and queues on most pixel
words, so about 17 to 21 mW of flop power and 2 to 4 mW of leaf buffers go,
against about 1.5 mW for the gates and their small trees. That gives about
65 to 71 mW (the power check's classes add up to 88.71 mW against its total of
88.64 mW, so the estimate is good to about 0.1 mW at best). The target is
judged on the first routed trial with the sign-off's power check on the
workload, before any closure work. If it is missed there, the next
milliwatts are taken from the same table by unit and register: the lanes'
next row and correlation registers, the clock network's buffers and the
``pix_clk`` padding.

Verification
------------

The reference model and the testbench are written from this document and the
interface document. The workload runs full wobble periods for 32 beamlets and
prints ``FIGURE pass_cycles``, ``FIGURE round_gap_cycles`` and ``FIGURE
loop_cycles``. The other runs are listed with the review findings they answer in
*Wobble detector design review*.

Neither the regional gates nor the timing of the lane's window shift change
anything that you can see at the ports, so two checks stand beside the
testbench. The gating check repeats every run of the testbench
with a monitor bound to the lane clocks, which holds each lane to the rule in
section Clocks and gates and also requires a clock edge at every operand issue.
The lane window proof shows that a lane whose reference window shifts on every
cycle, not only at issues, gives the same results as the lane as written, under
the issue schedule that it proves on the burst sequencer. Both checks fail on a
copy of the RTL that breaks their rule. The gating check also watches the 16 SRAM pin gates (section Power
recovery). The testbench itself may not look inside the design, so the
sign-off's mutants check cannot catch a lane clock that runs while its lane is
idle, or a pin gate that opens too often. Three such faults, a lane that never
leaves use, a lane gate with an inverted test enable and an SRAM output gate
held open, are planted by the sign-off's faults check, which requires the
gating check to fail on each.

A lane's error at one lag shows only where that lag is the peak or a
neighbour of the fit, and only when the fit is shallow enough to move. The
lag cases therefore give every lane, in some round, a peak at each of the 16
lag indices with ``D`` at most 63 and a fraction of 32 to 64, where a change
of one unit in ``a``, ``b`` or ``e`` moves the shift, and edge peaks that lead
their neighbour by at most two. They run after the edges test
(``+then=lags``), and the locked testbench holds them.
