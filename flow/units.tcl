set unit_names {input checksum scatter bank drain control clock other}

# Gives every standard cell of the loaded block its unit, as a dict from instance name to unit.
# Registers, clock gates and tie cells are known by name. The clock tree is traced back from
# the clock pins. Every other cell takes the unit that most of its drivers and loads have,
# nearest registers first. Macros vote as bank cells but are left out of the dict.
proc unit_map {} {
  set block [ord::get_db_block]

  # CLOCK TREE
  # Clock nets are followed back through repeaters and clock gates up to the ports.
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists clock_pins($master)]} {
      set clock_pins($master) {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { lappend clock_pins($master) [$mterm getName] }
      }
    }
    foreach pin $clock_pins($master) {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { lappend queue $net }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists clock_net($net)]} continue
    set clock_net($net) 1
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue

    set driver [$output getInst]
    set inputs {}
    set gate_input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
      if {[$iterm isClocked]} { set gate_input $iterm }
    }
    if {$gate_input ne ""} {
      set next [$gate_input getNet]
    } elseif {[llength $inputs] == 1 && ![[$driver getMaster] isSequential]} {
      set next [[lindex $inputs 0] getNet]
    } else {
      continue
    }
    set unit($driver) clock
    if {$next ne "NULL"} { lappend queue $next }
  }

  # CELLS BY NAME
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macro($inst) 1 }
    if {[info exists unit($inst)]} continue

    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller] || [$master isEndCap]} {
      set unit($inst) other
      continue
    }
    switch -glob -- [$inst getName] {
      u_input* - u_multiply* { set unit($inst) input }
      u_checksum*            { set unit($inst) checksum }
      u_scatter*             { set unit($inst) scatter }
      u_tile.g_bank*         { set unit($inst) bank }
      u_tile.u_drain* - u_tile.g_slot* { set unit($inst) drain }
      u_csr* - u_pass_control* - u_core_reset* - u_axi_reset* { set unit($inst) control }
      default continue
    }
    lappend frontier $inst
  }

  # DRIVERS AND LOADS
  foreach net [$block getNets] {
    if {[info exists clock_net($net)] || [$net getSigType] in {POWER GROUND}} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      lappend near($load) $driver
      lappend near($driver) $load
    }
  }

  # SPREAD BY LEVELS
  # A cell joins the unit with the most votes from its neighbours of the level before.
  # Ties go to the unit that comes first in unit_names.
  while {[llength $frontier]} {
    array unset votes
    foreach inst $frontier {
      if {![info exists near($inst)]} continue
      set vote $unit($inst)
      foreach other $near($inst) {
        if {![info exists unit($other)]} { dict incr votes($other) $vote }
      }
    }
    set frontier {}
    foreach inst [array names votes] {
      set best ""
      set most 0
      foreach name $::unit_names {
        if {[dict exists $votes($inst) $name] && [dict get $votes($inst) $name] > $most} {
          set best $name
          set most [dict get $votes($inst) $name]
        }
      }
      set unit($inst) $best
      lappend frontier $inst
    }
  }

  # MAP AND COUNTS
  set map [dict create]
  foreach name $::unit_names { set count($name) 0 }
  foreach inst [$block getInsts] {
    if {[info exists macro($inst)]} continue
    set name other
    if {[info exists unit($inst)]} { set name $unit($inst) }
    dict set map [$inst getName] $name
    incr count($name)
  }
  foreach name $::unit_names {
    puts [format "unit %-8s %6d cells" $name $count($name)]
  }
  return $map
}

# Names of the cells of one unit, from a map of unit_map or from a new one.
proc unit_instances {name {map ""}} {
  if {$name ni $::unit_names} {
    error "unknown unit $name, expected one of: $::unit_names"
  }
  if {$map eq ""} { set map [unit_map] }
  set names {}
  dict for {inst unit} $map {
    if {$unit eq $name} { lappend names $inst }
  }
  return $names
}
