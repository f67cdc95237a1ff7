# Repair options of the layout tool's own, for the flow's scripts

# By default the layout tool's hold repair also pads ends that meet the
# margin narrowly (957 ends on the release layout), so the ECO stage asks
# for buffers at the missing ends alone.
set hold_repair_options {-hold_missed_only}
