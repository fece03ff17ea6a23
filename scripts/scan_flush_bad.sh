#!/usr/bin/env bash
# ============================================================================
# scan_flush_bad.sh  --  the scan flush must reject broken chains
# ============================================================================

# Run as: scripts/scan_flush_bad.sh LEVEL FOLDER NETLIST [BLOCK_NETLIST...]
# Copies the level's netlist twice, once with the SI pin of its first scan
# flip-flop moved to that flip-flop's D net and once with its SE tied low, and
# expects scan_flush.py to find the broken chain in the first and flush
# mismatches in the second.

set -uo pipefail
cd "$(dirname "$0")/.."
level=$1
folder=$2
netlist=$3
shift 3
blocks=("$@")
mkdir -p "$folder"

cat > "$folder/break_chain.py" <<'PY'
import re
import sys

fault, source, target = sys.argv[1:4]
text = open(source).read()
flop = re.search(r"\n\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", text, re.DOTALL)
if flop is None:
    sys.exit("no scan flip-flop in the netlist")
pins = flop.group(3)
if fault == "broken_link":
    data = re.search(r"\.D\(([^()]*)\)", pins).group(1)
    pins = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({data})", pins)
    print(f"{flop.group(2)}: SI moved to its D net {data.strip()}")
else:
    pins = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", pins)
    print(f"{flop.group(2)}: SE tied low")
start, end = flop.span(3)
open(target, "w").write(text[:start] + pins + text[end:])
PY

status=0
for fault in broken_link enable_low; do
    case=$folder/$fault
    mkdir -p "$case"
    if ! python3 "$folder/break_chain.py" $fault "$netlist" "$case/$level.v"; then
        echo "could not make the $fault netlist"
        exit 1
    fi
    python3 scripts/scan_flush.py "$level" "$case/$level.v" "${blocks[@]}" --out "$case" > "$case/flush.log" 2>&1
    result=$?
    cat "$case/flush.log"
    if [ $fault = broken_link ]; then
        expected='^FAIL  chain .*broken'
    else
        expected='^FAIL  chain .*errors [1-9]'
    fi
    if [ $result -ne 0 ] && grep -q "$expected" "$case/flush.log" && tail -n 1 "$case/flush.log" | grep -q '^FAIL'; then
        echo "$fault netlist rejected, as it must be"
    else
        echo "the scan flush did not reject the $fault netlist"
        status=1
    fi
done
exit $status
