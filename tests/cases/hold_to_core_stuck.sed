# the first stage of u_hold_to_core is held at 1 in that instance alone, so the clk_core side clears its pointer
# without waiting for the readout side's hold
/u_hold_to_core (/,/);/s/\.d(hold_ro)/.d(1'b1)/
