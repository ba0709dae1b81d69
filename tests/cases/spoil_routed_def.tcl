read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(SPOIL_DEF)

# NO TREE
# Every register below the reg_clk tree moves onto the port's own net.
set block [ord::get_db_block]
set root [[$block findBTerm reg_clk] getNet]
set nets [list $root]
set sinks {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
write_def $::env(SPOIL_COPY).tmp
puts "moved [llength $sinks] reg_clk sinks onto the port net"

# WIRE ON MET5
# The first met4 segment of a signal net is moved up one layer.
set source [open $::env(SPOIL_COPY).tmp]
set copy [open $::env(SPOIL_COPY) w]
set in_nets 0
set moved 0
while {[gets $source line] >= 0} {
  if {[regexp {^NETS \d+ ;} $line]} {
    set in_nets 1
  }
  if {$in_nets && !$moved && [regsub {^(\s*NEW )met4 } $line {\1met5 } line]} {
    set moved 1
  }
  puts $copy $line
}
close $source
close $copy
file delete $::env(SPOIL_COPY).tmp
puts "moved one met4 segment to met5"
