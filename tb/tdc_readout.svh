  // serializer side
  int ready_mode;
  int ready_percent;
  bit held_valid;
  bit held_ready;
  bit [15:0] held_data;
  real half_launch;

  // word assembly
  bit have_upper;
  bit [15:0] upper_half;
  real upper_launch;
  real word_times[$];
  int words_received;
  int halves_received;
  real last_transfer;

  // resets
  bit core_reset_active;
  bit core_reset_seen;
  int core_reset_grace;
  int finishing_halves;
  int exempt_words;
  bit must_header;
  bit cut_allowed;
  int cut_frames;

  // frame parser
  int parse_state;
  bit [31:0] frame_header;
  bit [31:0] frame_words[$];
  real frame_first_launch;

  task automatic readout_process();
    int k;
    bit new_half;
    forever begin
      @(posedge clk_ro);
      k = ro_edge;
      #2.0;
      case (ready_mode)
        0: ro_ready = 1'b0;
        1: ro_ready = 1'b1;
        default: ro_ready = random_chance(ready_percent);
      endcase
      #4.0;
      if (core_reset_active && !core_reset_seen && k >= core_reset_grace) readout_finishes_word();
      if (ro_reset_end < 0.0) begin
        // outputs are not judged before the first reset has acted
      end else if (!rst_ro_n) begin
        if (ro_valid !== 1'b0) fail("ro_valid is not low during rst_ro_n");
        held_valid = 0;
        held_ready = 0;
      end else begin
        if (ro_valid !== 1'b0 && ro_valid !== 1'b1) fail("ro_valid is unknown");
        if (held_valid && !held_ready && (ro_valid !== 1'b1 || ro_data !== held_data))
          fail($sformatf("ro_valid or ro_data changed before the transfer of half 0x%04h", held_data));
        if (core_reset_active && core_reset_seen && finishing_halves == 0 && ro_valid === 1'b1)
          fail("ro_valid high during rst_core_n after the word in progress");
        new_half = ro_valid === 1'b1 && !(held_valid && !held_ready);
        if (new_half) half_launch = ro_edge_time(k);
        if (ro_valid === 1'b1 && ro_ready) transfer_half(ro_data, half_launch, ro_edge_time(k + 1));
        held_valid = ro_valid === 1'b1;
        held_ready = ro_ready;
        held_data = ro_data;
      end
    end
  endtask

  function automatic void transfer_half(bit [15:0] half, real launch, real t);
    halves_received++;
    last_transfer = t;
    if (core_reset_active && core_reset_seen) begin
      if (finishing_halves == 0) fail($sformatf("half 0x%04h sent during rst_core_n after the word in progress", half));
      else finishing_halves--;
    end
    if (!have_upper) begin
      have_upper = 1;
      upper_half = half;
      upper_launch = launch;
      word_times.push_back(t);
    end else begin
      have_upper = 0;
      words_received++;
      parse_word({upper_half, half}, upper_launch, t);
    end
  endfunction

  // rst_core_n reaches the readout through a two-stage synchronizer, so halves may still go out at
  // the first two clk_ro edges; the readout then finishes its word and stops
  function automatic void readout_sees_core_reset();
    core_reset_active = 1;
    core_reset_seen = 0;
    core_reset_grace = ro_edge_after($realtime) + 1;
    finishing_halves = 0;
  endfunction

  function automatic void readout_finishes_word();
    core_reset_seen = 1;
    finishing_halves = have_upper ? 1 : (ro_valid === 1'b1 ? 2 : 0);
    exempt_words = finishing_halves > 0 ? 1 : 0;
    must_header = 1;
    cut_allowed = 1;
  endfunction

  function automatic void readout_sees_ro_reset();
    have_upper = 0;
    held_valid = 0;
    held_ready = 0;
    exempt_words = 0;
    must_header = 1;
    cut_allowed = 1;
  endfunction

  function automatic void parse_word(bit [31:0] word, real launch, real t);
    int kind;
    bit exempt;
    if (!word[0]) kind = 0;
    else if (word[3:1] >= 3'd1 && word[3:1] <= 3'd3 && word[9:4] == 0) kind = 0;
    else if (word[3:0] == 4'b1001) kind = 1;
    else if (word[3:0] == 4'b1011) kind = 2;
    else kind = 3;
    exempt = exempt_words > 0;
    if (exempt) exempt_words--;
    if (must_header && !exempt) begin
      if (kind != 1) fail($sformatf("first word after a reset is 0x%08h, not a header", word));
      must_header = 0;
    end
    case (kind)
      1: begin
        if (parse_state == 1) begin
          if (!cut_allowed) fail($sformatf("header 0x%08h inside the frame of header 0x%08h", word, frame_header));
          cut_frames++;
        end
        parse_state = 1;
        frame_header = word;
        frame_words.delete();
        frame_first_launch = 0;
        cut_allowed = exempt;
      end
      0: begin
        if (parse_state != 1) fail($sformatf("hit word 0x%08h outside a frame", word));
        else begin
          if (frame_words.size() == 0) frame_first_launch = launch;
          frame_words.push_back(word);
        end
      end
      2: begin
        if (parse_state != 1) fail($sformatf("trailer 0x%08h outside a frame", word));
        else check_frame(frame_header, word, t, exempt);
        parse_state = 0;
      end
      default: fail($sformatf("word 0x%08h carries no hit, header or trailer code", word));
    endcase
  endfunction

  // words per microsecond between two upper-half transfers
  function automatic real words_per_us(int first, int last);
    if (last <= first || last >= word_times.size()) return 0.0;
    return (last - first) / ((word_times[last] - word_times[first]) / 1000.0);
  endfunction
