#!/usr/bin/env bash
# ============================================================================
# run.sh : eqcheck job of bachata_ifu against the RTL or a netlist
# ============================================================================
set -euo pipefail

work=""
golden=""
netlist=""
hints=""
libs=""
sources=""
threads=4
scan=0
mutate=""
expect_fail=0
budget=5400

while [ $# -gt 0 ]; do
    case "$1" in
        --work)        work=$2;    shift 2 ;;
        --golden)      golden=$2;  shift 2 ;;
        --netlist)     netlist=$2; shift 2 ;;
        --hints)       hints=$2;   shift 2 ;;
        --libs)        libs=$2;    shift 2 ;;
        --sources)     sources=$2; shift 2 ;;
        --threads)     threads=$2; shift 2 ;;
        --budget)      budget=$2;  shift 2 ;;
        --mutate)      mutate=$2;  shift 2 ;;
        --scan)        scan=1;     shift ;;
        --expect-fail) expect_fail=1; shift ;;
        *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
done

for needed in "$work" "$netlist" "$libs"; do
    [ -n "$needed" ] || { echo "run.sh: --work, --netlist and --libs are needed" >&2; exit 2; }
done
[ -n "$golden$sources" ] || { echo "run.sh: --sources or --golden is needed" >&2; exit 2; }
[ -f "$netlist" ] || { echo "run.sh: no netlist $netlist" >&2; exit 2; }
[ -z "$golden" ] || [ -f "$golden" ] || { echo "run.sh: no golden netlist $golden" >&2; exit 2; }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/ below it.
rm -rf "$work"
mkdir -p "$work/in"
real_work=$(realpath "$work")

liberty=""
for lib in $libs; do
    liberty="$liberty, '$(realpath "$lib")'"
done
liberty="[${liberty#, }]"

cp "$netlist" "$real_work/in/netlist.v"
if [ -n "$mutate" ]; then
    sed -i -f "$mutate" "$real_work/in/netlist.v"
    cmp -s "$netlist" "$real_work/in/netlist.v" && { echo "run.sh: $mutate changed nothing" >&2; exit 2; }
fi

# Golden netlist
if [ -n "$golden" ]; then
    cp "$golden" "$real_work/in/golden.v"
fi

# Scan outputs are not in the RTL's function: take them off both sides.
remove_port=()
if [ "$scan" = 1 ]; then
    remove_port=(--remove-port scan_out)
    copies=("$real_work/in/netlist.v")
    if [ -n "$golden" ]; then
        copies+=("$real_work/in/golden.v")
    fi
    perl -0pi -e 's{(module\s+bachata_ifu\s*\()(.*?)(\);)}{
                      my ($head, $ports, $tail) = ($1, $2, $3);
                      $ports =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*|\bscan_out\b//;
                      "$head$ports$tail"}se;
                  s{^(\s*)output(\s[^;]*\bscan_out\s*;)}{$1wire$2}m' "${copies[@]}"
fi

# Spare cells have tied inputs, and a spare flop feeds only the next scan
# input, which scan_en at 0 leaves unread: take them off the netlist's copy
# and tie the scan nets they drove.
if [ "$scan" = 1 ]; then
    perl -0pi -e 's/^[ \t]*\w+[ \t]+spare_\w+[ \t]*\([^;]*\);\n//gm;
                  my @q = /^\s*wire\s+(spare_\w+_scan_q)\s*;/mg;
                  my $tie = join("", map { "  assign $_ = 1\x27b0;\n" } @q);
                  s/^endmodule/${tie}endmodule/m' "$real_work/in/netlist.v"
    if grep -q "^[ \t]*\w\+[ \t]\+spare_\w\+[ \t]*(" "$real_work/in/netlist.v"; then
        echo "run.sh: spare cells are left in the netlist copy" >&2; exit 2
    fi
fi

# RTL reference
if [ -z "$golden" ]; then
    lib_words=()
    for lib in $libs; do
        lib_words+=(--lib "$lib")
    done
    gatesyn ref --top bachata_ifu "${lib_words[@]}" "${remove_port[@]}" \
        --findings "$real_work/in/ref.findings" -o "$real_work/in/ref.v" $sources \
        > "$real_work/ref.log" 2>&1 || { tail -20 "$real_work/ref.log"; exit 2; }
fi

hint_line=""
if [ -n "$hints" ]; then
    cp -r "$hints" "$real_work/in/stages"
    hint_line="hints: ['in/stages']"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Two clocks need control_rule off, so glitches and the clk/pclk crossings are
# not judged here; the crossing check of sign-off covers them.
{
    echo "input_paths:"
    if [ -n "$golden" ]; then
        echo "  - ['in/golden.v']"
        echo "  - ['in/netlist.v']"
    else
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    fi
    echo "verilog_design1_top: 'bachata_ifu'"
    echo "verilog_design2_top: 'bachata_ifu'"
    echo "liberty_files: $liberty"
    echo "mode: replace"
    if [ -z "$golden" ]; then
        echo "golden_x: free"
        echo "coarse_cells: true"
    fi
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    if [ "$scan" = 1 ]; then
        echo "constants: {scan_en: 0}"
        echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"

    fi
    [ -n "$hint_line" ] && echo "$hint_line"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$real_work/job.yaml"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
status=0
(cd "$real_work" && eqcheck --config job.yaml > run.out 2>&1) || status=$?
tail -5 "$real_work/run.out"

if [ "$expect_fail" = 1 ]; then
    if [ "$status" = 1 ]; then
        echo "eqcheck found the changed netlist not equivalent, as expected"
        exit 0
    fi
    echo "eqcheck ended with $status on a changed netlist, where 1 was expected" >&2
    exit 1
fi

if [ "$status" = 0 ]; then
    echo "eqcheck: equivalent ($real_work)"
else
    echo "eqcheck: failed with exit $status ($real_work)" >&2
fi
exit "$status"
