source [file dirname [info script]]/geometry.tcl

# FIFO TIE CELLS
# The FIFO's unused inputs each have a tie cell, and global placement pushes some of them past the strip's edge, where their nets fill the channel mouth. Those are moved back beside their pins before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round([dict get [rast_layout] strip] * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $strip} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  set pin [lindex $loads 0]
  if {[llength $loads] != 1 || ![[[$pin getInst] getMaster] isBlock]} continue
  set box [$pin getBBox]
  if {[$box xMin] >= $strip} continue
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {min([$box xMax] + 2 * $dbu, $strip - $width)}] [$box yMin]
  incr moved
}
puts "place_ties: $moved tie cells moved back beside their macro pins"
