yosys -import

set top $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
set started [clock seconds]

# LIBRARIES
foreach lib [concat $::env(LIB_SS) $::env(LIB_MACROS)] {
    read_liberty -lib $lib
}

# RTL
# A hardened partition stays an instance with the ports of its RTL.
set slang_args [list --top $top --threads $::env(THREADS) --ignore-assertions -DSYNTHESIS]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# The front end hands a generate variable of a black-boxed partition down as a parameter
# of its instances. The partitions have no parameters, so every one is removed.
foreach module $::env(SYNTH_BLACKBOXES) {
    tee -q -o $out_dir/blackbox_cells.txt dump t:$module
    set stream [open $out_dir/blackbox_cells.txt]
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $stream]] {
        lappend names $name
    }
    close $stream
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# The macros, the partitions and the clock gates are kept even where an output is unused.
foreach cell [concat $::env(SYNTH_BLACKBOXES) fakeram_256x128 fakeregfile_64x64 ICGx*] {
    setattr -set keep 1 t:$cell
}

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -run fine:check
opt -purge

# Registers take the name of the net they drive. The front end names a net after its
# highest alias, so a register that drives a port carries the name of the net above.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(LIB_FLOPS) {*}$dont_use

set constraints $out_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $::env(ABC_DRIVER)"
puts $stream "set_load $::env(ABC_LOAD_FF)"
close $stream

set abc_libs {}
foreach lib $::env(LIB_LOGIC) {
    lappend abc_libs -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$abc_libs {*}$dont_use

# CLEAN-UP
setundef -zero
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(BUFFER)
opt_clean -purge
check -assert -mapped

# OUTPUT
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
set stat_libs {}
foreach lib [concat $::env(LIB_SS) $::env(LIB_MACROS)] {
    lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat -top $top {*}$stat_libs

# CELL COUNTS
proc count {selection} {
    set file $::out_dir/select_count.txt
    tee -q -o $file select -count {*}$selection
    set stream [open $file]
    regexp {(\d+) objects} [read $stream] -> number
    close $stream
    return $number
}
set total [count [list $top/t:*_ASAP7_75t_*]]
set buffers [count [list $top/t:BUF*_ASAP7_75t_* $top/t:HB*_ASAP7_75t_* $top/t:TIE*_ASAP7_75t_*]]
set flops [count [list $top/t:DFF*_ASAP7_75t_*]]
set gates [count [list $top/t:ICG*_ASAP7_75t_*]]
set slvt [count [list $top/t:*_ASAP7_75t_SL]]
set macros [count [list $top/t:fakeram_* $top/t:fakeregfile_* $top/t:cbt_way $top/t:cbt_lrn]]
set seconds [expr {[clock seconds] - $started}]
set stream [open $out_dir/synth_cells.txt w]
puts $stream "level $top"
puts $stream "cells $total"
puts $stream "logic_cells [expr {$total - $buffers}]"
puts $stream "flops $flops"
puts $stream "clock_gates $gates"
puts $stream "slvt_cells $slvt"
puts $stream [format "slvt_pct %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts $stream "macros $macros"
puts $stream "seconds $seconds"
close $stream
