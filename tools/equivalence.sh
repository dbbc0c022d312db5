#!/bin/bash
# usage: equivalence.sh TOP NETLIST STAGES FOLDER RTL...
set -euo pipefail

top=$1
netlist=$2
stages=$3
# the checker refuses paths through a symbolic link, and inputs in its working folder
folder=$(realpath -m "$4")
shift 4

rm -rf "$folder"
mkdir -p "$folder/in"

# reference
options=()
for lib in $EQUIV_LIBS; do options+=(--lib "$lib"); done
for module in ${EQUIV_BLACKBOXES:-}; do options+=(--blackbox "$module"); done
for port in ${EQUIV_REMOVE_PORTS:-}; do options+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${options[@]}" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@"

# candidate
# outputs taken off the reference become plain wires of the netlist's copy
cp "$netlist" "$folder/in/net.v"
if [ -n "${EQUIV_REMOVE_PORTS:-}" ]; then
  python3 - "$folder/in/net.v" "$top" $EQUIV_REMOVE_PORTS <<'END'
import re
import sys
path, top, removed = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
head = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.M | re.S)
ports = [port.strip() for port in head[1].split(",") if port.strip() not in removed]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
for port in removed:
    text = re.sub(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
open(path, "w").write(text)
END
fi
cp -r "$stages" "$folder/in/stages"

# job
quoted() { local words=(); for word in "$@"; do words+=("'$word'"); done; local IFS=,; echo "[${words[*]}]"; }
pairs() { local words=(); for pair in "$@"; do words+=("${pair%%=*}: ${pair#*=}"); done; local IFS=,; echo "{${words[*]}}"; }
constants=(${EQUIV_CONSTANTS:-})
resets=(${EQUIV_RESETS:-})
clocks=($EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  # where the RTL leaves a value open (an x, a read past an array's end), any value passes
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  echo "hints: ['in/stages']"
  if [ ${#constants[@]} -gt 0 ]; then echo "constants: $(pairs "${constants[@]}")"; fi
  # both designs are compared from the end of a reset of a few cycles
  if [ ${#resets[@]} -gt 0 ]; then
    echo "reset: $(pairs "${resets[@]}")"
    echo "reset_cycles: 4"
    echo "unset_registers: chosen_after_reset"
  fi
  # crossings between the clocks are judged by sign-off's crossing check, not here
  if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
