  // every bench variable is set here, because gate-level runs start them random
  function automatic void initialize();
    error_count = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.3167;
    core_origin = 10.0;
    ro_origin_ps = 3000 + random_range(0, 12474);
    apb_origin_ps = 3000 + random_range(0, 49999);
    core_edge = -1;
    ro_edge = -1;
    apb_edge = -1;
    run_limit_ns = 400000.0;

    clk_core = 0;
    clk_bx = 0;
    clk_ro = 0;
    pclk = 0;
    rst_core_n = 0;
    rst_ro_n = 0;
    presetn = 0;
    hit_lead = 0;
    hit_trail = 0;
    hit_lead_fine = 0;
    hit_trail_fine = 0;
    trg_l1a = 0;
    trg_bcr = 0;
    trg_ecr = 0;
    ro_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    registers = reset_config();
    history_value.delete();
    history_time.delete();
    history_until.delete();
    retire_history.delete();
    last_config_event = 0.0;
    write_in_progress = 0;
    record_registers(0.0, 0.0);
    core_reset_release = 1.0e18;
    apb_first_edge = 0;
    apb_in_reset = 1;
    apb_busy = 0;

    for (int i = 0; i < SCHEDULE_SIZE; i++) begin
      schedule_lead[i] = 0;
      schedule_trail[i] = 0;
      schedule_lead_fine[i] = 0;
      schedule_trail_fine[i] = 0;
    end
    core_blank_until = 1 << 30;
    junk_fine = 1;
    hits.delete();
    hit_mark.delete();
    for (int i = 0; i < BUCKETS; i++) bucket[i] = -1;
    for (int c = 0; c < 32; c++) begin
      pending[c] = 0;
      pending_edge[c] = 0;
      pending_fine[c] = 0;
      next_free[c] = 0;
    end
    loose_channels = 0;
    droppable_groups = 0;
    core_epoch = 0;
    core_in_reset = 1;
    core_first_edge = 1 << 30;
    traffic_channels = 0;
    for (int c = 0; c < 32; c++) begin
      gap_low[c] = 20;
      gap_high[c] = 60;
    end
    width_maximum = 400;
    traffic_weights(100, 0, 0, 0, 0, 0, 0, 0);

    for (int i = 0; i < 4096; i++) schedule_trigger[i] = 0;
    for (int i = 0; i < 8192; i++) bunch_history[i] = 0;
    for (int i = 0; i < MAX_EPOCHS; i++) begin
      epoch_coarse[i] = 0;
      epoch_coarse_known[i] = 0;
    end
    trigger_blank_until = 1 << 30;
    bx_first_edge = 1 << 30;
    bunch_counter = 0;
    event_counter = 0;
    accepts.delete();
    accept_by_bx.delete();
    accepts_in_epoch = 0;
    miss_from = 1.0e18;
    miss_until = -1.0;
    ro_reset_start = 1.0e18;
    ro_reset_end = -1.0e18;
    ro_in_reset = 1;

    ready_mode = 1;
    ready_percent = 100;
    held_valid = 0;
    held_ready = 0;
    held_data = 0;
    half_launch = 0.0;
    have_upper = 0;
    upper_half = 0;
    upper_launch = 0.0;
    word_times.delete();
    words_received = 0;
    halves_received = 0;
    last_transfer = 0.0;
    core_reset_active = 1;
    core_reset_seen = 1;
    core_reset_grace = 0;
    finishing_halves = 0;
    exempt_words = 0;
    must_header = 1;
    cut_allowed = 0;
    cut_frames = 0;
    parse_state = 0;
    frame_header = 0;
    frame_words.delete();
    frame_first_launch = 0.0;

    match_pointer = 0;
    frames_checked = 0;
    hit_words_checked = 0;
    compare_serial = 0;
    order_check = 1;
    allowed_errors = 0;
    trailer_accept.delete();
    trailer_errors.delete();
    trailer_time.delete();
  endfunction

  // sampling model
  task automatic model_process();
    forever begin
      @(posedge clk_core);
      if (core_edge % 3 == 0) sample_triggers(core_edge / 3);
      sample_hits(core_edge);
      sample_slices(core_edge);
    end
  endtask

  task automatic watchdog_process();
    #(run_limit_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, run_limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  // resets
  task automatic assert_resets(bit core, bit ro, bit apb);
    while (apb && apb_busy) @(posedge pclk);
    wait_quiet_moment();
    if (core) begin
      rst_core_n = 1'b0;
      core_in_reset = 1;
      core_epoch++;
      accepts_in_epoch = 0;
      clear_pairing();
      event_counter = 0;
      bunch_counter = 0;
      core_reset_release = 1.0e18;
      core_first_edge = 1 << 30;
      bx_first_edge = 1 << 30;
      epoch_coarse_known[core_epoch % MAX_EPOCHS] = 0;
      readout_sees_core_reset();
      foreach (accepts[i]) if (!accepts[i].received) accepts[i].may_miss = 1;
    end
    if (ro) begin
      rst_ro_n = 1'b0;
      ro_in_reset = 1;
      ro_reset_start = $realtime;
      ro_reset_end = 1.0e18;
      readout_sees_ro_reset();
      foreach (accepts[i]) if (!accepts[i].received) accepts[i].may_miss = 1;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_in_reset = 1;
      registers = reset_config();
      record_registers($realtime, $realtime);
    end
  endtask

  task automatic release_resets(bit core, bit ro, bit apb);
    real t;
    wait_quiet_moment();
    t = $realtime;
    if (core) begin
      core_first_edge = core_edge_after(t) + 2;
      bx_first_edge = bx_edge_after(t) + 2;
      core_blank_until = core_first_edge;
      trigger_blank_until = bx_first_edge;
      hit_lead = 0;
      hit_trail = 0;
      {trg_ecr, trg_bcr, trg_l1a} = 3'b000;
      rst_core_n = 1'b1;
      core_in_reset = 0;
      if (!core_reset_seen) fail("bench: rst_core_n released before the readout saw it");
      core_reset_active = 0;
      core_reset_seen = 0;
      finishing_halves = 0;
      core_reset_release = t;
      if (t > last_config_event) last_config_event = t;
      note_retirement(t + COPY_NS, OFFSET_RESET);
    end
    if (ro) begin
      rst_ro_n = 1'b1;
      ro_in_reset = 0;
      ro_reset_end = t;
    end
    if (apb) begin
      presetn = 1'b1;
      apb_in_reset = 0;
      apb_first_edge = apb_edge_after(t) + 2;
      hold_previous(t);
    end
  endtask

  task automatic pulse_resets(bit core, bit ro, bit apb, real length);
    assert_resets(core, ro, apb);
    #(length);
    release_resets(core, ro, apb);
  endtask

  // startup
  task automatic start_run();
    #(300.0);
    release_resets(1'b0, 1'b0, 1'b1);
    #(20.0 + random_range(0, 40));
    release_resets(1'b0, 1'b1, 1'b0);
    #(20.0 + random_range(0, 40));
    release_resets(1'b1, 1'b0, 1'b0);
    plan_trigger(bx_first_edge, 1'b0, 1'b1, 1'b0);
    wait_core(8);
  endtask

  // drain
  task automatic drain(real limit);
    real start;
    start = $realtime;
    while (!all_received() && $realtime - start < limit) wait_core(16);
    if (!all_received()) begin
      fail($sformatf("frames still missing %0.0f ns after the drain began", limit));
      for (int i = match_pointer; i < accepts.size(); i++)
        if (!accepts[i].received && !accepts[i].may_miss) begin
          note($sformatf("first missing frame: event %0d, accept at edge %0d (%0.1f ns), window offset %0d width %0d; %0d words received, last transfer %0.1f ns, ro_valid %0b, frame %0s open",
                         accepts[i].event_id, accepts[i].capture_edge, accepts[i].capture_time, accepts[i].offsets[0], accepts[i].widths[0],
                         words_received, last_transfer, ro_valid, parse_state == 1 ? "" : "not"));
          break;
        end
    end
    while ($realtime - last_transfer < 20 * RO_PERIOD_NS || held_valid) @(posedge clk_ro);
  endtask

  task automatic wait_received(int accept, real limit);
    real start;
    start = $realtime;
    while (!accepts[accept].received && $realtime - start < limit) wait_core(4);
    if (!accepts[accept].received) fail($sformatf("no frame for the accept of event %0d after %0.0f ns", accepts[accept].event_id, limit));
  endtask

  task automatic wait_accept(int b, output int index);
    wait_until_core_edge(3 * b + 1);
    #1.0;
    if (accept_by_bx.exists(b)) index = accept_by_bx[b];
    else begin
      index = -1;
      fail($sformatf("bench: no accept was recorded at clk_bx edge %0d", b));
    end
  endtask

  function automatic int frames_with_error(int bit_number, int epoch);
    int count;
    count = 0;
    foreach (accepts[i]) if (accepts[i].received && accepts[i].epoch == epoch && accepts[i].errors[bit_number - 15]) count++;
    return count;
  endfunction

  function automatic int skipped_accepts(int epoch, real from_time, real last_time);
    int count;
    count = 0;
    foreach (accepts[i])
      if (accepts[i].epoch == epoch && !accepts[i].received && accepts[i].capture_time >= from_time && accepts[i].capture_time <= last_time) count++;
    return count;
  endfunction

  function automatic int trailers_with_error(int bit_number, real after);
    int count;
    count = 0;
    foreach (trailer_errors[i]) if (trailer_time[i] > after && trailer_errors[i][bit_number - 15]) count++;
    return count;
  endfunction

  // counters
  task automatic check_counters(int accepts_dropped, int edges_lost, int hits_dropped, int events_timed_out, int frames_dropped);
    counters_t value;
    #(COPY_NS + 100.0);
    read_counters(value);
    expect_counter("ACCEPTS", value.accepts, int'(accepts_in_epoch) - accepts_dropped);
    expect_counter("ACCEPTS_DROPPED", value.accepts_dropped, accepts_dropped);
    expect_counter("EDGES_LOST", value.edges_lost, edges_lost);
    expect_counter("HITS_DROPPED", value.hits_dropped, hits_dropped);
    expect_counter("EVENTS_TIMED_OUT", value.events_timed_out, events_timed_out);
    expect_counter("FRAMES_DROPPED", value.frames_dropped, frames_dropped);
  endtask

  task automatic finish_run();
    check_all_received();
    if (have_upper) fail("the readout stopped between the halves of a word");
    if (parse_state == 1) fail($sformatf("the readout stopped inside the frame of header 0x%08h", frame_header));
    $display("run %s: %0d accepts, %0d frames checked, %0d hit words checked, %0d hits offered, %0d words received, %0d frames cut by resets",
             test_name, accepts.size(), frames_checked, hit_words_checked, hits.size(), words_received, cut_frames);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", error_count);
    $finish;
  endtask
