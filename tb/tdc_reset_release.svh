  // reset edges at this instant, with the bookkeeping of assert_resets and release_resets but without their wait
  // for a quiet moment, so that the gap between two edges is exact
  function automatic void assert_resets_now(bit core, bit ro);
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
  endfunction

  function automatic void release_resets_now(bit core, bit ro);
    real t;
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
  endfunction

  // release instants
  localparam real EDGE_MARGIN_NS = 0.1;
  localparam real GOLDEN_RATIO = 0.6180339887;
  int release_draw;

  function automatic real phase_in_ro_cycle(real t);
    real cycles;
    cycles = (t * 1000.0 - ro_origin_ps) / RO_PERIOD_PS;
    return (cycles - $floor(cycles)) * RO_PERIOD_NS;
  endfunction

  function automatic real phase_in_core_cycle(real t);
    real cycles;
    cycles = (t - core_origin) / core_period;
    return (cycles - $floor(cycles)) * core_period;
  endfunction

  // zero-delay simulation orders a reset edge and a clock edge at one instant arbitrarily
  function automatic bit clear_of_clock_edges(real t);
    if (distance_to_grid(t, core_origin, core_period / 2.0) < EDGE_MARGIN_NS) return 0;
    if (distance_to_grid(t, ro_origin_ps / 1000.0, RO_PERIOD_NS) < EDGE_MARGIN_NS) return 0;
    if (distance_to_grid(t, (ro_origin_ps + RO_HIGH_PS) / 1000.0, RO_PERIOD_NS) < EDGE_MARGIN_NS) return 0;
    if (distance_to_grid(t, apb_origin_ps / 1000.0, APB_PERIOD_NS / 2.0) < EDGE_MARGIN_NS) return 0;
    return 1;
  endfunction

  // The clocks repeat every three clk_core cycles, so each release is placed in the first such pattern after
  // earliest, at a phase that advances by the golden ratio of the pattern and so never repeats. Unlike a quiet
  // moment, rst_ro_n may fall late in the clk_ro cycle, because after rst_core_n the readout has no half to send.
  function automatic real release_instant(real earliest, real gap);
    real pattern;
    real start;
    real t;
    pattern = 3.0 * core_period;
    start = core_edge_time(3 * $rtoi($ceil((earliest - core_origin) / pattern)));
    for (int tries = 0; tries < 1000; tries++) begin
      release_draw++;
      t = start + pattern * (release_draw * GOLDEN_RATIO - $floor(release_draw * GOLDEN_RATIO));
      t = $rtoi(t * 1000.0) / 1000.0;
      if (clear_of_clock_edges(t) && clear_of_clock_edges(t + gap)) return t;
    end
    fail("bench: no release instant clear of the clock edges");
    return start;
  endfunction

  // one reset released and the other asserted gap ns later, each held at least RESET_MIN_NS
  task automatic release_then_assert(bit core_first, real gap, output bit core_took, output bit ro_took);
    int b;
    int index;
    int trailers_before;
    int dropped;
    int lost;
    int started_in_reset;
    real t0;
    real second_release;
    real last_capture;
    bit [31:0] data;
    string first_name;
    string second_name;
    first_name = core_first ? "rst_core_n" : "rst_ro_n";
    second_name = core_first ? "rst_ro_n" : "rst_core_n";

    // frame in progress
    b = plan_accept(random_range(3, 10));
    wait_accept(b, index);
    wait_core(random_range(0, 20));
    assert_resets(core_first, !core_first, 1'b0);
    if (!core_first) void'(plan_accept(random_range(3, 6)));

    // short release
    t0 = release_instant($realtime + RESET_MIN_NS, gap);
    core_took = core_edge_time(core_edge_after(t0)) < t0 + gap;
    ro_took = ro_edge_time(ro_edge_after(t0)) < t0 + gap;
    #(t0 - $realtime);
    if (gap == 0.0) begin
      assert_resets_now(!core_first, core_first);
      release_resets_now(core_first, !core_first);
    end else begin
      release_resets_now(core_first, !core_first);
      #(gap);
      assert_resets_now(!core_first, core_first);
    end
    trailers_before = trailer_errors.size();
    note($sformatf("%s released at %0.3f ns (%0.3f ns after a clk_core edge, %0.3f ns after a clk_ro edge), %s asserted %0.1f ns later; clk_core %0s, clk_ro %0s",
                   first_name, t0, phase_in_core_cycle(t0), phase_in_ro_cycle(t0), second_name, gap,
                   core_took ? "took it" : "missed it", ro_took ? "took it" : "missed it"));

    // accept inside rst_ro_n
    // rst_ro_n is held 300 ns, so that the accept at the first clk_bx edge after rst_core_n comes well before its
    // release and the packer starts that frame while the derandomizer still holds
    if (core_first) begin
      plan_trigger(bx_first_edge, 1'b1, 1'b0, 1'b0);
      #(300.0);
    end else begin
      #(RESET_MIN_NS);
    end
    release_resets(!core_first, core_first, 1'b0);
    second_release = $realtime;
    if (!core_first) plan_trigger(bx_first_edge, 1'b1, 1'b0, 1'b0);

    // frames after the resets, then FRAMES_DROPPED once its copy has passed them
    b = plan_accept(random_range(8, 14));
    wait_accept(b, index);
    accepts_until(core_edge_after(second_release + COPY_NS), 15, 30);
    #(second_release + COPY_NS + 100.0 - $realtime);
    apb_read(ADDRESS_FRAMES_DROPPED, data);
    dropped = int'(data);
    last_capture = -1.0;
    foreach (accepts[i]) if (accepts[i].epoch == core_epoch && accepts[i].received) last_capture = accepts[i].capture_time;
    lost = skipped_accepts(core_epoch, 0.0, last_capture);
    if (dropped > lost) fail($sformatf("FRAMES_DROPPED %0d exceeds the %0d frames lost after %s", dropped, lost, second_name));
    check_first_trailer(trailers_before, dropped > 0);
    // a frame is started within the 10 cycles of the trigger latency
    if (core_first) begin
      started_in_reset = 0;
      foreach (accepts[i])
        if (accepts[i].epoch == core_epoch && accepts[i].capture_time < second_release - 10.0 * core_period) begin
          started_in_reset++;
          if (accepts[i].received)
            fail($sformatf("frame of event %0d, accepted at %0.1f ns during rst_ro_n, was sent", accepts[i].event_id, accepts[i].capture_time));
        end
      if (started_in_reset == 0) fail("bench: no accept fell inside rst_ro_n");
      if (dropped < started_in_reset)
        fail($sformatf("FRAMES_DROPPED %0d, but %0d frames were started during rst_ro_n", dropped, started_in_reset));
    end
  endtask

  // gap swept in both orders, in mid-traffic
  task automatic test_reset_release();
    bit core_took;
    bit ro_took;
    int core_only;
    int ro_only;
    int both_sides;
    int neither;
    bit [31:0] data;
    start_run();
    set_window(80, 40);
    standard_traffic(25, 70);
    traffic_start(ALL_CHANNELS);
    allowed_errors = 5'b10000;
    #(COPY_NS);
    first_frame();
    accepts_until(core_edge + 400, 15, 30);

    release_draw = 0;
    core_only = 0;
    ro_only = 0;
    both_sides = 0;
    neither = 0;
    for (int i = 0; i < 47; i++) begin
      for (int order = 0; order < 2; order++) begin
        release_then_assert(order == 0, 0.3 * i, core_took, ro_took);
        if (core_took && ro_took) both_sides++;
        else if (core_took) core_only++;
        else if (ro_took) ro_only++;
        else neither++;
      end
    end
    $display("note: one-sided releases: clk_core only %0d, clk_ro only %0d, both %0d, neither %0d", core_only, ro_only, both_sides, neither);
    if (core_only == 0 || ro_only == 0) fail("the sweep made no release that only one side took");

    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    apb_read(ADDRESS_FRAMES_DROPPED, data);
    check_counters(0, 0, 0, 0, int'(data));
  endtask

  // rst_core_n alone, then presetn alone, from a fresh start
  task automatic test_reset_core_apb();
    test_reset_core();
    assert_resets(1'b1, 1'b1, 1'b1);
    test_reset_apb();
  endtask
