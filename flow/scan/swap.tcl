source flow/common.tcl
load_stage 2_pins

# every flop becomes its scan twin with the test enable on scan_en, and the
# scan inputs stay open until the chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [$master getName]]} continue
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin eq "NULL"} { error "no scan twin for [$inst getName]" }

  # the twin has two more pins, so the cell is made again under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

save_stage 3_scan_swap
