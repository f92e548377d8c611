#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
revision=""
if [ "${1:-}" = "--commit" ]; then
  revision="${2:?usage: unit_stats.sh [--commit REVISION] [WORK_FOLDER]}"
  shift 2
fi
work="${1:-$root/build/unit_stats}"
top=hagfish_home

fail() { echo "unit_stats: FAIL, $*"; exit 1; }

command -v yosys > /dev/null || fail "yosys not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
python="${PYTHON_EXE:-python3}"
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"

# LIBERTY, AS IN THE FLOW
# Same corner, VT order and dont-use list as flow/config.mk and mk/flow.mk.
libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
macros=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram7_128x64.lib")
for lib in "${libs[@]}" "${macros[@]}"; do
  [ -f "$lib" ] || fail "missing $lib"
done
lib_args=""
for lib in "${libs[@]}" "${macros[@]}"; do lib_args+=" -liberty $lib"; done
dont_use=""
for cell in '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4_ASAP7*'; do dont_use+=" -dont_use $cell"; done

mkdir -p "$work"
rm -rf "$work"/stat.txt "$work"/stat.json "$work"/top.json "$work"/units.csv "$work/source"

# SOURCES
# Without --commit the working tree is read, and its uncommitted changes to
# rtl are listed beside the results.
if [ -n "$revision" ]; then
  mkdir -p "$work/source"
  git -C "$root" archive "$revision" rtl | tar -x -C "$work/source" || fail "no rtl at $revision"
  rtl_dir="$work/source/rtl"
  git -C "$root" rev-parse "$revision" > "$work/commit.txt"
  : > "$work/rtl_diff.txt"
else
  rtl_dir="$root/rtl"
  git -C "$root" rev-parse HEAD > "$work/commit.txt"
  git -C "$root" diff --stat -- rtl > "$work/rtl_diff.txt"
fi
sources=("$rtl_dir"/*.sv)
[ -f "${sources[0]}" ] || fail "no sources in $rtl_dir"

# HIERARCHICAL SYNTHESIS
# The flow flattens before fine synthesis. Here every module keeps its own
# boundary, so constants and unused outputs are not pushed across ports.
cat > "$work/unit_stats.ys" << EOF
read_liberty -overwrite -setattr liberty_cell -lib ${libs[*]} ${macros[*]}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --threads 2 \
  --top $top --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_128x64 \
  ${sources[*]}
setattr -unset init
hierarchy -check -top $top

synth -top $top -run :fine -noabc
synth -top $top -run fine: -noabc
chformal -remove
opt -purge

techmap -map $FLOW_HOME/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap $lib_args $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_speed.script $lib_args $dont_use -constr $work/abc.constr -D 1250
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -q -o $work/stat.txt stat -top $top $lib_args
tee -q -o $work/stat.json stat -json -top $top $lib_args
select $top
write_json -selected $work/top.json
EOF
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$work/abc.constr"

yosys -q -l "$work/yosys.log" -s "$work/unit_stats.ys" > /dev/null || fail "yosys exited with $?, see $work/yosys.log"
[ -s "$work/stat.json" ] && [ -s "$work/top.json" ] || fail "yosys wrote no statistics"

# CELLS AND FLOPS BY UNIT
# A unit's figures include every module below it. Cells leave out the macros,
# which are counted on their own. Areas are in stat.txt.
"$python" - "$work" "$top" << 'EOF' || fail "unit table not written"
import json, re, sys

work, top = sys.argv[1], sys.argv[2]
text = open(f"{work}/stat.json").read()
stat = json.loads(text[text.index("{"):])
modules = stat["modules"]

def name(module):
    return module.lstrip("\\")

types = {name(m): data.get("num_cells_by_type", {}) for m, data in modules.items()}

def total(module):
    sums = {"cells": 0, "flops": 0, "gates": 0, "macros": 0}
    for cell, count in types[module].items():
        cell = name(cell)
        if cell in types:
            below = total(cell)
            for key in sums:
                sums[key] += count * below[key]
            continue
        if cell.startswith("fake"):
            sums["macros"] += count
            continue
        sums["cells"] += count
        if re.match(r"(ASYNC_)?DFF", cell):
            sums["flops"] += count
        elif cell.startswith("ICG"):
            sums["gates"] += count
    return sums

top_cells = json.load(open(f"{work}/top.json"))["modules"][top]["cells"]
rows = []
own = dict(types[top])
for instance, cell in sorted(top_cells.items()):
    module = cell["type"]
    if module not in types:
        continue
    own[module] -= 1
    rows.append((instance, module, total(module)))
own_types = types[top]
types[top] = {cell: count for cell, count in own.items() if name(cell) not in types}
glue = total(top)
types[top] = own_types
whole = total(top)

with open(f"{work}/units.csv", "w") as out:
    out.write("instance,module,cells,flops,clock_gates,macros\n")
    for instance, module, sums in rows + [("(top level)", top, glue), ("total", top, whole)]:
        out.write(f"{instance},{module},{sums['cells']},{sums['flops']},{sums['gates']},{sums['macros']}\n")
EOF

column -s, -t "$work/units.csv"
echo "unit_stats: RTL of $(cat "$work/commit.txt")${revision:+ ($revision)}, outputs in $work"
[ -s "$work/rtl_diff.txt" ] && { echo "unit_stats: uncommitted changes to rtl"; cat "$work/rtl_diff.txt"; }
exit 0
