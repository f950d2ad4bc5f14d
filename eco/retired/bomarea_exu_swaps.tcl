# BASE TOP: LAST REPAIR
# The clean make signoff at 264489a (clean-1227b) rebuilt the base's top,
# and its sign-off failed on one slew alone: the input rd_mask[9], whose
# net runs 98 um from its driver _22138_ (INVx8, L) in the south strip to
# the split buffer that the second ECO round put beside the partition pins
# (eco_split_10_eco_10), came to 320.6 ps at SS against 320 ps in both
# modes. The second round's splits are its last change and are not
# repaired again. The driver goes from L to SL, the same footprint, so no
# wire changes: the flow then reads 315.3 ps there on the same extraction
# (320.6 ps before, as sign-off), and the hold through it goes from 59.1
# to 58.7 ps. It was flow/bomarea_exu/swaps.tcl at 1587056 and runs there
# on that layout only.
set swaps {
  _22138_         INVx8_ASAP7_75t_SL
}
