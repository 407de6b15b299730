# the first stage of u_run_core keeps a release that it took while the clk_ro side holds, so a clk_core side
# that took a short release alone stays out of its hold through the rst_ro_n that follows
/u_run_core (/,/);/s/\.d(both_run_n)/.d(both_run_n | u_run_core.first_stage \& rst_core_n \& hold_ro)/
