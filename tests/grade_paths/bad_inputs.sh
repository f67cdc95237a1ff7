#!/usr/bin/env bash
# Bad inputs that scripts/grade_paths.py must refuse: each case must end
# non-zero with its own message. Arguments: a routed DEF and sign-off's ss
# SPEF of it, the layout tool and a scratch folder.
set -u
def=$1
spef=$2
tool=$3
scratch=$4
mkdir -p "$scratch"

# Damaged inputs: a DEF cut off in its components, a SPEF without its last
# quarter of nets, and a tool that writes a record that the script does not
# know
head -c 20000000 "$def" > "$scratch/cut.def"
awk '/^\*D_NET/ { nets++ } nets < 60000' "$spef" > "$scratch/half.spef"
cat > "$scratch/garbled_tool.sh" <<'TOOL'
#!/bin/sh
printf 'grade\t90\t11.111\tss\tsetup\nslack of everything\t-0.1\nend\n' > "$GRADE_OUT"
TOOL
chmod +x "$scratch/garbled_tool.sh"

passed=0
failed=0
expect() {
    local name=$1 pattern=$2
    shift 2
    if output=$("$@" 2>&1); then
        echo "FAIL $name: exit 0"
        failed=$((failed + 1))
    elif grep -q "$pattern" <<< "$output"; then
        echo "PASS $name: $(tail -1 <<< "$output")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: another message: $(tail -1 <<< "$output")"
        failed=$((failed + 1))
    fi
}

expect no-grade "SPEED_GRADE must be one of" env -u SPEED_GRADE python3 scripts/grade_paths.py \
    --def "$def" --spef "$spef" --out "$scratch/out" --tool "$tool"
expect missing-spef "no $scratch/none.spef" env SPEED_GRADE=90 \
    python3 scripts/grade_paths.py --def "$def" --spef "$scratch/none.spef" --out "$scratch/out" --tool "$tool"
expect dead-session "session ended with status" env SPEED_GRADE=90 \
    python3 scripts/grade_paths.py --def "$scratch/cut.def" --spef "$spef" --out "$scratch/out" --tool "$tool"
expect other-spef "have no parasitics" env SPEED_GRADE=90 \
    python3 scripts/grade_paths.py --def "$def" --spef "$scratch/half.spef" --out "$scratch/out" --tool "$tool"
expect unparsed-line "unreadable line" env SPEED_GRADE=90 \
    python3 scripts/grade_paths.py --def "$def" --spef "$spef" --out "$scratch/out" --tool "$scratch/garbled_tool.sh"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
