# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wiring from this copy, as the rails hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
