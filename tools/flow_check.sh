#!/usr/bin/env bash
# Placed partition checks

set -euo pipefail

layout=${1:?usage: flow_check.sh LAYOUT_FOLDER [SDC]}
sdc=${2:-constraints/partition_func.sdc}
logs=$layout/logs/asap7/partition/base
odb=$layout/results/asap7/partition/base/3_6_place_repair_timing.odb
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
failed=0

# Look for constraints that matched nothing while the flow read them
echo "flow-check: constraints in $logs"
if grep -h "STA-03[0-9][0-9]\].* not found" "$logs"/*.log; then
    echo "flow-check: FAIL, a constraint matches nothing"
    failed=1
fi

# Time, place and connect the placed database afresh
echo "flow-check: $odb against $sdc"
script=$(mktemp)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
foreach flavour {LVT RVT SLVT} {
    foreach lib [glob -nocomplain $libs/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_\${flavour}_SS_*.lib.gz $libs/asap7sc7p5t_SEQ_\${flavour}_SS_*.lib] {
        read_liberty \$lib
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $odb
read_sdc $sdc
puts "== setup"
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
puts "== placement"
if {[catch {check_placement -verbose} message]} { puts "PLACEMENT-ILLEGAL \$message" }
puts "== macros"
set block [ord::get_db_block]
set die [\$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [\$block getInsts] {
    if {![[\$inst getMaster] isBlock]} continue
    set box [\$inst getBBox]
    set name [\$inst getName]
    if {![\$inst isPlaced]} { puts "MACRO-ILLEGAL \$name is not placed" }
    if {[\$box xMin] < [\$die xMin] || [\$box yMin] < [\$die yMin] || [\$box xMax] > [\$die xMax] || [\$box yMax] > [\$die yMax]} {
        puts "MACRO-ILLEGAL \$name lies outside the die"
    }
    if {[\$box xMin] % \$grid || [\$box yMin] % \$grid} { puts "MACRO-ILLEGAL \$name is off the manufacturing grid" }
    foreach {other x0 y0 x1 y1} \$boxes {
        if {[\$box xMin] < \$x1 && \$x0 < [\$box xMax] && [\$box yMin] < \$y1 && \$y0 < [\$box yMax]} {
            puts "MACRO-ILLEGAL \$name overlaps \$other"
        }
    }
    lappend boxes \$name [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]
}
puts "macros [expr {[llength \$boxes] / 5}]"
puts "== supplies"
set open 0
foreach inst [\$block getInsts] {
    foreach iterm [\$inst getITerms] {
        set type [[\$iterm getMTerm] getSigType]
        if {\$type in {POWER GROUND} && [\$iterm getNet] eq "NULL"} {
            if {[incr open] <= 10} { puts "SUPPLY-OPEN [\$inst getName]/[[\$iterm getMTerm] getName]" }
        }
    }
}
puts "unconnected supply pins \$open"
check_power_grid -net VDD
check_power_grid -net VSS
puts "== end"
TCL
report=$layout/flow_check.log
laypnr -exit "$script" > "$report" 2>&1 || { tail -20 "$report"; echo "flow-check: FAIL, the check did not run"; exit 1; }
sed -n '/^== setup/,$p' "$report" | grep -v "^$" | head -60 || true

# Judge the report
grep -q "^== end" "$report" || { echo "flow-check: FAIL, the check stopped early"; exit 1; }
# Ports that the SDC bounds by set_max_delay alone need no port delay
bounded=$(grep -o "set_max_delay.*-from \[get_ports [^]]*\]" "$sdc" | sed 's/.*get_ports //; s/[]{}]//g' | tr '\n' ' ' || true)
loose=$(awk '/unconstrained endpoint|missing set_input_delay|missing set_output_delay|no clock/ {listing = 1; next}
             /^Warning|^==/ {listing = 0} listing && NF {print $1}' "$report" | while read -r name; do
    skip=0
    for pattern in $bounded; do
        [[ $name == $pattern ]] && skip=1
    done
    [ $skip -eq 1 ] || echo "$name"
done)
if [ -n "$loose" ]; then
    echo "flow-check: FAIL, unconstrained ports or endpoints: $(echo $loose | head -c 300)"
    failed=1
fi
if grep -q "STA-03[0-9][0-9]\].* not found" "$report"; then
    echo "flow-check: FAIL, a constraint matches nothing"
    failed=1
fi
if grep -q "MACRO-ILLEGAL\|PLACEMENT-ILLEGAL\|DPL-" "$report"; then
    echo "flow-check: FAIL, illegal placement"
    failed=1
fi
if grep -q "SUPPLY-OPEN\|PSM-00[0-9][0-9]\].*\(not connected\|unconnected\|floating\)\|\[ERROR PSM" "$report"; then
    echo "flow-check: FAIL, an unconnected supply"
    failed=1
fi
[ $failed -eq 0 ] && echo "flow-check: PASS"
exit $failed
