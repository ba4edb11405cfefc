# west and east pins of PE row r lie in its band, row 0 at the north, and the
# operation bus sits at mid-height
set height [um [$die dy]]
set rows [expr {max(1, [llength [lsearch -all -glob [lmap b [$block getBTerms] { $b getName }] {w_x_in\[*}]] / 16)}]
set band [expr {$height / $rows}]
set outside {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^[we]_(x_in|x_out|act_in|act_out|op_in|op_out)\[([0-9]+)\]$} $name -> bus bit]} continue
  set y [um [pin_center_y $name]]
  if {[string match op_* $bus]} {
    set low [expr {$height / 2 - $band / 4}]
    set high [expr {$height / 2 + $band / 4}]
  } else {
    set row [expr {$bit / 16}]
    set low [expr {$height - ($row + 1) * $band}]
    set high [expr {$height - $row * $band}]
  }
  if {$y < $low || $y > $high} { lappend outside $name }
}
check [expr {[llength $outside] == 0}] "west and east pins in their row bands, op bus at mid-height [lrange $outside 0 4]"
