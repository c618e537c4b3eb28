# Row block synthesis
yosys -import
source flow/noc_row/config.tcl
set out_dir $build/synth
file mkdir $out_dir

# Read the slow cells and the router's SRAM as black boxes
foreach file $liberty(slow) {
  read_liberty -lib $file
}
read_liberty -lib $macro_liberty

# Read the router as a black box of its own ports
# It is elaborated alone and emptied, so that its instances carry no parameters into the netlist.
set router_files [concat [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/router/*.sv]]]
read_slang --top router {*}$router_files
blackbox router
hierarchy -top router

# Read the row logic
set top_files [concat [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/top/*.sv]]]
read_slang --top noc_row {*}$top_files
hierarchy -check -top noc_row

# Keep the flops of registers marked keep
# The reset spine pads each router's path with stages that repeat the trunk's function, which would otherwise be merged.
opt_clean
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} w:* %d

# Run generic synthesis on the flat row logic
synth -top noc_row -flatten -noabc
opt_clean -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set flop_liberty [lsearch -inline -glob $liberty(slow) *_SEQ_*]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Map logic for delay at the functional period (ps)
set liberty_args {}
foreach file $liberty(slow) {
  lappend liberty_args -liberty $file
}
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $port_driver"
puts $channel "set_load 3.9"
close $channel
abc -D 1000 -constr $constraints {*}$liberty_args {*}$dont_use_args

# Tie constants and clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_driver A Y
opt_clean -purge
check -assert -mapped

# Report the cells of the row logic (the routers count as eight black boxes)
tee -o $report_dir/synth_cells.rpt stat -top noc_row {*}$liberty_args

write_verilog -noexpr -noattr -nohex -nodec $out_dir/noc_row.v
puts "synth: wrote $out_dir/noc_row.v"
