set level $::env(LEVEL_NAME)
set out $::env(OUT)

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "$::env(ORIGIN) holds [$block getName], not $level" }

# Sign-off's extraction skips dbFill shapes, so each one becomes a wire of the
# ground net. Grounded fill couples fully to ground, which bounds the floating
# fill of the layout from above.
if {![llength [$block getFills]]} { error "$::env(ORIGIN) has no fill" }
set ground [$block findNet $::env(GROUND)]
if {$ground eq "NULL"} { error "no net $::env(GROUND) in $level" }
set wire [odb::dbSWire_create $ground ROUTED]
set shapes {}
foreach fill [$block getFills] {
  set rect [odb::Rect]
  if {[catch {$fill getRect $rect}]} { set rect [$fill getRect] }
  set layer [$fill getTechLayer]
  odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  odb::dbFill_destroy $fill
  dict incr shapes [$layer getName]
}
set count [tcl::mathop::+ {*}[dict values $shapes]]
puts "fill grounded on $::env(GROUND): $count shapes ([join [lmap {layer number} $shapes { list $layer $number }] {, }])"

# sign-off's cut resistances, rules and model
foreach {cut ohms} $::env(CUT_RESISTANCES) { [[ord::get_db_tech] findLayer $cut] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $out/${level}.raw.spef

# one extraction, with the capacitance unit of each corner as sign-off scales it
set in [open $out/${level}.raw.spef]
set text [read $in]
close $in
if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} { error "no *C_UNIT 1 PF line in the extraction" }
foreach {corner unit} $::env(CORNER_UNITS) {
  set file [open $out/${level}_$corner.spef.part w]
  puts -nonewline $file [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
  close $file
  file rename -force $out/${level}_$corner.spef.part $out/${level}_$corner.spef
}
file delete $out/${level}.raw.spef

set file [open $out/$level.source w]
puts $file "$level parasitics with $count fill shapes grounded, from $::env(ORIGIN)"
close $file
