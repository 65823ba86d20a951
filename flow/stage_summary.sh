#!/bin/sh
# ============================================================================
# stage_summary.sh : one summary line of a layout stage
# ============================================================================

# Build folder, then stage name
build=$1
stage=$2
reports=$build/reports

# Setup and hold at each corner, from the stage's own session where no
# separate timing report exists
line=$stage
for corner in SS FF; do
    report=$reports/${stage}_func_$corner.rpt
    if [ -f "$report" ]; then
        result=$(head -1 "$report")
    else
        result=$(grep "^$stage $corner:" "$reports/${stage}_summary.rpt" 2>/dev/null)
    fi
    [ -n "$result" ] || continue
    figures=$(echo "$result" | sed -e 's/^[^:]*: //' -e 's/ ps//g' -e 's/,//g')
    line="$line | $corner $figures"
done

# Global-route overflow, summed over the congested gcell edges. The router
# writes no congestion report when nothing overflows.
case $stage in
5_*)
    overflow=$(sed -n 's/.*capacity:\([0-9]*\) usage:\([0-9]*\).*/\1 \2/p' \
        "$reports/5_1_groute_congestion.rpt" 2>/dev/null | awk '{ sum += $2 - $1 } END { print sum + 0 }')
    line="$line | overflow $overflow tracks"
    ;;
esac

# Router violations left after the last round
if [ "$stage" = 5_2_route ]; then
    violations=$(grep -c '^violation type' "$reports/5_2_route_drc.rpt" 2>/dev/null)
    line="$line | router violations ${violations:-0}"
fi

echo "$line" | tee "$reports/${stage}_line.rpt"
