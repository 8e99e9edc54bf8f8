# Picture of the routed partition, with its cells coloured by unit
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

# Units from the south edge up, with highlight group, colour and legend name. The viewer
# gives each of its eight highlight groups a fixed colour, which the legend repeats.
set units {
  input_register   7 blue         input
  tap              6 dark_magenta tap
  config_registers 0 green        config
  pileup_products  1 yellow       products
  subtract         2 cyan         subtract
  sums             3 magenta      sums
  merge            4 red          merge
  divider          5 dark_green   divider
}

# Only the registers keep their hierarchical names after synthesis. Every other cell goes to
# the unit of the first register that its output reaches, found by a search back from the
# registers' inputs, so the cone in front of a register is drawn in that register's colour.
# The scan inputs are left out, or the scan-enable tree would take the colour of a unit.
set unit_of [dict create]
set front {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {unit group colour legend} $units {
    if {[string match "${unit}.*" $name]} {
      dict set unit_of $name $group
      lappend front $inst
      break
    }
  }
}

while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set group [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $unit_of $source_name] || [[$source getMaster] isSequential]} {
          continue
        }
        dict set unit_of $source_name $group
        lappend next $source
      }
    }
  }
  set front $next
}

# Output buffers and the other cells behind the last registers take their driver's unit
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [dict exists $unit_of [[$driver getInst] getName]]} {
          dict set unit_of $name [dict get $unit_of [[$driver getInst] getName]]
          set changed 1
          break
        }
      }
      if {[dict exists $unit_of $name]} {
        break
      }
    }
  }
}

# A unit renamed in the RTL would otherwise drop out of the picture unnoticed
set groups [dict values $unit_of]
foreach {unit group colour legend} $units {
  if {$group ni $groups} {
    puts "no cell of unit $unit in [file tail $::env(PICTURE_DEF)]"
    exit 1
  }
}

# The viewer is opened from here, after the checks above, so that a failed check ends the run.
# It keeps its settings between sessions, so every control that matters is set.
gui::show {
  set counts [dict create]
  dict for {name group} $unit_of {
    gui::highlight_inst $name $group
    dict incr counts $group
  }
  puts "cells per highlight group: $counts"

  # Legend east of the die, in the order of the data flow
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set label_y [expr {0.1 * $die_height}]
  foreach {unit group colour legend} $units {
    gui::add_label [expr {$die_width + 15}] $label_y $legend "left center" $colour 14
    set label_y [expr {$label_y + 0.1 * $die_height}]
  }
  gui::add_label [expr {$die_width / 2}] -25 "cell_in" "center" white 14
  gui::add_label [expr {$die_width / 2}] [expr {$die_height + 25}] "obj_data, tap_cells, density, cfg" "center" white 14

  # Routing hidden, pins shown. The signal nets stay visible and so do the pin names, since the
  # viewer draws a pin's marker only where its net and its name are drawn.
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::add_ruler [expr {$die_width + 10}] 20 [expr {$die_width + 110}] 20
  gui::add_label [expr {$die_width + 114}] 20 "um" "left center" white 14

  # Offscreen there is no window to fit, so the picture names its area.
  save_image -area [list -10 -40 [expr {$die_width + 140}] [expr {$die_height + 40}]] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
