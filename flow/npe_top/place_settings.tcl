# npe_top placement settings

set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
