# Libraries, design and constraints

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# Read Liberty for each corner
set corner_names [dict create slow SS fast FF typical TT]
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set tag [dict get $corner_names $corner]
  foreach vt $::env(SYNTH_VT) {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind release
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$release
    }
  }
  foreach macro $::env(SYNTH_MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach view $::env(BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}

# Read the previous checkpoint, or the netlist and LEF
if {[info exists checkpoint]} {
  read_db $checkpoint
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(SYNTH_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach view $::env(BLOCK_LEFS) {
    read_lef $view
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design
}

# Read the functional constraints and the wire model
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
if {[info exists checkpoint]} {
  set_routing_layers -signal [join $::env(ROUTING_LAYERS) -] -clock [join $::env(ROUTING_CLOCK_LAYERS) -]
}
set block [ord::get_db_block]

# Keep PAD_SITES sites free on each side of every cell in each legalization of this session
if {$::env(PAD_SITES) > 0} {
  set_placement_padding -global -left $::env(PAD_SITES) -right $::env(PAD_SITES)
}
