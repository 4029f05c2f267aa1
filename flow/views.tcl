set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set spef $::env(VIEW_SPEF)
file mkdir $views

# MACRO NAME
# A derivative's views name its hard macro apart from the RTL top, so that one library can hold
# both kinds. The LEF, netlist and SPEF are written under the RTL top's name and renamed here.
set cell bev_splat
if {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne ""} {
  set cell $::env(VIEW_CELL)
}

# HOLD AND SETUP MODEL
# pin keeps the writer's check arcs, which count an input's budget from the clock at the block's
# pins. early-reference raises the hold arcs to sign-off's early budget origin and the setup arcs
# to its late one, as described at the end.
set hold_model pin
if {[info exists ::env(VIEW_HOLD_MODEL)] && $::env(VIEW_HOLD_MODEL) ne ""} {
  set hold_model $::env(VIEW_HOLD_MODEL)
}
if {$hold_model ni {pin early-reference}} {
  error "views: VIEW_HOLD_MODEL is $hold_model, not pin or early-reference"
}

# ONE CORNER PER SESSION
# With two corners loaded the fast view takes the slow clock-to-output, which
# hides hold misses at the level above.
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $layout/final.odb
set block [ord::get_db_block]

# PARASITICS OF THIS CORNER
# Each view is timed on the sign-off extraction of its own corner. A SPEF of
# another layout is refused before it is read, by its design name and its
# count of nets. That count lies between the layout's nets of two pins or more
# and all its signal nets, since an extraction may or may not list the nets
# without loads.
if {![file readable $spef]} {
  error "views: no $tag parasitics at $spef; run the sign-off command on this layout first"
}
set handle [open $spef]
set text [read $handle]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> spef_design]} {
  error "views: $spef has no *DESIGN line"
}
set spef_nets [regexp -all -line {^\*D_NET } $text]
unset text

set loaded_nets 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] >= 2} {
    incr loaded_nets
  } else {
    incr open_nets
  }
}

# Outputs left open, such as those of spare cells, drive no net and get no parasitics either.
set open_outputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr open_outputs
    }
  }
}
if {$spef_design ne [$block getName] || $spef_nets < $loaded_nets || $spef_nets > $loaded_nets + $open_nets} {
  error "views: $spef is of $spef_design with $spef_nets nets, but $layout/final.odb is of [$block getName]\
    with $loaded_nets nets of two pins or more and $open_nets others; run the sign-off command on this layout first"
}
puts "views: $tag parasitics from $spef, $spef_nets nets"

# CONSTRAINTS WITHOUT THE DRIVING CELL
# The driving cell would be counted into every arc of the model, and the
# integrator's own drivers are added at the level above.
set handle [open $::env(FUNC_SDC)]
set text [read $handle]
close $handle
set driving_cells [regexp -all -inline -line {^set_driving_cell .*$} $text]
regsub -all -line {^set_driving_cell .*$} $text {} text

set checks $::env(VIEW_CHECK_DIR)
file mkdir $checks
set view_sdc $checks/${cell}_${corner}_model.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_spef $spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Only the drivers of nets without loads, the unread inputs, and open outputs may lack
# parasitics.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views: cannot read report_parasitic_annotation: $annotation"
}
if {$partial > 0 || $unannotated > $open_nets + $open_outputs} {
  error "views: $spef leaves $unannotated drivers unannotated and $partial partly annotated, with\
    $open_nets nets of fewer than two pins and $open_outputs open outputs in the layout"
}

# VIEWS
# The writers begin each file with a line that names the router's build. That
# line is replaced by one naming this script, so that a new build of the router
# alone does not change the committed views.
proc replace_first_line {path line} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub {^(#|/\*) generated-by:[^\n]*\n} $text {} text
  set handle [open $path w]
  puts $handle $line
  puts -nonewline $handle $text
  close $handle
}

# Use: rename_lines PATH PATTERN REPLACEMENT COUNT, where the pattern must match COUNT lines.
proc rename_lines {path pattern replacement count} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found [regsub -all -line $pattern $text $replacement text]
  if {$found != $count} { error "views: $found lines of $path match {$pattern}, not $count" }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

set top [$block getName]
set generator "make handoff-views (flow/views.tcl)"
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
set header "/* Generated by $generator at $tag from the sign-off extraction. */"
if {$hold_model eq "early-reference"} {
  set header "/* Generated by $generator at $tag from the sign-off extraction, with input hold and setup from the early and late reference arrivals. */"
}
replace_first_line $views/${cell}_$corner.lib $header
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
  replace_first_line $views/$cell.lef "# Generated by $generator from the routed layout."
  write_verilog $views/$cell.v
  file copy -force $spef $views/$cell.spef
  file copy -force $layout/final.gds $views/$cell.gds
  if {$cell ne $top} {
    rename_lines $views/$cell.lef "^(MACRO|END) $top\$" "\\1 $cell" 2
    rename_lines $views/$cell.lef "^(\\s+FOREIGN) $top " "\\1 $cell " 1
    rename_lines $views/$cell.v "^module $top \\(" "module $cell (" 1
    rename_lines $views/$cell.spef "^\\*DESIGN \"$top\"\$" "*DESIGN \"$cell\"" 1
  }
} else {
  file copy -force $spef $views/${cell}_$corner.spef
  if {$cell ne $top} {
    rename_lines $views/${cell}_$corner.spef "^\\*DESIGN \"$top\"\$" "*DESIGN \"$cell\"" 1
  }
}

