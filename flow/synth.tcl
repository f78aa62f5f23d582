# ==============================================================================
# synth.tcl : Yosys synthesis to ASAP7 LVT cells
# ==============================================================================
yosys -import

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
source flow/platform.tcl
source flow/$level.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# ABC crashes on the several Liberty files of one corner, so the slow-corner
# LVT logic views are merged into one file in the build folder first.
file mkdir $build/lib $build/reports
set seq_lib     [lsearch -inline [corner_libs ss] *_SEQ_LVT_*]
set logic_lib   $build/lib/asap7_logic_LVT_SS.lib
set merged      [open $logic_lib w]
set header      1
foreach packed [lsearch -all -inline [corner_libs ss] *_LVT_*] {
    if {$packed eq $seq_lib} continue
    set text [string trimright [exec gzip -dcf $packed]]
    regexp -indices {\n\s*cell\s*\(} $text first_cell
    set start [expr {$header ? 0 : [lindex $first_cell 0]}]
    puts $merged [string range $text $start end-1]
    set header 0
}
puts $merged "\}"
close $merged
set synth_libs [list $logic_lib $seq_lib]

foreach lib $synth_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $macro_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
set slang_args [list --top $synth_top -D SYNTHESIS --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $synth_top

# Registers kept one per bit
# wreduce folds the bits of a register that share one input, and opt_merge
# then merges equal flops, so these are split early and kept.
if {[info exists synth_separate_registers]} {
    foreach register $synth_separate_registers {
        simplemap w:$register %ci1 t:\$dff %i
        setattr -set keep 1 w:$register %ci1 t:\$_DFF_P_ %i
    }
}

# A black box keeps the local parameters of its RTL body on each instance,
# which netlist readers refuse.
foreach module $synth_blackboxes {
    blackbox $module
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\w+)} $dump] {
        setparam -unset $name t:$module
    }
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# State registers keep their RTL encoding and names, without FSM recoding.
set synth_args [list -top $synth_top -flatten -noabc -nofsm]

# A register that a memory's read address or data passes through stays a
# flop of its own, where the settings ask for it. Merged into the read port,
# it loses its RTL name and its partner in the sign-off comparison.
if {[info exists synth_keep_read_registers] && $synth_keep_read_registers} {
    lappend synth_args -nordff
}
synth {*}$synth_args
opt -purge

# Register names
# Flops are named after the bit they drive, so that equivalence and the scan
# chain map find every register under its RTL name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 3.9"
close $constraints

# The stock ORFS delay script, used where it lies, gave the slice 250 ps more
# slack at synthesis than ABC's default mapping, for 7% more cell area.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps \
    -constr $build/abc.constr -liberty $logic_lib {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf $port_buffer A Y
check -assert -mapped

# Only the top module is written, so a hardened block stays a reference to
# its own views.
select $synth_top
write_verilog -noattr -noexpr -nohex -nodec -selected $build/1_synth.v
select -clear

# ------------------------------------------------------------------------------
# Cell report
# ------------------------------------------------------------------------------
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args

set by_type [dict create]
set by_vt   [dict create]
set total   0
set report  [open $build/reports/synth_stat.txt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} continue
    if {[regexp {^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$} $cell -> type vt]} {
        dict incr by_type $type $count
        dict incr by_vt $vt $count
    } elseif {[string match fakeram* $cell]} {
        dict incr by_type $cell $count
        dict incr by_vt macro $count
    } else {
        continue
    }
    incr total $count
}
close $report

set summary [open $build/reports/synth_cells.txt w]
puts $summary [format "%-24s %8s" "Cell" "Count"]
foreach type [lsort [dict keys $by_type]] {
    puts $summary [format "%-24s %8d" $type [dict get $by_type $type]]
}
puts $summary ""
puts $summary [format "%-24s %8s %7s" "Threshold" "Count" "Share"]
dict for {vt count} $by_vt {
    puts $summary [format "%-24s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "%-24s %8d" "total" $total]
close $summary
puts [exec cat $build/reports/synth_cells.txt]
