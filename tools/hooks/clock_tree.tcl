# Tree builder call of the layout tool
# Its own -max_skew bounds the skew that the builder would otherwise spend on
# timing, and -no_timing builds for balance alone. Timing is repaired after
# the tree.
proc build_clock_tree {buffers cluster_size max_skew} {
    clock_tree_synthesis -buf_list $buffers -sink_clustering_size $cluster_size \
        -max_skew $max_skew -no_timing
}
