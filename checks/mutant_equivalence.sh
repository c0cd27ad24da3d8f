#!/usr/bin/env bash
# Formal equivalence of the RTL with its surviving mutants 18 and 93
# (MUTANT_EQUIVALENCE_RTL=rtl checks/mutant_equivalence.sh, MUTANT_EQUIVALENCE_MUTANTS=control for observable ones)
set -uo pipefail

cd "$(dirname "$0")/.."
rtl="${MUTANT_EQUIVALENCE_RTL:-rtl}"
mutants="${MUTANT_EQUIVALENCE_MUTANTS:-survivors}"
work=build/checks/mutant_equivalence
prove_limit_s=${MUTANT_EQUIVALENCE_PROVE_LIMIT_S:-600}
cover_limit_s=1800
passed=0
failed=0

verdict() {
    printf '%-4s  %-36s %s\n' "$1" "$2" "$3"
    if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

for tool in yosys sby yices-smt2 yosys-abc python3 timeout; do
    command -v "$tool" > /dev/null || verdict FAIL "tool $tool" "not found"
done
[ -d "$rtl" ] || verdict FAIL input "$rtl does not exist"
case "$mutants" in
    survivors) ;;
    control) work=build/checks/mutant_equivalence_control ;;
    *) verdict FAIL input "MUTANT_EQUIVALENCE_MUTANTS is survivors or control, not $mutants" ;;
esac
if [ "$failed" -gt 0 ]; then
    echo "mutant_equivalence: $passed passed, $failed failed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
echo "mutant equivalence check of $rtl, $mutants"

# Mutant edits
# The survivors are the sign-off command's mutants 18 and 93. The controls
# change a nearby bit that the testbench sees, and the proofs must fail
# on them with a counterexample.
hold_path=$'  always_ff @(posedge clock) begin\n    if (keep_beat) begin\n      issue_index <= {beat_count, 1\'b0};'
plane_address="(clear_active ? clear_address : write_position)"
if [ "$mutants" = survivors ]; then
    ingress_mutant="ingress.lane1_discard inverted on its hold path"
    ingress_edit=$'  always_ff @(posedge clock) begin\n    lane1_discard <= ~lane1_discard;\n    if (keep_beat) begin\n      issue_index <= {beat_count, 1\'b0};'
    writer_mutant="clear_address[7] inverted at the address of plane 3"
    writer_edit="(clear_active ? (clear_address ^ {(plane == 3), 7'd0}) : write_position)"
    ingress_item="mutant 93"
    writer_item="mutant 18"
else
    ingress_mutant="ingress.lane1_discard stuck at 1 on its hold path"
    ingress_edit=$'  always_ff @(posedge clock) begin\n    lane1_discard <= 1\'b1;\n    if (keep_beat) begin\n      issue_index <= {beat_count, 1\'b0};'
    writer_mutant="write_position[7] inverted at the address of plane 3"
    writer_edit="(clear_active ? clear_address : (write_position ^ {(plane == 3), 7'd0}))"
    ingress_item="control of 93"
    writer_item="control of 18"
fi

# Copy of an RTL module under a new name with one edit, whose text must match exactly once
mutate() {
    python3 - "$@" <<'EOF'
import sys
source, target, module, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1 or text.count(f"module {module}\n") != 1:
    sys.exit(f"{source}: the edit for {module}_mutant does not match exactly once")
text = text.replace(old, new).replace(f"module {module}\n", f"module {module}_mutant\n")
open(target, "w").write(text)
EOF
}

# Flattened netlist of a harness, with every macro cut out
prepare() {
    local name=$1 top=$2 extra=$3
    shift 3
    yosys -q -l "$work/$name/prepare.log" -p "read_slang -j 1 $* --top $top; hierarchy -top $top; proc; opt_clean;
        delete t:fakeram7_256x32 t:fakeram_256x64 t:fakeram7_64x256; $extra write_json $work/$name/netlist.json" \
        > /dev/null 2>&1
}

model() {
    local name=$1
    shift
    python3 checks/formal_model.py "$work/$name/netlist.json" "$@" > "$work/$name/model.log" 2>&1
    local status=$?
    sed 's/^/INFO  /' "$work/$name/model.log"
    return $status
}

# One sby run on a model
# Only the tool's own PASS counts. A time-out, an undecided proof or an
# unreached cover is a failure.
solve() {
    local name=$1 item=$2 mode=$3 engine=$4 depth=$5 top=$6 skip=${7:-0}
    local directory=$work/$name
    local limit=$prove_limit_s
    [ "$mode" = cover ] && limit=$cover_limit_s
    {
        printf '[options]\nmode %s\ntimeout %s\n' "$mode" "$limit"
        [ "$depth" -gt 0 ] && printf 'depth %s\n' "$depth"
        [ "$skip" -gt 0 ] && printf 'skip %s\n' "$skip"
        printf '\n[engines]\n%s\n\n[script]\nread_json model.json\nprep -top %s\n\n[files]\nmodel.json\n' "$engine" "$top"
    } > "$directory/$mode.sby"

    local start
    start=$(date +%s)
    (cd "$directory" && timeout $((limit + 120)) sby -f "$mode.sby" > "$mode.log" 2>&1)
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local done_line
    done_line=$(grep -E 'DONE \(' "$directory/$mode.log" | tail -1 | sed 's/.*DONE/DONE/')
    grep -E 'summary: +(reached cover|successful)|Property proved|engine_0: Proved output' "$directory/$mode.log" \
        | sed 's/.*\] /INFO  /'
    if [ $status -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ]; then
        verdict PASS "$item" "$engine, $mode, $seconds s"
    else
        local trace
        trace=$(ls "$directory/$mode"/engine_0/trace*.vcd 2>/dev/null | head -1)
        verdict FAIL "$item" "$engine, $mode, $seconds s: ${done_line:-no verdict, exit status $status}${trace:+, counterexample $trace}"
    fi
}

