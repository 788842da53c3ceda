Wobble detector interface
=========================

This document states what you see at the ports and in the registers of
``wobble_detector``. It is written so that a testbench can be built from it
alone. The plan (the specification's floorplan, clocking and unit design) is in
the companion document *Wobble detector plan*.

Clocks and resets
-----------------

=============== ===== ========= ================================================
Port            Dir   Period    Use
=============== ===== ========= ================================================
``core_clk``    in    5.714 ns  Master clock of the detector logic.
``pix_clk``     in    10.0 ns   Front-end bus clock. Asynchronous to the others.
``lens_clk``    in    20.0 ns   Lens-driver clock. Asynchronous to the others.
``scan_clk``    in    20.0 ns   Scan shift clock, used only when ``test_mode`` is 1.
``core_rst_n``  in              Core domain reset, active low, taken at the second ``core_clk`` edge after it falls.
``pix_rst_n``   in              Pixel domain reset, active low, taken at the second ``pix_clk`` edge after it falls.
``lens_rst_n``  in              Lens domain reset, active low, taken at the second ``lens_clk`` edge after it falls.
``test_mode``   in              0 in functional mode. 1 selects ``scan_clk`` for every domain and holds every reset released.
``scan_en``     in              0 in functional mode. 1 shifts the scan chains.
=============== ===== ========= ================================================

Each domain enters reset at the second rising edge of its own clock after its
reset port falls. A fall inside the setup time of the first edge after it
moves this to the third edge, and a fall inside the hold time of the edge
before it moves it to the first. A domain's clock must therefore run for its
reset to act. Each reset is released through a synchronizer in its own
domain. At power-up, assert every reset with all three functional clocks
running. A reset port must be held low for at least
two periods of its own clock. The domain leaves reset at a fixed rising edge of its clock
after the port rises, and a transfer presented for the next edge is taken:

============ ========================== ==========================
Domain       Last edge still in reset   First edge that takes data
============ ========================== ==========================
core         16th                       17th
pixel        4th                        5th
lens         3rd                        4th
============ ========================== ==========================

The effect of a reset of one domain alone is given in
`Resets of one domain`_.

Signal ports
------------

===================== ===== ======== =================================================
Port                  Dir   Clock    Function
===================== ===== ======== =================================================
``fe_pixel[127:0]``   in    pix_clk  Front-end image bus, eight 16-bit pixels.
``fe_marker[15:0]``   in    pix_clk  Bus markers (table below).
``acq_pixel[127:0]``  out   pix_clk  ``fe_pixel`` delayed by exactly two ``pix_clk`` cycles.
``acq_marker[15:0]``  out   pix_clk  ``fe_marker`` delayed by exactly two ``pix_clk`` cycles.
``res_data[31:0]``    out   core_clk Result link data.
``res_valid``         out   core_clk Result link word valid.
``res_last``          out   core_clk Last word of a packet, qualified by ``res_valid``.
``res_ready``         in    core_clk Result link ready from the host.
``lens_focus[23:0]``  out   lens_clk Focus word, two's complement.
``lens_valid``        out   lens_clk Focus word valid.
``lens_ack``          in    lens_clk Focus word taken by the lens driver.
``lens_phase[1:0]``   in    lens_clk Wobble marker: bit 0 is the half (0 for A, 1 for B), bit 1 the sign (0 for +, 1 for -). A burst's sign is inverted when CONTROL ``sign_invert`` is set as the burst starts.
``scan_in[15:0]``     in    scan_clk Scan chain inputs, shift mode only.
``scan_out[15:0]``    out   scan_clk Scan chain outputs, shift mode only. In functional mode they follow each chain's last flop and carry no data.
===================== ===== ======== =================================================

The block samples and drives every signal port on the rising edge of its
clock.

Front-end bus
-------------

Every ``pix_clk`` cycle the bus carries one word. The pass-through is exact:
``acq_pixel`` and ``acq_marker`` equal ``fe_pixel`` and ``fe_marker`` two cycles
earlier, whatever the word holds. They are zero from the edge after the one
at which the pixel domain enters reset (the third ``pix_clk`` edge after
``pix_rst_n`` falls) until two cycles after the domain leaves reset.

================== ============= =================================================
``fe_marker`` bits Name          Meaning
================== ============= =================================================
0                  valid         The word carries data. All other bits are ignored by the detector when 0.
1                  packet        The word is a configuration packet, not pixels.
2                  line_start    First word of a line.
3                  frame_start   First word of a frame. Also starts a line.
8:4                beamlet       Beamlet number (0 to 31) of a pixel word.
15:9               (reserved)    Passed through, ignored.
================== ============= =================================================

A pixel word holds pixel ``k`` (``k`` = 0 to 7) in ``fe_pixel[16k+15:16k]``.
The words of one line may interleave the 32 beamlets in any order, but the
words of each beamlet arrive in column order. The detector keeps only the upper
byte (``fe_pixel[16k+15:16k+8]``) of the pixels inside the strip window.

Line and column counting
~~~~~~~~~~~~~~~~~~~~~~~~

The detector counts, on valid pixel words only:

* the line number: 0 on a word with ``frame_start``, plus one on a word with
  ``line_start`` alone, saturating at 1023;
* for each beamlet, the word column: a word with ``line_start`` or
  ``frame_start`` clears every beamlet's column before it is counted, the word
  takes its beamlet's column, and the column then counts up, saturating at 127.

Packets do not count. A packet word may carry ``line_start`` or
``frame_start``, which are ignored.

Strip window
~~~~~~~~~~~~

The window is four lines by eight words (64 pixels) per beamlet, starting at
line ``window_row`` and word column ``window_column``. A pixel word whose line
is ``window_row + r`` (``r`` = 0 to 3) and whose column is
``window_column + w`` (``w`` = 0 to 7) is strip word ``i = 8r + w`` of its
beamlet. Each frame therefore gives each beamlet one strip of 32 words, 4 rows
of 64 pixels, with row pixel ``8w + k`` taken from pixel ``k`` of word ``w``.
Both window fields reset to 0.

A window packet takes effect at the next word with ``frame_start``, before that
word is counted. Every strip stored before a window takes effect is invalid
from then on (`Validity of a result`_).

The end of a frame's strips is the first of these events: the last strip word
(``i`` = 31) of every beamlet has passed in this frame; a valid pixel word
arrives whose line is past the window; a word with ``frame_start`` arrives. It
is seen once per frame. A frame whose strips were taken in wobble half B starts
a correlation burst when it ends. If a burst is running then, the request is
held, one deep, and a later request replaces a held one. A held burst starts
1,456 core cycles after the running burst started, 11 cycles after that
burst's last round is released. The focus loop bound (300 core cycles beyond
the pass, from the last phase-B strip pixel) applies to a held burst with the
time that its request was held added.

