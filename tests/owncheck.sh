# Shared steps of the own checks

cd "$(dirname "${BASH_SOURCE[0]}")/.." || exit 2

check_name=$1
shift

verdict() {
  echo "$check_name: $1"
  case $1 in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

# tools and kit
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || verdict "FAIL, $tool not found"
done
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || verdict "FAIL, kit cell model $file not found"
done

# RTL list. Each argument is compiled in place of the RTL file of its name, so that a check can be
# shown to fail on a patched copy.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  verdict "FAIL, cannot read the file list in design.json"
replaced=""
for replacement in "$@"; do
  [ -f "$replacement" ] || verdict "FAIL, replacement $replacement not found"
  name=$(basename "$replacement")
  case " $rtl " in
    *" rtl/$name "*) rtl=$(echo " $rtl " | sed "s| rtl/$name | $replacement |") ;;
    *) verdict "FAIL, $replacement replaces no file of design.json" ;;
  esac
  replaced="$replaced $replacement"
done

# build TOP DIR BENCH...: compile into DIR/TOP.vvp, log in DIR/build.log
build() {
  local top=$1 dir=$2
  shift 2
  mkdir -p "$dir"
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s "$top" -o "$dir/$top.vvp" \
    $rtl tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/gcp_ring_master.sv \
    tests/gcp_check_harness.sv "$@" > "$dir/build.log" 2>&1 ||
    verdict "FAIL, build of $top failed (see $dir/build.log)"
}

# simulate DIR TOP SECONDS PLUSARGS...: log in DIR/sim.log
simulate() {
  local dir=$1 top=$2 seconds=$3
  shift 3
  timeout "$seconds" vvp -n "$dir/$top.vvp" "$@" > "$dir/sim.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && verdict "FAIL, simulation timed out after $seconds s (see $dir/sim.log)"
  [ $status -ne 0 ] && verdict "FAIL, simulation exited with $status (see $dir/sim.log)"
}

# bench_line DIR KEY: the bench's verdict line with KEY into $line, or a failure
bench_line() {
  local dir=$1 key=$2
  line=$(grep -E "^$key (PASS|FAIL)" "$dir/sim.log" | tail -1)
  [ -n "$line" ] || verdict "FAIL, no verdict from the bench (see $dir/sim.log)"
  first_error=$(grep -iE '^(ERROR|FATAL)|assert' "$dir/sim.log" | head -1)
  if [ -n "$first_error" ] && [ "${line#"$key PASS"}" != "$line" ]; then
    verdict "FAIL, the bench passed but the log holds errors, first: $first_error"
  fi
}
