# Steps of scripts/ci.sh and scripts/signoff.sh: each passes or fails on its
# own, with its log in $out, and finish counts them.
# Steps may run in background lanes, so every verdict is appended to a file
# rather than kept in shell variables, and each report is printed in one write.
results="$out/steps.txt"
: > "$results"

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS $name" >> "$results"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$results"
        printf '%s\n' "FAIL $name ($((SECONDS - start)) s), last lines of $log:" \
            "$(tail -15 "$log" | sed 's/^/    /')"
    fi
}

# finish [EXPECTED]: with EXPECTED, a step that left no verdict (its lane
# died) counts as failed
finish() {
    local passed failed
    local failures=()
    passed=$(grep -c '^PASS ' "$results")
    failed=$(grep -c '^FAIL ' "$results")
    mapfile -t failures < <(awk '$1 == "FAIL" {print $2}' "$results")
    if [ $# -gt 0 ] && ((passed + failed < $1)); then
        failures+=("($(($1 - passed - failed)) without a verdict)")
        failed=$(($1 - passed))
    fi
    if ((failed)); then
        echo "failed: ${failures[*]}"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
