#!/bin/sh
# Build and run one configuration of a model, and compare its verdict.
# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the exact error message the checker must report.

model=$1
name=$2
expect=$3
shift 3

: "${BUILD:=../build/murphi}"
: "${THREADS:=4}"
: "${LIMIT:=300}"
: "${RUMUR:=rumur}"
: "${CC:=gcc}"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v "$RUMUR" >/dev/null 2>&1 || fail "rumur not found"
command -v "$CC" >/dev/null 2>&1 || fail "$CC not found"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# constants of this configuration
cp "$model" "$BUILD/$name.m" || fail "cannot copy $model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: [0-9]*;" "$BUILD/$name.m" || fail "no constant $constant in $model"
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$BUILD/$name.m"
  grep -q "^  $constant: $value;" "$BUILD/$name.m" || fail "constant $constant not set"
done

"$RUMUR" --quiet --threads "$THREADS" --output "$BUILD/$name.c" "$BUILD/$name.m" \
  > "$BUILD/$name.rumur.log" 2>&1 || fail "rumur failed, see $BUILD/$name.rumur.log"
"$CC" -O2 -mcx16 -o "$BUILD/$name" "$BUILD/$name.c" -lpthread \
  > "$BUILD/$name.cc.log" 2>&1 || fail "compile failed, see $BUILD/$name.cc.log"

start=$(date +%s)
timeout "$LIMIT" "$BUILD/$name" > "$BUILD/$name.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
[ $code -eq 124 ] && fail "no verdict within $LIMIT s"

# verdict
log="$BUILD/$name.log"
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -1)
[ -n "$states" ] || fail "no state count in $log (exit $code)"
if grep -q "^[[:space:]]*No error found\.$" "$log"; then
  [ $code -eq 0 ] || fail "no error reported but exit code $code"
  result=pass
elif grep -q "^[[:space:]]*1 error(s) found\.$" "$log"; then
  [ $code -ne 0 ] || fail "error reported but exit code 0"
  result=$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$log")
  case $result in
    'liveness property'*) ;;
    *) [ -n "$result" ] || result=$(sed -n 's/^[[:space:]]*\(liveness property .* violated\):*$/\1/p' "$log" | head -1) ;;
  esac
  [ -n "$result" ] || fail "error found but its message was not parsed"
  result=$(printf '%s\n' "$result" | sed 's/^Assertion failed: [^ ]*: //')
else
  fail "no verdict in $log (exit $code)"
fi

if [ "$result" = "$expect" ]; then
  echo "PASS $name: $result ($states, ${seconds} s)"
else
  fail "expected \"$expect\", got \"$result\" ($states, ${seconds} s)"
fi
