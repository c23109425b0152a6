# npe_top routing settings

# Signals route up to M7, which alone crosses the tiles; their abstracts block M1 to M6.
set signal_layers M2-M7
set clock_layers M5-M7

# ports
set port_buffer BUFx2_ASAP7_75t_R
set scan_delay_buffer BUFx2_ASAP7_75t_R
set scan_delay_stages 5

# repair on global routes
# Hold repair mends the ends that miss, under a cap: with a margin it padded thousands of scan
# hops that met hold by a few ps. Ends within the margins below then get one buffer each.
# Sign-off read 76 scan-enable pins at up to 0.362 ns at SS against the limit of 0.32 ns, where
# the flow's own extraction had them under it (run 10, first layout); repair aims 20% under.
set slew_margin 20
set setup_margin 5
set hold_buffer_percent 2
set hold_margin 3
set sram_hold_margin 20
set hold_buffer BUFx2_ASAP7_75t_R
# hold on the routed layout, after the clock balance: one scan hop read -0.1 ps at FF in
# sign-off (run 18), and with a margin of 5 ps the feeder's pair register read +3.3 ps (run 22),
# since the layout tool's extraction leaves out the cuts' resistance that sign-off counts
set routed_hold_margin 10

# fill
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
