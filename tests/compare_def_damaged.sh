#!/usr/bin/env bash
# DEF comparison on damaged copies
# An identical copy must pass, and each damaged copy must fail on the item that it changes.
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
def=${DEF:-build/gxb_slice/final.def}
out=${CHECK_OUT:-build/checks}/compare_def_damaged
mkdir -p "$out"
missed=0

if [ ! -f "$def" ]; then
    echo "compare_def_damaged: FAIL $def does not exist"
    exit 1
fi

# Pick the first signal pin and the one after it
read -r pin next_pin < <(awk '/^PINS /{p=1; next} /^END PINS/{exit}
    p && /^ *- / && !/SPECIAL/ {names = names " " $2; if (++n == 2) {print names; exit}}' "$def")
if [ -z "$pin" ] || [ -z "$next_pin" ]; then
    echo "compare_def_damaged: FAIL no two signal pins in $def"
    exit 1
fi
echo "compare_def_damaged: damaging pins $pin and $next_pin of $def"

# Rewrite one pin's statement, replacing a pattern by a text
damage_pin() {
    local name=$1 pattern=$2 replacement=$3 target=$4
    awk -v name="$name" -v pattern="$pattern" -v replacement="$replacement" '
        /^PINS /{p=1}
        /^END PINS/{p=0}
        p && /^ *- / {inside = ($2 == name)}
        {
            if (p && inside) {
                sub(pattern, replacement)
            }
            print
        }' "$def" > "$target"
}

# Write the copies
cp "$def" "$out/identical.def"
awk -v name="$pin" '
    /^PINS /{p=1}
    /^END PINS/{p=0}
    p && /^ *- / {inside = ($2 == name)}
    {
        if (p && inside && ($1 == "+") && ($2 == "FIXED" || $2 == "PLACED")) {
            $4 = $4 + 180
            $0 = "        " $0
        }
        print
    }' "$def" > "$out/moved.def"
damage_pin "$next_pin" 'LAYER M3' 'LAYER M4' "$out/layer.def"
damage_pin "$pin" 'DIRECTION INPUT' 'DIRECTION OUTPUT' "$out/direction.def"
sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)/DIEAREA ( 0 0 ) ( \1 1\2 )/' "$def" > "$out/diearea.def"
awk -v name="$pin" '/^PINS /{p=1} /^END PINS/{p=0} p && /^ *- /{skip = ($2 == name)}
    { if (!(p && skip)) print }' "$def" > "$out/missing_pin.def"
for name in moved layer direction diearea missing_pin; do
    if cmp -s "$def" "$out/$name.def"; then
        echo "compare_def_damaged: FAIL the $name damage changed nothing in $def"
        exit 1
    fi
done

# Run the comparison on one copy and check its verdict and the item that it names
expect() {
    local name=$1 status_wanted=$2 item=$3 count=${4:-1}
    local log=$out/$name.log
    "$python" scripts/compare_def.py "$def" "$out/$name.def" > "$log" 2>&1
    local status=$?
    if [ "$status_wanted" = pass ]; then
        if [ $status -eq 0 ] && grep -q '^compare_def: PASS' "$log"; then
            echo "compare_def_damaged: PASS $name passed as expected"
            return
        fi
    elif [ $status -ne 0 ] && grep -qF "compare_def: DIFFERS $item" "$log" && \
         [ "$(grep -c '^compare_def: DIFFERS' "$log")" -eq "$count" ]; then
        echo "compare_def_damaged: PASS $name failed as expected: $(grep '^compare_def: DIFFERS' "$log" | cut -c22- | paste -sd ';')"
        return
    fi
    echo "compare_def_damaged: FAIL $name exited $status, expected to $status_wanted on '$item', see $log"
    missed=$((missed + 1))
}

expect identical pass ""
expect moved fail "pin $pin port 0 place and orientation"
expect layer fail "pin $next_pin port 0 layer: M3 -> M4"
expect direction fail "pin $pin direction"
expect diearea fail "diearea"
expect missing_pin fail "pin $pin: missing"

# A missing file must fail too
if "$python" scripts/compare_def.py "$def" "$out/no_such.def" > "$out/no_such.log" 2>&1; then
    echo "compare_def_damaged: FAIL a missing DEF passed"
    missed=$((missed + 1))
else
    echo "compare_def_damaged: PASS a missing DEF failed as expected"
fi

if [ $missed -gt 0 ]; then
    echo "compare_def_damaged: FAIL $missed cases were not seen"
    exit 1
fi
echo "compare_def_damaged: PASS every case gave the expected verdict"
