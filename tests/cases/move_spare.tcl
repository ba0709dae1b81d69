# One spare cell moves by five sites in the session's copy of a layout; the spare check must then
# fail, after passing on the layout as it was.
source flow/check_spares.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
check_spares $::env(SPARE_LIST)

set spare ""
foreach inst [$block getInsts] {
  if {[string match "spare_*_nand2_1_*" [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "case: no spare NAND2 found"
}
lassign [$spare getLocation] x y
$spare setDoNotTouch 0
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 5 * 460}] $y
puts "moved [$spare getName] by five sites"
if {![catch {check_spares $::env(SPARE_LIST)} message]} {
  error "case: the check passes a moved spare"
}
puts "CASE PASS: $message"
