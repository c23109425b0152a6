# npe_tile clock tree and repair settings (ps)

# Clock wires are estimated on the layers that the trunks take, not at the platform's 51 ohm/um.
set clock_wire_layers {M6 M5}

set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 15

set port_buffer BUFx4_ASAP7_75t_R

set setup_margin 10
# Flat timing of both levels reads hold inside a block a few ps worse than the tile alone.
set hold_margin 15
set hold_buffer_percent 8
