# Synthesis
yosys -import
source flow/mannar_rvd/setup.tcl

set rtl_files [split [exec python3 -c {import json; print("\n".join(json.load(open("design.json"))["files"]))}] "\n"]
set ss_libs {}
foreach tag $vt_tags {
  foreach group $lib_groups {
    lappend ss_libs $lib_dir/asap7sc7p5t_[string map [list {{VT}} [dict get $vt_names $tag] {{C}} SS] $group].lib
  }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Read kit cells and macros as black boxes
foreach lib $ss_libs {
  read_liberty -lib -overwrite $lib
}
set blackboxes {}
foreach macro $macro_masters {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
  lappend blackboxes --blackboxed-module $macro
}

# Elaborate
read_slang --top $design --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Map coarse logic flat
synth -flatten -top $design -booth -noabc -run :fine
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Name flops after their registers
yosys rename -wire {t:$_*DFF*}

# Map flops onto DFFHQNx1 in LVT
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay over the three flavours
setundef -zero
set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Write netlist and counts
set liberty_stat {}
foreach lib [concat $ss_libs [lmap macro $macro_masters {string cat $platform_dir/lib/NLDM/$macro.lib}]] {
  lappend liberty_stat -liberty $lib
}
file mkdir $build_dir/reports
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_stat
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
