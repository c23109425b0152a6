# npe_tile routing settings

# Share of each layer's tracks that global routing leaves for the detailed router.
set route_adjustment 0.25

# Plain fillers only: decap cells carry M1 that could come too close to the routed wires.
set fill_cells {}
foreach vt $vt_flavours { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# hold on the routed layout
# One scan hop met hold by 15 ps on the global routes and by 0.2 ps once routed and extracted
# (sign-off +1.3 ps, run 17); ends under this margin are mended after detailed routing.
set routed_hold_margin 8
