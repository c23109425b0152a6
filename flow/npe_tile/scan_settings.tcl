# npe_tile scan chains

# Chains by clock, each a count of the free scan ports in index order, or all that are left.
set scan_domains {clk all}
