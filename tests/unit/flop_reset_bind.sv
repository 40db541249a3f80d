// Reset hookup of every reset flop
bind sg13g2_dfrbpq_1 sim_flop_reset u_reset_hookup (.reset_in(RESET_B), .reset_out(delayed_RESET_B));
