# ==============================================================================
# scan_shift_slice_faults.tcl : planted faults in the slice's scan chains
# ==============================================================================
set db [ord::get_db]

# Chain positions from the chain file
set chain_map [dict create]
set channel [open $::env(SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict set chain_map $chain $position [dict get $instances $name]
    }
}
close $channel

proc flop {chain position} {
    global chain_map
    return [dict get $chain_map $chain $position]
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# ------------------------------------------------------------------------------
# Chain 1: positions 100 and 101 change places
# ------------------------------------------------------------------------------
set first  [flop 1 100]
set second [flop 1 101]
set next   [flop 1 102]
set feed   [net_of $first SI]
rewire $next   SI [net_of $first QN]
rewire $first  SI [net_of $second QN]
rewire $second SI $feed

# ------------------------------------------------------------------------------
# Chain 2: position 200 bypassed
# ------------------------------------------------------------------------------
rewire [flop 2 201] SI [net_of [flop 2 200] SI]

# ------------------------------------------------------------------------------
# Chain 3: inverter ahead of position 300
# ------------------------------------------------------------------------------
# A legal link, so the chain must pass with its parity flipped.
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] scan_fault_inverter]
set inverted [odb::dbNet_create $block scan_fault_inverted]
[$inverter findITerm A] connect [net_of [flop 3 300] SI]
[$inverter findITerm Y] connect $inverted
rewire [flop 3 300] SI $inverted

# ------------------------------------------------------------------------------
# Chain 4: clock of position 400 held low
# ------------------------------------------------------------------------------
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
rewire [flop 4 400] CLK $low

# ------------------------------------------------------------------------------
# Chain 5: scan enable of position 50 held low
# ------------------------------------------------------------------------------
rewire [flop 5 50] SE $low

# ------------------------------------------------------------------------------
# Chains 6 and 7: scan inputs exchanged
# ------------------------------------------------------------------------------
set input6 [net_of [flop 6 0] SI]
rewire [flop 6 0] SI [net_of [flop 7 0] SI]
rewire [flop 7 0] SI $input6
