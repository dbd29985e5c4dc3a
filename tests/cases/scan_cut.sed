# Cuts chain 3 of the partition at its first flop, whose scan input is tied low.
s/\.SCD(scan_in_delayed_3)/.SCD(1'b0)/
