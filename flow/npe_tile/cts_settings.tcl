# npe_tile clock tree and repair settings (ps)

# Clock wires are estimated on the layers that the trunks take, not at the platform's 51 ohm/um.
set clock_wire_layers {M6 M5}

# The tree's buffers and gates are SLVT, and its leaves aim at a slew of 40 ps at SS (36 ps by
# default), which lets each leaf drive more registers. On the placed tile the registers' mean
# latency at SS came to 231 ps with SLVT alone and to 203 ps with both, against 240 ps in LVT
# (run 11). The tree builder answers small changes of the aim with a level more or less, so the
# aim was read at 40 to 47 ps (203 to 224 ps).
set clock_root_buffer BUFx24_ASAP7_75t_SL
# Four buffer sizes let the builder size each level to its load: at the same mean latency the
# registers' spread fell from 16.2 to 11.0 ps at the clock tree stage and from 18.7 to 10.9 ps
# in flat timing of the routed tile (run 23), with 343 buffers against 470.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_slew 40
set clock_max_skew 15

set port_buffer BUFx4_ASAP7_75t_R

set setup_margin 10
# Flat timing of both levels reads hold inside a block a few ps worse than the tile alone.
set hold_margin 15
# Hold repair took 3,064 buffers on the routed tile of run 06 and 3,097 at the clock tree of the
# tile with its reset register, most of them on scan shift paths; the cap counts buffers
# against all cells, and the hold-buffer share of cell area stays a limit of its own (8%).
set hold_buffer_percent 10
