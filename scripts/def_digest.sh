#!/bin/sh
# SHA-256 of the DEF written from each stage's checkpoint in a build folder
set -eu
flow=${1:?usage: def_digest.sh FLOW_DIR [STAGE...]}
shift
stages=${*:-floorplan macros pins pdn global_place place cts global_route detail_route eco final}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for stage in $stages; do
  odb=$flow/$stage/fhgw.odb
  if [ ! -f "$odb" ]; then
    echo "def_digest: $odb is missing" >&2
    exit 1
  fi
  printf 'read_db %s\nwrite_def %s\n' "$odb" "$work/$stage.def" > "$work/def.tcl"
  if ! openroad -no_init -no_splash -exit "$work/def.tcl" > "$work/$stage.log" 2>&1 || [ ! -s "$work/$stage.def" ]; then
    cat "$work/$stage.log" >&2
    echo "def_digest: no DEF written from $odb" >&2
    exit 1
  fi
  echo "$stage $(sha256sum < "$work/$stage.def" | cut -c1-16)"
done
