# ==============================================================================
# top_pdn.tcl : top power grid over the spine and slices
# ==============================================================================
source flow/open.tcl
read_db $build/2_2_scan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails in the spine and channels rise straight to the M7 straps. M8 and M9
# form a mesh over the whole die.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M7 M8 M9} {
    set width [set strap_width_[string tolower $layer]]
    set pitch [set strap_pitch_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset [set strap_offset_[string tolower $layer]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default cut arrays break the via spacing rules from M6 up.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# The slice grid replaces the core's M7 over each slice. Its straps join
# every M6 supply pin that they cross, and the M8 straps above.
set slice_width [expr {[[$db findMaster cauca_slice] getWidth] / double($dbu)}]
set pair_left   [expr {$slice_width / 2 - $strap_width_m7 - $slice_strap_spacing_m7 / 2}]
define_pdn_grid -name slice -macro -cells cauca_slice -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -width $strap_width_m7 -spacing $slice_strap_spacing_m7 \
    -pitch $slice_strap_pitch_m7 -offset [expr {fmod($pair_left, $slice_strap_pitch_m7)}]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

check_supplies

# Every slice supply pin must carry M6 to M7 vias.
foreach net {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            if {[$box getTechVia] eq "NULL" && [$box getBlockVia] eq "NULL"} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M6"} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cauca_slice"} continue
        set joined 0
        set pins   0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne $net} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer pin_box
                incr pins
                foreach via $vias {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < [$pin_box xMax] && [$pin_box xMin] < $x1 && $y0 < [$pin_box yMax] && [$pin_box yMin] < $y1} {
                        incr joined
                        break
                    }
                }
            }
        }
        if {$joined != $pins} {
            error "[$inst getName]: $joined of $pins $net pin shapes joined to M7"
        }
        puts "Supply: [$inst getName] $net, $pins of $pins pin shapes joined to M7"
    }
}

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------
# Each slice draws its sign-off power, and the analysis feeds every M9 pin
# over its length, as sign-off does. The spine's own cells have no activity
# yet and are left out.
source $platform_dir/setRC.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cauca_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power_mw / 1000.0}]
    }
}
set report $build/reports/pdn_drop.txt
file delete $report
foreach net {VDD VSS} volts [list $supply_voltage 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    tee -append -file $report [list analyze_power_grid -net $net -voltage_file $build/reports/pdn_drop_$net.csv]
}
set text [read [set channel [open $report]]]
close $channel
set drops [regexp -all -inline {Percentage drop\s*:\s*([0-9.]+)} $text]
if {[llength $drops] != 4} {
    error "$report: no drop figure for each supply net"
}
foreach {match percent} $drops net {VDD VSS} {
    puts "Supply: $net static drop $percent% at $slice_power_mw mW a slice"
}

write_db $build/2_3_pdn.odb
