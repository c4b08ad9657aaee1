# Broadcast register copies

# Mark every register of the broadcast as kept, since opt_merge would otherwise fold the
# four copies by the partitions' north edges into one flop with equal inputs
yosys proc
yosys setattr -set keep 1 {tsc_ref_bcast*/w:*_q} {%ci1:+[Q]}
yosys select -list {tsc_ref_bcast*/a:keep} {%co0} {t:$*dff*} {%i}

# Drop the parameters that the front end writes on the partition's black box,
# which the timer cannot read from a netlist
yosys setparam -unset LANES -unset PAIR_BITS {t:tsc_rx}
