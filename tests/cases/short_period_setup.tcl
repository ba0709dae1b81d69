# The ECO stage's setup check on its own database and extraction, with core_clk at a period that
# no path of the design meets. The check must fail there, and for no other reason.
set ::env(CORE_CLK_PERIOD) $::env(CASE_PERIOD)
source flow/setup.tcl
source flow/check_setup.tcl
open_stage 5_2_eco 1
dict for {corner views} $corners {
  dict for {mode sdc} $modes {
    read_spef -corner ${mode}_$corner $build/5_2_eco.$corner.spef
  }
}
reread_constraints

if {![catch {check_setup} message]} {
  error "case: the setup check passes at $::env(CASE_PERIOD) ns"
}
if {$message ne "setup check failed"} {
  error "case: the setup check stopped with another error: $message"
}
puts "CASE PASS: the setup check fails at a core_clk period of $::env(CASE_PERIOD) ns"
