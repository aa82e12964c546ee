yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/design.tcl
file mkdir $build/reports

# libraries
# ABC reads no compressed Liberty, so the slow LVT views are unpacked into the
# build folder.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build/lib
set liberty_files {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  set found [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  if {[llength $found] != 1} {
    error "expected one $group LVT SS library, found: $found"
  }
  set source [lindex $found 0]
  set target $build/lib/[file tail [regsub {\.gz$} $source {}]]
  if {[file extension $source] eq ".gz"} {
    exec gzip -dc $source > $target
  } else {
    file copy -force $source $target
  }
  lappend liberty_files $target
}

foreach lib $liberty_files {
  read_liberty -lib $lib
}

# Flops are mapped by flop_map.v alone, and no other sequential cell may
# come out of mapping. Fractional drives are left out as the platform does.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  TAPCELL* FILLER* DECAP* TIEHI* TIELO*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}

# elaboration
# Every Yosys read defines SYNTHESIS, the simulations' conversions as well, so
# the kit cells that the RTL instantiates for this flow alone (the isolation
# clamps) are selected by ASAP7_CELLS.
set sources $rtl_files
lappend sources flow/common/clock_gate_asap7.sv
read_slang -D SYNTHESIS -D ASAP7_CELLS --keep-hierarchy --ignore-assertions --top $design {*}$sources
hierarchy -check -top $design

# register arrays as written
# The reader makes memories of unpacked register arrays, and synth would merge
# their constant-address ports and widen them, so that the window's head, tail
# and count came out as two rows of four elements each. Mapped here, every
# element keeps its own flops and names, as the equivalence checks pair them.
memory_collect
memory_map

# hierarchy kept through mapping
# The reader names each module after its instance path, so the units are
# found by their instance names.
foreach instance $keep_instances {
  set module "*\$$design.$instance"
  select -assert-mod-count 1 $module
  setattr -mod -set keep_hierarchy 1 $module
}
flatten
synth -top $design -noabc

# flop names
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops and logic
dfflegalize -cell {$_DFF_P_} 01
techmap -map flow/common/flop_map.v
techmap
opt -purge

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints

# Yosys fills in {D} only in its own scripts, so the target goes in here.
if {![info exists abc_delay_target]} {
  set abc_delay_target $clock_period
}
set template [open flow/common/abc_delay.script]
set script [open $build/abc.script w]
puts -nonewline $script [string map [list {{D}} $abc_delay_target] [read $template]]
close $script
close $template
abc -D $abc_delay_target -script $build/abc.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr

opt_clean -purge
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Private names would come out of flatten as $flatten prefixes, so they are
# made public first and every cell then starts with its instance name.
yosys rename -enumerate -pattern n%
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
