# npe_top pins, for the floorplan and again once the chains are stitched

# Every signal pin stays where release 1.3 put it, from the pin list of its abstract: the
# detector's pins on the west edge, ring, resets and scan on the south edge, and the clock at the
# south-east corner, where the trunk starts along the central channel.
source flow/common/frozen_pins.tcl
place_frozen_pins runs/release_1_3/npe_top.pins
