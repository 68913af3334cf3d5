#!/usr/bin/env bash
# Bad inputs for the reset-crossing check. Release 1.3's netlist must fail at the fast command FIFO's read
# pointer and the fast port's command register (review row 37). A copy of the class list without the line
# of the fast take pointer must fail on that pointer alone.
# Arguments: the output folder, release 1.3's netlist, the current netlist, then the Liberty files.
set -u
usage="usage: reset_crossings_bad.sh OUT OLD_NETLIST NETLIST LIBERTY..."
out=${1:?$usage}
old_netlist=${2:?$usage}
netlist=${3:?$usage}
shift 3
libraries=("$@")
classes=constraints/reset_crossings.tsv
rm -rf "$out"
mkdir -p "$out"

run_check() {
  python3 scripts/reset_crossings.py "$2" --classes "$3" --out "$out/$1" --liberty "${libraries[@]}" > "$out/$1.log" 2>&1
}

failed=0

echo "reset crossings case: release 1.3's netlist $old_netlist against $classes"
run_check release_1_3 "$old_netlist" "$classes"
status=$?
grep -E '^FAIL [a-z ]+: u_fast_reset_fast u_ft_(fifo\.read_|port\.cmd_full )' "$out/release_1_3.log"
echo "  and $(grep -c '^FAIL' "$out/release_1_3.log") FAIL lines in all, $out/release_1_3.log"
found=0
for group in 'u_ft_fifo\.read_binary\[\*\]' 'u_ft_fifo\.read_gray\[\*\]' 'u_ft_port\.cmd_full'; do
  grep -qE "^FAIL (unlisted survivor|fault): u_fast_reset_fast $group \(" "$out/release_1_3.log" && found=$((found + 1))
done
if [ $status -eq 1 ] && [ $found -eq 3 ]; then
  echo "reset crossings case: caught release 1.3's netlist"
else
  echo "reset crossings case: FAIL, release 1.3's netlist gave exit $status and $found of the 3 groups of row 37"
  failed=1
fi

echo "reset crossings case: $classes without the line of u_ft_port.take_gray, on $netlist"
grep -vP '^u_fast_reset_fast\tu_ft_port\.take_gray\[\*\]\t' "$classes" > "$out/classes.tsv"
if [ "$(wc -l < "$out/classes.tsv")" -ne $(( $(wc -l < "$classes") - 1 )) ]; then
  echo "reset crossings case: the edit did not apply"
  exit 1
fi
run_check take_pointer "$netlist" "$out/classes.tsv"
status=$?
grep '^FAIL' "$out/take_pointer.log"
if [ $status -eq 1 ] && [ "$(grep -c '^FAIL' "$out/take_pointer.log")" -eq 1 ] \
    && grep -qF 'FAIL unlisted survivor: u_fast_reset_fast u_ft_port.take_gray[*] (' "$out/take_pointer.log"; then
  echo "reset crossings case: caught the missing line"
else
  echo "reset crossings case: FAIL, the check did not fail on the take pointer alone"
  failed=1
fi

exit $failed
