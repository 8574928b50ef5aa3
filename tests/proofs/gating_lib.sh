# Shared steps of the clock-gating proofs, sourced by each proof's script
# from the project's root. A proof compares a gated unit with release 1.1's
# ungated one, taken from the release commit at run time. The script sets
# rtl (the unit's file), copy (where the unit under proof goes), proof (the
# SBY file) and out (the build folder).

release=5376641

# released PATH MODULE FOLDER: release 1.1's module, renamed MODULE_released
released() {
    local path=$1
    local module=$2
    local folder=$3
    # Release 1.1's RTL is release 1.0's rtl/ with the wake patch on top, so
    # a unit that the patch touches can't be read from rtl/ alone.
    if git show "$release:eco/wake/rtl.patch" | grep -q "^+++ b/$path$"; then
        echo "FAIL: the wake patch of release 1.1 changes $path"
        return 1
    fi
    if ! git show "$release:$path" > "$folder/$module.orig.sv"; then
        echo "FAIL: $path is not readable at $release"
        return 1
    fi
    sed "s/^module $module /module ${module}_released /" "$folder/$module.orig.sv" \
        > "$folder/${module}_released.sv"
    if ! grep -q "^module ${module}_released " "$folder/${module}_released.sv"; then
        echo "FAIL: no module $module in $path at $release"
        return 1
    fi
}

# variant SOURCE TARGET [SED-EXPRESSION]: the unit under proof, as it is or
# changed by the expression, which must change it
variant() {
    local source=$1
    local target=$2
    if [ $# -eq 2 ]; then
        cp "$source" "$target"
        return 0
    fi
    sed -e "$3" "$source" > "$target"
    if cmp -s "$source" "$target"; then
        echo "FAIL: the expression $3 changes nothing in $source"
        return 1
    fi
}

# verdict SBY-FILE TASK FOLDER: PASS, FAIL or ERROR (anything else, such as
# an undecided induction, counts as ERROR)
verdict() {
    local sby_file=$1
    local task=$2
    local folder=$3
    local start=$SECONDS
    (cd tests/proofs && sby -f -d "../../$folder" "$sby_file" "$task" > "../../$folder.log" 2>&1)
    local result=ERROR
    for status in PASS FAIL; do
        if [ -e "$folder/$status" ]; then
            result=$status
        fi
    done
    echo "$result $((SECONDS - start)) s"
}

# check NAME EXPECTED TASK [SED-EXPRESSION]: runs the proof on the unit, or
# on a copy changed by the expression, and counts a verdict other than the
# expected one in failures. A failed proof names the assertion that failed.
failures=0
check() {
    local name=$1
    local expected=$2
    local task=$3
    shift 3
    if ! variant "$rtl" "$copy" "$@"; then
        failures=$((failures + 1))
        return
    fi
    local result
    result=$(verdict "$proof" "$task" "$out/$name")
    local where=""
    local place
    place=$(grep -m1 -o "failed assertion .* at [^ ]*" "$out/$name.log" | sed 's/.* at //')
    if [ -n "$place" ]; then
        local file=${place%%:*}
        local line=${place#*:}
        line=${line%%.*}
        where=", assertion $file:$line: $(sed -n "${line}p" "tests/proofs/$file" | sed 's/^ *//')"
    fi
    echo "$name: ${result%% *} in ${result#* }, must be $expected$where"
    if [ "${result%% *}" != "$expected" ]; then
        echo "  log $out/$name.log"
        failures=$((failures + 1))
    fi
}
