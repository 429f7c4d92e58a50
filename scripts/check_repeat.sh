#!/bin/sh
# A stage run again from the same input database must write a database equal to the build's, byte for
# byte. usage: check_repeat.sh SCRIPT INPUT OUTPUT WORK [INPUT_DB]
# INPUT_DB replaces the build's input (the check's bad case); OUTPUT is always compared with the build's.
set -eu
script=$1
input=$2
output=$3
work=$4
input_db=${5:-$FLOW_DIR/$input}
openroad_run="stdbuf -oL openroad -no_init -no_splash -exit -threads 6"

for file in "$input_db" "$FLOW_DIR/$output" "$FLOW_DIR/kit/kit.tcl" "$script"; do
    if [ ! -f "$file" ]; then
        echo "check-repeat: FAIL, $file is missing"
        exit 1
    fi
done

# scratch flow folder
rm -rf "$work"
mkdir -p "$work/logs"
ln -s "$(cd "$FLOW_DIR/kit" && pwd)" "$work/kit"
cp "$input_db" "$work/$input"
if ! FLOW_DIR=$work $openroad_run "$script" > "$work/logs/stage.log" 2>&1; then
    tail -n 20 "$work/logs/stage.log"
    echo "check-repeat: FAIL, $script stopped (log $work/logs/stage.log)"
    exit 1
fi

first=$(sha1sum < "$FLOW_DIR/$output" | cut -c1-40)
second=$(sha1sum < "$work/$output" | cut -c1-40)
if [ "$first" = "$second" ]; then
    echo "check-repeat: $output written again by $script from $input is identical (sha1 $first)"
    exit 0
fi

# what differs, as DEF
for db in "$FLOW_DIR/$output" "$work/$output"; do
    name=$(basename "$(dirname "$db")")
    DB=$db DEF=$work/$name.def $openroad_run scripts/write_def.tcl > "$work/logs/def_$name.log" 2>&1 \
        || { echo "check-repeat: FAIL, no DEF of $db (log $work/logs/def_$name.log)"; exit 1; }
done
build_def=$work/$(basename "$(dirname "$FLOW_DIR/$output")").def
repeat_def=$work/$(basename "$work").def
diff "$build_def" "$repeat_def" > "$work/def.diff" || true
echo "check-repeat: FAIL, $output written again by $script from $input differs (sha1 $first against $second)"
echo "check-repeat: $(grep -c '^[<>]' "$work/def.diff") DEF lines differ, $(grep -c '^[<>] *- ' "$work/def.diff") of them component, pin or net lines; the first:"
grep '^[<>]' "$work/def.diff" | head -n 6
exit 1
