# Scheduler synthesis at the slow corner

yosys -import

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scheduler synth: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

set top cwl_scheduler
set output [setting SCHEDULER_OUT]
set flow_home [setting SCHEDULER_FLOW_HOME]
set platform $flow_home/platforms/asap7
set libraries [setting SCHEDULER_LIBS]
set primary_vt [setting SCHEDULER_PRIMARY_VT]

# Library arguments
set lib_args {}
foreach lib $libraries {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [setting SCHEDULER_DONT_USE] {
  lappend dont_use_args -dont_use $cell
}

# Read cells as blackboxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries

# Read the RTL
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  {*}[setting SCHEDULER_FILES] $platform/yoSys/cells_clkgate_$primary_vt.v \
  {*}[setting SCHEDULER_SLANG_ARGS]
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Run generic synthesis
set synth_args [concat [setting SCHEDULER_SYNTH_ARGS] \
  -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name the flops after their registers. Yosys imports its rename as
# renames, beside Tcl's own.
renames -wire
opt -purge

# Map latches and flops
techmap -map $platform/yoSys/cells_latch_$primary_vt.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Map logic with ABC
set constraints [file join $output abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $channel "set_load 3.898"
close $channel
abc -script [setting SCHEDULER_ABC_SCRIPT] {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D [setting SCHEDULER_PERIOD]

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y

# Report and write
tee -o [file join $output synth_stat.txt] stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -nohex -nodec [file join $output scheduler.v]
