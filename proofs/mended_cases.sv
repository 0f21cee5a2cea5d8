bind pct_reg_front proof_mended_front u_mended_front (.*);
bind pct_trigger proof_mended_trigger u_mended_trigger (.*);
