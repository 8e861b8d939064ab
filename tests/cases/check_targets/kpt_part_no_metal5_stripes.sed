# the partition's Metal5 stripes over the logic moved down to Metal4
s/\(ROUTED\|NEW\) Metal5 1000 + SHAPE STRIPE/\1 Metal4 1000 + SHAPE STRIPE/