# INPUT HOLD AND SETUP FROM THE REFERENCE ARRIVALS
# Sign-off starts an input's hold path at its budget's reference register, at that register's
# early clock arrival, and its setup path at the late one, with the whole tree derated and no
# credit for the part shared with the capturing register. The view's budgets are read against
# the mean arrival. Each hold arc of an input is therefore raised by the distance from that early
# arrival to the later of the mean and the reference register's own midpoint, and each setup arc
# by the distance from the earlier of the two to the late arrival. The driving cells are put back
# for the measurement, because sign-off times the tree behind them.
proc raise_values {line raise} {
  set result ""
  set start 0
  foreach range [regexp -all -inline -indices {"[^"]*"} $line] {
    lassign $range first last
    append result [string range $line $start $first]
    set numbers {}
    foreach value [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ,] {
      set number [regsub {\.?0+$} [format %.2f [expr {[string trim $value] + $raise}]] {}]
      lappend numbers [expr {$number eq "-0" ? 0 : $number}]
    }
    append result [join $numbers ,]
    set start $last
  }
  append result [string range $line $start end]
}

if {$hold_model eq "early-reference"} {
  foreach line $driving_cells { eval $line }

  set raises {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set budget [at_mean_arrival $name]
    if {[llength $budget] != 4} { error "views: $name has no reference register for its budgets" }
    set reference [lindex $budget end]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    set middle [expr {($early + $late) / 2}]
    set mean [expr {$edge + [mean_clock_arrival $name]}]
    dict set raises hold $name [expr {max($mean, $middle) - $early}]
    dict set raises setup $name [expr {$late - min($mean, $middle)}]
    puts [format "views: %s budgets from %s, early at %.2f ps, late at %.2f ps, midpoint %.2f ps, mean %.2f ps" \
      $name [get_full_name $reference] $early $late $middle $mean]
  }

  # Clocks whose reference registers start each input's budgets, by check
  set budgets_sdc $checks/${cell}_${corner}_budgets.sdc
  write_sdc $budgets_sdc
  set handle [open $budgets_sdc]
  set port_clocks {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_input_delay } $line]
        && [regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin .*\[get_ports \{([^\}]+)\}\]$} $line -> name ports]} {
      set checks {hold setup}
      if {[regexp { -min } $line]} { set checks hold }
      if {[regexp { -max } $line]} { set checks setup }
      foreach check $checks {
        foreach port $ports { dict lappend port_clocks [list $check $port] $name }
      }
    }
  }
  close $handle
  file delete $budgets_sdc
  set port_raises [dict map {key names} $port_clocks {
    tcl::mathfunc::max {*}[lmap name $names { dict get $raises [lindex $key 0] $name }]
  }]

  set notes {}
  foreach check {hold setup} {
    dict set notes $check [join [lmap {name raise} [dict get $raises $check] { format "%s %.2f ps" $name $raise }] ", "]
  }
  set path $views/${cell}_$corner.lib
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set output {}
  set pin ""
  set group {}
  set raised {hold 0 setup 0}
  foreach line $lines {
    if {![llength $group]} {
      if {[regexp {^\s*bus\(} $line]} { set pin "" }
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
        set group [list $line]
        set depth 1
        continue
      }
      lappend output $line
      if {[regexp {^library \(} $line]} {
        lappend output "  /* Input hold arcs count from the early clock arrival at the budget's reference register\
          and input setup arcs from the late one, as sign-off times them. The hold arcs are raised by\
          [dict get $notes hold], and the setup arcs by [dict get $notes setup]. */"
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    if {[regexp {timing_type : (hold|setup)_(rising|falling);} [join $group \n] -> check]
        && [dict exists $port_raises [list $check $pin]]} {
      set raise [dict get $port_raises [list $check $pin]]
      set values 0
      set group [lmap member $group {
        if {[string match {*values(*} $member]} { set values 1 }
        if {$values} { set member [raise_values $member $raise] }
        if {[string match {*);*} $member]} { set values 0 }
        set member
      }]
      dict incr raised $check
    }
    lappend output {*}$group
    set group {}
  }
  if {[llength $group] || [dict get $raised hold] == 0 || [dict get $raised setup] == 0} {
    error "views: cannot raise the input hold and setup arcs of $path"
  }
  set handle [open $path w]
  puts $handle [join $output \n]
  close $handle
  foreach check {hold setup} {
    puts "views: [dict get $raised $check] input $check arcs of $tag raised by [dict get $notes $check]"
  }
}
