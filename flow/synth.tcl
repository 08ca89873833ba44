yosys -import

set libdir $::env(PLATFORM_DIR)/lib
set sramdir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdlib $libdir/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(STAGE_DIR)

# CELL VIEWS
read_liberty -lib $stdlib
read_liberty -lib $libdir/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $sramdir/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
set lanes [list]
if {$::env(LANES) ne ""} {
    set lanes [list -G LANES=$::env(LANES)]
}
read_slang --top $::env(TOP) {*}$lanes {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
# Carry chains are built as parallel-prefix trees of the kind that ADDER_TREE names. Yosys's own choice,
# Brent-Kung, doubles the carry depth, which left the lane accumulators and the NCOs over the period.
set adders [list]
if {$::env(ADDER_TREE) ne ""} {
    set adders [list -extra-map +/choices/$::env(ADDER_TREE).v]
}
synth -top $::env(TOP) -flatten -run :fine
synth -top $::env(TOP) -flatten {*}$adders -run fine:check
opt -purge

# Name every register after the signal it drives, so the netlist keeps the RTL's register names.
splitnets
yosys rename -wire t:*DFF* t:*dff*

# MAPPING
set dont_use [list]
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdlib {*}$dont_use
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/$::env(ABC_SCRIPT).script -liberty $stdlib {*}$dont_use \
    -constr $out/abc.constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
set logic [tee -q -s result.string select -count t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set buffers [tee -q -s result.string select -count t:sg13g2_buf_*]
set report [open $out/cell_count.rpt w]
puts $report "lanes $::env(LANES)"
puts $report "logic_cells [lindex $logic 0]"
puts $report "buffers [lindex $buffers 0]"
close $report
tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat -liberty $stdlib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