A burst correlates beamlet ``b`` in round ``floor(b / 3)``. A strip word of
beamlet ``b`` that reaches the writer after the burst has started and before it
has released that round is an overrun: it is dropped and counted in OVERRUNS,
and that strip is invalid. An overrun on word 0 still opens its strip, in
error, so the strip's later words are not gaps. A strip word that reaches the
writer after the strips' end but before the burst they requested has started
is no overrun and is handled as any other word. If it is stored, it replaces
the stored strip of its half, so that beamlet's result in the burst is
invalid. Round ``k`` is released at the latest ``165 + 128 k`` core cycles after
the burst starts (one cycle past its last operand issue). The front end must
therefore hold back the next phase-A window of beamlets 30 and 31 for at least
1,445 core cycles (9.3 us) after the phase-B strips end, and proportionally
less for lower beamlets.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is one bus word with ``valid`` and ``packet`` set. Its payload is
``fe_pixel[63:0]``; bits 127:64 are ignored. A packet is taken or dropped whole.

============ ============== ===================================================
Opcode       Packet         Payload fields
[63:60]
============ ============== ===================================================
1            window         [41:32] ``window_row``, [6:0] ``window_column``
2            register write [55:48] address, [31:0] data
3            calibration    [52:48] beamlet, [31:0] calibration word
4            read request   [57:56] space, [55:48] address
other        (none)         Ignored.
============ ============== ===================================================

