  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h004;
  localparam bit [11:0] ADDRESS_WINDOW = 12'h008;
  localparam bit [11:0] ADDRESS_MASK = 12'h00C;
  localparam bit [11:0] ADDRESS_ACCEPTS = 12'h010;
  localparam bit [11:0] ADDRESS_ACCEPTS_DROPPED = 12'h014;
  localparam bit [11:0] ADDRESS_EDGES_LOST = 12'h018;
  localparam bit [11:0] ADDRESS_HITS_DROPPED = 12'h01C;
  localparam bit [11:0] ADDRESS_EVENTS_TIMED_OUT = 12'h020;
  localparam bit [11:0] ADDRESS_FRAMES_DROPPED = 12'h024;

  // configuration history
  config_t registers;
  config_t history_value[$];
  real history_time[$];
  real history_until[$];
  bit write_in_progress;
  real core_reset_release;
  real last_config_event;
  config_t candidate[$];
  int apb_first_edge;
  bit apb_in_reset;
  bit apb_busy;

  function automatic config_t reset_config();
    config_t value;
    value.triggerless = 0;
    value.offset = OFFSET_RESET;
    value.width = WIDTH_RESET;
    value.mask = 32'hFFFF_FFFF;
    return value;
  endfunction

  function automatic bit same_config(config_t one, config_t other);
    return one.triggerless == other.triggerless && one.offset == other.offset
        && one.width == other.width && one.mask == other.mask;
  endfunction

  // offsets that old words were retired against
  typedef struct {
    real expires;
    int offset;
  } retire_t;
  retire_t retire_history[$];

  function automatic void note_retirement(real expires, int offset);
    retire_t entry;
    entry.expires = expires;
    entry.offset = offset;
    retire_history.push_back(entry);
  endfunction

  function automatic int retire_offset(config_t value);
    return value.triggerless ? SLICE_CYCLES : value.offset;
  endfunction

  // clk_core may take a written value from the start of the access; the old one stays possible
  // until 1.6 us after the access phase
  function automatic void record_registers(real from, real settled);
    int last;
    last = history_value.size() - 1;
    // a write in progress notes its old offset when the access completes
    if (last >= 0) begin
      if (!write_in_progress) note_retirement(settled + COPY_NS, retire_offset(history_value[last]));
      history_until[last] = settled + COPY_NS;
    end
    history_value.push_back(registers);
    history_time.push_back(from);
    history_until.push_back(1.0e18);
    if (settled > last_config_event) last_config_event = settled;
  endfunction

  // the value before presetn may stay in clk_core until the first copy after its release
  function automatic void hold_previous(real released);
    int last;
    last = history_value.size() - 2;
    if (last >= 0 && history_until[last] < released + COPY_NS) history_until[last] = released + COPY_NS;
    note_retirement(released + COPY_NS, retire_offset(history_value[last < 0 ? 0 : last]));
    if (released > last_config_event) last_config_event = released;
  endfunction

  function automatic void add_candidate(config_t value);
    foreach (candidate[i]) if (same_config(candidate[i], value)) return;
    candidate.push_back(value);
  endfunction

  // configurations clk_core may use at time t
  function automatic void config_candidates(real t);
    candidate.delete();
    foreach (history_time[i])
      if (history_time[i] <= t && t <= history_until[i]) add_candidate(history_value[i]);
    if (t <= core_reset_release + COPY_NS) add_candidate(reset_config());
    if (candidate.size() == 0) add_candidate(history_value[history_value.size() - 1]);
  endfunction

  function automatic bit config_settled(real t);
    return !write_in_progress && t > last_config_event + COPY_NS + 1.0;
  endfunction

  function automatic bit [31:0] mask_uncertain(real t);
    bit [31:0] any_on;
    bit [31:0] any_off;
    if (config_settled(t)) return 32'd0;
    config_candidates(t);
    any_on = 0;
    any_off = 0;
    foreach (candidate[i]) begin
      any_on |= candidate[i].mask;
      any_off |= ~candidate[i].mask;
    end
    return any_on & any_off;
  endfunction

  // 0 triggered, 1 triggerless, 2 either
  function automatic int triggerless_state(real t);
    bit any_on;
    bit any_off;
    if (config_settled(t)) return registers.triggerless;
    config_candidates(t);
    any_on = 0;
    any_off = 0;
    foreach (candidate[i]) begin
      if (candidate[i].triggerless) any_on = 1;
      else any_off = 1;
    end
    return any_on && any_off ? 2 : int'(any_on);
  endfunction

  function automatic bit mapped(bit [11:0] address);
    return address[11:2] <= 10'd9;
  endfunction

  function automatic bit writable(bit [11:0] address);
    return address[11:2] >= 10'd1 && address[11:2] <= 10'd3;
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] address);
    case (address[11:2])
      10'd0: return IDENTIFIER;
      10'd1: return {31'd0, registers.triggerless};
      10'd2: return {8'd0, 8'(registers.width), 6'd0, 10'(registers.offset)};
      10'd3: return registers.mask;
      default: return 32'd0;
    endcase
  endfunction

  // APB transfer
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data, output bit error);
    int waits;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1;
    while (apb_edge < apb_first_edge - 2) @(posedge pclk);
    @(posedge pclk);
    #5.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #5.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD_NS - 10.0);
      if (apb_pready === 1'b1) break;
      if (presetn && !apb_in_reset) fail($sformatf("apb_pready low in the access phase of address 0x%03h", address));
      waits++;
      if (waits > 20) break;
      #10.0;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #5.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_busy = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    bit expect_error;
    int entry;
    expect_error = !writable(address);
    while (apb_busy) @(posedge pclk);
    if (!expect_error) begin
      case (address[11:2])
        10'd1: registers.triggerless = data[0];
        10'd2: begin
          registers.offset = int'(data[9:0]);
          registers.width = int'(data[23:16]);
        end
        default: registers.mask = data;
      endcase
      write_in_progress = 1;
      record_registers($realtime, 1.0e17);
      entry = history_value.size() - 1;
    end
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0b, expected %0b", data, address, error, expect_error));
    if (!expect_error) begin
      history_until[entry - 1] = $realtime - 5.0 + COPY_NS;
      note_retirement($realtime - 5.0 + COPY_NS, retire_offset(history_value[entry - 1]));
      if ($realtime - 5.0 > last_config_event) last_config_event = $realtime - 5.0;
      write_in_progress = 0;
    end
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== !mapped(address)) fail($sformatf("read of 0x%03h: apb_pslverr %0b", address, error));
    if (!mapped(address) && data !== 32'd0) fail($sformatf("read of unmapped 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic apb_check(bit [11:0] address);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== register_value(address))
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, data, register_value(address)));
  endtask

  task automatic set_window(int offset, int width);
    apb_write(ADDRESS_WINDOW, {8'(random_word()), 8'(width), 6'(random_word()), 10'(offset)});
  endtask

  task automatic set_mask(bit [31:0] mask);
    apb_write(ADDRESS_MASK, mask);
  endtask

  task automatic set_triggerless(bit on);
    apb_write(ADDRESS_CONTROL, {31'(random_word()), on});
  endtask

  // register map
  task automatic check_register_map();
    bit [31:0] data;
    apb_check(ADDRESS_ID);
    apb_check(ADDRESS_CONTROL);
    apb_check(ADDRESS_WINDOW);
    apb_check(ADDRESS_MASK);
    apb_check(ADDRESS_WINDOW | 12'h003);
    apb_write(ADDRESS_ID, 32'h0000_0000);
    apb_check(ADDRESS_ID);
    apb_write(ADDRESS_ACCEPTS, 32'h1234_5678);
    apb_write(ADDRESS_FRAMES_DROPPED, 32'hFFFF_FFFF);
    apb_read(12'h028, data);
    apb_read(12'hFFC, data);
    apb_read(12'h800, data);
    apb_write(12'h100, 32'hDEAD_BEEF);
    apb_write(12'h02A, 32'hFFFF_FFFF);
    apb_check(ADDRESS_CONTROL);
    apb_check(ADDRESS_WINDOW);
    apb_check(ADDRESS_MASK);
  endtask

  typedef struct {
    int accepts;
    int accepts_dropped;
    int edges_lost;
    int hits_dropped;
    int events_timed_out;
    int frames_dropped;
  } counters_t;

  task automatic read_counters(output counters_t value);
    bit [31:0] data;
    apb_read(ADDRESS_ACCEPTS, data);
    value.accepts = int'(data);
    apb_read(ADDRESS_ACCEPTS_DROPPED, data);
    value.accepts_dropped = int'(data);
    apb_read(ADDRESS_EDGES_LOST, data);
    value.edges_lost = int'(data);
    apb_read(ADDRESS_HITS_DROPPED, data);
    value.hits_dropped = int'(data);
    apb_read(ADDRESS_EVENTS_TIMED_OUT, data);
    value.events_timed_out = int'(data);
    apb_read(ADDRESS_FRAMES_DROPPED, data);
    value.frames_dropped = int'(data);
    if (value.accepts > 16'hFFFF || value.accepts_dropped > 16'hFFFF || value.edges_lost > 16'hFFFF
        || value.hits_dropped > 16'hFFFF || value.events_timed_out > 16'hFFFF || value.frames_dropped > 16'hFFFF)
      fail("a counter has bits set above [15:0]");
  endtask

  function automatic void expect_counter(string name, int seen, int expected);
    if (seen != expected) fail($sformatf("%s reads %0d, expected %0d", name, seen, expected));
  endfunction
