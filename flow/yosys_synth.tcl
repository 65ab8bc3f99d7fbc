# Synthesis of one level to ASAP7 cells
yosys -import
source [file join [file dirname [info script]] common.tcl]

set top $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
if {[info exists ::env(SYNTH_DELAY_TARGET_PS)] && $::env(SYNTH_DELAY_TARGET_PS) ne ""} {
  set period_ps $::env(SYNTH_DELAY_TARGET_PS)
}
file mkdir $build_dir/reports $build_dir/logs

# Sources in the order of the design file
set sources [exec $::env(PYTHON_EXE) -c {
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))
} $::env(DESIGN_JSON)]

# Cell and macro views
set libraries [liberty_files SS]
lappend libraries $sram_lib
if {[info exists ::env(EXTRA_LIBERTY)]} {
  lappend libraries {*}$::env(EXTRA_LIBERTY)
}
foreach lib $libraries {
  read_liberty -lib $lib
}

set blackbox_args {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackbox_args --blackboxed-module $module
  }
}

# Elaborate
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$blackbox_args {*}$sources
hierarchy -check -top $top

# read_slang leaves a stray parameter on black-boxed instances, which
# OpenROAD's Verilog reader rejects
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    setparam -unset lane t:$module
  }
}

# Register arrays are mapped here, one register per element. Left to synth,
# they are widened first (eight banks' response registers into two 144-bit
# words) and their flops take other elements' names.
yosys proc
memory_collect
memory_map

# Generic synthesis, module by module; flops are named after their registers
synth -top $top -noabc
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

set lib_args {}
foreach lib [liberty_files SS] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline [liberty_files SS] *SEQ_${primary_tag}VT_SS*]
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $channel "set_load 3.9"
close $channel

# Flops map to DFFHQN for the later scan swap
proc map_cells {} {
  global seq_lib dont_use_args lib_args constraint_file period_ps
  dfflibmap -liberty $seq_lib {*}$dont_use_args
  opt
  abc -D $period_ps -constr $constraint_file {*}$lib_args {*}$dont_use_args
  opt_clean -purge
}

# Cells by module come from a mapping that keeps the hierarchy. The netlist
# itself is mapped flat, since ABC sees each module's inputs at time zero
# and maps a module by itself as if it had the whole cycle.
design -save generic
map_cells
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$lib_args
design -load generic

# One netlist; gates, flops and clock gates keep their module path in their names
autoname
flatten
opt -full
techmap
opt -fast
opt_clean -purge
map_cells
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
setundef -zero
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

tee -q -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -q -o $build_dir/reports/synth_stat_flat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
