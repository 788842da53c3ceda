Mutant check
============

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the testbench must catch 26 and 14 of them.

The first run (commit 630d38b) caught 25 of 30 and failed. Two survivors
showed rules that the specification states and the bench did not check: the
live strip's freshness (``burst_sequencer.sv:308``, the fresh flag stuck at 1)
and the stored strip status across a core reset (``strip_writer.sv:596``, no
reset). A control survivor in ``pixel_tap.sv:281`` wrote an empty FIFO entry
every pixel cycle, which shows only when the FIFO fills.

The bench gained three cases (commit f0c9d15): a half-B frame with one
beamlet per lane left out, a core reset alone between the halves, and a
stopped core clock with an exact FIFO drop count of eight.

========= ============== ==============
Draw      Before         After
========= ============== ==============
all       25 of 30, FAIL 26 of 30, PASS
control   18 of 20       19 of 20
========= ============== ==============

Survivors left, with the reason each changes no output:

* ``strip_writer.sv:596``, stored status never reset. Its only reader ANDs
  it with the fresh flag of the same strip, which is reset and is set only in
  the update that rewrites the status. A k-induction proof of
  ``(valid ^ valid_without_reset) & fresh == 0`` on the writer alone passed,
  and the same proof without the fresh mask fails. The sign-off command's own
  proof times out, so it reports a survivor.
* The inverted test enable of a lane gate and ``lane_in_use`` never clearing
  keep a clock running and change no output.
* ``subpixel_fit.sv:94``, ``round_final`` computed with ``LANES`` + 1, gives
  the same value at four lanes.
* ``correlator_lane.sv:163`` (control draw), the shift enable stuck at 1, is
  believed equivalent, because the enable is high on every cycle of a pass and
  each row start reloads the window. This was not proved.
