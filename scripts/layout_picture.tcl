set skip_liberty 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

read_lefs
read_def [env_or DEF [file join $results 3_place.def]]

# VIEW
# The rails and the upper mesh would cover the cells, so only the M5 and M6 straps of the supply
# are kept in this session, and supply pins above M6 are dropped. The DEF is not changed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] ni {5 6}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set upper 1
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] <= 6} {
        set upper 0
      }
    }
    if {$upper} {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -width [env_or WIDTH 600] [env_or PNG [file join $results $design.png]]