Read spaces: 0 registers (address bits 7:0), 1 calibration (bits 4:0 give
the beamlet, bits 7:5 are ignored), 2 demodulator state (bits 4:0 give the
beamlet, bit 5 selects the upper word of the 64-bit entry, bits 7:6 are
ignored). Space 3 returns zero. A state entry holds:

===== ======= =========================================================
Bit 5 Bits    Field
===== ======= =========================================================
0     23:0    the beamlet's sum after its last burst, 24-bit two's complement
0     24      the window's validity so far
0     25      defocus valid of the last window end
0     31:26   zero
1     31:0    defocus of the last window end, sign-extended from 24 bits
===== ======= =========================================================

A reset does not clear the state memory, and its content after power-up is
undefined. The sum and bit 24 are defined from the beamlet's first burst on,
bit 25 and the upper word from its first window end.

Registers
---------

Registers are written with register write packets and read with read requests
in space 0. Writes to read-only addresses and to unlisted addresses are
ignored. Unlisted addresses read as zero. Every counter but FIFO_DROPS is 16 bits
and saturates at 0xFFFF. Counters clear only at core reset.

======= ================ ==== =========== =========================================
Address Name             Acc. Reset       Fields
======= ================ ==== =========== =========================================
0x00    CONTROL          RW   0x0000_0001 [0] enable: bursts start only when 1. [3:1] ``period_log2``: the demodulator integrates N = 2^period_log2 periods (1 to 128). [4] ``sign_invert``: a burst's sign is the inverse of its live strips' marker sign.
0x01    STATUS           RO   0x0000_0000 [0] phase known, [1] current half, [2] current sign in use, [3] burst running, [10:4] burst count, [17:11] period index ``j``: from a burst's first result to its last that burst's ``j``, then the ``j`` that follows it (0 after a window's last burst). A restart shows from the first result of the burst that takes it.
0x02    FIFO_DROPS       RO   0           Words dropped at the front end because the strip FIFO was full, in [7:0], counting modulo 256.
0x03    GAPS             RO   0           Strip words out of sequence or without a first word.
0x04    OVERRUNS         RO   0           Strip words dropped because the running burst had not yet released their beamlet's round (`Strip window`_).
0x05    RESULT_DROPS     RO   0           Result packets dropped because the result queue was full.
0x06    READ_DROPS       RO   0           Read requests dropped because the read queue was full.
0x07    FOCUS_SKIPS      RO   0           Integration windows that sent no focus word.
0x08    CONFIG_DROPS     RO   0           Calibration writes dropped because the calibration write queue was full.
0x09    PASS_CYCLES      RO   0           Length of the last correlation pass in core cycles: from the first operand issue of round 0 to one past the last operand issue of the last round.
======= ================ ==== =========== =========================================

A write of CONTROL applies from the next burst to start. That burst takes
the new ``period_log2`` and ``sign_invert`` and is ``j`` = 0 of a new
integration window. Because configuration packets and strip words keep their
order through the block, a write presented at the west pins before the word
that ends a frame's strips applies to the burst that those strips start, and a
write presented after that word applies to a later burst. The exception is a
write in the bus cycle right after a word 31 that ends the strips. The end of
the strips then travels with the write, so its restart, ``period_log2`` and
``sign_invert`` also apply to the burst that those strips start. Its
``enable`` takes effect only after that end, as a later write's does. A held
burst takes the values in force when it starts. A window cut short by a
restart sends no focus packet and is not counted in FOCUS_SKIPS.

Set ``sign_invert`` for a lens whose coil is wound the other way, or for a
driver with the opposite sign convention. Strips always keep the marker's own
sign bit, and the two strips of a burst must agree on it. The demodulator
inverts the burst sign of every burst that starts while the bit is set, so the
focus word and each beamlet's sum and defocus change sign with it. STATUS bit 2
shows the marker's sign, inverted while the bit is set. Because the burst that
takes a new value of the bit also opens a new window, a window never mixes the
two conventions.
Clearing ``enable`` lets a running burst finish and starts no new one. A
frame end that would start a burst while ``enable`` is 0 is dropped, and so is
a waiting one when ``enable`` is cleared.

Calibration
~~~~~~~~~~~

Each beamlet has a 32-bit calibration word, held in the calibration memory.
Its content after power-up is undefined, so you must write every beamlet's word
before its results are used. A reset does not clear the memory.

====== ========= ============================================================
Bits   Field     Format
====== ========= ============================================================
15:0   gain      Two's complement, 12 fraction bits (4096 = 1.0).
31:16  weight    Unsigned, 16 fraction bits (65536 would be 1.0). Weight 0 leaves the beamlet out of the focus word.
====== ========= ============================================================

A calibration write is performed in the first core cycle in which neither
the demodulator nor a read-back uses the calibration memory, at most 16 cycles
after the packet leaves the FIFO. A read-back of the calibration space
outranks a waiting write, so a read-back of a beamlet whose packet has not yet
been written returns the old word. The write queue holds two packets. A packet
that finds it full is taken if a write leaves in the same cycle and is
otherwise dropped and counted in CONFIG_DROPS. A result whose demodulation reads the memory before the
write is performed uses the old word. For a write during a burst the order is
therefore free within that burst, and every result of a later burst uses the
new word.

Result link
-----------

The link is a 32-bit valid/ready interface on ``core_clk``. A word is
transferred on a rising edge with ``res_valid`` and ``res_ready`` both high.
Once raised, ``res_valid`` and ``res_data`` hold until the word is taken.
``res_last`` marks the last word of a packet. Packets never interleave. When a
packet has ended, the next one is chosen in the order focus packet, result
packet, read-back packet.

Result packet, one per beamlet and burst, three words:

===== ======= =========================================================
Word  Bits    Field
===== ======= =========================================================
0     31:28   type = 1
0     27:23   beamlet
0     22:16   burst count (bursts started since core reset, modulo 128)
0     15      valid (`Validity of a result`_)
0     14      edge: the peak is at lag -8 or +7 and has no fraction
0     13      flat: the fit denominator was zero, the fraction is zero
0     12      defocus valid (only with window end)
0     11      window end: this burst closed the beamlet's integration window
0     10:0    zero
1     31:0    shift, sign-extended from 16 bits
2     31:0    defocus, sign-extended from 24 bits; zero unless window end
===== ======= =========================================================

Focus packet, one per integration window, two words:

===== ======= =========================================================
Word  Bits    Field
===== ======= =========================================================
0     31:28   type = 2
0     27      sent: 1 when the focus word went to the lens port, 0 when it was skipped
0     22:16   burst count of the burst that closed the window
1     31:0    focus word, sign-extended from 24 bits
===== ======= =========================================================

Read-back packet, one per read request, two words:

===== ======= =========================================================
Word  Bits    Field
===== ======= =========================================================
0     31:28   type = 3
0     27:26   space
0     25:18   address
1     31:0    data
===== ======= =========================================================

Result packets wait in a queue of four, besides the packet being sent. A result that finds the queue
full is dropped whole and counted in RESULT_DROPS. Results never stall the
correlator, fit or demodulator, so the focus loop does not depend on
``res_ready``. A focus packet waits in a register of its own, and a newer focus packet
replaces one that is still waiting. Read requests
wait in a queue of four, and a request that finds it full is dropped and
counted in READ_DROPS. With ``res_ready`` high and no burst running, the block
serves a register read every three core cycles and a calibration or state read
every seven or eight, so read requests on consecutive bus cycles overflow the
queue. A register is read when its read-back packet is formed.
A calibration or state read waits for a cycle in which the demodulator does not
use that memory.

Lens port
---------

The focus word leaves on a four-phase handshake in the ``lens_clk`` domain.
``lens_valid`` rises with a new ``lens_focus`` and both hold until a rising
``lens_clk`` edge samples ``lens_ack`` high. ``lens_valid`` then falls for at
least one cycle. ``lens_focus`` holds its value until the next word. While the
lens domain is in reset ``lens_valid`` is low and ``lens_ack`` is ignored.

When a focus word forms while an earlier one is still being shown or waiting,
the newer word replaces the waiting one. A word being shown is never changed.

``lens_phase`` is sampled on ``lens_clk``. Both bits cross to the core together,
so the core never sees a mix of two markers. The core holds the marker it last
received. The marker that applies to a strip is the one held in the core when
the strip's first word reaches the strip writer. A bus word reaches the writer
between 60 and 150 ns after it is presented at the west pins, and a marker
change reaches the core between 20 and 100 ns after the ``lens_clk`` edge that
samples it, so a marker change within 150 ns of a strip word may apply to that
word or not. The lens side sends its current marker again after every core
reset and every lens reset, once it has sampled the port.

Validity of a result
--------------------

A beamlet's result in a burst is valid when all of these hold:

* its reference strip (half A) and its live strip (half B) each have all 32
  words, in order, with the half unchanged from the first word to the last;
* its reference and its live strip were each completed after the previous
  burst read this beamlet (each burst consumes the reference and the live
  strip it reads);
* both strips were taken with the same marker sign;
* the phase marker was known at every word of both strips (it is unknown
  from core reset or lens reset until the next marker arrives, so a strip that
  is open when the lens domain is reset is invalid);
* no window change and no pixel reset came between the first word of the
  reference and the burst's first read of this beamlet (validity is sampled
  then, so a window change during a burst affects only later rounds);
