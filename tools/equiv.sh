#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath "$EQUIV_NETLIST")
folder=$(realpath -m "$EQUIV_DIR")
rm -rf "$folder"
mkdir -p "$folder/in"

# REFERENCE
removed=()
for port in $EQUIV_REMOVED_PORTS; do removed+=(--remove-port "$port"); done
boxes=()
for module in ${EQUIV_BLACKBOXES:-}; do boxes+=(--blackbox "$module"); done
libs=()
for lib in $EQUIV_LIBS ${EQUIV_BLOCK_LIBS:-}; do libs+=(--lib "$lib"); done
sources=()
for file in $EQUIV_SOURCES; do sources+=("$(realpath "$file")"); done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "${sources[@]}" > "$folder/ref.log" 2>&1

# CANDIDATE
# Ports that the reference lost become plain wires of the netlist's copy.
python3 - "$netlist" "$folder/in/net.v" "$EQUIV_TOP" $EQUIV_REMOVED_PORTS <<'PY'
import re, sys
source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
if not start:
    sys.exit(f'module {top} not found in {source}')
close = text.index(');', start.end())
header = text[start.end():close]
body_end = text.index('endmodule', close)
body = text[close:body_end]
for port in ports:
    header, count = re.subn(r'(,\s*)?\b' + re.escape(port) + r'\b(\s*,)?',
                            lambda m: ',' if m.group(1) and m.group(2) else '', header, count=1)
    if not count:
        sys.exit(f'port {port} not found in {top}')
    body = re.sub(r'\boutput\b(\s*(\[[^\]]*\])?\s*' + re.escape(port) + r'\s*;)', r'wire\1', body, count=1)
open(target, 'w').write(text[:start.end()] + header + body + text[body_end:])
PY

# JOB
[ -n "${EQUIV_HINTS:-}" ] && cp -r "$EQUIV_HINTS" "$folder/in/hints"
libraries=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done)
constants=$(for pair in ${EQUIV_CONSTANTS:-}; do printf "%s: %s, " "${pair%=*}" "${pair#*=}"; done)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [${libraries%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  [ -n "$constants" ] && echo "constants: {${constants%, }}"
  case "${EQUIV_GATES:-}" in
    enables) echo "clock_gates: as_enables" ;;
    "") ;;
    *) echo "EQUIV_GATES must be empty or enables, not $EQUIV_GATES" >&2; exit 1 ;;
  esac
  # Pulses on clocks and crossings between them go unchecked here, and are left to the sign-off.
  [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ] && echo "control_rule: off"
  [ -n "${EQUIV_HINTS:-}" ] && echo "hints: ['in/hints']"
  echo "threads: ${EQUIV_THREADS:-1}"
  echo "budget_wall_s: $EQUIV_WALL_S"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
echo "equivalence of $EQUIV_TOP: exit $status"
exit $status
