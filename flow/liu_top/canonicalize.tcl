# The slang front end hands the partition's own generate variable to each
# black-box instance as a parameter, which the netlist readers reject.
setparam -unset slot t:liu_lane_pair
