set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DESIGN)

# Only cells and block outlines are drawn, because at this scale the straps and
# the hatching of blockages turn into a moire pattern.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}
lappend hidden -display_option {Blockages/Placement false} -display_option {Misc/Instances/Blockages false}
save_image -width 1200 {*}$hidden $::env(PICTURE)
