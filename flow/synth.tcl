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

# Find the port modules of this level that are mapped alone
set map_alone {}
foreach file [glob {*}$::env(RTL_FILES)] {
  set module [file rootname [file tail $file]]
  if {$module in $::env(SYNTH_MAP_ALONE)} {
    lappend map_alone $module
  }
}

# Read the RTL, keeping the hierarchy only where a module is mapped alone
set slang_args [list --top $design]
if {[llength $map_alone]} {
  lappend slang_args --best-effort-hierarchy
}
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}[lsort [glob {*}$::env(RTL_FILES)]]
hierarchy -check -top $design
foreach block $::env(SYNTH_BLACKBOXES) {
  setattr -mod -set blackbox 1 $block
}

# Elaborate and flatten all but the modules mapped alone
foreach module $map_alone {
  setattr -mod -set keep_hierarchy 1 $module*
}
foreach instance $::env(SYNTH_MAP_WITH_TOP) {
  setattr -mod -unset keep_hierarchy *.$instance
}
synth -flatten -top $design -run :fine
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

# Map logic for its best delay, one module at a time
# ABC gets no delay target. It times every path from zero, so a target lets it slow the paths that start at SRAM
# outputs or input ports, which arrive late in the cycle.
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD)"
close $constraints
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $out/abc.constr

# Flatten the modules mapped alone
setattr -mod -unset keep_hierarchy
flatten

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
