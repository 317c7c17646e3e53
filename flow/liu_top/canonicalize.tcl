# The slang front end hands the partition's own generate variables and their
# local parameters to each black-box instance as parameters, which the netlist
# readers reject.
setparam -unset slot -unset group -unset LOW -unset HIGH t:liu_lane_pair
