bind pct_top proof_environment u_environment (.*);
