# the configuration request rises at the edge that takes the word, so a presetn at that edge can request a word
# taken while the bank was being cleared
s/^            config_request <= config_taken & ~config_acknowledge_sync;$/            config_request <= (config_capture | config_taken) \& ~config_acknowledge_sync;/
