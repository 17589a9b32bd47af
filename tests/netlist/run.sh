#!/usr/bin/env bash
# Netlist simulations of ancd
set -euo pipefail

usage() {
    echo "usage: $0 [--self-test] DATABASE CHAIN_LENGTHS" >&2
    exit 2
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
[ $# = 2 ] || usage
database=$1
chain_lengths=$2

# Run from the repository root, with the benches beside this script
if [ ! -f Makefile ] || [ ! -d tests/netlist ]; then
    echo "netsim: run $0 from the repository root" >&2
    exit 2
fi
here=$(dirname "$0")
top_build=${NETSIM_BUILD:-build/netsim}
timeout_seconds=${NETSIM_TIMEOUT:-600}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_dir=${PDK_ROOT:-/missing-pdk-root}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams=(
    "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
checks=(chains scan latency reset)

# Record the verdict of one check
verdict() {
    echo "$2 $3" > "$build/$1.verdict"
}

# Compile and run one testbench, then record its verdict
simulate() {
    local name=$1 models=$2
    shift 2
    local start=$SECONDS rc=0
    # shellcheck disable=SC2086
    if ! iverilog -g2012 -DFUNCTIONAL -s "${name}_tb" -o "$build/$name.vvp" "$here/${name}_tb.sv" \
        "$build/ancd.v" $models "${srams[@]}" > "$build/$name.compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$build/$name.compile.log" | head -n 20
        echo "$name: the netlist does not compile"
        verdict "$name" FAIL $((SECONDS - start))
        return 0
    fi
    {
        timeout "$timeout_seconds" stdbuf -oL vvp -n "$build/$name.vvp" "$@" 2>&1 || rc=$?
        echo "vvp exit $rc"
    } | tee "$build/$name.log" | grep --line-buffered "^$name: " || true
    local status=FAIL
    if grep -qx "vvp exit 0" "$build/$name.log" &&
        [ "$(grep -E "^$name: (PASS|FAIL)$" "$build/$name.log" | tail -n 1)" = "$name: PASS" ]; then
        status=PASS
    elif grep -qx "vvp exit 124" "$build/$name.log"; then
        echo "$name: timed out after $timeout_seconds s"
    fi
    verdict "$name" $status $((SECONDS - start))
}

# Write the netlist of one database and run every check on it
run_checks() {
    build=$1
    local database=$2
    mkdir -p "$build"
    rm -f "$build"/*.verdict "$build/ancd.v"
    for check in "${checks[@]}"; do
        verdict "$check" FAIL 0
    done

    # Check tools and inputs
    local missing=0
    for tool in openroad iverilog vvp timeout; do
        if ! command -v "$tool" > /dev/null; then
            echo "netsim: $tool is not installed"
            missing=1
        fi
    done
    for file in "$database" "$chain_lengths" "$platform/verilog/sg13g2_stdcell.v" "${srams[@]}"; do
        if [ ! -f "$file" ]; then
            echo "netsim: missing file $file"
            missing=1
        fi
    done
    [ $missing = 0 ] || return 0

    # Read the chain lengths
    local lengths
    lengths=$(grep -E '^Scan chain [0-9]+: [0-9]+ registers$' "$chain_lengths" | tail -n 8 |
        awk '{ sub(":", "", $3); if ($3 != NR - 1) exit 1; print $4 }' | xargs) || true
    if [ "$(echo "$lengths" | wc -w)" != 8 ]; then
        echo "netsim: no lengths of chains 0 to 7 in $chain_lengths"
        return 0
    fi
    echo "netsim: chain lengths from $chain_lengths: $lengths"

    # Write the netlist and trace the chains
    echo "netsim: writing the netlist of $database"
    local start=$SECONDS
    local status=FAIL
    if NETSIM_DATABASE=$database NETSIM_NETLIST=$build/ancd.v NETSIM_CHAIN_LENGTHS=$lengths \
        openroad -exit -no_init "$here/write_netlist.tcl" > "$build/chains.log" 2>&1; then
        status=PASS
    fi
    verdict chains $status $((SECONDS - start))
    grep "^chains: " "$build/chains.log" || tail -n 20 "$build/chains.log"
    if [ ! -s "$build/ancd.v" ]; then
        echo "netsim: no netlist written"
        return 0
    fi

    # Drop the kit's register and latch models for the zero-delay runs
    awk '
        /^module / { block = $0 "\n"; inside = 1; next }
        inside {
            block = block $0 "\n"
            if (/^endmodule/) {
                if (block !~ /ihp_(dff|latch)/)
                    printf "%s", block
                inside = 0
            }
            next
        }
        { print }
    ' "$platform/verilog/sg13g2_stdcell.v" > "$build/sg13g2_logic.v"

    # Run the three simulations side by side
    local chain_arguments=() index=0
    for length in $lengths; do
        chain_arguments+=("+chain$index=$length")
        index=$((index + 1))
    done
    echo "netsim: compiling and running scan, latency and reset with Icarus"
    simulate scan "$here/sg13g2_registers.v $build/sg13g2_logic.v" "${chain_arguments[@]}" &
    local scan_job=$!
    simulate latency "$here/sg13g2_registers.v $build/sg13g2_logic.v" &
    local latency_job=$!
    simulate reset "$platform/verilog/sg13g2_stdcell.v" &
    local reset_job=$!
    wait $scan_job $latency_job $reset_job || true
}

# Print one line per check and count the failures
summarize() {
    failed=0
    for check in "${checks[@]}"; do
        read -r status seconds < "$build/$check.verdict"
        printf "netsim: %-8s %s  %4d s\n" "$check" "$status" "$seconds"
        [ "$status" = PASS ] || failed=$((failed + 1))
    done
}

if [ $self_test = 0 ]; then
    run_checks "$top_build" "$database"
    summarize
    if [ $failed = 0 ]; then
        echo "netsim: PASS"
    else
        echo "netsim: FAIL, $failed of ${#checks[@]} checks failed"
        exit 1
    fi
    exit 0
fi

# Self-test on a faulted copy of the database
build=$top_build/self_test
mkdir -p "$build"
broken=$build/broken.odb
rm -f "$broken"
echo "self-test: faulting a copy of $database"
if [ ! -f "$database" ] || ! NETSIM_DATABASE=$database NETSIM_BROKEN=$broken \
    openroad -exit -no_init "$here/break.tcl" > "$build/break.log" 2>&1; then
    tail -n 20 "$build/break.log" 2>/dev/null || true
    echo "self-test: FAIL, no faulted database"
    exit 1
fi
grep "^break: " "$build/break.log"
run_checks "$build" "$broken"
summarize

# Every check must fail, and for the fault that it is meant to find
expected=(
    "chains:^chains: chain [0-7] (has|ends|reaches|forks)"
    "chains:^chains: bus_if\.own_tag\[0\]\S* (is on chain|has its scan enable on)"
    "scan:^scan: chain [0-7] failed"
    "scan:^scan: MEN of identifier\.lanes\[2\]\.lane\.memory\.macro/B_MEN high in [1-9]"
    "scan:^scan: bus_if\.own_tag\[0\] differs from inst_tag\[0\]"
    "scan:^scan: bus chain to smp_out\[10\] failed"
    "latency:^latency: smp_out\[10\] wrong"
    "latency:^latency: res_out\[20\] wrong"
    "reset:^reset: res_out\[20\] \(data bit\) unknown"
    "reset:^reset: res_out\[37\] \(control bit\) unknown"
)
missed=0
for check in "${checks[@]}"; do
    read -r status seconds < "$build/$check.verdict"
    if [ "$status" = PASS ]; then
        echo "self-test: $check passed the faulted netlist"
        missed=$((missed + 1))
    fi
done
for entry in "${expected[@]}"; do
    check=${entry%%:*}
    pattern=${entry#*:}
    if ! grep -qE "$pattern" "$build/$check.log"; then
        echo "self-test: $check did not report \"$pattern\""
        missed=$((missed + 1))
    fi
done
if [ $missed = 0 ]; then
    echo "self-test: PASS, every check failed on the faulted netlist"
else
    echo "self-test: FAIL"
    exit 1
fi
