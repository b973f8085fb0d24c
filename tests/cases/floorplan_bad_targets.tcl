# Deliberately wrong targets: a denser placement, a fifth chain and one more routing layer.
dict set target utilization {0.60 0.70}
dict set target chains [dict merge [dict get $target chains] {core_clk 4}]
dict set target max_layer M8
