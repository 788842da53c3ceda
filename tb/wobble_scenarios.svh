// Wobble detector testbench scenarios

  localparam int MARK_LAST = 1;
  localparam int MARK_STALE = 2;
  localparam int MARK_FIRST = 3;
  localparam int MARK_RESTART = 4;
  localparam int MARK_RESET = 5;

  // Hold-back margins about the stated 1,445 cycles, in core cycles at the pins
  localparam int HOLD_BACK = 165 + ROUND_CYCLES * (ROUNDS - 1);
  localparam int HOLD_MARGIN_AFTER = 4;
  localparam int HOLD_MARGIN_BEFORE = 20;

  // Timing helpers
  task automatic pause_until(real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic wait_mark(int id);
    while (!mark_times.exists(id))
      @(posedge pix_clk);
  endtask

  function automatic void mark_word(frame_plan plan, int index, int id);
    plan.words[index].action = ACTION_MARK_TIME;
    plan.words[index].argument = id;
  endfunction

  function automatic void mark_last(frame_plan plan);
    mark_word(plan, plan.words.size() - 1, MARK_LAST);
  endfunction

  function automatic void set_action(frame_plan plan, int index, int action, int argument);
    plan.words[index].action = action;
    plan.words[index].argument = argument;
  endfunction

  // Send a live frame in half B and mark its last word. The marker changes well clear of the
  // strip words before it, since near them the half is open to doubt.
  task automatic send_live(frame_plan plan, bit change_phase = 1);
    if (change_phase) begin
      pause(400.0);
      set_phase(PHASE_B, current_sign);
      pause(400.0);
    end
    mark_times.delete(MARK_LAST);
    plan.build(rng);
    plan.add_idle(rng);
    mark_last(plan);
    send_frame(plan);
    wait_mark(MARK_LAST);
  endtask

  task automatic send_reference(frame_plan plan, bit change_phase = 1);
    if (change_phase) begin
      pause(400.0);
      set_phase(PHASE_A, current_sign);
      pause(400.0);
    end
    plan.build(rng);
    plan.add_idle(rng);
    send_frame(plan);
  endtask

  // Start the next period, half and sign on one lens edge
  task automatic next_period_phase();
    current_sign = 1 - current_sign;
    set_phase(PHASE_A, current_sign);
  endtask

  task automatic set_control(bit enable, int period_log2, bit sign_invert = 0);
    write_register(REG_CONTROL, {27'h0, sign_invert, 3'(period_log2), enable});
    drain_bus();
  endtask

  task automatic check_counters();
    read_quiet(0, REG_STATUS);
    read_quiet(0, REG_FIFO_DROPS);
    read_quiet(0, REG_GAPS);
    read_quiet(0, REG_OVERRUNS);
    read_quiet(0, REG_RESULT_DROPS);
    read_quiet(0, REG_READ_DROPS);
    read_quiet(0, REG_FOCUS_SKIPS);
    read_quiet(0, REG_CONFIG_DROPS);
    read_quiet(0, REG_PASS_CYCLES);
  endtask

  // Run the workload and print the figures
  task automatic test_workload();
    frame_plan reference;
    frame_plan live;
    int pass_register;
    int pass_spacing;
    int round_gap = 0;
    int spacing_bursts = 0;
    int started;

    start_run();
    note("calibration for 32 beamlets, window at line 1, word 2");
    write_all_calibration(0, BEAMLETS);
    set_window(1, 2);
    drain_bus();
    stimulus.random_defocus(0, BEAMLETS);

    for (int p = 0; p < 5; p++) begin
      if (p == 1) begin
        note("integration window of 4 periods");
        set_control(1, 2);
      end
      stimulus.make(current_sign);
      reference = plan_of(1, 2, 0, BEAMLETS, 0);
      live = plan_of(1, 2, 0, BEAMLETS, 1);
      reference.interleave = 1;
      live.interleave = 1;
      reference.idle_percent = 5;
      live.idle_percent = 5;
      note($sformatf("period %0d, sign %s", p, current_sign ? "-" : "+"));
      send_reference(reference);
      started = scoreboard.bursts_started;
      send_live(live);
      wait_results(started);
      next_period_phase();
      stimulus.drift();
    end

    check_counters();
    pass_register = int'(scoreboard.last_readback);

    // Measure the pass from the spacing of each round's first result, which lane 0 gives
    foreach (scoreboard.bursts[i]) begin
      burst_record burst = scoreboard.bursts[i];
      bit complete = 1;
      for (int k = 0; k < ROUNDS; k++)
        complete &= burst.round_seen[k];
      if (!complete) begin
        fail($sformatf("burst %0d: a round has no result from lane 0", burst.number));
        continue;
      end
      pass_spacing = int'(burst.round_first_cycle[ROUNDS - 1] - burst.round_first_cycle[0]) + ROUND_CYCLES;
      for (int k = 0; k + 1 < ROUNDS; k++) begin
        int spacing = int'(burst.round_first_cycle[k + 1] - burst.round_first_cycle[k]);
        if (spacing - ROUND_CYCLES > round_gap)
          round_gap = spacing - ROUND_CYCLES;
        if (spacing < ROUND_CYCLES)
          fail($sformatf("burst %0d: rounds %0d and %0d report %0d cycles apart, a round takes %0d",
                         burst.number, k, k + 1, spacing, ROUND_CYCLES));
      end
      if (pass_spacing != pass_register)
        fail($sformatf("burst %0d: result spacing gives a pass of %0d cycles, PASS_CYCLES reads %0d",
                       burst.number, pass_spacing, pass_register));
      spacing_bursts++;
    end
    note($sformatf("pass from results of %0d bursts of %0d rounds at %0d lanes, focus loop from %0d words",
                   spacing_bursts, ROUNDS, LANES, scoreboard.loop_count));

    $display("FIGURE pass_cycles %0d", pass_register);
    $display("FIGURE round_gap_cycles %0d", round_gap);
    $display("FIGURE loop_cycles %0d", scoreboard.loop_worst);
    if (pass_register != PASS_CYCLES)
      fail($sformatf("pass_cycles %0d, expected %0d rounds of %0d cycles", pass_register, ROUNDS, ROUND_CYCLES));
    if (spacing_bursts == 0)
      fail("no burst gave a result from lane 0 in every round");
    if (round_gap > 0)
      fail($sformatf("rounds are %0d cycles apart at most, the pass has no gaps", ROUND_CYCLES + round_gap));
    if (scoreboard.loop_count == 0 || scoreboard.loop_worst > LOOP_LIMIT || scoreboard.loop_worst < 0)
      fail($sformatf("loop_cycles %0d over %0d words, limit %0d", scoreboard.loop_worst, scoreboard.loop_count, LOOP_LIMIT));
  endtask

  // Run one period on the given beamlets
  task automatic plain_period(int row, int column, int first, int count, int idle = 3);
    frame_plan reference;
    frame_plan live;
    int started = scoreboard.bursts_started;
    stimulus.make(current_sign);
    reference = plan_of(row, column, first, count, 0);
    live = plan_of(row, column, first, count, 1);
    reference.idle_percent = idle;
    live.idle_percent = idle;
    reference.interleave = rng.chance(50);
    live.interleave = rng.chance(50);
    send_reference(reference);
    send_live(live);
    wait_results(started);
    next_period_phase();
  endtask

  // Read STATUS in the first word after pix_rst_n falls, which is never stored. The read just
  // before it may be stored or not, so this one must get no read-back either way.
  function automatic bus_word_t stale_after_fall();
    return packet_word(rng, read_payload(0, REG_STATUS));
  endfunction

  // Reset each domain alone in mid-traffic
  task automatic test_resets();
    frame_plan reference;
    frame_plan live;
    int started;
    int cut;
    real loop_ns;
    real last_time;
    bus_word_t word;

    start_run();
    write_all_calibration(0, 8);
    stimulus.random_defocus(0, 8);
    set_window(1, 0);
    drain_bus();
    note("period at window line 1");
    plain_period(1, 0, 0, 8);

    // Reset the pixel domain in a reference frame, right after a stale read request
    note("pixel reset in a reference frame, strip word 0 as the first access");
    stimulus.make(current_sign);
    reference = plan_of(1, 0, 0, 8, 0);
    set_phase(PHASE_A, current_sign);
    pause(400.0);
    reference.build(rng);
    cut = reference.position(rng.below(8), 2, rng.below(8));
    for (int i = 0; i < cut; i++)
      push(reference.words[i]);
    word = packet_word(rng, read_payload(0, REG_CONTROL));
    word.action = ACTION_MARK_TIME;
    word.argument = MARK_STALE;
    mark_times.delete(MARK_STALE);
    push(word);
    push(stale_after_fall());
    wait_mark(MARK_STALE);
    pix_assert_request = 1;
    wait (!pix_rst_n);
    repeat (rng.range(2, 4)) @(negedge pix_clk);

    // Send the new frames at line 0, the window's reset value
    reference = plan_of(0, 0, 0, 8, 0);
    reference.build(rng);
    pix_first_word = reference.words[0];
    pix_first_armed = 1;
    pix_release_request = 1;
    wait (!pix_first_armed);
    for (int i = 1; i < reference.words.size(); i++)
      push(reference.words[i]);
    drain_bus();
    note($sformatf("first word after the pixel reset at %0.1f ns", first_access_time));
    started = scoreboard.bursts_started;
    live = plan_of(0, 0, 0, 8, 1);
    send_live(live);
    wait_results(started);
    next_period_phase();

    // Reset the pixel domain in a live frame, with a read request as the first access
    note("pixel reset in a live frame, read request as the first access");
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, 8, 0);
    send_reference(reference);
    live = plan_of(0, 0, 0, 8, 1);
    pause(400.0);
    set_phase(PHASE_B, current_sign);
    pause(400.0);
    live.build(rng);
    cut = live.position(rng.below(8), 1, rng.below(8));
    for (int i = 0; i < cut; i++)
      push(live.words[i]);
    word = packet_word(rng, read_payload(0, REG_CONTROL));
    word.action = ACTION_MARK_TIME;
    word.argument = MARK_STALE;
    mark_times.delete(MARK_STALE);
    push(word);
    push(stale_after_fall());
    wait_mark(MARK_STALE);
    pix_assert_request = 1;
    wait (!pix_rst_n);
    repeat (rng.range(2, 4)) @(negedge pix_clk);
    pix_first_word = packet_word(rng, read_payload(1, 3));
    pix_first_armed = 1;
    pix_release_request = 1;
    wait (!pix_first_armed);
    push_idle(20);
    drain_bus();
    set_phase(PHASE_A, current_sign);
    plain_period(0, 0, 0, 8);

    // Reset the core in a reference frame while a focus word waits for lens_ack
    note("core reset with lens_valid high, read request as the first access");
    ack_policy = 1;
    plain_period(0, 0, 0, 8);
    wait (lens_valid);
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, 8, 0);
    set_phase(PHASE_A, current_sign);
    pause(400.0);
    reference.build(rng);
    cut = reference.position(rng.below(8), 1, rng.below(8));
    for (int i = 0; i < cut; i++)
      push(reference.words[i]);
    word = packet_word(rng, read_payload(0, REG_CONTROL));
    word.action = ACTION_MARK_TIME;
    word.argument = MARK_STALE;
    mark_times.delete(MARK_STALE);
    push(word);
    wait_mark(MARK_STALE);
    core_assert_request = 1;
    wait (!core_rst_n);
    for (int i = cut; i < cut + 12 && i < reference.words.size(); i++)
      push(reference.words[i]);
    request_read(0, REG_STATUS);
    repeat (rng.range(3, 6)) @(negedge core_clk);
    core_first_word = packet_word(rng, read_payload(0, REG_CONTROL));
    core_first_armed = 1;
    core_release_request = 1;
    wait (!core_first_armed);
    note($sformatf("first word after the core reset at %0.1f ns", first_access_time));
    pause(300.0);
    if (!lens_valid)
      fail("the focus word shown before the core reset was withdrawn without lens_ack");
    ack_policy = 0;
    wait (!lens_valid);
    pause(1000.0);
    write_all_calibration(0, 8);
    set_phase(PHASE_A, current_sign);
    plain_period(0, 0, 0, 8);
    read_quiet(0, REG_STATUS);

    // Reset the core just after the focus request rises
    loop_ns = real'(LOOP_PLANNED) * core_period;
    if (scoreboard.latest_burst != null)
      if (scoreboard.latest_burst.loop_cycles > 0)
        loop_ns = real'(scoreboard.latest_burst.loop_cycles) * core_period;
    note($sformatf("core reset about one lens cycle before lens_valid, %0.0f ns after the last pixel", loop_ns));
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    live = plan_of(0, 0, 0, 8, 1);
    send_live(live);
    last_time = mark_times[MARK_LAST];
    pause_until(last_time + loop_ns - real'(rng.range(15, 45)));
    core_assert_request = 1;
    wait (!core_rst_n);
    repeat (rng.range(2, 5)) @(negedge core_clk);
    core_release_request = 1;
    wait (core_rst_n);
    pause(3000.0);
    write_all_calibration(0, 8);
    next_period_phase();
    plain_period(0, 0, 0, 8);

    // Reset the lens domain while a word is shown, with a marker as the first access
    note("lens reset with lens_valid high and lens_ack low, marker as the first access");
    ack_policy = 1;
    plain_period(0, 0, 0, 8);
    wait (lens_valid);
    pause(real'(rng.range(0, 200)));
    lens_assert_request = 1;
    wait (!lens_rst_n);
    repeat (rng.range(2, 4)) @(negedge lens_clk);
    current_sign = 1 - current_sign;
    lens_first_value = {current_sign[0], 1'b0};
    lens_first_armed = 1;
    lens_release_request = 1;
    wait (!lens_first_armed);
    ack_policy = 0;
    started = lens_rises;
    pause(2000.0);
    if (lens_rises != started)
      fail("lens_valid rose again after the lens reset with no new window");
    read_quiet(0, REG_STATUS);
    plain_period(0, 0, 0, 8);

    // Reset the core between the halves, so that the live strips meet references stored before it
    note("core reset after the reference frame, live frame without new references");
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    pause(1000.0);
    core_assert_request = 1;
    wait (!core_rst_n);
    repeat (rng.range(2, 5)) @(negedge core_clk);
    core_release_request = 1;
    wait (core_rst_n);
    pause(3000.0);
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1));
    wait_results(started);
    if (scoreboard.latest_burst != null && scoreboard.bursts_started > started)
      if (scoreboard.latest_burst.valid_count != 0)
        fail($sformatf("%0d valid results against references stored before the core reset",
                       scoreboard.latest_burst.valid_count));
    next_period_phase();
    plain_period(0, 0, 0, 8);
    check_counters();
  endtask

  // Require a sent focus word from the last burst, with the given sign in use and large enough that
  // the other sign would give another word
  task automatic expect_focus_sent(int sign);
    burst_record burst = scoreboard.latest_burst;
    int value;
    if (burst == null || !burst.window_end || !burst.focus_seen) begin
      fail("bench: the last burst closed no window with a focus packet");
      return;
    end
    value = int'($signed(burst.focus_word));
    if (burst.sign != sign)
      fail($sformatf("bench: burst %0d is predicted with sign %0d, the marker and CONTROL give %0d",
                     burst.number, burst.sign, sign));
    else if (!burst.focus_sent || (value > -16 && value < 16))
      fail($sformatf("bench: burst %0d sent %0d focus word %0d, which cannot show the sign in use",
                     burst.number, burst.focus_sent, value));
    else
      note($sformatf("burst %0d, sign in use %s, focus word %0d", burst.number, sign ? "-" : "+", value));
  endtask

  // Require a focus packet from the last burst that says the word was skipped
  task automatic expect_focus_skipped();
    burst_record burst = scoreboard.latest_burst;
    if (burst == null || !burst.window_end || !burst.focus_seen)
      fail("bench: the last burst closed no window with a focus packet");
    else if (burst.focus_sent)
      fail($sformatf("burst %0d sent focus word %0d, which must be skipped", burst.number,
                     $signed(burst.focus_word)));
    else
      note($sformatf("burst %0d skipped its focus word", burst.number));
  endtask

  // Change the marker after the last live pixel and in mid-strip, and reset the lens domain
  task automatic test_phase();
    int delays [4] = '{0, 1000, 4000, 7000};
    int trailing [2] = '{1, 10};
    int loop;
    frame_plan reference;
    frame_plan live;
    int started;
    int split;

    start_run();
    write_all_calibration(0, 8);
    stimulus.random_defocus(0, 8);
    drain_bus();

    // Change half and sign at several times after the last live pixel
    for (int i = 0; i < 4; i++) begin
      int pick = rng.below(4 - i) + i;
      int keep = delays[i];
      delays[i] = delays[pick];
      delays[pick] = keep;
    end
    foreach (delays[i]) begin
      note($sformatf("marker change %0d ns after the last live pixel", delays[i]));
      stimulus.make(current_sign);
      send_reference(plan_of(0, 0, 0, 8, 0));
      started = scoreboard.bursts_started;
      live = plan_of(0, 0, 0, 8, 1);
      pause(400.0);
      set_phase(PHASE_B, current_sign);
      pause(400.0);
      live.build(rng);
      live.add_idle(rng);
      if (delays[i] == 0) begin
        mark_word(live, live.words.size() - 2, MARK_LAST);
        set_action(live, live.words.size() - 1, ACTION_PHASE, {~current_sign[0], 1'b0});
      end else begin
        mark_last(live);
      end
      mark_times.delete(MARK_LAST);
      send_frame(live);
      wait_mark(MARK_LAST);
      if (delays[i] != 0) begin
        pause_until(mark_times[MARK_LAST] + real'(delays[i]));
        set_phase(PHASE_A, 1 - current_sign);
      end
      current_sign = 1 - current_sign;
      wait_results(started);
    end

    // Change the half in the last row of a reference frame, then of a live frame
    note("half changes in mid-strip, reference frame");
    stimulus.make(current_sign);
    set_phase(PHASE_A, current_sign);
    pause(400.0);
    reference = plan_of(0, 0, 0, 8, 0);
    reference.build(rng);
    split = rng.range(4, 7);
    set_action(reference, reference.position(split, 3, 0), ACTION_PHASE, {current_sign[0], 1'b1});
    send_frame(reference);
    pause(400.0);
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1), 0);
    wait_results(started);

    note("half changes in mid-strip, live frame");
    next_period_phase();
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    pause(400.0);
    set_phase(PHASE_B, current_sign);
    pause(400.0);
    live = plan_of(0, 0, 0, 8, 1);
    live.build(rng);
    split = rng.range(4, 7);
    set_action(live, live.position(split, 3, 0), ACTION_PHASE, {~current_sign[0], 1'b0});
    started = scoreboard.bursts_started;
    send_frame(live);
    current_sign = 1 - current_sign;
    wait_results(started);

    // Reset the lens domain in a live strip, inside a window of two
    note("lens reset in a live strip, window of 2");
    set_control(1, 1);
    plain_period(0, 0, 0, 8);
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    live = plan_of(0, 0, 0, 8, 1);
    pause(400.0);
    set_phase(PHASE_B, current_sign);
    pause(400.0);
    live.build(rng);
    set_action(live, live.position(rng.below(8), 1, rng.below(8)), ACTION_LENS_RESET, 3);
    started = scoreboard.bursts_started;
    send_frame(live);
    wait_results(started);
    pause(1000.0);
    next_period_phase();
    repeat (3)
      plain_period(0, 0, 0, 8);

    // Hold the lens domain in reset over two live frames
    note("lens reset held over two live frames");
    set_control(1, 0);
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    pause(400.0);
    set_phase(PHASE_B, current_sign);
    pause(400.0);
    lens_assert_request = 1;
    wait (!lens_rst_n);
    pause(400.0);
    repeat (2) begin
      started = scoreboard.bursts_started;
      send_live(plan_of(0, 0, 0, 8, 1), 0);
      wait_results(started);
    end
    lens_first_value = {~current_sign[0], 1'b0};
    lens_first_armed = 1;
    lens_release_request = 1;
    wait (!lens_first_armed);
    current_sign = 1 - current_sign;
    pause(1000.0);
    read_quiet(0, REG_STATUS);
    plain_period(0, 0, 0, 8);
    check_counters();

    // Invert the sign convention between windows. Both writes set an upper bit, which must read
    // back as zero.
    note("sign_invert 0, window of 1");
    plain_period(0, 0, 0, 8);
    expect_focus_sent(1 - current_sign);
    note("sign_invert set, window of 2");
    write_register(REG_CONTROL, 32'h8000_0013);
    drain_bus();
    read_quiet(0, REG_CONTROL);
    read_quiet(0, REG_STATUS);
    plain_period(0, 0, 0, 8);
    pause(400.0);
    read_quiet(0, REG_STATUS);
    plain_period(0, 0, 0, 8);
    expect_focus_sent(current_sign);
    note("sign_invert cleared, window of 1");
    write_register(REG_CONTROL, 32'h0000_0021);
    drain_bus();
    read_quiet(0, REG_CONTROL);
    read_quiet(0, REG_STATUS);
    plain_period(0, 0, 0, 8);
    expect_focus_sent(1 - current_sign);

    // Set the bit inside a reference frame, just before the first word of beamlet 4. The strips keep
    // the marker's sign, so every beamlet is valid, and the live frame's burst takes the new
    // convention in a new window.
    note("sign_invert set inside a reference frame, before the first word of beamlet 4");
    stimulus.make(current_sign);
    pause(400.0);
    reference = plan_of(0, 0, 0, 8, 0);
    reference.build(rng);
    reference.insert(reference.position(4, 0, 0), packet_word(rng, register_payload(REG_CONTROL, 32'h11)));
    send_frame(reference);
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1));
    wait_results(started);
    expect_valid('{0, 1, 2, 3, 4, 5, 6, 7}, "from strips of one marker sign");
    expect_focus_sent(1 - current_sign);
    next_period_phase();

    // Clear it together with a change of the marker's sign, which gives strips of two marker signs
    note("sign_invert cleared and the marker's sign changed between the frames");
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    set_control(1, 0, 0);
    current_sign = 1 - current_sign;
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1));
    wait_results(started);
    expect_invalid('{0, 1, 2, 3, 4, 5, 6, 7}, "from strips of two marker signs");
    expect_focus_skipped();
    next_period_phase();

    // Follow the window with lines of bus words, so that the strips end well before the frame does
    set_window(2, 1);
    drain_bus();
    foreach (trailing[i]) begin
      note($sformatf("window ends %0d lines above the frame's last line, all 32 beamlets", trailing[i]));
      stimulus.make(current_sign);
      send_reference(plan_of(2, 1, 0, BEAMLETS, 0));
      live = plan_of(2, 1, 0, BEAMLETS, 1);
      live.trailing_lines = trailing[i];
      started = scoreboard.bursts_started;
      send_live(live);
      wait_results(started);
      pause(FEED_LAG + 2000.0);
      if (scoreboard.latest_burst == null || scoreboard.bursts_started <= started)
        continue;
      loop = scoreboard.latest_burst.loop_cycles;
      note($sformatf("loop_cycles %0d with %0d lines after the window, limit %0d", loop, trailing[i], LOOP_LIMIT));
      if (loop < 0)
        fail($sformatf("no focus word measured with %0d lines after the window", trailing[i]));
      else if (loop > LOOP_LIMIT)
        fail($sformatf("loop_cycles %0d with %0d lines after the window, limit %0d", loop, trailing[i], LOOP_LIMIT));
      next_period_phase();
    end
  endtask

  // Require exact counts of FIFO drops (none) and overruns from the model, then read both counters
  task automatic expect_exact_loss(int overruns);
    if (scoreboard.fifo_drops_high != 0 || scoreboard.overruns_low != overruns || scoreboard.overruns_high != overruns)
      fail($sformatf("bench: the model allows %0d FIFO drops and %0d to %0d overruns in an overlap case, not 0 and %0d",
                     scoreboard.fifo_drops_high, scoreboard.overruns_low, scoreboard.overruns_high, overruns));
    read_quiet(0, REG_FIFO_DROPS);
    read_quiet(0, REG_OVERRUNS);
  endtask

  // Require a valid result with a known shift for each beamlet of the last burst
  task automatic expect_valid(int beamlets [$], string cause = "from the references stored during the last burst");
    burst_record burst = scoreboard.latest_burst;
    if (burst == null)
      return;
    foreach (beamlets[i]) begin
      int b = beamlets[i];
      if (burst.outcome[b].valid != YES || !burst.outcome[b].shift_known)
        fail($sformatf("bench: burst %0d leaves beamlet %0d open (valid %0d, shift known %0d)", burst.number, b,
                       burst.outcome[b].valid, burst.outcome[b].shift_known));
      else if (!burst.received[b] || !burst.valid_seen[b])
        fail($sformatf("burst %0d beamlet %0d: no valid result %s", burst.number, b, cause));
    end
  endtask

  // Require an invalid result for each beamlet of the last burst
  task automatic expect_invalid(int beamlets [$], string cause = "after an overrun of its reference");
    burst_record burst = scoreboard.latest_burst;
    if (burst == null)
      return;
    foreach (beamlets[i]) begin
      int b = beamlets[i];
      if (burst.outcome[b].valid != NO)
        fail($sformatf("bench: burst %0d does not hold beamlet %0d invalid (valid %0d)", burst.number, b,
                       burst.outcome[b].valid));
      else if (!burst.received[b] || burst.valid_seen[b])
        fail($sformatf("burst %0d beamlet %0d: no invalid result %s", burst.number, b, cause));
    end
  endtask

  function automatic string list_beamlets(int beamlets [$]);
    string text = "";
    foreach (beamlets[i])
      text = {text, $sformatf(" %0d", beamlets[i])};
    return text;
  endfunction

  // Send the next reference of beamlets 27 to 31 about the stated hold-back after the strips end.
  // Round 9 is long released either way, so only beamlets 30 and 31 can lose words.
  task automatic hold_back_case(bit late);
    int beamlets [$] = {30, 31, 27, 28, 29};
    int round_nine [$] = {27, 28, 29};
    frame_plan reference;
    frame_plan live;
    int started;
    int overruns_before;
    int overruns_added;
    real last_time;
    real target;
    real offset;

    // Take both halves and start the burst
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, 5, 0);
    reference.beamlets = beamlets;
    send_reference(reference);
    read_quiet(0, REG_OVERRUNS);
    overruns_before = int'(scoreboard.last_readback);
    live = plan_of(0, 0, 0, 5, 1);
    live.beamlets = beamlets;
    started = scoreboard.bursts_started;
    send_live(live);
    last_time = mark_times[MARK_LAST];

    // Time the first reference word at the pins, one pixel cycle of resolution
    pause_until(last_time + 1000.0);
    next_period_phase();
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, 5, 0);
    reference.beamlets = beamlets;
    reference.alternate = 1;
    reference.build(rng);
    mark_word(reference, 0, MARK_FIRST);
    mark_times.delete(MARK_FIRST);
    if (late) begin
      target = last_time + real'(HOLD_BACK + HOLD_MARGIN_AFTER) * core_period;
      pause_until(target - 3.0 * PIX_PERIOD);
      while ($realtime + PIX_PERIOD < target)
        @(posedge pix_clk);
    end else begin
      target = last_time + real'(HOLD_BACK - HOLD_MARGIN_BEFORE) * core_period;
      pause_until(target - 3.0 * PIX_PERIOD);
      while ($realtime + 2.0 * PIX_PERIOD <= target)
        @(posedge pix_clk);
    end
    send_frame(reference);
    wait_mark(MARK_FIRST);
    offset = (mark_times[MARK_FIRST] - last_time) / core_period;
    note($sformatf("first reference word of beamlet 30 %0.1f cycles after the strips end, bound %0d",
                   offset, HOLD_BACK));
    if (late && (offset < real'(HOLD_BACK + HOLD_MARGIN_AFTER) || offset > real'(HOLD_BACK + HOLD_MARGIN_AFTER) + 2.0))
      fail($sformatf("bench: late reference word at %0.1f cycles", offset));
    if (!late && (offset > real'(HOLD_BACK - HOLD_MARGIN_BEFORE) || offset < real'(HOLD_BACK - HOLD_MARGIN_BEFORE) - 2.0))
      fail($sformatf("bench: early reference word at %0.1f cycles", offset));
    wait_results(started);

    // Count the lost words
    read_quiet(0, REG_OVERRUNS);
    overruns_added = int'(scoreboard.last_readback) - overruns_before;
    if (late && overruns_added != 0)
      fail($sformatf("%0d overruns with the reference %0.1f cycles after the strips end, bound %0d",
                     overruns_added, offset, HOLD_BACK));
    if (!late && (overruns_added < 2 || overruns_added > 2 * STRIP_WORDS))
      fail($sformatf("%0d overruns with the reference of beamlets 30 and 31 %0.1f cycles after the strips end, expected 2 to %0d",
                     overruns_added, offset, 2 * STRIP_WORDS));

    // Correlate the references just taken
    live = plan_of(0, 0, 0, 5, 1);
    live.beamlets = beamlets;
    started = scoreboard.bursts_started;
    send_live(live);
    wait_results(started);
    expect_valid(round_nine);
    if (scoreboard.latest_burst != null && scoreboard.bursts_started > started)
      for (int b = 30; b < BEAMLETS; b++)
        if (scoreboard.latest_burst.valid_seen[b] != late)
          fail($sformatf("beamlet %0d: valid %0d with its reference %0.1f cycles after the strips end, bound %0d",
                         b, scoreboard.latest_burst.valid_seen[b], offset, HOLD_BACK));
    next_period_phase();
  endtask

  // Send reference frames at the full bus rate during a burst, for beamlets it has read
  task automatic test_overlap();
    frame_plan reference;
    frame_plan live;
    int started;
    real last_time;
    int packets_before;
    int sixteen [$];
    int first_round = round_of(15) + 1;
    int lane_round = 2;
    int chosen [$];
    int rest [$];
    int last_two [$] = {30, 31};
    string groups = "";

    start_run();
    write_all_calibration(0, 16);
    stimulus.random_defocus(0, 16);
    drain_bus();
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 16, 0));
    for (int b = 0; b < 16; b++)
      sixteen.push_back(b);
    for (int k = first_round; k < ROUNDS; k++) begin
      string read = $sformatf("%0d", group_of(LANES * k));
      for (int lane = 1; lane < LANES && LANES * k + lane < BEAMLETS; lane++)
        read = {read, $sformatf(" %0d", group_of(LANES * k + lane))};
      groups = {groups, " (", read, ")"};
    end

    // Beamlets 0 to 15 cover every group, and three of the four groups are read in each round
    for (int pass = 0; pass < 2; pass++) begin
      if (pass)
        note($sformatf("reference frame of beamlets 0 to 15 from round %0d, res_ready low and reads queued",
                       first_round));
      else
        note($sformatf("reference frame of beamlets 0 to 15 from round %0d", first_round));
      started = scoreboard.bursts_started;
      if (pass)
        ready_policy = 2;
      send_live(plan_of(0, 0, 0, 16, 1));
      last_time = mark_times[MARK_LAST];
      pause_until(last_time + 1000.0);
      next_period_phase();
      stimulus.make(current_sign);
      reference = plan_of(0, 0, 0, 16, 0);
      reference.build(rng);
      if (pass)
        for (int i = 0; i < 6; i++) begin
          int spaces [6] = '{0, 1, 1, 3, 0, 1};
          int addresses [6] = '{REG_CONTROL, 1, 2, 7, 8'h33, 5};
          bus_word_t word = packet_word(rng, read_payload(spaces[i], addresses[i]));
          word.tag = TAG_MAY_DROP;
          reference.insert(40 + 30 * i, word);
        end
      pause_until(last_time + real'(FIRST_ISSUE + ROUND_CYCLES * first_round + 8) * core_period);
      note($sformatf("reference words from round %0d, rounds to the end read groups%s", first_round, groups));
      send_frame(reference);
      wait_results(started, pass == 0);
      if (pass) begin
        pause(2000.0);
        packets_before = packet_log.size();
        ready_policy = 0;
        pause(3000.0);
        check_order(packets_before);
      end
      expect_exact_loss(0);
      started = scoreboard.bursts_started;
      send_live(plan_of(0, 0, 0, 16, 1));
      wait_results(started);
      expect_valid(sixteen);
      next_period_phase();
      stimulus.make(current_sign);
      send_reference(plan_of(0, 0, 0, 16, 0));
    end

    // Take for each lane the first beamlet of the group it reads in the round, already read in round 0 or 1
    for (int lane = 0; lane < LANES; lane++)
      if (!(group_of(LANES * lane_round + lane) inside {chosen}))
        chosen.push_back(group_of(LANES * lane_round + lane));
    chosen.sort();
    foreach (sixteen[i])
      if (!(sixteen[i] inside {chosen}))
        rest.push_back(sixteen[i]);

    // Add beamlets 30 and 31, whose round ends last, so that only their words are overruns
    note($sformatf("reference strips of beamlets%s from round %0d, which reads their groups, and of 30 and 31",
                   list_beamlets(chosen), lane_round));
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 16, 1));
    last_time = mark_times[MARK_LAST];
    pause_until(last_time + 1000.0);
    next_period_phase();
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, LANES, 0);
    reference.beamlets = {chosen, last_two};
    reference.build(rng);
    pause_until(last_time + real'(FIRST_ISSUE + ROUND_CYCLES * lane_round + 8) * core_period);
    send_frame(reference);
    wait_results(started);
    expect_exact_loss(2 * STRIP_WORDS);

    // Complete the references of beamlets 0 to 15 and correlate them with 30 and 31
    reference = plan_of(0, 0, 0, 16, 0);
    reference.beamlets = rest;
    send_reference(reference, 0);
    live = plan_of(0, 0, 0, 16, 1);
    live.beamlets = {sixteen, last_two};
    started = scoreboard.bursts_started;
    send_live(live);
    wait_results(started);
    expect_valid(sixteen);
    expect_invalid(last_two);
    next_period_phase();
    check_counters();

    note($sformatf("reference of beamlets 27 to 31 %0d cycles after the bound of %0d", HOLD_MARGIN_AFTER, HOLD_BACK));
    hold_back_case(1);
    note($sformatf("reference of beamlets 27 to 31 %0d cycles before the bound of %0d", HOLD_MARGIN_BEFORE, HOLD_BACK));
    hold_back_case(0);
    check_counters();
  endtask

  // Check the order after res_ready rises: the waiting packet, focus, results, read-backs
  task automatic check_order(int first);
    int stage = 0;
    string order = "";
    for (int i = first; i < packet_log.size(); i++)
      order = {order, $sformatf("%0d", packet_log[i].kind)};
    note($sformatf("packet types after res_ready rose: %s", order));
    for (int i = first + 1; i < packet_log.size(); i++) begin
      int kind = packet_log[i].kind;
      int rank = (kind == 2) ? 0 : (kind == 1) ? 1 : 2;
      if (rank < stage)
        fail($sformatf("packet of type %0d after one of lower priority (order %s)", kind, order));
      if (rank > stage)
        stage = rank;
    end
  endtask

  // Move the window inside a row and between the halves, and leave gaps
  task automatic test_window();
    frame_plan live;
    int started;
    int index;

    start_run();
    write_all_calibration(0, 8);
    stimulus.random_defocus(0, 8);
    set_window(2, 3);
    drain_bus();

    note("window packet inside a live strip row");
    stimulus.make(current_sign);
    send_reference(plan_of(2, 3, 0, 8, 0));
    live = plan_of(2, 3, 0, 8, 1);
    pause(400.0);
    set_phase(PHASE_B, current_sign);
    pause(400.0);
    live.build(rng);
    index = live.position(rng.below(8), 1, rng.range(1, 6));
    live.insert(index, packet_word(rng, window_payload(1, 1)));
    mark_last(live);
    started = scoreboard.bursts_started;
    send_frame(live);
    wait_results(started);
    next_period_phase();
    note("period at the new window");
    plain_period(1, 1, 0, 8);

    note("window change between the halves");
    stimulus.make(current_sign);
    send_reference(plan_of(1, 1, 0, 8, 0));
    set_window(4, 0);
    drain_bus();
    started = scoreboard.bursts_started;
    send_live(plan_of(4, 0, 0, 8, 1));
    wait_results(started);
    next_period_phase();
    plain_period(4, 0, 0, 8);

    note("live strips with a missing row and without a first word");
    stimulus.make(current_sign);
    send_reference(plan_of(4, 0, 0, 8, 0));
    live = plan_of(4, 0, 0, 8, 1);
    live.skip_row[3] = 1;
    live.skip_row[5] = 0;
    started = scoreboard.bursts_started;
    send_live(live);
    wait_results(started);
    next_period_phase();
    check_counters();
  endtask

  // Overflow the FIFO with the core clock slowed, then overrun a burst
  task automatic test_drops();
    frame_plan reference;
    frame_plan live;
    int started;
    int kept;
    int index;
    real last_time;

    start_run();
    write_all_calibration(0, 8);
    stimulus.random_defocus(0, 32);
    drain_bus();
    plain_period(0, 0, 0, 8);

    // Stop core_clk with the FIFO empty and let idle cycles pass, then send the last live rows of
    // two beamlets. Only the first beamlet's eight words fit, so FIFO_DROPS rises by exactly eight.
    note("FIFO overflow: core_clk stopped in the last live row");
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    pause(400.0);
    set_phase(PHASE_B, current_sign);
    pause(400.0);
    live = plan_of(0, 0, 0, 8, 1);
    live.build(rng);
    kept = rng.below(7);

    // Leave 12 idle cycles before the restart and 28 after it
    index = live.position(kept + 1, 3, 7) + 1;
    for (int i = 0; i < 40; i++)
      live.insert(index, idle_word(rng));
    set_action(live, index + 12, ACTION_START_CORE, 0);

    // Leave 20 idle cycles before the stop and 12 after it
    index = live.position(kept, 3, 0);
    for (int i = 0; i < 32; i++)
      live.insert(index, idle_word(rng));
    set_action(live, index + 20, ACTION_STOP_CORE, 0);

    mark_last(live);
    mark_times.delete(MARK_LAST);
    started = scoreboard.bursts_started;
    send_frame(live);
    wait_mark(MARK_LAST);
    wait_results(started);
    if (scoreboard.latest_burst != null && scoreboard.bursts_started > started)
      if (!scoreboard.latest_burst.valid_seen[kept] || scoreboard.latest_burst.valid_seen[kept + 1])
        fail($sformatf("beamlets %0d and %0d: valid %0d and %0d after the stop, expected 1 and 0", kept,
                       kept + 1, scoreboard.latest_burst.valid_seen[kept],
                       scoreboard.latest_burst.valid_seen[kept + 1]));
    next_period_phase();
    read_quiet(0, REG_FIFO_DROPS);
    if (scoreboard.fifo_drops_low != 8 || scoreboard.fifo_drops_high != 8)
      fail($sformatf("bench: the stop should drop exactly 8 words, the model allows %0d to %0d",
                     scoreboard.fifo_drops_low, scoreboard.fifo_drops_high));
    read_quiet(0, REG_GAPS);

    note("FIFO overflow: core_clk slowed tenfold inside a reference frame");
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, 8, 0);
    set_phase(PHASE_A, current_sign);
    pause(400.0);
    reference.build(rng);
    set_action(reference, reference.position(2, 1, 0), ACTION_SLOW_CORE, 100);
    set_action(reference, reference.position(6, 1, 0), ACTION_NORMAL_CORE, 0);
    send_frame(reference);
    pause(1000.0);
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1));
    wait_results(started);
    next_period_phase();
    read_quiet(0, REG_FIFO_DROPS);
    read_quiet(0, REG_GAPS);

    // Send reference words for beamlets 24 to 31 long before the last rounds read them
    note("overrun: reference words for beamlets 24 to 31 from round 0");
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, 8, 0);
    reference.beamlets = {0, 1, 2, 3, 4, 5, 6, 7, 24, 25, 26, 27, 28, 29, 30, 31};
    send_reference(reference);
    live = plan_of(0, 0, 0, 8, 1);
    live.beamlets = {0, 1, 2, 3, 4, 5, 6, 7, 24, 25, 26, 27, 28, 29, 30, 31};
    started = scoreboard.bursts_started;
    send_live(live);
    last_time = mark_times[MARK_LAST];
    pause_until(last_time + 300.0);
    next_period_phase();
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 24, 8, 0);
    reference.build(rng);
    pause_until(last_time + 700.0);
    send_frame(reference);
    wait_results(started);
    send_reference(plan_of(0, 0, 0, 8, 0), 0);
    live = plan_of(0, 0, 0, 8, 1);
    live.beamlets = {0, 1, 2, 3, 4, 5, 6, 7, 24, 25, 26, 27, 28, 29, 30, 31};
    started = scoreboard.bursts_started;
    send_live(live);
    wait_results(started);
    next_period_phase();
    check_counters();
  endtask

  // Hold the link, queue reads, write calibration during bursts and walk the register map
  task automatic test_backpressure();
    int started;
    int packets_before;
    real last_time;

    start_run();
    write_all_calibration(0, 16);
    stimulus.random_defocus(0, 16);
    drain_bus();
    plain_period(0, 0, 0, 16);

    note("res_ready low for a whole burst, read requests queued");
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 16, 0));
    ready_policy = 2;
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 16, 1));
    last_time = mark_times[MARK_LAST];
    pause_until(last_time + 2000.0);
    begin
      int spaces [6] = '{0, 1, 1, 3, 0, 2};
      int addresses [6] = '{REG_CONTROL, 1, 2, 7, 8'h33, 5};
      for (int i = 0; i < 6; i++)
        request_read(spaces[i], addresses[i], TAG_MAY_DROP);
    end
    drain_bus();
    wait_results(started, 0);
    packets_before = packet_log.size();
    ready_policy = 0;
    pause(3000.0);
    check_order(packets_before);
    next_period_phase();
    check_counters();

    note("res_ready at random through a burst");
    ready_policy = 1;
    plain_period(0, 0, 0, 16);
    ready_policy = 0;

    note("calibration writes during a burst");
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 16, 0));
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 16, 1));
    last_time = mark_times[MARK_LAST];
    pause_until(last_time + 1500.0);
    calibration_words[2] = {16'(rng.range(1, 65535)), 16'(rng.range(2048, 8191))};
    write_calibration(2, calibration_words[2]);
    push_idle(30);
    calibration_words[9] = {16'(rng.range(1, 65535)), -16'(rng.range(2048, 8191))};
    write_calibration(9, calibration_words[9]);
    drain_bus();
    pause_until(last_time + 3000.0);
    for (int b = 10; b < 16; b++) begin
      bus_word_t word;
      calibration_words[b] = {16'(rng.range(1, 65535)), 16'(rng.range(2048, 8191))};
      word = packet_word(rng, calibration_payload(b, calibration_words[b]));
      word.tag = TAG_IN_DOUBT;
      push(word);
    end
    drain_bus();
    wait_results(started);
    next_period_phase();
    for (int b = 10; b < 16; b++)
      read_quiet(1, b);
    read_quiet(0, REG_CONFIG_DROPS);
    plain_period(0, 0, 0, 16);

    note("register map: read-only and unlisted addresses");
    for (int address = 1; address < 10; address++)
      write_register(address, 32'hFFFF_FFFF);
    write_register(8'h20, 32'h1234_5678);
    write_register(8'hFF, 32'hFFFF_FFFF);
    drain_bus();
    check_counters();
    read_quiet(0, 8'h0A);
    read_quiet(0, 8'h20);
    read_quiet(0, 8'hFF);
    read_quiet(0, REG_CONTROL);
    read_quiet(1, 9);
    read_quiet(2, 8'h21);
    read_quiet(3, 8'h44);
  endtask

  // Make a weighted beamlet invalid for one period of a window of four
  task automatic test_invalid();
    frame_plan reference;
    frame_plan live;
    int started;
    bit [7:0] stale;
    string stale_list;
    real last_time;

    start_run();
    write_all_calibration(0, 8);
    stimulus.random_defocus(0, 8);
    set_control(1, 2);

    note("window of 4 with beamlet 5 incomplete in period 2");
    for (int p = 0; p < 4; p++) begin
      if (p == 1) begin
        stimulus.make(current_sign);
        send_reference(plan_of(0, 0, 0, 8, 0));
        live = plan_of(0, 0, 0, 8, 1);
        live.skip_row[5] = 3;
        started = scoreboard.bursts_started;
        send_live(live);
        wait_results(started);
        next_period_phase();
      end else begin
        plain_period(0, 0, 0, 8);
      end
    end
    read_quiet(0, REG_FOCUS_SKIPS);

    note("clean window of 4");
    repeat (4)
      plain_period(0, 0, 0, 8);
    read_quiet(0, REG_STATUS);

    note("window of 1 with the reference of beamlet 2 incomplete");
    set_control(1, 0);
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, 8, 0);
    reference.skip_row[2] = 2;
    send_reference(reference);
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1));
    wait_results(started);
    next_period_phase();
    check_counters();

    // Leave out the live strips of one beamlet per lane, and keep the sign over two periods so
    // that only their freshness makes these results invalid
    stale = 0;
    stale_list = "";
    for (int lane = 0; lane < LANES; lane++) begin
      int beamlet = lane + LANES * rng.below((8 - lane + LANES - 1) / LANES);
      stale[beamlet] = 1;
      stale_list = {stale_list, $sformatf(" %0d", beamlet)};
    end
    note($sformatf("window of 1 with the live strips of beamlets%s left from the last burst", stale_list));
    plain_period(0, 0, 0, 8);
    current_sign = 1 - current_sign;
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    live = plan_of(0, 0, 0, 8, 1);
    live.beamlets = {};
    for (int b = 0; b < 8; b++)
      if (!stale[b])
        live.beamlets.push_back(b);
    started = scoreboard.bursts_started;
    send_live(live);
    wait_results(started);
    if (scoreboard.latest_burst != null && scoreboard.bursts_started > started)
      for (int b = 0; b < 8; b++)
        if (scoreboard.latest_burst.valid_seen[b] == stale[b])
          fail($sformatf("beamlet %0d: valid %0d with a %s live strip", b, scoreboard.latest_burst.valid_seen[b],
                         stale[b] ? "stale" : "new"));
    next_period_phase();
    read_quiet(0, REG_FOCUS_SKIPS);

    note("enable cleared during a burst");
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1));
    last_time = mark_times[MARK_LAST];
    pause_until(last_time + 2000.0);
    set_control(0, 0);
    wait_results(started);
    next_period_phase();
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    send_live(plan_of(0, 0, 0, 8, 1));
    pause(10000.0);
    if (scoreboard.bursts_started != started + 1)
      fail("a burst started while enable was clear");
    read_quiet(0, REG_STATUS);
  endtask

  // Place peaks at the edge lags, a flat image and exact ties
  task automatic test_edges();
    int started;

    start_run();
    write_all_calibration(0, 12);
    stimulus.random_defocus(0, 12);
    drain_bus();
    for (int p = 0; p < 3; p++) begin
      note($sformatf("edge lags, flat image and ties, period %0d", p));
      stimulus.make(current_sign);
      stimulus.special(p);
      started = scoreboard.bursts_started;
      send_reference(plan_of(0, 0, 0, 12, 0));
      send_live(plan_of(0, 0, 0, 12, 1));
      wait_results(started);
      next_period_phase();
    end
    for (int address = 0; address < 12; address++)
      read_quiet(0, address);
  endtask

  // Meet a running burst with two burst requests. The first is held and the second replaces it.
  task automatic test_held();
    frame_plan plans [4];
    int started;
    int first_sign;
    int spacing;
    int pass_spacing;
    real last_time;
    real deadline;
    burst_record running;
    burst_record held;
    int pair [$] = {0, 1};

    start_run();
    write_all_calibration(0, 2);
    stimulus.random_defocus(0, 8);
    stimulus.defocus_q8[0] = -900;
    stimulus.defocus_q8[1] = 700;
    drain_bus();
    plain_period(0, 0, 0, 8);

    note("live frame of beamlets 0 to 7 starts a burst");
    first_sign = current_sign;
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    started = scoreboard.bursts_started;
    send_live(plan_of(0, 0, 0, 8, 1));
    last_time = mark_times[MARK_LAST];

    // Build both halves of beamlet 0 in this sign and of beamlet 1 in the other
    stimulus.make(first_sign);
    plans[0] = plan_of(0, 0, 0, 1, 0);
    plans[1] = plan_of(0, 0, 0, 1, 1);
    stimulus.make(1 - first_sign);
    plans[2] = plan_of(0, 0, 1, 1, 0);
    plans[3] = plan_of(0, 0, 1, 1, 1);

    // Send them once round 0 has been released, each pair ending in a burst request
    pause_until(last_time + 600.0);
    note("beamlet 0 in half A and B, sign held, burst request while the burst runs");
    send_reference(plans[0]);
    send_live(plans[1]);
    current_sign = 1 - first_sign;
    note("beamlet 1 in half A and B, other sign, a second request replaces the held one");
    send_reference(plans[2]);
    send_live(plans[3]);
    note($sformatf("last request %0.0f ns after the burst started, which runs %0.0f ns",
                   mark_times[MARK_LAST] - last_time, real'(BURST_CYCLES) * core_period));
    if (mark_times[MARK_LAST] - last_time > real'(BURST_CYCLES - 200) * core_period)
      fail("bench: the second request comes too close to the end of the running burst");

    // Wait for the held burst and all its results
    deadline = last_time + 40000.0;
    while ($realtime < deadline && !(scoreboard.bursts_started >= started + 2 &&
           scoreboard.latest_burst.received_count == BEAMLETS && scoreboard.latest_burst.focus_seen))
      pause(200.0);
    pause(2000.0);
    if (scoreboard.bursts_started != started + 2) begin
      fail($sformatf("%0d bursts after two requests met a running burst, expected 2",
                     scoreboard.bursts_started - started));
      return;
    end
    if (scoreboard.held_requests != 2 || scoreboard.held_replaced != 1)
      fail($sformatf("bench: the model held %0d requests and replaced %0d, not 2 and 1", scoreboard.held_requests,
                     scoreboard.held_replaced));
    running = scoreboard.bursts[scoreboard.bursts.size() - 2];
    held = scoreboard.latest_burst;
    if (!held.held || held.sign != 1 - first_sign)
      fail($sformatf("bench: the model's second burst is held %0d with sign %0d", held.held, held.sign));
    if (held.received_count != BEAMLETS || !held.focus_seen)
      fail($sformatf("held burst %0d: %0d result packets, focus packet %0d", held.number, held.received_count,
                     held.focus_seen));

    // Require a shift large enough that the burst sign shows in the defocus
    foreach (pair[i])
      if ($signed(held.outcome[pair[i]].measured.shift) > -16 && $signed(held.outcome[pair[i]].measured.shift) < 16)
        fail($sformatf("bench: beamlet %0d shift %0d is too small to show the burst sign", pair[i],
                       $signed(held.outcome[pair[i]].measured.shift)));
    expect_valid(pair);

    // Check that the held burst runs after the running one, for a whole pass
    if (running.round_seen[0] && held.round_seen[0] && held.round_seen[ROUNDS - 1]) begin
      spacing = int'(held.round_first_cycle[0] - running.round_first_cycle[0]);
      pass_spacing = int'(held.round_first_cycle[ROUNDS - 1] - held.round_first_cycle[0]) + ROUND_CYCLES;
      note($sformatf("held burst starts %0d cycles after the running one, which runs %0d; its pass takes %0d",
                     spacing, BURST_CYCLES, pass_spacing));
      if (spacing < BURST_CYCLES)
        fail($sformatf("held burst %0d cycles after the running one, which runs %0d", spacing, BURST_CYCLES));
      if (pass_spacing != PASS_CYCLES)
        fail($sformatf("held burst: result spacing gives a pass of %0d cycles, expected %0d", pass_spacing,
                       PASS_CYCLES));
    end else begin
      fail("round 0 or round 10 of the two bursts gave no result from lane 0");
    end
    expect_exact_loss(0);
    read_quiet(0, REG_PASS_CYCLES);
    read_quiet(0, REG_STATUS);
    next_period_phase();

    note("normal period after the held burst");
    plain_period(0, 0, 0, 8);
    check_counters();
  endtask

  // Lane i takes beamlet 3k + i in round k. Four bursts give lane 2, which has 10 beamlets a burst,
  // 40 cases, enough for every lag index twice with a fraction of each sign.
  localparam int LAG_BURSTS = 4;

  shift_result_t lag_planned [BEAMLETS];
  int            lag_peaks [LANES][LAGS];
  int            lag_fractions [LANES][LAGS][2];

  // Run a second test after the first
  task automatic run_second_test();
    string second;
    int unsigned second_seed;
    if (!$value$plusargs("then=%s", second))
      return;
    if (second != "lags" && $value$plusargs("then_seed=%d", second_seed))
      rng.reseed(second_seed);
    case (second)
      "lags":              lag_phase();
      "calibration_rate":  calibration_rate_phase();
      "window_restart":    window_restart_phase();
      "calibration_reset": calibration_reset_phase();
      "window_convention": window_convention_phase();
      "calibration_full":  calibration_full_phase();
      "pixel_reset_phases": pixel_reset_phases_phase();
      "lens_reset_marker": lens_reset_marker_phase();
      "lens_reset_window": lens_reset_window_phase();
      "drops_reset":       drops_reset_phase();
      "core_reset_replay": core_reset_replay_phase();
      default:             fail($sformatf("unknown second test %s", second));
    endcase
  endtask

  // Let the first test's traffic end, with the link and lens ready
  task automatic settle();
    ready_policy = 0;
    ack_policy = 0;
    drain_bus();
    pause(2000.0);
  endtask

  // Draw a calibration word unlike the beamlet's present one
  function automatic bit [31:0] new_calibration(int beamlet);
    bit [31:0] word;
    do
      word = {16'(rng.range(1, 65535)), 16'(rng.range(2048, 8191))};
    while (word == calibration_words[beamlet]);
    return word;
  endfunction

  // Read the calibration of beamlets 0 to count - 1, eight idle bus words apart, and count the
  // entries that hold the given words
  task automatic read_calibration_back(int count, bit [31:0] words [BEAMLETS], output int matched,
                                       output bit [31:0] found [BEAMLETS]);
    int first = scoreboard.readback_log.size();
    bit seen [BEAMLETS];
    matched = 0;
    for (int b = 0; b < BEAMLETS; b++) begin
      seen[b] = 0;
      found[b] = 0;
    end
    for (int b = 0; b < count; b++) begin
      push(packet_word(rng, read_payload(1, b)));
      push_idle(8);
    end
    drain_bus();
    wait_scoreboard();
    for (int i = first; i < scoreboard.readback_log.size(); i++) begin
      readback_t entry = scoreboard.readback_log[i];
      if (entry.space != 1 || entry.address >= count || seen[entry.address])
        continue;
      seen[entry.address] = 1;
      found[entry.address] = entry.data;
      if (entry.data == words[entry.address])
        matched++;
    end
    for (int b = 0; b < count; b++)
      if (!seen[b])
        fail($sformatf("no read-back of the calibration of beamlet %0d", b));
  endtask

  // Send calibration packets for beamlets 0 to count - 1 on consecutive pixel cycles, then read
  // every entry back and CONFIG_DROPS
  task automatic calibration_run(int count);
    bit [31:0] words [BEAMLETS];
    bit [31:0] found [BEAMLETS];
    int matched;
    int drops_before;
    string lost = "";

    read_quiet(0, REG_CONFIG_DROPS);
    drops_before = int'(scoreboard.last_readback);
    note($sformatf("%0d calibration packets on consecutive pixel cycles", count));
    for (int b = 0; b < count; b++) begin
      words[b] = new_calibration(b);
      calibration_words[b] = words[b];
      push(packet_word(rng, calibration_payload(b, words[b])));
    end
    push_idle(40);
    drain_bus();
    pause(1000.0);

    read_calibration_back(count, words, matched, found);
    for (int b = 0; b < count; b++)
      if (found[b] != words[b])
        lost = {lost, $sformatf(" %0d", b)};
    if (lost.len() != 0)
      lost = {", old in beamlets", lost};
    note($sformatf("%0d of %0d calibration words read back new%s", matched, count, lost));
    if (matched != count)
      fail($sformatf("%0d of %0d calibration packets on consecutive pixel cycles were not written", count - matched,
                     count));
    read_quiet(0, REG_CONFIG_DROPS);
    if (int'(scoreboard.last_readback) != drops_before)
      fail($sformatf("CONFIG_DROPS rose by %0d with %0d packets on consecutive pixel cycles, the queue drops none",
                     int'(scoreboard.last_readback) - drops_before, count));
  endtask

  // Write calibration at the full bus rate, with no burst and no read waiting
  task automatic calibration_rate_phase();
    settle();
    note("calibration words for 32 beamlets, one packet in three pixel cycles");
    write_all_calibration(0, BEAMLETS);
    wait_scoreboard();
    calibration_run(3);
    calibration_run(BEAMLETS);
  endtask

  // Send a reference and a live frame of all 32 beamlets and return the time of the last strip word
  task automatic full_period(output real last_time);
    frame_plan reference;
    frame_plan live;
    stimulus.make(current_sign);
    reference = plan_of(0, 0, 0, BEAMLETS, 0);
    live = plan_of(0, 0, 0, BEAMLETS, 1);
    reference.interleave = 1;
    live.interleave = 1;
    reference.idle_percent = 3;
    live.idle_percent = 3;
    send_full_frame(reference, PHASE_A);
    send_full_frame(live, PHASE_B);
    last_time = mark_times[MARK_LAST];
  endtask

  // Restart a window of two in round 0 of its first burst, by a CONTROL write that also sets
  // sign_invert or by a lens reset, some core cycles after the strips end
  task automatic restart_case(int cycles, bit lens_reset);
    burst_record bursts [3];
    real last_time;
    real offset;
    int started;
    bit [31:0] control = {27'h0, 1'b1, 3'd1, 1'b1};
    string cause = lens_reset ? "a lens reset" : "a CONTROL write";

    note($sformatf("window of 2 restarted by %s %0d cycles after the strips end", cause, cycles));
    set_control(1, 1, 0);
    for (int n = 0; n < 3; n++) begin
      started = scoreboard.bursts_started;
      full_period(last_time);
      if (n == 0) begin
        pause_until(last_time + real'(cycles) * core_period);
        if (lens_reset) begin
          lens_pulse_request = 3;
          wait (!lens_rst_n);
          offset = ($realtime - last_time) / core_period;
          wait (lens_rst_n);
          note($sformatf("lens_rst_n low for %0.0f ns from %0.1f cycles after the strips end",
                         $realtime - last_time - offset * core_period, offset));
        end else begin
          bus_word_t word = packet_word(rng, register_payload(REG_CONTROL, control));
          word.action = ACTION_MARK_TIME;
          word.argument = MARK_RESTART;
          mark_times.delete(MARK_RESTART);
          push(word);
          push_idle(2);
          wait_mark(MARK_RESTART);
          offset = (mark_times[MARK_RESTART] - last_time) / core_period;
          note($sformatf("CONTROL %h written %0.1f cycles after the strips end", control, offset));
        end
        if (offset < real'(cycles) || offset > real'(cycles) + 4.0)
          fail($sformatf("bench: restart %0.1f cycles after the strips end, planned %0d", offset, cycles));
      end
      wait_results(started);
      if (scoreboard.bursts_started != started + 1) begin
        fail($sformatf("%0d bursts from one live frame", scoreboard.bursts_started - started));
        return;
      end
      bursts[n] = scoreboard.latest_burst;
      expect_valid('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25,
                     26, 27, 28, 29, 30, 31}, "from fresh strips of one sign");
      next_period_phase();
    end

    // Require the planned window positions from the model, then the closing burst's focus word
    if (bursts[0].window_index != 0 || bursts[1].window_index != 0 || bursts[2].window_index != 1 ||
        bursts[1].window_end || !bursts[2].window_end)
      fail($sformatf("bench: the model places bursts %0d to %0d at window indices %0d %0d %0d", bursts[0].number,
                     bursts[2].number, bursts[0].window_index, bursts[1].window_index, bursts[2].window_index));
    if (!bursts[2].focus_seen || !bursts[2].focus_sent)
      fail($sformatf("burst %0d closes a window of bursts %0d and %0d, focus packet %0d sent %0d", bursts[2].number,
                     bursts[1].number, bursts[2].number, bursts[2].focus_seen, bursts[2].focus_sent));
    else
      note($sformatf("burst %0d closes the window of bursts %0d and %0d, focus word %0d", bursts[2].number,
                     bursts[1].number, bursts[2].number, $signed(bursts[2].focus_word)));
  endtask

  // Restart the integration window at several times in round 0, then by a lens reset
  task automatic window_restart_phase();
    int cycles [3] = '{20, 100, 180};
    settle();
    note("calibration with a weight for every beamlet, window at line 0, word 0");
    write_all_calibration(0, BEAMLETS);
    set_window(0, 0);
    drain_bus();
    stimulus.random_defocus(0, BEAMLETS);
    foreach (cycles[i])
      restart_case(cycles[i], 0);
    restart_case(100, 1);
    read_quiet(0, REG_FOCUS_SKIPS);
  endtask

  // Reset the core in the middle of a run of calibration writes and read every entry back
  task automatic calibration_reset_phase();
    bit [31:0] old_words [BEAMLETS];
    bit [31:0] words [BEAMLETS];
    bit [31:0] found [BEAMLETS];
    real fall_time;
    int cut;
    int matched;
    string kept_old = "";
    string took_new = "";

    settle();
    note("calibration words for 32 beamlets, one packet in three pixel cycles");
    write_all_calibration(0, BEAMLETS);
    wait_scoreboard();

    // Hold a read-back on the link over the reset, which drops it
    ready_policy = 2;
    request_read(0, REG_CONTROL, TAG_MAY_DROP);
    drain_bus();
    pause(500.0);
    if (!res_valid)
      fail("bench: no read-back waits on the link before the core reset");

    // Send new words, one packet in three pixel cycles, and reset the core after packet cut
    cut = rng.range(8, 20);
    mark_times.delete(MARK_RESET);
    for (int b = 0; b < BEAMLETS; b++) begin
      bus_word_t word;
      old_words[b] = calibration_words[b];
      words[b] = new_calibration(b);
      calibration_words[b] = words[b];
      word = packet_word(rng, calibration_payload(b, words[b]));
      if (b == cut) begin
        word.action = ACTION_MARK_TIME;
        word.argument = MARK_RESET;
      end
      push(word);
      push_idle(2);
    end
    wait_mark(MARK_RESET);
    pause(real'(rng.range(0, 30)));
    core_assert_request = 1;
    wait (!core_rst_n);
    fall_time = $realtime;
    repeat (rng.range(2, 5)) @(negedge core_clk);
    core_release_request = 1;
    wait (core_rst_n);
    note($sformatf("core reset from %0.1f to %0.1f ns, in the run of calibration packets", fall_time, $realtime));
    ready_policy = 0;
    drain_bus();
    wait (core_edges >= 17);
    pause(3000.0);

    // Read every entry back: the old word, the new one for a packet near the reset, nothing else
    read_calibration_back(BEAMLETS, words, matched, found);
    for (int b = 0; b < BEAMLETS; b++)
      if (found[b] == old_words[b])
        kept_old = {kept_old, $sformatf(" %0d", b)};
      else if (found[b] == words[b])
        took_new = {took_new, $sformatf(" %0d", b)};
    if (took_new.len() == 0)
      took_new = " none";
    if (kept_old.len() == 0)
      kept_old = " none";
    note($sformatf("new words in beamlets%s", took_new));
    note($sformatf("old words in beamlets%s", kept_old));
    if (matched == 0 || matched == BEAMLETS)
      fail($sformatf("bench: %0d of 32 entries new, so the reset did not fall inside the run of writes", matched));
    read_quiet(0, REG_CONFIG_DROPS);
  endtask

  // Correlate shallow peaks at every lag index in every lane
  task automatic test_lags();
    start_run();
    lag_phase();
  endtask

  // Send a frame of all 32 beamlets. The plan takes the first beamlet as its spare and fills its
  // words with noise, which is why that beamlet's strip is written back into them here.
  // A CONTROL write, when asked for, goes just before the frame's last strip word, the word that
  // ends its strips.
  task automatic send_full_frame(frame_plan plan, int half, bit write_control = 0, bit [31:0] control = 0);
    int spare = plan.beamlets[0];
    pause(400.0);
    set_phase(half, current_sign);
    pause(400.0);
    plan.build(rng);
    foreach (plan.words[i]) begin
      int row = plan.line_of[i] - plan.window_row;
      int word = plan.column_of[i] - plan.window_column;
      if (plan.beamlet_of[i] == spare && row >= 0 && row < ROWS && word >= 0 && word < STRIP_WORDS / ROWS)
        for (int k = 0; k < 8; k++)
          plan.words[i].pixel[16 * k + 8 +: 8] = plan.strips[spare][byte_offset(row, 8 * word + k) +: 8];
    end
    if (write_control)
      plan.insert(plan.words.size() - 1, packet_word(rng, register_payload(REG_CONTROL, control)));
    plan.add_idle(rng);
    if (half == PHASE_B) begin
      mark_times.delete(MARK_LAST);
      mark_last(plan);
    end
    send_frame(plan);
    if (half == PHASE_B)
      wait_mark(MARK_LAST);
  endtask

  // Count the peaks of the valid results, which must be the planned cases
  task automatic count_lag_peaks(int started);
    burst_record burst = scoreboard.latest_burst;
    if (burst == null || scoreboard.bursts_started <= started)
      return;
    for (int b = 0; b < BEAMLETS; b++) begin
      beamlet_expectation_t outcome = burst.outcome[b];
      if (outcome.valid != YES || !outcome.shift_known || !burst.received[b] || !burst.valid_seen[b]) begin
        fail($sformatf("burst %0d beamlet %0d: no valid lag case result", burst.number, b));
        continue;
      end
      if (outcome.measured.peak != lag_planned[b].peak || outcome.measured.shift != lag_planned[b].shift)
        fail($sformatf("bench: burst %0d beamlet %0d holds peak %0d shift %0d, planned %0d and %0d", burst.number, b,
                       outcome.measured.peak, $signed(outcome.measured.shift), lag_planned[b].peak,
                       $signed(lag_planned[b].shift)));
      lag_peaks[lane_of(b)][outcome.measured.peak]++;
      if (!outcome.measured.on_edge && outcome.measured.fraction != 0)
        lag_fractions[lane_of(b)][outcome.measured.peak][outcome.measured.fraction > 0]++;
    end
  endtask

  // Give every lane a shallow peak at each lag index, drawn from a source of its own
  task automatic lag_phase();
    int unsigned   lag_seed;
    random_source  source;
    lag_case_maker maker;
    int            offset [LANES];
    int            first_sign [LANES];
    int            slot [LANES];
    int            started;

    if (!$value$plusargs("then_seed=%d", lag_seed))
      lag_seed = seed;
    source = new(lag_seed);
    maker = new(source);
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = source.below(LAGS);
      first_sign[lane] = source.chance(50) ? 1 : -1;
      slot[lane] = 0;
      for (int k = 0; k < LAGS; k++) begin
        lag_peaks[lane][k] = 0;
        lag_fractions[lane][k][0] = 0;
        lag_fractions[lane][k][1] = 0;
      end
    end
    note($sformatf("lag cases from seed %0d: D up to %0d with |f| %0d to %0d, edge margin up to %0d", lag_seed,
                   SHALLOW_DENOMINATOR, SHALLOW_FRACTION_LOW, SHALLOW_FRACTION_HIGH, EDGE_MARGIN));

    // Set up the link, CONTROL, calibration and window
    ready_policy = 0;
    ack_policy = 0;
    drain_bus();
    pause(2000.0);
    set_control(1, 0);
    write_all_calibration(0, BEAMLETS);
    set_window(0, 0);
    drain_bus();

    for (int n = 0; n < LAG_BURSTS; n++) begin
      frame_plan reference;
      frame_plan live;
      int tries = maker.tries;

      // Draw the cases, each lane's index moving on by one a round
      for (int b = 0; b < BEAMLETS; b++) begin
        int lane = lane_of(b);
        int peak = (slot[lane] + offset[lane]) % LAGS;
        int pass = slot[lane] / LAGS;
        int sign = (pass == 0) ? first_sign[lane] : (pass == 1) ? -first_sign[lane] : (source.chance(50) ? 1 : -1);
        strip_t reference_bytes;
        strip_t live_bytes;
        slot[lane]++;
        if (!maker.make(peak, sign, reference_bytes, live_bytes, lag_planned[b]))
          fail($sformatf("bench: no shallow case with its peak at index %0d in %0d tries", peak, CASE_TRIES));
        stimulus.references[b] = reference_bytes;
        stimulus.lives[b] = live_bytes;
      end
      note($sformatf("lag burst %0d of %0d, 32 cases from %0d candidates", n + 1, LAG_BURSTS, maker.tries - tries));

      reference = plan_of(0, 0, 0, BEAMLETS, 0);
      live = plan_of(0, 0, 0, BEAMLETS, 1);
      reference.interleave = 1;
      live.interleave = 1;
      reference.idle_percent = 3;
      live.idle_percent = 3;
      started = scoreboard.bursts_started;
      send_full_frame(reference, PHASE_A);
      send_full_frame(live, PHASE_B);
      wait_results(started);
      count_lag_peaks(started);
      next_period_phase();
    end

    // Require every index in every lane, with both fraction signs between the edges
    for (int lane = 0; lane < LANES; lane++) begin
      string counts = "";
      for (int k = 0; k < LAGS; k++)
        counts = {counts, $sformatf(" %0d", lag_peaks[lane][k])};
      note($sformatf("lane %0d, valid results by peak index:%s", lane, counts));
      for (int k = 0; k < LAGS; k++)
        if (lag_peaks[lane][k] == 0)
          fail($sformatf("lane %0d: no valid result with its peak at lag index %0d", lane, k));
        else if (k != 0 && k != LAGS - 1 && (lag_fractions[lane][k][0] == 0 || lag_fractions[lane][k][1] == 0))
          fail($sformatf("lane %0d: peak index %0d had %0d negative and %0d positive fractions", lane, k,
                         lag_fractions[lane][k][0], lag_fractions[lane][k][1]));
    end
  endtask

  // Set sign_invert inside the live frame of a window's first burst, before the word that ends its
  // strips, so that this burst already takes the new convention
  task automatic window_convention_phase();
    burst_record bursts [3];
    int marker_signs [3];
    bit [31:0] control = {27'h0, 1'b1, 3'd1, 1'b1};
    int started;
    frame_plan reference;
    frame_plan live;

    settle();
    note("calibration with a weight for every beamlet, window of 2 at its first burst, sign_invert 0");
    write_all_calibration(0, BEAMLETS);
    set_window(0, 0);
    drain_bus();
    set_control(1, 1, 0);
    stimulus.random_defocus(0, BEAMLETS);
    for (int n = 0; n < 3; n++) begin
      started = scoreboard.bursts_started;
      marker_signs[n] = current_sign;
      stimulus.make(current_sign);
      reference = plan_of(0, 0, 0, BEAMLETS, 0);
      live = plan_of(0, 0, 0, BEAMLETS, 1);
      reference.idle_percent = 3;
      live.idle_percent = 3;
      send_full_frame(reference, PHASE_A);
      if (n == 0)
        note($sformatf("CONTROL %h written before the last strip word of burst %0d's live frame", control,
                       started + 1));
      send_full_frame(live, PHASE_B, n == 0, control);
      wait_results(started);
      if (scoreboard.bursts_started != started + 1) begin
        fail($sformatf("%0d bursts from one live frame", scoreboard.bursts_started - started));
        return;
      end
      bursts[n] = scoreboard.latest_burst;
      expect_valid('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25,
                     26, 27, 28, 29, 30, 31}, "from strips of one marker sign");
      next_period_phase();
    end

    // Require the new window and the inverted sign from the model, then the closing focus word
    for (int n = 0; n < 3; n++)
      if (bursts[n].window_index != n % 2 || bursts[n].period_log2 != 1 || bursts[n].sign != 1 - marker_signs[n])
        fail($sformatf("bench: the model places burst %0d at window index %0d of %0d with sign %0d, marker sign %0d",
                       bursts[n].number, bursts[n].window_index, 1 << bursts[n].period_log2, bursts[n].sign,
                       marker_signs[n]));
    if (!bursts[1].window_end || !bursts[1].focus_seen || !bursts[1].focus_sent)
      fail($sformatf("burst %0d closes a window of bursts %0d and %0d, focus packet %0d sent %0d", bursts[1].number,
                     bursts[0].number, bursts[1].number, bursts[1].focus_seen, bursts[1].focus_sent));
    else
      note($sformatf("burst %0d closes the window of bursts %0d and %0d, both inverted, focus word %0d",
                     bursts[1].number, bursts[0].number, bursts[1].number, $signed(bursts[1].focus_word)));
    read_quiet(0, REG_CONTROL);
    read_quiet(0, REG_FOCUS_SKIPS);
  endtask

  // Queue calibration packets and calibration reads while core_clk is stopped, so that they leave
  // the FIFO on consecutive core cycles. The queue holds two writes, so the first two packets must
  // be written, and each later one is written or dropped and counted.
  task automatic calibration_queue_case(int reads, ref int written, ref int dropped);
    bus_word_t words [$];
    bit [31:0] old_words [BEAMLETS];
    bit [31:0] new_words [BEAMLETS];
    bit [31:0] found [BEAMLETS];
    int writes = 8 - reads;
    int matched;
    int drops_before;
    int old_count = 0;
    string order = "";

    read_quiet(0, REG_CONFIG_DROPS);
    drops_before = int'(scoreboard.last_readback);

    // Draw the order of writes to beamlets 0 up and reads of beamlets 16 up
    for (int b = 0; b < writes; b++) begin
      old_words[b] = calibration_words[b];
      new_words[b] = new_calibration(b);
      calibration_words[b] = new_words[b];
      words.push_back(packet_word(rng, calibration_payload(b, new_words[b])));
      if (b >= 2)
        words[words.size() - 1].tag = TAG_IN_DOUBT;
    end
    for (int i = 0; i < reads; i++)
      words.insert(rng.range(1, words.size()), packet_word(rng, read_payload(1, 16 + rng.below(16))));
    foreach (words[i])
      order = {order, words[i].pixel[63:60] == 4'd3 ? " write" : " read"};
    note($sformatf("core_clk stopped over%s", order));

    // Stop the clock with the FIFO empty, fill eight entries and restart it on an idle bus
    push_idle(20);
    begin
      bus_word_t stop = idle_word(rng);
      stop.action = ACTION_STOP_CORE;
      push(stop);
    end
    push_idle(12);
    foreach (words[i])
      push(words[i]);
    push_idle(12);
    begin
      bus_word_t start = idle_word(rng);
      start.action = ACTION_START_CORE;
      push(start);
    end
    push_idle(28);
    drain_bus();
    pause(1000.0);

    // Read the entries back: new words where written, old where dropped
    read_calibration_back(writes, new_words, matched, found);
    for (int b = 0; b < writes; b++)
      if (found[b] == old_words[b] && found[b] != new_words[b]) begin
        old_count++;
        if (b < 2)
          fail($sformatf("calibration packet %0d of the stop was dropped with the queue not yet full", b));
      end else if (found[b] != new_words[b]) begin
        fail($sformatf("beamlet %0d reads %h, neither its old word %h nor its new one %h", b, found[b], old_words[b],
                       new_words[b]));
      end
    written += writes - old_count;
    dropped += old_count;
    note($sformatf("%0d of %0d calibration packets written, %0d dropped", writes - old_count, writes, old_count));

    // Require CONFIG_DROPS to count exactly the packets that read back old
    read_quiet(0, REG_CONFIG_DROPS);
    if (scoreboard.config_drops_high != 0)
      fail($sformatf("bench: %0d calibration packets still in doubt after the read-back", scoreboard.config_drops_high));
    if (int'(scoreboard.last_readback) != drops_before + old_count)
      fail($sformatf("CONFIG_DROPS rose by %0d, but %0d calibration packets read back old",
                     int'(scoreboard.last_readback) - drops_before, old_count));
  endtask

  task automatic calibration_full_phase();
    int reads [4] = '{0, 1, 2, 3};
    int written = 0;
    int dropped = 0;
    settle();
    note("calibration words for 32 beamlets, then calibration packets with core_clk stopped");
    write_all_calibration(0, BEAMLETS);
    wait_scoreboard();
    foreach (reads[i])
      calibration_queue_case(reads[i], written, dropped);
    note($sformatf("calibration queue: %0d packets written, %0d dropped and counted", written, dropped));
  endtask

  // Pixel resets at every phase of core_clk
  localparam int PHASE_BINS = 16;
  localparam int PHASE_RESETS = 2 * PHASE_BINS;
  localparam int PACKET_MARK = 1000;
  localparam real PHASE_STRETCH = 1.005;

  typedef struct {
    int        beamlet;
    bit [31:0] value;
    int        mark;
  } phase_packet_t;

  phase_packet_t phase_packets [$];
  int            phase_beamlet = 0;
  int            phase_controls = 0;

  // Queue a calibration packet for the next beamlet, or every eighth packet a CONTROL write, and
  // mark the time it is driven. CONTROL keeps enable set and takes a new period_log2 and
  // sign_invert each time, so a lost or partial write reads back as another value.
  task automatic queue_phase_packet();
    phase_packet_t entry;
    bus_word_t word;
    entry.mark = PACKET_MARK + phase_packets.size();
    if (phase_packets.size() % 8 == 7) begin
      phase_controls++;
      entry.beamlet = -1;
      entry.value = {27'h0, 4'((phase_controls % 15) + 1), 1'b1};
      word = packet_word(rng, register_payload(REG_CONTROL, entry.value));
    end else begin
      entry.beamlet = phase_beamlet;
      entry.value = new_calibration(phase_beamlet);
      calibration_words[phase_beamlet] = entry.value;
      phase_beamlet = (phase_beamlet + 1) % BEAMLETS;
      word = packet_word(rng, calibration_payload(entry.beamlet, entry.value));
    end
    word.action = ACTION_MARK_TIME;
    word.argument = entry.mark;
    phase_packets.push_back(entry);
    push(word);
  endtask

  // Give the place of a time in the core_clk period, as a bin of PHASE_BINS
  function automatic real core_phase_position(real at);
    real period = core_period * core_stretch;
    real since = at - core_rise_time;
    return (since - period * $floor(since / period)) / period * real'(PHASE_BINS);
  endfunction

  // Reset the pixel domain so that it takes the reset at the given phase bin of core_clk, with
  // packets on the bus throughout, and return the bin it met
  // The reset falls at a falling pix_clk edge and the domain takes it two rising edges later. With
  // exact periods those edges meet only four core phases, so core_clk runs 0.5% slow, within 1% of
  // its period, until one of them comes to the middle of the bin.
  task automatic pixel_reset_at_phase(int target, output int bin);
    real position;
    forever begin
      @(posedge pix_clk);
      while (bus_queue.size() < 2)
        queue_phase_packet();
      position = core_phase_position($realtime + 2.0 * PIX_PERIOD);
      if (int'($floor(position)) == target && position - $floor(position) >= 0.1 && position - $floor(position) <= 0.9)
        break;
      core_stretch = PHASE_STRETCH;
    end
    pix_assert_request = 1;
    wait (!pix_rst_n);
    bus_queue.delete();
    repeat (2) @(posedge pix_clk);
    bin = int'($floor(core_phase_position($realtime)));
    if (bin >= PHASE_BINS)
      bin = PHASE_BINS - 1;
    core_stretch = 1.0;
  endtask

  // Tell whether a packet reached the FIFO: driven, and not for the first edge after a fall of
  // pix_rst_n, the only one driven before the domain takes data again
  function automatic bit phase_packet_sent(phase_packet_t entry);
    real at;
    if (!mark_times.exists(entry.mark))
      return 0;
    at = mark_times[entry.mark];
    foreach (pix_reset_times[i])
      if (at >= pix_reset_times[i] && at < pix_reset_times[i] + PIX_PERIOD)
        return 0;
    return 1;
  endfunction

  // Last two words written to each entry
  bit [31:0] phase_last [BEAMLETS];
  bit [31:0] phase_earlier [BEAMLETS];
  bit [31:0] phase_control_last;
  bit [31:0] phase_control_earlier;
  int        phase_kept_earlier = 0;
  int        phase_checked = 0;

  // Read back the given calibration entries and CONTROL, and require each to hold its last word
  // or, for a packet near a reset, the one before it. Each then holds the word read.
  task automatic check_phase_entries(int beamlets [$], bit with_control);
    int first = scoreboard.readback_log.size();
    bit seen [BEAMLETS];
    bit control_seen = 0;
    for (int b = 0; b < BEAMLETS; b++)
      seen[b] = 0;
    foreach (beamlets[i]) begin
      push(packet_word(rng, read_payload(1, beamlets[i])));
      push_idle(8);
    end
    if (with_control) begin
      push(packet_word(rng, read_payload(0, REG_CONTROL)));
      push_idle(2);
    end
    drain_bus();
    wait_scoreboard();
    for (int i = first; i < scoreboard.readback_log.size(); i++) begin
      readback_t entry = scoreboard.readback_log[i];
      int b = entry.address % BEAMLETS;
      if (entry.space == 1 && !seen[b]) begin
        seen[b] = 1;
        phase_checked++;
        if (entry.data != phase_last[b] && entry.data != phase_earlier[b])
          fail($sformatf("beamlet %0d reads %h, neither its last word %h nor the one before it %h", b, entry.data,
                         phase_last[b], phase_earlier[b]));
        else if (entry.data != phase_last[b])
          phase_kept_earlier++;
        phase_last[b] = entry.data;
        phase_earlier[b] = entry.data;
      end else if (entry.space == 0 && entry.address == REG_CONTROL && !control_seen) begin
        control_seen = 1;
        phase_checked++;
        if (entry.data != (phase_control_last & CONTROL_BITS) && entry.data != (phase_control_earlier & CONTROL_BITS))
          fail($sformatf("CONTROL reads %h, neither its last write %h nor the one before it %h", entry.data,
                         phase_control_last, phase_control_earlier));
        else if (entry.data != (phase_control_last & CONTROL_BITS))
          phase_kept_earlier++;
        phase_control_last = entry.data;
        phase_control_earlier = entry.data;
      end
    end
    foreach (beamlets[i])
      if (!seen[beamlets[i]])
        fail($sformatf("no read-back of the calibration of beamlet %0d", beamlets[i]));
    if (with_control && !control_seen)
      fail("no read-back of CONTROL");
  endtask

  // Take the packets of one run in the order they were driven, and list the entries that the
  // last twelve before the reset wrote, which may still have been in the FIFO
  task automatic phase_run_entries(int first, output int beamlets [$], output bit with_control);
    int recent = 0;
    beamlets = {};
    with_control = 0;
    for (int i = first; i < phase_packets.size(); i++)
      if (phase_packet_sent(phase_packets[i])) begin
        if (phase_packets[i].beamlet < 0) begin
          phase_control_earlier = phase_control_last;
          phase_control_last = phase_packets[i].value;
        end else begin
          phase_earlier[phase_packets[i].beamlet] = phase_last[phase_packets[i].beamlet];
          phase_last[phase_packets[i].beamlet] = phase_packets[i].value;
        end
      end
    for (int i = phase_packets.size() - 1; i >= first && recent < 12; i--)
      if (phase_packet_sent(phase_packets[i])) begin
        recent++;
        if (phase_packets[i].beamlet < 0)
          with_control = 1;
        else if (!(phase_packets[i].beamlet inside {beamlets}))
          beamlets.push_back(phase_packets[i].beamlet);
      end
  endtask

  // Reset the pixel domain in runs of calibration and CONTROL writes, at every phase of core_clk,
  // and read back what the packets near each reset wrote, then every entry
  task automatic pixel_reset_phases_phase();
    int hits [PHASE_BINS];
    bit [31:0] found [BEAMLETS];
    int matched;
    int sent = 0;
    string counts = "";

    settle();
    note("calibration words for 32 beamlets and CONTROL, then pixel resets in runs of packets");
    set_control(1, 0, 0);
    write_all_calibration(0, BEAMLETS);
    wait_scoreboard();
    for (int b = 0; b < BEAMLETS; b++) begin
      phase_last[b] = calibration_words[b];
      phase_earlier[b] = calibration_words[b];
    end
    phase_control_last = 32'h1;
    phase_control_earlier = 32'h1;
    foreach (hits[i])
      hits[i] = 0;
    phase_packets = {};

    // Place each reset in its bin, the bins taken in a scattered order
    for (int n = 0; n < PHASE_RESETS; n++) begin
      int target = (n * 5) % PHASE_BINS;
      int bin;
      int first = phase_packets.size();
      int beamlets [$];
      bit with_control;
      for (int k = 0; k < 6; k++)
        queue_phase_packet();
      wait_mark(phase_packets[first + 5].mark);
      pixel_reset_at_phase(target, bin);
      hits[bin]++;
      repeat (rng.range(2, 4)) @(negedge pix_clk);
      pix_release_request = 1;
      wait (!pix_release_request);
      wait (pix_edges >= 5);
      phase_run_entries(first, beamlets, with_control);
      check_phase_entries(beamlets, with_control);
    end
    foreach (hits[i])
      counts = {counts, $sformatf(" %0d", hits[i])};
    note($sformatf("%0d pixel resets by core_clk phase, in bins of 1/%0d period:%s", PHASE_RESETS, PHASE_BINS, counts));
    foreach (hits[i])
      if (hits[i] == 0)
        fail($sformatf("bench: no pixel reset met core_clk phase bin %0d", i));
    foreach (phase_packets[i])
      sent += phase_packet_sent(phase_packets[i]);
    note($sformatf("%0d of %0d packets driven before a reset, %0d CONTROL writes; %0d entries read near the resets, %0d held the word before the last",
                   sent, phase_packets.size(), phase_controls, phase_checked, phase_kept_earlier));

    // Read every entry back at the end
    read_calibration_back(BEAMLETS, phase_last, matched, found);
    for (int b = 0; b < BEAMLETS; b++)
      if (found[b] != phase_last[b] && found[b] != phase_earlier[b])
        fail($sformatf("beamlet %0d reads %h, neither its last word %h nor the one before it %h", b, found[b],
                       phase_last[b], phase_earlier[b]));
    read_quiet(0, REG_CONTROL);
    if (scoreboard.last_readback != (phase_control_last & CONTROL_BITS) &&
        scoreboard.last_readback != (phase_control_earlier & CONTROL_BITS))
      fail($sformatf("CONTROL reads %h, neither its last write %h nor the one before it %h", scoreboard.last_readback,
                     phase_control_last, phase_control_earlier));
    note($sformatf("%0d of 32 beamlets hold their last calibration word at the end, CONTROL %h", matched,
                   scoreboard.last_readback));
  endtask

  // Lens resets about a marker change
  // The lens side sends a changed marker at the second lens_clk edge after the change and the core
  // has staged it before the next, while the lens domain takes a reset at the second edge after its
  // fall. Only a fall up to half a period either side of the change therefore meets the marker as it
  // is sent, at the edge that takes the reset.
  localparam int MARKER_FIRST_NS = -10;
  localparam int MARKER_LAST_NS = 60;
  localparam int MARKER_STEP_NS = 2;
  localparam real LENS_HOLD_NS = 400.0;
  localparam real MARKER_BURST_LAG = 200.0;

  // Change the marker at a falling lens_clk edge to a value other than the present one, never zero,
  // and drop lens_rst_n the given time after the change, or before it for a negative offset
  task automatic change_marker_with_reset(int offset, output bit [1:0] value, output real changed, output real fall);
    @(negedge lens_clk);
    changed = $realtime + LENS_PERIOD;
    pause(1.0);
    value = (lens_phase == 2'b11) ? 2'b01 : lens_phase + 2'b01;
    phase_request_value = value;
    phase_request = 1;
    pause_until(changed + real'(offset));
    lens_reset_now();
    fall = $realtime;
    wait (!phase_request);
  endtask

  // Release the lens reset and note the marker that the lens side sends again once it has
  // sampled the port. It reaches the core within 100 ns of that sample, five lens_clk edges
  // after the release at the latest.
  task automatic release_lens(bit [1:0] value);
    lens_release_request = 1;
    wait (!lens_release_request);
    phase_event($realtime + 100.0, value[0], value[1], YES);
  endtask

  // Reset the lens domain at a sweep of times about a marker change, some of them taken as the
  // marker is sent, and read STATUS in the reset and after it
  task automatic marker_sweep();
    int offsets = 0;
    note($sformatf("lens resets from %0d to %0d ns about a marker change, in steps of %0d ns", MARKER_FIRST_NS,
                   MARKER_LAST_NS, MARKER_STEP_NS));
    for (int offset = MARKER_FIRST_NS; offset <= MARKER_LAST_NS; offset += MARKER_STEP_NS) begin
      bit [1:0] value;
      real changed;
      real fall;
      change_marker_with_reset(offset, value, changed, fall);

      // The core marks the phase unknown while the lens domain is in reset
      pause(120.0);
      request_read(0, REG_STATUS);
      pause_until(fall + LENS_HOLD_NS);
      release_lens(value);

      // After the release the core holds the marker that the lens side sends again
      pause(400.0);
      read_quiet(0, REG_STATUS);
      if (scoreboard.last_readback[2:0] != {value[1], value[0], 1'b1})
        fail($sformatf("STATUS %h after a lens reset at %0.1f ns from the marker change to half %0d sign %0d",
                       scoreboard.last_readback, fall - changed, value[0], value[1]));
      offsets++;
    end
    note($sformatf("%0d lens resets about a marker change, STATUS read in each reset and after it", offsets));
  endtask

  // Restart a window of two by a lens reset in the flight of the next period's marker, with the
  // last window's focus word still shown on lens_valid when it is not the first trial
  // The marker changes 200 ns after the strips end, too late to apply to their last word, so the
  // lens reset falls more than 100 ns after that word and must go to the next burst.
  task automatic marker_restart_case(int trial);
    burst_record bursts [3];
    real last_time;
    real changed;
    int started;
    int rises;

    set_control(1, 1, 0);
    for (int n = 0; n < 3; n++) begin
      started = scoreboard.bursts_started;
      full_period(last_time);
      if (n == 0) begin
        bit [1:0] value;
        int offset = rng.range(31, 40);
        pause_until(last_time + MARKER_BURST_LAG);
        current_sign = 1 - current_sign;
        value = {current_sign[0], 1'b0};
        phase_request_value = value;
        phase_request = 1;
        wait (!phase_request);
        changed = $realtime;
        pause(real'(offset));
        if (trial > 0 && !lens_valid)
          fail("bench: the last window's focus word is no longer shown at the lens reset");
        lens_reset_now();
        note($sformatf("lens reset %0d ns after the marker change to half A sign %0d, lens_valid %0d", offset,
                       current_sign, lens_valid));
        ack_policy = 0;
        repeat (3) @(negedge lens_clk);
        release_lens(value);
        rises = lens_rises;
      end
      if (n == 2)
        ack_policy = 1;
      wait_results(started);
      if (scoreboard.bursts_started != started + 1) begin
        fail($sformatf("%0d bursts from one live frame", scoreboard.bursts_started - started));
        return;
      end
      bursts[n] = scoreboard.latest_burst;
      if (n == 1 && lens_rises != rises)
        fail("lens_valid rose after the lens reset before the restarted window closed");
      if (n != 0)
        next_period_phase();
    end

    // Require the window restarted at the burst after the reset, and the closing burst's focus word
    if (bursts[0].window_index != 0 || bursts[1].window_index != 0 || bursts[2].window_index != 1 ||
        bursts[1].window_end || !bursts[2].window_end)
      fail($sformatf("bench: the model places bursts %0d to %0d at window indices %0d %0d %0d", bursts[0].number,
                     bursts[2].number, bursts[0].window_index, bursts[1].window_index, bursts[2].window_index));
    if (!bursts[2].focus_seen || !bursts[2].focus_sent)
      fail($sformatf("burst %0d closes a window of bursts %0d and %0d, focus packet %0d sent %0d", bursts[2].number,
                     bursts[1].number, bursts[2].number, bursts[2].focus_seen, bursts[2].focus_sent));
    else
      note($sformatf("burst %0d closes the window of bursts %0d and %0d, focus word %0d", bursts[2].number,
                     bursts[1].number, bursts[2].number, $signed(bursts[2].focus_word)));
  endtask

  task automatic lens_reset_marker_phase();
    settle();
    set_control(1, 0, 0);
    marker_sweep();
    note("calibration with a weight for every beamlet, window at line 0, word 0");
    write_all_calibration(0, BEAMLETS);
    set_window(0, 0);
    drain_bus();
    stimulus.random_defocus(0, BEAMLETS);
    for (int trial = 0; trial < 2; trial++)
      marker_restart_case(trial);
    wait (lens_valid);
    ack_policy = 0;
    read_quiet(0, REG_STATUS);
  endtask

  // Lens resets near the end of a frame's strips
  localparam int  END_GAP_WORDS = 30;
  localparam real RESTART_TAKEN_NS = 20.0;
  localparam real RESTART_LEFT_NS = 100.0;

  // Run one period of beamlets 0 to 7 with the live strips ended by a word below the window, 30
  // idle words after the last strip word, and drop lens_rst_n at the given offset from the pin
  // time of that word. The gap keeps the marker of every strip word clear of the reset.
  task automatic lens_window_period(real offset, output burst_record burst);
    frame_plan live;
    int started = scoreboard.bursts_started;
    int index;
    real end_time;
    real fall;
    string side;
    stimulus.make(current_sign);
    send_reference(plan_of(0, 0, 0, 8, 0));
    pause(400.0);
    set_phase(PHASE_B, current_sign);
    pause(400.0);
    live = plan_of(0, 0, 0, 8, 1);
    live.build(rng);
    index = live.words.size() - 1;
    for (int i = 0; i < END_GAP_WORDS; i++)
      live.insert(index, idle_word(rng));
    mark_word(live, index, MARK_LAST);
    mark_times.delete(MARK_LAST);
    foreach (live.words[i])
      push(live.words[i]);
    wait_mark(MARK_LAST);
    end_time = mark_times[MARK_LAST] + real'(END_GAP_WORDS) * PIX_PERIOD;

    // Drop the reset and release it at a falling lens_clk edge two to five periods later
    pause_until(end_time + offset);
    lens_reset_now();
    fall = $realtime;
    repeat (rng.range(3, 6)) @(negedge lens_clk);
    lens_release_request = 1;
    wait (!lens_release_request);
    side = (fall > end_time) ? "after" : "before";
    note($sformatf("lens_rst_n low from %0.1f ns %s the word that ends the strips, for %0.0f ns", (fall > end_time) ?
                   fall - end_time : end_time - fall, side, $realtime - fall));
    drain_bus();
    wait_results(started);
    burst = scoreboard.latest_burst;
    if (scoreboard.bursts_started != started + 1)
      fail($sformatf("%0d bursts from one live frame", scoreboard.bursts_started - started));
    next_period_phase();
  endtask

  // Require a burst placed at a window index, with no restart left open since the last call
  int placed_settled = 0;

  function automatic void expect_placed(burst_record burst, int index, string cause);
    int settled = scoreboard.restarts_taken + scoreboard.restarts_left;
    if (burst == null)
      return;
    if (settled != placed_settled)
      fail($sformatf("bench: the model left open the restart of burst %0d %s", burst.number, cause));
    placed_settled = settled;
    if (burst.window_index != index)
      fail($sformatf("bench: burst %0d is placed at window index %0d %s, not %0d", burst.number, burst.window_index,
                     cause, index));
    else
      note($sformatf("burst %0d at window index %0d %s", burst.number, index, cause));
  endfunction

  // Place lens resets more than 20 ns before the word that ends a frame's strips, which the burst of
  // those strips must take, more than 100 ns after it, which must go to the next burst, and between
  // the two, where either is accepted, in a window of two
  task automatic lens_reset_window_phase();
    burst_record burst;
    burst_record last;
    real offsets [3];
    int taken_before;
    int taken_start = scoreboard.restarts_taken;
    int left_start = scoreboard.restarts_left;
    int open_cases = 0;

    settle();
    placed_settled = taken_start + left_start;
    note("calibration for beamlets 0 to 7, window of 2 at line 0, word 0");
    write_all_calibration(0, 8);
    set_window(0, 0);
    drain_bus();
    set_control(1, 1, 0);
    stimulus.random_defocus(0, 8);
    plain_period(0, 0, 0, 8);
    expect_placed(scoreboard.latest_burst, 0, "after the CONTROL write");

    // Take a reset that falls more than 20 ns before the strips end into their own burst
    lens_window_period(-RESTART_TAKEN_NS - real'(rng.range(5, 60)), burst);
    expect_placed(burst, 0, "restarted by the lens reset before its strips ended");
    plain_period(0, 0, 0, 8);
    expect_placed(scoreboard.latest_burst, 1, "closing the restarted window");

    // Leave one that falls more than 100 ns after them to the next burst
    lens_window_period(RESTART_LEFT_NS + real'(rng.range(5, 60)), burst);
    expect_placed(burst, 0, "opening a window, with a lens reset after its strips ended");
    plain_period(0, 0, 0, 8);
    expect_placed(scoreboard.latest_burst, 0, "restarted by the lens reset after the last strips ended");
    plain_period(0, 0, 0, 8);
    expect_placed(scoreboard.latest_burst, 1, "closing the restarted window");

    // Accept either burst for a reset between the two, after a burst at index 0
    offsets[0] = -RESTART_TAKEN_NS + real'(rng.range(0, 10));
    offsets[1] = real'(rng.range(30, 60));
    offsets[2] = RESTART_LEFT_NS - real'(rng.range(0, 10));
    foreach (offsets[i]) begin
      last = scoreboard.latest_burst;
      if (last != null && last.window_index != 0)
        plain_period(0, 0, 0, 8);
      taken_before = scoreboard.restarts_taken;
      lens_window_period(offsets[i], burst);
      if (burst != null) begin
        open_cases++;
        note($sformatf("burst %0d %s the lens reset at %0.0f ns from its strips' end, window index %0d", burst.number,
                       scoreboard.restarts_taken != taken_before ? "took" : "left", offsets[i], burst.window_index));
      end
    end
    plain_period(0, 0, 0, 8);
    note($sformatf("%0d lens resets between %0.0f ns before and %0.0f ns after the strips' end: %0d taken by their burst, %0d left to the next",
                   open_cases, RESTART_TAKEN_NS, RESTART_LEFT_NS, scoreboard.restarts_taken - taken_start,
                   scoreboard.restarts_left - left_start));
    if (scoreboard.restarts_taken - taken_start + scoreboard.restarts_left - left_start != open_cases)
      fail($sformatf("bench: the model settled %0d open restarts, %0d were placed", scoreboard.restarts_taken -
                     taken_start + scoreboard.restarts_left - left_start, open_cases));
    read_quiet(0, REG_STATUS);
  endtask

  // FIFO drops across a pixel reset
  localparam int DROPS_STOPPED = 0;
  localparam int DROPS_RESTARTED = 1;
  localparam int DROPS_RUNNING = 2;

  // Stop core_clk on an empty FIFO in a reference frame of beamlets 0 to 7, send the eight strip
  // words that fill the FIFO and some that it drops, and reset the pixel domain with the bus idle
  // around the fall, so that the model knows every drop. core_clk runs again after the release
  // (stopped), while the domain is in reset (restarted), or from the fall on (running). With the
  // core still stopped after the release, a few more words of the new frame are dropped too.
  task automatic drops_reset_case(int mode);
    frame_plan reference;
    bus_word_t word;
    int first = rng.below(6);
    int dropped = rng.range(3, 8);
    int after = (mode == DROPS_STOPPED) ? rng.range(3, 8) : 0;
    int index;
    int low_before = scoreboard.fifo_drops_low;
    string how [3] = '{"stopped through the reset", "restarted inside the reset", "running from the fall"};

    stimulus.make(current_sign);
    set_phase(PHASE_A, current_sign);
    pause(400.0);
    reference = plan_of(0, 0, 0, 8, 0);
    reference.build(rng);
    index = reference.position(first, 1, 0);
    for (int i = 0; i < index; i++)
      push(reference.words[i]);

    // Stop the core with the FIFO empty, then fill it and drop the rest
    push_idle(20);
    word = idle_word(rng);
    word.action = ACTION_STOP_CORE;
    push(word);
    push_idle(12);
    for (int i = index; i < index + 8 + dropped; i++)
      push(reference.words[i]);
    push_idle(10);
    while (bus_queue.size() != 0)
      @(negedge pix_clk);

    // Reset the pixel domain, with core_clk restarted at the fall when it runs through the reset
    if (mode == DROPS_RUNNING) begin
      word = idle_word(rng);
      word.action = ACTION_START_CORE;
      push(word);
    end
    pix_assert_request = 1;
    wait (!pix_rst_n);
    push_idle(2);
    if (mode == DROPS_RESTARTED) begin
      word = idle_word(rng);
      word.action = ACTION_START_CORE;
      push(word);
    end
    push_idle(2);
    drain_bus();
    pix_release_request = 1;
    wait (!pix_release_request);
    wait (pix_edges >= 5);

    // Send strip words of the new frame, which a still full FIFO drops
    push_idle(20);
    for (int i = 0; i < 8; i++) begin
      bit [7:0] bytes [8];
      for (int k = 0; k < 8; k++)
        bytes[k] = rng.next();
      if (i < after || mode != DROPS_STOPPED)
        push(pixel_word(rng, 8 + first, bytes, 0, 0));
    end
    push_idle(12);
    if (mode == DROPS_STOPPED) begin
      word = idle_word(rng);
      word.action = ACTION_START_CORE;
      push(word);
    end
    push_idle(28);
    drain_bus();
    pause(1000.0);

    // Require the model to know every drop, then read FIFO_DROPS
    wait_scoreboard();
    note($sformatf("core_clk %s: %0d words dropped before the reset and %0d after it, model %0d to %0d in all",
                   how[mode], dropped, after, scoreboard.fifo_drops_low, scoreboard.fifo_drops_high));
    if (scoreboard.fifo_drops_low != scoreboard.fifo_drops_high || scoreboard.fifo_drops_low != low_before + dropped + after)
      fail($sformatf("bench: the model counts %0d to %0d FIFO drops, not exactly %0d", scoreboard.fifo_drops_low,
                     scoreboard.fifo_drops_high, low_before + dropped + after));
    read_quiet(0, REG_FIFO_DROPS);
    if (scoreboard.last_readback != 32'(scoreboard.fifo_drops_low))
      fail($sformatf("FIFO_DROPS reads %0d after a pixel reset with core_clk %s, %0d words were dropped",
                     scoreboard.last_readback, how[mode], scoreboard.fifo_drops_low));

    // Store a whole period again
    plain_period(0, 0, 0, 8);
  endtask

  task automatic drops_reset_phase();
    settle();
    note("calibration for beamlets 0 to 7, window at line 0, word 0, then FIFO drops across pixel resets");
    write_all_calibration(0, 8);
    set_window(0, 0);
    drain_bus();
    stimulus.random_defocus(0, 8);
    plain_period(0, 0, 0, 8);
    read_quiet(0, REG_FIFO_DROPS);
    drops_reset_case(DROPS_STOPPED);
    drops_reset_case(DROPS_RESTARTED);
    drops_reset_case(DROPS_RUNNING);
    check_counters();
  endtask

  // Core resets in runs of packets
  localparam int REPLAY_RUNNING = 0;
  localparam int REPLAY_STOPPED = 1;
  localparam int REPLAY_BOTH_RELEASED = 2;
  localparam int REPLAY_BOTH_HELD = 3;
  localparam int REPLAY_MARK = 5000;
  localparam int REPLAY_BEAMLETS = 6;

  phase_packet_t replay_packets [$];
  int            replay_controls = 0;
  bit [31:0]     replay_last [BEAMLETS];

  // Queue a calibration packet for the next of beamlets 0 to 5, a CONTROL write or a calibration
  // read, in turn, and mark the time it is driven. Each CONTROL write keeps enable set and differs
  // from the reset value, so a replayed one reads back. The reads take beamlets 16 up, because a
  // read may pass a waiting write of its own beamlet.
  task automatic queue_replay_packet();
    phase_packet_t entry;
    bus_word_t word;
    int kind = replay_packets.size() % 3;
    entry.mark = REPLAY_MARK + replay_packets.size();
    entry.beamlet = -1 - kind;
    entry.value = 0;
    if (kind == 0) begin
      entry.beamlet = (replay_packets.size() / 3) % REPLAY_BEAMLETS;
      entry.value = new_calibration(entry.beamlet);
      calibration_words[entry.beamlet] = entry.value;
      word = packet_word(rng, calibration_payload(entry.beamlet, entry.value));
    end else if (kind == 1) begin
      replay_controls++;
      entry.value = {27'h0, 4'((replay_controls % 15) + 1), 1'b1};
      word = packet_word(rng, register_payload(REG_CONTROL, entry.value));
    end else begin
      word = packet_word(rng, read_payload(1, 16 + rng.below(16)));
    end
    word.action = ACTION_MARK_TIME;
    word.argument = entry.mark;
    replay_packets.push_back(entry);
    push(word);
    push_idle(rng.below(3));
  endtask

  // Reset the core in a run of packets: with pix_clk running, or with pix_clk stopped through the
  // whole reset and run again after the core's release, alone or with a pixel reset released before
  // or after pix_clk runs again. Then read CONTROL, which must hold its reset value, and the
  // calibration of beamlets 0 to 5, which must hold the last word written, or for a packet that
  // came within 250 ns of the reset, any word from there on.
  task automatic core_reset_replay_case(int mode);
    string how [4] = '{"with pix_clk running", "with pix_clk stopped", "and a pixel reset released with pix_clk stopped",
                       "and a pixel reset held until pix_clk runs"};
    int first = replay_packets.size();
    int count = rng.range(12, 24);
    bit [31:0] near [BEAMLETS][$];
    bit [31:0] found [BEAMLETS];
    int matched;
    int near_count = 0;
    bit [31:0] control;
    real fall;

    for (int k = 0; k < count; k++)
      queue_replay_packet();
    if (mode == REPLAY_RUNNING) begin
      wait_mark(replay_packets[first + rng.range(6, count - 2)].mark);
      pause(real'(rng.range(0, 9)));
    end else begin
      drain_bus();
      repeat (8) @(negedge pix_clk);
      stop_pix_clock();
      pause(300.0);
    end
    core_assert_request = 1;
    wait (!core_rst_n);
    fall = $realtime;
    bus_queue.delete();
    if (mode == REPLAY_BOTH_RELEASED || mode == REPLAY_BOTH_HELD)
      pix_reset_now();
    repeat (rng.range(2, 5)) @(negedge core_clk);
    core_release_request = 1;
    wait (core_rst_n);
    if (mode == REPLAY_BOTH_RELEASED)
      pix_release_now();
    note($sformatf("core reset %s after %0d packets, from %0.1f to %0.1f ns", how[mode], count, fall, $realtime));

    // Run pix_clk again once the core has left reset
    wait (core_edges >= 17);
    pause(200.0);
    if (mode != REPLAY_RUNNING)
      start_pix_clock();
    if (mode == REPLAY_BOTH_HELD) begin
      repeat (rng.range(3, 5)) @(negedge pix_clk);
      pix_release_request = 1;
      wait (!pix_release_request);
    end
    wait (pix_edges >= 5);
    push_idle(20);
    drain_bus();
    wait_scoreboard();

    // List the words each entry may hold: the last one written more than 250 ns before the reset,
    // or any written later before it
    for (int i = first; i < replay_packets.size(); i++) begin
      phase_packet_t entry = replay_packets[i];
      real at;
      if (entry.beamlet < 0 || !mark_times.exists(entry.mark))
        continue;
      at = mark_times[entry.mark];
      if (at < fall - 250.0) begin
        replay_last[entry.beamlet] = entry.value;
        near[entry.beamlet] = {};
      end else if (at < fall) begin
        near[entry.beamlet].push_back(entry.value);
        near_count++;
      end
    end
    if (mode != REPLAY_RUNNING && near_count != 0)
      fail($sformatf("bench: %0d calibration packets within 250 ns of a core reset with pix_clk stopped", near_count));

    // Read CONTROL and the calibration back
    read_quiet(0, REG_CONTROL);
    control = scoreboard.last_readback;
    if (control != 32'h1)
      fail($sformatf("CONTROL reads %h after a core reset %s, not its reset value 00000001", control, how[mode]));
    read_calibration_back(REPLAY_BEAMLETS, replay_last, matched, found);
    for (int b = 0; b < REPLAY_BEAMLETS; b++) begin
      if (found[b] != replay_last[b] && !(found[b] inside {near[b]}))
        fail($sformatf("beamlet %0d reads %h after a core reset %s, not its last word %h", b, found[b], how[mode],
                       replay_last[b]));
      replay_last[b] = found[b];
      calibration_words[b] = found[b];
    end
    note($sformatf("CONTROL %h, %0d of %0d calibration words the last written, %0d packets near the reset",
                   control, matched, REPLAY_BEAMLETS, near_count));
  endtask

  task automatic core_reset_replay_phase();
    int modes [4] = '{REPLAY_STOPPED, REPLAY_BOTH_RELEASED, REPLAY_BOTH_HELD, REPLAY_RUNNING};
    settle();
    note("calibration words for 32 beamlets, then core resets in runs of calibration, CONTROL and read packets");
    set_control(1, 0, 0);
    write_all_calibration(0, BEAMLETS);
    wait_scoreboard();
    for (int b = 0; b < BEAMLETS; b++)
      replay_last[b] = calibration_words[b];
    replay_packets = {};
    foreach (modes[i])
      repeat (2)
        core_reset_replay_case(modes[i]);
  endtask
