  typedef struct {
    bit slice;
    int capture_edge;
    real capture_time;
    int event_id;
    int bunch_id;
    int epoch;
    int offsets [4];
    int widths [4];
    int windows;
    int optional_before;
    bit may_miss;
    bit received;
    bit skipped;
    bit [4:0] errors;
    real receive_time;
    real first_hit_launch;
    int words;
  } accept_t;

  bit [2:0] schedule_trigger [4096];
  int trigger_blank_until;
  int bx_first_edge;
  int bunch_counter;
  int event_counter;
  int bunch_history [8192];
  accept_t accepts[$];
  int accept_by_bx [int];
  bit [31:0] accepts_in_epoch;

  // accepts allowed to go missing
  real miss_from;
  real miss_until;
  real ro_reset_start;
  real ro_reset_end;
  bit ro_in_reset;

  function automatic void plan_trigger(int b, bit l1a, bit bcr, bit ecr);
    if (b <= core_edge / 3 + 1) fail($sformatf("bench: trigger planned at clk_bx edge %0d from edge %0d", b, core_edge / 3));
    schedule_trigger[b % 4096] |= {ecr, bcr, l1a};
  endfunction

  task automatic trigger_driver_process();
    int b;
    bit [2:0] value;
    forever begin
      @(posedge clk_bx);
      b = core_edge / 3 + 1;
      #3.0;
      value = schedule_trigger[b % 4096];
      schedule_trigger[b % 4096] = 0;
      if (b < trigger_blank_until) value = 0;
      {trg_ecr, trg_bcr, trg_l1a} = value;
    end
  endtask

  function automatic int current_bx();
    return core_edge / 3;
  endfunction

  function automatic int plan_accept(int ahead);
    int b;
    b = current_bx() + (ahead < 2 ? 2 : ahead);
    plan_trigger(b, 1'b1, 1'b0, 1'b0);
    return b;
  endfunction

  function automatic int retire_bound(real capture);
    int bound;
    int edge_bound;
    bound = -1000000;
    foreach (retire_history[i]) begin
      edge_bound = core_edge_after((retire_history[i].expires < capture ? retire_history[i].expires : capture)) - 2 - retire_history[i].offset;
      if (edge_bound > bound) bound = edge_bound;
    end
    return bound;
  endfunction

  function automatic accept_t with_windows(accept_t accept);
    real arrival;
    arrival = core_edge_time(accept.capture_edge + 1);
    accept.windows = 0;
    if (accept.slice) begin
      accept.offsets[0] = SLICE_CYCLES;
      accept.widths[0] = SLICE_CYCLES - 1;
      accept.windows = 1;
    end else begin
      config_candidates(arrival);
      foreach (candidate[i]) begin
        if (accept.windows < 4) begin
          accept.offsets[accept.windows] = candidate[i].offset;
          accept.widths[accept.windows] = candidate[i].width;
          accept.windows++;
        end
      end
    end
    accept.optional_before = retire_bound(accept.capture_time);
    return accept;
  endfunction

  function automatic bit accept_may_miss(real t);
    if (t >= miss_from && t <= miss_until) return 1;
    if (ro_in_reset) return 1;
    if (t <= ro_reset_end + 300.0 && t >= ro_reset_start) return 1;
    return 0;
  endfunction

  function automatic void create_accept(bit slice, int m, int bunch);
    accept_t accept;
    accept.slice = slice;
    accept.capture_edge = m;
    accept.capture_time = core_edge_time(m);
    accept.event_id = event_counter;
    event_counter = (event_counter + 1) % 65536;
    accept.bunch_id = bunch;
    accept.epoch = core_epoch;
    accept = with_windows(accept);
    accept.may_miss = accept_may_miss(accept.capture_time);
    accept.received = 0;
    accept.skipped = 0;
    accept.errors = 0;
    accept.receive_time = 0;
    accept.first_hit_launch = 0;
    accept.words = 0;
    if (!slice) accept_by_bx[m / 3] = accepts.size();
    accepts.push_back(accept);
    accepts_in_epoch++;
  endfunction

  function automatic void sample_triggers(int b);
    int mode;
    if (core_in_reset || b < bx_first_edge) begin
      bunch_counter = 0;
      bunch_history[b % 8192] = 0;
      return;
    end
    bunch_counter = trg_bcr ? 0 : (bunch_counter + 1) % 4096;
    bunch_history[b % 8192] = bunch_counter;
    if (trg_ecr) event_counter = 0;
    if (trg_l1a) begin
      mode = triggerless_state(core_edge_time(3 * b + 1));
      if (mode == 2) fail("bench: level-1 accept while CONTROL.TRIGGERLESS is changing");
      else if (mode == 0) create_accept(1'b0, 3 * b, bunch_counter);
    end
  endfunction

  bit [11:0] epoch_coarse [MAX_EPOCHS];
  bit epoch_coarse_known [MAX_EPOCHS];

  function automatic int coarse_of(int epoch, int n);
    return (n + int'(epoch_coarse[epoch])) % 4096;
  endfunction

  function automatic void sample_slices(int n);
    int mode;
    if (core_in_reset || n < core_first_edge) return;
    mode = triggerless_state(core_edge_time(n));
    if (mode == 0) return;
    if (!epoch_coarse_known[core_epoch % MAX_EPOCHS]) begin
      fail("bench: triggerless mode before the coarse count is known");
      return;
    end
    if (coarse_of(core_epoch % MAX_EPOCHS, n) % SLICE_CYCLES != 0) return;
    if (mode == 2) begin
      fail("bench: triggerless slice while CONTROL.TRIGGERLESS is changing");
      return;
    end
    create_accept(1'b1, n, bunch_history[(n / 3) % 8192]);
  endfunction

