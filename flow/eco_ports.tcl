# Late change: port path slack and clock trees

# Print the worst setup slack of each group of port paths at the slow corner, and keep it in metrics
proc report_port_slacks {stage} {
  global metrics
  foreach {key direction prefix} {
    tf_axi_in input tf_axi_ tf_axi_out output tf_axi_ m_axi_in input m_axi_ m_axi_out output m_axi_
  } {
    set ports [get_ports -filter "direction == $direction" $prefix*]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -scenes slow -path_delay max -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ports -scenes slow -path_delay max -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      error "$stage: no timed path on the $direction ports $prefix"
    }
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    dict set metrics slack_$key $slack
    puts "$stage: $prefix ${direction}s worst setup slack $slack ps at SS,\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}

# Write the five worst paths of each port group at the slow corner
proc write_port_paths {out} {
  report_checks -from [get_ports tf_axi_*] -scenes slow -path_delay max -group_path_count 5 -fields {slew cap} \
    -format full_clock_expanded -digits 1 > $out/tf_axi_paths.txt
  report_checks -to [get_ports tf_axi_*] -scenes slow -path_delay max -group_path_count 5 -fields {slew cap} \
    -format full_clock_expanded -digits 1 >> $out/tf_axi_paths.txt
  report_checks -from [get_ports m_axi_*] -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $out/m_axi_paths.txt
  report_checks -to [get_ports m_axi_*] -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -digits 1 >> $out/m_axi_paths.txt
}

# Collect the cells of the clock trees, from each clock port through buffers, inverters and clock gates to the sinks
proc clock_cells {block} {
  set cells [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]]} continue
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Find the nets of the clock trees, from each clock port through buffers, inverters and clock gates
proc clock_net_names {block} {
  set names [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $names]
}
