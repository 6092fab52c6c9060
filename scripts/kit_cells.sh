#!/bin/bash
# ----------------------------------------------------------------------------
# kit_cells.sh: kit cell models renamed for every threshold flavour
# ----------------------------------------------------------------------------
# The kit ships Verilog models for its RVT cells only, and the netlists use
# the LVT and SLVT twins (suffix _L, _SL), whose function is the same. The
# models are copied under each suffix at run time and never kept in the
# repository. Each user-defined primitive appears in several of the kit's
# files, so only its first definition is kept, once. The copies are written
# aside and moved into place, so that checks running side by side never
# read a part-written file.

set -u

target=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=$(ls "$kit"/asap7sc7p5t_*.v 2>/dev/null)
if [ -z "$models" ] || [ ! -f "$kit/empty.v" ]; then
  echo "kit_cells: no cell models under $kit" >&2
  exit 1
fi
mkdir -p "$target"
dir=$(mktemp -d "$target/.new.XXXXXX") || exit 1
trap 'rm -rf "$dir"' EXIT

# ---- Primitives ---------------------------------------------------------------
awk '/^primitive/ { name = $2; sub(/[ (].*/, "", name); keep = !(name in seen); seen[name] = 1 }
     keep { print }
     /^endprimitive/ { keep = 0 }' $models > "$dir/primitives.v"

# ---- Cells --------------------------------------------------------------------
: > "$dir/cells.f"
echo "$target/primitives.v" >> "$dir/cells.f"
for flavour in R L SL; do
  for file in $models; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file"
  done | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$dir/cells_$flavour.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" > "$dir/empty_$flavour.v"
  echo "$target/cells_$flavour.v" >> "$dir/cells.f"
  echo "$target/empty_$flavour.v" >> "$dir/cells.f"
done

primitives=$(grep -c '^primitive' "$dir/primitives.v")
cells=$(grep -c '^module' "$dir/cells_L.v")
if [ "$primitives" -eq 0 ] || [ "$cells" -eq 0 ]; then
  echo "kit_cells: $primitives primitives and $cells cells read from $kit" >&2
  exit 1
fi
for file in "$dir"/*; do
  mv -f "$file" "$target/"
done
echo "kit_cells: $cells cells in each of R, L and SL, $primitives primitives, from $kit"
