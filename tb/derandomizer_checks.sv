module derandomizer_checks (
  input logic        clk_core,
  input logic        clk_ro,
  input logic        rst_core_n,
  input logic        rst_ro_n,
  input logic        scan_mode,
  input logic        hold_core,
  input logic        hold_ro,
  input logic        run_core_first,
  input logic        run_ro_first,
  input logic [10:0] write_pointer,
  input logic [10:0] read_pointer
);

  // the pointers have no reset, so each check starts after the first derandomizer reset
  logic        both_run_n;
  bit          core_reset_seen = 1'b0;
  bit          ro_reset_seen = 1'b0;
  bit          core_armed = 1'b0;
  bit          ro_armed = 1'b0;
  logic [2:0]  ro_hold_history = '0;
  logic [2:0]  core_hold_history = '0;
  logic [10:0] last_write_pointer;
  logic [10:0] last_read_pointer;
  int          write_clears = 0;
  int          read_clears = 0;

  assign both_run_n = rst_core_n & rst_ro_n;

  // A pointer that moved other than by one step was cleared at the previous edge. The other side must have held
  // at that edge and at the two before it, the two that its hold needs to pass a two-stage synchronizer.
  always @(posedge clk_core) begin
    if (core_armed && !scan_mode && write_pointer != last_write_pointer
        && write_pointer != last_write_pointer + 11'd1) begin
      write_clears++;
      write_clear: assert (&ro_hold_history)
        else $error("ASSERTION FAILED write_clear: write pointer cleared from %0d, clk_ro hold at the edges %b",
                    last_write_pointer, ro_hold_history);
    end
    ro_hold_history <= {ro_hold_history[1:0], hold_ro};
    last_write_pointer <= write_pointer;
    if (!both_run_n) core_reset_seen <= 1'b1;
    if (core_reset_seen && !hold_core) core_armed <= 1'b1;
  end

  always @(posedge clk_ro) begin
    if (ro_armed && !scan_mode && read_pointer != last_read_pointer
        && read_pointer != last_read_pointer + 11'd1) begin
      read_clears++;
      read_clear: assert (&core_hold_history)
        else $error("ASSERTION FAILED read_clear: read pointer cleared from %0d, clk_core hold at the edges %b",
                    last_read_pointer, core_hold_history);
    end
    core_hold_history <= {core_hold_history[1:0], hold_core};
    last_read_pointer <= read_pointer;
    if (!both_run_n) ro_reset_seen <= 1'b1;
    if (ro_reset_seen && !hold_ro) ro_armed <= 1'b1;
  end

  // releases that one synchronizer took and the other missed
  // Every reset lasts at least 250 ns, so each first stage holds 0 when both_run_n rises, and a rise of it before
  // both_run_n falls again means that its clock sampled the release.
  bit core_took = 1'b0;
  bit ro_took = 1'b0;
  int core_only_releases = 0;
  int ro_only_releases = 0;

  always @(posedge both_run_n) begin
    core_took = 1'b0;
    ro_took = 1'b0;
  end

  always @(posedge run_core_first) if (both_run_n) core_took = 1'b1;

  always @(posedge run_ro_first) if (both_run_n) ro_took = 1'b1;

  always @(negedge both_run_n) begin
    if (core_took && !ro_took) core_only_releases++;
    if (ro_took && !core_took) ro_only_releases++;
  end

  final begin
    $display("ASSERTION write_clear checked %0d times in %m", write_clears);
    $display("ASSERTION read_clear checked %0d times in %m", read_clears);
    $display("COVER one_sided_release clk_core_only %0d clk_ro_only %0d in %m", core_only_releases, ro_only_releases);
  end

endmodule

bind derandomizer derandomizer_checks u_derandomizer_checks (
  .clk_core(clk_core),
  .clk_ro(clk_ro),
  .rst_core_n(rst_core_n),
  .rst_ro_n(rst_ro_n),
  .scan_mode(scan_mode),
  .hold_core(hold_core),
  .hold_ro(hold_ro),
  .run_core_first(u_run_core.first_stage),
  .run_ro_first(u_run_ro.first_stage),
  .write_pointer(write_pointer),
  .read_pointer(read_pointer)
);
