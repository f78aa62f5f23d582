# ==============================================================================
# scan_shift_top_faults.tcl : planted fault in the top's scan joins
# ==============================================================================

# First flops of the slice chains
set first_flops [dict create]
set channel [open $::env(SCAN_SLICE_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) 0 (\S+)$} $line -> chain name]} {
        dict set first_flops $chain [dict get $instances u_slice0/$name]
    }
}
close $channel

# ------------------------------------------------------------------------------
# u_slice0: scan inputs of chains 0 and 1 exchanged
# ------------------------------------------------------------------------------
set chain0 [[dict get $first_flops 0] findITerm SI]
set chain1 [[dict get $first_flops 1] findITerm SI]
set input0 [$chain0 getNet]
set input1 [$chain1 getNet]
$chain0 disconnect
$chain1 disconnect
$chain0 connect $input1
$chain1 connect $input0
