#!/bin/sh
# ============================================================================
# check.sh : build and run one configuration of a Murphi model
# ============================================================================
#
# usage: check.sh NAME SOURCE EXPECT [CONSTANT=VALUE | -drop PREFIX]...

set -u

if [ $# -lt 3 ]; then
    echo "usage: check.sh NAME SOURCE EXPECT [CONSTANT=VALUE | -drop PREFIX]..."
    exit 1
fi

name=$1
source=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/model}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-4}

fail() {
    echo "model $name: FAIL: $*"
    exit 1
}

for tool in rumur cc timeout; do
    command -v $tool >/dev/null 2>&1 || fail "$tool not found (apt package rumur for rumur)"
done
[ -f "model/$source.m" ] || fail "model/$source.m not found"
mkdir -p "$out" || fail "cannot create $out"

# configuration copy, with -drop removing the covers named PREFIX...
cp "model/$source.m" "$out/$name.m"
while [ $# -gt 0 ]; do
    case $1 in
    -drop)
        sed -i "/cover \"$2/d" "$out/$name.m"
        shift 2
        ;;
    *=*)
        key=${1%%=*}
        value=${1#*=}
        sed -i "s/^\(  $key *:\).*;/\1 $value;/" "$out/$name.m"
        grep -q "^  $key *: $value;" "$out/$name.m" || fail "constant $key not set"
        shift
        ;;
    *)
        fail "bad argument $1"
        ;;
    esac
done

# Counterexample runs use one thread, so the search is breadth first and the
# trace is a shortest one. Their cover statements are dropped, because an
# unreached cover would be reported ahead of a liveness failure.
if [ "$expect" != pass ]; then
    threads=1
    sed -i '/cover "/d' "$out/$name.m"
fi

rumur --quiet --threads "$threads" --deadlock-detection stuttering \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
    || fail "rumur failed, see $out/$name.rumur.log"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    > "$out/$name.cc.log" 2>&1 || fail "compile failed, see $out/$name.cc.log"

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$out/$name.log" | tail -1)

[ $status -eq 124 ] && fail "did not finish in $limit s"

# EXPECT is "pass" or a text that the error report must contain
if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "error reported, see $out/$name.log"
    grep -q "No error found" "$out/$name.log" || fail "no result line in $out/$name.log"
    echo "model $name: pass, $states states, $seconds s"
else
    [ $status -ne 0 ] || fail "expected a failure containing '$expect'"
    grep -A2 -E "error trace for|violated" "$out/$name.log" | grep -qF "$expect" \
        || fail "failed, but not with '$expect', see $out/$name.log"
    echo "model $name: fails as expected ($expect), trace in $out/$name.log"
fi
