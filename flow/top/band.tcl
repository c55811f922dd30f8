# Repair and hold buffers and the tie cells that repair adds join no region. Such a cell, with one
# input at most, whose every load sits in the ring band or is a pin of RING0 or RING1, is added to
# the band, so that legalization keeps it beside the SRAM pins. A chain of them is taken in from
# its end, hence the repeat.
proc adopt_band_cells { } {
  set block [ord::get_db_block]
  set band [$block findRegion ring_band]
  if { $band eq "NULL" } { error "no ring band region" }
  set band_box [lindex [$band getBoundaries] 0]
  set west_pair {}
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] } { continue }
    if { [[$inst getBBox] xMax] <= [$band_box xMax] } { lappend west_pair $inst }
  }
  set adopted 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { [$inst getRegion] ne "NULL" || [$inst isFixed] } { continue }
      set master [$inst getMaster]
      if { [$master isBlock] } { continue }
      set outputs [lmap iterm [$inst getITerms] { if { ![$iterm isOutputSignal] } { continue }; set iterm }]
      set inputs [lmap iterm [$inst getITerms] { if { ![$iterm isInputSignal] } { continue }; set iterm }]
      if { [llength $inputs] > 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL" } { continue }
      set loads [lmap iterm [[[lindex $outputs 0] getNet] getITerms] { if { [$iterm getInst] eq $inst } { continue }; $iterm getInst }]
      if { [llength $loads] == 0 } { continue }
      set inside 1
      foreach load $loads {
        if { $load in $west_pair } { continue }
        if { [$load getRegion] eq "NULL" || [[$load getRegion] getName] ne "ring_band" } { set inside 0; break }
      }
      if { $inside } {
        $band addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "ring band: $adopted cells adopted"
}
