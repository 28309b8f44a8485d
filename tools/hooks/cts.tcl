# The tree builder spends skew on timing unless it is bounded. Registers at the tile's ports must
# stay within 30 ps of the mean arrival, and the block's skew limit is 100 ps over both levels.
set cts_options {-max_skew 25}
