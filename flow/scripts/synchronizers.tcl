# Synchronizer stages

proc ::only_load {iterm} {
  set loads [lmap load [[$iterm getNet] getITerms] {
    expr {[$load isInputSignal] ? $load : [continue]}
  }]
  if {[llength $loads] != 1} {
    error "[[$iterm getInst] getName] drives [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}

proc ::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] drives nothing"
}

# Each two-flop synchronizer as first stage, inverter, second stage and
# the buffers that repair put between them
# The flops have only QN, so synthesis puts an inverter between them.
proc ::synchronizer_stages {} {
  set stages {}
  foreach first [[ord::get_db_block] getInsts] {
    if {![string match {*sync.stage1*} [$first getName]]} {
      continue
    }
    set inverter ""
    set buffers {}
    set cell [[::only_load [::output_of $first]] getInst]
    while {![string match {*sync.q*} [$cell getName]]} {
      set master [[$cell getMaster] getName]
      if {[string match INV* $master] && $inverter eq ""} {
        set inverter $cell
      } elseif {[string match BUF* $master]} {
        lappend buffers $cell
      } else {
        error "Synchronizer [$first getName] reaches [$cell getName] ($master), not its second stage"
      }
      set cell [[::only_load [::output_of $cell]] getInst]
    }
    if {$inverter eq ""} {
      error "Synchronizer [$first getName] has no inverter between its stages"
    }
    lappend stages [list $first $inverter $cell $buffers]
  }
  return $stages
}

# Bring each synchronizer's stages together
# The buffers between the stages come out, a first stage or inverter more
# than max_distance (DBU, Manhattan) from its second stage moves onto it
# for legalization to place beside it, and the nets between the stages
# are kept from later repair. Returns the counts of buffers and moves.
proc ::gather_synchronizers {max_distance} {
  set removed {}
  foreach synchronizer [::synchronizer_stages] {
    foreach buffer [lindex $synchronizer 3] {
      lappend removed [$buffer getName]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  set moved 0
  foreach synchronizer [::synchronizer_stages] {
    lassign $synchronizer first inverter second
    lassign [$second getLocation] x y
    foreach inst [list $first $inverter] {
      lassign [$inst getLocation] from_x from_y
      if {abs($from_x - $x) + abs($from_y - $y) > $max_distance} {
        $inst setLocation $x $y
        incr moved
      }
    }
    [[::output_of $first] getNet] setDoNotTouch 1
    [[::output_of $inverter] getNet] setDoNotTouch 1
  }
  puts "Synchronizers: [llength $removed] buffers taken out between stages, $moved stages moved to their partner"
  return [list [llength $removed] $moved]
}
