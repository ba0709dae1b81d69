#!/bin/sh
set -eu
chain_list=$1
netlist=$2
copy=$3

# MIDDLE FLOP OF CHAIN 2
flop=$(awk '$1 == 2 && $2 == "flop" { names[++count] = $3 } END { print names[int(count / 2)] }' "$chain_list" \
  | tr -d '\\')

# OPEN SCAN DATA PIN
# Each record is one statement of the netlist, so the pin is found wherever the writer breaks lines.
awk -v RS=';' -v name="\\\\$flop " '
  index($0, name) && sub(/\.SCD\([^)]*\)/, ".SCD()") { opened++ }
  { printf "%s%s", separator, $0; separator = ";" }
  END { if (opened != 1) exit 1 }
' "$netlist" > "$copy"
echo "opened the scan data pin of $flop"