common="$rtl/vaa_pkg.sv checks/formal_boxes.sv"

# Ingress
name=ingress
mkdir -p "$work/$name"
echo "INFO  $ingress_item: $ingress_mutant"
if mutate "$rtl/vaa_ingress.sv" "$work/$name/vaa_ingress_mutant.sv" vaa_ingress "$hold_path" "$ingress_edit" \
    && prepare $name ingress_equivalence \
        "connect -set gold.channel_table.read_data channel_table_data; connect -set mutant.channel_table.read_data channel_table_data;
         connect -set gold.cossin_table.read_data cossin_table_data; connect -set mutant.cossin_table.read_data cossin_table_data;" \
        $common "$rtl/vaa_clock_gate.sv" "$rtl/vaa_sram_256x32.sv" "$rtl/vaa_sram_256x64.sv" "$rtl/vaa_ingress.sv" \
        "$work/$name/vaa_ingress_mutant.sv" checks/ingress_equivalence.sv \
    && model $name "$work/$name/model.json" --top ingress_equivalence --share gold mutant --own lane1_discard; then
    solve $name "$ingress_item ingress equivalence" prove "abc pdr" 0 ingress_equivalence
    [ "$mutants" = survivors ] && solve $name "$ingress_item ingress covers" cover "smtbmc yices" 24 ingress_equivalence
else
    verdict FAIL "$ingress_item ingress model" "see $work/$name"
fi

# Grid writer
name=writer
mkdir -p "$work/$name"
echo "INFO  $writer_item: $writer_mutant"
if mutate "$rtl/vaa_grid_writer.sv" "$work/$name/vaa_grid_writer_mutant.sv" vaa_grid_writer "$plane_address" "$writer_edit" \
    && prepare $name writer_equivalence "" \
        $common "$rtl/vaa_sram_256x32.sv" "$rtl/vaa_grid_writer.sv" "$work/$name/vaa_grid_writer_mutant.sv" \
        checks/writer_quiet_rule.sv checks/writer_equivalence.sv \
    && model $name "$work/$name/model.json" --top writer_equivalence --share gold mutant; then
    solve $name "$writer_item writer equivalence" prove "smtbmc yices" 2 writer_equivalence
    [ "$mutants" = survivors ] && solve $name "$writer_item writer covers" cover "smtbmc yices" 300 writer_equivalence 250
else
    verdict FAIL "$writer_item writer model" "see $work/$name"
fi

# The block's side of mutant 18, on the RTL alone
# The cfg_clk flops take free values, and the macros return free read data.
if [ "$mutants" = survivors ]; then
    block_files=$(ls "$rtl"/*.sv | grep -v '/vaa_pkg.sv$')

    name=block_ports
    mkdir -p "$work/$name"
    if prepare $name fansipan_vaa "" $common $block_files \
        && model $name --top fansipan_vaa --fanout 'grid_writer.planes[3].plane_sram.read_data' grid_reader.plane_sample; then
        verdict PASS "mutant 18 plane 3 read data fanout" "one register"
    else
        verdict FAIL "mutant 18 plane 3 read data fanout" "see $work/$name/model.log"
    fi

    name=block
    mkdir -p "$work/$name"
    if prepare $name writer_quiet_check "" $common $block_files checks/writer_quiet_rule.sv checks/writer_quiet_check.sv \
        && model $name "$work/$name/model.json" --top writer_quiet_check --cut cfg_clk; then
        solve $name "mutant 18 block quiet rule" prove "abc pdr" 0 writer_quiet_check
    else
        verdict FAIL "mutant 18 block model" "see $work/$name"
    fi

    # The covers are checked in the last step only, as they stay set once reached.
    name=block_guided
    mkdir -p "$work/$name"
    if prepare $name writer_quiet_check "" -G GUIDED=1 $common $block_files checks/writer_quiet_rule.sv checks/writer_quiet_check.sv \
        && model $name "$work/$name/model.json" --top writer_quiet_check --cut cfg_clk; then
        solve $name "mutant 18 block covers, guided" cover "smtbmc yices" 800 writer_quiet_check 799
    else
        verdict FAIL "mutant 18 block guided model" "see $work/$name"
    fi
fi

echo "mutant_equivalence: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
