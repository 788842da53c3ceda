// Wobble detector testbench scenarios

  localparam int MARK_LAST = 1;
  localparam int MARK_STALE = 2;
  localparam int MARK_FIRST = 3;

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

  task automatic set_control(bit enable, int period_log2);
    write_register(REG_CONTROL, {28'h0, 3'(period_log2), enable});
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
  task automatic expect_valid(int beamlets [$]);
    burst_record burst = scoreboard.latest_burst;
    if (burst == null)
      return;
    foreach (beamlets[i]) begin
      int b = beamlets[i];
      if (burst.outcome[b].valid != YES || !burst.outcome[b].shift_known)
        fail($sformatf("bench: burst %0d leaves beamlet %0d open (valid %0d, shift known %0d)", burst.number, b,
                       burst.outcome[b].valid, burst.outcome[b].shift_known));
      else if (!burst.received[b] || !burst.valid_seen[b])
        fail($sformatf("burst %0d beamlet %0d: no valid result from the references stored during the last burst",
                       burst.number, b));
    end
  endtask

  // Require an invalid result for each beamlet of the last burst
  task automatic expect_invalid(int beamlets [$]);
    burst_record burst = scoreboard.latest_burst;
    if (burst == null)
      return;
    foreach (beamlets[i]) begin
      int b = beamlets[i];
      if (burst.outcome[b].valid != NO)
        fail($sformatf("bench: burst %0d does not hold beamlet %0d invalid (valid %0d)", burst.number, b,
                       burst.outcome[b].valid));
      else if (!burst.received[b] || burst.valid_seen[b])
        fail($sformatf("burst %0d beamlet %0d: no invalid result after an overrun of its reference", burst.number, b));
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
