  // interface constants
  localparam int OFFSET_RESET = 300;
  localparam int WIDTH_RESET = 60;
  localparam bit [31:0] IDENTIFIER = 32'h5154_4443;
  localparam int EVENT_AGE_LIMIT = 768;
  localparam int SLICE_CYCLES = 256;
  localparam int DISORDER_CYCLES = 96;
  localparam int RETIRE_MARGIN = 4;
  localparam int BANK_WORDS = 512;
  localparam real COPY_NS = 1600.0;
  localparam real RESET_MIN_NS = 250.0;
  localparam longint RO_PERIOD_PS = 12475;
  localparam longint RO_HIGH_PS = 6237;
  localparam longint APB_PERIOD_PS = 50000;
  localparam real RO_PERIOD_NS = 12.475;
  localparam real APB_PERIOD_NS = 50.0;
  localparam real READOUT_LATENCY_NS = 3.0 * 12.475;

  // bench limits
  localparam int SCHEDULE_SIZE = 8192;
  localparam int BUCKETS = 16384;
  localparam int MAX_EPOCHS = 256;
  localparam int ORDER_MARGIN = 24;
  localparam int TIMEOUT_SURE = 28;
  localparam int TRAIL_SURE = 17;

  typedef struct {
    bit triggerless;
    int offset;
    int width;
    bit [31:0] mask;
  } config_t;

  string test_name;
  int error_count;
  int seed;
  longint unsigned random_state;
  real run_limit_ns;

  // own generator, so that a run repeats whatever seeds $urandom
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clocks
  real core_period;
  real core_origin;
  longint ro_origin_ps;
  longint apb_origin_ps;
  int core_edge;
  int ro_edge;
  int apb_edge;

  function automatic real core_edge_time(int n);
    return core_origin + n * core_period;
  endfunction

  function automatic int core_edge_after(real t);
    int n;
    n = $rtoi($floor((t - core_origin) / core_period)) + 1;
    if (n < 0) n = 0;
    while (core_edge_time(n) <= t) n++;
    while (n > 0 && core_edge_time(n - 1) > t) n--;
    return n;
  endfunction

  function automatic int bx_edge_after(real t);
    int n;
    n = core_edge_after(t);
    return (n + 2) / 3;
  endfunction

  function automatic real ro_edge_time(int k);
    return (ro_origin_ps + k * RO_PERIOD_PS) / 1000.0;
  endfunction

  function automatic int ro_edge_after(real t);
    int k;
    k = $rtoi($floor((t * 1000.0 - ro_origin_ps) / RO_PERIOD_PS)) + 1;
    if (k < 0) k = 0;
    while (ro_edge_time(k) <= t) k++;
    return k;
  endfunction

  function automatic real apb_edge_time(int k);
    return (apb_origin_ps + k * APB_PERIOD_PS) / 1000.0;
  endfunction

  function automatic int apb_edge_after(real t);
    int k;
    k = $rtoi($floor((t * 1000.0 - apb_origin_ps) / APB_PERIOD_PS)) + 1;
    if (k < 0) k = 0;
    while (apb_edge_time(k) <= t) k++;
    return k;
  endfunction

  function automatic real distance_to_grid(real t, real origin, real step);
    real phase;
    phase = (t - origin) / step;
    phase = phase - $floor(phase);
    return (phase < 0.5 ? phase : 1.0 - phase) * step;
  endfunction

  // asynchronous inputs change away from every clock edge and early in the clk_ro cycle,
  // so that the readout monitor never records a transfer that a reset then takes back
  function automatic bit quiet_moment(real t);
    real ro_phase;
    if (distance_to_grid(t, core_origin, core_period / 2.0) < 0.4) return 0;
    if (distance_to_grid(t, apb_origin_ps / 1000.0, APB_PERIOD_NS / 2.0) < 0.4) return 0;
    ro_phase = (t * 1000.0 - ro_origin_ps) / RO_PERIOD_PS;
    ro_phase = (ro_phase - $floor(ro_phase)) * RO_PERIOD_NS;
    return ro_phase > 0.6 && ro_phase < 5.4;
  endfunction

  task automatic wait_quiet_moment();
    int tries;
    tries = 0;
    while (!quiet_moment($realtime) && tries < 200) begin
      #0.25;
      tries++;
    end
  endtask

  task automatic clock_core_process();
    for (int n = 0; ; n++) begin
      #(core_edge_time(n) - $realtime);
      core_edge = n;
      clk_core = 1'b1;
      if (n % 3 == 0) clk_bx = 1'b1;
      #(core_edge_time(n) + core_period / 2.0 - $realtime);
      clk_core = 1'b0;
      if (n % 3 == 1) clk_bx = 1'b0;
    end
  endtask

  task automatic clock_ro_process();
    for (int k = 0; ; k++) begin
      #(ro_edge_time(k) - $realtime);
      ro_edge = k;
      clk_ro = 1'b1;
      #((ro_origin_ps + k * RO_PERIOD_PS + RO_HIGH_PS) / 1000.0 - $realtime);
      clk_ro = 1'b0;
    end
  endtask

  task automatic clock_apb_process();
    for (int k = 0; ; k++) begin
      #(apb_edge_time(k) - $realtime);
      apb_edge = k;
      pclk = 1'b1;
      #(apb_edge_time(k) + APB_PERIOD_NS / 2.0 - $realtime);
      pclk = 1'b0;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_until_core_edge(int n);
    while (core_edge < n) @(posedge clk_core);
  endtask
