# a search retires no head word, so the words before its window start stay in the bank until it ends
s/if (at_head \&\& before_reference) begin/if (at_head \&\& before_reference \&\& !searching) begin/
