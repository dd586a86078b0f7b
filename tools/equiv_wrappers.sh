#!/usr/bin/env bash
set -uo pipefail

out=$1
base=$2
synth_liberty=$3
equiv_liberty=$4

if [[ $(realpath -m "$out") != "$(realpath -ms "$out")" ]]; then
    echo "equiv-wrappers: $out lies behind a symbolic link"
    exit 1
fi
mkdir -p "$out"
out=$(realpath "$out")
summary=$out/summary.txt
: > "$summary"
failed=0

# MACRO VIEWS
# The macros' Liberty views serve the comparison at the macro pins only.
# With the behavioural models read in their place the memory becomes
# registers, and the standard cells are read alone.
standard_cells() {
    local lib
    for lib in $1; do
        [[ $lib == *fake* ]] || echo "$lib"
    done
}
synth_cells=$(standard_cells "$synth_liberty" | tr '\n' ' ')
equiv_cells=$(standard_cells "$equiv_liberty" | tr '\n' ' ')

declare -A macro=(
    [sram_256x64]=fakeram_256x64
    [rf_128x64]=fakeregfile_128x64
    [rf_32x46]=fakeregfile_32x46
)

# The fault turns one gate's enable around.
declare -A fault=(
    [sram_256x64]=ce
    [rf_128x64]=wen
    [rf_32x46]=ren
)

# $1 folder, $2 top, $3 libraries, rest sources
synthesize() {
    local folder=$1 top=$2 libs=$3
    shift 3
    mkdir -p "$folder"
    gatesyn --run-record "$folder/run.json" tools/synth_wrapper.tcl \
        "$top" "$folder" "$libs" "$*" > "$folder/synth.log" 2>&1
}

# $1 job folder, $2 top, $3 libraries, $4 netlist folder, rest reference sources
check() {
    local job=$1 top=$2 libs=$3 netlist=$4
    shift 4
    rm -rf "$job"
    mkdir -p "$job/in"
    local lib_options=()
    local lib
    for lib in $libs; do
        lib_options+=(--lib "$lib")
    done
    if ! gatesyn ref --top "$top" "${lib_options[@]}" --findings "$job/in/ref.v.findings" \
            -o "$job/in/ref.v" "$@" > "$job/ref.log" 2>&1; then
        echo "reference failed, see $job/ref.log" > "$job/verdict"
        echo 5 > "$job/exit"
        return
    fi
    cp "$netlist/synth.v" "$job/in/net.v"
    cp -r "$netlist/stages" "$job/in/stages"
    cat > "$job/job.yaml" <<EOF
input_paths: [in/ref.v, in/net.v]
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$(echo $libs | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
hints: [in/stages]
budget_wall_s: 900
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF
    local start=$SECONDS
    (cd "$job" && eqcheck --config job.yaml > eqcheck.out 2>&1)
    echo $? > "$job/exit"
    echo $((SECONDS - start)) > "$job/seconds"
    grep -o 'Verdict: .*' "$job/eqcheck.out" | tail -1 > "$job/verdict"
    [[ -s $job/verdict ]] || echo "no verdict line" > "$job/verdict"
}

# $1 label, $2 job folder, $3 exit code wanted, $4 gating (yes or no)
record() {
    local code verdict result
    code=$(cat "$2/exit")
    verdict=$(cut -c1-160 "$2/verdict")
    if [[ $code == "$3" ]]; then
        result=expected
    else
        result=UNEXPECTED
        [[ $4 == yes ]] && failed=1
    fi
    printf '%-28s exit %s (%s) %4s s  %s\n' "$1" "$code" "$result" "$(cat "$2/seconds" 2>/dev/null)" "$verdict" \
        | tee -a "$summary"
}

mkdir -p "$out/base"
for wrapper in sram_256x64 rf_128x64 rf_32x46; do
    model=tb/macros/${macro[$wrapper]}.v
    reference=$out/base/$wrapper.sv
    if ! git show "$base:rtl/$wrapper.sv" > "$reference"; then
        echo "equiv-wrappers: no rtl/$wrapper.sv at $base" | tee -a "$summary"
        failed=1
        continue
    fi

    # MACRO AT ITS PINS
    if synthesize "$out/synth/$wrapper.pins" "$wrapper" "$synth_liberty" rtl/cg_gate.sv "rtl/$wrapper.sv"; then
        check "$out/pins/$wrapper" "$wrapper" "$equiv_liberty" "$out/synth/$wrapper.pins" "$reference"
        record "$wrapper pins" "$out/pins/$wrapper" 1 no
    else
        echo "$wrapper pins: synthesis failed" | tee -a "$summary"
        failed=1
    fi

    # MACRO MODEL IN PLACE
    if synthesize "$out/synth/$wrapper" "$wrapper" "$synth_cells" rtl/cg_gate.sv "rtl/$wrapper.sv" "$model"; then
        check "$out/model/$wrapper" "$wrapper" "$equiv_cells" "$out/synth/$wrapper" "$reference" "$model"
        record "$wrapper model" "$out/model/$wrapper" 0 yes
    else
        echo "$wrapper model: synthesis failed" | tee -a "$summary"
        failed=1
    fi

    # FAULT
    faulty=$out/fault/$wrapper.sv
    mkdir -p "$out/fault"
    sed "s/\.enable      (${fault[$wrapper]})/.enable      (~${fault[$wrapper]})/" "rtl/$wrapper.sv" > "$faulty"
    if [[ $(diff "rtl/$wrapper.sv" "$faulty" | grep -c '^>') != 1 ]]; then
        echo "$wrapper fault: the enable of ${fault[$wrapper]} was not found once" | tee -a "$summary"
        failed=1
        continue
    fi
    if synthesize "$out/synth/$wrapper.fault" "$wrapper" "$synth_cells" rtl/cg_gate.sv "$faulty" "$model"; then
        check "$out/fault/$wrapper" "$wrapper" "$equiv_cells" "$out/synth/$wrapper.fault" "$reference" "$model"
        record "$wrapper fault ~${fault[$wrapper]}" "$out/fault/$wrapper" 1 yes
    else
        echo "$wrapper fault: synthesis failed" | tee -a "$summary"
        failed=1
    fi
done

if [[ $failed == 0 ]]; then
    echo "equiv-wrappers: PASS" | tee -a "$summary"
else
    echo "equiv-wrappers: FAIL" | tee -a "$summary"
fi
exit $failed
