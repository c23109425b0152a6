# npe_tile routing settings

# Share of each layer's tracks that global routing leaves for the detailed router.
set route_adjustment 0.25

# Plain fillers only: decap cells carry M1 that could come too close to the routed wires.
set fill_cells {}
foreach vt $vt_flavours { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
