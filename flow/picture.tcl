source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# supply wires hide the cells
if {![env_or PICTURE_GRID 1]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    }
  }
}
save_image -resolution [env_or PICTURE_RESOLUTION 0.25] $::env(PICTURE_PNG)
