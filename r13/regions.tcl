# Unit regions of release 1.3, in um on its core (x 1.08 to 90.72, y 1.08
# to 126.36)
#
# The boxes follow the memories' keep-outs as placed. They tile the ground
# but for eight rows along the south edge under the tone path, which the
# placer needs for the cells of no unit. With release 1.2's placed cells by
# unit they stand at these densities: strip 339 um2 in 860 (39%), the foot
# under the delay column being ground that only the strip can use; tone
# path 2,218 in 3,121 (71%); each slice 634 to 650 in 912 (70 to 71%);
# north 591 in 975 (61%).

set region_boxes {
  strip   {{1.08 25.00 5.58 126.36} {1.08 1.08 17.97 25.00}}
  tone    {{30.33 3.24 61.60 35.24} {17.94 35.24 61.60 83.80}}
  slice_0 {{61.60 1.08 90.72 32.40}}
  slice_1 {{61.60 32.40 90.72 63.72}}
  slice_2 {{61.60 63.72 90.72 95.04}}
  slice_3 {{61.60 95.04 90.72 126.36}}
  north   {{38.70 83.80 61.60 126.36}}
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
