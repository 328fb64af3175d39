# Clock tree options of laypnr

# CTS_ARGS replaces the flow's own tree options, so repeat them here.
# laypnr's tree builder spends skew on slack unless a limit bounds it, so
# give it the level's skew limit. A level may also name the cells of its
# tree, and let the tree wait a little for late inputs, which delays the
# registers that they reach.
set ::env(CTS_ARGS) [list \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_SKEW_LIMIT)]
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
    lappend ::env(CTS_ARGS) -buf_list $::env(CTS_BUF_LIST)
}
if {[info exists ::env(CTS_INPUT_WAIT)] && $::env(CTS_INPUT_WAIT) ne ""} {
    lappend ::env(CTS_ARGS) -latency_for_inputs $::env(CTS_INPUT_WAIT)
}
puts "cts_pre: clock_tree_synthesis $::env(CTS_ARGS)"
