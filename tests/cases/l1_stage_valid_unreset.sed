# the write stage's valid bit keeps taking its input in reset instead of clearing
s/stage_valid <= 1'b0;/stage_valid <= hit_valid;/
