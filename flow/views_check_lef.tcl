# The block's LEF against its routed DEF

source $::env(FLOW_DIR)/geometry.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_lef $::env(LEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set master [[ord::get_db] findMaster rxdsp]
set failures 0

proc report_check { name passed detail } {
  puts "views lef $name: [expr { $passed ? "pass" : "FAIL" }], $detail"
  if { !$passed } {
    incr ::failures
  }
}

proc shape_list { boxes } {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

if { $master eq "NULL" } {
  puts "views lef: FAIL, no macro rxdsp in $::env(LEF_FILE)"
  exit 1
}

# outline
set width [$master getWidth]
set height [$master getHeight]
report_check size [expr { $width == [$die dx] && $height == [$die dy] }] \
  "[um $width] by [um $height] um against the die's [um [$die dx]] by [um [$die dy]] um"

# pins, shape for shape
set pin_list [open $::env(PIN_LIST) w]
set missing {}
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $pin_list $name
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    lappend missing $name
    continue
  }
  set def_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend def_boxes {*}[$bpin getBoxes]
  }
  set lef_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend lef_boxes {*}[$mpin getGeometry]
  }
  if { [shape_list $def_boxes] ne [shape_list $lef_boxes] || [$bterm getSigType] ne [$mterm getSigType] } {
    lappend moved $name
  }
}
close $pin_list
set bterm_count [llength [$block getBTerms]]
set mterm_count [llength [$master getMTerms]]
report_check pins [expr { $bterm_count == $mterm_count && ![llength $missing] && ![llength $moved] }] \
  "$mterm_count in the LEF, $bterm_count in the DEF, missing {$missing}, other shapes or use {$moved}"

set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies "[$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]] ports"
  }
}
report_check supplies [expr { [llength $supplies] == 2 }] [join $supplies ", "]

if { $failures } {
  exit 1
}
