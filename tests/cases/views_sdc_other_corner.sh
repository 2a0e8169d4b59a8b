#!/usr/bin/env bash
# Written SDC with another corner's reference register

set -eu
sdc=$1
other=$2
bad=$3

# Find the clk reference pin of each SDC
reference() {
  grep -o -m1 -- '-clock \[get_clocks {clk}\] .*-reference_pin \[get_pins {[^}]*}\]' "$1" \
    | sed 's/.*-reference_pin \[get_pins {\([^}]*\)}\]/\1/'
}
own=$(reference "$sdc")
taken=$(reference "$other")
if [ -z "$own" ] || [ -z "$taken" ] || [ "$own" = "$taken" ]; then
  echo "views_sdc_other_corner: FAIL, no distinct clk reference pins in $sdc and $other"
  exit 1
fi

# Count the clk budgets against the other corner's register
awk -v own="{$own}" -v taken="{$taken}" '
  index($0, "-clock [get_clocks {clk}]") && index($0, own) {
    position = index($0, own)
    $0 = substr($0, 1, position - 1) taken substr($0, position + length(own))
  }
  { print }
' "$sdc" > "$bad"
echo "views_sdc_other_corner: $bad counts the clk budgets from $taken, not $own"
