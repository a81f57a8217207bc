# ===========================================================================
# record.sh : pass and fail tally for check scripts
# ===========================================================================
# Sourced with PREFIX and LOGS set.

passed=0
failed=0
failures=""

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "$PREFIX: $1 passed"
    else
        failed=$((failed + 1))
        failures="$failures $1"
        echo "$PREFIX: $1 FAILED (log $LOGS/$1.log)"
        tail -n 30 "$LOGS/$1.log"
    fi
}

summary() {
    echo "$PREFIX: failed:${failures:- none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
