module matcher_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        current_valid,
  input logic        ending,
  input logic        aged,
  input logic        data_valid,
  input logic [9:0]  data_addr,
  input logic [9:0]  cursor,
  input logic        room,
  input logic [31:0] data_word,
  input logic [11:0] current_end,
  input logic        push_end
);

  localparam int DISORDER_CYCLES = 96;

  // word decided by an open search with room for its result
  logic        deciding;
  logic [11:0] leading;
  logic [11:0] past_end;
  logic        beyond;
  string       outcome;
  int          checked = 0;

  assign deciding = current_valid & ~ending & ~aged & data_valid & (data_addr == cursor) & room;
  assign leading = data_word[26:15];
  assign past_end = leading - current_end;
  assign beyond = $signed(past_end) > DISORDER_CYCLES;

  // stop word
  always @(posedge clk) begin
    if (rst_n && deciding) begin
      checked++;
      outcome = push_end ? "ended on" : "went past";
      stop_word: assert (push_end == beyond)
        else $error("ASSERTION FAILED stop_word: search with window end %0d %s a word at %0d, %0d cycles past it",
                    current_end, outcome, leading, $signed(past_end));
    end
  end

  final $display("ASSERTION stop_word checked %0d times in %m", checked);

endmodule

bind matcher matcher_checks u_matcher_checks (
  .clk(clk),
  .rst_n(rst_n),
  .current_valid(current_valid),
  .ending(ending),
  .aged(aged),
  .data_valid(data_valid),
  .data_addr(data_addr),
  .cursor(cursor),
  .room(room),
  .data_word(data_word),
  .current_end(current_end),
  .push_end(push_end)
);
