# SCAN FLOPS
# Every flop becomes its scan twin of the same drive (dfrtp_2 to sdfrtp_2 and so on) with its
# scan enable on scan_en. The twin has two more pins, so the instance is made anew under the old
# name and takes over the old connections. Scan inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub {^sky130_fd_sc_hd__df} [$master getName] sky130_fd_sc_hd__sdf]
  if {$twin_name eq [$master getName]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
