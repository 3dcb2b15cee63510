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
