# npe_tile pins, for the floorplan and again once the chains are stitched

# Every signal pin stays where release 1.3 put it, from the pin list of its abstract: the channel
# edge (north, unmirrored) holds vectors, taps, clock, reset, configuration, status and scan, with
# the clock in the middle, and the south edge the context port, facing its SRAM.
source flow/common/frozen_pins.tcl
place_frozen_pins runs/release_1_3/npe_tile.pins
