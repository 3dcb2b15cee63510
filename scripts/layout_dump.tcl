# Layout facts for the floorplan check

# Reads LAYOUT_ODB, applies LAYOUT_EDIT if set, and writes LAYOUT_JSON.
read_db $::env(LAYOUT_ODB)
if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
  source $::env(LAYOUT_EDIT)
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc quote {text} {
  return "\"[string map {\\ {} \" {}} $text]\""
}

proc box {rect} {
  global unit
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$rect xMin] / $unit}] [expr {[$rect yMin] / $unit}] \
    [expr {[$rect xMax] / $unit}] [expr {[$rect yMax] / $unit}]]
}

# Follow a pin back through buffers, inverters and clock gates to its source
proc source_of {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "-"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
      set next [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set iterm [$inst findITerm $next]
      continue
    }
    return "inst:[$inst getName]:[[$driver getMTerm] getName]"
  }
  return "-"
}

set out [open $::env(LAYOUT_JSON) w]
puts $out "{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

# Ports
set items {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend items "[quote [$bterm getName]]: null"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]

  # List the layers of every shape of every pin
  set layers {}
  foreach pin $pins {
    foreach pin_box [$pin getBoxes] {
      set layer [quote [[$pin_box getTechLayer] getName]]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  set target ""
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach pin [[$bterm getNet] getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
        set target [source_of [[$pin getInst] findITerm A]]
      } else {
        set target "inst:[[$pin getInst] getName]:[[$pin getMTerm] getName]"
      }
    }
  }
  lappend items "[quote [$bterm getName]]: {\"layer\": [quote [[$shape getTechLayer] getName]], \"layers\": \[[join $layers ", "]\], \"box\": [box $shape], \"io\": [quote [$bterm getIoType]], \"sig\": [quote [$bterm getSigType]], \"driver\": [quote $target]}"
}
puts $out "\"ports\": {[join $items ",\n"]},"

# Macros, cells and scan flops
set macros {}
set flops {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros "{\"name\": [quote $name], \"master\": [quote [$master getName]], \"orient\": [quote [$inst getOrient]], \"box\": [box [$inst getBBox]], \"status\": [quote [$inst getPlacementStatus]]}"
    continue
  }
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      lappend supplies [expr {$net eq "NULL" ? "null" : [quote [$net getName]]}]
    }
  }
  lappend cells "\[[quote [$master getName]], [box [$inst getBBox]], \[[join $supplies ", "]\]\]"
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set scan [string match SDF* [$master getName]]
    set si [expr {$scan ? [source_of [$inst findITerm SI]] : "-"}]
    set se [expr {$scan ? [source_of [$inst findITerm SE]] : "-"}]
    lappend flops "[quote $name]: {\"master\": [quote [$master getName]], \"clock\": [quote [source_of [$inst findITerm CLK]]], \"si\": [quote $si], \"se\": [quote $se]}"
  }
}
puts $out "\"macros\": \[[join $macros ",\n"]\],"
puts $out "\"flops\": {[join $flops ",\n"]},"
puts $out "\"cells\": \[[join $cells ",\n"]\]"
puts $out "}"
close $out
