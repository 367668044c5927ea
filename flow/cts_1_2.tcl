# Clock trees of release 1.2: release 1.1's stage (cts.tcl, frozen with it) with stronger
# clock gates, larger leaf clusters and spaced clock wires
#
# On release 1.2's placement the tree builder reached the gates about 20 ps later than on
# release 1.1's, and behind the ICGx2 gates each gated branch took a buffer ahead of its
# leaves, to which the ungated branches were padded. An ICGx5 drives the leaves itself. The
# settings are changed once cts.tcl has read them, at its first command.

rename set_thread_count release_set_thread_count
proc set_thread_count {args} {
  rename set_thread_count {}
  rename release_set_thread_count set_thread_count
  set ::CLOCK_GATE_MASTER ICGx5_ASAP7_75t_SL
  set ::CLOCK_CLUSTER_SIZE 56
  set ::CLOCK_CLUSTER_DIAMETER 110
  set_thread_count {*}$args
}

# Spaced leaf wires
# The leaf nets carry most of the tree's switched capacitance, and at the tracks' own spacing
# much of it is coupling to their neighbours. Every clock net is given twice the spacing
# once the tree stands; the tree builder's own rule on the upper levels is the same.
rename clock_tree_synthesis release_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  release_clock_tree_synthesis {*}$args
  create_ndr -name CLOCK_SPACED -spacing *2
  assign_ndr -ndr CLOCK_SPACED -all_clocks
}

source [file join [file dirname [file normalize [info script]]] cts.tcl]
