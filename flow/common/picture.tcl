# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wiring and pins from this copy, as they hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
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
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
