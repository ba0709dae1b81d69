set views $::env(VIEWS)
set design $::env(DESIGN)

# NETLIST WITH SUPPLIES
# Linked against the kit's LEF, which has the fill and tap cells that Liberty lacks.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_TYPICAL)
foreach library $::env(SRAM_LIBS) {
  read_liberty $library
}
read_verilog $views/$design.pwr.v
link_design $design

# SUPPLY PINS
# Every supply pin of every cell and macro must be wired to the supply of its own type.
set block [ord::get_db_block]
set wrong {}
set instances 0
set pins 0
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$name ne [dict get {POWER vccd1 GROUND vssd1} $type]} {
      lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $name"
    }
  }
}
puts "netlist with supplies: $instances instances, $pins supply pins"
if {[llength $wrong]} {
  error "[llength $wrong] supply pins are not on their supply: [lrange $wrong 0 4]"
}
foreach supply {vccd1 vssd1} {
  if {[$block findBTerm $supply] eq "NULL"} {
    error "the netlist with supplies has no port $supply"
  }
}
puts "VIEWS PASS netlist with supplies"
