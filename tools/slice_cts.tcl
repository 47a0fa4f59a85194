# Tree options for the slice clock on laypnr. Its tree builder trades skew for
# slack unless -max_skew bounds it, so the slice's share of the skew budget is
# given here, with the LVT buffers of CTS_BUF_LIST.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -max_skew $::env(SLICE_CLOCK_SKEW) -buf_list $::env(CTS_BUF_LIST)]
