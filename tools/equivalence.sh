#!/bin/sh
# Proves a placed netlist equal to the RTL with the scan enable held low.
# The settings come from the environment (see the Makefile's equivalence rule).
set -e

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

options=""
for parameter in $EQUIV_PARAMETERS; do
    options="$options -G $parameter"
done
for module in $EQUIV_BLACKBOX; do
    options="$options --blackbox $module"
done
libs=""
list=""
for lib in $EQUIV_LIBS; do
    libs="$libs --lib $lib"
    list="$list${list:+, }'$lib'"
done

# reference without the scan outputs, which only the layout drives
gatesyn ref --top "$EQUIV_TOP" $options $libs --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_RTL

# the netlist without its scan outputs
perl -0pe '
    s/^(module\s[^;]*?)\bscan_out\s*,\s*/$1/ms;
    s/^(module\s[^;]*?),\s*scan_out\s*\)/$1)/ms;
    s/^\s*output \[\d+:0\] scan_out;\n//m;
    s/^\s*assign\s+scan_out\b[^;]*;\n//mg;
    s/\.(\w+)\(\s*\{[^}]*\bscan_out\b[^}]*\}\s*\)/.$1()/g;
    s/\.(\w+)\(\s*scan_out\[\d+\]\s*\)/.$1()/g;
' "$EQUIV_NETLIST" > "$work/in/net.v"
cp -r "$EQUIV_STAGES" "$work/in/stages"

clocks=""
for clock in $EQUIV_CLOCKS; do
    clocks="$clocks${clocks:+, }'$clock'"
done
# An x of the reference (such as a read past the end of an array) lets any
# value of the netlist pass, as gatesyn's findings ask.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

resets=""
for reset in $EQUIV_RESETS; do
    resets="$resets${resets:+, }$reset: 0"
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: 1200
report_json: 'report.json'
JOB
if [ -n "$resets" ]; then
    printf 'reset: {%s}\nreset_cycles: 4\nunset_registers: chosen_after_reset\n' "$resets" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
grep 'Verdict' eqcheck.log
