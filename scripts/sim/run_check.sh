# Simulation check runner

name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
printf '%q ' "$@" > "$log.cmd"
echo >> "$log.cmd"

# Run the simulation, showing its progress
echo "$name: started, log $log"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# A pass needs a clean exit and the bench's own PASS line, and no FAIL line
if [ $status -ne 0 ]; then
    reason="the simulator exited with $status"
elif ! grep -qE '^[A-Za-z ]+: PASS' "$log"; then
    reason="the bench printed no PASS line"
elif grep -qE '^[A-Za-z ]+: FAIL' "$log"; then
    reason="the bench printed a FAIL line"
else
    echo "$name: PASS in $seconds s"
    exit 0
fi
echo "$name: FAIL in $seconds s, $reason"
exit 1
