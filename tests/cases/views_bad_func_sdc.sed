# Add a constraint on a port that the block does not have
$a\
set_false_path -to [get_ports {out_valid_n}]
