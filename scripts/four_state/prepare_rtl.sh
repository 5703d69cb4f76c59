#!/usr/bin/env bash
# usage: prepare_rtl.sh OUT_DIR [BAD_INPUT]
# Writes OUT_DIR/files.f, the source list of the four-state run.
#
# Icarus 13 elaborates a generate loop in time that grows with the square of
# the number of instances of its module, and took over 30 minutes on the eight
# lanes. Each lane instance therefore gets its own renamed copy of the modules
# that hold generate loops, which brought elaboration to about two minutes.
# No statement of the RTL is changed, only module names.
set -euo pipefail

out=$1
bad=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
unique="dec_lane uf_array uf_node uf_compare"
pattern=$(echo $unique | sed 's/ /|/g')

rm -rf "$out/rtl"
mkdir -p "$out/rtl"

for lane in 0 1 2 3 4 5 6 7; do
  for module in $unique; do
    sed -E "s/\\b($pattern)\\b/\\1_$lane/g" "$rtl/$module.sv" > "$out/rtl/${module}_$lane.sv"
  done
done
sed -E 's/^(\s*)dec_lane u_lane([0-7]) \(/\1dec_lane_\2 u_lane\2 (/' "$rtl/daffodil_dec.sv" > "$out/rtl/daffodil_dec.sv"
test "$(grep -c '^\s*dec_lane_[0-7] u_lane[0-7] (' "$out/rtl/daffodil_dec.sv")" -eq 8

for file in "$rtl"/*.sv; do
  module=$(basename "$file" .sv)
  case " $unique daffodil_dec dec_pkg " in
    *" $module "*) ;;
    *) cp "$file" "$out/rtl/$module.sv" ;;
  esac
done

# bad inputs that the check must reject
mutate() {
  local file=$out/rtl/$1
  local expression=$2
  cp "$file" "$file.orig"
  sed -i -E "$expression" "$file"
  if cmp -s "$file" "$file.orig"; then
    echo "four-state: bad input $bad did not change $1" >&2
    exit 1
  fi
  rm "$file.orig"
  echo "four-state: bad input $bad applied to $1"
}

case "$bad" in
  "") ;;
  unreset_frame)
    # the Pauli frame loses its reset
    mutate frame_tracker.sv 's/if \(!rst_n\) begin/if (1'"'"'b0) begin/'
    ;;
  stream_start)
    # every step is taken as continuing a stream, so the first step of a stream
    # reads the never-written round before it
    mutate lane_loader.sv 's/first <= step_first;/first <= 1'"'"'b0;/'
    ;;
  *)
    echo "four-state: unknown bad input $bad" >&2
    exit 1
    ;;
esac

{
  echo "$rtl/dec_pkg.sv"
  ls "$out"/rtl/*.sv
  echo "$root/models/fakeram7_128x64.sv"
  echo "$root/models/fakeram7_64x28.sv"
} > "$out/files.f"
