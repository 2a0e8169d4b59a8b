# Hand-off views of one revision

set views_dir $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "views_check: FAIL, $message"
}

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# Check that every view is there and not empty
set views [list $revision.gds $revision.lef $revision.v $revision.pg.v]
foreach corner $corners {
  lappend views ${revision}_$corner.lib ${revision}_$corner.spef
}
foreach mode $modes {
  foreach corner $corners {
    lappend views ${revision}_${mode}_$corner.sdc
  }
}
set present {}
foreach view $views {
  set path $views_dir/$view
  if {![file isfile $path]} {
    fail "$view is missing"
  } elseif {[file size $path] == 0} {
    fail "$view is empty"
  } else {
    lappend present $view
  }
}
puts "views_check: [llength $present] of [llength $views] views present in $views_dir"

# Read the abstract after the kit's technology
set lef_pins {}
if {"$revision.lef" in $present} {
  read_lef $platform/lef/sg13g2_tech.lef
  if {[catch {read_lef $views_dir/$revision.lef} message]} {
    fail "$revision.lef does not read: $message"
  }
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    lappend masters {*}[$lib getMasters]
  }
  if {[llength $masters] != 1} {
    fail "$revision.lef holds [llength $masters] macros, not one"
  } else {
    set master [lindex $masters 0]
    set cell_name [$master getName]
    foreach mterm [$master getMTerms] {
      lappend lef_pins [$mterm getName]
    }
    foreach {net_name sig_type} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $net_name]
      if {$mterm eq "NULL" || [$mterm getSigType] ne $sig_type} {
        fail "$revision.lef has no $sig_type pin $net_name"
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[lsort -unique $layers] ne "TopMetal1"} {
        fail "$revision.lef has $net_name on [lsort -unique $layers], not on TopMetal1"
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    if {![llength $blocked] || "TopMetal2" in $blocked} {
      fail "$revision.lef blocks [expr {[llength $blocked] ? [lsort -unique $blocked] : {no layer}}]; it must block the block's layers and leave TopMetal2 free"
    }
    puts "views_check: $revision.lef has macro $cell_name with [llength $lef_pins] pins"
  }
}

# Read each Liberty model back, with the same pins as the abstract
set clock_to_output {}
foreach corner $corners {
  set view ${revision}_$corner.lib
  if {$view ni $present} {
    continue
  }
  if {[catch {read_liberty $views_dir/$view} message]} {
    fail "$view does not read: $message"
    continue
  }
  set text [read_text $views_dir/$view]
  set lib_pins [regexp -all -inline {pin\("([^"]+)"\)} $text]
  set lib_pins [lmap {match name} $lib_pins {set name}]
  if {[llength $lef_pins] && [lsort $lib_pins] ne [lsort $lef_pins]} {
    fail "$view has [llength $lib_pins] pins, which differ from the abstract's [llength $lef_pins]"
  }
  set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\("([-0-9.]+)} $text]
  set delays [lmap {match value} $delays {set value}]
  if {![llength $delays]} {
    fail "$view has no clock-to-output arc"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  dict set clock_to_output $corner $mean
  puts [format "views_check: %s reads, %d pins, %d clock-to-output arcs, %.3f ns on average at the least load" \
    $view [llength $lib_pins] [llength $delays] $mean]
}

# Check that each corner is faster than the one before. With several
# corners loaded in one session, a fast view takes the slow delays.
set previous ""
foreach corner $corners {
  if {![dict exists $clock_to_output $corner]} {
    continue
  }
  if {$previous ne "" && [dict get $clock_to_output $corner] >= [dict get $clock_to_output $previous]} {
    fail [format "%s clock-to-output (%.3f ns) is not faster than %s (%.3f ns)" $corner \
      [dict get $clock_to_output $corner] $previous [dict get $clock_to_output $previous]]
  }
  set previous $corner
}

# Check the netlists for supply pins
foreach {view wanted} [list $revision.v 0 $revision.pg.v 1] {
  if {$view ni $present} {
    continue
  }
  set text [read_text $views_dir/$view]
  set supplied [regexp {\.VDD\(VDD\)} $text]
  if {$supplied != $wanted} {
    fail "$view [expr {$wanted ? {lacks} : {has}}] supply pins"
  }
  if {![regexp {\nendmodule\s*$} $text]} {
    fail "$view does not end with endmodule"
  }
}

# Check that each SPEF is of this design
foreach corner $corners {
  set view ${revision}_$corner.spef
  if {$view ni $present} {
    continue
  }
  set channel [open $views_dir/$view]
  set head [read $channel 200]
  close $channel
  if {[info exists cell_name] && ![string match "*DESIGN \"$cell_name\"*" $head]} {
    fail "$view is not a SPEF of $cell_name"
  }
}

if {$failures} {
  puts "views_check: FAIL, $failures faults in $views_dir"
  exit 1
}
puts "views_check: PASS, [llength $views] views of $revision in $views_dir"
