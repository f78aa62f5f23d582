# ==============================================================================
# open.tcl : OpenROAD session set-up shared by every stage
# ==============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# Runs repeat exactly only at a fixed thread count
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

source flow/platform.tcl
source flow/$level.tcl
source flow/checks.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70
suppress_message STA 1140

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs [dict get $level_libs $corner]] {
        read_liberty -corner $corner $lib
    }
}
