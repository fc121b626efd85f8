yosys -import
source flow/config.tcl

set out_dir $::env(SYNTH_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

read_liberty -lib $slow_lib
read_verilog -lib $sram_verilog
read_slang --top prml --keep-hierarchy -G NUM_TRACKS=$::env(NUM_TRACKS) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top prml

# adders as prefix trees, since ripple chains miss the clock at the slow corner
# modules are mapped one by one and flattened afterwards, so that every cell keeps its
# module's path in its name and placement can hold a unit to its band
synth -top prml -noabc

# register names survive mapping
splitnets
yosys rename -wire t:\$_*FF*_
opt_clean -purge

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# map to the period with area recovery
# the ACS loops close with 5 ns to spare, so a pure delay script only adds cells (47,752 against 31,354)
set abc_constraints $out_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints_file "set_load 5"
close $constraints_file
setundef -zero
abc -liberty $slow_lib {*}$dont_use_args -constr $abc_constraints -D $core_period_ps

splitnets
opt_clean -purge

# public names for mapped cells, then one flat netlist
yosys rename -enumerate -pattern cell% c:*
flatten
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/prml.v
