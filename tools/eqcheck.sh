#!/usr/bin/env bash
# eqcheck of a mru netlist against the RTL of rtl/files.f, or against the RTL of an earlier commit
#   tools/eqcheck.sh --work DIR (--odb PLACED.odb | --netlist SYNTH.v) [--hints DIR] [--edit EDIT.tcl]
#                    [--golden-rev REV [--golden-patch FILE.patch]]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd -P)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
synthesis=${SYNTHESIS:-gatesyn}
place_route=${OPENROAD_EXE:-laypnr}
equivalence=${EQUIVALENCE:-eqcheck}
threads=${EQCHECK_THREADS:-4}
wall_s=${EQCHECK_WALL_S:-1800}

work=""
odb=""
netlist=""
hints=$root/build/synth/stages
edit=""
golden_rev=""
golden_patch=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --odb) odb=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --hints) hints=$2; shift 2 ;;
        --edit) edit=$2; shift 2 ;;
        --golden-rev) golden_rev=$2; shift 2 ;;
        --golden-patch) golden_patch=$2; shift 2 ;;
        *) echo "eqcheck.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ -z "$work" ] || [ -z "$odb$netlist" ] || { [ -n "$odb" ] && [ -n "$netlist" ]; }; then
    echo "eqcheck.sh: give --work and one of --odb or --netlist" >&2
    exit 2
fi
if [ -n "$edit" ] && [ -z "$odb" ]; then
    echo "eqcheck.sh: --edit works on a placed database (--odb)" >&2
    exit 2
fi
if [ -n "$golden_patch" ] && [ -z "$golden_rev" ]; then
    echo "eqcheck.sh: --golden-patch applies to the RTL of --golden-rev" >&2
    exit 2
fi
if [ -n "$golden_rev" ] && ! git -C "$root" rev-parse --verify --quiet "$golden_rev^{commit}" > /dev/null; then
    echo "eqcheck.sh: no commit $golden_rev" >&2
    exit 2
fi
for tool in "$synthesis" "$place_route" "$equivalence"; do
    command -v "$tool" > /dev/null || { echo "eqcheck.sh: $tool not found" >&2; exit 2; }
done
for input in ${odb:+"$odb"} ${netlist:+"$netlist"} "$hints" ${edit:+"$edit"} ${golden_patch:+"$golden_patch"} "$root/rtl/files.f"; do
    [ -e "$input" ] || { echo "eqcheck.sh: $input is missing" >&2; exit 2; }
done
odb=${odb:+$(realpath "$odb")}
netlist=${netlist:+$(realpath "$netlist")}
hints=$(realpath "$hints")
edit=${edit:+$(realpath "$edit")}
golden_patch=${golden_patch:+$(realpath "$golden_patch")}

# eqcheck refuses any path through a symbolic link (build/ is one) and any
# input in its own folder, so it runs in the real folder with inputs in in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "${work:?}"/*
mkdir -p "$work/in"
cd "$work"

# Snapshot of the inputs, taken first because RTL and layout can change under a running check
if [ -n "$odb" ]; then
    cp "$odb" in/layout.odb
else
    cp "$netlist" in/netlist.v
fi
cp -r "$hints" in/stages
sources=()
newer=()
while read -r line; do
    line=${line%%#*}
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    [ -n "$line" ] || continue
    mkdir -p "in/$(dirname "$line")"
    cp "$root/$line" "in/$line"
    [ "$root/$line" -ot "$odb$netlist" ] || newer+=("$line")
    sources+=("in/$line")
done < "$root/rtl/files.f"

# With --golden-rev the reference comes from that commit's RTL (and its file
# list), so a restructured RTL is proved against the one it replaces. The
# netlist must then come from synthesis of the current RTL.
if [ -n "$golden_rev" ]; then
    mkdir -p in/golden
    git -C "$root" archive "$golden_rev" rtl | tar -x -C in/golden
    if [ -n "$golden_patch" ]; then
        patch -s -d in/golden -p1 < "$golden_patch" || { echo "eqcheck.sh: $golden_patch does not apply" >&2; exit 2; }
    fi
    sources=()
    while read -r line; do
        line=${line%%#*}
        line=${line%%//*}
        line=$(echo "$line" | xargs)
        [ -n "$line" ] || continue
        [ -f "in/golden/$line" ] || { echo "eqcheck.sh: $line is not in $golden_rev" >&2; exit 2; }
        sources+=("in/golden/$line")
    done < in/golden/rtl/files.f
    echo "eqcheck.sh: reference from the RTL of $(git -C "$root" rev-parse --short "$golden_rev")${golden_patch:+ with $(basename "$golden_patch")}"
fi

# Slow-corner cells of every threshold the flow may use, and the SRAMs
lib_dir=$(realpath "$flow_home/platforms/asap7/lib/NLDM")
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram7_256x256 fakeram_32x46 fakeram7_2048x39; do
    libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "eqcheck.sh: $lib is missing" >&2; exit 2; }
    lib_args+=(--lib "$lib")
done

# Candidate. The placed netlist carries the stitched chains, so its scan
# outputs come off (and off the reference) and scan_en is held at 0 below.
remove_ports=()
constants=""
if [ -n "$odb" ]; then
    EQCHECK_ODB=in/layout.odb EQCHECK_NETLIST=in/netlist.v EQCHECK_EDIT=$edit \
        "$place_route" -exit "$root/tools/eqcheck_netlist.tcl" > netlist.log 2>&1 \
        || { tail -20 netlist.log; exit 2; }
    remove_ports=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
    grep -E "^(eqcheck netlist|bad case):" netlist.log || true
fi

# Reference from the RTL
"$synthesis" ref --top mru "${lib_args[@]}" "${remove_ports[@]}" \
    --findings in/reference.findings -o in/reference.v "${sources[@]}" > reference.log 2>&1 \
    || { tail -20 reference.log; exit 2; }

# Job. core_clk, lnk_clk and scan_clk are all clocks, so control_rule is off
# and glitches on clocks and resets go unchecked.
liberty=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'mru'
verilog_design2_top: 'mru'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'lnk_clk', 'scan_clk']
control_rule: off
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof: 2 (no answer) can hide a real difference
status=0
"$equivalence" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/^.*\] //' || echo "eqcheck.sh: no verdict in $work/eqcheck.out"
if ! python3 - report.json <<'EOF'; then
import json, sys
report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
resources = report.get("resources", {})
print(f"eqcheck.sh: {report.get('verdict')}, {counted.get('outputs_compared')} outputs and "
      f"{counted.get('box_pins_compared')} box pins compared, {resources.get('wall_s', 0):.0f} s, "
      f"peak {resources.get('peak_rss_mb')} MB")
sys.exit(0 if report.get("verdict") == "EQUIVALENT" else 1)
EOF
    [ "$status" -ne 0 ] || status=1
fi
if [ "$status" -ne 0 ] && [ ${#newer[@]} -gt 0 ]; then
    echo "eqcheck.sh: note that ${newer[*]} changed after $(basename "$odb$netlist") was written"
fi
echo "eqcheck.sh: exit $status, logs in $work"
exit "$status"
