#!/usr/bin/env bash
# ===========================================================================
# prove.sh : equivalence proofs of the surviving mutants
# ===========================================================================
# Usage: tb/formal/prove.sh [WORK_FOLDER]   (default build/formal)
set -u

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
work=${1:-build/formal}
mkdir -p "$work"
work=$(cd "$work" && pwd)
seconds=${PROVE_SECONDS:-900}
mismatches=0

# ---------------------------------------------------------------------------
# Proof copies of RTL modules
# ---------------------------------------------------------------------------
# copy FOLDER FILE NEW_MODULE SED_EXPRESSION [INSERT]
# The module is renamed, the expression applied, and the file INSERT placed
# before its endmodule.
copy() {
    local folder=$1 file=$2 module=$3 expression=$4 insert=${5:-}
    local name
    name=$(basename "$file" .sv)
    sed -e "s/^module $name\\b/module $module/" -e "$expression" "$rtl/$file" > "$folder/$module.sv"
    if cmp -s <(sed -e "s/^module $name\\b/module $module/" "$rtl/$file") "$folder/$module.sv" \
            && [ "$expression" != "" ]; then
        echo "$module: the mutation matched nothing in $file"
        return 1
    fi
    if [ -n "$insert" ]; then
        python3 - "$folder/$module.sv" "$insert" <<'EOF'
import sys
path, insert = sys.argv[1], sys.argv[2]
text = open(path).read()
cut = text.rindex("endmodule")
open(path, "w").write(text[:cut] + open(insert).read() + "\n" + text[cut:])
EOF
    fi
}

