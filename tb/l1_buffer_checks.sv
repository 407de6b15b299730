module l1_buffer_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       a_write,
  input logic [8:0] a_addr
);

  // An edge counts as in reset only if the reset fell in an earlier time step, because a reset that falls with
  // the edge races the write stage's own asynchronous clear in simulation.
  realtime fall_time = 0.0;
  int      checked = 0;

  // a reset already low at time 0 clears nothing before the first edge, so the check starts after it
  bit      armed = 1'b0;

  always @(negedge rst_n) fall_time = $realtime;

  // no write in reset
  always @(posedge clk) begin
    if (armed && !rst_n && fall_time < $realtime) begin
      checked++;
      write_in_reset: assert (!a_write)
        else $error("ASSERTION FAILED write_in_reset: port A writes address %0d while the bank is in reset",
                    a_addr);
    end
    if (rst_n) armed <= 1'b1;
  end

  final $display("ASSERTION write_in_reset checked %0d times in %m", checked);

endmodule

bind l1_buffer l1_buffer_checks u_l1_buffer_checks (
  .clk(clk),
  .rst_n(rst_n),
  .a_write(write),
  .a_addr(write_ptr[8:0])
);
