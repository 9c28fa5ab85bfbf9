# Make targets run as counted steps

passed=0
failed=0
open=0
failures=""
open_steps=""
step_logs=${step_logs:-build/ci}
mkdir -p "$step_logs"

# Tell whether signoff/pending holds a row under this step's name
listed_open() {
    awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' signoff/pending
}

# Run one make target and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if make --no-print-directory "$@" > "$step_logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
        if listed_open "$name"; then
            echo "   signoff/pending still lists $name: remove the row"
            failed=$((failed + 1))
            failures="$failures $name"
        fi
    elif listed_open "$name"; then
        open=$((open + 1))
        open_steps="$open_steps $name"
        echo "   OPEN after $((SECONDS - start)) s, listed in signoff/pending; last lines of $step_logs/$name.log:"
        tail -12 "$step_logs/$name.log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED in $((SECONDS - start)) s; last lines of $step_logs/$name.log:"
        tail -25 "$step_logs/$name.log" | sed 's/^/   | /'
    fi
}

# Print the count and set the exit status
finish() {
    echo
    if [ -n "$open_steps" ]; then
        echo "open:$open_steps"
    fi
    if [ -n "$failures" ]; then
        echo "failed:$failures"
    fi
    echo "$passed passed, $open open, $failed failed"
    [ "$failed" -eq 0 ]
}
