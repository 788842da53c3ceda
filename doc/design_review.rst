Wobble detector design review
=============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was checked against the plan and the kit files. The plan in *Wobble detector
plan* carries each fix, and every finding names the testbench run (``+test=``)
or flow report that covers it. A second reading of the plan after the memory
map was chosen added the findings S1 to S6. The change to three lanes, with the
crossbar, the five regional gates and the new floorplan, was reviewed in the
same way and added the findings T1 to T5. The power recovery (plan, section
Power recovery) was reviewed before its RTL, and added the findings P1 to P10.
The repairs of release 2.3 (a core reset taken at a clock edge, the window
parameters latched as a burst starts, a calibration write in every free cycle)
were reviewed before their layout, and added the findings V1 to V13. The
reset changes of release 2.4 (every domain's reset taken at a clock edge, and
the FIFO, the drop count and the phase marker kept through their own domain's
reset) were reviewed before their layout, and added the findings W1 to W9.

Severity is serious where the case gives a wrong result or a timing failure
that the plan would not catch, and minor where it affects a figure or a
budget.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - R1
     - A reset of one domain alone leaves the FIFO pointers apart. A pixel reset with both pointers at 19 (Gray 11010) clears three Gray bits at once, so the core can sample 28 and read 9 stale words. A core reset alone lets the pixel side write on, and after release the core sees phantom entries.
     - serious
     - A core reset clears the write side through its synchronized copy while the read side follows the write pointer, and a pixel reset keeps the write side's pointer while the read side skips to it, so the pointers never part and never jump (Resets in the plan). The core drops the strip in progress, and packets are single words, so there is no partial packet.
     - ``resets``: each reset alone with words in the FIFO and the pointers past a wrap
   * - R2
     - The focus handshake across resets. A lens reset with ``lens_valid`` high drops the word while the core's request stays high, so the word is shown again after release. A core reset one lens cycle after the request rises clears the hold register while the lens side loads it.
     - serious
     - A lens reset makes the core withdraw its request and discard the word. After any reset the lens side takes a request only after seeing it low. The hold register has no reset and is fixed while the request is high.
     - ``resets``: lens reset while ``lens_valid`` is high and ``lens_ack`` low, core reset one lens cycle after a request
   * - R3
     - The two ``lens_phase`` bits through two synchronizers can arrive in different core cycles, so a period is integrated with the wrong sign. Half and sign read at demodulation time belong to the next period, a half change inside a strip splits it, and a lens reset forces half A in mid-strip.
     - serious
     - Both bits cross together behind one acknowledged toggle. Each strip takes half and sign at its first word, and a half change before its last word makes it invalid. The burst carries its period's sign. The core keeps the last marker during a lens reset, with the phase marked unknown (S4).
     - ``phase``: half and sign changed on one lens edge every period, changes at 0, 1, 4 and 7 us after the last phase-B pixel and in mid-strip, lens reset during a phase-B strip
   * - R4
     - Writer bandwidth during a burst. With two writer slots in four on every memory, the writer stores 77.5 Mwords/s against the bus's 100, and a phase-A row for beamlets already read overflows the FIFO. A read request on a stalled link also blocks the FIFO.
     - serious
     - Strip words alternate between the two memories of a group, so each memory loses at most one slot in four (S2). A FIFO drop marks its strip invalid. Read requests wait in a queue of their own and never stall the FIFO.
     - ``overlap``: a phase-A strip for read beamlets from round 5, with no FIFO drop and correct references, and the same with ``res_ready`` low and reads queued
   * - R5
     - Shift-mode port registers. The chain ends are clocked through three trees of different insertion (core about 3.0 ns, pixel 3.5, lens 0.7), against sign-off's 0.6 ns window about their mean. With ``scan_en`` timed as an input, every scan flop is a port register.
     - serious
     - ``scan_en`` is held by case analysis in shift mode. ``scan_clk`` is delayed ahead of each domain's mux so that every domain's shift arrival is within 0.25 ns of the core's, and the lens tree is padded to the core's insertion.
     - Shift-mode timing at slow and fast after the clock tree (clock arrival at the 32 chain ends)
   * - R6
     - SRAM read margin and input hold. Read data at 5.49 ns with the derate leaves 0.46 ns at zero skew, which a late SRAM clock inside the 0.6 ns skew window would consume. Input hold at slow is about 1.07 ns against 0.36 ns of clock to output.
     - serious
     - Every SRAM output goes straight into a register and every input comes from one. Each SRAM's clock pin is placed 0.4 to 0.6 ns ahead of its pin registers. Hold repair adds the remaining delay cells.
     - After the tree and after routing: each SRAM's clock offset against its pin registers, paths through ``A_DOUT`` at slow, hold on ``A_DIN`` and ``A_ADDR`` at slow and fast, hold cells per SRAM
   * - R7
     - A window set in the core and used on ``pix_clk`` can be seen half-changed, so a row has 31 or 33 words. A change in mid-row splits a strip between windows.
     - serious
     - ``pixel_tap`` decodes window packets on ``pix_clk`` and applies a new window at the next frame start.
     - ``window``: a window packet inside a strip row, every strip exactly 32 words from one window
   * - R8
     - ``pass_cycles`` counted from the first to the last round issue reads 896 at four lanes, and a stall of 18 cycles per round still passes.
     - minor
     - ``pass_cycles`` runs from the first operand issue of round 0 to one past the last issue of the last round (1,024), and ``round_gap_cycles`` is printed too.
     - ``workload`` prints both figures, and the run fails on a gap
   * - R9
     - The focus-loop items summed to 113, not 115, and mixed pixel and core cycles.
     - minor
     - The budget is restated with the two clocks apart and the lead included (Budgets in the plan).
     - ``workload`` prints ``loop_cycles`` against the bound
   * - R10
     - The hub at wall height (1,110 x 238 um) was given about 12,000 cells, 82% before the tree. The pixel clock mux at the south added 1.4 mm of clock root to a west domain.
     - minor
     - Only the pixel clock mux, stage 1, the tap and the FIFO stay at the west end of the hub, stage 2 at the east end. The writer moves south and the sequencer to the trunk.
     - The floorplan check reports each region's density after placement
   * - R11
     - The cell estimate left out the strip pin registers, the tie cells for the SRAMs' fixed pins, the hold cells and the 64x64 SRAM interfaces.
     - minor
     - Estimates raised to about 108,000 cells in all.
     - Cell counts by module at the first synthesis, tie and hold cells after repair, in the run records
   * - R12
     - At three or five lanes a lane reads every memory, so the quadrant floorplan holds only at four lanes.
     - minor
     - The floorplan is stated for four lanes. Another lane count brings a new floorplan with a central crossbar.
     - The first synthesis records the cell count at four lanes against the 105,000-cell target
   * - R13
     - With stock buffer spacing the core insertion reaches about 3.6 ns at the north-west sinks, 2.8 mm from the pin.
     - minor
     - The trunk is planned, with strong buffers about 500 um apart on Metal4 and Metal5 under a wide, spaced rule.
     - The per-region clock report after the tree
   * - S1
     - A window change during phase A applies at the next frame start, in phase B. The references and the live strips then come from different columns, and both are complete, so a false shift is reported as valid for every beamlet.
     - serious
     - The window change travels through the FIFO as a mark in order with the words, and the writer makes every stored strip invalid. Results stay invalid until both halves are taken with the new window.
     - ``window``: a window change between phase A and phase B gives invalid results
   * - S2
     - With a whole strip in one memory, phase-A strips for beamlets 0, 1 and 2 at the full bus rate during round 2 leave the writer two slots in four, about 64 words written against 82 arriving, and the 8-word FIFO overflows.
     - serious
     - Even words of a strip go to memory g and odd words to memory g + 4, so successive writes alternate and each memory loses at most one slot in four.
     - ``overlap``: phase-A strips for beamlets 0, 1 and 2 one after another during round 2, no FIFO drop
   * - S3
     - A reset of one domain cleared the crossing flops of the other asynchronously, so ``lens_valid`` could fall without an acknowledge and the writer could capture a mixed FIFO read pointer.
     - serious
     - Another domain's reset arrives only through a synchronizer as a synchronous clear, each internal reset is stretched so that it is always seen, and a word already shown on ``lens_valid`` finishes its handshake.
     - ``resets``: core reset alone while ``lens_valid`` is high (the handshake completes), pixel reset alone with words in flight
   * - S4
     - During a lens reset the core kept the last marker, so every frame was stored as phase B with a valid status, bursts ran against an old reference and false results were integrated.
     - serious
     - The phase is unknown from a lens reset until a new marker arrives, strips opened meanwhile are invalid, the integration restarts, and each burst consumes its references, so a burst without a new reference gives invalid results.
     - ``phase``: lens reset for several frames in phase B
   * - S5
     - No rule said whether a stalled result link stalls the focus loop or loses results.
     - serious
     - Results never stall the fit unit or demodulator. ``result_link`` holds a queue of four result packets and drops whole packets when it is full, counting them in RESULT_DROPS.
     - ``backpressure``: ``res_ready`` low for a whole burst, focus word within the loop bound
   * - S6
     - The effect of an invalid result on the integration and the focus word was undefined, so eight invalid beamlets of 32 could give 0.75 of the true defocus.
     - serious
     - An invalid result adds nothing and clears the beamlet's defocus valid bit. A window in which a weighted beamlet is invalid sends no focus word, and FOCUS_SKIPS counts it. No normalizing division is needed.
     - ``invalid``: one weighted beamlet invalid for one period of a window of four
   * - T1
     - The plan said that the writer offers one word per cycle. Taken as written, a single in-order writer that retries its head word meets even memories read at phases 0 and 4 and odd ones at 2 and 6, falls into wait-then-write pairs and stores 0.5 words per cycle against the bus's 0.65, so back-to-back phase-A windows of read groups drop a FIFO word after 24 words.
     - serious
     - The writer has two write queues, one for the even and one for the odd memories, each two entries deep, and each writes whenever its memory is free. Each side then takes 0.325 words per cycle against at least 0.75 free cycles. The plan now states this (Strip memory).
     - ``overlap``: phase-A strips of beamlets whose groups are being read, at the full bus rate, no FIFO drop
   * - T2
     - The plan said that the power grid leaves the bus band free across the hub. With no Metal5 and no via stacks there, 23 of the hub's 63 rows would reach no TopMetal1 strap.
     - serious
     - The grid keeps Metal5 straps off the band only over the two walls. In the hub the rails reach the TopMetal1 straps through via stacks, and the bus wires pass between them. The plan now says so (Floorplan).
     - ``check_power_grid`` on VDD and VSS in the power-grid and placement stages, and the sign-off ``grid`` and ``ir`` items
   * - T3
     - The plan called the mark that starts a burst a frame end. If it came at the end of the frame, every line below the window would fall inside the focus loop, 397 core cycles for one line of 256 words, and the loop would reach 1,930 cycles against 1,708.
     - serious
     - The mark is the end of the frame's strips: the last strip word of every beamlet, a pixel word below the window or a frame start, whichever comes first (*Wobble detector interface*, section Strip window). The plan now uses that term.
     - ``workload`` and ``phase``: loop_cycles at most 1,708
   * - T4
     - The crossbar read budget ended at a register in the middle of the hub and left out the path onward to a lane. The longest read, strip 1 to lane 0, is 2.3 to 2.5 mm.
     - minor
     - The lane's input register is the crossbar's output register and stands in the hub. The budget now names it and adds the path from it into the lane, about 3.6 ns against 5.7 ns.
     - ``report_checks`` from the strip output registers to the crossbar registers after placement (run record of the three-lane floorplan)
   * - T5
     - At three lanes round 10 ends 1,445 core cycles (9.3 us) after the burst starts, against 1,061 at four lanes. A phase-A word of beamlet 30 or 31 that arrives earlier is an overrun and makes the next period's result of that beamlet invalid. No document gave the front end this figure.
     - minor
     - *Wobble detector interface* states, for each beamlet, how long after a burst start its phase-A words may arrive, and the integration notes repeat it.
     - ``overlap``: phase-A strips during the burst, overruns counted only for beamlets whose round has not ended
   * - P1
     - If the SRAM enable and write registers went behind the input gate, they would load only on an access. After memory 4's read, ``pin_enable[4]`` would stay 1 until the next access, so the memory keeps reading, the ``one_read_per_band`` assertion fires, and at memory 0's reference read ``band_select`` takes memory 4's word, so every result of the burst is wrong.
     - serious
     - Only the address and write data registers go behind the input gate. ``pin_enable`` and ``pin_write`` load on every region edge, and the read data registers go behind an output gate that opens at the edge that takes a read's data, from the registered read flag.
     - All twelve testbench runs with the ``one_read_per_band`` assertion, and the gating check's monitor on the SRAM pin gates
   * - P2
     - The first estimate counted every writer table flop as gated, but the expected counts, most one-bit flags and the queues fall outside the rule of 8 flops and three levels of enable logic, which leaves about 3.5 mW clocked and a range partly above 75.0 mW.
     - minor
     - The estimate is recounted over the allowed groups. A beamlet's strip state forms one group of 9 whose gate also opens on each clear. The target is judged on the first routed trial before closure work.
     - The sign-off's power check on the first routed trial of the gated RTL, with the table by unit, and again in the release run
   * - P3
     - A fault that holds an SRAM output gate open loads the read data registers on every edge, as release 2.1 did, and changes no port, so the testbench cannot catch it, and one such mutant in a draw of 30 can fail the mutants bar.
     - minor
     - The claim that an enable fault changes stored data is limited to table entries. The gating check's monitor watches the SRAM pin gates, and an output gate held open is planted as a sign-off fault.
     - ``make check-gating`` on the pin gates, and the sign-off's faults check with the planted fault
   * - P4
     - A lens reset marks every open strip invalid in one cycle. If a beamlet's whole strip state (expected word, bank, sign, open, good) loaded on every opening of its gate, a clear of the good flag alone would also load the expected word, bank and sign from the word being written, and the next word of an open strip would count as a gap.
     - serious
     - A gate that opens for a clear that touches only some registers of its group keeps the others through a hold multiplexer in that cycle.
     - ``phase`` (a lens reset during a phase-B strip), ``window`` and ``resets``, and an enable fault planted on one beamlet's strip state
   * - P5
     - A pixel reset while the memory region's gate is closed would give the core's synchronized clear no clock edge in the writer.
     - not a fault
     - No change. The memory region's activity already includes the synchronized pixel clear, so its gate opens for the whole clear, and each entry gate of the writer also opens on that clear.
     - ``resets``: each reset alone with words in the FIFO
   * - P6
     - With the FIFO entry gates held open during a pixel reset, the entries would load the tap's output while the core side still reads them.
     - not a fault
     - No change at release 2.2, when every FIFO entry kept its asynchronous reset. Since release 2.4 the entries have no reset and their gates stay closed through a pixel reset (plan, Clears and resets).
     - ``resets``, and the four-state reset simulation
   * - P7
     - If the sum and table stages loaded only on a written word, a mark-only FIFO entry (the end of a frame's strips) would leave the previous word in them.
     - not a fault
     - No change. The end mark does not pass through these stages, which close strips in the word stage, and their gates use exactly the load conditions that the stages had in release 2.1. The plan's wording is corrected.
     - ``workload`` and ``phase``: bursts start at each frame's end mark
   * - P8
     - A group of more than 64 flops needs two buffer levels below its gate under the kit's fanout limit of 8, so a region's groups arrive at different times. A skew that also counted the memory clock pins, which lead by 0.45 to 0.6 ns, would exceed 0.6 ns.
     - minor
     - The flow balances the groups of a region by padding. The skew target counts every sink, the memory clock pins included, which the layout misses (plan, section Budgets). A lead raises the hold margin at a memory's inputs (the pin registers launch after the memory's edge), so it needs no hold cells there.
     - The clock report after the clock tree and on the routed layout (skew over every sink, lead of each memory), and hold at the memory pins in the sign-off's slack check
   * - P9
     - The estimate did not match its own tables: the classes add up to 88.71 mW against the total of 88.64 mW, and the groups hold about 4,600 flops, not 3,200.
     - minor
     - The estimate is recounted over the groups (about 4,600 flops, 24 mW in release 2.1) and gives 65 to 71 mW.
     - The sign-off's power check on the first routed trial, with the saved power by unit
   * - P10
     - A monitor rule that each pin gate pulses only after an access fails on every reset, because the gates are held open then, and an input gate pulses at the edge where the access's registers load, not after it.
     - minor
     - Outside a core reset, an input gate may pulse only at an edge where ``pin_enable`` loads 1, and an output gate only at the edge after a read. The monitor does not judge the gates during a core reset.
     - ``make check-gating`` on all twelve runs, the reset runs included, and on the planted output gate fault
   * - V1
     - With the core reset taken at an edge, the reset tree clears the link about 2.0 to 2.6 ns after that edge, on paths from clear pins that neither recovery and removal checks nor the slack checks trace. ``res_valid`` and ``res_data`` could then change at the north pins past their 2.9 ns output budget, inside the host's setup window at the next edge.
     - serious
     - The result port registers clear synchronously, so they change at the third edge after ``core_rst_n`` falls on a timed path. The SRAM pin registers keep their asynchronous clear, all from the one clocked source, so every pin of a memory clears in the same cycle, about 1.4 ns after the memory's hold at its edge and 2 ns before its next setup by the plan's figures. That margin is not checked by a timing tool (plan, section Resets).
     - ``resets`` and ``calibration_reset``: ``res_valid`` low from the third edge; the memory pin monitor of ``make check-gating``
   * - V2
     - A CONTROL write that sets ``sign_invert`` inside the live frame of the next burst: the burst's strips took the old sign in use, the restart latched at the burst's start made it ``j`` = 0, and the next burst added its term under the new convention, so one window mixed the two.
     - serious
     - Strips keep the marker's own sign. The demodulator latches ``sign_invert`` with the restart and ``period_log2`` as the burst starts and inverts the burst sign, so every parameter of a window is taken at one moment.
     - ``window_convention``: the write inside burst 1's live frame
   * - V3
     - A calibration write issued while the fit region's gate is closed would find no clock edge and be lost without a count.
     - not a fault
     - No change. A write is issued only in a cycle whose fit clock edge is already enabled, and a packet's arrival in the register unit opens the fit gate for the next cycle. An assertion checks that every write has its edge. The plan now says so (Where requests meet).
     - ``calibration_rate``: 3 and 32 packets on consecutive bus cycles, every word read back
   * - V4
     - A core reset just after the lens request rises would clear the core-side focus word that the lens side copies.
     - not a fault
     - No change. The hold register has no reset and loads only while the request is low (plan, section Resets).
     - ``resets``: a core reset one lens cycle after a request (R2)
   * - V5
     - A pixel reset clears the FIFO entries asynchronously while the core may read one. A calibration or register-write packet read in that instant can reach the register unit with some payload bits cleared before the synchronized pixel reset arrives, and change a calibration word or CONTROL, which the reset should leave alone.
     - serious
     - Mended in release 2.4. The entries and the write pointer keep their values through a pixel reset, and the core sets its read pointer to the synchronized write pointer while the synchronized reset is high, so an entry is taken whole or skipped and never taken twice. The pixel reset is taken at a clock edge, so the kept registers never load from one that clears between edges.
     - ``pixel_reset_phases`` behind ``resets`` seed 2, and the FIFO hold monitor of ``make check-gating``, which failed on release 2.3's RTL (23 visible entries changed) and passes
   * - V6
     - The table of shortest internal resets overstated each: the core's is 15 periods when the fall is taken at the third edge and the rise at the first, the pixel's 50 ns and the lens's 80 ns.
     - minor
     - The table is corrected. Each still exceeds its slowest observer.
     - ``resets``
   * - V7
     - Counted at the pins, the core reset may take effect one edge earlier or later than counted at the synchronizer, since the clock reaches it 2.4 to 3.0 ns after its pin.
     - minor
     - The interface gives the second or the third edge.
     - ``resets``
   * - V8
     - The CONFIG_DROPS counter's gate enable now depends on the same cycle's grant from the demodulator, more than the three levels the plan states for entry enables.
     - minor
     - The plan states the exception. The enable is timed at its gate like every other.
     - ``make gate-enables`` on the release views
   * - V9
     - The interface did not say that a read-back outranks a waiting write, so a read-back just after a packet returns the old word, nor when a run of packets can still lose one.
     - minor
     - The interface states both.
     - ``calibration_full``
   * - V10
     - It was not stated whether a lens reset restarts the window by its level or its start, which decides whether a window whose last burst runs during the reset still sends its focus word.
     - minor
     - The restart is taken at the start of a lens reset and applies from the next burst to start, like a CONTROL write, so a window whose last burst runs during the reset still ends with it. The interface says so.
     - ``window_restart``: a lens reset in round 0
   * - V11
     - A held burst starts before the running burst's last two results and its focus sum, so the values latched at its start must not reach them.
     - minor
     - The plan states that the window index, period and sign that a burst's results use are loaded at its first result.
     - ``held``
   * - V12
     - A restart that reaches the pending flag in the cycle in which a burst latches it could be consumed and lost.
     - minor
     - The latch takes a restart of that cycle, so it goes to that burst, with the ``period_log2`` and ``sign_invert`` of the same write. The plan says so.
     - None; the two cycles around a start were simulated outside the testbench
   * - V13
     - A reset port held low in shift mode clears the synchronizer stages that keep their asynchronous clear, which are on the scan chains, and breaks the chains.
     - minor
     - The integration notes ask for every reset port held high in shift mode.
     - ``make check-scan`` (resets held high)
   * - W1
     - A core reset, or a core and pixel reset together, with ``pix_clk`` stopped. The write side keeps its pointer, since the pixel reset now needs a clock edge, while the core cleared its read pointer to 0, so after the release the core read old entries again and performed their packets twice (CONTROL read back 0x7 instead of its reset value).
     - serious
     - The read pointer follows the synchronized write pointer on every core edge of a core reset, through a synchronizer that keeps sampling in reset, so the two agree whether or not the write side had an edge to clear. The write pointer is held in Gray code alone.
     - ``core_reset_replay`` behind ``overlap`` seed 6: on the RTL whose read pointer cleared to 0 it replayed the FIFO after five of its six stopped parts, and it passes
   * - W2
     - The testbench's pass-through check and the four-state check still expected the bus outputs zero as soon as ``pix_rst_n`` fell.
     - serious
     - Both checks expect the bus outputs zero from the edge after the one at which the domain takes the reset, as the interface gives it.
     - ``resets`` seeds 2 and 3, ``make check-xprop``
   * - W3
     - FIFO_DROPS lost drops at a pixel reset: the pixel count cleared and the core discarded steps while its clear was high, so a word dropped at the reset, or every drop that a stopped core had not yet seen, was never counted.
     - minor
     - The count keeps its value through a pixel reset and clears only at a core reset, and the core adds every step it sees.
     - ``drops_reset`` behind ``backpressure`` seed 9: release 2.3's RTL read 0 in all three parts, and it passes
   * - W4
     - A fall of a reset port inside the hold time of the edge before it can be taken one edge early, which the interface's edge counts left out.
     - minor
     - The interface gives the setup and the hold case, and the bus words that a pixel reset may drop count both.
     - None, since a zero-delay simulation cannot place a fall inside a hold window
   * - W5
     - The lens reset was still asserted asynchronously, and the held marker's load enable is decoded from lens registers that clear at that instant, so the marker could load a half-cleared sample while the core staged it.
     - minor
     - The lens domain also enters reset at the second edge of its clock, and ``lens_valid`` clears synchronously.
     - ``lens_reset_marker`` behind ``phase`` seed 5 and the phase marker monitor of ``make check-gating`` (the glitch itself needs a timed simulation)
   * - W6
     - The plan gave three pixel cycles for the write side to clear at a core reset, where the synchronizer and the synchronous clear take up to four edges.
     - minor
     - The plan says four pixel edges. The core reset lasts at least 86 ns, so nothing changes.
     - None
   * - W7
     - No run put a register or calibration packet in the FIFO at a pixel reset and read the registers back.
     - minor
     - A case resets the pixel domain at every phase of ``core_clk`` in a run of calibration and CONTROL writes and reads every beamlet and CONTROL back.
     - ``pixel_reset_phases`` behind ``resets`` seed 2
   * - W8
     - Statements of the documents no longer true for the changed design: every entry gate ORed with the inverted reset, the FIFO clearing on both sides at a pixel reset, the toggle treated as the reset, a core clock alone needed for a reset, the open item of the FIFO, the rows P6, R1 and V5, the memory region's activity list, the port registers that clear synchronously, the FIFO's eight entries at most.
     - minor
     - Each statement is corrected in the plan, the interface, the integration notes and this table.
     - None
   * - W9
     - A reset with the other domain's clock stopped through it: a packet still in the tap when ``pix_clk`` stops is performed after a core reset, a word for the second ``pix_clk`` edge after the clock runs again is stored, and a pixel reset that begins and ends while ``core_clk`` is stopped leaves the core's strips and frame as they were, so the frame in progress still starts a burst. Release 2.3 behaves the same.
     - minor
     - No change to the design. The interface states that a reset reaches the other domain only if that domain's clock runs through it, and the integration notes ask for ``core_clk`` and ``pix_clk`` to run through every core or pixel reset. The strip FIFO never gives a word twice in any of these cases.
     - Scratch runs outside the testbench showed each case; ``core_reset_replay`` keeps its packets clear of them and checks that no packet is performed twice