* no word of either strip was dropped (FIFO full or overrun).

Invalid results are still sent, with their fields computed from whatever the
memories hold. They add nothing to the integration, and they clear the
beamlet's defocus valid bit for the window.

Integration and focus word
--------------------------

The integration window is N = 2^period_log2 bursts. For burst ``j`` of the
window (``j`` = 0 to N-1) and a valid result with shift ``s`` of a beamlet with
gain ``g``, the burst sign ``σ`` (+1 or -1) and ``t = (g × s) >>> 12``
(arithmetic shift, rounding toward minus infinity):

* the term is ``t`` for sign + and ``-t`` for sign -;
* the beamlet's sum is the term at ``j`` = 0 and the sum plus the term
  otherwise (24-bit two's complement); an invalid result leaves the sum
  unchanged, or sets it to 0 at ``j`` = 0;
* at ``j`` = N-1 the defocus is ``sum >>> period_log2``, 24 bits.

The focus word is the sum over the beamlets with a non-zero weight of
``weight × defocus``, shifted right by 16 (arithmetic). It always fits 24 bits,
because ``|t|`` is below 2^14, so ``|defocus|`` is too, and 32 products of at
most 2^30 shifted by 16 stay below 2^21. It is sent to the lens port only when every beamlet with a non-zero
weight has a valid defocus. Otherwise no focus word is sent, the focus packet
says so and FOCUS_SKIPS counts it. The window restarts (``j`` = 0 at the next
burst) after its last burst, at core reset, at lens reset and when
CONTROL is written.

The burst sign is the marker's sign held with the live strips of the frame
that started the burst (the sign at the frame's first strip word), inverted
when ``sign_invert`` was set as the burst started.

Shift and correlation
---------------------

For a beamlet, let ``R[r][x]`` and ``L[r][x]`` be the reference and live strip
bytes (``r`` = 0 to 3, ``x`` = 0 to 63), and let each strip's mean be
``m = (S + 128) >> 8`` with ``S`` the sum of its 256 bytes. The mean-removed
bytes are ``R' = R - mR`` and ``L' = L - mL`` (9-bit two's complement), and
``R'[r][y]`` is zero outside ``y`` = 0 to 63. For lag ``d`` = -8 to +7 (index
``k = d + 8``)::

    c[k] = sum over r and x of L'[r][x] * R'[r][x + d]

The peak index ``p`` is the ``k`` with the largest ``c[k]``. Among equal
values the one with the smallest ``|d|`` wins, and between ``d`` and ``-d`` the
negative one. If ``p`` is 0 or 15 the fraction is 0 and the edge flag is set.
Otherwise, with ``a = c[p-1]``, ``b = c[p]`` and ``e = c[p+1]``, the
denominator is ``D = 2b - a - e`` (never negative). If ``D`` is 0 the
fraction is 0 and the flat flag is set. Otherwise the fraction is::

    f = sign(e - a) * floor(|e - a| * 128 / D)

which lies between -128 and 128. The shift is ``(p - 8) * 256 + f``, a 16-bit
two's complement value with 8 fraction bits. A live strip that shows the
reference content moved so that ``L[r][x] = R[r][x + s]`` gives a shift of
``s``.

Resets of one domain
--------------------

No port accepts a transfer while the logic behind it is in reset.

=============== ==========================================================================
Reset           Effect
=============== ==========================================================================
pixel alone     The bus stages clear (``acq_marker`` zero from the third ``pix_clk`` edge after ``pix_rst_n`` falls), the window returns to its reset value, the line and column counts clear. The strip FIFO empties, and each word or packet in it is taken whole or dropped (below). The core drops every strip in progress and treats the reset as a window change, so every stored strip becomes invalid. The calibration memory, CONTROL and FIFO_DROPS keep their contents, and a word dropped at the reset is still counted.
core alone      Registers, counters, queues and the burst clear. ``res_valid`` is low from the third ``core_clk`` edge after ``core_rst_n`` falls, and a packet cut short by the reset is lost. The strip FIFO clears on both sides, so words in flight are lost. Every stored strip becomes invalid. A focus handshake already shown on ``lens_valid`` completes, but no new word follows until one forms after the reset. The phase marker becomes unknown until the lens side sends it again, which it does after every core reset.
lens alone      ``lens_valid`` is low from the third ``lens_clk`` edge after ``lens_rst_n`` falls, and ``lens_ack`` is ignored from then on. The core withdraws its request, discards the waiting focus word, marks the phase unknown until a marker arrives after the release, and restarts the integration window from the next burst to start (the restart is taken as the reset begins). After release the lens side takes a new request only once it has seen the request low.
=============== ==========================================================================

At a pixel reset, a bus word or packet presented for the first ``pix_clk``
edge after the fall of ``pix_rst_n`` or later is never taken, and one
presented for the sixth edge before the fall or earlier is taken as usual.
One presented in between is taken whole or dropped, and none is taken twice,
so a calibration or register write is performed with its whole payload or not
at all. These bounds hold for ``core_clk`` at 155 MHz or faster, at any
``core_clk`` phase and with the strip FIFO and the writer busy with strip
words. A fall inside the hold time of the edge before it (`Clocks and
resets`_) moves the sixth edge to the seventh.

After a core or a pixel reset, the frame that was in progress ends without
starting a burst. At a pixel reset, a frame whose strips end at a word
presented for the seventh ``pix_clk`` edge before the fall or earlier (the
eighth for a fall inside the hold time) starts its burst as usual, and one
whose strips end later may start it or not. The first strip word after the
reset opens a new frame, which starts a burst when it ends if that word was
taken in half B. A lens reset ends no frame, so the frame goes on in the half
of its first word.

A lens reset restarts the window from the next burst to start in the core.
Counted from the word that ends a frame's strips at the west pins, the burst
that those strips start, if it is not held, takes a lens reset whose port
falls more than 20 ns before that word, and leaves one that falls more than
100 ns after it to a later burst. A held burst takes a lens reset that falls
more than 70 ns before the burst starts, and leaves one that falls less than
20 ns before its start, or later, to a later burst. Between the bounds either
burst may take the reset or leave it.

The effects of a reset on the other domains need their clocks to run. A core
reset reaches the pixel side only if ``pix_clk`` has at least four edges in
it, and a pixel reset reaches the core only if ``core_clk`` has at least three
edges in it. A domain whose clock is stopped through the other's reset does
not see it: the pixel side then stores the words it still holds once
``pix_clk`` runs again, and the core keeps its strips and the frame in
progress. The strip FIFO still never gives a word twice.

After each reset the first access (a bus word, a link word, a lens
acknowledge) may come at the first edge that takes data (table in `Clocks and
resets`_), and it is treated like any other. A bus word presented while the
core is in reset is passed through but not stored. Counting the rising edges
of ``pix_clk`` from the first one after the core's 16th edge (the last still in
reset), a word presented for edge 1 or 2 is never stored, a word for edge 4 or
later is stored, and a word for edge 3 may be stored or not.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every domain is clocked by
``scan_clk`` and 16 chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0
to 12 hold core domain flops, 13 and 14 pixel domain flops and 15 lens domain
flops. The chain lengths are given in the implementation records.
