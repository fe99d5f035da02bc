# ==========================================================================
# layout_hooks.tcl : laypnr options that the layout scripts call by proc
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# laypnr's tree builder takes bounds on skew and on register clock slew,
# and leaves inverters out with -no_inverters. Without -max_skew it spends
# skew on timing.
proc build_clock_tree {buffers root max_skew max_slew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -no_inverters \
        -max_skew $max_skew -max_slew $max_slew
}
