# Helpers for the check runners
# The caller must set out. A check that cannot run is counted as failed.

passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($out/$name.log)"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# A log must exist and hold none of the patterns
clean_log() {
  local log=$1
  local patterns=$2
  [[ -s $log ]] || { echo "$log is missing or empty"; return 1; }
  ! grep -E "$patterns" "$log"
}
