#!/bin/sh
set -eu
netlist=$1
copy=$2

# INVERTED OUTPUT BUFFER
# Each record is one statement of the netlist, so the cell and its pins are changed together.
awk -v RS=';' '
  index($0, ".X(stk_data[3])") && sub(/sky130_fd_sc_hd__(clk)?buf_[0-9]+ /, "sky130_fd_sc_hd__inv_1 ") {
    sub(/\.X\(stk_data\[3\]\)/, ".Y(stk_data[3])")
    changed++
  }
  { printf "%s%s", separator, $0; separator = ";" }
  END { if (changed != 1) exit 1 }
' "$netlist" > "$copy"
echo "made the output buffer of stk_data[3] an inverter"
