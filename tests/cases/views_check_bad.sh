#!/usr/bin/env bash
# Bad inputs for the views check: the abstract without one pin, a fast model with the slow arcs, and a
# reset pin with a setup arc
set -u
views=${1:?usage: views_check_bad.sh VIEWS_FOLDER}
cases=$views/logs/cases
failed=0

# a linked copy of the views, without the file to be damaged
copy_views() {
  rm -rf "$cases/$1"
  mkdir -p "$cases/$1"
  for file in "$views"/pme_top*; do
    ln -s "$(realpath "$file")" "$cases/$1/"
  done
  rm "$cases/$1/$2"
}

# run the check on a case; it must fail with the given line
judge() {
  if python3 flow/views_check.py "$cases/$1" > "$cases/$1.log" 2>&1; then
    echo "case $1: FAIL, the check passed a bad input"
    failed=$((failed + 1))
  elif grep -q "$2" "$cases/$1.log"; then
    echo "case $1: caught: $(grep -m1 "$2" "$cases/$1.log" | cut -c1-160)"
  else
    echo "case $1: FAIL, the check failed without '$2' (log $cases/$1.log)"
    failed=$((failed + 1))
  fi
}

# abstract without host_req_ready
copy_views lef_pin pme_top.lef
awk '/^  PIN host_req_ready$/ {skip = 1} !skip {print} /^  END host_req_ready$/ {skip = 0}' \
  "$views/pme_top.lef" > "$cases/lef_pin/pme_top.lef"
if [ "$(grep -c '^  PIN ' "$cases/lef_pin/pme_top.lef")" -ne $(( $(grep -c '^  PIN ' "$views/pme_top.lef") - 1 )) ]; then
  echo "case lef_pin: FAIL, the copy is not one pin short"
  exit 1
fi
judge lef_pin '^FAIL lef: LEF lacks 1 port(s): host_req_ready'

# The fast functional model is the slow one under the fast corner's name and nominal values, as a
# model written with both corners loaded would be.
copy_views lib_corner pme_top_func_FF.lib
sed -e 's/^library (pme_top_func_SS)/library (pme_top_func_FF)/' \
    -e 's/^  nom_temperature : 100.0;/  nom_temperature : 0.0;/' -e 's/^  nom_voltage : 0.63;/  nom_voltage : 0.77;/' \
  "$views/pme_top_func_SS.lib" > "$cases/lib_corner/pme_top_func_FF.lib"
if ! grep -q '^library (pme_top_func_FF)' "$cases/lib_corner/pme_top_func_FF.lib" \
    || ! grep -q '^  nom_voltage : 0.77;' "$cases/lib_corner/pme_top_func_FF.lib"; then
  echo "case lib_corner: FAIL, the copy was not renamed"
  exit 1
fi
judge lib_corner '^FAIL lib func corners: '

# A reset is bounded from its pin alone, so its pin must carry no arc; this copy gives it a setup arc.
copy_views reset_arc pme_top_func_SS.lib
awk '{print} /^    pin\("core_rst_n"\) \{$/ {
  print "      timing() {"; print "        related_pin : \"core_clk\";"; print "        timing_type : setup_rising;"
  print "        rise_constraint(scalar) {"; print "          values(\"0\");"; print "        }"; print "      }"
}' "$views/pme_top_func_SS.lib" > "$cases/reset_arc/pme_top_func_SS.lib"
if [ "$(grep -c 'timing_type : setup_rising' "$cases/reset_arc/pme_top_func_SS.lib")" -ne \
     $(( $(grep -c 'timing_type : setup_rising' "$views/pme_top_func_SS.lib") + 1 )) ]; then
  echo "case reset_arc: FAIL, the copy does not have one arc more"
  exit 1
fi
judge reset_arc '^FAIL lib func SS: .*bounded from the pin alone have arcs: core_rst_n'

echo "views check cases: $((3 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
