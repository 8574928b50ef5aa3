#!/usr/bin/env bash
# Wake marker ECO: scratch routes in rounds, until the router's rule check
# around the routed nets finds nothing that involves them
set -euo pipefail
dir=$NPD_TOP_DIR
here=$(dirname "$0")
openroad="openroad -no_init -exit -threads ${NPD_WAKE_THREADS:-4}"
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef

: > "$dir/7_2_released_nets.txt"
for round in 1 2 3 4; do
    echo "route: round $round"
    python3 "$here/hold_nets.py" "$dir/7_1_edit.def" --tech-lef "$tech_lef" \
        --route "$dir/7_1_nets_to_route.txt" --release "$dir/7_2_released_nets.txt" \
        --cells "$dir/7_1_new_cells.txt" --route-out "$dir/7_2_nets_to_route.txt" --out "$dir/7_2_held.def"
    $openroad "$here/route_held.tcl"
    python3 "$here/hold_nets.py" "$dir/7_2_routed.def" --extract --tech-lef "$tech_lef" \
        --route "$dir/7_2_nets_to_route.txt" --out "$dir/7_2_routes.json"
    $openroad "$here/route_check.tcl"
    status=0
    python3 "$here/route_round.py" "$dir/reports/7_2_route_check.rpt" \
        --routed "$dir/7_2_nets_to_route.txt" --extra "$dir/7_2_released_nets.txt" \
        --clocks "$dir/7_2_nets_to_route.txt.clocks" || status=$?
    if [ $status -eq 0 ]; then
        echo "route: clean after round $round, $(wc -l < "$dir/7_2_nets_to_route.txt") nets routed"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        exit 1
    fi
done
echo "route: the rule check still finds violations after round $round"
exit 1
