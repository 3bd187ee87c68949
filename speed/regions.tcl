# Unit regions of release 1.4, in um on the core of releases 1.0 to 1.2
#
# Each region holds its units' cells as release 1.4 placed them after the
# tree's repair (first layout, run r26, with the spare cells of its
# groups) at the fill that release 1.2 placed its own at: 64.7% in the
# slices, 61.7% in the tone path. The fullest slice sets the slice column's
# west edge, and the tone path takes the rest of its width and grows south
# for the area it still needs. The strip, which the delay column's width
# sets, and the north region keep 1.2's shapes against the new edges, but
# for the north column's foot: it reaches down to y 90.00, since the
# history recorder's cells gather at the history memory's corner and
# 11.4% of them fell below the column in run r29. The delay column ends
# at x 18.63 and its halo at 20.63, the history memory's halo spans x
# 26.28 to 47.00 above y 93.78, and the core ends at x 97.632 and y
# 136.35.

set region_boxes {
  strip   {{1.08 1.08 8.27 136.35}}
  tone    {{20.632 10.61 64.88 90.00} {20.632 90.00 47.00 93.70}}
  slice_0 {{64.88 1.08 97.632 32.40}}
  slice_1 {{64.88 32.40 97.632 63.70}}
  slice_2 {{64.88 63.70 97.632 95.00}}
  slice_3 {{64.88 95.00 97.632 126.30}}
  north   {{47.00 126.30 97.632 136.35} {47.00 90.00 64.88 126.30}}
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
