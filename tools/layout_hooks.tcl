# clock tree options
# The tree builder spends skew on data paths unless a limit bounds it. The port registers must stay near the
# mean arrival, so the tree is built plain within the skew limit of the settings.
set tree_options [list -max_skew $cts_max_skew -useful_skew 0]
