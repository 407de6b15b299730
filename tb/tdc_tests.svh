  localparam bit [31:0] ALL_CHANNELS = 32'hFFFF_FFFF;

  function automatic bit [31:0] group_channels(int g);
    return 32'hFF << (8 * g);
  endfunction

  function automatic int coarse_now();
    return coarse_of(core_epoch % MAX_EPOCHS, core_edge);
  endfunction

  task automatic wait_slice_phase(int phase);
    while ((coarse_now() - phase + 4096) % SLICE_CYCLES != 0) @(posedge clk_core);
  endtask

  // the mode is switched just after a slice edge, so that no slice falls while the copy is on its way
  task automatic switch_triggerless(bit on);
    real written;
    wait_slice_phase(4);
    set_triggerless(on);
    written = $realtime;
    if (core_edge_after(written + COPY_NS) >= core_edge - 20 + SLICE_CYCLES)
      fail("bench: CONTROL write too slow to stay clear of the next slice");
    #(COPY_NS + 10.0);
  endtask

  function automatic int hits_in_window(int m, int offset, int width);
    int count;
    int h;
    count = 0;
    for (int e = m - offset; e <= m - offset + width; e++) begin
      h = bucket[((e % BUCKETS) + BUCKETS) % BUCKETS];
      while (h >= 0) begin
        if (hits[h].lead_edge == e && hits[h].epoch == core_epoch) count++;
        h = hits[h].next;
      end
    end
    return count;
  endfunction

  // most hits of one group leading within any span of the given length
  function automatic int busiest_span(int g, int from_edge, int to_edge, int span);
    int per_edge [];
    int total;
    int best;
    per_edge = new[to_edge - from_edge + 1];
    foreach (hits[i])
      if (hits[i].epoch == core_epoch && hits[i].channel / 8 == g && hits[i].lead_edge >= from_edge && hits[i].lead_edge <= to_edge)
        per_edge[hits[i].lead_edge - from_edge]++;
    total = 0;
    best = 0;
    for (int e = 0; e < per_edge.size(); e++) begin
      total += per_edge[e];
      if (e >= span) total -= per_edge[e - span];
      if (total > best) best = total;
    end
    return best;
  endfunction

  // one hit per cycle from one group
  task automatic saturate_group(int g, int first, int cycles);
    for (int n = first; n < first + cycles; n++) begin
      while (n >= core_edge + SCHEDULE_SIZE / 2) @(posedge clk_core);
      void'(plan_pulse(8 * g + n % 8, n, random_range(0, 31), random_range(80, 110)));
    end
  endtask

  // both strobes every cycle, trailing first
  int ring_leads[$];
  task automatic ring_channel(int c, int first, int cycles);
    int trail_fine;
    ring_leads.delete();
    for (int i = 0; i <= cycles; i++) begin
      trail_fine = random_range(0, 29);
      if (i > 0) void'(plan_edge(c, first + i, 1'b0, trail_fine));
      if (i < cycles) begin
        void'(plan_edge(c, first + i, 1'b1, random_range(trail_fine + 1, 31)));
        ring_leads.push_back(first + i);
      end
    end
  endtask

  // records inferred as dropped must explain every hit of the channel and EDGES_LOST
  function automatic int check_ringing(int c);
    int outcome [$];
    bit lost [$];
    int h;
    int pending_pulse;
    bit lost_flag;
    int edges;
    int cycles;
    int mismatches;
    int best_edges;
    cycles = ring_leads.size();
    foreach (ring_leads[i]) begin
      h = bucket[ring_leads[i] % BUCKETS];
      while (h >= 0 && !(hits[h].lead_edge == ring_leads[i] && hits[h].channel == c && hits[h].epoch == core_epoch)) h = hits[h].next;
      if (h < 0) begin
        fail($sformatf("bench: ringing lead at edge %0d has no modelled hit", ring_leads[i]));
        return 0;
      end
      if (hits[h].seen > 1) fail($sformatf("ringing hit leading at edge %0d came out %0d times", ring_leads[i], hits[h].seen));
      if (hits[h].seen == 0) outcome.push_back(0);
      else if (hits[h].observed == hits[h].tail[0]) outcome.push_back(1);
      else if (hits[h].observed == code_tail(1)) outcome.push_back(2);
      else if (hits[h].observed == code_tail(3)) outcome.push_back(3);
      else begin
        outcome.push_back(4);
        fail($sformatf("ringing hit leading at edge %0d has tail 0x%03h", ring_leads[i], hits[h].observed));
      end
    end
    best_edges = -1;
    for (int last_lost = 0; last_lost < 2; last_lost++) begin
      lost.delete();
      for (int i = 0; i < cycles; i++) lost.push_back(outcome[i] == 0);
      lost.push_back(last_lost[0]);
      mismatches = 0;
      pending_pulse = -1;
      lost_flag = 0;
      edges = 0;
      for (int i = 0; i <= cycles; i++) begin
        if (lost[i]) begin
          lost_flag = 1;
          edges += (i == 0 || i == cycles) ? 1 : 2;
          continue;
        end
        if (pending_pulse >= 0 && lost_flag) begin
          if (outcome[pending_pulse] != 2) mismatches++;
          pending_pulse = -1;
        end
        if (i > 0 && pending_pulse >= 0) begin
          if (outcome[pending_pulse] != 1) mismatches++;
          pending_pulse = -1;
        end
        if (i < cycles) pending_pulse = i;
        lost_flag = 0;
      end
      if (pending_pulse >= 0 && outcome[pending_pulse] != 3) mismatches++;
      if (mismatches == 0) best_edges = edges;
    end
    if (best_edges < 0) fail($sformatf("hits of ringing channel %0d fit no set of dropped records", c));
    return best_edges < 0 ? 0 : best_edges;
  endfunction

  function automatic void standard_traffic(int shortest, int longest);
    traffic_gaps(ALL_CHANNELS, shortest, longest);
    width_maximum = 480;
    traffic_weights(80, 4, 4, 3, 3, 2, 3, 1);
  endfunction

  task automatic first_frame();
    int b;
    int index;
    b = plan_accept(120);
    wait_accept(b, index);
    drain(40000.0);
  endtask

  task automatic accepts_until(int last_edge, int spacing_low, int spacing_high);
    int b;
    int index;
    while (core_edge + 3 * spacing_high + 6 < last_edge) begin
      b = plan_accept(random_range(spacing_low, spacing_high));
      wait_accept(b, index);
    end
  endtask

  // sustained readout, then isolated accepts
  task automatic test_workload();
    int b;
    int index;
    int first_word;
    int last_word;
    int worst;
    int cycles;
    int lead_edge;
    int qualified;
    real latency;
    real rate;
    start_run();
    junk_fine = 0;
    traffic_gaps(ALL_CHANNELS, 20, 60);
    width_maximum = 400;
    traffic_weights(92, 2, 2, 1, 1, 1, 1, 0);
    ready_mode = 1;
    traffic_start(ALL_CHANNELS);
    check_register_map();
    wait_core(400);
    first_frame();

    first_word = word_times.size();
    for (int i = 0; i < 10; i++) begin
      b = plan_accept(12);
      wait_accept(b, index);
    end
    for (int i = 0; i < 60; i++) begin
      b = plan_accept(random_range(35, 45));
      wait_accept(b, index);
    end
    last_word = word_times.size() - 1;
    rate = words_per_us(first_word + 150, last_word);
    note($sformatf("readout measured over words %0d to %0d", first_word + 150, last_word));
    $display("FIGURE ro_mwords_per_s %0.4f", rate);
    if (rate < 40.08) fail($sformatf("readout rate %0.4f M words/s with words waiting", rate));
    traffic_stop(ALL_CHANNELS);
    drain(60000.0);

    worst = 0;
    qualified = 0;
    for (int i = 0; i < 12; i++) begin
      b = current_bx() + 150;
      for (int p = 0; p < 1 + i % 5; p++) begin
        lead_edge = 3 * b - 295 + random_range(0, 50);
        void'(plan_pulse(random_range(0, 31), lead_edge, random_range(0, 31), random_range(1, 400)));
      end
      plan_trigger(b, 1'b1, 1'b0, 1'b0);
      wait_accept(b, index);
      wait_received(index, 20000.0);
      drain(40000.0);
      if (accepts[index].words > 2) begin
        latency = (accepts[index].first_hit_launch - accepts[index].capture_time - READOUT_LATENCY_NS) / core_period;
        cycles = $rtoi($ceil(latency - 1.0e-6));
        qualified++;
        if (cycles > worst) worst = cycles;
      end
    end
    if (qualified < 10) fail("too few isolated accepts had hits");
    $display("FIGURE l1a_latency_cycles %0d", worst);
    if (worst > 10) fail($sformatf("level-1 accept latency %0d clk_core cycles", worst));
    check_counters(0, 0, 0, 0, 0);
  endtask

  // triggerless slices
  task automatic test_triggerless();
    int first_slice;
    int last_slice;
    start_run();
    standard_traffic(80, 160);
    traffic_start(ALL_CHANNELS);
    wait_core(400);
    first_frame();
    switch_triggerless(1'b1);
    for (int i = 0; i < 6; i++) begin
      plan_trigger(current_bx() + random_range(20, 60), 1'b1, 1'b0, 1'b0);
      wait_core(random_range(200, 400));
    end
    set_mask(~(32'h1 << 5 | 32'h1 << 20));
    wait_core(random_range(300, 500));
    plan_trigger(current_bx() + 40, 1'b0, 1'b1, 1'b0);
    set_mask(ALL_CHANNELS);
    wait_core(1500);
    switch_triggerless(1'b0);
    void'(plan_accept(100));
    wait_core(400);
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    first_slice = -1;
    last_slice = -1;
    foreach (accepts[i]) if (accepts[i].slice) begin
      if (first_slice < 0) first_slice = accepts[i].capture_edge;
      last_slice = accepts[i].capture_edge;
    end
    if (first_slice < 0 || last_slice - first_slice < 8 * SLICE_CYCLES) fail("too few triggerless slices");
    else check_exactly_once(first_slice - SLICE_CYCLES, last_slice - 1);
    check_counters(0, 0, 0, 0, 0);
  endtask

  // rst_core_n alone
  task automatic test_reset_core();
    int b;
    int index;
    int first_hit;
    int covering;
    start_run();
    set_window(250, 40);
    standard_traffic(25, 70);
    traffic_start(ALL_CHANNELS & ~32'h1);
    wait_core(500);
    first_frame();
    accepts_until(core_edge + 1500, 20, 50);
    while (parse_state != 1 || ro_valid !== 1'b1) @(posedge clk_ro);
    repeat (random_range(0, 3)) @(posedge clk_ro);
    assert_resets(1'b1, 1'b0, 1'b0);
    plan_trigger(current_bx() + 3, 1'b1, 1'b0, 1'b0);
    #(400.0);
    release_resets(1'b1, 1'b0, 1'b0);
    first_hit = core_first_edge;
    void'(plan_pulse(0, first_hit, random_range(0, 31), random_range(40, 300)));
    plan_trigger(bx_first_edge, 1'b1, 1'b1, 1'b0);
    wait_accept(bx_first_edge, index);
    covering = (first_hit + 230) / 3;
    plan_trigger(covering, 1'b1, 1'b0, 1'b0);
    wait_accept(covering, index);
    accepts_until(core_edge + 1200, 20, 50);

    // reset while a frame is written
    b = plan_accept(10);
    wait_accept(b, index);
    wait_core(random_range(3, 12));
    pulse_resets(1'b1, 1'b0, 1'b0, 300.0);
    plan_trigger(bx_first_edge, 1'b1, 1'b1, 1'b0);
    accepts_until(core_edge + 1500, 20, 50);

    // reset while every bank writes a hit in each cycle. The coarse count then reads about 150, so that
    // a word left over from before the reset would look later than the first windows after it.
    traffic_stop(ALL_CHANNELS);
    while (coarse_now() != 40) @(posedge clk_core);
    b = core_edge + 10;
    for (int g = 0; g < 4; g++) saturate_group(g, b, 200);
    wait_until_core_edge(b + 100 + random_range(0, 8));
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
    plan_trigger(bx_first_edge, 1'b1, 1'b1, 1'b0);
    plan_trigger(bx_first_edge + 90, 1'b1, 1'b0, 1'b0);
    wait_until_core_edge(b + 220);
    traffic_start(ALL_CHANNELS & ~32'h1);
    wait_accept(bx_first_edge + 90, index);
    accepts_until(core_edge + 1500, 20, 50);
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    first_hit_seen(first_hit, 1);
    check_counters(0, 0, 0, 0, 0);
  endtask

  function automatic void first_hit_seen(int lead_edge, int epoch);
    bit found;
    found = 0;
    foreach (hits[i]) if (hits[i].channel == 0 && hits[i].lead_edge == lead_edge && hits[i].epoch == epoch) found = hits[i].seen > 0;
    if (!found) fail($sformatf("the strobe of the first cycle after rst_core_n (edge %0d) never came out", lead_edge));
  endfunction

  // rst_ro_n alone
  task automatic test_reset_ro();
    int b;
    int index;
    int trailers_before;
    int dropped_before;
    counters_t value;
    int first_ready;
    start_run();
    standard_traffic(25, 70);
    traffic_start(ALL_CHANNELS);
    allowed_errors = 5'b10000;
    wait_core(500);
    first_frame();
    accepts_until(core_edge + 1500, 20, 50);

    // reset while a frame is sent
    while (parse_state != 1 || ro_valid !== 1'b1) @(posedge clk_ro);
    trailers_before = trailer_errors.size();
    assert_resets(1'b0, 1'b1, 1'b0);
    ready_mode = 0;
    #(200.0);
    b = plan_accept(3);
    wait_accept(b, index);
    #(800.0);
    release_resets(1'b0, 1'b1, 1'b0);
    first_ready = ro_edge_after(ro_reset_end) + 2;
    while (ro_edge < first_ready - 1) @(posedge clk_ro);
    ready_mode = 1;
    accepts_until(core_edge + 1500, 20, 50);
    drain(40000.0);
    read_counters(value);
    if (value.frames_dropped < 1) fail("FRAMES_DROPPED did not count the frame of the accept during rst_ro_n");
    check_first_trailer(trailers_before, value.frames_dropped > 0);
    dropped_before = value.frames_dropped;

    // reset with a backlog
    ready_mode = 0;
    accepts_until(core_edge + 1200, 15, 30);
    ready_mode = 1;
    wait_core(random_range(30, 200));
    trailers_before = trailer_errors.size();
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    accepts_until(core_edge + 1500, 20, 50);
    traffic_stop(ALL_CHANNELS);
    drain(60000.0);
    read_counters(value);
    check_first_trailer(trailers_before, value.frames_dropped > dropped_before);
    if (value.frames_dropped > skipped_accepts(core_epoch, 0.0, 1.0e18))
      fail($sformatf("FRAMES_DROPPED %0d exceeds the %0d frames lost", value.frames_dropped, skipped_accepts(core_epoch, 0.0, 1.0e18)));
    for (int i = 0; i < trailer_errors.size(); i++)
      if (trailer_errors[i][4] && !first_after_reset(i)) fail($sformatf("trailer %0d carries bit 19 but follows no reset", i));
    check_counters(0, 0, 0, 0, value.frames_dropped);
  endtask

  int reset_trailer_marks[$];
  function automatic void check_first_trailer(int index, bit dropped);
    reset_trailer_marks.push_back(index);
    if (index >= trailer_errors.size()) fail("no frame after the reset");
    else if (trailer_errors[index][4] != dropped)
      fail($sformatf("first trailer after the reset has bit 19 = %0b, frames dropped: %0b", trailer_errors[index][4], dropped));
  endfunction

  function automatic bit first_after_reset(int index);
    foreach (reset_trailer_marks[i]) if (reset_trailer_marks[i] == index) return 1;
    return 0;
  endfunction

  // presetn alone
  task automatic test_reset_apb();
    bit [31:0] data;
    start_run();
    check_register_map();
    set_window(150, 30);
    set_mask(~(32'h1 << 3 | 32'h1 << 17));
    standard_traffic(25, 70);
    traffic_start(ALL_CHANNELS);
    #(COPY_NS);
    first_frame();
    accepts_until(core_edge + 1500, 20, 50);

    // access during the reset
    assert_resets(1'b0, 1'b0, 1'b1);
    @(posedge pclk);
    #5.0;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_WINDOW;
    apb_pwdata = 32'h0011_0022;
    @(posedge pclk);
    #5.0;
    apb_penable = 1'b1;
    #40.0;
    if (apb_pready !== 1'b0) fail("apb_pready is not low during presetn");
    @(posedge pclk);
    #5.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accepts_until(core_edge + 60, 10, 15);
    #(300.0);
    release_resets(1'b0, 1'b0, 1'b1);
    while (apb_edge < apb_first_edge - 2) @(posedge pclk);
    apb_check(ADDRESS_WINDOW);
    apb_check(ADDRESS_MASK);
    apb_check(ADDRESS_CONTROL);
    accepts_until(core_edge + 600, 20, 50);
    #(COPY_NS);
    accepts_until(core_edge + 1000, 20, 50);
    set_window(200, 50);
    apb_check(ADDRESS_WINDOW);
    accepts_until(core_edge + 1500, 20, 50);
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    check_channel_seen(3);
    check_channel_seen(17);
    check_counters(0, 0, 0, 0, 0);

    // counters read back to back from the first access after presetn alone
    pulse_resets(1'b0, 1'b0, 1'b1, 270.0);
    for (int i = 1; i <= 6; i++) begin
      apb_read(ADDRESS_ACCEPTS, data);
      expect_counter($sformatf("ACCEPTS in read %0d after presetn", i), int'(data), int'(accepts_in_epoch));
    end
  endtask

  function automatic void check_channel_seen(int c);
    int count;
    count = 0;
    foreach (hits[i]) if (hits[i].channel == c && hits[i].epoch == core_epoch && hits[i].seen > 0) count++;
    if (count == 0) fail($sformatf("no hit of channel %0d came out after presetn enabled it again", c));
  endfunction

  // minimum-length resets
  task automatic test_reset_sweep();
    int b;
    int index;
    int frames_lost;
    counters_t value;
    start_run();
    set_window(random_range(100, 400), random_range(10, 100));
    set_mask(ALL_CHANNELS);
    index = random_range(30, 60);
    standard_traffic(index, index + random_range(20, 80));
    traffic_start(ALL_CHANNELS);
    #(COPY_NS);
    first_frame();
    accepts_until(core_edge + random_range(300, 1500), 40, 90);
    allowed_errors = 5'b10000;

    // derandomizer word transfer
    for (int k = 0; k < 8; k++) begin
      drain(40000.0);
      b = plan_accept(3);
      wait_accept(b, index);
      #(3.0 * core_period + k * RO_PERIOD_NS + random_range(0, 12000) / 1000.0);
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
      b = plan_accept(random_range(3, 30));
      wait_accept(b, index);
    end
    drain(40000.0);
    read_counters(value);
    frames_lost = skipped_accepts(core_epoch, 0.0, 1.0e18);
    if (value.frames_dropped > frames_lost) fail($sformatf("FRAMES_DROPPED %0d exceeds the %0d frames lost", value.frames_dropped, frames_lost));

    for (int k = 0; k < 8; k++) begin
      drain(40000.0);
      b = plan_accept(3);
      wait_accept(b, index);
      #(3.0 * core_period + k * RO_PERIOD_NS + random_range(0, 12000) / 1000.0);
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
      if (k % 2 == 0) plan_trigger(bx_first_edge, 1'b1, 1'b1, 1'b0);
      else plan_trigger(bx_first_edge + random_range(0, 40), 1'b1, 1'b0, 1'b0);
      b = plan_accept(random_range(40, 120));
      wait_accept(b, index);
    end

    // configuration copy
    for (int k = 0; k < 8; k++) begin
      drain(40000.0);
      set_window(random_range(60, 500), random_range(5, 120));
      #(k * APB_PERIOD_NS + random_range(0, 49000) / 1000.0);
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
      b = plan_accept(random_range(3, 40));
      wait_accept(b, index);
      #(COPY_NS);
      b = plan_accept(random_range(3, 10));
      wait_accept(b, index);
    end
    for (int k = 0; k < 8; k++) begin
      drain(40000.0);
      set_window(random_range(60, 500), random_range(5, 120));
      #(k * APB_PERIOD_NS / 4.0 + random_range(0, 12000) / 1000.0);
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
      b = plan_accept(random_range(20, 40));
      wait_accept(b, index);
      #(COPY_NS);
      b = plan_accept(random_range(3, 10));
      wait_accept(b, index);
    end

    // one reset just after the other, so that one side of the derandomizer leaves its hold while the
    // other side still holds
    for (int k = 0; k < 4; k++) begin
      accepts_until(core_edge + random_range(200, 500), 40, 90);
      pulse_resets(k % 2 == 0, k % 2 == 1, 1'b0, RESET_MIN_NS);
      #(random_range(0, 20));
      pulse_resets(k % 2 == 1, k % 2 == 0, 1'b0, RESET_MIN_NS);
    end

    // all three together
    for (int k = 0; k < 3; k++) begin
      accepts_until(core_edge + random_range(200, 800), 40, 90);
      wait_core(random_range(0, 20));
      pulse_resets(1'b1, 1'b1, 1'b1, RESET_MIN_NS);
      set_window(random_range(60, 500), random_range(5, 120));
      accepts_until(core_edge + random_range(300, 600), 40, 90);
    end
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    check_counters(0, 0, 0, 0, 0);
  endtask

  // bunch counter reset every orbit
  task automatic test_orbit();
    int orbit_start;
    int index;
    int bcr_edge;
    start_run();
    standard_traffic(40, 120);
    traffic_start(ALL_CHANNELS);
    ready_mode = 2;
    ready_percent = 60;
    wait_core(400);
    first_frame();
    orbit_start = current_bx() + 20;
    plan_trigger(orbit_start, 1'b0, 1'b1, 1'b0);
    for (int orbit = 1; orbit <= 2; orbit++) begin
      bcr_edge = orbit_start + 3564 * orbit;
      accepts_until(3 * bcr_edge - 700, 60, 120);
      plan_trigger(bcr_edge, 1'b1, 1'b1, 1'b0);
      plan_trigger(bcr_edge - 1, 1'b1, 1'b0, 1'b0);
      plan_trigger(bcr_edge + 1, 1'b1, 1'b0, 1'b0);
      plan_trigger(bcr_edge + 90, 1'b1, 1'b0, orbit == 2);
      if (orbit == 1) plan_trigger(bcr_edge + 95, 1'b0, 1'b0, 1'b1);
      plan_trigger(bcr_edge + 100, 1'b1, 1'b0, 1'b0);
      wait_accept(bcr_edge + 100, index);
    end
    accepts_until(core_edge + 600, 30, 60);
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    check_counters(0, 0, 0, 0, 0);
  endtask

  // overlapping windows
  task automatic test_overlap();
    int b;
    int index;
    int lead_edge;
    int offset;
    int width;
    int spaced;
    start_run();
    standard_traffic(20, 50);
    traffic_start(ALL_CHANNELS & ~32'h0000_0300);
    ready_mode = 2;
    ready_percent = 70;
    wait_core(400);
    first_frame();
    for (int round = 0; round < 3; round++) begin
      case (round)
        0: begin offset = 300; width = 120; spaced = 4; end
        1: begin offset = 20; width = 200; spaced = 2; end
        default: begin offset = 1000; width = 60; spaced = 4; end
      endcase
      set_window(offset, width);
      #(COPY_NS);
      wait_core(offset + 100);
      for (int i = 0; i < 4; i++) begin
        b = current_bx() + (offset + 60) / 3;
        lead_edge = 3 * b - offset + random_range(2, width - 20);
        void'(plan_pulse(8, lead_edge, random_range(0, 31), random_range(460, 500)));
        void'(plan_pulse(9, lead_edge + random_range(1, 3), random_range(0, 31), random_range(1, 20)));
        for (int j = 0; j < spaced; j++) plan_trigger(b + 5 * j, 1'b1, 1'b0, 1'b0);
        for (int j = 1; j <= (round == 1 ? 0 : 3); j++) plan_trigger(b + 5 * (spaced - 1) + j, 1'b1, 1'b0, 1'b0);
        wait_accept(b + 5 * (spaced - 1) + (round == 1 ? 0 : 3), index);
        drain(40000.0);
      end
    end
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    check_counters(0, 0, 0, 0, 0);
  endtask

  // long gap, then bank overflow
  task automatic test_gap_overflow();
    int index;
    int first;
    int start_edge;
    int missing;
    counters_t value;
    counters_t previous;
    start_run();
    standard_traffic(40, 80);
    traffic_start(ALL_CHANNELS);
    wait_core(400);
    first_frame();
    #(100000.0);
    accepts_until(core_edge + 1200, 40, 100);
    drain(40000.0);

    // triggered: an offset of 1,023 cycles keeps more than 512 words of the burst in bank 0
    set_window(1023, 254);
    traffic_stop(group_channels(0));
    #(COPY_NS + 100.0);
    droppable_groups = 4'b0001;
    allowed_errors = 5'b00010;
    start_edge = core_edge + 20;
    first = (start_edge + 1020) / 3;
    for (int k = 0; k < 5; k++) plan_trigger(first + 85 * k, 1'b1, 1'b0, 1'b0);
    saturate_group(0, start_edge, 900);
    wait_accept(first + 85 * 4, index);
    droppable_groups = 4'b0000;
    drain(40000.0);
    missing = 0;
    foreach (hits[i])
      if (hits[i].droppable && hits[i].epoch == core_epoch && hits[i].lead_edge >= start_edge - 5 && hits[i].lead_edge <= start_edge + 905) begin
        if (hits[i].seen == 0) missing++;
        if (hits[i].seen > 1) fail($sformatf("hit leading at edge %0d came out %0d times", hits[i].lead_edge, hits[i].seen));
      end
    #(COPY_NS);
    read_counters(previous);
    note($sformatf("triggered overflow: %0d hits of bank 0 dropped", missing));
    if (missing == 0) fail("bank 0 did not overflow");
    expect_counter("HITS_DROPPED", previous.hits_dropped, missing);
    if (trailers_with_error(16, 0.0) == 0) fail("no trailer flagged the hits dropped at the full bank");

    // triggerless: a stalled readout holds the searches
    set_window(300, 60);
    traffic_gaps(ALL_CHANNELS, 150, 300);
    #(COPY_NS);
    switch_triggerless(1'b1);
    allowed_errors = 5'b01011;
    droppable_groups = 4'b0001;
    miss_from = $realtime;
    miss_until = 1.0e18;
    ready_mode = 0;
    start_edge = core_edge + 20;
    saturate_group(0, start_edge, 1200);
    wait_until_core_edge(start_edge + 2400);
    ready_mode = 1;
    wait_core(1500);
    miss_until = $realtime;
    wait_core(2000);
    droppable_groups = 4'b0000;
    switch_triggerless(1'b0);
    traffic_stop(ALL_CHANNELS);
    drain(80000.0);
    foreach (hits[i]) if (hits[i].epoch == core_epoch && hits[i].seen > 1)
      fail($sformatf("hit of channel %0d leading at edge %0d came out %0d times", hits[i].channel, hits[i].lead_edge, hits[i].seen));
    read_counters(value);
    note($sformatf("triggerless overflow: %0d hits dropped, %0d frames at the age limit, %0d slices dropped", value.hits_dropped - previous.hits_dropped,
                   frames_with_error(15, core_epoch), skipped_accepts(core_epoch, 0.0, 1.0e18)));
    if (value.hits_dropped <= previous.hits_dropped) fail("bank 0 did not overflow in triggerless mode");
    expect_counter("ACCEPTS_DROPPED", value.accepts_dropped, skipped_accepts(core_epoch, 0.0, 1.0e18));
    expect_counter("EVENTS_TIMED_OUT", value.events_timed_out, frames_with_error(15, core_epoch));
    expect_counter("ACCEPTS", value.accepts, int'(accepts_in_epoch) - value.accepts_dropped);
    expect_counter("EDGES_LOST", value.edges_lost, 0);
    expect_counter("FRAMES_DROPPED", value.frames_dropped, 0);
  endtask

  // ringing channel
  task automatic test_ringing();
    int start_edge;
    int edges_lost;
    counters_t value;
    start_run();
    standard_traffic(100, 200);
    traffic_start(ALL_CHANNELS & ~(32'h1 << 9));
    wait_core(400);
    first_frame();
    switch_triggerless(1'b1);
    allowed_errors = 5'b00100;
    loose_channels = 32'h1 << 9;
    traffic_gaps(group_channels(1), 12, 30);
    start_edge = core_edge + 40;
    ring_channel(9, start_edge, 300);
    wait_until_core_edge(start_edge + 300);
    traffic_gaps(group_channels(1), 100, 200);
    wait_until_core_edge(start_edge + 1200);
    switch_triggerless(1'b0);
    drain(60000.0);
    edges_lost = check_ringing(9);
    note($sformatf("ringing channel: %0d edges lost, every hit explained", edges_lost));
    read_counters(value);
    if (edges_lost == 0) fail("the ringing channel lost no edge");
    expect_counter("EDGES_LOST", value.edges_lost, edges_lost);
    if (trailers_with_error(17, 0.0) == 0) fail("no trailer flagged the lost edges");

    // triggered burst
    traffic_gaps(group_channels(1), 12, 30);
    start_edge = core_edge + 400;
    ring_channel(9, start_edge, 200);
    for (int k = 0; k < 6; k++) plan_trigger((start_edge + 300 + 40 * k) / 3, 1'b1, 1'b0, 1'b0);
    wait_core(1200);
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    foreach (hits[i]) if (hits[i].loose && hits[i].seen > 6) fail("a ringing hit came out more often than windows hold it");
    read_counters(value);
    if (value.edges_lost <= edges_lost) fail("the second ringing burst lost no edge");
    edges_lost = value.edges_lost;

    // every channel rings at once, so that each loses records
    loose_channels = ALL_CHANNELS;
    start_edge = core_edge + 20;
    for (int c = 0; c < 32; c++) ring_channel(c, start_edge, 16);
    plan_trigger((start_edge + 285) / 3, 1'b1, 1'b0, 1'b0);
    wait_core(100);
    loose_channels = 32'h1 << 9;
    traffic_start(ALL_CHANNELS & ~(32'h1 << 9));
    accepts_until(core_edge + 1500, 40, 60);
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    read_counters(value);
    if (value.edges_lost <= edges_lost) fail("the burst on every channel lost no edge");
    expect_counter("HITS_DROPPED", value.hits_dropped, 0);
    expect_counter("ACCEPTS", value.accepts, int'(accepts_in_epoch));
  endtask

  // lost trailing edge, stalled readout, full derandomizer, stamp
  task automatic test_review_cases();
    int b;
    int m;
    int index;
    int words;
    int stall_start;
    int index_a;
    int index_b;
    int dropped;
    int busiest;
    int timed_out;
    counters_t value;
    start_run();

    // stamp against the capturing edge
    set_window(0, 0);
    #(COPY_NS);
    b = current_bx() + 20;
    m = 3 * b;
    void'(plan_pulse(0, m - 1, 31, 40));
    void'(plan_pulse(1, m, 0, 40));
    void'(plan_pulse(2, m, 31, 40));
    void'(plan_pulse(3, m + 1, 0, 40));
    plan_trigger(b, 1'b1, 1'b0, 1'b0);
    wait_accept(b, index);
    wait_received(index, 10000.0);
    if (accepts[index].words != 4) fail($sformatf("window [S, S] held %0d hit words, expected 2", accepts[index].words - 2));
    set_window(10, 5);
    #(COPY_NS);
    b = current_bx() + 20;
    m = 3 * b;
    void'(plan_pulse(4, m - 11, random_range(0, 31), 40));
    void'(plan_pulse(5, m - 10, 0, 40));
    void'(plan_pulse(6, m - 5, 31, 40));
    void'(plan_pulse(7, m - 4, random_range(0, 31), 40));
    plan_trigger(b, 1'b1, 1'b0, 1'b0);
    wait_accept(b, index);
    wait_received(index, 10000.0);
    if (accepts[index].words != 4) fail($sformatf("window [S-10, S-5] held %0d hit words, expected 2", accepts[index].words - 2));

    // trailing edges lost, then 4,096 cycles of exact matching
    set_window(300, 60);
    #(COPY_NS);
    standard_traffic(40, 60);
    traffic_start(ALL_CHANNELS);
    wait_core(400);
    accepts_until(core_edge + 600, 35, 50);
    traffic_stop(group_channels(3));
    loose_channels = group_channels(3);
    allowed_errors = 5'b00100;
    m = core_edge + 10;
    for (int c = 24; c < 32; c++) ring_channel(c, m, 40);
    b = (m + 280) / 3;
    plan_trigger(b, 1'b1, 1'b0, 1'b0);
    wait_until_core_edge(m + 70);
    loose_channels = 0;
    traffic_start(group_channels(3));
    accepts_until(core_edge + 4500, 35, 50);
    drain(40000.0);
    read_counters(value);
    note($sformatf("ringing group: %0d edges lost", value.edges_lost));
    if (value.edges_lost == 0) fail("the ringing group lost no edge");
    if (trailers_with_error(17, 0.0) == 0) fail("no trailer flagged the lost edges");
    allowed_errors = 5'b00000;

    // stalled readout. Bank 2 is kept busy, so that its searches reach the age limit with the output FIFO
    // full and wait there for room. Retirement must go on meanwhile, so the bank never holds more than
    // the hits of one retention span and drops none.
    traffic_gaps(group_channels(2), 12, 20);
    accepts_until(core_edge + 300, 35, 50);
    allowed_errors = 5'b01001;
    miss_from = $realtime;
    miss_until = 1.0e18;
    ready_mode = 0;
    stall_start = core_edge;
    accepts_until(stall_start + 5000, 12, 20);
    ready_mode = 1;
    accepts_until(core_edge + 3600, 80, 120);
    miss_until = $realtime;
    traffic_gaps(group_channels(2), 40, 60);
    accepts_until(core_edge + 2000, 35, 50);
    drain(80000.0);
    busiest = busiest_span(2, stall_start - 1000, core_edge, EVENT_AGE_LIMIT + 300 + DISORDER_CYCLES + RETIRE_MARGIN);
    note($sformatf("stalled readout: at most %0d hits of bank 2 within one retention span", busiest));
    if (busiest >= BANK_WORDS) fail("bench: bank 2 was offered more hits than it holds within one retention span");
    dropped = skipped_accepts(core_epoch, 0.0, 1.0e18);
    note($sformatf("stalled readout: %0d accepts dropped, %0d frames ended at the age limit", dropped, frames_with_error(15, core_epoch)));
    if (frames_with_error(15, core_epoch) == 0) fail("no frame of the stalled readout reached the age limit");
    if (dropped == 0) fail("no accept of the stalled readout found the trigger FIFO full");
    if (trailers_with_error(18, 0.0) == 0) fail("no trailer flagged the dropped accepts");
    read_counters(value);
    expect_counter("ACCEPTS_DROPPED", value.accepts_dropped, dropped);
    expect_counter("EVENTS_TIMED_OUT", value.events_timed_out, frames_with_error(15, core_epoch));
    allowed_errors = 5'b00000;
    miss_from = 1.0e18;
    miss_until = -1.0;

    // full derandomizer, two accepts one clk_bx cycle apart
    ready_mode = 0;
    wait_core(20);
    words = 0;
    while (words < 1024 + 24) begin
      b = plan_accept(33);
      wait_accept(b, index);
      words += hits_in_window(accepts[index].capture_edge, 300, 60) + 2;
    end
    b = plan_accept(2);
    plan_trigger(b + 1, 1'b1, 1'b0, 1'b0);
    wait_accept(b, index_a);
    wait_accept(b + 1, index_b);
    wait_core(30);
    ready_mode = 1;
    traffic_stop(ALL_CHANNELS);
    drain(80000.0);
    if (accepts[index_b].words < 3) fail("the waiting accept's window held no hit");
    note($sformatf("full derandomizer: the first of the two accepts was received %0.1f us after its capture", (accepts[index_a].receive_time - accepts[index_a].capture_time) / 1000.0));
    if (accepts[index_a].receive_time - accepts[index_a].capture_time < 1000 * 2 * RO_PERIOD_NS)
      fail("the derandomizer was not full when the two accepts came");
    check_counters(dropped, value.edges_lost, 0, value.events_timed_out, 0);

    // aged accept ahead of a queued one while OFFSET falls. The last accept that fills the derandomizer ages
    // while its search waits for room, and the accept queued behind it, with the higher offset, must still
    // get every hit of its window.
    set_window(500, 60);
    traffic_start(ALL_CHANNELS);
    #(COPY_NS);
    wait_core(400);
    allowed_errors = 5'b00001;
    timed_out = frames_with_error(15, core_epoch);
    ready_mode = 0;
    words = 0;
    while (words < 1024 + 24) begin
      b = plan_accept(15);
      wait_accept(b, index_a);
      words += hits_in_window(accepts[index_a].capture_edge, 500, 60) + 2;
    end
    b = plan_accept(150);
    traffic_stop(ALL_CHANNELS);
    wait_accept(b, index_b);
    set_window(20, 60);
    wait_until_core_edge(accepts[index_a].capture_edge + EVENT_AGE_LIMIT + 150);
    ready_mode = 1;
    drain(80000.0);
    note($sformatf("aged accept ahead: %0d frames at the age limit, the queued accept got %0d hit words and was received %0.1f us after its capture",
                   frames_with_error(15, core_epoch) - timed_out, accepts[index_b].words - 2,
                   (accepts[index_b].receive_time - accepts[index_b].capture_time) / 1000.0));
    if (frames_with_error(15, core_epoch) == timed_out) fail("bench: no accept ahead of the queued one reached the age limit");
    if (accepts[index_b].errors[0]) fail("bench: the queued accept reached the age limit, so its hits were optional");
    if (accepts[index_b].words < 3) fail("the queued accept's window held no hit");
    allowed_errors = 5'b00000;
    check_counters(dropped, value.edges_lost, 0, frames_with_error(15, core_epoch), 0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin run_limit_ns = 250000.0; end
      "overlap": begin run_limit_ns = 300000.0; end
      "review_cases": begin run_limit_ns = 300000.0; end
      "triggerless": begin run_limit_ns = 150000.0; end
      "orbit": begin run_limit_ns = 400000.0; end
      "gap_overflow": begin run_limit_ns = 300000.0; end
      "reset_core_apb": begin run_limit_ns = 300000.0; end
      "reset_release": begin run_limit_ns = 400000.0; end
      "rate": begin run_limit_ns = 400000.0; end
      default: begin run_limit_ns = 200000.0; end
    endcase
    fork
      watchdog_process();
    join_none
    case (test_name)
      "workload": test_workload();
      "triggerless": test_triggerless();
      "reset_core_apb": test_reset_core_apb();
      "reset_ro": test_reset_ro();
      "reset_sweep": test_reset_sweep();
      "reset_release": test_reset_release();
      "orbit": test_orbit();
      "overlap": test_overlap();
      "gap_overflow": test_gap_overflow();
      "ringing": test_ringing();
      "rate": test_rate();
      "review_cases": test_review_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
