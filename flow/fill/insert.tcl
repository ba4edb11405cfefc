read_db $::env(FROM)/11_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# fill rectangles, one "LAYER x1 y1 x2 y2" a line in database units
set rects [open $::env(FILL)]
set count 0
while {[gets $rects line] >= 0} {
  lassign $line name x1 y1 x2 y2
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
    if {$layers($name) eq "NULL"} { error "fill: no layer $name" }
  }
  odb::dbFill_create $block 0 0 $layers($name) $x1 $y1 $x2 $y2
  incr count
}
close $rects
puts "fill: $count shapes in [llength [$block getFills]] fills of the database"

write_db $::env(BUILD)/11_final.odb
write_def $::env(BUILD)/final.def
