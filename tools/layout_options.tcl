# laypnr's own options, by the OpenROAD command that takes them

# Its tree builder spends up to a tenth of the period on skew for timing
# unless this bounds it
dict set layout_options clock_tree_synthesis {-max_skew 20}
