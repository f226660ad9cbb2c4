# Synthesis

yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

# Unpack the slow corner libraries
set libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set packed [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    set plain $out/lib/[file rootname [file tail $packed]].lib
    file mkdir $out/lib
    if {[file extension $packed] eq ".gz"} {
      exec gzip -dc $packed > $plain
    } else {
      file copy -force $packed $plain
    }
    lappend libs $plain
  }
}
set flop_lib [lindex [glob $out/lib/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_*.lib] 0]

# Read cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib -ignore_miss_func $lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# Read the RTL
set slang_args [list --top $design]
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}[lsort [glob {*}$::env(RTL_FILES)]]
hierarchy -check -top $design
foreach block $::env(SYNTH_BLACKBOXES) {
  setattr -mod -set blackbox 1 $block
}

# Elaborate and flatten
synth -flatten -top $design -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to cells with a scan twin
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic for delay at the clock period
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD)"
close $constraints
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $out/abc.constr -D $::env(SYNTH_PERIOD)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Report and write the netlist
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Drop the parameters of partition instances, which keep their defaults and stop the timer's Verilog reader
if {[llength $::env(SYNTH_BLACKBOXES)]} {
  set handle [open $out/synth.v]
  set text [read $handle]
  close $handle
  foreach block $::env(SYNTH_BLACKBOXES) {
    regsub -all "\n  $block #\\(\n(    \\.\[A-Za-z_0-9\]+\\(\[^)\]*\\),?\n)+  \\) " $text "\n  $block " text
  }
  set handle [open $out/synth.v w]
  puts -nonewline $handle $text
  close $handle
}
