  int match_pointer;
  int frames_checked;
  int hit_words_checked;
  int compare_serial;
  int hit_mark [$];
  bit order_check;
  bit [4:0] allowed_errors;
  int trailer_accept[$];
  bit [4:0] trailer_errors[$];
  real trailer_time[$];

  function automatic int find_hit(int channel, int lead_edge, int fine, int epoch);
    int h;
    h = bucket[((lead_edge % BUCKETS) + BUCKETS) % BUCKETS];
    while (h >= 0) begin
      if (hits[h].lead_edge == lead_edge && hits[h].channel == channel && hits[h].lead_fine == fine && hits[h].epoch == epoch) return h;
      h = hits[h].next;
    end
    return -1;
  endfunction

  function automatic bit tail_matches(int h, bit [9:0] tail);
    if (tail == hits[h].tail[0]) return 1;
    if (hits[h].alternatives > 1 && tail == hits[h].tail[1]) return 1;
    // an overloaded channel may close a lead with code 1 or 3
    if (hits[h].loose && tail[0] && tail[9:4] == 0 && (tail[3:1] == 3'd1 || tail[3:1] == 3'd3)) return 1;
    return 0;
  endfunction

  function automatic bit [31:0] expected_word(int h, int epoch);
    return {5'(hits[h].channel), 12'(coarse_of(epoch % MAX_EPOCHS, hits[h].lead_edge)), 5'(hits[h].lead_fine), hits[h].tail[0]};
  endfunction

  // frame against one candidate window
  function automatic int compare_hits(int a, int w, bit report, bit timed_out);
    int low;
    int high;
    int base;
    int epoch;
    int problems;
    int lead_edge;
    int h;
    int group_latest [4];
    bit [31:0] word;
    string where;
    problems = 0;
    compare_serial++;
    epoch = accepts[a].epoch;
    low = accepts[a].capture_edge - accepts[a].offsets[w];
    high = low + accepts[a].widths[w];
    base = coarse_of(epoch % MAX_EPOCHS, low);
    where = $sformatf("frame of event %0d (accept at edge %0d, %0.1f ns, window edges %0d to %0d)",
                      accepts[a].event_id, accepts[a].capture_edge, accepts[a].capture_time, low, high);
    for (int g = 0; g < 4; g++) group_latest[g] = -1000000;
    foreach (frame_words[i]) begin
      word = frame_words[i];
      lead_edge = low + ((int'(word[26:15]) - base + 4096) % 4096);
      if (lead_edge > high) begin
        problems++;
        if (report) fail($sformatf("%s: word 0x%08h leads outside the window", where, word));
        continue;
      end
      h = find_hit(int'(word[31:27]), lead_edge, int'(word[14:10]), epoch);
      if (h < 0) begin
        problems++;
        if (report) fail($sformatf("%s: word 0x%08h is no hit of that channel and leading time", where, word));
        continue;
      end
      if (hit_mark[h] == compare_serial) begin
        problems++;
        if (report) fail($sformatf("%s: word 0x%08h repeated", where, word));
        continue;
      end
      hit_mark[h] = compare_serial;
      if (!tail_matches(h, word[9:0])) begin
        problems++;
        if (report) fail($sformatf("%s: word 0x%08h, expected 0x%08h", where, word, expected_word(h, epoch)));
      end
      if (order_check && !hits[h].loose) begin
        if (hits[h].close_edge + ORDER_MARGIN < group_latest[hits[h].channel / 8]) begin
          problems++;
          if (report) fail($sformatf("%s: word 0x%08h, closed at edge %0d, follows a hit of its bank closed at edge %0d",
                                     where, word, hits[h].close_edge, group_latest[hits[h].channel / 8]));
        end
        if (hits[h].close_edge > group_latest[hits[h].channel / 8]) group_latest[hits[h].channel / 8] = hits[h].close_edge;
      end
      if (report) begin
        hits[h].seen++;
        hits[h].observed = word[9:0];
        hit_words_checked++;
      end
    end
    for (int e = low; e <= high; e++) begin
      h = bucket[((e % BUCKETS) + BUCKETS) % BUCKETS];
      while (h >= 0) begin
        if (hits[h].lead_edge == e && hits[h].epoch == epoch && hit_mark[h] != compare_serial && e >= accepts[a].optional_before) begin
          if (timed_out || hits[h].loose || hits[h].droppable) begin
            if (report) hits[h].missed++;
          end else begin
            problems++;
            if (report) fail($sformatf("%s: hit 0x%08h (channel %0d, leading edge %0d, closed at %0d) is missing",
                                       where, expected_word(h, epoch), hits[h].channel, e, hits[h].close_edge));
          end
        end
        h = hits[h].next;
      end
    end
    return problems;
  endfunction

  function automatic void check_frame(bit [31:0] header, bit [31:0] trailer, real t, bit exempt);
    int event_id;
    int bunch;
    int stamp;
    int count;
    int found;
    int epoch;
    int best;
    int best_problems;
    int problems;
    bit [4:0] errors;
    bit old_epoch_allowed;
    event_id = int'(header[31:16]);
    bunch = int'(header[15:4]);
    stamp = int'(trailer[31:20]);
    errors = trailer[19:15];
    count = int'(trailer[14:4]);
    frames_checked++;
    while (hit_mark.size() < hits.size()) hit_mark.push_back(0);
    // frames of accepts before rst_core_n can still end while the readout finishes its word
    old_epoch_allowed = exempt || (core_reset_active && !core_reset_seen);
    found = -1;
    for (int i = match_pointer; i < accepts.size(); i++)
      if (!accepts[i].received && accepts[i].event_id == event_id && accepts[i].epoch == core_epoch) begin
        found = i;
        break;
      end
    if (found < 0 && old_epoch_allowed)
      for (int i = match_pointer; i < accepts.size(); i++)
        if (!accepts[i].received && accepts[i].event_id == event_id && accepts[i].epoch == core_epoch - 1) begin
          found = i;
          break;
        end
    if (found < 0)
      for (int i = match_pointer; i < accepts.size(); i++)
        if (!accepts[i].received && accepts[i].event_id == event_id) begin
          found = i;
          break;
        end
    if (found < 0) begin
      fail($sformatf("frame with header 0x%08h and trailer 0x%08h belongs to no accept", header, trailer));
      return;
    end
    for (int i = match_pointer; i < found; i++)
      if (!accepts[i].received) begin
        if (!accepts[i].may_miss)
          fail($sformatf("no frame for the accept of event %0d at edge %0d (%0.1f ns); the next frame is event %0d",
                         accepts[i].event_id, accepts[i].capture_edge, accepts[i].capture_time, event_id));
        accepts[i].skipped = 1;
      end
    match_pointer = found + 1;
    accepts[found].received = 1;
    accepts[found].errors = errors;
    accepts[found].receive_time = t;
    accepts[found].first_hit_launch = frame_first_launch;
    accepts[found].words = frame_words.size() + 2;
    trailer_accept.push_back(found);
    trailer_errors.push_back(errors);
    trailer_time.push_back(t);

    epoch = accepts[found].epoch;
    if (epoch != core_epoch && !(old_epoch_allowed && epoch == core_epoch - 1))
      fail($sformatf("frame of event %0d from before rst_core_n sent after it", event_id));
    if (!epoch_coarse_known[epoch % MAX_EPOCHS]) begin
      epoch_coarse[epoch % MAX_EPOCHS] = 12'((stamp - accepts[found].capture_edge % 4096 + 4096) % 4096);
      epoch_coarse_known[epoch % MAX_EPOCHS] = 1;
      note($sformatf("coarse count learnt: C(n) = n + %0d modulo 4096", epoch_coarse[epoch % MAX_EPOCHS]));
    end else if (stamp != coarse_of(epoch % MAX_EPOCHS, accepts[found].capture_edge))
      fail($sformatf("frame of event %0d: stamp 0x%03h, expected 0x%03h", event_id, stamp, coarse_of(epoch % MAX_EPOCHS, accepts[found].capture_edge)));
    if (bunch != accepts[found].bunch_id)
      fail($sformatf("frame of event %0d: bunch ID %0d, expected %0d", event_id, bunch, accepts[found].bunch_id));
    if (count != frame_words.size())
      fail($sformatf("frame of event %0d: trailer counts %0d hit words, the frame holds %0d", event_id, count, frame_words.size()));
    if ((errors & ~allowed_errors) != 0)
      fail($sformatf("frame of event %0d: error bits [19:15] = %05b, none of %05b expected", event_id, errors, errors & ~allowed_errors));
    if (errors[0] && t < accepts[found].capture_time + EVENT_AGE_LIMIT * core_period)
      fail($sformatf("frame of event %0d: age limit flagged %0.1f ns after the accept", event_id, t - accepts[found].capture_time));

    best = 0;
    best_problems = 1 << 30;
    for (int w = 0; w < accepts[found].windows; w++) begin
      problems = compare_hits(found, w, 1'b0, errors[0]);
      if (problems < best_problems) begin
        best = w;
        best_problems = problems;
      end
    end
    void'(compare_hits(found, best, 1'b1, errors[0]));
  endfunction

  function automatic void check_all_received();
    foreach (accepts[i])
      if (!accepts[i].received && !accepts[i].may_miss)
        fail($sformatf("no frame for the accept of event %0d at edge %0d (%0.1f ns)", accepts[i].event_id, accepts[i].capture_edge, accepts[i].capture_time));
  endfunction

  // triggerless coverage of time
  function automatic void check_exactly_once(int from_edge, int to_edge);
    int missing;
    missing = 0;
    foreach (hits[i])
      if (hits[i].epoch == core_epoch && hits[i].lead_edge >= from_edge && hits[i].lead_edge <= to_edge
          && !hits[i].loose && !hits[i].droppable && hits[i].seen != 1) begin
        missing++;
        if (missing <= 5) fail($sformatf("hit of channel %0d leading at edge %0d came out %0d times", hits[i].channel, hits[i].lead_edge, hits[i].seen));
      end
  endfunction

  function automatic bit all_received();
    for (int i = match_pointer; i < accepts.size(); i++)
      if (!accepts[i].received && !accepts[i].may_miss) return 0;
    return 1;
  endfunction
