# Ties off the reset of every flop, so the control outputs stay unknown after reset
s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
