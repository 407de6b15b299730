# the search stops at the window end plus D, one cycle early
s/stop_base <= source_wait_base + 12'd1;/stop_base <= source_wait_base + 12'd0;/
