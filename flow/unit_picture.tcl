# Layout picture by unit

set platform $::env(PLATFORM_DIR)
set stage $::env(LAYOUT_STAGE)
set picture [file normalize $::env(UNIT_PICTURE)]
set caption $::env(UNIT_PICTURE_CAPTION)

# Read the design from its DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DIR)/$stage.def
set block [ord::get_db_block]

# Set the core area to its own bounding box. The viewer draws the core's
# outline from the rows, which the macros cut, and splits it into strips
# whose edges would cross the picture as lines.
$block setCoreArea [$block getCoreArea]

# List the units by instance name, each with a highlight group and the name
# of the colour that the viewer gives that group. The viewer has eight groups,
# so the configuration registers share the response side's.
set units {
  bank_0    0 green          {u_bank_0}          "bank 0"
  bank_1    1 yellow         {u_bank_1}          "bank 1"
  bank_2    2 cyan           {u_bank_2}          "bank 2"
  bank_3    3 magenta        {u_bank_3}          "bank 3"
  command   6 dark_magenta   {u_cmd_port_?}      "command ports"
  crossbar  4 red            {u_xbar}            "crossbar"
  link      7 blue           {u_mem_link}        "memory link"
  response  5 dark_green     {u_rsp u_config}    "response side and configuration"
}

# Label every instance named after a unit
set label [dict create]
set queue {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && $type ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  foreach {unit group colour prefixes title} $units {
    foreach prefix $prefixes {
      if {[string match "$prefix\[./\]*" $name]} {
        dict set label $name $unit
        lappend queue $inst
      }
    }
  }
}
foreach {unit group colour prefixes title} $units {
  set named($unit) 0
  set joined($unit) 0
}
dict for {name unit} $label {
  incr named($unit)
}

# Spread the labels over the unnamed cells, nearest named instance first,
# through signal nets of modest fanout as global placement does. Clock nets
# are left out, so the clock tree keeps no unit.
set fanout $::env(REGION_NET_FANOUT)
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit [dict get $label [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set neighbour_name [$neighbour getName]
      if {[dict exists $label $neighbour_name] || [[$neighbour getMaster] getType] ne "CORE"} {
        continue
      }
      dict set label $neighbour_name $unit
      incr joined($unit)
      lappend queue $neighbour
    }
  }
}

# Count the cells left without a unit
set unlabelled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $label [$inst getName]]} {
    incr unlabelled
  }
}
foreach {unit group colour prefixes title} $units {
  puts [format "unit %-9s %6d named, %6d joined by nets" $unit $named($unit) $joined($unit)]
  if {$named($unit) == 0} {
    error "no instance named after unit $unit ($prefixes)"
  }
}
puts "cells without a unit: $unlabelled"
if {$unlabelled > 0.1 * [dict size $label]} {
  error "too many cells without a unit ($unlabelled), the instance names may have changed"
}

# Name each macro by bank and SRAM
set dbu [$block getDbUnitsPerMicron]
set macro_labels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bank_(\d)\W+u_data\W+u_sram_(\d)\W+u_macro$} $name -> bank sram]} {
    set short "sram$sram"
  } elseif {[regexp {u_bank_(\d)\W+u_tag\W+u_sram_tag\W+u_macro$} $name -> bank]} {
    set short "tag"
  } else {
    error "macro $name belongs to no bank"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend macro_labels $x $y "b$bank" $short
}
if {[llength $macro_labels] != 80} {
  error "found [expr {[llength $macro_labels] / 4}] macros, expected 20"
}

# Draw the cells by unit and the macros with their names, with the legend and
# caption below the die
proc draw_units {} {
  global block dbu label units macro_labels picture caption

  # Show the cells, macros and labels alone
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Colour the cells and macros by unit
  set groups [dict create]
  foreach {unit group colour prefixes title} $units {
    dict set groups $unit $group
  }
  dict for {name unit} $label {
    gui::highlight_inst $name [dict get $groups $unit]
  }

  # Name the macros
  foreach {x y bank short} $macro_labels {
    add_label -position [list $x [expr {$y + 2.5}]] -anchor center -color white -size 8 $bank
    add_label -position [list $x [expr {$y - 2.5}]] -anchor center -color white -size 8 $short
  }

  # Write the legend and notes below the die
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set row_height 6.0
  set column_width [expr {$die_width / 4.0}]
  set index 0
  foreach {unit group colour prefixes title} $units {
    set x [expr {($index % 4) * $column_width}]
    set y [expr {-(1 + $index / 4) * $row_height}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 10 "\u2588\u2588"
    add_label -position [list [expr {$x + 7.5}] $y] -anchor "left center" -color white -size 9 $title
    incr index
  }
  set notes [list \
    "Registers and macros are coloured by name, other cells as the nearest of them through nets. The clock tree and spares are left uncoloured." \
    "Macros: b0 sram2 is u_bank_0.u_data.u_sram_2.u_macro, and b0 tag is u_bank_0.u_tag.u_sram_tag.u_macro." \
    [format "%s, die %.1f x %.1f um. Drawn by flow/unit_picture.tcl." $caption $die_width $die_height]]
  set y [expr {-3 * $row_height}]
  foreach note $notes {
    add_label -position [list 0 $y] -anchor "left center" -color white -size 9 $note
    set y [expr {$y - $row_height}]
  }

  # Save the die with the legend
  set margin 2.0
  save_image -area [list -$margin [expr {$y + 0.4 * $row_height}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
    -width 1000 $picture
}

# Draw, and fail where the viewer wrote no picture, since it only warns
file mkdir [file dirname $picture]
file delete $picture
gui::show draw_units false
if {![file isfile $picture] || [file size $picture] == 0} {
  error "no picture written to $picture"
}
puts "unit picture in $picture"
