set skip_liberty 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

read_lefs
read_def [env_or DEF [file join $results 6_final.def]]
set block [ord::get_db_block]

# FAULT
# A copy of one placed standard cell's location on its neighbour must fail the check.
if {[env_or FAULT ""] eq "overlap"} {
  set moved ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      if {$moved eq ""} {
        set moved $inst
      } else {
        $inst setLocation {*}[$moved getLocation]
        puts "fault: [$inst getName] moved onto [$moved getName]"
        break
      }
    }
  }
}

set failed [catch {check_placement -verbose} why]
if {$failed} {
  puts "placement legal: FAIL: $why"
  exit 1
}
puts "placement legal: PASS: [llength [$block getInsts]] instances, [llength [$block getRows]] rows"
