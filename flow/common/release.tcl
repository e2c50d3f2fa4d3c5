# Release the cells held through global placement

# Global placement has built the logic around them. Repair and
# legalisation may now size and move them like any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "held cells: $released released"
