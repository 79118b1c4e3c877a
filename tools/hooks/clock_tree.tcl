# CLOCK TREE
# The tree's limits are a dictionary of skew, slew and sink_slew (ps) and clone_gates (0 or 1), which
# become the tree builder's own options after the common ones.
proc bounded_clock_tree {options limits} {
    set bounds {}
    dict for {limit value} $limits {
        switch $limit {
            clone_gates { if {$value} { lappend bounds -clone_clock_gates } }
            skew        { lappend bounds -max_skew $value }
            slew        { lappend bounds -max_slew $value }
            sink_slew   { lappend bounds -max_sink_slew $value }
            default     { error "bounded_clock_tree: no limit named $limit" }
        }
    }
    clock_tree_synthesis {*}$options {*}$bounds
}
