set level $::env(LEVEL_NAME)
set out $::env(OUT)
read_db $::env(DESIGN)
foreach lib $::env(LIBS) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }

# routed wires are extracted, a placed level gets the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics
  write_spef $out/${level}_slow.spef
  set source "extracted from [file tail $::env(DESIGN)] with the flow's nominal rules at both corners"
} else {
  estimate_parasitics -placement -spef_file $out/${level}_slow.spef
  set source "estimated from the placement of [file tail $::env(DESIGN)], one set for both corners"
}
file copy -force $out/${level}_slow.spef $out/${level}_fast.spef

set file [open $out/$level.source w]
puts $file "$level parasitics $source"
close $file
