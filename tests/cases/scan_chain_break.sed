# the scan input of one readout flop is tied low, which cuts chain 6 in two
/ \\u_readout\.lower_half\[4\]\$/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
