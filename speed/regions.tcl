# Unit regions of release 1.2, in um on the core of release 1.1
#
# Each region holds its units' cells as placed in release 1.1 (the unit
# map) at about 63% local density; the strip, whose width the delay column
# sets, is sparser. The delay column ends at x 18.63 and its halo at 20.63,
# the history memory's halo spans x 26.28 to 47.00 above y 93.78, and the
# core ends at x 97.632 and y 136.35. The north region reaches down beside
# the history memory to the tone path's top, since the history recorder
# and the status readback take the PLL's state in every step.

set region_boxes {
  strip   {{1.08 1.08 8.27 136.35}}
  tone    {{20.632 15.00 66.30 93.70}}
  slice_0 {{66.30 1.08 97.632 32.40}}
  slice_1 {{66.30 32.40 97.632 63.70}}
  slice_2 {{66.30 63.70 97.632 95.00}}
  slice_3 {{66.30 95.00 97.632 126.30}}
  north   {{47.00 126.30 97.632 136.35} {47.00 93.70 66.30 126.30}}
}

# Units in each region
set region_units {
  strip   {input delay_0 delay_1 delay_2 delay_3}
  tone    {tone_sum tone_filter pll interp}
  slice_0 {slice_0}
  slice_1 {slice_1}
  slice_2 {slice_2}
  slice_3 {slice_3}
  north   {history ring control}
}

# Share of a unit's cells that must lie in its region
set region_share 0.90
