#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : lane input mutant proof and planted fault
# ---------------------------------------------------------------------------
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=$ROOT/build/formal
SBY_TIMEOUT=${SBY_TIMEOUT:-900}
rm -rf "$WORK"
mkdir -p "$WORK"
cd "$ROOT/tests/formal"
failures=0

report() {
    local verdict=$1 name=$2 seconds=$3 note=$4
    printf '%-4s %-8s %4ss  %s\n' "$verdict" "$name" "$seconds" "$note"
    [ "$verdict" = PASS ] || failures=$((failures + 1))
}

# sby's exit codes: 0 PASS, 2 FAIL, 4 UNKNOWN, 8 TIMEOUT, 16 ERROR
sby_task() {
    local task=$1 want=$2 note=$3
    local start=$SECONDS
    timeout "$SBY_TIMEOUT" sby -f -d "$WORK/$task" sjt_lane_input_equiv.sby "$task" > "$WORK/$task.log" 2>&1
    local code=$?
    local status
    status=$(cut -d' ' -f1 "$WORK/$task/status" 2>/dev/null || echo NONE)
    local seconds=$((SECONDS - start))
    if [ "$want" = PASS ] && [ $code -eq 0 ] && [ "$status" = PASS ]; then
        report PASS "$task" $seconds "$note"
    elif [ "$want" = FAIL ] && [ $code -eq 2 ] && [ "$status" = FAIL ]; then
        local failed
        failed=$(grep -o 'failed assertion .*' "$WORK/$task.log" | head -n 1 | sed 's/.* at //')
        report PASS "$task" $seconds "$note, counterexample at $failed"
    else
        report FAIL "$task" $seconds "expected $want, got $status with exit $code, see $WORK/$task.log"
    fi
}

# ===========================================================================
# Mutant copy against the RTL
# ===========================================================================
# The copy must differ from the RTL by the mutation alone, or the proof
# would be made on a lane input that no longer exists.
start=$SECONDS
diff --suppress-blank-empty "$ROOT/rtl/sjt_lane_input.sv" sjt_lane_input_mutant.sv > "$WORK/copy.diff"
cat > "$WORK/copy.expected" <<'EOF'
2c2
< // sjt_lane_input.sv : lane entry registers and configuration
---
> // sjt_lane_input_mutant.sv : lane input with run_enable loaded outside the start
4c4
< module sjt_lane_input
---
> module sjt_lane_input_mutant
80d79
<                 run_enable     <= run_enable_q;
81a81,85
>             end
>
>             // Inverted load condition
>             if (!start_q) begin
>                 run_enable     <= run_enable_q;
EOF
if cmp -s "$WORK/copy.diff" "$WORK/copy.expected"; then
    report PASS copy $((SECONDS - start)) "mutant differs from rtl/sjt_lane_input.sv by the mutation only"
else
    report FAIL copy $((SECONDS - start)) "mutant copy is out of step with rtl/sjt_lane_input.sv, see $WORK/copy.diff"
fi

# ===========================================================================
# Proof
# ===========================================================================
sby_task prove PASS "equivalent at every depth (abc pdr)"
sby_task bmc PASS "no difference within 30 cycles (smtbmc yices)"

# ===========================================================================
# Planted fault
# ===========================================================================
# The fault never loads run_enable, so the proof must find a start whose
# run_enable differs.
mkdir -p "$WORK/fault"
sed "s/if (!start_q) begin/if (1'b0) begin/" sjt_lane_input_mutant.sv > "$WORK/fault/sjt_lane_input_mutant.sv"
if cmp -s sjt_lane_input_mutant.sv "$WORK/fault/sjt_lane_input_mutant.sv"; then
    report FAIL planted 0 "the fault could not be planted in sjt_lane_input_mutant.sv"
else
    sby_task planted FAIL "proof fails as it must"
fi

[ $failures -eq 0 ]
