# TREE TARGETS
# Each outline sets its core_clk targets (insertion and skew in ns, tree cells exclusive), the
# prefix of their keys in signoff/pending, and a tree to print beside its own.
set tree_clock core_clk
set tree_mode func
set tree_corner ss_100C_1v60
lassign $::env(TREE_TARGETS) max_insertion max_skew cell_limit
set key_prefix $::env(TREE_TARGET_KEYS)
set register_corner tt_025C_1v80
set max_register_slew 0.150    ;# ns, every clock in both modes

# FIGURES
# One file a corner and mode, written by flow/clocks.tcl.
set scenes [dict create]
foreach path $argv {
  set channel [open $path]
  set figures [read $channel]
  close $channel
  dict set scenes [list [dict get $figures mode] [dict get $figures corner]] $figures
}

# OPEN TARGETS
# A target that stands in signoff/pending under its key is printed as open with its figure and
# does not fail the run; every other miss does.
set open_targets [dict create]
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^([a-z_]*clock_[a-z_]+)\s+(.*)$} $line -> key reason]} {
      dict set open_targets $key $reason
    }
  }
  close $channel
}

set failures 0
proc judge {ok text {key ""}} {
  global failures open_targets
  if {$ok} {
    puts "CLOCKS PASS: $text"
  } elseif {$key ne "" && [dict exists $open_targets $key]} {
    puts "CLOCKS OPEN: $text (signoff/pending $key)"
  } else {
    puts "CLOCKS FAIL: $text"
    incr failures
  }
}

# CORE TREE
set scene [list $tree_mode $tree_corner]
if {[dict exists $scenes $scene clocks $tree_clock]} {
  set tree [dict get $scenes $scene clocks $tree_clock]
  judge [expr {[dict get $tree high] <= $max_insertion}] [format "%s insertion %.3f ns in %s at %s, target %.3f ns at most" \
    $tree_clock [dict get $tree high] $tree_mode $tree_corner $max_insertion] ${key_prefix}clock_insertion
  judge [expr {[dict get $tree skew] <= $max_skew}] [format "%s skew %.3f ns in %s at %s, target %.3f ns at most" \
    $tree_clock [dict get $tree skew] $tree_mode $tree_corner $max_skew] ${key_prefix}clock_skew
  judge [expr {[dict get $tree cells] < $cell_limit}] [format "%s tree cells %d, target fewer than %d" \
    $tree_clock [dict get $tree cells] $cell_limit] ${key_prefix}clock_cells
  if {$::env(TREE_BESIDE) ne ""} {
    puts "CLOCKS BESIDE: $::env(TREE_BESIDE)"
  }
} else {
  foreach figure {insertion skew "tree cells"} {
    judge 0 "$tree_clock $figure not measured in $tree_mode at $tree_corner"
  }
}

# REGISTER CLOCK PINS
set worst ""
dict for {scene figures} $scenes {
  if {[lindex $scene 1] ne $register_corner} continue
  dict for {clock tree} [dict get $figures clocks] {
    if {$worst eq "" || [dict get $tree register_slew] > [lindex $worst 0]} {
      set worst [list [dict get $tree register_slew] [lindex $scene 0] [dict get $tree register_pin]]
    }
  }
}
if {$worst eq ""} {
  judge 0 "register clock-pin slew not measured at $register_corner"
} else {
  lassign $worst slew mode pin
  judge [expr {$slew <= $max_register_slew}] [format "register clock-pin slew %.3f ns at %s (%s, %s), target %.3f ns at most" \
    $slew $register_corner $mode $pin $max_register_slew]
}

# CLOCK-PATH SLEW
# Every pin of every tree against the limit in its mode's SDC.
set pins 0
set over 0
set worst ""
dict for {scene figures} $scenes {
  set limit [dict get $figures limit]
  dict for {clock tree} [dict get $figures clocks] {
    incr pins [dict get $tree pins]
    incr over [dict get $tree over]
    set margin [expr {$limit - [dict get $tree worst]}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin [dict get $tree worst] $limit {*}$scene [dict get $tree worst_pin]]
    }
  }
}
if {$worst eq ""} {
  judge 0 "clock-path slew not measured"
} else {
  lassign $worst margin slew limit mode corner pin
  judge [expr {$over == 0}] [format "clock-path slew over the SDC limit at %d of %d pins in %d corners and modes, worst %.3f ns against %.3f ns (%s, %s, %s)" \
    $over $pins [dict size $scenes] $slew $limit $mode $corner $pin]
}

exit [expr {$failures > 0}]
