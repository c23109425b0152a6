# npe_tile placement settings

set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
