#!/bin/bash
# Runs one make target with BUILD spelt several ways and fails if any stage reran
set -u
target=$1
build=$2
out=$3
threads=${THREADS:-4}
mkdir -p "$out"

snapshot() {
  find "$build/" -maxdepth 1 -type f \( -name '*.odb' -o -name '*.v' -o -name '*.def' -o -name '*.gds' -o -name '*.stamp' \) \
    -printf '%f %T@\n' | sort
}

# SPELLINGS
spellings=("$(realpath -s "$build")" "$(realpath "$build")")
if [[ $build != /* ]]; then
  spellings+=("./$build" "$build/")
fi
snapshot > "$out/before.txt"
if [ ! -s "$out/before.txt" ]; then
  echo "FAIL $build holds no stage outputs"
  exit 1
fi

status=0
index=0
for spelling in "${spellings[@]}"; do
  index=$((index + 1))
  if ! make --no-print-directory "$target" BUILD="$spelling" THREADS="$threads" > "$out/make_$index.log" 2>&1; then
    echo "FAIL make $target with BUILD=$spelling stopped, see $out/make_$index.log"
    status=1
  fi
  if grep -q "inputs changed" "$out/make_$index.log"; then
    echo "FAIL make $target with BUILD=$spelling found changed inputs: $(grep -h "inputs changed" "$out/make_$index.log" | tr '\n' ' ')"
    status=1
  fi
done
snapshot > "$out/after.txt"
changed=$(diff "$out/before.txt" "$out/after.txt" | sed -n 's/^> \([^ ]*\) .*/\1/p' | tr '\n' ' ')
if [ -n "$changed" ]; then
  echo "FAIL stage outputs rewritten: $changed"
  status=1
fi
if [ $status = 0 ]; then
  echo "PASS make $target with BUILD spelt ${#spellings[@]} ways reran no stage: ${spellings[*]}"
fi
exit $status