# ---------------------------------------------------------------------------
# Model and engine
# ---------------------------------------------------------------------------
# Gated clocks and latches are turned into logic of one global clock, and
# every flop starts at zero.
model() {
    local folder=$1 top=$2
    shift 2
    (cd "$folder" && yosys -q -l model.log -p "
        read_slang $* --top $top
        prep -top $top
        flatten
        memory_nordff
        clk2fflogic
        zinit -all
        formalff -setundef -clk2ff -ff2anyinit
        chformal -live -fair -cover -remove
        setundef -undriven -anyseq
        formalff -assume
        delete -output
        opt -full
        techmap
        opt -fast
        memory_map -formal
        formalff -clk2ff -ff2anyinit
        simplemap
        dffunmap
        aigmap
        opt_clean
        write_aiger -I -B -zinit -no-startoffset model.aig") > /dev/null 2>&1
}

# prove NAME EXPECT ENGINE: EXPECT is equal or differs, ENGINE prove or
# constrained (signal correspondence under the assumptions first)
prove() {
    local name=$1 expect=$2 engine=$3 folder=$work/$1 script verdict
    if [ ! -s "$folder/model.aig" ]; then
        verdict=error
    else
        if [ "$engine" = prove ]; then
            script="read_aiger model.aig; fold; strash; orpos; dprove -T $seconds"
        else
            script="read_aiger model.aig; strash; scorr -c; fold; strash; orpos; dprove -T $seconds"
        fi
        (cd "$folder" && timeout $((seconds + 300)) yosys-abc -c "$script" > engine.log 2>&1)
        if grep -q "Networks are equivalent\|^UNSATISFIABLE" "$folder/engine.log"; then
            verdict=equal
        elif grep -q "was asserted in frame\|Networks are not equivalent\|^SATISFIABLE" "$folder/engine.log"; then
            verdict=differs
        else
            verdict=undecided
        fi
    fi
    if [ "$verdict" = "$expect" ]; then
        printf '%-26s %-12s %-10s as expected\n' "$name" "$engine" "$verdict"
    else
        printf '%-26s %-12s %-10s expected %s\n' "$name" "$engine" "$verdict" "$expect"
        mismatches=$((mismatches + 1))
    fi
}

# setup NAME: empty folder with the shared files
setup() {
    rm -rf "${work:?}/$1"
    mkdir -p "$work/$1"
    cp "$here/icg_model.sv" "$rtl/stch_clock_gate.sv" "$rtl/stch_fifo.sv" "$work/$1/"
}

common="icg_model.sv stch_clock_gate.sv stch_fifo.sv"

# ---------------------------------------------------------------------------
# Radius multiply output gate, reset inverted in its enable
# ---------------------------------------------------------------------------
gate_enable='/u_gate_out (/,/);/ s/\.reset       (reset)/.reset       (!reset)/'
gate_early='/u_gate_out (/,/);/ s/\.enable      (mid_valid)/.enable      (in_valid)/'

for case in mult_out_gate:"$gate_enable":equal mult_out_gate_control:"$gate_early":differs; do
    IFS=: read -r name expression expect <<< "$case"
    setup "$name"
    cp "$rtl/stch_mult_2stage.sv" "$here/mult_out_gate.sv" "$work/$name/"
    copy "$work/$name" stch_mult_2stage.sv stch_mult_2stage_mutant "$expression" &&
        model "$work/$name" mult_out_gate $common stch_mult_2stage.sv stch_mult_2stage_mutant.sv mult_out_gate.sv
    prove "$name" "$expect" prove
done

# ---------------------------------------------------------------------------
# Core reset synchronizer, first stage stuck at 1
# ---------------------------------------------------------------------------
setup reset_stage1
cp "$rtl/stch_reset_sync.sv" "$here/reset_stage1.sv" "$work/reset_stage1/"
copy "$work/reset_stage1" stch_reset_sync.sv stch_reset_sync_mutant "s/stage2_n <= stage1_n;/stage2_n <= 1'b1;/" &&
    model "$work/reset_stage1" reset_stage1 stch_reset_sync.sv stch_reset_sync_mutant.sv reset_stage1.sv
prove reset_stage1 differs prove

# ---------------------------------------------------------------------------
# Tag stage, reset value of slot_allocated[17] or [6] inverted
# ---------------------------------------------------------------------------
# Bit 17 is the survivor of the draw on commit 9fd042c, bit 6 that of the
# draw on the folded RTL, and the controls of bit 17 serve both.
allocated_reset="0,/slot_allocated\\[i\\] <= 1'b0;/ s//slot_allocated[i] <= 1'(i == 17);/"
allocated_reset6="0,/slot_allocated\\[i\\] <= 1'b0;/ s//slot_allocated[i] <= 1'(i == 6);/"
pending_reset="0,/slot_pending\\[i\\]   <= 1'b0;/ s//slot_pending[i]   <= 1'(i == 17);/"
active_reset="0,/lookup_active <= 1'b0;/ s//lookup_active <= reset;/"

# The invariants of tag_unread.svh are proved on the original and on the
# mutant, then assumed in both copies of the miter, so that signal
# correspondence can pair the copies' registers.
for case in tag_unread:"":equal tag_unread_mutant:"$allocated_reset":equal \
            tag_unread_slot6:"$allocated_reset6":equal tag_unread_control:"$active_reset":differs; do
    IFS=: read -r name expression expect <<< "$case"
    setup "$name"
    copy "$work/$name" stch_tag_stage.sv stch_tag_stage_proof "$expression" "$here/tag_unread.svh" &&
        model "$work/$name" stch_tag_stage_proof $common stch_tag_stage_proof.sv
    prove "$name" "$expect" prove
done

for case in tag_allocated:"$allocated_reset":equal tag_allocated_slot6:"$allocated_reset6":equal \
            tag_allocated_control:"$pending_reset":differs; do
    IFS=: read -r name expression expect <<< "$case"
    setup "$name"
    cp "$here/tag_allocated.sv" "$work/$name/"
    sed 's/assert (/assume (/' "$here/tag_unread.svh" > "$work/$name/tag_unread_assumed.svh"
    copy "$work/$name" stch_tag_stage.sv stch_tag_stage_gold "" "$work/$name/tag_unread_assumed.svh" &&
        copy "$work/$name" stch_tag_stage.sv stch_tag_stage_mutant "$expression" "$work/$name/tag_unread_assumed.svh" &&
        model "$work/$name" tag_allocated $common stch_tag_stage_gold.sv stch_tag_stage_mutant.sv tag_allocated.sv
    prove "$name" "$expect" constrained
done

# ---------------------------------------------------------------------------
# Fetch unit, list_valid stuck at 1 in fill_valid_l1
# ---------------------------------------------------------------------------
list_valid="s/assign fill_valid_l1 = skid_valid & list_valid & head_lens;/assign fill_valid_l1 = skid_valid \\& 1'b1 \\& head_lens;/"
head_lens="s/assign fill_valid_l1 = skid_valid & list_valid & head_lens;/assign fill_valid_l1 = skid_valid \\& list_valid;/"

for case in fetch_list_valid:"$list_valid":equal fetch_list_valid_control:"$head_lens":differs; do
    IFS=: read -r name expression expect <<< "$case"
    setup "$name"
    cp "$here/fetch_list_valid.sv" "$work/$name/"
    copy "$work/$name" stch_fetch.sv stch_fetch_gold "" "$here/fetch_accounting.svh" &&
        copy "$work/$name" stch_fetch.sv stch_fetch_mutant "$expression" &&
        model "$work/$name" fetch_list_valid $common stch_fetch_gold.sv stch_fetch_mutant.sv fetch_list_valid.sv
    prove "$name" "$expect" prove
done

if [ "$mismatches" -ne 0 ]; then
    echo "PROVE FAIL ($mismatches not as expected)"
    exit 1
fi
echo "PROVE PASS"
