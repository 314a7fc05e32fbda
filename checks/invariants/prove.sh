#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove.sh : one induction proof of a harness
# ----------------------------------------------------------------------------

# prove.sh RTL_FOLDER BUILD_FOLDER NAME TOP UNIT,UNIT,... [PARAMETER=VALUE,...]
set -u
rtl=$1 build=$2 name=$3 top=$4 units=$5 params=${6:-}
steps=${INVARIANT_STEPS:-16}
here=$(dirname "$0")

# Sources and parameters; the harness file needs the package
sources=$rtl/fbc_pkg.sv
for unit in ${units//,/ }; do
    [ -f "$rtl/$unit.sv" ] || { echo "invariants: $name: FAIL, no $rtl/$unit.sv"; exit 1; }
    sources="$sources $rtl/$unit.sv"
done
words=
for param in ${params//,/ }; do words="$words -G $param"; done

# Proof
log=$build/$name.log
mkdir -p "$build"
script="read_slang --top $top$words -I$rtl $sources $here/cells.sv $here/harness.sv
hierarchy -top $top
proc; flatten; opt_clean; chformal -lower; clk2fflogic; opt_clean
select -assert-min 1 t:\$assert
sat -tempinduct -prove-asserts -verify -set-at 1 rst_n 0 -maxsteps $steps"
label="$name ($top${params:+ ${params//,/ }})"
if timeout 600 yosys -q -l "$log" -p "$script" > /dev/null 2>&1 && grep -q 'Induction step proven: SUCCESS' "$log"; then
    echo "invariants: $label: proved by induction"
else
    echo "invariants: $label: FAIL, log $log"
    exit 1
fi
