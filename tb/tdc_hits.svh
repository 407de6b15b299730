  typedef struct {
    int channel;
    int lead_edge;
    int lead_fine;
    bit [9:0] tail [2];
    int alternatives;
    int close_edge;
    int epoch;
    bit loose;
    bit droppable;
    int next;
    int seen;
    int missed;
    bit [9:0] observed;
  } hit_t;

  // planned strobes
  bit [31:0] schedule_lead [SCHEDULE_SIZE];
  bit [31:0] schedule_trail [SCHEDULE_SIZE];
  bit [159:0] schedule_lead_fine [SCHEDULE_SIZE];
  bit [159:0] schedule_trail_fine [SCHEDULE_SIZE];
  int core_blank_until;
  bit junk_fine;

  // expected hits
  hit_t hits[$];
  int bucket [BUCKETS];
  bit pending [32];
  int pending_edge [32];
  int pending_fine [32];
  bit [31:0] loose_channels;
  bit [3:0] droppable_groups;
  int core_epoch;
  bit core_in_reset;
  int core_first_edge;

  // traffic generator
  bit [31:0] traffic_channels;
  int gap_low [32];
  int gap_high [32];
  int weight_normal;
  int weight_short;
  int weight_chain;
  int weight_wide;
  int weight_unpaired;
  int weight_late_trail;
  int weight_double_lead;
  int weight_orphan;
  int width_maximum;
  int next_free [32];

  function automatic bit plan_edge(int channel, int n, bit lead, int fine);
    int slot;
    slot = n % SCHEDULE_SIZE;
    if (n <= core_edge + 1 || n >= core_edge + SCHEDULE_SIZE - 8) begin
      fail($sformatf("bench: strobe of channel %0d planned at edge %0d from edge %0d", channel, n, core_edge));
      return 0;
    end
    if (lead) begin
      if (schedule_lead[slot][channel]) return 0;
      schedule_lead[slot][channel] = 1'b1;
      schedule_lead_fine[slot][channel*5 +: 5] = 5'(fine);
    end else begin
      if (schedule_trail[slot][channel]) return 0;
      schedule_trail[slot][channel] = 1'b1;
      schedule_trail_fine[slot][channel*5 +: 5] = 5'(fine);
    end
    return 1;
  endfunction

  function automatic int plan_pulse(int channel, int lead_edge, int lead_fine, int width);
    int trail_time;
    void'(plan_edge(channel, lead_edge, 1'b1, lead_fine));
    trail_time = lead_edge * 32 + lead_fine + width;
    void'(plan_edge(channel, trail_time / 32, 1'b0, trail_time % 32));
    return trail_time / 32;
  endfunction

  task automatic hit_driver_process();
    int n;
    int slot;
    bit [31:0] lead;
    bit [31:0] trail;
    bit [31:0] hidden;
    bit [159:0] lead_fine;
    bit [159:0] trail_fine;
    forever begin
      @(posedge clk_core);
      n = core_edge + 1;
      #2.0;
      slot = n % SCHEDULE_SIZE;
      lead = schedule_lead[slot];
      trail = schedule_trail[slot];
      lead_fine = schedule_lead_fine[slot];
      trail_fine = schedule_trail_fine[slot];
      schedule_lead[slot] = 0;
      schedule_trail[slot] = 0;
      schedule_lead_fine[slot] = 0;
      schedule_trail_fine[slot] = 0;
      if (n < core_blank_until) begin
        lead = 0;
        trail = 0;
      end
      hidden = mask_uncertain(core_edge_time(n));
      lead &= ~hidden;
      trail &= ~hidden;
      if (junk_fine) begin
        for (int c = 0; c < 32; c++) begin
          if (!lead[c]) lead_fine[c*5 +: 5] = 5'(random_word());
          if (!trail[c]) trail_fine[c*5 +: 5] = 5'(random_word());
        end
      end else begin
        for (int c = 0; c < 32; c++) begin
          if (!lead[c]) lead_fine[c*5 +: 5] = hit_lead_fine[c*5 +: 5];
          if (!trail[c]) trail_fine[c*5 +: 5] = hit_trail_fine[c*5 +: 5];
        end
      end
      hit_lead = lead;
      hit_trail = trail;
      hit_lead_fine = lead_fine;
      hit_trail_fine = trail_fine;
    end
  endtask

  function automatic bit [9:0] width_tail(int width);
    if (width >= 512) return 10'b0000000_101;
    return {9'(width), 1'b0};
  endfunction

  function automatic bit [9:0] code_tail(int code);
    return {6'd0, 3'(code), 1'b1};
  endfunction

  function automatic void store_hit(int channel, int lead_edge, int lead_fine, bit [9:0] tail, bit [9:0] other, int alternatives, int close_edge);
    hit_t hit;
    int slot;
    hit.channel = channel;
    hit.lead_edge = lead_edge;
    hit.lead_fine = lead_fine;
    hit.tail[0] = tail;
    hit.tail[1] = other;
    hit.alternatives = alternatives;
    hit.close_edge = close_edge;
    hit.epoch = core_epoch;
    hit.loose = loose_channels[channel];
    hit.droppable = droppable_groups[channel / 8];
    hit.seen = 0;
    hit.missed = 0;
    hit.observed = 0;
    slot = lead_edge % BUCKETS;
    hit.next = bucket[slot];
    bucket[slot] = hits.size();
    hits.push_back(hit);
  endfunction

  function automatic void take_lead(int channel, int n, int fine);
    if (pending[channel]) store_hit(channel, pending_edge[channel], pending_fine[channel], code_tail(3), 0, 1, n);
    pending[channel] = 1;
    pending_edge[channel] = n;
    pending_fine[channel] = fine;
  endfunction

  function automatic void take_trail(int channel, int n, int fine);
    int age;
    int width;
    if (!pending[channel]) return;
    age = n - pending_edge[channel];
    width = (n * 32 + fine) - (pending_edge[channel] * 32 + pending_fine[channel]);
    // a trailing edge 18 to 27 cycles after its lead may meet the timeout or not, so both words are accepted
    if (age > TRAIL_SURE)
      store_hit(channel, pending_edge[channel], pending_fine[channel], width_tail(width), code_tail(3), 2, n);
    else
      store_hit(channel, pending_edge[channel], pending_fine[channel], width_tail(width), 0, 1, n);
    pending[channel] = 0;
  endfunction

  // pairing rules
  function automatic void take_record(int channel, int n, bit lead, int lead_fine, bit trail, int trail_fine);
    if (lead && trail && trail_fine < lead_fine) begin
      take_trail(channel, n, trail_fine);
      take_lead(channel, n, lead_fine);
    end else begin
      if (lead) take_lead(channel, n, lead_fine);
      if (trail) take_trail(channel, n, trail_fine);
    end
  endfunction

  function automatic void expire_leads(int n);
    for (int c = 0; c < 32; c++)
      if (pending[c] && n - pending_edge[c] >= TIMEOUT_SURE) begin
        store_hit(c, pending_edge[c], pending_fine[c], code_tail(3), 0, 1, pending_edge[c] + 20);
        pending[c] = 0;
      end
  endfunction

  function automatic void sample_hits(int n);
    bit [31:0] enabled;
    if (core_in_reset || n < core_first_edge) return;
    expire_leads(n);
    if (hit_lead == 0 && hit_trail == 0) return;
    if (config_settled(core_edge_time(n))) enabled = registers.mask;
    else begin
      config_candidates(core_edge_time(n));
      enabled = candidate[0].mask;
      for (int i = 1; i < candidate.size(); i++)
        if (((candidate[i].mask ^ enabled) & (hit_lead | hit_trail)) != 0) fail("bench: strobe on a channel whose enable is changing");
    end
    for (int c = 0; c < 32; c++)
      if ((hit_lead[c] || hit_trail[c]) && enabled[c])
        take_record(c, n, hit_lead[c], int'(hit_lead_fine[c*5 +: 5]), hit_trail[c], int'(hit_trail_fine[c*5 +: 5]));
  endfunction

  function automatic void clear_pairing();
    for (int c = 0; c < 32; c++) pending[c] = 0;
  endfunction

  // random pulses
  function automatic void plan_traffic(int c, int now);
    int lead_edge;
    int lead_fine;
    int width;
    int trail_edge;
    int kind;
    int total;
    int pick;
    lead_edge = (next_free[c] > now + 3 ? next_free[c] : now + 3) + random_range(gap_low[c], gap_high[c]);
    lead_fine = random_range(0, 31);
    total = weight_normal + weight_short + weight_chain + weight_wide + weight_unpaired + weight_late_trail + weight_double_lead + weight_orphan;
    pick = random_range(0, total - 1);
    kind = 0;
    if (pick >= weight_normal) begin
      pick -= weight_normal;
      kind = 1;
      if (pick >= weight_short) begin
        pick -= weight_short;
        kind = 2;
        if (pick >= weight_chain) begin
          pick -= weight_chain;
          kind = 3;
          if (pick >= weight_wide) begin
            pick -= weight_wide;
            kind = 4;
            if (pick >= weight_unpaired) begin
              pick -= weight_unpaired;
              kind = 5;
              if (pick >= weight_late_trail) begin
                pick -= weight_late_trail;
                kind = pick >= weight_double_lead ? 7 : 6;
              end
            end
          end
        end
      end
    end
    case (kind)
      0: begin
        trail_edge = plan_pulse(c, lead_edge, lead_fine, random_range(1, width_maximum));
        next_free[c] = trail_edge + 1;
      end
      1: begin
        width = random_chance(30) ? 0 : random_range(0, 31 - lead_fine);
        trail_edge = plan_pulse(c, lead_edge, lead_fine, width);
        next_free[c] = trail_edge + 1;
      end
      2: begin
        // next lead on the trailing edge's cycle
        width = random_range(32, width_maximum);
        if ((lead_fine + width) % 32 == 31) width--;
        trail_edge = plan_pulse(c, lead_edge, lead_fine, width);
        lead_fine = (lead_edge * 32 + lead_fine + width) % 32 + 1;
        if (random_chance(50)) lead_fine = random_range(lead_fine, 31);
        trail_edge = plan_pulse(c, trail_edge, lead_fine, random_range(1, width_maximum));
        next_free[c] = trail_edge + 1;
      end
      3: begin
        trail_edge = plan_pulse(c, lead_edge, lead_fine, random_range(512, 575 - lead_fine));
        next_free[c] = trail_edge + 1;
      end
      4: begin
        void'(plan_edge(c, lead_edge, 1'b1, lead_fine));
        next_free[c] = lead_edge + 30;
      end
      5: begin
        void'(plan_edge(c, lead_edge, 1'b1, lead_fine));
        trail_edge = lead_edge + random_range(26, 40);
        void'(plan_edge(c, trail_edge, 1'b0, random_range(0, 31)));
        next_free[c] = trail_edge + 1;
      end
      6: begin
        // second lead before the trailing edge
        void'(plan_edge(c, lead_edge, 1'b1, lead_fine));
        lead_edge += random_range(1, 17);
        lead_fine = random_range(0, 31);
        if (random_chance(50)) trail_edge = plan_pulse(c, lead_edge, lead_fine, random_range(0, 31 - lead_fine));
        else trail_edge = plan_pulse(c, lead_edge, lead_fine, random_range(1, width_maximum));
        next_free[c] = trail_edge + 1;
      end
      default: begin
        void'(plan_edge(c, lead_edge, 1'b0, lead_fine));
        next_free[c] = lead_edge + 1;
      end
    endcase
  endfunction

  task automatic traffic_process();
    forever begin
      @(posedge clk_core);
      #1.0;
      for (int c = 0; c < 32; c++)
        if (traffic_channels[c] && next_free[c] <= core_edge + 4) plan_traffic(c, core_edge);
    end
  endtask

  function automatic void traffic_weights(int normal, int short_pulse, int chain, int wide, int unpaired, int late_trail, int double_lead, int orphan);
    weight_normal = normal;
    weight_short = short_pulse;
    weight_chain = chain;
    weight_wide = wide;
    weight_unpaired = unpaired;
    weight_late_trail = late_trail;
    weight_double_lead = double_lead;
    weight_orphan = orphan;
  endfunction

  task automatic traffic_stop(bit [31:0] channels);
    int last;
    traffic_channels &= ~channels;
    last = core_edge;
    for (int c = 0; c < 32; c++) if (channels[c] && next_free[c] > last) last = next_free[c];
    wait_until_core_edge(last + 2);
  endtask

  function automatic void traffic_gaps(bit [31:0] channels, int low, int high);
    for (int c = 0; c < 32; c++)
      if (channels[c]) begin
        gap_low[c] = low;
        gap_high[c] = high;
      end
  endfunction

  task automatic traffic_start(bit [31:0] channels);
    for (int c = 0; c < 32; c++)
      if (channels[c] && next_free[c] < core_edge + 4) next_free[c] = core_edge + 4;
    traffic_channels |= channels;
  endtask
