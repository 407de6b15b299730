  // sustainable rate of one bank, as the L1 buffer section derives it
  localparam int RATE_GROUP = 2;
  localparam int RATE_OFFSET = 900;
  localparam int RATE_WIDTH = 40;
  localparam int RATE_INSIDE_BX = 47;
  localparam int RATE_OUTSIDE_BX = 46;

  function automatic real search_cycles(real rate, int offset, int width);
    real span;
    real reading;
    real waiting;
    span = width + DISORDER_CYCLES + 2;
    reading = rate * span + 1.0;
    waiting = span + DISORDER_CYCLES - offset;
    return reading > waiting ? reading : waiting;
  endfunction

  function automatic bit within_envelope(real rate, int interval, int offset, int width);
    real search;
    search = search_cycles(rate, offset, width);
    return rate * interval + search <= interval && rate * (offset + 2 * RETIRE_MARGIN + search) + 1.0 <= BANK_WORDS;
  endfunction

  // per_period hits every period cycles, on the group's channels in turn
  task automatic pace_group(int g, int first, int cycles, int period, int per_period);
    int count;
    count = 0;
    for (int n = first; n < first + cycles; n++) begin
      while (n >= core_edge + SCHEDULE_SIZE / 2) @(posedge clk_core);
      if ((n - first) % period < per_period) begin
        void'(plan_pulse(8 * g + count % 8, n, random_range(0, 31), random_range(80, 110)));
        count++;
      end
    end
  endtask

  // accepts every spacing clk_bx cycles whose windows lie inside the burst
  task automatic searched_burst(int spacing, int cycles, output int first_edge, output int searches);
    int b;
    int last_b;
    first_edge = core_edge + 30;
    b = (first_edge + RATE_OFFSET + 30) / 3;
    last_b = (first_edge + cycles) / 3;
    searches = 0;
    for (int k = b; k <= last_b; k += spacing) begin
      plan_trigger(k, 1'b1, 1'b0, 1'b0);
      searches++;
    end
    pace_group(RATE_GROUP, first_edge, cycles, 2, 1);
    wait_until_core_edge(first_edge + cycles + 10);
  endtask

  task automatic test_rate();
    int start_edge;
    int index;
    int in_windows;
    int searches;
    int missing;
    int first_missing;
    counters_t value;
    counters_t previous;
    start_run();
    standard_traffic(300, 600);
    traffic_start(ALL_CHANNELS & ~group_channels(RATE_GROUP));
    wait_core(400);
    first_frame();

    // one hit per cycle with one search inside the burst
    set_window(250, 100);
    #(COPY_NS);
    start_edge = core_edge + 30;
    plan_trigger((start_edge + 600) / 3, 1'b1, 1'b0, 1'b0);
    plan_trigger((start_edge + 1152) / 3, 1'b1, 1'b0, 1'b0);
    saturate_group(RATE_GROUP, start_edge, 1000);
    wait_accept((start_edge + 1152) / 3, index);
    drain(60000.0);
    in_windows = 0;
    foreach (hits[i]) if (hits[i].channel / 8 == RATE_GROUP && hits[i].seen > 0) in_windows++;
    if (in_windows < 190) fail($sformatf("only %0d hits of the saturated group came out in windows", in_windows));
    #(COPY_NS);
    check_counters(0, 0, 0, 0, 0);

    // half a hit per cycle, searched every 47 clk_bx cycles, just inside the envelope
    if (!within_envelope(0.5, 3 * RATE_INSIDE_BX, RATE_OFFSET, RATE_WIDTH)) fail("bench: the inside burst lies outside the envelope");
    set_window(RATE_OFFSET, RATE_WIDTH);
    #(COPY_NS);
    searched_burst(RATE_INSIDE_BX, 6000, start_edge, searches);
    wait_core(200);
    drain(60000.0);
    #(COPY_NS);
    note($sformatf("inside the envelope: %0d searches of bank %0d in one burst", searches, RATE_GROUP));
    check_counters(0, 0, 0, 0, 0);

    // every 46 clk_bx cycles, just outside it
    if (within_envelope(0.5, 3 * RATE_OUTSIDE_BX, RATE_OFFSET, RATE_WIDTH)) fail("bench: the outside burst lies inside the envelope");
    wait_core(RATE_OFFSET);
    read_counters(previous);
    droppable_groups = 4'b1 << RATE_GROUP;
    allowed_errors = 5'b00010;
    searched_burst(RATE_OUTSIDE_BX, 10000, start_edge, searches);
    droppable_groups = 4'b0000;

    // The searched windows cover a third of the burst, so once the bank takes no more hits, four wide windows
    // read its last 700 cycles again. A wider window during the burst would have moved the envelope, and a
    // larger offset would leave the older hits optional.
    set_window(RATE_OFFSET, 254);
    #(COPY_NS);
    for (int k = 0; k < 4; k++) plan_trigger(current_bx() + 2 + 85 * k, 1'b1, 1'b0, 1'b0);
    wait_core(3 * 85 * 4 + 100);
    drain(60000.0);
    traffic_stop(ALL_CHANNELS);
    drain(40000.0);
    #(COPY_NS);
    read_counters(value);
    missing = 0;
    first_missing = 1 << 30;
    foreach (hits[i])
      if (hits[i].droppable && hits[i].epoch == core_epoch) begin
        if (hits[i].seen > 1) fail($sformatf("hit leading at edge %0d came out %0d times", hits[i].lead_edge, hits[i].seen));
        if (hits[i].missed > 0) begin
          missing++;
          if (hits[i].close_edge < first_missing) first_missing = hits[i].close_edge;
        end
      end
    note($sformatf("outside the envelope: %0d searches, %0d hits dropped, %0d of them found missing from frames", searches,
                   value.hits_dropped - previous.hits_dropped, missing));
    if (value.hits_dropped <= previous.hits_dropped) fail("bank did not drop hits outside the envelope");
    if (missing == 0) fail("no frame missed a dropped hit");
    if (missing > value.hits_dropped - previous.hits_dropped)
      fail($sformatf("%0d hits missing from frames, but HITS_DROPPED rose by %0d", missing, value.hits_dropped - previous.hits_dropped));
    if (trailers_with_error(16, core_edge_time(first_missing)) == 0) fail("no trailer after the first drop carries bit 16");
    expect_counter("ACCEPTS_DROPPED", value.accepts_dropped, 0);
    expect_counter("EVENTS_TIMED_OUT", value.events_timed_out, 0);
    expect_counter("EDGES_LOST", value.edges_lost, 0);
    expect_counter("FRAMES_DROPPED", value.frames_dropped, 0);
  endtask
