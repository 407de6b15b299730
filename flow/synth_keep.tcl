# coarse counters
# the four copies are equal, so they are kept as modules until mapping to stop synthesis from merging them
setattr -mod -set keep_hierarchy 1 coarse_counter*
