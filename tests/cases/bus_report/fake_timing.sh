#!/bin/sh
# Stand-in for the layout tool's timing session

echo "bus_timing: corner $BUS_CORNER, mode func"
while read -r bus kind pins; do
    [ "$kind" = to ] && continue
    if [ "$FAKE_TIMING" = bad ] && [ "$bus" = a_acks ]; then
        echo "bus_timing: $bus setup about ten ps"
        continue
    fi
    echo "bus_timing: $bus setup +12.5 u_start/QN -> u_end/D"
    echo "bus_timing: $bus hold +3.0 u_start/QN -> u_end/D"
done < "$BUS_PINS"
