Wobble detector integration notes
=================================

These notes are for the chip team that places ``wobble_detector`` in the
column controller. The block is one hard macro with ten kit SRAMs inside. Its
function and ports are specified in *Wobble detector interface*, and its plan
in *Wobble detector plan*.

Placement and pins
------------------

The outline is a 1.6:1 rectangle with its long side east-west. The pins lie on
the sides that face their neighbours:

========== ============================================================
Side       Pins
========== ============================================================
West       ``pix_clk``, ``pix_rst_n``, ``fe_pixel``, ``fe_marker``, on Metal5 within the middle wall's height
East       ``acq_pixel``, ``acq_marker``, on Metal5 within the middle wall's height
North      ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
South      ``core_clk`` at the centre, ``core_rst_n``, the lens port, ``lens_clk``, ``lens_rst_n``, the scan and test pins
========== ============================================================

You must place the front end to the west and the acquisition block to the east
at the wall's height, because the bus crosses the block over the SRAMs on
Metal5 without repeaters. Signals use Metal1 to Metal5 only. TopMetal1 carries
the block's power straps and TopMetal2 is free for the chip.

Power
-----

The power pins are the TopMetal1 straps, running north-south. The grid inside
the block was sized for a static drop of 3% of the supply on each rail, with
the supply fed where the chip's TopMetal2 straps cross the TopMetal1 pins. The
block assumes TopMetal2 straps every 200 um. A wider pitch at the chip level
raises the drop inside the block, and the chip's own drop adds to it, so the
chip budget must leave the block its share.

Clocks and resets
-----------------

``core_clk`` enters at the south centre and is balanced inside the block to
an insertion delay of at most 3.0 ns. ``pix_clk`` is padded to a mean insertion
of 2.7 ns so that the pass-through stages line up with the neighbours' flops,
and ``lens_clk`` is padded to the core's insertion. The three clocks are
asynchronous to each other. Each reset may be asserted at any time and held
for at least two periods of its own clock. The block releases each domain
through its own synchronizer, as the interface document describes.

Front end timing
----------------

The front end must leave time between a phase-B window and the next phase-A
window of the same beamlets. A burst starts when the phase-B strips end and
reads beamlet ``b`` in round ``floor(b / 3)``. Round ``k`` is released at the
latest ``165 + 128 k`` core cycles after the burst starts, and a strip word
that arrives before its beamlet's round is released is dropped as an overrun.
Beamlets 30 and 31 therefore need at least 1,445 core cycles (9.3 us) after
the end of the phase-B strips.

Timing views
------------

The port budgets are measured from the mean clock arrival at the port
registers. The hand-off Liberty views are written one corner at a time, from
constraints without driving cells, so that the fast view carries the fast
clock-to-output delays.

Test
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every domain runs on
``scan_clk`` and the 16 chains shift between ``scan_in`` and ``scan_out``.
Hold ``test_mode`` and ``scan_en`` at 0 in functional mode. Both are static in
each mode and are not timed as signals.
