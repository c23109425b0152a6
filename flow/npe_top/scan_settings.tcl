# npe_top scan chains

# Chains by clock, on the scan ports that the tiles leave free, in index order: a count, or all
# that are left.
set scan_domains {clk 3 ring_clk all}
